source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
read_libraries
read_db $layout_dir/4_global_place.odb
read_constraints
set block [ord::get_db_block]
set db [ord::get_db]

# scan flops by clock, with their places
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
  if {[llength $clocks] != 1} {
    error "[$inst getName] is reached by [llength $clocks] clocks"
  }
  lassign [$inst getLocation] x y
  dict lappend flops [get_full_name $clocks] [list $inst $x $y]
}
foreach clock [dict keys $flops] {
  if {$clock ni {core_clk cfg_clk}} {
    error "scan flops on clock $clock"
  }
}

# Flops are taken in thin bands across the die, each band in the other direction from the last,
# and the run is cut into chains of equal length. The clock tree stage stitches them again in
# the order of the tree, so this order serves placement and the checks before the tree.
proc serpentine {members band_count} {
  set members [lsort -integer -index 2 $members]
  set per_band [expr {int(ceil(double([llength $members]) / $band_count))}]
  set ordered {}
  for {set band 0} {$band < $band_count} {incr band} {
    set slice [lrange $members [expr {$band * $per_band}] [expr {($band + 1) * $per_band - 1}]]
    if {$band % 2} {
      lappend ordered {*}[lsort -integer -decreasing -index 1 $slice]
    } else {
      lappend ordered {*}[lsort -integer -index 1 $slice]
    }
  }
  return $ordered
}

set core_chains [expr {$scan_chain_count - 1}]
set core_run [serpentine [dict get $flops core_clk] [expr {$core_chains * $scan_bands_per_chain}]]
set total [llength $core_run]
set chains {}
set start 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set length [expr {$total / $core_chains + ($chain < $total % $core_chains ? 1 : 0)}]
  dict set chains $chain [lrange $core_run $start [expr {$start + $length - 1}]]
  incr start $length
}
dict set chains $cfg_chain [serpentine [dict get $flops cfg_clk] $scan_bands_per_chain]

# stitching
proc port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

set report [open $report_dir/scan_chains.txt w]
dict for {chain members} $chains {
  set clock [expr {$chain == $cfg_chain ? "cfg_clk" : "core_clk"}]
  puts $report "chain $chain $clock [llength $members] scan_in\[$chain\] scan_out\[$chain\]"
  set previous [port_net "scan_in\[$chain\]"]
  foreach member $members {
    set inst [lindex $member 0]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [output_net $inst QN]
    puts $report "  [$inst getName]"
  }

  # The RTL ties scan_out low: its buffer is moved to the last flop and fed from there.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$port getNet]
  set driver [$port_net getFirstOutput]
  if {$driver eq "NULL"} {
    set driver_inst NULL
  } else {
    set driver_inst [$driver getInst]
  }
  if {$driver_inst ne "NULL" && [string match BUF* [[$driver_inst getMaster] getName]]} {
    set buffer $driver_inst
    set tie_net [[$buffer findITerm A] getNet]
    [$buffer findITerm A] disconnect
  } else {
    if {$driver ne "NULL"} {
      set tie_net $port_net
      $port disconnect
      set port_net [odb::dbNet_create $block "scan_out_$chain"]
      $port connect $port_net
    } else {
      set tie_net NULL
    }
    set buffer [odb::dbInst_create $block [$db findMaster $scan_out_buffer] "scan_out_buffer_$chain"]
    [$buffer findITerm Y] connect $port_net
  }
  [$buffer findITerm A] connect $previous
  lassign [[lindex $members end 0] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  # remove the tie once nothing reads it
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] + [llength [$tie_net getBTerms]] <= 1} {
    foreach iterm [$tie_net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tie_net
  }
}
close $report

dict for {chain members} $chains {
  puts [format "scan chain %2d: %5d flops" $chain [llength $members]]
}

global_connect
write_db $layout_dir/5_scan_stitch.odb
