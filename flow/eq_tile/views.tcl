# ----------------------------------------------------------------
# views.tcl
# Abstract and timing view of the tile
# ----------------------------------------------------------------

source flow/eq_tile/setup.tcl

set corner $::env(CORNER)
file mkdir [file join $::env(BUILD_DIR) views]

if {$corner eq "LEF"} {
    read_db [stage_file $::env(STAGE) odb]
    write_abstract_lef [file join $::env(BUILD_DIR) views $design.lef]
    exit
}

# The SDC is read without its port drivers, which the model would
# otherwise add to every arc.
open_stage $::env(STAGE) $corner
set ::env(NO_PORT_DRIVERS) 1
read_sdc $func_sdc
estimate_parasitics -placement
write_timing_model -library_name ${design}_$corner \
    [file join $::env(BUILD_DIR) views ${design}_$corner.lib]
