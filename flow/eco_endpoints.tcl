source [file join [file dirname [info script]] settings.tcl]

# Worst setup and hold slack at the pins that a metal-only change touches, in one mode, grade
# and corner a session, on a routed layout with its SPEF, for the change's run record. The
# mode constraints are those that the layout flow writes for the hand-off (final_MODE.sdc).
set corner $::env(ENDPOINT_CORNER)
set corner_libs [dict get [list ss $slow_libs ff $fast_libs] $corner]
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef [kit_file $master lef]
}
foreach lib $corner_libs {
  read_liberty $lib
}
foreach master $macro_masters {
  read_liberty [kit_file $master lib]
}
read_db $::env(ENDPOINT_DB)
read_spef $::env(ENDPOINT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ENDPOINT_SDC)

set input [open $::env(ENDPOINT_PINS)]
set output [open $::env(ENDPOINT_OUT) w]
puts $output "# worst slack in ps at corner $corner with [file tail $::env(ENDPOINT_SDC)] on [file tail $::env(ENDPOINT_DB)]"
puts $output "pin\tsetup\tsetup_from\thold\thold_from"
set missing 0
foreach line [split [read $input] "\n"] {
  if {[llength $line] != 2} continue
  lassign $line inst_name pin_name
  set pin [get_pins -quiet "[string map {\[ \\\[ \] \\\]} $inst_name]/$pin_name"]
  if {$pin eq ""} {
    puts $output "$inst_name/$pin_name\tabsent\t-\tabsent\t-"
    incr missing
    continue
  }
  set row [list "$inst_name/$pin_name"]
  foreach side {max min} {
    set paths [find_timing_paths -to $pin -path_delay $side]
    # a rewired gate input is timed through, on its way to the register behind it
    if {[llength $paths] == 0} {
      set paths [find_timing_paths -through $pin -path_delay $side]
    }
    if {[llength $paths] == 0} {
      lappend row untimed -
    } else {
      set path [lindex $paths 0]
      lappend row [format %.1f [get_property $path slack]] [get_full_name [get_property $path startpoint]]
    }
  }
  puts $output [join $row "\t"]
}
close $input
close $output
puts "eco_endpoints: $missing pins absent, written to $::env(ENDPOINT_OUT)"
