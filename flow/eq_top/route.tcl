# ----------------------------------------------------------------
# route.tcl
# Macro detailed routing
# ----------------------------------------------------------------

source flow/eq_top/setup.tcl

open_stage 5_1_grt
set_routing_layers -signal $signal_layers -clock $clock_layers
run_hook route

detailed_route -output_drc [report_file 5_route_drc.rpt] -or_seed $router_seed -verbose 1

save_stage 5_2_route
