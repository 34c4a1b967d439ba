# ----------------------------------------------------------------
# global_route.tcl
# Macro global routing and setup repair on the routes
# ----------------------------------------------------------------

source flow/eq_top/setup.tcl

open_stage 4_2_cts_repair $repair_corners
top_wires placement
top_read_modes $repair_corners
top_wires placement
set_dont_use [get_lib_cells $dont_use_cells]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
# The exchange outputs keep their port buffers, and their nets from
# the tile pins stay out of repair. The inputs may take hold buffers,
# which hierarchical timing at FF asks for.
top_keep_exchange_nets {} {xl_din* xr_din*}
top_keep_exchange_outputs {xl_dout* xr_dout*}
run_hook global_route

# ================================================================
# Routes
# ================================================================

global_route -congestion_report_file [report_file 5_global_route_congestion.rpt]
top_wires global
top_report_scenes 5_global_route

# ================================================================
# Setup repair on the routes
# ================================================================

# Hold waits for the extracted wires of the routed macro, on which the
# register trees are balanced again
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
top_report_scenes 5_global_route_repair
check_placement

save_stage 5_1_grt
