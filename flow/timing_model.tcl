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

# The model's clock insertion (its fewest and most clock tree path) is what the shader core
# balances its registers that face the block to. The memories never face a port, and their
# clocks lead their own registers by up to 40 ps by design, so their clock pins are left out
# of that figure. No port path reaches a memory, so no arc of the model changes.
set memory_cells [get_cells -filter "ref_name =~ fake*"]
set_disable_timing [get_pins -of_objects $memory_cells -filter "lib_pin_name =~ *clk"]

# Timer settings that the router takes beyond OpenROAD's, from tools/, so that the model's arcs
# are timed as sign-off times the block.
foreach command [router_options timing_model_setup] {
  {*}$command
}

write_timing_model -library_name [env_or MODEL_LIBRARY moth_pbc_$corner] $model_lib
