# ----------------------------------------------------------------
# eq_tile_func.sdc
# Tile constraints in functional mode
# ----------------------------------------------------------------

# Times in ps, loads in fF (the units of the ASAP7 libraries)

# ================================================================
# Clock clk
# ================================================================

create_clock -name clk -period 714 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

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

# ================================================================
# Mode
# ================================================================

# Functional mode holds scan shift off
set_case_analysis 0 [get_ports scan_en]

# Functional mode keeps the clock gates under their enables
set_case_analysis 0 [get_ports test_mode]

# ================================================================
# Drivers and loads
# ================================================================

# The timing views are written without port drivers, because the
# block's timing model would otherwise count the clock port's driver
# into every arc.
if {![info exists ::env(NO_PORT_DRIVERS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

set exchange_outputs [get_ports {xl_dout* xr_dout*}]
set other_outputs    [get_ports {sym_* evt_* tap_rdata* scan_out*}]
set_load 5  $exchange_outputs
set_load 10 $other_outputs

# ================================================================
# Port budgets against the mean clock arrival
# ================================================================

source /opt/signoff/sdc.tcl
source constraints/port_reference.tcl
source constraints/eq_tile_reference.tcl
source constraints/eq_tile_reference_corners.tcl
set outside [port_reference clk]

# Samples, settings, tap access and reset come from registers of
# the top, which takes one half of the period and leaves the other
# half to the tile.
set top_inputs [get_ports {smp_* cfg_* rst_n tap_hold tap_addr* tap_we tap_wdata* tap_restart}]
set_input_delay {*}$outside -max 357 $top_inputs
set_input_delay {*}$outside -min 0   $top_inputs

set top_outputs [get_ports {sym_* evt_* tap_rdata*}]
set_output_delay {*}$outside -max 357 $top_outputs
set_output_delay {*}$outside -min 0   $top_outputs

# Exchange with the neighbour tile or with the macro edge. The
# macro's budget of 357 ps each way also covers the top's wire from
# the outer tiles to the macro pins (about 7 ps), so the tile keeps
# 350 ps inside and gives 364 ps to the outside. Outputs hold for
# 60 ps past the mean arrival, as at the macro.
set exchange_inputs [get_ports {xl_din* xr_din*}]
set_input_delay {*}$outside -max 364 $exchange_inputs
set_input_delay {*}$outside -min 0   $exchange_inputs

set_output_delay {*}$outside -max 364 $exchange_outputs
set_output_delay {*}$outside -min -60 $exchange_outputs

# Test ports, as at the macro
set test_inputs [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$outside -max 357 $test_inputs
set_input_delay {*}$outside -min 0   $test_inputs

set test_outputs [get_ports scan_out*]
set_output_delay {*}$outside -max 357 $test_outputs
set_output_delay {*}$outside -min 0   $test_outputs
