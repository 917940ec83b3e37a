set top $::env(TOP)
set out $::env(SYNTH_DIR)
file mkdir $out

# libraries
# the first Liberty file sets the units, so the cells (ps, fF) go ahead of the memories (ns, pF)
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef -library $lef
}
# SLVT is left to the layout's timing repair
set_dont_use [concat $::env(DONT_USE_CELLS) {*_ASAP7_75t_SL}]
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_port_buffer BUFx2_ASAP7_75t_R
set_thread_count $::env(THREADS)

# design
set files $::env(RTL_FILES)
read_rtl -top $top {*}$files

# units
# Each module that the top instantiates keeps its border so that cells can be
# counted by unit, while optimisation still crosses it.
set top_file [open [lsearch -inline $files */$top.sv]]
set top_text [read $top_file]
close $top_file
set units {}
foreach file $files {
    set module [file rootname [file tail $file]]
    if {$module ne $top && [regexp "\n\\s*$module\\s" $top_text]} {
        lappend units $module
    }
}
# a count-only run keeps the borders of further modules, named in SYNTH_UNITS
if {[info exists ::env(SYNTH_UNITS)] && $::env(SYNTH_UNITS) ne ""} {
    lappend units {*}$::env(SYNTH_UNITS)
}
set_keep_hierarchy -across {*}$units

# registers and clock gates
# Registers keep their names and polarity, and constant or equal ones stay, so
# that netlist and RTL pair register by register.
set_reset_inputs {core_rst_n cfg_rst_n}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells ICGx1_ASAP7_75t_R

read_sdc -read_dir /opt/signoff $::env(SDC)

synthesize -stages $out/stages -removed $out/removed.tsv
write_hints $out/hints
write_netlist -flat -paths $out/$top.v

# reports
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/timing.txt
report_check_types -violators > $out/electrical.txt
report_memories > $out/memories.txt
write_register_record -flat $out/registers.tsv
