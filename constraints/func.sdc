source /opt/signoff/sdc.tcl

# clocks
# cfg_clk is core_clk divided by two outside the block and arrives with its
# rising edges aligned, so both are declared on their ports and timed together.
# The 1.0 GHz grade is the default. The 1.1 GHz grade sets CORE_CLK_PERIOD to
# 909 ps, and cfg_clk follows at twice the period.
if {[info exists ::env(CORE_CLK_PERIOD)]} {
    set core_period $::env(CORE_CLK_PERIOD)
} else {
    set core_period 1000
}
create_clock -name core_clk -period $core_period -waveform [list 0 [expr {$core_period / 2.0}]] [get_ports core_clk]
create_clock -name cfg_clk -period [expr {2 * $core_period}] -waveform [list 0 $core_period] [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# mode
# functional mode: scan shift is off
set_case_analysis 0 [get_ports scan_en]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the memories have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64 */fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64 */fakeram7_64x256 */fakeregfile_128x64}]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set core [at_mean_arrival core_clk]
set cfg [at_mean_arrival cfg_clk]

# primitive stream
set_input_delay {*}$core -max 450 [get_ports {prim_valid prim_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {prim_valid prim_data[*]}]
set_output_delay {*}$core -max 450 [get_ports prim_ready]
set_output_delay {*}$core -min 0 [get_ports prim_ready]

# register port
set csr_inputs [get_ports {csr_awvalid csr_awaddr[*] csr_wvalid csr_wdata[*] csr_wstrb[*] csr_bready csr_arvalid csr_araddr[*] csr_rready}]
set csr_outputs [get_ports {csr_awready csr_wready csr_bvalid csr_bresp[*] csr_arready csr_rvalid csr_rdata[*] csr_rresp[*]}]
set_input_delay {*}$cfg -max 900 $csr_inputs
set_input_delay {*}$cfg -min 0 $csr_inputs
set_output_delay {*}$cfg -max 900 $csr_outputs
set_output_delay {*}$cfg -min 0 $csr_outputs

# l2 read port
set l2_inputs [get_ports {l2_arready l2_rvalid l2_rid[*] l2_rdata[*] l2_rresp[*] l2_rlast}]
set l2_outputs [get_ports {l2_arvalid l2_arid[*] l2_araddr[*] l2_arlen[*] l2_arsize[*] l2_arburst[*] l2_rready}]
set_input_delay {*}$core -max 550 $l2_inputs
set_input_delay {*}$core -min 0 $l2_inputs
set_output_delay {*}$core -max 550 $l2_outputs
set_output_delay {*}$core -min 0 $l2_outputs

# fragment lanes
set lane_outputs [get_ports {lane*_valid lane*_data[*] lane*_quarter[*] lane*_tile[*]}]
set_input_delay {*}$core -max 400 [get_ports lane*_credit]
set_input_delay {*}$core -min 0 [get_ports lane*_credit]
set_output_delay {*}$core -max 400 $lane_outputs
set_output_delay {*}$core -min 0 $lane_outputs

# scan ports
# They keep the functional budget of half a core_clk period in every mode, so
# the flow sizes them at 1 GHz and shift at 10 ns has ample margin. Chain 15
# shifts on cfg_clk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 500 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_input_delay {*}$cfg -max 500 [get_ports {scan_in[15]}]
set_input_delay {*}$cfg -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$core -max 500 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_output_delay {*}$cfg -max 500 [get_ports {scan_out[15]}]
set_output_delay {*}$cfg -min 0 [get_ports {scan_out[15]}]

# resets
# Assertion is asynchronous and release is synchronized inside the block, so
# the pins are bounded from the port to the synchronizer's clear pins and have
# no hold check. Half a functional period lets both synchronizer stages clear
# in the same cycle of their clock.
set_max_delay 500 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
# cfg_rst_n likewise, within half a cfg_clk period
set_max_delay 1000 -ignore_clock_latency -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports cfg_rst_n]
