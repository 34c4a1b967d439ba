# ----------------------------------------------------------------
# report.tcl
# Timing of a saved macro stage in one mode
# ----------------------------------------------------------------

source flow/eq_top/setup.tcl

set mode $::env(MODE)
open_stage $::env(STAGE)
set ::clock_tree_built $::env(CLOCK_TREE)
read_sdc [set ${mode}_sdc]
estimate_parasitics -placement
report_stage_timing $::env(REPORT)
