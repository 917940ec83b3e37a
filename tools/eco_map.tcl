# the patch of a metal-only ECO, mapped onto the masters of the free spares alone
set masters $::env(ECO_MASTERS)
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
set_dont_use *
unset_dont_use $masters
set_port_buffer -none
set ties [lsearch -all -inline $masters TIE*]
set high [lsearch -inline $ties TIEHI*]
set low [lsearch -inline $ties TIELO*]
if {$high ne "" && $low ne ""} {
    set_tie_cells -high [list $high H] -low [list $low L]
}
set_thread_count 1

read_rtl -top eco_patch $::env(ECO_PATCH)
synthesize -goal area
write_netlist -flat -noattr $::env(ECO_MAPPED)
report_cell_usage
