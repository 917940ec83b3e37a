source [file join [file dirname [info script]] .. flow settings.tcl]
if {[info exists ::env(CHECK_SETTINGS)]} {
  foreach fragment $::env(CHECK_SETTINGS) {
    source $fragment
  }
}
set placed_def [env_or CHECK_DEF $layout_dir/placed.def]
set floorplan_def [env_or CHECK_FLOORPLAN_DEF $layout_dir/1_floorplan.def]
foreach file [list $placed_def $floorplan_def] {
  if {![file exists $file]} {
    error "missing $file"
  }
}

set failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}
proc pass {message} {
  puts "ok   $message"
}
proc expect {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    pass $message
  } else {
    fail $message
  }
}

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef [kit_file $master lef]
}
set db [ord::get_db]
proc um {value} {
  return [ord::dbu_to_microns $value]
}

# utilization and outline at the floorplan, from the floorplan DEF as written
set cell_area 0.0
set macro_area 0.0
set die_size {}
set in_components 0
set handle [open $floorplan_def]
while {[gets $handle line] >= 0} {
  if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
    set die_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
  } elseif {[regexp {^COMPONENTS} $line]} {
    set in_components 1
  } elseif {[regexp {^END COMPONENTS} $line]} {
    set in_components 0
  } elseif {$in_components && [regexp {^\s*- \S+ (\S+)} $line -> master_name]} {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "$floorplan_def: unknown master $master_name"
    }
    if {[$master getType] in {CORE_WELLTAP CORE_ANTENNACELL ENDCAP_PRE ENDCAP_POST}} {
      continue
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
}
close $handle
if {[llength $die_size] != 2} {
  error "$floorplan_def has no DIEAREA"
}

read_def $placed_def
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
expect {abs($target_utilization - $planned_utilization) < 1e-9} \
  "the settings aim at [format %g [expr {100 * $planned_utilization}]]% utilization ($target_utilization)"
expect {abs($utilization - $planned_utilization) < 0.05} \
  [format "utilization at the floorplan %.1f%% (cells %.0f um2, macros %.0f um2, core %.2f x %.2f um)" \
    [expr {100 * $utilization}] $cell_area $macro_area $core_width $core_height]
set aspect [expr {$core_width / $core_height}]
expect {$aspect > 1.5 && $aspect < 1.7} [format "core aspect %.2f, long edges top and bottom" $aspect]
expect {[$core dx] == [lindex $die_size 0] - 2 * [ord::microns_to_dbu $core_margin]} "placed and floorplan outlines agree"
if {[llength $frozen_core_size] == 2} {
  lassign $frozen_core_size frozen_width frozen_height
  expect {abs($core_width - $frozen_width) < 0.001 && abs($core_height - $frozen_height) < 0.001} \
    [format "core at the frozen outline %.2f x %.2f um" $frozen_width $frozen_height]
} else {
  fail "the settings freeze no outline"
}
set die_area [expr {[um [lindex $die_size 0]] * [um [lindex $die_size 1]]}]
expect {$die_area <= $die_area_limit} [format "die within the slot, %.1f of at most %g um2" $die_area $die_area_limit]

# macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict lappend macros [[$inst getMaster] getName] $inst
  }
}
foreach {master count} [list $bank_master 16 $tag_master 2 $queue_master 2 $return_master 2] {
  set found [expr {[dict exists $macros $master] ? [llength [dict get $macros $master]] : 0}]
  expect {$found == $count} "$count instances of $master ($found)"
}
foreach master [dict keys $macros] {
  expect {$master in $macro_masters} "macro master $master is one of the planned four"
}

# LEF pins of every macro lie on its left edge, so R0 and MX face left, MY and R180 face right
proc pin_side {inst} {
  return [expr {[$inst getOrient] in {R0 MX} ? "left" : "right"}]
}

set bad_orientation {}
set outside {}
foreach inst [concat {*}[dict values $macros]] {
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    lappend bad_orientation "[$inst getName] [$inst getOrient]"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside [$inst getName]
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "[$inst getName] is [$inst getPlacementStatus], not fixed"
  }
}
expect {[llength $bad_orientation] == 0} "macros at R0, MY, MX or R180 only $bad_orientation"
expect {[llength $outside] == 0} "macros inside the core $outside"

proc insts_of {master} {
  if {[dict exists $::macros $master]} {
    return [dict get $::macros $master]
  }
  return {}
}

set lookup_stack [concat [insts_of $queue_master] [insts_of $tag_master]]
set stack_ok 1
foreach inst $lookup_stack {
  if {[[$inst getBBox] xMin] != [$core xMin] || [pin_side $inst] ne "right"} {
    set stack_ok 0
  }
}
expect {$stack_ok} "tag and queue macros flush left, pins facing into the core"

set return_ok 1
if {$return_arrangement eq "stack"} {
  foreach inst [insts_of $return_master] {
    if {[[$inst getBBox] xMax] != [$core xMax] || [pin_side $inst] ne "left"} {
      set return_ok 0
    }
  }
  expect {$return_ok} "return buffer macros flush right, pins facing the banks"
} else {
  # a mirrored pair above the banks, the right one flush right, pins facing one channel
  set pair [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [insts_of $return_master]]
  set bank_top [$core yMin]
  foreach inst [insts_of $bank_master] {
    set bank_top [expr {max($bank_top, [[$inst getBBox] yMax])}]
  }
  lassign $pair pair_left pair_right
  if {[llength $pair] != 2 || [[$pair_right getBBox] xMax] != [$core xMax] || [pin_side $pair_left] ne "right" ||
      [pin_side $pair_right] ne "left" || [[$pair_left getBBox] yMin] != [[$pair_right getBBox] yMin] ||
      [[$pair_left getBBox] yMin] < $bank_top ||
      abs(([[$pair_right getBBox] xMin] - [[$pair_left getBBox] xMax]) - [ord::microns_to_dbu $return_channel]) > [ord::microns_to_dbu 0.01]} {
    set return_ok 0
  }
  expect {$return_ok} "return buffer macros a mirrored pair above the banks, flush right, pins facing a [format %.2f $return_channel] um channel"
}

proc lowest {insts} {
  set low {}
  foreach inst $insts {
    if {$low eq "" || [[$inst getBBox] yMin] < [[$low getBBox] yMin]} {
      set low $inst
    }
  }
  return $low
}
set flush_bottom 1
set bottom_groups [list [insts_of $queue_master]]
if {$return_arrangement eq "stack"} {
  lappend bottom_groups [insts_of $return_master]
}
foreach group $bottom_groups {
  if {[llength $group] && [[[lowest $group] getBBox] yMin] != [$core yMin]} {
    set flush_bottom 0
  }
}
set bank_rows {}
foreach inst [insts_of $bank_master] {
  dict lappend bank_rows [[$inst getBBox] yMin] $inst
}
set bank_row_keys [lsort -integer [dict keys $bank_rows]]
if {[lindex $bank_row_keys 0] != [$core yMin]} {
  set flush_bottom 0
}
expect {$flush_bottom} "bottom macros flush with the core's bottom edge"
expect {[llength $bank_row_keys] == 2 && [llength [dict get $bank_rows [lindex $bank_row_keys 0]]] == 8} \
  "data banks in two rows of eight"

# banks: pin edges of each pair face one shared channel, which carries a placement blockage
set blockages {}
foreach blockage [$block getBlockages] {
  lappend blockages [$blockage getBBox]
}
set channel_tolerance [ord::microns_to_dbu 0.01]
set pairs_ok 1
set channels_blocked 1
dict for {row insts} $bank_rows {
  set insts [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $insts]
  foreach {left right} $insts {
    if {$right eq "" || [pin_side $left] ne "right" || [pin_side $right] ne "left"} {
      set pairs_ok 0
      continue
    }
    set gap_x0 [[$left getBBox] xMax]
    set gap_x1 [[$right getBBox] xMin]
    if {abs(($gap_x1 - $gap_x0) - [ord::microns_to_dbu $bank_channel]) > $channel_tolerance} {
      set pairs_ok 0
    }
    set covered 0
    foreach box $blockages {
      if {[$box xMin] <= $gap_x0 && [$box xMax] >= $gap_x1 && [$box yMin] <= $row && [$box yMax] >= $row + [[$left getBBox] getDY]} {
        set covered 1
      }
    }
    if {!$covered} {
      set channels_blocked 0
    }
  }
}
expect {$pairs_ok} "bank macros in mirrored pairs around a [format %.2f $bank_channel] um pin channel"
expect {$channels_blocked} "placement blockage over every bank channel"
if {$return_arrangement eq "pair" && [llength $pair] == 2} {
  set gap_x0 [[$pair_left getBBox] xMax]
  set gap_x1 [[$pair_right getBBox] xMin]
  set covered 0
  foreach box $blockages {
    if {[$box xMin] <= $gap_x0 && [$box xMax] >= $gap_x1 && [$box yMin] <= [[$pair_left getBBox] yMin] &&
        [$box yMax] >= [[$pair_left getBBox] yMax]} {
      set covered 1
    }
  }
  expect {$covered} "placement blockage over the return buffer channel"
}

# rows keep the halo clear around every macro
lassign $macro_row_halo halo_x halo_y
set halo_x [ord::microns_to_dbu [expr {$halo_x - 0.01}]]
set halo_y [ord::microns_to_dbu [expr {$halo_y - 0.01}]]
set intruding 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach inst [concat {*}[dict values $macros]] {
    set box [$inst getBBox]
    if {[$row_box xMin] < [$box xMax] + $halo_x && [$row_box xMax] > [$box xMin] - $halo_x &&
        [$row_box yMin] < [$box yMax] + $halo_y && [$row_box yMax] > [$box yMin] - $halo_y} {
      incr intruding
    }
  }
}
expect {$intruding == 0} "no row within the macro halo ($intruding rows)"

# the lane band and its halo clear of macros
set band_bottom [expr {[$core yMax] - [ord::microns_to_dbu [lindex $macro_row_halo 1]] - [ord::microns_to_dbu $lane_band_height]}]
set in_band {}
foreach inst [concat {*}[dict values $macros]] {
  if {[[$inst getBBox] yMax] > $band_bottom} {
    lappend in_band [$inst getName]
  }
}
expect {[llength $in_band] == 0} "lane band clear of macros [lrange $in_band 0 3]"

# pins by interface and edge
set die [$block getDieArea]
proc pin_box {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return $box
    }
  }
  return ""
}
proc pin_edge {box} {
  set die $::die
  set distances [list \
    left [expr {[$box xMin] - [$die xMin]}] \
    right [expr {[$die xMax] - [$box xMax]}] \
    bottom [expr {[$box yMin] - [$die yMin]}] \
    top [expr {[$die yMax] - [$box yMax]}]]
  set best ""
  foreach {edge distance} $distances {
    if {$best eq "" || $distance < $nearest} {
      set best $edge
      set nearest $distance
    }
  }
  return $best
}
set expected_edges {
  lane* top
  prim_* left
  csr_* left
  l2_* right
  scan_* bottom
  core_clk bottom
  cfg_clk bottom
  core_rst_n bottom
  cfg_rst_n bottom
}
set misplaced {}
set unplaced {}
set high_pins {}
set lane_spans {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [pin_box $bterm]
  if {$box eq ""} {
    lappend unplaced $name
    continue
  }
  if {[[$box getTechLayer] getRoutingLevel] > 7} {
    lappend high_pins $name
  }
  set edge [pin_edge $box]
  set expected ""
  foreach {pattern side} $expected_edges {
    if {$expected eq "" && [string match $pattern $name]} {
      set expected $side
    }
  }
  if {$edge ne $expected} {
    lappend misplaced "$name:$edge"
  }
  if {[regexp {^lane(\d+)_} $name -> lane]} {
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[dict exists $lane_spans $lane]} {
      lassign [dict get $lane_spans $lane] low high
      dict set lane_spans $lane [list [expr {min($low, $x)}] [expr {max($high, $x)}]]
    } else {
      dict set lane_spans $lane [list $x $x]
    }
  }
}
expect {[llength $unplaced] == 0} "every port placed [lrange $unplaced 0 9]"
expect {[llength $misplaced] == 0} "ports on their interface's edge [lrange $misplaced 0 9]"
expect {[llength $high_pins] == 0} "port shapes on M1 to M7 [lrange $high_pins 0 9]"
set lanes_in_order [expr {[dict size $lane_spans] == $lane_count}]
for {set lane 1} {$lane < $lane_count && $lanes_in_order} {incr lane} {
  if {![dict exists $lane_spans $lane] || [lindex [dict get $lane_spans [expr {$lane - 1}]] 1] >= [lindex [dict get $lane_spans $lane] 0]} {
    set lanes_in_order 0
  }
}
expect {$lanes_in_order} "lane ports in lane order along the top edge, lane 0 at the left"
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set clocks_central 1
foreach name $clock_ports {
  set box [pin_box [$block findBTerm $name]]
  if {$box eq "" || abs(([$box xMin] + [$box xMax]) / 2 - $middle) > [ord::microns_to_dbu 2.0]} {
    set clocks_central 0
  }
}
expect {$clocks_central} "clock ports within 2 um of the middle of the bottom edge"

# routing layers
proc top_level {range} {
  set top [lindex [split $range -] end]
  return [[[ord::get_db_tech] findLayer $top] getRoutingLevel]
}
expect {[top_level $signal_layers] <= 7 && [top_level $clock_layers] <= 7} \
  "signal and clock routing ends at M7 ($signal_layers, $clock_layers)"
set high_wires {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > 7} {
        lappend high_wires [$net getName]
        break
      }
    }
  }
  if {[$net getSigType] ni {POWER GROUND} && [llength [$net getSWires]] > 0} {
    lappend high_wires [$net getName]
  }
}
expect {[llength $high_wires] == 0} "no signal wiring above M7 [lrange $high_wires 0 9]"

# scan chains, traced from each scan_in through scan inputs and buffers
proc loads_of {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}
proc passes_through {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}
proc next_hops {net depth} {
  set hops {}
  if {$depth > 32} {
    return $hops
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend hops [list port [$bterm getName]]
    }
  }
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend hops [list flop $inst]
    } elseif {[passes_through $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend hops {*}[next_hops [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $hops
}
set clock_roots {}
proc clock_root {net} {
  if {[dict exists $::clock_roots [$net getName]]} {
    return [dict get $::clock_roots [$net getName]]
  }
  set root unknown
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set root [clock_root [[$inst findITerm CLK] getNet]]
      } elseif {[passes_through $inst]} {
        set root [clock_root [[$inst findITerm A] getNet]]
      } else {
        set root "$master"
      }
    }
  }
  dict set ::clock_roots [$net getName] $root
  return $root
}

set scan_flops {}
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    if {[spare_tied "[$inst getName]/CLK"] && [spare_tied "[$inst getName]/SI"]} {
      incr spare_flops
      continue
    }
    dict set scan_flops [$inst getName] 0
  }
}
set chain_lengths {}
set chains_ok 1
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "scan_in\[$chain\] drives no chain"
    set chains_ok 0
    continue
  }
  set net [$port getNet]
  set clocks {}
  set length 0
  set last ""
  while {1} {
    set hops [next_hops $net 0]
    if {[llength $hops] != 1} {
      fail "chain $chain: [llength $hops] scan successors after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
      set chains_ok 0
      break
    }
    lassign [lindex $hops 0] kind target
    if {$kind eq "port"} {
      if {$target ne "scan_out\[$chain\]"} {
        fail "chain $chain ends at $target"
        set chains_ok 0
      }
      break
    }
    set name [$target getName]
    if {[dict get $scan_flops $name]} {
      fail "chain $chain meets $name a second time"
      set chains_ok 0
      break
    }
    dict set scan_flops $name 1
    dict set clocks [clock_root [[$target findITerm CLK] getNet]] 1
    incr length
    set last $target
    set net [[$target findITerm QN] getNet]
    if {$net eq "NULL"} {
      fail "chain $chain stops at $name"
      set chains_ok 0
      break
    }
  }
  set expected_clock [expr {$chain == $cfg_chain ? "cfg_clk" : "core_clk"}]
  if {[dict keys $clocks] ne [list $expected_clock]} {
    fail "chain $chain runs on [dict keys $clocks], not $expected_clock alone"
    set chains_ok 0
  }
  if {$last ne ""} {
    foreach pattern $scan_exclude_patterns {
      if {[string match $pattern [$last getName]]} {
        fail "chain $chain ends on synchronizer flop [$last getName]"
        set chains_ok 0
      }
    }
  }
  dict set chain_lengths $chain $length
}
expect {$chains_ok} "$scan_chain_count chains from scan_in to scan_out, each on its own clock"
set left_out [llength [lsearch -all [dict values $scan_flops] 0]]
expect {$left_out == 0} "every scan flop on a chain ($left_out left out, $spare_flops spare flops tied off)"
set in_chains {}
foreach name [dict keys $scan_flops] {
  foreach pattern $scan_exclude_patterns {
    if {[string match $pattern $name]} {
      lappend in_chains $name
    }
  }
}
expect {[llength $in_chains] == 0} "reset synchronizer flops kept out of the chains [lrange $in_chains 0 3]"
set core_lengths {}
dict for {chain length} $chain_lengths {
  if {$chain != $cfg_chain} {
    lappend core_lengths $length
  }
}
if {[llength $core_lengths]} {
  set longest [tcl::mathfunc::max {*}$core_lengths]
  set shortest [tcl::mathfunc::min {*}$core_lengths]
  expect {$longest - $shortest <= 1} "core_clk chains balanced ($shortest to $longest flops)"
  if {[dict exists $chain_lengths $cfg_chain]} {
    expect {[dict get $chain_lengths $cfg_chain] <= $longest} \
      "cfg_clk chain no longer than the others ([dict get $chain_lengths $cfg_chain] flops)"
  }
}

if {$failures} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: passed"
