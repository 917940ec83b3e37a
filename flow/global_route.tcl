source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
read_corner_libraries
read_db $layout_dir/7_cts.odb

# Both corners are linked before the constraints, whose port budgets already time the tree.
estimate_parasitics -placement
report_worst_slack -max -digits 1
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
check_constraints

foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
file delete $report_dir/grt_congestion.rpt
global_route -congestion_report_file $report_dir/grt_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# repair on global-route parasitics, then the touched routes again
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}[router_options repair_timing_hold]
detailed_placement
file delete $report_dir/grt_congestion.rpt
global_route -end_incremental -congestion_report_file $report_dir/grt_congestion.rpt
check_placement -verbose
global_connect

# reports
estimate_parasitics -global_routing
set overflow [router_violations $report_dir/grt_congestion.rpt]
stage_summary grt "global route: $overflow gcell edges over the adjusted capacity\n"
report_checks -path_delay max -sort_by_slack -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $report_dir/grt_setup.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $report_dir/grt_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/grt_electrical.rpt

write_db $layout_dir/8_grt.odb
