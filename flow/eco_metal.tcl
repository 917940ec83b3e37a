source [file join [file dirname [info script]] settings.tcl]
set_thread_count $route_threads
read_corner_libraries
read_db $::env(ECO_BASE_DB)
# The first timing update links both corners' libraries and warns of their arcs, which
# read_constraints would take for warnings of the constraints.
estimate_parasitics -placement
report_worst_slack -max -digits 1
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# timing of the base on its own parasitics
set base_spef [file rootname $::env(ECO_BASE_DB)].spef
if {[file exists $base_spef]} {
  read_spef $base_spef
} else {
  extract_for_timing $layout_dir/eco_base.spef
}
stage_summary eco_base

# Spare inputs leave their tie nets and registers leave their old data nets, whose wires
# still reach those pins, so every old net of a changed pin is routed again as well.
source $::env(ECO_EDITS)
foreach name $eco_new_nets {
  if {[$block findNet $name] ne "NULL"} {
    error "net $name is already in the base"
  }
}

# One round of connections: the nets are made, the pins moved, the wires of every touched
# net taken up, and the touched nets routed again.
proc eco_round {block connections new_nets report} {
  global_route -start_incremental
  foreach name $new_nets {
    if {[$block findNet $name] eq "NULL"} {
      odb::dbNet_create $block $name
    }
  }
  # Spare gates and their tie nets are dont_touch. They are released for the edit and held
  # again after it, the used spares included, so that no later repair resizes them.
  set held {}
  set touched {}
  foreach connection $connections {
    lassign $connection inst_name pin_name net_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "no instance $inst_name in the base"
    }
    set iterm [$inst findITerm $pin_name]
    set net [$block findNet $net_name]
    if {$iterm eq "NULL" || $net eq "NULL"} {
      error "no pin $pin_name on $inst_name or no net $net_name"
    }
    set old [$iterm getNet]
    foreach object [list $inst $old $net] {
      if {$object ne "NULL" && [$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend held $object
      }
    }
    if {$old ne "NULL"} {
      dict set touched [$old getName] 1
      $iterm disconnect
    }
    $iterm connect $net
    dict set touched $net_name 1
  }
  foreach object $held {
    $object setDoNotTouch 1
  }
  set rewired 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rewired
    }
  }
  puts "eco: [llength $connections] pins connected, [llength $new_nets] nets added, [dict size $touched] nets\
    touched, wires of $rewired taken up"
  global_route -end_incremental
  file delete $report
  detailed_route -output_drc $report -verbose 1
}

# With ECO_CLOCK_FIRST set, the clock pins that the change connects to the base's clock nets,
# and those nets, are routed in a round of their own before the change's other nets, so that
# these cannot take the clock nets' tracks.
set first {}
set rest $eco_connections
if {[env_or ECO_CLOCK_FIRST 0]} {
  set rest {}
  foreach connection $eco_connections {
    lassign $connection inst_name pin_name net_name
    set net [$block findNet $net_name]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      lappend first $connection
    } else {
      lappend rest $connection
    }
  }
  puts "eco: [llength $first] clock pins on [llength [lsort -unique [lmap c $first {lindex $c 2}]]] clock nets\
    routed first"
  if {[llength $first] > 0} {
    eco_round $block $first {} $report_dir/eco_metal_drc.rpt
  }
}
eco_round $block $rest $eco_new_nets $report_dir/eco_metal_drc.rpt
set markers [router_violations $report_dir/eco_metal_drc.rpt]
puts "eco: detailed route leaves $markers violations"
if {$markers > 0} {
  write_db $layout_dir/eco_metal_violations.odb
  error "the router leaves $markers violations after the ECO, listed in $report_dir/eco_metal_drc.rpt"
}

# The change keeps every cell in place, fillers included, so the result stands for the fill stage.
write_db $layout_dir/11_fill.odb

extract_for_timing $layout_dir/eco_metal.spef
stage_summary eco_metal
set endpoints {}
foreach connection $eco_connections {
  lassign $connection inst_name pin_name
  set inst [$block findInst $inst_name]
  if {[[$inst getMaster] isSequential] && $pin_name in {D SE SI}} {
    lappend endpoints [get_pins -of_objects [get_cells [$inst getName]] -filter "name == $pin_name"]
  }
}
foreach side {max min} name {setup hold} {
  report_checks -path_delay $side -to $endpoints -group_path_count [llength $endpoints] \
    -endpoint_path_count 1 -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 \
    > $report_dir/eco_metal_$name.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_metal_electrical.rpt
