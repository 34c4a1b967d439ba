# ----------------------------------------------------------------
# fill.tcl
# Filler and decap cells in every row gap
# ----------------------------------------------------------------

source flow/eq_top/setup.tcl

open_stage 5_2_route
run_hook fill

filler_placement $filler_cells
global_connect
check_placement

save_stage 5_3_fill
