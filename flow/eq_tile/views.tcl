# ----------------------------------------------------------------
# views.tcl
# Abstract and timing view of the tile
# ----------------------------------------------------------------

source flow/eq_tile/setup.tcl

set corner $::env(CORNER)
set stage $::env(STAGE)
file mkdir [file join $::env(BUILD_DIR) views]

if {$corner eq "LEF"} {
    # Shapes as drawn: merged blockages cover the pins on M4 and M5,
    # and every wire of the macro to such a pin then shorts them. The
    # router's own abstract, where its tools give one, keeps only the
    # shapes near the edges as drawn.
    read_db [stage_file $stage odb]
    set abstract_file [file join $::env(BUILD_DIR) views $design.lef]
    file delete $abstract_file
    run_hook tile_abstract
    if {![file exists $abstract_file]} {
        write_abstract_lef -bloat_factor 0 $abstract_file
    }
    exit
}

# One corner a run, so that the view keeps its own clock-to-output.
# The SDC is read without its port drivers, which the model would
# otherwise add to every arc.
open_stage $stage $corner
set ::port_reference_corner $corner
run_hook timing_reports
set ::clock_tree_built 1
set ::env(NO_PORT_DRIVERS) 1
read_sdc $func_sdc
extract_routed_parasitics
write_timing_model -library_name ${design}_$corner \
    [file join $::env(BUILD_DIR) views ${design}_$corner.lib]
