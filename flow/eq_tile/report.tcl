# ----------------------------------------------------------------
# report.tcl
# Timing of a saved tile stage in one mode and corner
# ----------------------------------------------------------------

source flow/eq_tile/setup.tcl

set mode $::env(MODE)
set stage $::env(STAGE)
set corner SS
if {[info exists ::env(CORNER)]} {
    set corner $::env(CORNER)
}

open_stage $stage $corner
set ::port_reference_corner $corner
run_hook timing_reports
set ::clock_tree_built $::env(CLOCK_TREE)
read_sdc_on_wires [set ${mode}_sdc] [expr {[regexp {^[56]_} $stage] ? "routed" : "placement"}]
report_stage_timing $::env(REPORT)
