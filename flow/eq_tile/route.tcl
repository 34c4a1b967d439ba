# ----------------------------------------------------------------
# route.tcl
# Tile detailed routing
# ----------------------------------------------------------------

source flow/eq_tile/setup.tcl

open_stage 5_1_grt $repair_corners
set ::clock_tree_built 1
read_sdc $func_sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
run_hook route

detailed_route -output_drc [report_file 5_route_drc.rpt] -or_seed $router_seed -verbose 1

save_stage 5_2_route
