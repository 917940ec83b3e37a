source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
read_libraries
read_db $layout_dir/1_floorplan.odb
set block [ord::get_db_block]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails, straps up to M8, and M9 under the bumps
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer width pitch offset} $strap_plan {
  add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset
}

set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set core_lx [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set sites [bump_sites $die_width $die_height]
set column [lindex $sites 0 1]
set column_pitch [expr {$bump_pitch / 2}]
dict for {net strap_offsets} $bump_strap_offsets {
  foreach strap_offset $strap_offsets {
    set offset [expr {fmod($column - $core_lx + $strap_offset + $column_pitch, $column_pitch)}]
    add_pdn_stripe -grid core -layer M9 -nets $net -width $bump_strap_width -pitch $column_pitch -offset $offset
  }
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default V6 and V8 arrays put cuts closer than the deck allows.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $v8_cut_pitch

# macros: M5 straps over each one, down to its M4 supply pins
lassign $macro_strap macro_layer macro_width macro_pitch macro_offset
# The halo is kept under the rows' own, or the first rail above a macro misses the core straps.
define_pdn_grid -name macros -macro -cells [join [lsearch -all -inline -not -exact $macro_masters $queue_master] |] \
  -voltage_domains CORE -halo [lrepeat 4 $macro_grid_halo]
add_pdn_stripe -grid macros -layer $macro_layer -width $macro_width -pitch $macro_pitch -offset $macro_offset
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

# pending-queue macros: denser M5 straps, and M6 straps of their own
lassign $queue_macro_strap macro_layer macro_width macro_pitch macro_offset
define_pdn_grid -name queue_macros -macro -cells $queue_master -voltage_domains CORE \
  -halo [lrepeat 4 $macro_grid_halo]
add_pdn_stripe -grid queue_macros -layer $macro_layer -width $macro_width -pitch $macro_pitch -offset $macro_offset
add_pdn_connect -grid queue_macros -layers {M4 M5}
add_pdn_connect -grid queue_macros -layers {M5 M6}
lassign $queue_macro_riser riser_layer riser_width riser_pitch riser_offset
add_pdn_stripe -grid queue_macros -layer $riser_layer -width $riser_width -pitch $riser_pitch -offset $riser_offset
add_pdn_connect -grid queue_macros -layers {M6 M7} -cut_pitch $v6_cut_pitch

pdngen -failed_via_report $report_dir/pdn_failed_vias.rpt

source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# The drop analysis feeds each rail at points on the M9 straps under its bumps,
# so every bump of the plan must have straps of its own net under all its points.
set half_bump [expr {$bump_size / 2}]
set first_point [tcl::mathfunc::min {*}$feed_point_offsets]
set last_point [tcl::mathfunc::max {*}$feed_point_offsets]
foreach net {VDD VSS} {
  set strap_centers {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend strap_centers [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
          [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
      }
    }
  }
  set bumps 0
  foreach site $sites {
    lassign $site site_net column row
    if {$site_net ne $net} continue
    set under 0
    foreach strap $strap_centers {
      lassign $strap x y0 y1
      if {abs($x - $column) < $half_bump && $y0 <= $row + $first_point && $y1 >= $row + $last_point} {
        incr under
      }
    }
    if {$under != [llength [dict get $bump_strap_offsets $net]]} {
      error [format "bump of %s at (%.2f, %.2f) has its points on %d M9 straps of its net" $net $column $row $under]
    }
    incr bumps
  }
  puts "bumps: $net $bumps, each over [llength [dict get $bump_strap_offsets $net]] M9 straps"
}

write_db $layout_dir/2_pdn.odb
