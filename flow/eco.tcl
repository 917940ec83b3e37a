source [file join [file dirname [info script]] settings.tcl]
set_thread_count $route_threads
read_corner_libraries
read_db $layout_dir/9_route.odb
estimate_parasitics -placement
report_worst_slack -max -digits 1
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc violations {} {
  dict create setup [sta::endpoint_violation_count max] hold [sta::endpoint_violation_count min] \
    slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count]
}

# master, place and nets of every instance, to find what a repair touched
proc snapshot {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend pins [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
  }
  return $state
}

extract_for_timing $layout_dir/10_eco.spef
set before [violations]
puts "eco: before repair $before"
stage_summary eco_before

set worst_hold [worst_slack -min]
puts [format "eco: worst hold %.1f ps, repaired below %.1f ps" $worst_hold $eco_hold_trigger]
if {[tcl::mathop::+ {*}[dict values $before]] == 0 && $worst_hold >= $eco_hold_trigger} {
  puts "eco: nothing to repair, the routed design is kept as it is"
} else {
  set old [snapshot]
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $eco_hold_margin {*}[router_options repair_timing_hold]

  # Cells that were there before and kept their master hold their places, so that only
  # new and resized cells move in legalization.
  set kept {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $old $name] && [lindex [dict get $old $name] 0] eq [[$inst getMaster] getName] &&
        [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend kept $inst
    }
  }
  detailed_placement
  foreach inst $kept {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Nets whose pins changed, moved or lost their cell lose their wires and are routed again.
  set new [snapshot]
  set touched {}
  dict for {name entry} $new {
    if {![dict exists $old $name] || [dict get $old $name] ne $entry} {
      foreach {pin net} [lindex $entry 3] {
        dict set touched $net 1
      }
      if {[dict exists $old $name]} {
        foreach {pin net} [lindex [dict get $old $name] 3] {
          dict set touched $net 1
        }
      }
    }
  }
  dict for {name entry} $old {
    if {![dict exists $new $name]} {
      foreach {pin net} [lindex $entry 3] {
        dict set touched $net 1
      }
    }
  }
  set rewired 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rewired
    }
  }
  puts "eco: [expr {[dict size $new] - [dict size $old]}] cells more, wires of $rewired nets taken up"
  global_route -end_incremental
  global_connect

  file delete $report_dir/eco_drc.rpt
  detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
  set markers [router_violations $report_dir/eco_drc.rpt]
  puts "eco: detailed route leaves $markers violations"
  if {$markers > 0} {
    write_db $layout_dir/10_eco_violations.odb
    error "the router leaves $markers violations after the repair, listed in $report_dir/eco_drc.rpt"
  }
}

write_db $layout_dir/10_eco.odb

extract_for_timing $layout_dir/10_eco.spef
puts "eco: after repair [violations]"
stage_summary eco
report_checks -path_delay max -sort_by_slack -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $report_dir/eco_setup.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $report_dir/eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_electrical.rpt
