source [file join [file dirname [info script]] settings.tcl]

# failing endpoints of a routed layout by class, in one mode and corner, with extracted wires
# One corner a session, as sign-off times it.
set database [env_or CLASS_DB $layout_dir/final.odb]
set spef [env_or CLASS_SPEF $layout_dir/final.spef]
set mode [env_or CLASS_MODE func]
set corner [env_or CLASS_CORNER ss]
set report_file [env_or CLASS_REPORT $report_dir/timing_classes_${mode}_$corner.txt]
set_thread_count $thread_count
file mkdir $report_dir
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef [kit_file $master lef]
}
foreach lib [dict get [list ss $slow_libs ff $fast_libs] $corner] {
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

# Sign-off's timer takes a gate's inputs one by one, as the timing abstracts do.
foreach command [router_options timing_model_setup] {
  {*}$command
}

# port interfaces by prefix, then memories, clock gates and registers
proc pin_class {pin side} {
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    foreach prefix {prim_ csr_ l2_ lane scan_} {
      if {[string match $prefix* $name]} {
        return "$prefix $side"
      }
    }
    return "other $side"
  }
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[regexp {^fake} $cell]} {
    return "memory $side"
  }
  if {[regexp {^ICG} $cell] && $side eq "in"} {
    return "clock-gate enable"
  }
  return ""
}

proc path_class {path} {
  set end [get_property $path endpoint]
  set start [get_property $path startpoint]
  set end_class [pin_class $end in]
  set start_class [pin_class $start out]
  # a port at either end names the interface
  if {[get_property $end is_port]} {
    return "[lindex $end_class 0] output"
  }
  if {[get_property $start is_port]} {
    return "[lindex $start_class 0] input"
  }
  if {$end_class eq "memory in"} {
    return "memory input"
  }
  if {$start_class eq "memory out"} {
    return "memory output"
  }
  if {$end_class eq "clock-gate enable"} {
    return $end_class
  }
  return "register to register"
}

set handle [open $report_file w]
foreach check {max min} {
  set paths [find_timing_paths -path_delay $check -group_path_count 200000 -endpoint_path_count 1 -slack_max 0.0]
  set classes {}
  foreach class {"prim_ input" "prim_ output" "csr_ input" "csr_ output" "l2_ input" "l2_ output" "lane input" \
    "lane output" "scan_ input" "scan_ output" "memory input" "memory output" "clock-gate enable" "register to register"} {
    dict set classes $class [list 0 0.0 0.0 ""]
  }
  foreach path $paths {
    set class [path_class $path]
    set slack [get_property $path slack]
    if {![dict exists $classes $class]} {
      dict set classes $class [list 0 0.0 0.0 ""]
    }
    lassign [dict get $classes $class] count total worst worst_path
    incr count
    set total [expr {$total + $slack}]
    if {$worst_path eq "" || $slack < $worst} {
      set worst $slack
      set worst_path $path
    }
    dict set classes $class [list $count $total $worst $worst_path]
  }
  set kind [expr {$check eq "max" ? "setup" : "hold"}]
  set worst [tcl::mathfunc::min {*}[lmap path [find_timing_paths -path_delay $check -group_path_count 1] {
    get_property $path slack
  }]]
  puts $handle [format "worst %s slack at %s: %.1f ps" $kind $corner $worst]
  puts $handle "$kind at $corner, mode $mode, core_clk [get_property [get_clocks core_clk] period] ps: [llength $paths] failing endpoints"
  puts $handle [format "%-22s %9s %10s %11s  %s" class endpoints "worst ps" "TNS ps" "worst path"]
  foreach entry [lsort -real -index 2 [lmap {class values} $classes {list $class {*}$values}]] {
    lassign $entry class count total worst path
    if {$count == 0} {
      puts $handle [format "%-22s %9d %10s %11s" $class 0 - -]
      continue
    }
    puts $handle [format "%-22s %9d %10.1f %11.1f  %s -> %s" $class $count $worst $total \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  puts $handle ""
}
close $handle
puts -nonewline [exec cat $report_file]

# the worst path of each setup class in full, for the run records
set paths [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 -slack_max 0.0]
set shown {}
set handle [open [file rootname $report_file]_paths.txt w]
foreach path $paths {
  set class [path_class $path]
  if {[dict exists $shown $class]} continue
  dict set shown $class 1
  puts $handle "class: $class"
  with_output_to_variable text {report_checks -path_delay max -digits 1 -fields {fanout cap slew} \
    -to [get_property $path endpoint] -format full_clock_expanded}
  puts $handle $text
}
close $handle
