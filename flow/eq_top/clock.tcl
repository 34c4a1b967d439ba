# ----------------------------------------------------------------
# clock.tcl
# Macro clock trees and timing repair behind them
# ----------------------------------------------------------------

source flow/eq_top/setup.tcl

open_stage 3_3_place
read_sdc $func_sdc
set_dont_use [get_lib_cells $dont_use_cells]
set_routing_layers -signal $signal_layers -clock $clock_layers
run_hook clock

# ================================================================
# SRAM clock pins off the tree
# ================================================================

# The tree builder puts SRAMs and tiles on one macro tree, which
# clocks the SRAMs well before the registers that feed them. Their
# clock pins leave the clock net for the build and are hung on the
# register tree afterwards.
set sram_clock_pins {}
foreach master {fakeregfile_64x64 fakeram_256x64} {
    foreach inst [top_masters_instances $master] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] in {wclk rclk clk}} {
                lappend sram_clock_pins [list $iterm [$iterm getNet]]
                $iterm disconnect
            }
        }
    }
}

# ================================================================
# Trees
# ================================================================

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -max_skew $clock_max_skew

# Each SRAM clock pin joins the leaf net of its own clock that ends
# nearest to it
foreach entry $sram_clock_pins {
    lassign $entry iterm root
    $iterm connect [top_nearest_leaf_net $root [$iterm getInst]]
}
repair_clock_nets

detailed_placement
save_stage 4_1_cts

# ================================================================
# Timing behind the trees
# ================================================================

# Port budgets move to the mean arrival of the registers once the
# trees stand, so the constraints are read again
set ::clock_tree_built 1
read_sdc $func_sdc
estimate_parasitics -placement

repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_stage_timing 4_cts_repair_func_ss
report_clock_skew > [report_file 4_cts_skew.rpt]
report_clock_latency > [report_file 4_cts_latency.rpt]

# Clock pins of the tiles by column, and the SRAMs' against their
# column's registers
set channel [open [report_file 4_cts_macros.txt] w]
dict for {key inst} [top_tiles] {
    set pin [get_pins "[$inst getName]/clk"]
    puts $channel [format "%-12s %8.1f ps" [$inst getName] [clock_pin_arrival $pin]]
}
foreach entry $sram_clock_pins {
    set iterm [lindex $entry 0]
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    puts $channel [format "%-12s %8.1f ps  %s" [[$iterm getMTerm] getName] \
        [clock_pin_arrival $pin] [[$iterm getInst] getName]]
}
close $channel

save_stage 4_2_cts_repair
report_cell_counts [report_file 4_cts_cells.txt]
