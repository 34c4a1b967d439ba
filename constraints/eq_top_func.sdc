# ----------------------------------------------------------------
# eq_top_func.sdc
# Macro constraints in functional mode
# ----------------------------------------------------------------

# Times in ps, loads in fF (the units of the ASAP7 libraries)

# ================================================================
# Clock clk
# ================================================================

create_clock -name clk -period 714 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ================================================================
# Clock aclk
# ================================================================

# aclk is divided by two off the macro from the source of clk, so
# paths between the clocks are timed as synchronous paths.
create_clock -name aclk -period 1428 [get_ports aclk]
set_clock_uncertainty -setup 20 [get_clocks aclk]
set_clock_uncertainty -hold 8 [get_clocks aclk]

# The chip's divider delivers each aclk edge 0 to 100 ps after the
# coincident clk edge at the pins, at every corner. aclk carries the
# middle of that range as its source latency, and the paths between
# the clocks carry the other 50 ps as uncertainty, so both ends of the
# range are timed on them. A latency range on aclk itself would also
# be charged twice on the AXI ports, whose budgets follow aclk.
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

# Functional mode holds scan shift off
set_case_analysis 0 [get_ports scan_en]

# Functional mode keeps the clock gates under their enables and the
# reset synchronizers in the reset path
set_case_analysis 0 [get_ports test_mode]

# ================================================================
# Drivers and loads
# ================================================================

# Views for the chip are written without port drivers, because a
# timing model would otherwise count the clock port's driver into
# every arc.
if {![info exists ::env(NO_PORT_DRIVERS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

set exchange_outputs [get_ports {xl_dout* xr_dout*}]
set_load 10 [all_outputs]
set_load 5  $exchange_outputs

# ================================================================
# Port budgets against the mean arrival of clk
# ================================================================

source /opt/signoff/sdc.tcl
source constraints/port_reference.tcl
source constraints/eq_top_reference.tcl
source constraints/eq_top_reference_corners.tcl
set outside [port_reference clk]

# Samples
set sample_inputs [get_ports {smp_data* smp_mark* smp_sync}]
set_input_delay {*}$outside -max 285 $sample_inputs
set_input_delay {*}$outside -min 0   $sample_inputs

# Symbols
set symbol_outputs [get_ports {sym_soft* sym_valid* sym_mark*}]
set_output_delay {*}$outside -max 320 $symbol_outputs
set_output_delay {*}$outside -min 0   $symbol_outputs

# Exchange with the neighbour copies. Outputs hold for 60 ps past
# the mean arrival to cover the chip's skew between abutted copies.
set exchange_inputs [get_ports {xl_din* xr_din*}]
set_input_delay {*}$outside -max 357 $exchange_inputs
set_input_delay {*}$outside -min 0   $exchange_inputs

set_output_delay {*}$outside -max 357 $exchange_outputs
set_output_delay {*}$outside -min -60 $exchange_outputs

# Test ports. Chain 35 holds the aclk flops and is timed on aclk
# below, so that no scan path crosses between the clocks.
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]
set aclk_chain [get_ports {scan_in[35] scan_out[35]}]
set test_inputs [delete_from_list $test_inputs $aclk_chain]
set test_outputs [delete_from_list $test_outputs $aclk_chain]

set_input_delay {*}$outside -max 357 $test_inputs
set_input_delay {*}$outside -min 0   $test_inputs
set_output_delay {*}$outside -max 357 $test_outputs
set_output_delay {*}$outside -min 0   $test_outputs

# ================================================================
# Port budgets against the mean arrival of aclk
# ================================================================

set axi_side [port_reference aclk]

set axi_inputs [get_ports {s_axi_awaddr* s_axi_awprot* s_axi_awvalid
                            s_axi_wdata* s_axi_wstrb* s_axi_wvalid
                            s_axi_bready
                            s_axi_araddr* s_axi_arprot* s_axi_arvalid
                            s_axi_rready}]
set_input_delay {*}$axi_side -max 714 $axi_inputs
set_input_delay {*}$axi_side -min 0   $axi_inputs

set axi_outputs [get_ports {s_axi_awready s_axi_wready
                             s_axi_bresp* s_axi_bvalid
                             s_axi_arready
                             s_axi_rdata* s_axi_rresp* s_axi_rvalid}]
set_output_delay {*}$axi_side -max 714 $axi_outputs
set_output_delay {*}$axi_side -min 0   $axi_outputs

# Scan chain of the aclk flops, with the other test ports' budget
set_input_delay {*}$axi_side -max 357 [get_ports {scan_in[35]}]
set_input_delay {*}$axi_side -min 0   [get_ports {scan_in[35]}]
set_output_delay {*}$axi_side -max 357 [get_ports {scan_out[35]}]
set_output_delay {*}$axi_side -min 0   [get_ports {scan_out[35]}]

# ================================================================
# Scan data
# ================================================================

# Scan data moves only in shift mode. Here scan_en holds every flop on
# its D input, so nothing that enters at scan_in is captured and the
# tester reads nothing at scan_out. The chains run the width of the
# macro from ports at its lower-left corner, and are timed in the
# shift mode's own constraints.
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]

# ================================================================
# Asynchronous resets
# ================================================================

# Each reset pin reaches only the first stage of its own synchronizer
# of plain flops, which asserts and releases on clock edges. The pins
# are given to their domains' clocks with no delay.
set_input_delay -clock clk  0 [get_ports rst_n]
set_input_delay -clock aclk 0 [get_ports s_axi_aresetn]

# A bound of one clk period keeps each synchronizer's first stage
# near the corner pins
set_max_delay 714 -ignore_clock_latency -from [get_ports {rst_n s_axi_aresetn}]

# The reset pins have no phase to either clock, so they get no hold
# check
set_false_path -hold -from [get_ports {rst_n s_axi_aresetn}]
