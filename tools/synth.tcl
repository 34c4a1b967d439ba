# ----------------------------------------------------------------
# synth.tcl
# Synthesis of one level with gatesyn
# ----------------------------------------------------------------

# Every setting comes from the environment, as tools.mk exports it.
foreach name {SYNTH_TOP SYNTH_FILES SYNTH_INCLUDES SYNTH_SDC SYNTH_LIBS SYNTH_LEFS
              SYNTH_DONT_USE SYNTH_LEAK_PRICE SYNTH_EFFORT THREADS SYNTH_NETLIST SYNTH_REPORTS} {
    set $name $::env($name)
}

# ================================================================
# Libraries
# ================================================================

read_liberty -dont_use $SYNTH_DONT_USE {*}$SYNTH_LIBS
read_lef {*}$SYNTH_LEFS
set_thread_count $THREADS

# ================================================================
# Design rules
# ================================================================

# Registers keep their names and polarity, and constant or equal ones
# stay, so that sign-off's register matching can pair them with the
# RTL. This costs about 5% more cells.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Leaky Vt flavours count as larger cells, so SLVT goes only where
# time is short and most of the 28% SLVT share is left to repair.
set_layout_estimate -figures [list leak_price $SYNTH_LEAK_PRICE]

# ================================================================
# Design and constraints
# ================================================================

set read_options [list -top $SYNTH_TOP]
foreach folder $SYNTH_INCLUDES {
    lappend read_options -include $folder
}
read_rtl {*}$read_options {*}$SYNTH_FILES
read_sdc -read_dir /opt/signoff $SYNTH_SDC

# ================================================================
# Build and reports
# ================================================================

synthesize -effort $SYNTH_EFFORT

report_results > $SYNTH_REPORTS/synth_results.txt
report_cell_usage > $SYNTH_REPORTS/synth_cells.txt
report_estimate > $SYNTH_REPORTS/synth_estimate.txt
report_checks -path_count 5 > $SYNTH_REPORTS/synth_paths.txt
write_netlist $SYNTH_NETLIST
