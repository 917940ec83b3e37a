proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# design and files
set design moth_pbc
set layout_dir [env_or LAYOUT_DIR build/layout]
set netlist [env_or LAYOUT_NETLIST build/synth/moth_pbc.v]
set sdc_file [env_or LAYOUT_SDC constraints/flow.sdc]
set kit_dir [env_or KIT_DIR build/kit]
set platform_dir [env_or PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set report_dir $layout_dir/reports

# libraries: the kit set-up's lists when make passes them, else every Vt flavour from the platform
set tech_lef [env_or TECH_LEF $platform_dir/lef/asap7_tech_1x_201209.lef]
set cell_lefs [env_or CELL_LEFS [lmap flavour {R L SL} {
  string cat $platform_dir/lef/asap7sc7p5t_28_ $flavour _1x_220121a.lef
}]]
proc corner_libs {corner} {
  set libs {}
  foreach flavour {RVT LVT SLVT} {
    lappend libs {*}[lsort [glob -nocomplain \
      $::platform_dir/lib/NLDM/asap7sc7p5t_*_${flavour}_${corner}_nldm_2\[0-2\]*.lib*]]
  }
  return $libs
}
set slow_libs [env_or SLOW_LIBS [corner_libs SS]]
set fast_libs [env_or FAST_LIBS [corner_libs FF]]
set typical_libs [env_or TYPICAL_LIBS [corner_libs TT]]
set macro_masters {fakeram_256x64 fakeram7_128x64 fakeram7_64x256 fakeregfile_128x64}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL*}
set thread_count [env_or LAYOUT_THREADS 4]
set route_threads [env_or LAYOUT_ROUTE_THREADS 8]
set extraction_rules $platform_dir/rcx_patterns.rules

# floorplan
set target_utilization 0.50
set planned_utilization 0.50
set aspect_ratio 1.6
# the outline is frozen with the RTL: {width height} of the core in um
set frozen_core_size {261.90 164.16}
set die_area_limit 43920
set core_margin 1.08
set site asap7sc7p5t
set outline_grid 0.540
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set macro_row_halo {2.16 1.08}

# macros
set bank_master fakeram_256x64
set tag_master fakeram7_128x64
set queue_master fakeregfile_128x64
set return_master fakeram7_64x256
set bank_pattern *u_bank_xbar.g_bank*
set tag_pattern *u_lookup.g_tag*
set queue_pattern *u_pend_queue.g_memory*
set return_pattern *u_miss_track.g_rbuf*
set bank_channel 11.88
set macro_stack_spacing 0.072
# return buffers stacked flush right from the bottom, or a mirrored pair above the banks
set return_arrangement stack
set return_channel 11.88
set return_bank_gap ""

# pins
set lane_count 16
set lane_layers {M3 M5 M7}
set side_layers {M4 M6}
set bottom_layer M5
set clock_layer M7
set clock_ports {core_clk cfg_clk}
set bottom_pin_pitch 0.96
set prim_share 0.55
set corner_avoidance 2.0
set port_buffer BUFx4_ASAP7_75t_R

# power grid
set rail_width 0.018
# layer, width, pitch of each VDD and VSS pair, offset
set strap_plan {
  M5 0.12 5.4 0.54
  M6 0.288 5.4 0.54
  M7 0.544 10.8 2.70
  M8 2.0 6.0 1.5
}
set macro_strap {M5 0.12 5.4 1.35}
# The pending-queue macros draw about 23 W/mm2, three times the banks, through an edge
# 8.36 um wide that the common pitch crosses with one or two straps a net. Their M5
# straps are 1.08 um apart and kept off the pin edge, and M6 straps 2.7 um apart
# join them to the core's M7 (run 19).
set queue_macro_strap {M5 0.12 1.08 0.27}
set queue_macro_riser {M6 0.288 2.7 1.89}
set macro_grid_halo 0.54
set v6_cut_pitch 0.08
set v8_cut_pitch 0.114
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3
# Bump rows stand 50 um apart and are shared by both rails, which alternate along
# each row and swap from one row to the next. Each rail then has as many bumps as
# the other, 50 um apart along a row, and a bump near every corner of the die.
# Every bump column carries two M9 straps of each net, interleaved, so that a bump
# of either net covers two straps of its own.
set bump_pitch 50.0
set bump_size 16.0
# The grid generator silently drops an M9 strap that comes within about 2 um of
# another, so the four straps under a pad stand 4.1 um apart.
set bump_strap_width 2.0
set bump_strap_offsets {VDD {-6.15 2.05} VSS {-2.05 6.15}}
set feed_point_offsets {-6.0 -2.0 2.0 6.0}

# placement
set place_density 0.60
set signal_layers M2-M7
set clock_layers M4-M7
set clock_wire_layer M5
set placement_setup_margin 0
# lane output registers: 133 flops of 0.36 um2 a lane, about a third of a band 8.64 um high
set lane_band_height 8.64
set lane_register_regexp {^u_bcast\.g_lane\\\[(\d+)\\\]\.u_lane\.lane_(data|valid|quarter|tile)\M}
# global routing: layer and share of its tracks held back for the detailed router
set routing_adjustments {M2-M7 0.25}

# spares
# Clusters for a metal-only change of up to about 100 gates and 16 registers, placed by
# cell count after the scan chains are stitched. The plan derives the mix and the count.
set spare_prefix spare_
set spare_clusters 24
set spare_seeds {1 2 3 4 5 6 7 8}
# farthest logic from a cluster centre, Manhattan, in um, and the clusters that may be added for it
set spare_reach 60
set spare_reach_clusters 6
# 1: after routing, clusters are added where the routed logic lies farther than the reach from
# every cluster (flow/spare_reach.tcl); 0: the routed layout passes through unchanged
set spare_reach_final 0
set spare_bin_size 2.16
set spare_row_width 3.24
set spare_tie TIELOx1_ASAP7_75t_R
# kind, master and count in each cluster
set spare_cells {
  inv   INVx1_ASAP7_75t_R   3
  buf   BUFx2_ASAP7_75t_R   1
  nand2 NAND2x1_ASAP7_75t_R 2
  nor2  NOR2x1_ASAP7_75t_R  1
  aoi21 AOI21x1_ASAP7_75t_R 1
  aoi22 AOI22x1_ASAP7_75t_R 1
  ao22  AO22x1_ASAP7_75t_R  1
  oai21 OAI21x1_ASAP7_75t_R 1
  oai22 OAI22x1_ASAP7_75t_R 1
  xor2  XOR2x1_ASAP7_75t_R  1
  flop  SDFHx1_ASAP7_75t_R  2
  icg   ICGx1_ASAP7_75t_R   1
  tiehi TIEHIx1_ASAP7_75t_R 1
  tielo TIELOx1_ASAP7_75t_R 1
}

# clock tree
# LVT buffers throughout, so that the far lane corners stay within the insertion limit.
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_sink_cluster 24
set clock_cluster_diameter 20
set clock_skew_bound 60
# Registers later than the mean by more than these bounds (ps, SS and FF) move to an equal
# clock gate's leaf within reach (um) once the tree stands (flow/gate_groups.tcl). Off in the
# full-size layouts, which stay as released.
set clock_late_repair 0
set clock_late_bound_ss 15.0
set clock_late_bound_ff 12.0
set clock_late_reach 25.0
set memory_clock_buffer BUFx16f_ASAP7_75t_L
set memory_repeater BUFx6f_ASAP7_75t_L
set memory_repeater_span 50.0
set memory_group_span 20.0
# Lead of each memory's clock on the registers that launch into it, in ps at the slow corner.
# The return buffer and tag macros take data straight from registers and want 50 ps of hold,
# which release 1.1 met with 536 buffers on their input nets. The lead is held to 40 ps,
# because the memories count as clock sinks and the registers already spread over about
# 35 ps of the 80 ps skew limit. Bank and pending-queue inputs pass through logic and take
# no lead.
set memory_clock_lead {fakeram7_64x256 40.0 fakeram7_128x64 40.0 fakeram_256x64 0.0 fakeregfile_128x64 0.0}
# first guess of a memory branch: buffer delay in ps, and ps per um of wire to it
set memory_buffer_delay 25.0
set memory_wire_delay 0.35
set memory_tap_trials 8
# Registers that take an input port through at most one gate capture at their own late
# arrival, while the port's minimum delay of 0 counts from the early arrival of the mean
# register. At the fast corner that gap, the uncertainty and the hold margin came to about
# 45 ps, against 20 to 38 ps of port buffer, wire and select. Their clock gates are fed
# this far ahead of the mean, in ps at the slow corner on placement estimates, where such
# registers make up at least the given share of the gate's group. The lead stays well
# below the 45 ps that the port skew limit allows at 909 ps.
set port_clock_lead 10.0
set port_register_share 0.5

# timing repair after the tree
# Setup is repaired from the tree on, and hold from global routes on, to 15 ps at both
# corners and no further. Global routes read most hold paths within 1 ps of extraction,
# where placement estimates were up to 17 ps off, but read the return buffer's write data
# up to 7 ps early, so 15 ps leave about 8 ps at sign-off for the nets that an ECO routes
# again. The ECO itself repairs to 3 ps on extracted wires.
set setup_margin 0
set hold_margin 15
set eco_hold_margin 3
# The ECO runs when an endpoint misses, or when hold is shorter than this (ps).
set eco_hold_trigger 0.0

# hand-off views: the timing abstract is made with scan_en free, so that it serves both modes
set model_sdc [env_or MODEL_SDC constraints/flow.sdc]

# fill
# one filler set for each threshold flavour, whose implants the fillers continue
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# scan
set scan_chain_count 16
set cfg_chain 15
set scan_exclude_patterns {*u_core_reset_sync* *u_cfg_reset_sync*}
set scan_bands_per_chain 4
set scan_out_buffer BUFx2_ASAP7_75t_R

# A derivative layout takes its own settings over these, from flow/VARIANT.tcl, ahead of
# the router's options, which take some of them.
set layout_variant [env_or LAYOUT_VARIANT ""]
if {$layout_variant ne ""} {
  source [file join [file dirname [info script]] $layout_variant.tcl]
}

# Options of the router beyond OpenROAD's come from tools/, by command.
set router_options {}
if {[env_or LAYOUT_OPTIONS ""] ne ""} {
  source $::env(LAYOUT_OPTIONS)
}

proc router_options {command} {
  if {[dict exists $::router_options $command]} {
    return [dict get $::router_options $command]
  }
  return {}
}

# bump sites as {net x y}: columns half a pitch apart, rows a pitch apart, both
# centred on the die, VDD at the bottom-left site
proc bump_sites {die_width die_height} {
  set lines {}
  foreach length [list $die_width $die_height] step [list [expr {$::bump_pitch / 2}] $::bump_pitch] {
    set count [expr {int(floor(($length - $::bump_size) / $step)) + 1}]
    set first [expr {($length - $step * ($count - 1)) / 2}]
    set positions {}
    for {set index 0} {$index < $count} {incr index} {
      lappend positions [expr {$first + $index * $step}]
    }
    lappend lines $positions
  }
  lassign $lines columns rows
  set sites {}
  for {set row_index 0} {$row_index < [llength $rows]} {incr row_index} {
    for {set column_index 0} {$column_index < [llength $columns]} {incr column_index} {
      set net [expr {($row_index + $column_index) % 2 == 0 ? "VDD" : "VSS"}]
      lappend sites [list $net [lindex $columns $column_index] [lindex $rows $row_index]]
    }
  }
  return $sites
}

proc read_libraries {} {
  file mkdir $::report_dir
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  foreach master $::macro_masters {
    read_lef [kit_file $master lef]
  }
  foreach lib $::slow_libs {
    read_liberty $lib
  }
  foreach master $::macro_masters {
    read_liberty [kit_file $master lib]
  }
}

# From the clock tree on, timing is repaired at the slow and the fast corner together.
# The memories have one view, which serves both.
proc read_corner_libraries {} {
  file mkdir $::report_dir
  define_corners ss ff
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  foreach master $::macro_masters {
    read_lef [kit_file $master lef]
  }
  foreach corner {ss ff} libs [list $::slow_libs $::fast_libs] {
    foreach lib $libs {
      read_liberty -corner $corner $lib
    }
    foreach master $::macro_masters {
      read_liberty -corner $corner [kit_file $master lib]
    }
  }
}

proc kit_file {master kind} {
  set path $::kit_dir/$kind/$master.$kind
  if {![file exists $path]} {
    error "kit copy lacks $path"
  }
  return $path
}

# constraints and wire values for the timed stages; any warning from the SDC stops the stage
proc read_constraints {} {
  sta::redirect_string_begin
  set failed [catch {read_sdc $::sdc_file} message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {$failed} {
    error "$::sdc_file: $message"
  }
  if {[regexp -nocase {warning} $log]} {
    error "$::sdc_file gives warnings"
  }
  source $::platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance $::m8_resistance
  set_layer_rc -layer M9 -resistance $::m9_resistance
  set_wire_rc -clock -layer $::clock_wire_layer
  set_dont_use $::dont_use_cells
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# late arrival of a rising clock at a pin, in ps at one corner
proc rise_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(\S+ \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "no rising clock at [get_full_name $pin]"
  }
  return $late
}

# slow-corner arrival at the clock pins of registers and memories, clock by clock
proc report_clock_arrivals {} {
  set lines {}
  foreach clock [all_clocks] {
    set arrivals {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      lappend arrivals [rise_arrival $pin ss]
    }
    set arrivals [lsort -real $arrivals]
    append lines [format "clock %s: %d sinks, slow-corner arrival %.1f to %.1f ps, spread %.1f ps (derated)\n" \
      [get_name $clock] [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] \
      [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
  }
  return $lines
}

# area, slack at each corner, cells by threshold and clock arrivals, in the log and in reports/STAGE_summary.txt
proc stage_summary {stage {extra ""}} {
  sta::redirect_string_begin
  report_design_area
  report_tns -max -digits 1
  report_tns -min -digits 1
  foreach corner {ss ff} {
    foreach side {max min} {
      puts "corner $corner [expr {$side eq "max" ? "setup" : "hold"}] slack by group"
      report_checks -path_delay $side -scenes $corner -format slack_only -digits 1
    }
  }
  set summary [sta::redirect_string_end]
  append summary [report_clock_arrivals]
  append summary $extra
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
  set handle [open $::report_dir/${stage}_summary.txt w]
  puts -nonewline $handle $summary
  close $handle
}

# extracted parasitics, handed to the timer through a SPEF file
proc extract_for_timing {spef} {
  extract_parasitics -ext_model_file $::extraction_rules
  write_spef $spef
  read_spef $spef
}

# markers in the router's report
proc router_violations {report} {
  if {![file exists $report]} {
    error "$report was not written"
  }
  set handle [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  return $count
}

# A spare cell's pin held by its cluster's tie cell, given as INSTANCE/PIN
proc spare_tied {name} {
  if {![regexp {^(.+)/([^/]+)$} $name -> inst_name pin_name] || ![string match $::spare_prefix* $inst_name]} {
    return 0
  }
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL" || [set iterm [$inst findITerm $pin_name]] eq "NULL" || [set net [$iterm getNet]] eq "NULL"} {
    return 0
  }
  set driver [$net getFirstOutput]
  expr {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq $::spare_tie}
}

# Once the tree stands, the timer lists the unread input ports (unused fields of prim_data,
# csr_wdata and l2_rlast) as unconstrained endpoints, because their input delays now count
# from a register's clock pin. Those that drive nothing are left out of the check.
proc check_constraints {} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
  set log [sta::redirect_string_end]
  set block [ord::get_db_block]
  set kept {}
  set unread 0
  set spare_clocks 0
  foreach line [split $log "\n"] {
    set name [string trim $line]
    if {[string match "  *" $line] && [spare_tied $name]} {
      incr spare_clocks
      continue
    }
    if {[string match "  *" $line] && $name ne ""} {
      set port [$block findBTerm $name]
      if {$port ne "NULL" && [$port getIoType] eq "INPUT" &&
          ([$port getNet] eq "NULL" || [llength [[$port getNet] getITerms]] == 0)} {
        incr unread
        continue
      }
    }
    if {[regexp {^Warning: There are \d+ (unconstrained endpoints|unclocked register/latch pins)} $line]} continue
    if {$name ne ""} {
      lappend kept $line
    }
  }
  if {$unread > 0} {
    puts "check_setup: $unread unread input ports left out"
  }
  if {$spare_clocks > 0} {
    puts "check_setup: $spare_clocks clock pins of spare cells, tied low, left out"
  }
  if {[llength $kept] > 0} {
    puts [join $kept "\n"]
    error "check_setup finds gaps in the constraints"
  }
}
