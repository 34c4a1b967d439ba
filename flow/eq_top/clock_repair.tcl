# ----------------------------------------------------------------
# clock_repair.tcl
# Macro setup repair behind the clock trees
# ----------------------------------------------------------------

source flow/eq_top/setup.tcl

open_stage 4_1_cts $repair_corners

# Port budgets move to the mean arrival of the registers once the
# trees stand, so the constraints are read with the tree built.
top_wires placement
top_read_modes $repair_corners
top_wires placement
set_dont_use [get_lib_cells $dont_use_cells]
set_routing_layers -signal $signal_layers -clock $clock_layers
# The exchange outputs keep their port buffers, and their nets from
# the tile pins stay out of repair. The inputs may take hold buffers,
# which hierarchical timing at FF asks for.
top_keep_exchange_nets {} {xl_din* xr_din*}
top_keep_exchange_outputs {xl_dout* xr_dout*}
run_hook clock_repair

top_report_scenes 4_cts_tree

# ================================================================
# Setup at SS
# ================================================================

# Hold waits for the routed macro, on whose extracted wires the
# register trees are balanced again. The estimates read the trunk and
# H-tree 20 to 60 ps slower than their routes on M6 and M7, so padding
# for them would be too much or too little there.
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
top_report_scenes 4_cts_repair

save_stage 4_2_cts_repair
report_cell_counts [report_file 4_cts_cells.txt]
