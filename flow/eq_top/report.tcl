# ----------------------------------------------------------------
# report.tcl
# Timing of a saved macro stage in one mode and corner
# ----------------------------------------------------------------

source flow/eq_top/setup.tcl

set mode $::env(MODE)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
open_stage $::env(STAGE) $corner
set ::port_reference_corner $corner
run_hook timing_reports
set ::clock_tree_built $::env(CLOCK_TREE)
set wires [expr {[info exists ::env(ROUTED)] && $::env(ROUTED) ? "routed" : "placement"}]
top_wires $wires
read_sdc [set ${mode}_sdc]
top_wires $wires
report_stage_timing $::env(REPORT)
if {$mode eq "func"} {
    report_port_slacks [report_file $::env(REPORT).ports.tab] [get_ports $exchange_ports] $corner
}
