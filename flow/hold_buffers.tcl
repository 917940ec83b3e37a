source [file join [file dirname [info script]] settings.tcl]

# hold buffers of a routed layout by the cause of their repair, at one corner
# The default constraints are the flow's own, which the repair worked to. They leave scan_en
# free, so that shift paths and clock-gate test enables are timed as the repair saw them.
set database [env_or CLASS_DB $layout_dir/final.odb]
set spef [env_or CLASS_SPEF $layout_dir/final.spef]
set mode [env_or CLASS_MODE flow]
set corner [env_or CLASS_CORNER ss]
set report_file [env_or CLASS_REPORT $report_dir/hold_buffers_$corner.txt]
set_thread_count $thread_count
file mkdir [file dirname $report_file]
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef [kit_file $master lef]
}
foreach lib [dict get [list ss $slow_libs tt $typical_libs ff $fast_libs] $corner] {
  read_liberty $lib
}
foreach master $macro_masters {
  read_liberty [kit_file $master lib]
}
read_db $database
read_spef $spef
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
foreach command [router_options timing_model_setup] {
  {*}$command
}

# hold buffers: the repair names its cells hold<n>
set block [ord::get_db_block]
set hold_buffers {}
set hold_masters {}
foreach inst [$block getInsts] {
  if {[regexp {^hold\d+$} [$inst getName]]} {
    dict set hold_buffers [$inst getName] $inst
    dict incr hold_masters [[$inst getMaster] getName]
  }
}

proc signal_term {inst direction} {
  foreach term [$inst getITerms] {
    if {($direction eq "input" && [$term isInputSignal]) || ($direction eq "output" && [$term isOutputSignal])} {
      return $term
    }
  }
  error "[$inst getName] has no signal $direction"
}

proc signal_pin {inst direction} {
  return [$inst getName]/[[[signal_term $inst $direction] getMTerm] getName]
}

proc net_driver {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return ""
}

# chains: from each buffer that no hold buffer drives, through the hold buffers it reaches
set chains {}
dict for {name inst} $hold_buffers {
  set driver [net_driver [[signal_term $inst input] getNet]]
  if {$driver ne "" && [dict exists $hold_buffers [[$driver getInst] getName]]} continue
  set members {}
  set loads {}
  set queue [list $inst]
  while {[llength $queue] > 0} {
    set queue [lassign $queue member]
    lappend members $member
    set net [[signal_term $member output] getNet]
    if {$net eq "NULL"} continue
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      if {[dict exists $hold_buffers [[$term getInst] getName]]} {
        lappend queue [$term getInst]
      } else {
        lappend loads $term
      }
    }
  }
  lappend chains [list $members $loads]
}

# early arrivals as {rise fall}, over all clock edges
set arrival_cache {}
proc early_arrivals {pin_name} {
  if {![dict exists $::arrival_cache $pin_name]} {
    with_output_to_variable text {report_arrival -digits 3 [get_pins $pin_name]}
    set rise {}
    set fall {}
    foreach {line rise_early fall_early} [regexp -all -inline {\(\S+ [\^v]\) r ([-0-9.]+):[-0-9.]+ f ([-0-9.]+):[-0-9.]+} $text] {
      lappend rise $rise_early
      lappend fall $fall_early
    }
    if {[llength $rise] == 0} {
      error "no arrival at $pin_name"
    }
    dict set ::arrival_cache $pin_name [list [tcl::mathfunc::min {*}$rise] [tcl::mathfunc::min {*}$fall]]
  }
  return [dict get $::arrival_cache $pin_name]
}

# clock gates up to the port
set gate_cache {}
proc clock_gates {net} {
  set key [$net getName]
  if {[dict exists $::gate_cache $key]} {
    return [dict get $::gate_cache $key]
  }
  set driver [net_driver $net]
  if {$driver eq ""} {
    if {[llength [$net getBTerms]] == 0} {
      error "clock net $key has no driver"
    }
    set gates {}
  } else {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set gates [linsert [clock_gates [[$inst findITerm CLK] getNet]] 0 [$inst getName]]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set gates [clock_gates [[$inst findITerm A] getNet]]
    } else {
      error "clock net $key is driven by $master"
    }
  }
  dict set ::gate_cache $key $gates
  return $gates
}

proc register_gates {pin} {
  set inst [$::block findInst [get_full_name [get_cells -of_objects $pin]]]
  if {$inst eq "NULL"} {
    error "no instance for [get_full_name $pin]"
  }
  set clock_term [$inst findITerm CLK]
  if {$clock_term eq "NULL" || [$clock_term getNet] eq "NULL"} {
    error "[$inst getName] has no clock net"
  }
  lsort [clock_gates [$clock_term getNet]]
}

proc cell_of {pin} {
  get_property [get_cells -of_objects $pin] ref_name
}

# A chain's delay is taken on its worst path, up to the last hold buffer that the path passes,
# so that a chain with branches counts the branch that sets its slack. A chain without a timed
# path takes its last buffer and the earlier edge.
proc chain_delay {members path} {
  set first [signal_pin [lindex $members 0] input]
  set outputs {}
  foreach member $members {
    lappend outputs [signal_pin $member output]
  }
  if {$path eq ""} {
    lassign [early_arrivals $first] first_rise first_fall
    lassign [early_arrivals [lindex $outputs end]] last_rise last_fall
    return [expr {min($last_rise - $first_rise, $last_fall - $first_fall)}]
  }

  set start ""
  set last ""
  foreach point [get_property $path points] {
    set name [get_full_name [get_property $point pin]]
    if {$name eq $first} {
      set start $point
    } elseif {$start ne "" && $name in $outputs} {
      set last $point
    }
  }
  if {$start eq "" || $last eq ""} {
    error "worst path does not pass the chain"
  }
  set edge [expr {[$start edge] eq "^" ? 0 : 1}]
  set last_name [get_full_name [get_property $last pin]]
  expr {[lindex [early_arrivals $last_name] $edge] - [lindex [early_arrivals $first] $edge]}
}

# classes, first match wins
proc chain_class {members loads path} {
  foreach term $loads {
    if {[string match SDFH* [[[$term getInst] getMaster] getName]] && [[$term getMTerm] getName] eq "SI"} {
      return "scan shift"
    }
  }
  if {$path eq ""} {
    error "no timed hold path"
  }
  set delay [chain_delay $members $path]
  set slack [get_property $path slack]
  if {$slack - $delay >= 0} {
    return "repair margin"
  }
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  if {[get_property $start is_port]} {
    return "port input"
  }
  if {[get_property $end is_port]} {
    return "port output"
  }
  if {[string match fake* [cell_of $end]]} {
    return "memory input"
  }
  if {[string match fake* [cell_of $start]]} {
    return "memory output"
  }
  if {[string match ICG* [cell_of $end]] && [get_property $end lib_pin_name] in {ENA SE}} {
    return "clock-gate enable"
  }
  if {[register_gates $start] ne [register_gates $end]} {
    return "clock-gate branches"
  }
  return "one branch"
}

set class_names {"scan shift" "repair margin" "port input" "port output" "memory input" "memory output" \
  "clock-gate enable" "clock-gate branches" "one branch" unclassified}
set classes {}
foreach class $class_names {
  dict set classes $class [list 0 0 0.0 {}]
}
set memory_buffers {}
foreach master $macro_masters {
  dict set memory_buffers $master [list 0 0]
}
set port_buffers {}
foreach prefix {prim_ csr_ l2_ lane scan_ other} {
  dict set port_buffers $prefix [list 0 0]
}
set reasons {}
set untimed_delays 0

foreach chain $chains {
  lassign $chain members loads
  set first [signal_pin [lindex $members 0] input]
  set path [lindex [find_timing_paths -path_delay min -through [get_pins $first] -group_path_count 1] 0]
  if {[catch {chain_class $members $loads $path} class]} {
    dict lappend reasons $class $first
    set class unclassified
  }
  if {[catch {chain_delay $members $path} delay]} {
    set delay 0.0
    incr untimed_delays
  }

  lassign [dict get $classes $class] chain_count buffer_count delay_sum examples
  if {$path ne ""} {
    lappend examples [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]] [llength $members] $delay]
  } else {
    lappend examples [list {} $first - [llength $members] $delay]
  }
  dict set classes $class [list [incr chain_count] [incr buffer_count [llength $members]] \
    [expr {$delay_sum + $delay}] $examples]
  if {$class eq "port input"} {
    set port [get_full_name [get_property $path startpoint]]
    set interface other
    foreach prefix {prim_ csr_ l2_ lane scan_} {
      if {[string match $prefix* $port]} {
        set interface $prefix
      }
    }
    lassign [dict get $port_buffers $interface] port_chains port_count
    dict set port_buffers $interface [list [incr port_chains] [incr port_count [llength $members]]]
  }
  if {$class eq "memory input"} {
    set master [cell_of [get_property $path endpoint]]
    if {![dict exists $memory_buffers $master]} {
      dict set memory_buffers $master {0 0}
    }
    lassign [dict get $memory_buffers $master] master_chains master_buffers
    dict set memory_buffers $master [list [incr master_chains] [incr master_buffers [llength $members]]]
  }
}

# report
set handle [open $report_file w]
puts $handle "hold buffers of $database at $corner, mode $mode, core_clk [format %g [get_property [get_clocks core_clk] period]] ps"
set master_counts [join [lmap {master count} $hold_masters {list $master $count}] ", "]
puts $handle "counted: [dict size $hold_buffers] instances named hold<n>, the hold repair's names ($master_counts)"
puts $handle "in [llength $chains] chains, each from a hold buffer that no hold buffer drives, through the hold buffers it reaches"
puts $handle "chain delay: early arrival at the last hold buffer output on the chain's worst hold path, less that at its first input"
puts $handle ""
puts $handle [format "%-20s %7s %8s %10s" class chains buffers "delay ps"]
set total_chains 0
set total_buffers 0
set total_delay 0.0
foreach class $class_names {
  lassign [dict get $classes $class] chain_count buffer_count delay_sum
  puts $handle [format "%-20s %7d %8d %10.1f" $class $chain_count $buffer_count $delay_sum]
  incr total_chains $chain_count
  incr total_buffers $buffer_count
  set total_delay [expr {$total_delay + $delay_sum}]
}
puts $handle [format "%-20s %7d %8d %10.1f" total $total_chains $total_buffers $total_delay]
if {$untimed_delays > 0} {
  puts $handle "$untimed_delays chains have no arrival and count 0 ps"
}
puts $handle ""

puts $handle [format "%-20s %7s %8s" "port input" chains buffers]
dict for {prefix counts} $port_buffers {
  puts $handle [format "%-20s %7d %8d" $prefix {*}$counts]
}
puts $handle ""

puts $handle [format "%-20s %7s %8s" "memory input" chains buffers]
dict for {master counts} $memory_buffers {
  puts $handle [format "%-20s %7d %8d" $master {*}$counts]
}
puts $handle ""

dict for {reason pins} $reasons {
  puts $handle "unclassified, $reason: [llength $pins] chains, first at [join [lrange $pins 0 4] {, }]"
}
if {[dict size $reasons] > 0} {
  puts $handle ""
}

puts $handle "worst paths of each class (slack ps, buffers, chain delay ps)"
foreach class $class_names {
  set examples [lindex [dict get $classes $class] 3]
  if {[llength $examples] == 0} continue
  puts $handle "$class"
  set timed [lsearch -all -inline -not -index 0 $examples {}]
  set untimed [lsearch -all -inline -index 0 $examples {}]
  foreach example [lrange [concat [lsort -real -index 0 $timed] $untimed] 0 2] {
    lassign $example slack start end buffers delay
    set slack [expr {$slack eq "" ? "untimed" : [format %.1f $slack]}]
    puts $handle [format "  %s -> %s  %s  %d  %.1f" $start $end $slack $buffers $delay]
  }
}
# leakage of the hold buffers at the corner loaded
set leakage 0.0
dict for {name inst} $hold_buffers {
  set leakage [expr {$leakage + [lindex [sta::instance_power [sta::find_instance $name] [sta::cmd_scene]] 2]}]
}
puts $handle ""
puts $handle [format "hold buffer leakage at %s: %.4f uW in %d cells" $corner [expr {$leakage * 1e6}] \
  [dict size $hold_buffers]]
close $handle
puts -nonewline [exec cat $report_file]

if {$total_buffers != [dict size $hold_buffers] || $total_chains != [llength $chains]} {
  error "classes hold $total_buffers buffers in $total_chains chains, the layout [dict size $hold_buffers] in [llength $chains]"
}
