# ----------------------------------------------------------------
# scan.tcl
# Swap of the tile's flops to scan flops
# ----------------------------------------------------------------

source flow/eq_tile/setup.tcl

open_stage 2_2_pdn
run_hook scan

scan_swap_flops $scan_twins

save_stage 2_3_scan
