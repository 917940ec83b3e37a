source [file join [file dirname [info script]] settings.tcl]

# the constraints of one mode as the routed layout resolves them, for the hand-off
set mode [env_or SDC_MODE func]
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef [kit_file $master lef]
}
foreach lib $slow_libs {
  read_liberty $lib
}
foreach master $macro_masters {
  read_liberty [kit_file $master lib]
}
read_db $layout_dir/final.odb
read_spef $layout_dir/final.spef
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
write_sdc [env_or SDC_FILE $layout_dir/final_$mode.sdc]
