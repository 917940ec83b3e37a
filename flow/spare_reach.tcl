source [file join [file dirname [info script]] settings.tcl]
set_thread_count $route_threads
read_libraries
read_db $layout_dir/10_eco.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Spare reach on the routed layout. The spare stage places its clusters after scan stitching
# and holds the reach over the logic that it sees there; repair buffers that later stages add
# in the bank channels, and clusters that legalization moves, can leave logic farther from a
# spare (release 3.0's first release layout: 58.1 um against 50 um and 3.78 um for
# legalization, run 34). Where the routed layout's logic lies farther than the reach from
# every cluster, this stage adds a cluster among it in free sites, on a layout whose other
# cells keep their places and wires, and routes the cluster's tie net. With
# spare_reach_final 0 the layout passes through unchanged.

proc center_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# logic cells, and the members of each cluster by their tag
proc reach_state {} {
  set logic {}
  set clusters {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match CORE* [$master getType]]} continue
    if {[regexp "^$::spare_prefix\(c\\d+\)_" [$inst getName] -> tag]} {
      dict lappend clusters $tag [center_of $inst]
    } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend logic [center_of $inst]
    }
  }
  list $logic $clusters
}

# A cell's distance to a cluster is the distance to the cluster's farthest member, so that a
# cell within the reach of a cluster is within it of a spare of every kind. With
# |a| + |b| = max(a + b, a - b, b - a, -a - b), the farthest member follows from the least of
# each of the four sums over the members.
proc cluster_extents {clusters} {
  set extents {}
  dict for {tag members} $clusters {
    set sums {}
    foreach {sx sy} {1 1 1 -1 -1 1 -1 -1} {
      lappend sums [tcl::mathfunc::min {*}[lmap member $members {
        expr {$sx * [lindex $member 0] + $sy * [lindex $member 1]}
      }]]
    }
    lappend extents $sums
  }
  return $extents
}

proc cluster_distances {logic clusters} {
  set extents [cluster_extents $clusters]
  set distances {}
  foreach cell $logic {
    lassign $cell x y
    set best ""
    foreach sums $extents {
      lassign $sums pp pm mp mm
      set farthest [expr {max($x + $y - $pp, $x - $y - $pm, -$x + $y - $mp, -$x - $y - $mm)}]
      if {$best eq "" || $farthest < $best} {
        set best $farthest
      }
    }
    lappend distances $best
  }
  return $distances
}

set reach [ord::microns_to_dbu $spare_reach]
lassign [reach_state] logic clusters
set distances [cluster_distances $logic $clusters]
set farthest [tcl::mathfunc::max {*}$distances]
puts [format "spare reach: %d logic cells, %d clusters, farthest logic cell %.1f um from a whole cluster, reach %g um" \
  [llength $logic] [dict size $clusters] [ord::dbu_to_microns $farthest] $spare_reach]

set added {}
if {$spare_reach_final && $farthest > $reach} {
  set old_count [llength [$block getInsts]]
  global_route -start_incremental

  set tie_master [$db findMaster $spare_tie]
  set next [expr {[tcl::mathfunc::max {*}[lmap tag [dict keys $clusters] {scan $tag c%d}]] + 1}]
  while {1} {
    # the logic beyond the reach, and a centre within its bounding box
    set outside {}
    foreach cell $logic distance $distances {
      if {$distance > $reach} {
        lappend outside $cell
      }
    }
    if {[llength $outside] == 0} break
    if {[dict size $clusters] >= $spare_clusters + $spare_reach_clusters} {
      error "the routed layout needs more than [expr {$spare_clusters + $spare_reach_clusters}] clusters for a reach of $spare_reach um"
    }
    set xs [lmap cell $outside {lindex $cell 0}]
    set ys [lmap cell $outside {lindex $cell 1}]
    set cx [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set cy [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    set tag [format c%02d $next]
    incr next
    puts [format "spare reach: %d logic cells beyond the reach, from (%.1f, %.1f) to (%.1f, %.1f) um; cluster %s at (%.1f, %.1f) um" \
      [llength $outside] [ord::dbu_to_microns [tcl::mathfunc::min {*}$xs]] [ord::dbu_to_microns [tcl::mathfunc::min {*}$ys]] \
      [ord::dbu_to_microns [tcl::mathfunc::max {*}$xs]] [ord::dbu_to_microns [tcl::mathfunc::max {*}$ys]] $tag \
      [ord::dbu_to_microns $cx] [ord::dbu_to_microns $cy]]

    # the cluster as the spare stage builds it, placed at its centre for legalization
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
        if {![regexp {^(SDF|DFF)} $master_name]} {
          $inst setDoNotTouch 1
        }
        lappend members $inst
      }
    }
    $tie_net setDoNotTouch 1
    foreach inst $members {
      $inst setLocation $cx $cy
      $inst setPlacementStatus PLACED
    }
    lappend added {*}$members

    # The new cluster counts for reach at its centre until it is legalized.
    dict set clusters $tag [list [list $cx $cy]]
    set distances [lmap distance $distances fresh [cluster_distances $logic [dict create $tag [list [list $cx $cy]]]] {
      expr {min($distance, $fresh)}
    }]
  }

  # Only the new cells move: the others hold their places through legalization.
  set kept {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
      $inst setPlacementStatus FIRM
      lappend kept $inst
    }
  }
  detailed_placement
  foreach inst $kept {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect
  puts "spare reach: [expr {[llength [$block getInsts]] - $old_count}] cells added"
  global_route -end_incremental

  file delete $report_dir/spare_reach_drc.rpt
  detailed_route -output_drc $report_dir/spare_reach_drc.rpt -verbose 1
  set markers [router_violations $report_dir/spare_reach_drc.rpt]
  puts "spare reach: detailed route leaves $markers violations"
  if {$markers > 0} {
    write_db $layout_dir/10_spare_reach_violations.odb
    error "the router leaves $markers violations after the spares were added, listed in $report_dir/spare_reach_drc.rpt"
  }
}

# report: the clusters and the reach from the routed logic, after legalization
lassign [reach_state] logic clusters
set distances [cluster_distances $logic $clusters]
set report [open $report_dir/spare_reach.txt w]
puts $report [format "%d clusters, %d added after routing (%s)" [dict size $clusters] \
  [llength [lsort -unique [lmap inst $added {lindex [split [$inst getName] _] 1}]]] \
  [expr {$spare_reach_final ? "on" : "off"}]]
puts $report [format "farthest logic cell from a whole cluster %.1f um, reach %g um" \
  [ord::dbu_to_microns [tcl::mathfunc::max {*}$distances]] $spare_reach]
puts $report "\ncluster   x um     y um   members"
dict for {tag members} $clusters {
  set xs [lmap member $members {lindex $member 0}]
  set ys [lmap member $members {lindex $member 1}]
  puts $report [format "%-6s %7.2f  %7.2f  %5d" $tag [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]] \
    [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]] [llength $members]]
}
close $report
set handle [open $report_dir/spare_reach.txt]
puts -nonewline [read $handle]
close $handle

write_db $layout_dir/10_spare_reach.odb
