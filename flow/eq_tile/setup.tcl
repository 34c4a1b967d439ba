# ----------------------------------------------------------------
# setup.tcl
# Layout settings of the tile
# ----------------------------------------------------------------

source flow/lib/flow.tcl
source flow/lib/scan.tcl
source flow/lib/asap7.tcl

set design    eq_tile
set func_sdc  constraints/eq_tile_func.sdc
set shift_sdc constraints/eq_tile_shift.sdc

# ================================================================
# Floorplan
# ================================================================

# Cell area after the scan swap over core area
set utilization 0.68

# Two rows and ten sites between core and die, room for pin stubs
# outside the power straps
set core_margin_x 0.540
set core_margin_y 0.540

set side_pin_layer M4
set edge_pin_layer M5

# Exchange pins sit in pairs of M4 tracks around the middle of the
# left and right edges, one din and one dout per pair, 4 tracks apart
set exchange_track_step 4

# Taps every 25 um in a checkerboard, inside the kit's 30 um rule
set tap_distance 25

# ================================================================
# Power grid
# ================================================================

set rail_width   0.018
set strap_layer  M5
set strap_width  0.120
set strap_pitch  5.376

# ================================================================
# Routing layers
# ================================================================

set signal_layers M2-M5
set clock_layers  M4-M5
set top_layer     M5

# ================================================================
# Placement and scan
# ================================================================

set place_density 0.72
set port_buffer   BUFx3_ASAP7_75t_L
set scan_chains   4

# ================================================================
# Clock tree
# ================================================================

# Clock nets are estimated on M5, which has about a third of the
# resistance of the kit's clock wire estimate
set clock_wire_layer M5

# LVT clock cells, as the insertion budget assumes
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers     {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# Hold slack kept inside the tile for the few ps that flat timing of
# both levels reads worse
set hold_margin 6
