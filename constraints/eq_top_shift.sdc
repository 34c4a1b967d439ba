# ----------------------------------------------------------------
# eq_top_shift.sdc
# Macro constraints in scan shift
# ----------------------------------------------------------------

# Times in ps, loads in fF (the units of the ASAP7 libraries)

# ================================================================
# Clocks
# ================================================================

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# aclk shifts at the same rate, with the same offset from clk as in
# functional mode
create_clock -name aclk -period 10000 [get_ports aclk]
set_clock_uncertainty -setup 20 [get_clocks aclk]
set_clock_uncertainty -hold 8 [get_clocks aclk]
set_clock_latency -source 50 [get_clocks aclk]
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks aclk] -setup 70
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks aclk] -hold 58
set_clock_uncertainty -from [get_clocks aclk] -to [get_clocks clk] -setup 70
set_clock_uncertainty -from [get_clocks aclk] -to [get_clocks clk] -hold 58

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ================================================================
# On-chip variation
# ================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are typical only, so their cells get 10% each way
set sram_cells [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ================================================================
# Mode
# ================================================================

# Shift mode selects the scan input of every flop
set_case_analysis 1 [get_ports scan_en]

# Shift mode holds every clock gate open and takes both resets past
# their synchronizers, straight from the pins
set_case_analysis 1 [get_ports test_mode]

# ================================================================
# Drivers and loads
# ================================================================

if {![info exists ::env(NO_PORT_DRIVERS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# ================================================================
# Port budgets
# ================================================================

source /opt/signoff/sdc.tcl
source constraints/port_reference.tcl
source constraints/eq_top_reference.tcl
source constraints/eq_top_reference_corners.tcl
set outside  [port_reference clk]
set axi_side [port_reference aclk]

# The tester drives both resets on the shift clock, so they are
# timed as plain inputs here. Chain 35 holds the aclk flops and is
# timed on aclk.
set axi_inputs  [get_ports {s_axi_awaddr* s_axi_awprot* s_axi_awvalid
                            s_axi_wdata* s_axi_wstrb* s_axi_wvalid
                            s_axi_bready
                            s_axi_araddr* s_axi_arprot* s_axi_arvalid
                            s_axi_rready s_axi_aresetn scan_in[35]}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready
                            s_axi_bresp* s_axi_bvalid
                            s_axi_arready
                            s_axi_rdata* s_axi_rresp* s_axi_rvalid scan_out[35]}]
set clk_inputs  [delete_from_list [all_inputs -no_clocks] $axi_inputs]
set clk_outputs [delete_from_list [all_outputs] $axi_outputs]

set_input_delay {*}$outside -max 3000 $clk_inputs
set_input_delay {*}$outside -min 0    $clk_inputs
set_output_delay {*}$outside -max 3000 $clk_outputs
set_output_delay {*}$outside -min 0    $clk_outputs

set_input_delay {*}$axi_side -max 3000 $axi_inputs
set_input_delay {*}$axi_side -min 0    $axi_inputs
set_output_delay {*}$axi_side -max 3000 $axi_outputs
set_output_delay {*}$axi_side -min 0    $axi_outputs
