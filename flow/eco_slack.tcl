source [file join [file dirname [info script]] settings.tcl]
set_thread_count $route_threads
read_corner_libraries
read_db $::env(ECO_BASE_DB)
estimate_parasitics -placement
report_worst_slack -max -digits 1
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef [file rootname $::env(ECO_BASE_DB)].spef

# setup slack of the base at each pin that the patch rewires, slow corner
set input [open $::env(ECO_ENDPOINTS)]
set output [open $::env(ECO_SLACK) w]
puts $output "# setup slack in ps of the base at the pins that the patch rewires, slow corner"
foreach line [split [read $input] "\n"] {
  if {[llength $line] != 2} continue
  lassign $line inst_name pin_name
  set pin [get_pins -quiet "[string map {\[ \\\[ \] \\\]} $inst_name]/$pin_name"]
  if {$pin eq ""} {
    error "no pin $pin_name on $inst_name in the base"
  }
  set paths [find_timing_paths -to $pin -path_delay max -scenes ss]
  # a rewired gate input is timed through, on its way to the register behind it
  if {[llength $paths] == 0} {
    set paths [find_timing_paths -through $pin -path_delay max -scenes ss]
  }
  if {[llength $paths] == 0} {
    error "no timed path to $inst_name/$pin_name"
  }
  puts $output [format "%s %.1f" $inst_name [get_property [lindex $paths 0] slack]]
}
close $input
close $output

# arrival of each clock net of the base at its driver, slow corner, for the choice of the
# net that feeds a spare clock gate
set output [open $::env(ECO_CLOCKS) w]
puts $output "# arrival in ps of each clock net of the base at its driver, slow corner"
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {$driver eq ""} continue
  set pin [get_pins -quiet [string map {\[ \\\[ \] \\\]} $driver]]
  if {$pin eq ""} continue
  if {[catch {rise_arrival $pin ss} late]} continue
  puts $output [format "%s %.1f" [$net getName] $late]
}
close $output

# clock arrival at the clock pin of each flop and clock gate of the base, slow corner, spares
# left out, one '@INSTANCE ps' a line: the ECO learns from them how late each clock net
# reaches its sinks, and clocks no new register earlier than the earliest flop of its clock
set output [open $::env(ECO_CLOCKS) a]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {!([string match "*DF*" [$master getName]] || [string match "ICG*" [$master getName]])
      || [string match "spare_*" [$inst getName]]} {
    continue
  }
  set pin [get_pins -quiet "[string map {\[ \\\[ \] \\\]} [$inst getName]]/CLK"]
  if {$pin eq "" || [catch {rise_arrival $pin ss} late]} continue
  puts $output [format "@%s %.1f" [$inst getName] $late]
  incr count
}
close $output
if {$count == 0} {
  error "no clock arrival at a flop or clock gate of the base"
}
puts "eco_slack: clock arrival at $count flops and clock gates"
