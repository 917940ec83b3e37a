# Late registers moved to an equal clock gate near them, once the tree stands.
#
# Synthesis gives one enable as many clock gates as its registers need at a small fanout,
# and fills them in bit order. Gates whose clock, enable and test enable come from the same
# nets, through buffers, pass the same gated clock, so a register may hang on any of them.
# Filled in bit order, a gate can take registers from both ends of the die: in release 3.0's
# first layout one gate of the L2 read slice clocked a data bit at the right edge and four
# control bits near the middle, and its branch's detour made them the latest sinks of
# core_clk, which the abstracts' clock insertion follows (run 33). Gates moved before the
# tree change the tree's upper levels (run 33), so this runs on the built tree and touches
# only the branches of late registers:
#  1. a register later than the bound at either corner, or further than the reach from its
#     clock driver, moves to a leaf net, below an equal
#     gate, whose driver stands within reach of it, where the timer finds it at least 2 ps
#     earlier at FF and less than 2 ps later at SS;
#  2. buffers left without loads are removed, up to the gate;
#  3. each gate that lost a register stands again between its clock driver and its loads.
# A gate keeps its last register.
# The clock, enable and test enable of every register are unchanged in function.

# the net that a net is buffered from, through buffers and inverters, and the inversions
proc gate_source {net} {
  set inversions 0
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set master [[[$driver getInst] getMaster] getName]
    if {[string match BUF* $master]} {
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      incr inversions
    } else {
      break
    }
    set input [[$driver getInst] findITerm A]
    if {[$input getNet] eq "NULL"} break
    set net [$input getNet]
  }
  list [$net getName] [expr {$inversions % 2}]
}

proc gate_signature {gate} {
  set signature {}
  foreach pin {CLK ENA SE} {
    set net [[$gate findITerm $pin] getNet]
    if {$net eq "NULL"} {
      return ""
    }
    lappend signature {*}[gate_source $net]
  }
  return $signature
}

proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# the gate above a register's clock pin, through clock buffers
proc gate_above {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return $inst
    }
    if {![string match BUF* $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
}

# nets below a gate, through clock buffers, that clock registers
proc leaf_nets {net} {
  set leaves {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      lappend leaves {*}[leaf_nets [[$inst findITerm Y] getNet]]
    } elseif {![string match ICG* $master] && ![[$inst getMaster] isBlock]} {
      incr registers
    }
  }
  if {$registers} {
    lappend leaves $net
  }
  return $leaves
}

# registers below a gate, through clock buffers
proc gate_registers {gate} {
  set count 0
  foreach net [leaf_nets [[$gate findITerm GCLK] getNet]] {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {![string match BUF* [$master getName]] && ![string match ICG* [$master getName]] && ![$master isBlock]} {
        incr count
      }
    }
  }
  return $count
}

proc driver_pin {net} {
  set driver [$net getFirstOutput]
  get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
}

proc repair_late_registers {bound_ss bound_ff reach} {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu $reach]

  # equal gates, by the sources of their clock, enable and test enable
  set sets {}
  set signatures {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {[$inst isDoNotTouch] || [string match $::spare_prefix* [$inst getName]]} continue
    set signature [gate_signature $inst]
    if {$signature ne ""} {
      dict lappend sets $signature $inst
      dict set signatures [$inst getName] $signature
    }
  }

  # registers later than the mean by more than the bound, at either corner
  set rows {}
  foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
    lappend rows [list $pin [rise_arrival $pin ss] [rise_arrival $pin ff]]
  }
  set mean_ss [expr {[tcl::mathop::+ {*}[lmap row $rows {lindex $row 1}]] / [llength $rows]}]
  set mean_ff [expr {[tcl::mathop::+ {*}[lmap row $rows {lindex $row 2}]] / [llength $rows]}]
  # Placement estimates read a long clock wire short (the slice's latest registers, 20 um
  # or more from their leaf buffer, read 322 ps at SS here and 341 ps extracted, run 33), so a
  # register further than the reach from its clock driver counts as late too.
  set late {}
  set far 0
  foreach row $rows {
    lassign $row pin ss ff
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
    lassign [inst_center $inst] x y
    lassign [inst_center [[$net getFirstOutput] getInst]] dx dy
    set distant [expr {abs($dx - $x) + abs($dy - $y) > $reach}]
    if {$ss > $mean_ss + $bound_ss || $ff > $mean_ff + $bound_ff || $distant} {
      lappend late $row
      incr far $distant
    }
  }
  puts [format "late registers: %d of %d later than %.1f ps at SS or %.1f ps at FF (means %.1f and %.1f), %d of them further than %.1f um from their clock driver" \
    [llength $late] [llength $rows] [expr {$mean_ss + $bound_ss}] [expr {$mean_ff + $bound_ff}] $mean_ss $mean_ff \
    $far [ord::dbu_to_microns $reach]]

  # 1. each to the earliest leaf net of an equal gate within reach, where the timer agrees
  set touched {}
  set moved 0
  foreach row [lsort -real -decreasing -index 2 $late] {
    lassign $row pin ss ff
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set old_net [$iterm getNet]
    set gate [gate_above $old_net]
    if {$gate eq "" || ![dict exists $signatures [$gate getName]]} {
      puts [format "late registers: %s (%.1f ps at SS, %.1f ps at FF) below no gate that can be matched" \
        [get_full_name $pin] $ss $ff]
      continue
    }
    # The last register of a gate stays, so that no gate is left to clock nothing (six
    # were, on a layout of release 3.0 with its spares placed anew, run 35).
    if {[gate_registers $gate] <= 1} {
      puts [format "late registers: %s (%.1f ps at SS, %.1f ps at FF) kept as the last register of %s" \
        [get_full_name $pin] $ss $ff [$gate getName]]
      continue
    }
    lassign [inst_center $inst] x y
    set candidates {}
    foreach other [dict get $sets [dict get $signatures [$gate getName]]] {
      foreach net [leaf_nets [[$other findITerm GCLK] getNet]] {
        if {$net eq $old_net} continue
        lassign [inst_center [[$net getFirstOutput] getInst]] dx dy
        if {abs($dx - $x) + abs($dy - $y) > $reach} continue
        lappend candidates [list [rise_arrival [driver_pin $net] ff] $net $other]
      }
    }
    if {[llength $candidates] == 0} {
      puts [format "late registers: %s (%.1f ps at SS, %.1f ps at FF) below %s, %d equal gates, no leaf within reach" \
        [get_full_name $pin] $ss $ff [$gate getName] [llength [dict get $sets [dict get $signatures [$gate getName]]]]]
      continue
    }
    lassign [lindex [lsort -real -index 0 $candidates] 0] driver_ff net other
    $iterm disconnect
    $iterm connect $net
    estimate_parasitics -placement
    set new_ss [rise_arrival $pin ss]
    set new_ff [rise_arrival $pin ff]
    if {$new_ff < $ff - 2.0 && $new_ss < $ss + 2.0} {
      incr moved
      dict set touched [$gate getName] 1
      puts [format "late registers: %s from %s to %s below %s, %.1f to %.1f ps at SS, %.1f to %.1f ps at FF" \
        [get_full_name $pin] [$old_net getName] [$net getName] [$other getName] $ss $new_ss $ff $new_ff]
    } else {
      puts [format "late registers: %s kept on %s (%.1f ps at SS, %.1f ps at FF): %.1f and %.1f ps on %s" \
        [get_full_name $pin] [$old_net getName] $ss $ff $new_ss $new_ff [$net getName]]
      $iterm disconnect
      $iterm connect $old_net
      estimate_parasitics -placement
    }
  }

  # 2. buffers left without loads, up to the gate
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach gate_name [dict keys $touched] {
      set gate [$block findInst $gate_name]
      foreach net [concat [list [[$gate findITerm GCLK] getNet]] [clock_buffer_nets [[$gate findITerm GCLK] getNet]]] {
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} continue
          set inst [$iterm getInst]
          if {![string match BUF* [[$inst getMaster] getName]]} continue
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL" && [llength [$output getITerms]] > 1} continue
          odb::dbInst_destroy $inst
          if {$output ne "NULL"} {
            odb::dbNet_destroy $output
          }
          incr removed
          set found 1
          break
        }
        if {$found} break
      }
    }
  }

  # 3. each touched gate between its clock driver and its loads
  foreach gate_name [dict keys $touched] {
    set gate [$block findInst $gate_name]
    set points [list [inst_center [[[[$gate findITerm CLK] getNet] getFirstOutput] getInst]]]
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend points [inst_center [$iterm getInst]]
      }
    }
    set cx [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set cy [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    lassign [inst_center $gate] gx gy
    set box [$gate getBBox]
    $gate setLocation [expr {[$box xMin] + $cx - $gx}] [expr {[$box yMin] + $cy - $gy}]
    $gate setPlacementStatus PLACED
    puts [format "late registers: gate %s moved by %.1f um to stand between its clock driver and %d loads" \
      $gate_name [ord::dbu_to_microns [expr {abs($cx - $gx) + abs($cy - $gy)}]] [expr {[llength $points] - 1}]]
  }
  puts "late registers: $moved moved, $removed buffers removed, [dict size $touched] gates placed again"
}

# nets below a net through clock buffers
proc clock_buffer_nets {net} {
  set nets {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend nets $output {*}[clock_buffer_nets $output]
      }
    }
  }
  return $nets
}
