# ----------------------------------------------------------------
# place.tcl
# Macro placement with scan stitching
# ----------------------------------------------------------------

source flow/eq_top/setup.tcl

open_stage 2_3_scan
read_sdc $func_sdc

# Delay cells are kept for hold repair behind the clock trees
set_dont_use [get_lib_cells [concat $dont_use_cells $delay_cells]]
set_routing_layers -signal $signal_layers -clock $clock_layers
run_hook place

# The exchange ports join the outer tiles' own buffered pins a few
# microns away across the edge half channel, which has no rows.
# Timing-driven placement puts no buffers on them.
top_keep_exchange_nets {xl_* xr_*}

# ================================================================
# First placement
# ================================================================

global_placement -timing_driven -density $place_density
save_stage 3_1_global

# ================================================================
# Scan chains
# ================================================================

# The chains through the tiles are wired in the RTL; they are only
# checked here. The top's own flops form the last chains, the clk
# flops all but the last one and the aclk flops that one, so that no
# chain crosses between the clocks.
set chain_faults [top_check_tile_chains [report_file 3_tile_chains.txt] $columns 4]
if {$chain_faults} {
    error "$chain_faults links of the chains through the tiles are wrong, see 3_tile_chains.txt"
}
set clk_flops [top_scan_flops_of_clock clk]
set aclk_flops [top_scan_flops_of_clock aclk]
if {[llength $clk_flops] + [llength $aclk_flops] != [llength [scan_flops]]} {
    error "[llength [scan_flops]] scan flops, of which only [llength $clk_flops] on clk and [llength $aclk_flops] on aclk"
}
top_stitch_chains [list [expr {$scan_chains - 1}] $clk_flops 1 $aclk_flops] \
    $scan_first_chain scan_en scan_in scan_out
save_stage 3_2_stitch

# ================================================================
# Repair and legal placement
# ================================================================

# Every port gets a buffer. The edge half channels have no rows, so
# the exchange ports' buffers stand in the nearest rows above or below
# the edge tiles' pins, and the output buffers stay the ports' drivers.
estimate_parasitics -placement
top_keep_exchange_nets {} {xl_* xr_*}
buffer_ports -buffer_cell $port_buffer
top_keep_exchange_outputs {xl_dout* xr_dout*}

# scan_en and test_mode are constant in this mode, so their trees are
# built on request
run_hook case_ports
repair_timing -setup
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_stage_timing 3_place_repair_func_ss

save_stage 3_3_place
scan_write_chains [report_file 3_place_chains.txt] [expr {$scan_first_chain + $scan_chains}] scan_in
report_cell_counts [report_file 3_place_cells.txt]
