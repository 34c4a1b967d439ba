# ----------------------------------------------------------------
# place.tcl
# Tile placement with scan stitching
# ----------------------------------------------------------------

source flow/eq_tile/setup.tcl

open_stage 2_3_scan
read_sdc $func_sdc

# Placement meets the clock with RVT and LVT alone, so repair turns
# the SLVT cells of synthesis into LVT and the whole SLVT share is
# left for the clock tree and routing.
set_dont_use [get_lib_cells [concat $dont_use_cells $delay_cells $slvt_cells]]
set_routing_layers -signal $signal_layers -clock $clock_layers
run_hook place

# ================================================================
# First placement
# ================================================================

global_placement -timing_driven -density $place_density
save_stage 3_1_global

# ================================================================
# Scan chains by location
# ================================================================

scan_stitch_chains $scan_chains scan_en scan_in scan_out
save_stage 3_2_stitch

# ================================================================
# Repair and legal placement
# ================================================================

estimate_parasitics -placement
buffer_ports -buffer_cell $port_buffer

# The scan enable and test mode are constant in each mode, which
# buffer_ports passes over, but they switch on the tester
foreach port {scan_en test_mode} {
    insert_buffer -net [get_nets -of_objects [get_ports $port]] -buffer_cell $port_buffer \
        -buffer_name ${port}_buffer -net_name ${port}_buffered
}
repair_design
detailed_placement

estimate_parasitics -placement
report_stage_timing 3_place_design_func_ss
repair_timing -setup
detailed_placement
check_placement

estimate_parasitics -placement
report_stage_timing 3_place_repair_func_ss

save_stage 3_3_place
scan_write_chains [report_file 3_place_chains.txt] $scan_chains scan_in
report_cell_counts [report_file 3_place_cells.txt]
