# ----------------------------------------------------------------
# clock.tcl
# Tile clock tree and timing repair behind it
# ----------------------------------------------------------------

source flow/eq_tile/setup.tcl

open_stage 3_3_place
read_sdc $func_sdc

# Delay cells are free for hold repair. SLVT stays barred, as in
# placement, and is left for repair after routing.
set_dont_use [get_lib_cells [concat $dont_use_cells $slvt_cells]]
set_routing_layers -signal $signal_layers -clock $clock_layers
run_hook clock

# ================================================================
# Tree
# ================================================================

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable
repair_clock_nets
detailed_placement
save_stage 4_1_cts

# ================================================================
# Timing behind the tree
# ================================================================

# Port budgets move to the mean arrival of the registers once the
# tree stands, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $func_sdc
estimate_parasitics -placement

repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_stage_timing 4_cts_repair_func_ss
report_clock_skew > [report_file 4_cts_skew.rpt]

# Arrival at the left and right exchange registers, which the top
# needs within 10 ps of each other
set channel [open [report_file 4_cts_exchange.txt] w]
foreach side {xl xr} {
    set registers [concat \
        [get_fanin -to [get_ports ${side}_dout*] -startpoints_only -only_cells] \
        [get_fanout -from [get_ports ${side}_din*] -endpoints_only -only_cells]]
    set arrivals {}
    foreach register $registers {
        foreach pin [get_pins -of_objects $register -filter "is_clock == 1"] {
            lappend arrivals [clock_pin_arrival $pin]
        }
    }
    if {[llength $arrivals]} {
        puts $channel [format "%-3s %4d registers  min %7.1f  max %7.1f ps" $side [llength $arrivals] \
            [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    }
}
close $channel

save_stage 4_2_cts_repair
report_cell_counts [report_file 4_cts_cells.txt]
