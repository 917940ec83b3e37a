set limits {core_clk {insertion 350 skew 80} cfg_clk {insertion 420 skew 80}}

proc fail {reason} {
  puts "clock_tree: $reason"
  puts "CHECK clock_tree FAIL - -"
  exit 1
}

foreach name {CHECK_LEFS CHECK_LIBS CHECK_DEF CHECK_SPEF CHECK_SDC CHECK_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  if {$name eq "CHECK_REPORT"} continue
  foreach file $::env($name) {
    if {![file readable $file]} {
      fail "$name: $file is missing"
    }
  }
}

# slow corner views
if {[catch {
  foreach lef $::env(CHECK_LEFS) { read_lef $lef }
  foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
  read_def $::env(CHECK_DEF)
  read_spef $::env(CHECK_SPEF)
} message]} {
  fail "design not read: $message"
}

# mode func as signed off
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
if {[catch {source $::env(CHECK_SDC)} message]} {
  fail "constraints not read: $message"
}
set_propagated_clock [all_clocks]

# Derates are taken off so that the figures are the tree's own delays at the corner, not the sign-off margins.
unset_timing_derate

foreach clock [dict keys $limits] {
  if {[llength [get_clocks -quiet $clock]] == 0} {
    fail "the constraints define no clock $clock"
  }
}

# parasitics on the clock nets
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set sources [lmap clock [all_clocks] { get_full_name [lindex [get_property $clock sources] 0] }]
set unannotated {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set pin [get_pins -quiet $name]
  if {$name in $sources || ([llength $pin] == 1 && [sta::is_clock $pin])} {
    lappend unannotated $name
  }
}
if {[llength $unannotated] > 0} {
  fail "clock nets without parasitics, driven by [lrange $unannotated 0 9]"
}

# sinks: register and macro clock pins
# Spare flops have their clock pins held low by a tie cell until a metal-only change uses them.
set sinks {}
set spare_pins 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  if {[regexp {^(spare_[^/]+)/(\w+)$} $name -> inst_name pin_name]} {
    set net [[[[ord::get_db_block] findInst $inst_name] findITerm $pin_name] getNet]
    if {$net ne "NULL" && [$net getFirstOutput] ne "NULL" &&
        [string match TIE* [[[[$net getFirstOutput] getInst] getMaster] getName]]} {
      incr spare_pins
      continue
    }
  }
  dict set sinks $name $pin
}
puts "clock_tree: $spare_pins clock pins of spare flops tied low, not sinks"
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr macros
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    set port [$pin liberty_port]
    if {$port ne "NULL" && [get_property $port is_clock]} {
      dict set sinks [get_full_name $pin] $pin
    }
  }
}
puts "clock_tree: [dict size $sinks] sinks, $macros macros"

proc rise_arrivals {pin} {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  set found {}
  foreach line [split $text "\n"] {
    if {[regexp {^\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $line -> clock early late]} {
      dict set found $clock $late
    }
  }
  return $found
}

set scale [expr {[sta::time_ui_sta 1] / 1e-12}]
set origin {}
foreach clock [dict keys $limits] {
  set source [lindex [get_property [get_clocks $clock] sources] 0]
  set arrival [rise_arrivals $source]
  if {![dict exists $arrival $clock]} {
    fail "no arrival of $clock at its source [get_full_name $source]"
  }
  dict set origin $clock [dict get $arrival $clock]
}

set latencies {}
set unclocked {}
dict for {name pin} $sinks {
  set arrival [rise_arrivals $pin]
  set measured 0
  dict for {clock late} $arrival {
    if {![dict exists $origin $clock]} continue
    dict lappend latencies $clock [list [expr {($late - [dict get $origin $clock]) * $scale}] $name]
    set measured 1
  }
  if {!$measured} { lappend unclocked $name }
}
if {[llength $unclocked] > 0} {
  fail "[llength $unclocked] sinks reached by neither clock, first [lrange $unclocked 0 9]"
}

# latency per sink, then the figures
set stream [open $::env(CHECK_REPORT) w]
set passed 1
set figures {}
foreach clock [dict keys $limits] {
  if {![dict exists $latencies $clock]} {
    fail "$clock reaches no register or macro"
  }
  set ranked [lsort -real -index 0 [dict get $latencies $clock]]
  foreach entry $ranked {
    puts $stream [format "%s %.2f %s" $clock {*}$entry]
  }
  lassign [lindex $ranked 0] shortest early_sink
  lassign [lindex $ranked end] longest late_sink
  set skew [expr {$longest - $shortest}]
  set insertion_limit [dict get $limits $clock insertion]
  set skew_limit [dict get $limits $clock skew]
  puts [format "%s: %d sinks, insertion %.1f ps at %s, shortest %.1f ps at %s, skew %.1f ps" \
    $clock [llength $ranked] $longest $late_sink $shortest $early_sink $skew]
  if {$longest > $insertion_limit || $skew > $skew_limit} { set passed 0 }
  lappend figures [format "%s:%.1f/%.1f" $clock $longest $skew] [format "%s:%g/%g" $clock $insertion_limit $skew_limit]
}
close $stream
puts "clock_tree: latency of every sink in $::env(CHECK_REPORT)"

set verdict [expr {$passed ? "PASS" : "FAIL"}]
puts "CHECK clock_tree $verdict [join [lmap {figure limit} $figures {set figure}] ,] [join [lmap {figure limit} $figures {set limit}] ,]"
exit [expr {$passed ? 0 : 1}]
