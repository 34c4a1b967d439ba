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
set ::clock_tree_built $::env(CLOCK_TREE)
read_sdc [set ${mode}_sdc]
if {[regexp {^[56]_} $stage]} {
    extract_routed_parasitics
} else {
    estimate_parasitics -placement
}
report_stage_timing $::env(REPORT)
