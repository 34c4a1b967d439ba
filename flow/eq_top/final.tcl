# ----------------------------------------------------------------
# final.tcl
# Finished macro: netlist, parasitics and rule check
# ----------------------------------------------------------------

source flow/eq_top/setup.tcl

open_stage 6_1_eco
run_hook final
save_stage 6_final

write_verilog -remove_cells [masters_matching $physical_cells] [stage_file 6_final v]

# ================================================================
# Router rule check
# ================================================================

drt::check_drc -output_file [report_file 6_final_drc.rpt]
set violations 0
set channel [open [report_file 6_final_drc.rpt]]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*violation type:} $line]} {
        incr violations
    }
}
close $channel
set channel [open [report_file 6_final_drc.txt] w]
puts $channel [format "%-18s %d" router_violations $violations]
close $channel

# ================================================================
# Parasitics and cells
# ================================================================

set ::clock_tree_built 1
top_wires routed
read_sdc $func_sdc
top_wires routed
write_spef [stage_file 6_final spef]
report_cell_counts [report_file 6_final_cells.txt]
