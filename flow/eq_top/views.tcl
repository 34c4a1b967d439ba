# ----------------------------------------------------------------
# views.tcl
# Abstract and timing views of the macro
# ----------------------------------------------------------------

source flow/eq_top/setup.tcl

set corner $::env(CORNER)
set stage $::env(STAGE)
file mkdir [file join $::env(BUILD_DIR) views]

# The router's own abstract, where its tools give one, keeps the
# shapes near the edges and closes the inside, which keeps the file
# small. The plain abstract keeps every shape.
if {$corner eq "LEF"} {
    read_db [stage_file $stage odb]
    set abstract_file [file join $::env(BUILD_DIR) views $design.lef]
    file delete $abstract_file
    run_hook top_abstract
    if {![file exists $abstract_file]} {
        write_abstract_lef -bloat_factor $abstract_bloat $abstract_file
    }
    exit
}

# One corner a session, so that the view keeps its own clock-to-output.
# The SDC is read without its port drivers, which the model would
# otherwise add to every arc.
open_stage $stage $corner
set ::port_reference_corner $corner
run_hook timing_reports
set ::clock_tree_built 1
set ::env(NO_PORT_DRIVERS) 1
top_wires routed
read_sdc $func_sdc
top_wires routed
write_timing_model -library_name ${design}_$corner \
    [file join $::env(BUILD_DIR) views ${design}_$corner.lib]
