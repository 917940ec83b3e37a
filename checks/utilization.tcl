# The outline was fixed at the plan's utilization (50%, and 65% for the compact derivative).
# The placed design may grow by 10 points for the clock trees, timing repair and hold buffers
# before the outline no longer fits it.
source [file join [file dirname [info script]] .. flow settings.tcl]
set plan [format %g [expr {100 * $planned_utilization}]]
set limit [expr {$plan + 10}]

proc fail {reason} {
  puts "utilization: $reason"
  puts "CHECK utilization FAIL - $::limit"
  exit 1
}

foreach name {CHECK_LEFS CHECK_DEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  foreach file $::env($name) {
    if {![file readable $file]} {
      fail "$name: $file is missing"
    }
  }
}

if {[catch {
  foreach lef $::env(CHECK_LEFS) { read_lef $lef }
  read_def $::env(CHECK_DEF)
} message]} {
  fail "layout not read: $message"
}

set block [ord::get_db_block]
if {[llength [$block getRows]] == 0} {
  fail "the layout has no rows, so no core area"
}
set core [$block getCoreArea]
set unit [$block getDbUnitsPerMicron]
set core_area [expr {double([$core dx]) * [$core dy] / $unit / $unit}]
if {$core_area <= 0} {
  fail "the core area is empty"
}

# fill and decap are free space, taps are not
set area [dict create cells 0.0 taps 0.0 macros 0.0 fill 0.0]
set count [dict create cells 0 taps 0 macros 0 fill 0]
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
  switch -glob -- [$master getType] {
    BLOCK* { set kind macros }
    CORE_WELLTAP { set kind taps }
    CORE_SPACER { set kind fill }
    default { set kind cells }
  }
  if {[string match {FILLER*} [$master getName]] || [string match {DECAP*} [$master getName]]} {
    set kind fill
  }
  if {![$inst isPlaced]} { incr unplaced }
  dict incr count $kind
  dict set area $kind [expr {[dict get $area $kind] + $size}]
}
if {$unplaced > 0} {
  fail "$unplaced instances are not placed"
}
if {[dict get $count cells] == 0} {
  fail "no standard cells in the layout"
}

foreach kind {cells taps macros fill} {
  puts [format "utilization: %-6s %7d instances %12.1f um2" $kind [dict get $count $kind] [dict get $area $kind]]
}
puts [format "utilization: core %.1f by %.1f um, %.1f um2" \
  [expr {double([$core dx]) / $unit}] [expr {double([$core dy]) / $unit}] $core_area]

set used [expr {[dict get $area cells] + [dict get $area taps] + [dict get $area macros]}]
set percent [expr {100.0 * $used / $core_area}]
set free [expr {$core_area - [dict get $area macros]}]
puts [format "utilization: cells and taps over the area left by macros %.1f%%" \
  [expr {100.0 * ([dict get $area cells] + [dict get $area taps]) / $free}]]

puts [format "utilization: %.1f%% of the core, against the plan's %g%% and the limit of %g%%" $percent $plan $limit]
if {$percent > $limit} {
  puts [format "CHECK utilization FAIL %.1f %g" $percent $limit]
  exit 1
}
puts [format "CHECK utilization PASS %.1f %g" $percent $limit]
exit 0
