source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
read_corner_libraries
read_db $layout_dir/6_detail_place.odb
read_constraints
estimate_parasitics -placement
report_worst_slack -max -digits 1
check_constraints
set block [ord::get_db_block]

# registers that launch into each memory, from the shortest paths to its inputs
set memory_launchers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set inputs [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
  set launchers {}
  foreach path [find_timing_paths -path_delay min -to $inputs -group_path_count 100000 -endpoint_path_count 4] {
    set start [get_property $path startpoint]
    if {[get_property $start is_port]} continue
    set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $start] -filter "lib_pin_name == CLK"]
    if {[llength $clock_pin] == 1} {
      lappend launchers [get_full_name $clock_pin]
    }
  }
  if {[llength $launchers] == 0} {
    error "no register launches into [$inst getName]"
  }
  dict set memory_launchers [$inst getName] [lsort -unique $launchers]
}

# Memory clock pins are taken off their nets while the tree is built, because the builder
# would give the memories a tree of their own, far from the flops that talk to them.
set memory_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set cell [lindex [get_lib_cells */[$master getName]] 0]
  foreach port [get_lib_pins -of_objects $cell] {
    if {![get_property $port is_clock]} continue
    set iterm [$inst findITerm [get_name $port]]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "[$inst getName]/[get_name $port] is not clocked"
    }
    set clock [get_name [lindex [get_property [get_pins "[$inst getName]/[get_name $port]"] clocks] 0]]
    lappend memory_clocks [list $iterm [$net getName] $clock]
    $iterm disconnect
  }
}
puts "clock tree: [llength $memory_clocks] memory clock pins held off the tree"

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_sink_cluster -sink_clustering_max_diameter $clock_cluster_diameter \
  {*}[router_options clock_tree_synthesis]

# nets of a tree down from one net through buffers and inverters, up to the next clock gates
proc ungated_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend nets {*}[ungated_nets [$output getNet]]
      }
    }
  }
  return $nets
}

# Every clock gate drives a subtree of its own, so that its whole group stops at idle.
set gates 0
set gated_buffers 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  incr gates
  set output [[$inst findITerm GCLK] getNet]
  if {$output ne "NULL"} {
    incr gated_buffers [expr {[llength [ungated_nets $output]] - 1}]
  }
}
puts "clock tree: $gates clock gates, each at the root of its group's branch, with $gated_buffers buffers behind them"

# Port budgets count from the mean arrival at the registers once the tree stands.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc center {iterm} {
  set box [$iterm getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc iterm_pin {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# mean slow-corner arrival at the register clock pins of each clock, while the memories are off
set register_mean {}
foreach clock {core_clk cfg_clk} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    lappend arrivals [rise_arrival $pin ss]
  }
  dict set register_mean $clock [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "clock tree: %s registers %d, slow-corner arrival %.1f to %.1f ps, mean %.1f ps" $clock \
    [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
    [dict get $register_mean $clock]]
}

# Memory clock pins within a few microns of each other share one buffer.
set groups {}
foreach entry $memory_clocks {
  lassign $entry iterm root_name clock
  lassign [center $iterm] x y
  set placed 0
  for {set index 0} {$index < [llength $groups]} {incr index} {
    lassign [lindex $groups $index] group_root group_clock gx gy members
    if {$group_root eq $root_name && abs($gx - $x) + abs($gy - $y) < $memory_group_span} {
      lappend members $iterm
      set count [llength $members]
      lset groups $index [list $group_root $group_clock [expr {($gx * ($count - 1) + $x) / $count}] \
        [expr {($gy * ($count - 1) + $y) / $count}] $members]
      set placed 1
      break
    }
  }
  if {!$placed} {
    lappend groups [list $root_name $clock $x $y [list $iterm]]
  }
}

# Each group gets a branch of its own: a buffer beside its pins, which carry 25 fF each,
# fed over a chain of repeaters from the tree net that brings the group nearest the
# registers' mean arrival. The first repeater stands at that net's driver, so that the
# register branch there keeps its load. A guess from arrival and distance ranks the nets,
# and the best few are tried and timed.
proc group_arrival {members} {
  set total 0.0
  foreach iterm $members {
    set total [expr {$total + [rise_arrival [iterm_pin $iterm] ss]}]
  }
  expr {$total / [llength $members]}
}

# feeding net, repeaters and group buffer, with the repeaters of any earlier try removed
proc build_branch {group_index group_buffer feed_name repeaters from_x from_y to_x to_y {input_name A} \
  {prefix memory_clock}} {
  set block [ord::get_db_block]
  set input [$group_buffer findITerm $input_name]
  set feed [$input getNet]
  while {$feed ne "NULL" && [string match ${prefix}_${group_index}_* [$feed getName]]} {
    set repeater [[$feed getFirstOutput] getInst]
    set upstream [[$repeater findITerm A] getNet]
    foreach iterm [$feed getITerms] {
      $iterm disconnect
    }
    [$repeater findITerm A] disconnect
    odb::dbNet_destroy $feed
    odb::dbInst_destroy $repeater
    set feed $upstream
  }
  $input disconnect

  set feed [$block findNet $feed_name]
  set chain {}
  for {set index 0} {$index < $repeaters} {incr index} {
    set repeater [odb::dbInst_create $block [[ord::get_db] findMaster $::memory_repeater] \
      ${prefix}_repeater_${group_index}_$index]
    $repeater setPlacementStatus PLACED
    set net [new_clock_net ${prefix}_${group_index}_$index]
    [$repeater findITerm A] connect $feed
    [$repeater findITerm Y] connect $net
    set feed $net
    lappend chain $repeater
  }
  $input connect $feed
  set count [llength $chain]
  set step 0
  foreach inst $chain {
    set x [expr {$from_x + ($to_x - $from_x) * $step / double($count)}]
    set y [expr {$from_y + ($to_y - $from_y) * $step / double($count)}]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    incr step
  }
}

proc new_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# Memories join the ungated tree only. After each try the guesses of the group are
# corrected by the mean miss of the tries so far.
set group_index 0
foreach group $groups {
  lassign $group root_name clock gx gy members
  # Each branch is aimed at the mean arrival of the registers that launch into its memories,
  # less a lead by memory type, so that hold at the inputs is met by the clock arrival.
  set launchers {}
  foreach iterm $members {
    lappend launchers {*}[dict get $memory_launchers [[$iterm getInst] getName]]
  }
  set launch_arrivals [lmap name [lsort -unique $launchers] {rise_arrival [get_pins $name] ss}]
  set lead [tcl::mathfunc::max {*}[lmap iterm $members {
    dict get $memory_clock_lead [[[$iterm getInst] getMaster] getName]
  }]]
  set target [expr {[tcl::mathop::+ {*}$launch_arrivals] / [llength $launch_arrivals] - $lead}]
  puts [format "clock tree: memory group %d, %d launching registers at %.1f ps mean, lead %.1f ps" \
    $group_index [llength $launch_arrivals] [expr {$target + $lead}] $lead]
  set candidates {}
  foreach net [ungated_nets [$block findNet $root_name]] {
    if {[string match memory_clock* [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set arrival 0.0
      lassign [center [lindex [$net getBTerms] 0]] dx dy
    } else {
      set arrival [rise_arrival [iterm_pin $driver] ss]
      lassign [center $driver] dx dy
    }
    set distance [expr {abs($dx - $gx) + abs($dy - $gy)}]
    set repeaters [expr {int(ceil($distance / $memory_repeater_span))}]
    set guess [expr {$arrival + ($repeaters + 1) * $memory_buffer_delay + $memory_wire_delay * $distance}]
    lappend candidates [list $guess [$net getName] $dx $dy $repeaters]
  }

  set group_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $memory_clock_buffer] \
    memory_clock_buffer_$group_index]
  set group_net [new_clock_net memory_clock_$group_index]
  [$group_buffer findITerm Y] connect $group_net
  foreach iterm $members {
    $iterm connect $group_net
  }
  $group_buffer setLocation [ord::microns_to_dbu $gx] [ord::microns_to_dbu $gy]
  $group_buffer setPlacementStatus PLACED

  set best ""
  set correction 0.0
  set misses {}
  for {set trial 0} {$trial < $memory_tap_trials && [llength $candidates] > 0} {incr trial} {
    set ranked [lsort -real -index 0 [lmap candidate $candidates {
      list [expr {abs([lindex $candidate 0] + $correction - $target)}] {*}$candidate
    }]]
    lassign [lindex $ranked 0] error guess name dx dy repeaters
    set candidates [lsearch -all -inline -not -index 1 $candidates $name]
    build_branch $group_index $group_buffer $name $repeaters $dx $dy $gx $gy
    estimate_parasitics -placement
    set arrival [group_arrival $members]
    lappend misses [expr {$arrival - $guess}]
    set correction [expr {[tcl::mathop::+ {*}$misses] / [llength $misses]}]
    puts [format "clock tree: memory group %d from %s over %d repeaters, %.1f ps against %.1f ps" \
      $group_index $name $repeaters $arrival $target]
    if {$best eq "" || abs($arrival - $target) < [lindex $best 0]} {
      set best [list [expr {abs($arrival - $target)}] $name $dx $dy $repeaters]
    }
  }
  lassign $best error name dx dy repeaters
  build_branch $group_index $group_buffer $name $repeaters $dx $dy $gx $gy
  incr group_index
}

# Registers that take an input port through buffers and at most one gate capture at their
# own late arrival, while the port's minimum delay of 0 counts from the early arrival of
# the mean register. Their clock gates are fed ahead of the mean, so that hold at these
# inputs is met by the clock arrival rather than by buffers in front of every bit.
set port_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend port_inputs $port
  }
}
set port_registers {}
foreach path [find_timing_paths -path_delay min -from $port_inputs -scenes ff -group_path_count 100000 \
  -endpoint_path_count 1] {
  set end [get_property $path endpoint]
  if {[get_property $end is_port] || [get_property $end lib_pin_name] ne "D"} continue
  set gates 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
    if {![regexp {^(BUF|INV)} [get_property [get_cells -of_objects $pin] ref_name]]} {
      incr gates
    }
  }
  if {$gates <= 1} {
    dict set port_registers [get_full_name [get_cells -of_objects $end]] 1
  }
}

set ungated {}
foreach clock $clock_ports {
  foreach net [ungated_nets [[$block findBTerm $clock] getNet]] {
    dict set ungated [$net getName] $clock
  }
}

# the clock gate nearest the root above a clock net, and the clock of the tree it hangs on
proc top_gate {net} {
  set gate ""
  while {![dict exists $::ungated [$net getName]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    if {$input eq "CLK"} {
      set gate $inst
    }
    set net [[$inst findITerm $input] getNet]
    if {$net eq "NULL"} {
      return {}
    }
  }
  if {$gate eq ""} {
    return {}
  }
  list $gate [dict get $::ungated [$net getName]]
}

# register clock pins below a clock net, through buffers and clock gates
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set output [[$inst findITerm GCLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set output [[$inst findITerm Y] getNet]
    } else {
      lappend sinks $iterm
      continue
    }
    if {$output ne "NULL"} {
      lappend sinks {*}[clock_sinks $output]
    }
  }
  return $sinks
}

set port_gates {}
dict for {name flag} $port_registers {
  set found [top_gate [[[$block findInst $name] findITerm CLK] getNet]]
  if {[llength $found]} {
    lassign $found gate clock
    dict lappend port_gates [$gate getName] $name
  }
}
puts "clock tree: [dict size $port_registers] registers take an input port straight, below [dict size $port_gates] clock gates"

proc sink_arrival {sinks} {
  set total 0.0
  foreach iterm $sinks {
    set total [expr {$total + [rise_arrival [iterm_pin $iterm] ss]}]
  }
  expr {$total / [llength $sinks]}
}

# A gate is moved only where such registers make up most of its group, so that the lead
# stays off register paths inside the block. Its old feed is removed if nothing else hangs on it.
set port_index 0
dict for {gate_name names} $port_gates {
  set gate [$block findInst $gate_name]
  set clock [dict get $ungated [[[$gate findITerm CLK] getNet] getName]]
  set sinks [clock_sinks [[$gate findITerm GCLK] getNet]]
  set share [expr {[llength $names] / double([llength $sinks])}]
  set now [sink_arrival $sinks]
  set target [expr {[dict get $register_mean $clock] - $port_clock_lead}]
  puts [format "clock tree: gate %s, %d of %d registers on input ports, %.1f ps against %.1f ps" \
    $gate_name [llength $names] [llength $sinks] $now $target]
  if {$share < $port_register_share || $now <= $target} continue

  set input [$gate findITerm CLK]
  set old_feed [$input getNet]
  lassign [center $input] gx gy
  set gate_target [expr {[rise_arrival [iterm_pin $input] ss] - ($now - $target)}]
  set candidates {}
  foreach net [ungated_nets [$block findNet [[[$block findBTerm $clock] getNet] getName]]] {
    if {[regexp {^(memory|port)_clock} [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set arrival 0.0
      lassign [center [lindex [$net getBTerms] 0]] dx dy
    } else {
      set arrival [rise_arrival [iterm_pin $driver] ss]
      lassign [center $driver] dx dy
    }
    set distance [expr {abs($dx - $gx) + abs($dy - $gy)}]
    set repeaters [expr {int(ceil($distance / $memory_repeater_span))}]
    # New repeater chains read up to twice their lead on global routes, so a gate
    # takes only tree nets within one repeater span.
    if {$repeaters > 1} continue
    set guess [expr {$arrival + $repeaters * $memory_buffer_delay + $memory_wire_delay * $distance}]
    lappend candidates [list $guess [$net getName] $dx $dy $repeaters]
  }

  set best [list [expr {$now - $target}] [$old_feed getName] $gx $gy 0]
  set candidates [lsearch -all -inline -not -index 1 $candidates [$old_feed getName]]
  set correction 0.0
  set misses {}
  for {set trial 0} {$trial < $memory_tap_trials && [llength $candidates] > 0} {incr trial} {
    set ranked [lsort -real -index 0 [lmap candidate $candidates {
      list [expr {abs([lindex $candidate 0] + $correction - $gate_target)}] {*}$candidate
    }]]
    lassign [lindex $ranked 0] error guess name dx dy repeaters
    set candidates [lsearch -all -inline -not -index 1 $candidates $name]
    build_branch $port_index $gate $name $repeaters $dx $dy $gx $gy CLK port_clock
    estimate_parasitics -placement
    set arrival [sink_arrival $sinks]
    lappend misses [expr {[rise_arrival [iterm_pin $input] ss] - $guess}]
    set correction [expr {[tcl::mathop::+ {*}$misses] / [llength $misses]}]
    puts [format "clock tree: gate %s from %s over %d repeaters, registers at %.1f ps against %.1f ps" \
      $gate_name $name $repeaters $arrival $target]
    if {abs($arrival - $target) < [lindex $best 0]} {
      set best [list [expr {abs($arrival - $target)}] $name $dx $dy $repeaters]
    }
  }
  lassign $best error name dx dy repeaters
  build_branch $port_index $gate $name $repeaters $dx $dy $gx $gy CLK port_clock
  if {[llength [$old_feed getITerms]] == 1 && [$old_feed getBTerms] eq ""} {
    set driver [[$old_feed getFirstOutput] getInst]
    [$driver findITerm A] disconnect
    [$driver findITerm Y] disconnect
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old_feed
  }
  incr port_index
}
detailed_placement
estimate_parasitics -placement

# late registers moved to equal clock gates near them (flow/gate_groups.tcl), where settings ask
if {$clock_late_repair} {
  source [file join [file dirname [info script]] gate_groups.tcl]
  repair_late_registers $clock_late_bound_ss $clock_late_bound_ff $clock_late_reach
  detailed_placement
  estimate_parasitics -placement
}

foreach group $groups {
  lassign $group root_name clock gx gy members
  foreach iterm $members {
    if {[get_property [iterm_pin $iterm] clocks] eq ""} {
      error "[[$iterm getInst] getName] lost its clock"
    }
    puts [format "clock tree: %s/%s at %.1f ps" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
      [rise_arrival [iterm_pin $iterm] ss]]
  }
}

# scan chains in tree order
# Chains stitched by place hop between leaves of the tree, and each such hop loses fast-corner
# hold to the derated clock paths below its branch point. They are stitched again along a walk
# down each tree, leaf by leaf, with the later branch of a net first, since a hop towards an
# earlier clock gains hold.
set scan_arrival {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match $spare_prefix* [$inst getName]]} {
    dict set scan_arrival [$inst getName] [rise_arrival [get_pins [$inst getName]/CLK] ff]
  }
}

proc mean_arrival {leaves} {
  set total 0.0
  set count 0
  foreach leaf $leaves {
    foreach inst $leaf {
      set total [expr {$total + [dict get $::scan_arrival [$inst getName]]}]
      incr count
    }
  }
  expr {$total / $count}
}

# scan flops below a clock net, as a list of leaves in walk order
proc tree_leaves {net} {
  set flops {}
  set branches {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "CLK"} {
      lappend flops $inst
      continue
    }
    if {[string match ICG* $master] && $pin eq "CLK"} {
      set output [[$inst findITerm GCLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set output [[$inst findITerm Y] getNet]
    } else {
      continue
    }
    if {$output eq "NULL"} continue
    set leaves [tree_leaves $output]
    if {[llength $leaves]} {
      lappend branches [list [mean_arrival $leaves] $leaves]
    }
  }
  if {[llength $flops]} {
    lappend branches [list [mean_arrival [list $flops]] [list $flops]]
  }
  set ordered {}
  foreach branch [lsort -real -decreasing -index 0 $branches] {
    lappend ordered {*}[lindex $branch 1]
  }
  return $ordered
}

# within a leaf, each next flop is the nearest one left
proc leaf_order {leaves} {
  set ordered {}
  lassign {0 0} x y
  foreach leaf $leaves {
    set left $leaf
    while {[llength $left]} {
      set best 0
      set best_distance ""
      set index 0
      foreach inst $left {
        lassign [$inst getLocation] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set inst [lindex $left $best]
      set left [lreplace $left $best $best]
      lappend ordered $inst
      lassign [$inst getLocation] x y
    }
  }
  return $ordered
}

set walks {}
set leaf_counts {}
foreach clock {core_clk cfg_clk} {
  set leaves [tree_leaves [[$block findBTerm $clock] getNet]]
  dict set leaf_counts $clock [llength $leaves]
  dict set walks $clock [leaf_order $leaves]
}
set walked [expr {[llength [dict get $walks core_clk]] + [llength [dict get $walks cfg_clk]]}]
if {$walked != [dict size $scan_arrival]} {
  error "the clock trees reach $walked of [dict size $scan_arrival] scan flops"
}

set core_chains [expr {$scan_chain_count - 1}]
set core_walk [dict get $walks core_clk]
set total [llength $core_walk]
set chains {}
set start 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set length [expr {$total / $core_chains + ($chain < $total % $core_chains ? 1 : 0)}]
  dict set chains $chain [lrange $core_walk $start [expr {$start + $length - 1}]]
  incr start $length
}
dict set chains $cfg_chain [dict get $walks cfg_clk]

# the net after the scan_in port and its buffers, where the chain starts
proc head_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return $net
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      return [head_net [[$inst findITerm Y] getNet]]
    }
  }
  error "no scan input behind [$net getName]"
}

set heads {}
set tails {}
dict for {chain members} $chains {
  dict set heads $chain [head_net [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  dict set tails $chain [[[[$block findBTerm "scan_out\[$chain\]"] getNet] getFirstOutput] getInst]
}
set hop_buffers {}
set scan_inputs [lmap name [dict keys $scan_arrival] {[$block findInst $name] findITerm SI}]
foreach iterm [concat $scan_inputs [lmap buffer [dict values $tails] {$buffer findITerm A}]] {
  set driver [[$iterm getNet] getFirstOutput]
  while {$driver ne "NULL" && [regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
    dict set hop_buffers [[$driver getInst] getName] 1
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
}
foreach iterm $scan_inputs {
  $iterm disconnect
}

set report [open $report_dir/cts_scan_chains.txt w]
dict for {chain members} $chains {
  set clock [expr {$chain == $cfg_chain ? "cfg_clk" : "core_clk"}]
  puts $report "chain $chain $clock [llength $members] scan_in\[$chain\] scan_out\[$chain\]"
  set previous [dict get $heads $chain]
  set leaf_changes 0
  set previous_leaf ""
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
      incr leaf_changes
    }
    set previous_leaf $leaf
    puts $report "  [$inst getName]"
  }
  foreach pattern $scan_exclude_patterns {
    if {[string match $pattern [[lindex $members end] getName]]} {
      error "chain $chain would end on synchronizer flop [[lindex $members end] getName]"
    }
  }
  # The scan_out buffer is held from repair as a port buffer, so it stands at its
  # port, and repair buffers the wire from the new last flop to it.
  set buffer [dict get $tails $chain]
  set held [$buffer isDoNotTouch]
  $buffer setDoNotTouch 0
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $previous
  set box [[lindex [[[$buffer findITerm Y] getNet] getBTerms] 0] getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch $held
  puts [format "scan chain %2d: %5d flops, %4d changes of leaf" $chain [llength $members] $leaf_changes]
}
close $report

# buffers of the old hops that now drive nothing
set removed 0
set found 1
while {$found} {
  set found 0
  foreach name [dict keys $hop_buffers] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] + [llength [$output getBTerms]] > 1} continue
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    incr removed
    set found 1
  }
}
puts [format "scan chains: %d core_clk and %d cfg_clk leaves, %d old hop buffers removed" \
  [dict get $leaf_counts core_clk] [dict get $leaf_counts cfg_clk] $removed]
detailed_placement
estimate_parasitics -placement

puts -nonewline [report_clock_arrivals]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Setup is repaired at both corners here, and hold from global routes on. On placement
# estimates the hold repair put in buffers whose paths met hold on the routed layout
# without them (run 16).
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose
global_connect

# reports
estimate_parasitics -placement
stage_summary cts
report_checks -path_delay max -sort_by_slack -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $report_dir/cts_setup.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $report_dir/cts_hold.rpt

write_db $layout_dir/7_cts.odb
write_def $layout_dir/7_cts.def
