source [file join [file dirname [info script]] settings.tcl]

# each memory's clock arrival against the registers that launch into it and capture from it,
# with its worst slacks and the hold buffers on its inputs, at one corner of a routed layout
set database [env_or CLASS_DB $layout_dir/final.odb]
set spef [env_or CLASS_SPEF $layout_dir/final.spef]
set corner [env_or CLASS_CORNER ss]
set report_file [env_or CLASS_REPORT $report_dir/memory_timing_$corner.txt]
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
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
foreach command [router_options timing_model_setup] {
  {*}$command
}

proc mean {values} {
  if {[llength $values] == 0} {
    return 0.0
  }
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc clock_arrival {pin} {
  rise_arrival_one $pin
}

# late arrival of the rising clock at a pin, in ps
proc rise_arrival_one {pin} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {![regexp {\(\S+ \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "no rising clock at [get_full_name $pin]"
  }
  return $late
}

set handle [open $report_file w]
puts $handle [format "%-58s %8s %8s %8s %6s %9s %9s %9s" memory clock launch capture buffers \
  "in setup" "in hold" "out setup"]
foreach inst [get_cells -hierarchical -filter "ref_name =~ fake*"] {
  set name [get_full_name $inst]
  set clock_pins {}
  set inputs {}
  set outputs {}
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin lib_pin_name] in {clk rclk wclk}} {
      lappend clock_pins $pin
    } elseif {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
  set arrival [mean [lmap pin $clock_pins {clock_arrival $pin}]]

  # registers at the other end of the shortest paths in and the longest paths out, by their clock pins
  set launch {}
  foreach path [find_timing_paths -path_delay min -to $inputs -group_path_count 100000 -endpoint_path_count 4] {
    set start [get_property $path startpoint]
    if {[get_property $start is_port]} continue
    set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $start] -filter "lib_pin_name == CLK"]
    if {[llength $clock_pin] == 1} {
      lappend launch [clock_arrival $clock_pin]
    }
  }
  set capture {}
  foreach path [find_timing_paths -path_delay max -from $clock_pins -group_path_count 100000 -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    if {[get_property $end is_port]} continue
    set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $end] -filter "lib_pin_name == CLK"]
    if {[llength $clock_pin] == 1} {
      lappend capture [clock_arrival $clock_pin]
    }
  }

  # hold buffers: the repair's cells named hold* on the input nets' drivers, walked back
  set buffers 0
  foreach pin $inputs {
    set net [get_nets -of_objects $pin]
    while {1} {
      set drivers [get_pins -of_objects $net -filter "direction == output"]
      if {[llength $drivers] != 1} break
      set driver_cell [get_cells -of_objects $drivers]
      if {![string match hold* [get_full_name $driver_cell]]} break
      incr buffers
      set net [get_nets -of_objects [get_pins -of_objects $driver_cell -filter "direction == input"]]
    }
  }

  set in_setup [lindex [find_timing_paths -path_delay max -to $inputs -group_path_count 1] 0]
  set in_hold [lindex [find_timing_paths -path_delay min -to $inputs -group_path_count 1] 0]
  set out_setup [lindex [find_timing_paths -path_delay max -from $clock_pins -group_path_count 1] 0]
  puts $handle [format "%-58s %8.1f %8.1f %8.1f %6d %9.1f %9.1f %9.1f" $name $arrival [mean $launch] \
    [mean $capture] $buffers [get_property $in_setup slack] [get_property $in_hold slack] \
    [get_property $out_setup slack]]
}
close $handle
puts -nonewline [exec cat $report_file]
