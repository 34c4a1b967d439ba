# ----------------------------------------------------------------
# setup.tcl
# Layout settings of the macro
# ----------------------------------------------------------------

source flow/lib/flow.tcl
source flow/lib/scan.tcl
source flow/lib/asap7.tcl
source flow/eq_top/top.tcl

set design    eq_top
set func_sdc  constraints/eq_top_func.sdc
set shift_sdc constraints/eq_top_shift.sdc

# ================================================================
# Floorplan
# ================================================================

set columns 8

# Channel between tiles, and heights of the strips above and below
# the tile rows. The bottom strip holds the 42 um tap store with a
# few rows above it.
set channel_width      8.0
set bottom_strip       45.0
set top_strip          6.0

# Tiles stand on these steps: the x step is a whole number of sites
# and of the M3 to M6 track pitches, the y step one of the M3 to M5
# pitches, so that the tiles' M4 and M5 pins fall on the macro's
# tracks.
set tile_step_x        0.432
set tile_step_y        0.144

# Two rows and ten sites between core and die, room for pin stubs
set core_margin_x      0.540
set core_margin_y      0.540

# Rows keep this far from macros, and pieces of rows narrower than
# the least width are dropped, so the column channels and the edge
# half channels carry wires only.
set macro_row_halo_x   1.080
set macro_row_halo_y   0.540
set row_min_width      12.0

# Band on the pin side of each SRAM that placement leaves half empty
# for the hold buffers of its inputs
set sram_band_width    4.320
set sram_band_density  50

set side_pin_layer     M4
set edge_pin_layer     M5
set pin_length         0.240

# Pitch of the pins at the lower-left corner, in M5 tracks
set corner_pin_tracks  3

set tap_distance       25

# ================================================================
# Power grid
# ================================================================

set rail_width         0.018
set cell_strap_layer   M5
set cell_strap_width   0.120
set cell_strap_pitch   10.800

set tile_strap_layer   M6
set tile_strap_width   0.288
set tile_strap_pitch   10.800

set upper_strap_layer  M7
set upper_strap_width  0.544
set upper_strap_pitch  21.600

set mesh_layers        {M8 M9}
set mesh_width         1.600
set mesh_pitch         20.000

# Cut pitches that keep pdngen's via arrays inside the deck's
# spacing above M6
set cut_pitch_m6_m7    0.078
set cut_pitch_m8_m9    0.114

# ================================================================
# Routing layers
# ================================================================

set signal_layers M2-M7
set clock_layers  M4-M7
set top_layer     M7

# The trunk and H-tree run on M6 and M7, so clock wires are estimated
# on M6
set clock_wire_layer M6

# ================================================================
# Placement
# ================================================================

set place_density 0.60
set port_buffer   BUFx4_ASAP7_75t_R

# ================================================================
# Clock trees
# ================================================================

# LVT clock cells, as the insertion budget assumes
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers     {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew    40

# Hold slack kept in hand at the slow corner, for the fast one that
# this stage does not load
set hold_margin 6

# ================================================================
# Scan
# ================================================================

# The top's own chains follow the 32 chains through the tiles
set scan_chains      4
set scan_first_chain 32
