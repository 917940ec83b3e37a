source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
read_libraries
read_verilog $netlist
link_design $design
set block [ord::get_db_block]

# outline from the netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set derived_area [expr {($cell_area + $macro_area) / $target_utilization}]
set derived_width [expr {$outline_grid * ceil(sqrt($derived_area * $aspect_ratio) / $outline_grid)}]
set derived_height [expr {$outline_grid * ceil($derived_width / $aspect_ratio / $outline_grid)}]
puts [format "outline: cells %.1f um2 + macros %.1f um2 at %.0f%% = %.1f um2" \
  $cell_area $macro_area [expr {100 * $target_utilization}] $derived_area]
puts [format "outline: width sqrt(%.1f x %.2f) = %.2f um, height %.2f um (on a %.2f um grid)" \
  $derived_area $aspect_ratio $derived_width $derived_height $outline_grid]
if {[llength $frozen_core_size] == 2} {
  lassign $frozen_core_size core_width core_height
  puts [format "outline: frozen at %.2f x %.2f um" $core_width $core_height]
} else {
  set core_width $derived_width
  set core_height $derived_height
}
puts [format "outline: core %.2f x %.2f um, utilization %.1f%% at floorplan" $core_width $core_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_margin + $core_width}]
set core_uy [expr {$core_margin + $core_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_ux + $core_margin}] [expr {$core_uy + $core_margin}]] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform_dir/openRoad/make_tracks.tcl

# Every macro pin is an M4 square on a 0.048 um pitch. The platform's M4 tracks miss the
# pins of a macro that stands on the core's bottom edge by half a pitch, and the router
# then finds no way into them. The tracks are laid through those pins instead.
proc m4_pin_offset {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "M4"} {
          return [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
    }
  }
  error "$master_name has no M4 signal pin"
}
set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set m4_grid_x [$m4_grid getGridX]
set m4_grid_y [$m4_grid getGridY]
set m4_pitch_x [expr {[lindex $m4_grid_x 1] - [lindex $m4_grid_x 0]}]
set m4_pitch [expr {[lindex $m4_grid_y 1] - [lindex $m4_grid_y 0]}]
set m4_offset [expr {([ord::microns_to_dbu $core_ly] + [m4_pin_offset $bank_master]) % $m4_pitch}]
odb::dbTrackGrid_destroy $m4_grid
make_tracks M4 -x_offset [ord::dbu_to_microns [lindex $m4_grid_x 0]] -x_pitch [ord::dbu_to_microns $m4_pitch_x] \
  -y_offset [ord::dbu_to_microns $m4_offset] -y_pitch [ord::dbu_to_microns $m4_pitch]

# macros by master and name
proc find_macros {master pattern count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != $count} {
    error "expected $count instances of $master matching $pattern, found [llength $found]"
  }
  return [lsort -dictionary $found]
}

proc master_size {master} {
  set cell [[ord::get_db] findMaster $master]
  return [list [ord::dbu_to_microns [$cell getWidth]] [ord::dbu_to_microns [$cell getHeight]]]
}

# A macro flipped top to bottom has its pins half a pitch off those of an upright one,
# so it is raised to a track that also leaves the wide-metal spacing of M4 to the macro
# below, whose obstruction covers it whole. The height it ends at is returned for the
# next macro of a stack.
proc put_macro {name x y orientation} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  set inst [[ord::get_db_block] findInst $name]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set box [$iterm getBBox]
      set miss [expr {(([$box yMin] + [$box yMax]) / 2 - $::m4_offset) % $::m4_pitch}]
      break
    }
  }
  if {$miss != 0} {
    set raise [expr {$::m4_pitch - $miss}]
    while {$raise < [ord::microns_to_dbu $::macro_stack_spacing]} {
      incr raise $::m4_pitch
    }
    set y [expr {$y + [ord::dbu_to_microns $raise]}]
    $inst setPlacementStatus PLACED
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  }
  $inst setPlacementStatus FIRM
  puts [format "macro %-60s %8.3f %8.3f %s" $name $x $y $orientation]
  return $y
}

set banks [find_macros $bank_master $bank_pattern 16]
set tags [find_macros $tag_master $tag_pattern 2]
set queues [find_macros $queue_master $queue_pattern 2]
set returns [find_macros $return_master $return_pattern 2]
lassign [master_size $bank_master] bank_width bank_height
lassign [master_size $tag_master] tag_width tag_height
lassign [master_size $queue_master] queue_width queue_height
lassign [master_size $return_master] return_width return_height

# lookup stack, flush left
# Every macro has its pins on the left edge of its LEF, so MY and R180 face right.
set stack_width [expr {max($tag_width, $queue_width)}]
set y $core_ly
set row 0
foreach name [concat $queues $tags] {
  set orientation [expr {$row % 2 ? "R180" : "MY"}]
  set y [put_macro $name $core_lx $y $orientation]
  set master [[[$block findInst $name] getMaster] getName]
  set y [expr {$y + [lindex [master_size $master] 1]}]
  incr row
}
set stack_top $y

# return buffer, flush right
if {$return_arrangement eq "stack"} {
  set return_x [expr {$core_ux - $return_width}]
  set y $core_ly
  set row 0
  foreach name $returns {
    set y [put_macro $name $return_x $y [expr {$row % 2 ? "MX" : "R0"}]]
    set y [expr {$y + $return_height}]
    incr row
  }
  set return_top $y
  set beside_banks $return_width
} elseif {$return_arrangement eq "pair"} {
  set beside_banks 0.0
} else {
  error "unknown return_arrangement $return_arrangement"
}

# data banks: a row for each bank group, the two macros of a bank facing one channel
set pair_width [expr {2 * $bank_width + $bank_channel}]
set bank_block_width [expr {4 * $pair_width}]
set free_width [expr {$core_width - $stack_width - $beside_banks - $bank_block_width}]
if {$free_width < 20.0} {
  error [format "bank rows leave %.2f um beside the lookup and return macros" $free_width]
}
set bank_x [expr {$core_lx + $stack_width + $free_width / 2}]
puts [format "banks: block %.2f x %.2f um at x %.2f, channels %.2f um, lookup gap %.2f um, return gap %.2f um" \
  $bank_block_width [expr {2 * $bank_height}] $bank_x $bank_channel [expr {$free_width / 2}] [expr {$free_width / 2}]]
set bank_channels {}
foreach name $banks index [lsearch -all $banks *] {
  set bank [expr {$index / 2}]
  set half [expr {$index % 2}]
  set row [expr {$bank / 4}]
  set pair_x [expr {$bank_x + ($bank % 4) * $pair_width}]
  set y [expr {$core_ly + $row * $bank_height}]
  if {$half == 0} {
    put_macro $name $pair_x $y [expr {$row ? "R180" : "MY"}]
  } else {
    put_macro $name [expr {$pair_x + $bank_width + $bank_channel}] $y [expr {$row ? "MX" : "R0"}]
  }
  if {$index % 2 == 0 && $index < 8} {
    lappend bank_channels [expr {$pair_x + $bank_width}]
  }
}
set bank_top 0.0
foreach name $banks {
  set bank_top [expr {max($bank_top, [ord::dbu_to_microns [[[$block findInst $name] getBBox] yMax]])}]
}

# Without room beside the banks, the return buffers face one channel above them at the
# right, under the lane band, and the AXI4 pins take the right edge below them.
if {$return_arrangement eq "pair"} {
  lassign $macro_row_halo halo_x halo_y
  # Under the lane band, down to the nearest M4 pin track, since a raise would put the
  # halo into the band. A gap over the banks, when set, puts them lower.
  if {$return_bank_gap ne ""} {
    set return_y [expr {$bank_top + $return_bank_gap}]
  } else {
    set return_y [expr {$core_uy - $lane_band_height - $halo_y - $return_height}]
    set return_dbu [ord::microns_to_dbu $return_y]
    set return_miss [expr {($return_dbu + [m4_pin_offset $return_master] - $m4_offset) % $m4_pitch}]
    set return_y [ord::dbu_to_microns [expr {$return_dbu - $return_miss}]]
  }
  if {$return_y < $bank_top + 2 * $halo_y} {
    error [format "return buffers at y %.2f overlap the halo of the bank rows (top %.2f)" $return_y $bank_top]
  }
  set return_channel_x [expr {$core_ux - $return_width - $return_channel}]
  set return_y [put_macro [lindex $returns 0] [expr {$return_channel_x - $return_width}] $return_y MY]
  put_macro [lindex $returns 1] [expr {$return_channel_x + $return_channel}] $return_y R0
  set return_bottom $return_y
  foreach name $returns {
    set return_bottom [expr {min($return_bottom, [ord::dbu_to_microns [[[$block findInst $name] getBBox] yMin]])}]
  }
  puts [format "return buffers: pair at y %.2f, channel %.2f um at x %.2f, %.2f um above the banks" \
    $return_bottom $return_channel $return_channel_x [expr {$return_bottom - $bank_top}]]
}

# rows and taps
lassign $macro_row_halo halo_x halo_y
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $halo_x -halo_width_y $halo_y

# The placer would fill the bank channels with logic and choke their mouths.
# A soft blockage keeps them for pin escapes and for the buffers that repair adds at the macro inputs.
foreach channel_x $bank_channels {
  set blockage [odb::dbBlockage_create $block \
    [ord::microns_to_dbu $channel_x] [ord::microns_to_dbu $core_ly] \
    [ord::microns_to_dbu [expr {$channel_x + $bank_channel}]] [ord::microns_to_dbu $bank_top]]
  $blockage setSoft
}
if {$return_arrangement eq "pair"} {
  set return_top [expr {$return_bottom + $return_height}]
  set blockage [odb::dbBlockage_create $block \
    [ord::microns_to_dbu $return_channel_x] [ord::microns_to_dbu $return_bottom] \
    [ord::microns_to_dbu [expr {$return_channel_x + $return_channel}]] [ord::microns_to_dbu $return_top]]
  $blockage setSoft
}

# clocks, resets and scan mid-bottom
set die_width [expr {$core_ux + $core_margin}]
set die_height [expr {$core_uy + $core_margin}]
set middle [expr {$die_width / 2}]
set bottom_names {}
foreach port [concat [get_ports {*_rst_n}] [get_ports {scan_*}]] {
  lappend bottom_names [get_full_name $port]
}
set step 0
foreach name $clock_ports {
  place_pin -pin_name $name -layer $clock_layer \
    -location [list [expr {$middle + ($step - 0.5) * $bottom_pin_pitch}] 0] -force_to_die_boundary
  incr step
}
set step 2
foreach name [lsort -dictionary $bottom_names] {
  set side [expr {$step % 2 ? 1 : -1}]
  place_pin -pin_name $name -layer $bottom_layer \
    -location [list [expr {$middle + $side * ($step / 2 + 0.5) * $bottom_pin_pitch}] 0] -force_to_die_boundary
  incr step
}

# lanes in order along the top
set lane_pitch [expr {$die_width / $lane_count}]
set lane_pins [llength [get_ports lane0_*]]
set lane_slots 0
foreach layer $lane_layers {
  set pitch [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getPitchX]]
  set slots [expr {int($lane_pitch / (2 * $pitch))}]
  puts [format "lane pins: %s pitch %.3f um, %d places in %.2f um at two tracks apart" $layer $pitch $slots $lane_pitch]
  incr lane_slots $slots
}
# A lane's pins take at most half of its places, so that they can spread over the layers.
if {$lane_slots < 2 * $lane_pins} {
  error "$lane_slots pin places for the $lane_pins pins of a lane"
}
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set_io_pin_constraint -pin_names [get_ports lane${lane}_*] \
    -region top:[expr {$lane * $lane_pitch}]-[expr {($lane + 1) * $lane_pitch}]
}

# side interfaces above the edge macros
set left_split [expr {$stack_top + $prim_share * ($die_height - $stack_top)}]
set_io_pin_constraint -pin_names [get_ports prim_*] -region left:[expr {$stack_top + $halo_y}]-$left_split
set_io_pin_constraint -pin_names [get_ports csr_*] -region left:$left_split-$die_height
if {$return_arrangement eq "stack"} {
  set_io_pin_constraint -pin_names [get_ports l2_*] -region right:[expr {$return_top + $halo_y}]-$die_height
} else {
  set_io_pin_constraint -pin_names [get_ports l2_*] -region right:$corner_avoidance-[expr {$return_bottom - $halo_y}]
}
place_pins -hor_layers $side_layers -ver_layers $lane_layers -corner_avoidance $corner_avoidance

write_db $layout_dir/1_floorplan.odb
write_def $layout_dir/1_floorplan.def
