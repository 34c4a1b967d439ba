# ----------------------------------------------------------------
# eco.tcl
# Clock balance, hold and last repairs on the routed macro
# ----------------------------------------------------------------

source flow/eq_top/setup.tcl

open_stage 5_3_fill $repair_corners
top_wires routed
top_read_modes $repair_corners
top_wires routed
set_dont_use [get_lib_cells $dont_use_cells]
set_routing_layers -signal $signal_layers -clock $clock_layers
# The exchange outputs keep their port buffers, and their nets from
# the tile pins stay out of repair. The inputs may take hold buffers,
# which hierarchical timing at FF asks for.
top_keep_exchange_nets {} {xl_din* xr_din*}
top_keep_exchange_outputs {xl_dout* xr_dout*}
run_hook eco

# ================================================================
# Register trees on the extracted wires
# ================================================================

# The trees were balanced on placement estimates. Each is brought to
# the tiles' registers again here, ahead of the hold repair, in whole
# balance buffers counted from the extracted arrivals.
set groups {aclk control}
for {set column 0} {$column < $columns} {incr column} {
    lappend groups lower_$column upper_$column
}
remove_fillers
unset_dont_touch [get_cells {clock_tap_* clock_balance_*}]
global_route -start_incremental
top_balance_trees $groups routed [report_file 6_eco_balance.txt]
set_dont_touch [get_cells {clock_tap_* clock_balance_*}]
top_report_scenes 6_eco_before

# ================================================================
# Setup at SS, hold at FF
# ================================================================

repair_design
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin -skip_buffer_removal
top_mend_exchange_hold {xl_din* xr_din*} $hold_margin $exchange_hold_buffer $exchange_hold_limit
top_mend_exchange_output_hold {xl_dout* xr_dout*} $exchange_output_hold_margin \
    $exchange_output_setup_floor $exchange_hold_buffer $exchange_hold_limit
detailed_placement
global_route -end_incremental

detailed_route -output_drc [report_file 6_eco_drc.rpt] -or_seed $router_seed -verbose 1
filler_placement $filler_cells
global_connect
check_placement

top_wires routed
top_report_scenes 6_eco_after

# ================================================================
# Hold padding given back
# ================================================================

# The repair above pads the crossings into aclk by about 50 ps more
# at FF than the extracted layout needs, which costs them up to 120 ps
# at SS. Their delay cells shrink on the routed macro, down to a
# BUFx2 in place of an HB1: one crossing kept five HB1 cells with 55 ps
# of hold at FF and missed setup at SS by 0.1 ps (run top-15).
remove_fillers
global_route -start_incremental
set trimmed_nets [top_trim_hold_padding $setup_margin $hold_margin]
puts "hold padding: [llength $trimmed_nets] nets behind smaller delay cells"

# A shrunken cell also loads its neighbours less, and on the routes of
# the first pass a few paths in the reset and AXI logic kept less than
# the margin (sign-off read -3.6 ps at FF on one, run top-sign-7)
repair_timing -hold -hold_margin $hold_margin -skip_buffer_removal
set trimmed_nets [concat $trimmed_nets [top_mend_exchange_output_hold {xl_dout* xr_dout*} \
    $exchange_output_hold_margin $exchange_output_setup_floor $exchange_hold_buffer $exchange_hold_limit]]

# That repair also pads ends that meet hold narrowly, 274 cells in
# run top-17, and one crossing into aclk lost 4 ps of setup at SS to
# it. Its cells on paths below the setup margin shrink once more, to
# 2 ps above the hold margin, since sign-off read 7.1 ps at FF on a
# crossing that this session read at the margin (run top-18).
set retrimmed [top_trim_hold_padding $setup_margin [expr {$hold_margin + 2}]]
puts "hold padding: [llength $retrimmed] more nets behind smaller delay cells"
set trimmed_nets [concat $trimmed_nets $retrimmed]
detailed_placement
set block [ord::get_db_block]
foreach name $trimmed_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "hold padding: no net $name in the database"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -output_drc [report_file 6_eco_trim_drc.rpt] -or_seed $router_seed -verbose 1
filler_placement $filler_cells
global_connect
check_placement

top_wires routed
top_report_scenes 6_eco_trim
report_port_slacks [report_file 6_eco_ports.tab] [get_ports $exchange_ports] $repair_corners

save_stage 6_1_eco
