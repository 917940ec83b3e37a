proc fail {reason} {
  puts "idle_power: $reason"
  exit 1
}

foreach name {CHECK_LEFS CHECK_LIBS CHECK_DEF CHECK_SPEF CHECK_SDC CHECK_VCD CHECK_SCOPE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  if {$name eq "CHECK_SCOPE"} continue
  foreach file $::env($name) {
    if {![file readable $file]} {
      fail "$name: $file is missing"
    }
  }
}

# typical corner views
if {[catch {
  foreach lef $::env(CHECK_LEFS) { read_lef $lef }
  foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
  read_def $::env(CHECK_DEF)
  read_spef $::env(CHECK_SPEF)
} message]} {
  fail "design not read: $message"
}

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
if {[catch {source $::env(CHECK_SDC)} message]} {
  fail "constraints not read: $message"
}
set_propagated_clock [all_clocks]

if {[catch {read_vcd -scope $::env(CHECK_SCOPE) $::env(CHECK_VCD)} message]} {
  fail "activity not read: $message"
}
with_output_to_variable annotation { report_activity_annotation }
puts $annotation

with_output_to_variable table { report_power -digits 6 }
puts $table
set found {}
foreach line [split $table "\n"] {
  if {[regexp {^(Total|Macro)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
    dict set found $group $total
  }
}
if {![dict exists $found Total] || ![dict exists $found Macro]} {
  fail "no Total or Macro row in the power report"
}
puts "POWER total [dict get $found Total] macro [dict get $found Macro]"

# Breakdown by group and unit. The clock network is walked from each clock's
# source port through buffers and inverters, so that a register counts as gated
# when a clock gate lies anywhere on its clock path. Hold buffers keep the
# repair's name prefix, and the power that no instance holds is the ports'.
set block [ord::get_db_block]
set cell_kind {}
set queue {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend queue [list [$bterm getNet] 0]
    }
  }
}
if {$queue eq {}} {
  fail "no clock source port found for the breakdown"
}

while {$queue ne {}} {
  lassign [lindex $queue 0] net gated
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[dict exists $cell_kind $name]} continue
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      dict set cell_kind $name clock_gate
      set behind 1
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master] && ![string match hold* $name]} {
      dict set cell_kind $name [expr {$gated ? "gated_clock_tree" : "clock_tree"}]
      set behind $gated
    } elseif {[regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $master]} {
      dict set cell_kind $name [expr {$gated ? "gated_register" : "ungated_register"}]
      continue
    } else {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [list [$output getNet] $behind]
      }
    }
  }
}

set groups {}
foreach group {clock_tree clock_gate gated_clock_tree gated_register ungated_register hold_buffer spare combinational macro} {
  dict set groups $group {0.0 0}
}
set units {}
set thresholds {}
set instance_sum 0.0
set scene [sta::cmd_scene]
foreach inst [get_cells *] {
  lassign [sta::instance_power $inst $scene] internal switching leakage total
  if {$total == 0.0} continue
  set db_inst [sta::sta_to_db_inst $inst]
  set name [$db_inst getName]
  set master [[$db_inst getMaster] getName]

  # threshold flavour from the cell name, with the memories apart
  if {[[$db_inst getMaster] isBlock]} {
    set flavour macro
  } elseif {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
    set flavour other
  }
  lassign [expr {[dict exists $thresholds $flavour] ? [dict get $thresholds $flavour] : {0.0 0.0 0}}] \
    flavour_total flavour_leakage flavour_count
  dict set thresholds $flavour [list [expr {$flavour_total + $total}] [expr {$flavour_leakage + $leakage}] \
    [incr flavour_count]]

  if {[string match spare_* $name]} {
    set group spare
  } elseif {[dict exists $cell_kind $name]} {
    set group [dict get $cell_kind $name]
  } elseif {[[$db_inst getMaster] isBlock]} {
    set group macro
  } elseif {[regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $master]} {
    set group ungated_register
  } elseif {[regexp {^ICG} $master]} {
    set group clock_gate
  } elseif {[string match hold* $name]} {
    set group hold_buffer
  } else {
    set group combinational
  }
  lassign [dict get $groups $group] sum count
  dict set groups $group [list [expr {$sum + $total}] [incr count]]
  set instance_sum [expr {$instance_sum + $total}]

  # unit: the module instances above the cell without generate blocks and gate
  # wrappers, or the name stem of a cell that layout added at the top
  set path [lrange [split [string map {\\ {}} $name] .] 0 end-1]
  set unit [join [lrange [lsearch -all -inline -not [lsearch -all -inline $path u_*] *_gate] 0 2] .]
  if {$unit eq ""} {
    set unit "top:[string trim [regsub {[0-9].*$} $name {}] _]"
  }
  dict set units "$unit $group" [expr {([dict exists $units "$unit $group"] ? [dict get $units "$unit $group"] : 0.0) + $total}]
}

dict for {group figures} $groups {
  puts [format "BREAKDOWN group %s %.6e %d" $group {*}$figures]
}
puts [format "BREAKDOWN group ports %.6e 0" [expr {[dict get $found Total] - $instance_sum}]]
dict for {key total} $units {
  puts [format "BREAKDOWN unit %s %s %.6e" {*}$key $total]
}
dict for {flavour figures} $thresholds {
  puts [format "BREAKDOWN threshold %s %.6e %.6e %d" $flavour {*}$figures]
}
