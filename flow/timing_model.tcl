source [file join [file dirname [info script]] settings.tcl]

# One corner a session: with several loaded, a view takes the slow corner's clock-to-output.
set corner [env_or MODEL_CORNER ss]
set corner_libs [dict get [list ss $slow_libs tt $typical_libs ff $fast_libs] $corner]
set model_lib [env_or MODEL_LIB $layout_dir/final_$corner.lib]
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
read_db $layout_dir/final.odb
read_spef $layout_dir/final.spef

# The constraints come without their driving cells, which the model would count into every
# arc from a port, the clock ports' included. The integrator's own drivers take their place.
set source [open $model_sdc]
set model_sdc_file [file rootname $model_lib]_model.sdc
set sink [open $model_sdc_file w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell *" [string trim $line]]} {
    puts $sink $line
  }
}
close $source
close $sink
set ::clock_tree_built 1
read_sdc $model_sdc_file
set_propagated_clock [all_clocks]

# Timer settings that the router takes beyond OpenROAD's, from tools/, so that the model's arcs
# are timed as sign-off times the block.
foreach command [router_options timing_model_setup] {
  {*}$command
}

set library_name [env_or MODEL_LIBRARY moth_pbc_$corner]
write_timing_model -library_name $library_name $model_lib

# The model's clock insertion (its fewest and most clock tree path) is what the shader core
# balances its registers that face the block to. The memories never face a port, and their
# clocks lead their own registers by up to 40 ps by design, so the insertion tables are
# taken from a second model written with the memories' clock pins disabled. Every other
# group, the minimum period through the memories included, stays as the first model has it.
proc tree_path_groups {lines} {
  set groups {}
  for {set index 0} {$index < [llength $lines]} {incr index} {
    if {[regexp {timing_type : (min|max)_clock_tree_path;} [lindex $lines $index]]} {
      set end $index
      while {![regexp {^      \}$} [lindex $lines $end]]} {
        incr end
      }
      lappend groups [list $index $end]
    }
  }
  return $groups
}

set_disable_timing [get_pins -of_objects [get_cells -filter "ref_name =~ fake*"] -filter "lib_pin_name =~ *clk"]
write_timing_model -library_name $library_name $model_lib.registers
foreach name [list $model_lib $model_lib.registers] {
  set handle [open $name]
  lappend models [split [read $handle] "\n"]
  close $handle
}
lassign $models full registers
set full_groups [tree_path_groups $full]
set register_groups [tree_path_groups $registers]
if {[llength $full_groups] == 0 || [llength $full_groups] != [llength $register_groups]} {
  error "the two models hold [llength $full_groups] and [llength $register_groups] clock tree paths"
}
foreach full_group [lreverse $full_groups] register_group [lreverse $register_groups] {
  set full [lreplace $full {*}$full_group {*}[lrange $registers {*}$register_group]]
}
set handle [open $model_lib w]
puts -nonewline $handle [join $full "\n"]
close $handle
file delete $model_lib.registers
