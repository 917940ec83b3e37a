source [file join [file dirname [info script]] settings.tcl]
read_libraries
read_db $layout_dir/10_spare_reach.odb

# Fillers close every gap in the rows. Taps stay, and the fillers' rails join the supplies.
filler_placement $fill_cells
global_connect
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $layout_dir/11_fill.odb
