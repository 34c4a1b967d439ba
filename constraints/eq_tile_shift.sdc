# ----------------------------------------------------------------
# eq_tile_shift.sdc
# Tile constraints in scan shift
# ----------------------------------------------------------------

# Times in ps, loads in fF (the units of the ASAP7 libraries)

# ================================================================
# Clock clk
# ================================================================

create_clock -name clk -period 10000 [get_ports clk]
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

# Shift mode selects the scan input of every flop
set_case_analysis 1 [get_ports scan_en]

# Shift mode holds every clock gate open
set_case_analysis 1 [get_ports test_mode]

# ================================================================
# Drivers and loads
# ================================================================

if {![info exists ::env(NO_PORT_DRIVERS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# ================================================================
# Port budgets against the mean clock arrival
# ================================================================

source /opt/signoff/sdc.tcl
source constraints/port_reference.tcl
source constraints/eq_tile_reference.tcl
source constraints/eq_tile_reference_corners.tcl
set outside [port_reference clk]

set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 3000 $inputs
set_input_delay {*}$outside -min 0    $inputs

set_output_delay {*}$outside -max 3000 [all_outputs]
set_output_delay {*}$outside -min 0    [all_outputs]
