# ----------------------------------------------------------------
# eco.tcl
# Hold and slew mending on the routed tile
# ----------------------------------------------------------------

source flow/eq_tile/setup.tcl

open_stage 5_3_fill $repair_corners
set ::clock_tree_built 1
read_sdc $func_sdc
set_dont_use [get_lib_cells $dont_use_cells]
set_routing_layers -signal $signal_layers -clock $clock_layers
run_hook eco

# ================================================================
# Misses left after routing
# ================================================================

extract_routed_parasitics
report_corner_timing 6_eco_before $repair_corners

set hold_misses 0
foreach corner $repair_corners {
    if {[worst_slack -min -corner $corner] < 0} {
        incr hold_misses
    }
}
set limit_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]

# ================================================================
# Mending
# ================================================================

# A tile without misses is saved as it is, so that the stage leaves
# the routed database unchanged.
if {$hold_misses == 0 && $limit_misses == 0} {
    puts "eco: no hold or limit misses, nothing changed"
} else {
    puts "eco: hold misses at $hold_misses corners, $limit_misses slew or load misses"
    remove_fillers

    global_route -start_incremental
    repair_design
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    global_route -end_incremental

    detailed_route -output_drc [report_file 6_eco_drc.rpt] -or_seed $router_seed -verbose 1
    filler_placement $filler_cells
    global_connect
    check_placement

    extract_routed_parasitics
    report_corner_timing 6_eco_after $repair_corners
}

save_stage 6_1_eco
