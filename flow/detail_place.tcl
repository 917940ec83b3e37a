source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
read_libraries
read_db $layout_dir/5_spares.odb
read_constraints
check_constraints

# Every switching port meets a buffer of its own, never logic. The buffer stands at the
# port and drives the port alone, or the loads of an input. Repairs may not size or
# remove these buffers, because a repair that drops one leaves the port bare again.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $port_buffer]
set port_buffers 0
set kept_buffers 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$port getName] in $clock_ports} continue
  set logic 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      set logic 1
    }
  }
  # A buffer that placement left on the port is kept, since repair removed one
  # (l2_rvalid) and handed the port to logic.
  if {!$logic} {
    foreach iterm [$net getITerms] {
      [$iterm getInst] setDoNotTouch 1
    }
    incr kept_buffers
    continue
  }
  # The port keeps its net, and the cells on it move to a new one behind the buffer.
  set buffer [odb::dbInst_create $block $buffer_master port_buffer_$port_buffers]
  set inner [odb::dbNet_create $block port_net_$port_buffers]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  if {[$port getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  set box [$port getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  incr port_buffers
}
puts "ports: $port_buffers buffers put between ports and logic, $kept_buffers ports keep their own"

# repair before the tree: slew, load and fanout, then setup with ideal clocks
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $placement_setup_margin

detailed_placement
optimize_mirroring
improve_placement
check_placement -verbose

global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# reports
estimate_parasitics -placement
sta::redirect_string_begin
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
set summary [sta::redirect_string_end]
set vt_counts {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt]} {
    dict incr vt_counts $vt
  }
}
set cell_total [tcl::mathop::+ {*}[dict values $vt_counts]]
dict for {vt count} $vt_counts {
  append summary [format "threshold %-2s %6d cells %5.1f%%\n" $vt $count [expr {100.0 * $count / $cell_total}]]
}
puts -nonewline $summary
set handle [open $report_dir/placed_summary.txt w]
puts -nonewline $handle $summary
close $handle
report_checks -path_delay max -sort_by_slack -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $report_dir/placed_setup.rpt
report_checks -path_delay max -sort_by_slack -group_path_count 200 -format end > $report_dir/placed_endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/placed_electrical.rpt

write_db $layout_dir/6_detail_place.odb
