source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
read_libraries
read_db $layout_dir/5_scan_stitch.odb
read_constraints
set block [ord::get_db_block]
set db [ord::get_db]

foreach inst [$block getInsts] {
  if {[string match $spare_prefix* [$inst getName]]} {
    error "[$inst getName] is in the design before the spares are added"
  }
}

proc center_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc is_register {master} {
  expr {[$master isBlock] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} [$master getName]]}
}

# logic cells: every standard cell but taps, binned on a fine grid
set bin [ord::microns_to_dbu $spare_bin_size]
set logic {}
set bins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  lassign [center_of $inst] x y
  lappend logic [list $inst $x $y]
  set key [expr {$x / $bin}],[expr {$y / $bin}]
  if {[dict exists $bins $key]} {
    lassign [dict get $bins $key] count sum_x sum_y
  } else {
    lassign {0 0 0} count sum_x sum_y
  }
  dict set bins $key [list [incr count] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
}
set points [lmap {key entry} $bins {
  lassign $entry count sum_x sum_y
  list [expr {double($sum_x) / $count}] [expr {double($sum_y) / $count}] $count
}]
puts "spares: [llength $logic] logic cells in [llength $points] bins of $spare_bin_size um"

proc nearest_manhattan {x y centres} {
  set best 0
  set best_distance ""
  set index 0
  foreach centre $centres {
    lassign $centre cx cy
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  list $best $best_distance
}

# Cluster centres follow the cell count: k-means on the bins, seeded in proportion to each
# bin's count and squared distance from the seeds so far, from a few fixed seeds, of which
# the tightest result is kept.
proc nearest_squared {x y centres} {
  set best 0
  set best_distance ""
  set index 0
  foreach centre $centres {
    lassign $centre cx cy
    set distance [expr {($x - $cx) * ($x - $cx) + ($y - $cy) * ($y - $cy)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  list $best $best_distance
}

proc pick {points weights} {
  set target [expr {rand() * [tcl::mathop::+ {*}$weights]}]
  foreach point $points weight $weights {
    set target [expr {$target - $weight}]
    if {$target <= 0} {
      return [lrange $point 0 1]
    }
  }
  lrange [lindex $points end] 0 1
}

proc k_means {points cluster_count seed} {
  expr {srand($seed)}
  set centres [list [pick $points [lmap point $points {lindex $point 2}]]]
  while {[llength $centres] < $cluster_count} {
    set weights [lmap point $points {
      lassign $point x y count
      expr {$count * [lindex [nearest_squared $x $y $centres] 1]}
    }]
    lappend centres [pick $points $weights]
  }
  for {set iteration 0} {$iteration < 100} {incr iteration} {
    set sums [lrepeat [llength $centres] {0.0 0.0 0}]
    set cost 0.0
    foreach point $points {
      lassign $point x y count
      lassign [nearest_squared $x $y $centres] index distance
      set cost [expr {$cost + $count * $distance}]
      lassign [lindex $sums $index] sum_x sum_y total
      lset sums $index [list [expr {$sum_x + $x * $count}] [expr {$sum_y + $y * $count}] [expr {$total + $count}]]
    }
    set next [lmap centre $centres sum $sums {
      lassign $sum sum_x sum_y total
      expr {$total == 0 ? $centre : [list [expr {$sum_x / $total}] [expr {$sum_y / $total}]]}
    }]
    if {$next eq $centres} break
    set centres $next
  }
  list $cost $centres
}

set best ""
foreach seed $spare_seeds {
  lassign [k_means $points $spare_clusters $seed] cost centres
  puts [format "spares: seed %d, %.4g um2 of squared distance per cell" $seed \
    [expr {$cost / [llength $logic] / pow([ord::microns_to_dbu 1], 2)}]]
  if {$best eq "" || $cost < [lindex $best 0]} {
    set best [list $cost $centres]
  }
}
set centres [lindex $best 1]

# A centre between two groups of logic can fall on a macro, so each moves to the nearest bin with cells.
set centres [lmap centre $centres {
  lassign $centre cx cy
  set best ""
  foreach point $points {
    lassign $point x y
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance [expr {int($x)}] [expr {int($y)}]]
    }
  }
  lrange $best 1 2
}]

# Logic far from every cluster, such as the bank channel and the port buffers along the
# bottom edge, gets clusters of its own at the farthest bin, until every bin lies within
# the reach bound.
set reach [ord::microns_to_dbu $spare_reach]
set added 0
while {1} {
  set farthest {0 {}}
  foreach point $points {
    lassign $point x y
    set distance [lindex [nearest_manhattan $x $y $centres] 1]
    if {$distance > [lindex $farthest 0]} {
      set farthest [list $distance [list [expr {int($x)}] [expr {int($y)}]]]
    }
  }
  puts "spares: farthest bin [format %.1f [expr {[lindex $farthest 0] / [ord::microns_to_dbu 1.0]}]] um at [lindex $farthest 1]"
  if {[lindex $farthest 0] <= $reach} break
  if {[incr added] > $spare_reach_clusters} {
    error "more than $spare_reach_clusters clusters are needed to bring all logic within $spare_reach um"
  }
  lappend centres [lindex $farthest 1]
}
puts "spares: $spare_clusters clusters by cell count and $added for reach"

# numbered from the bottom left, by bands of the core's height, then from left to right
set band [expr {[[$block getCoreArea] dy] / 4}]
set centres [lsort -command {apply {{a b} {
  upvar 1 band band
  set order [expr {[lindex $a 1] / $band - [lindex $b 1] / $band}]
  expr {$order != 0 ? $order : [lindex $a 0] - [lindex $b 0]}
}}} $centres]

# clock domains of the logic, forward from the registers and the input ports
set domain_of {}
set queue {}
foreach entry $logic {
  set inst [lindex $entry 0]
  if {![regexp {^(SDF|DFF|ICG|DHL|DLL)} [[$inst getMaster] getName]]} continue
  set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
  foreach clock $clocks {
    dict set domain_of [$inst getName] [get_name $clock] 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend queue [list [$iterm getNet] [get_name $clock]]
      }
    }
  }
}
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "INPUT" || [$port getNet] eq "NULL" || [$port getName] in $clock_ports} continue
  lappend queue [list [$port getNet] [expr {[string match csr_* [$port getName]] ? "cfg_clk" : "core_clk"}]]
}
while {[llength $queue]} {
  set queue [lassign $queue item]
  lassign $item net clock
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_register [$inst getMaster]] || [dict exists $domain_of [$inst getName] $clock]} continue
    dict set domain_of [$inst getName] $clock 1
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [list [$output getNet] $clock]
      }
    }
  }
}

# Each cluster is laid out in short rows around its centre. Detailed placement then
# legalizes it with the rest of the design.
set tie_master [$db findMaster $spare_tie]
set row_height [$tie_master getHeight]
set row_width [ord::microns_to_dbu $spare_row_width]
set spares {}
set cluster 0
foreach centre $centres {
  lassign $centre cx cy
  set tag [format c%02d $cluster]
  # The tie cell's name differs from its net's, because a netlist reader takes a cell and a
  # net of one name for a clash.
  set tie [odb::dbInst_create $block $tie_master ${spare_prefix}${tag}_hold]
  set tie_net [odb::dbNet_create $block ${spare_prefix}${tag}_tie]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $tie_net
    }
  }
  $tie setDoNotTouch 1
  set members [list $tie]
  foreach {kind master_name count} $spare_cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "no master $master_name"
    }
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master ${spare_prefix}${tag}_${kind}_$index]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      # A spare flop is left free, because the tree builder stops on a flop held from repair.
      if {![regexp {^(SDF|DFF)} $master_name]} {
        $inst setDoNotTouch 1
      }
      lappend members $inst
      dict lappend spares $cluster $inst
    }
  }
  $tie_net setDoNotTouch 1

  set line_count [expr {int(ceil([tcl::mathop::+ {*}[lmap inst $members {[$inst getMaster] getWidth}]] \
    / double($row_width)))}]
  set x [expr {$cx - $row_width / 2}]
  set y [expr {$cy - $line_count * $row_height / 2}]
  foreach inst $members {
    if {$x + [[$inst getMaster] getWidth] > $cx + $row_width / 2} {
      set x [expr {$cx - $row_width / 2}]
      incr y $row_height
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x [[$inst getMaster] getWidth]
  }
  incr cluster
}
global_connect

# report: spares by master and cluster, area, and reach from the logic
set report [open $report_dir/spares.txt w]
set by_master {}
set area 0.0
dict for {cluster members} $spares {
  foreach inst $members {
    set master [$inst getMaster]
    dict incr by_master [$master getName]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
set tie_area [expr {[llength $centres] * [ord::dbu_to_microns [$tie_master getWidth]] * \
  [ord::dbu_to_microns [$tie_master getHeight]]}]
puts $report [format "%d clusters, %d spare cells and %d tie cells that hold their inputs" \
  [llength $centres] [tcl::mathop::+ {*}[dict values $by_master]] [llength $centres]]
puts $report [format "spare cell area %.2f um2, with the tie cells %.2f um2" $area [expr {$area + $tie_area}]]
puts $report "\nmaster                   count"
dict for {master count} $by_master {
  puts $report [format "%-24s %5d" $master $count]
}
puts $report "\ncluster   x um     y um   cells  logic cells nearest"
set served [lrepeat [llength $centres] 0]
foreach entry $logic {
  lassign $entry inst x y
  set index [lindex [nearest_manhattan $x $y $centres] 0]
  lset served $index [expr {[lindex $served $index] + 1}]
}
dict for {cluster members} $spares {
  lassign [lindex $centres $cluster] cx cy
  puts $report [format "c%02d   %7.2f  %7.2f  %5d  %6d" $cluster [ord::dbu_to_microns $cx] \
    [ord::dbu_to_microns $cy] [expr {[llength $members] + 1}] [lindex $served $cluster]]
}

# Reach is the Manhattan distance from a logic cell to the nearest spare of a kind, or to
# the nearest cluster centre for the logic of each clock domain, before legalization.
set places {}
dict for {cluster members} $spares {
  foreach inst $members {
    dict lappend places [[$inst getMaster] getName] [center_of $inst]
  }
}
puts $report "\nfarthest logic cell from the nearest spare of each master (Manhattan, um)"
dict for {master locations} $places {
  set farthest {0 ""}
  foreach entry $logic {
    lassign $entry inst x y
    set distance [lindex [nearest_manhattan $x $y $locations] 1]
    if {$distance > [lindex $farthest 0]} {
      set farthest [list $distance [$inst getName]]
    }
  }
  puts $report [format "%-24s %7.1f  %s" $master [ord::dbu_to_microns [lindex $farthest 0]] [lindex $farthest 1]]
}
puts $report "\nfarthest logic cell of each clock domain from the nearest cluster centre (Manhattan, um)"
foreach clock $clock_ports {
  set farthest {0 ""}
  set count 0
  foreach entry $logic {
    lassign $entry inst x y
    if {![dict exists $domain_of [$inst getName] $clock]} continue
    incr count
    set distance [lindex [nearest_manhattan $x $y $centres] 1]
    if {$distance > [lindex $farthest 0]} {
      set farthest [list $distance [$inst getName]]
    }
  }
  puts $report [format "%-8s %6d cells %7.1f  %s" $clock $count [ord::dbu_to_microns [lindex $farthest 0]] \
    [lindex $farthest 1]]
}
close $report
set handle [open $report_dir/spares.txt]
puts -nonewline [read $handle]
close $handle

write_db $layout_dir/5_spares.odb
