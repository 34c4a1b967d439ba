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
# M5 straps of each net every 28 tracks, as in the tile: the M1 and
# M2 rails between straps 10.8 um apart dropped 4% in the bottom strip
set cell_strap_layer   M5
set cell_strap_width   0.216
set cell_strap_pitch   1.344

set tile_strap_layer   M6
set tile_strap_width   0.288
set tile_strap_pitch   10.800

set upper_strap_layer  M7
set upper_strap_width  0.544
set upper_strap_pitch  21.600

# Bumps of the chip, one of each rail every 40 um each way, given by
# one VDD bump and the shift of the VSS bumps from it
set bump_pitch         40.0
set bump_origin        {15.556 15.000}
set bump_ground_shift  {10.0 20.0}

# M8 and M9 carry power only, at the kit's widest strap. The counts
# are straps of each net per bump pitch on M8 and on M9, and both put
# every bump on a crossing of its own net. With VSS bumps midway
# between VSS M8 straps, M9 alone had dropped 9 mV to reach them.
set mesh_layers        {M8 M9}
set mesh_width         2.000
set mesh_straps        {5 6}

# Each SRAM draws 6 to 10 mW through its own few um of grid, so it
# gets M6 and M7 straps of its own, joined to M8 above it
set sram_strap_width(M6)  0.288
set sram_strap_pitch(M6)  2.700
set sram_strap_width(M7)  0.544
set sram_strap_pitch(M7)  2.160

# Core straps stop this far from the tiles
set tile_grid_halo     0.540

# Cut pitches that keep pdngen's via arrays inside the deck's
# spacing above M6
set cut_pitch_m6_m7    0.078
set cut_pitch_m8_m9    0.114

# ================================================================
# Routing layers
# ================================================================

set signal_layers M2-M7
set clock_layers  M6-M7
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
set trunk_buffer      BUFx16f_ASAP7_75t_L
set node_buffer       BUFx16f_ASAP7_75t_L
set leaf_buffer       BUFx12f_ASAP7_75t_L
set tap_buffer        BUFx12f_ASAP7_75t_L
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers     {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# Longest trunk wire between two buffers
set trunk_segment     130.0

# Rows between the clk trunk and its aclk twin in the bottom channel
set twin_rows         6

# Control logic at the left end, which the end of the trunk clocks
set control_modules {^(u_access|u_shadow|u_store|u_counters|u_reset)\.}

# Register trees are delayed to the tiles' inside latency in steps of
# one small buffer, taken from the Liberty view at this clock slew
set balance_buffer    BUFx4f_ASAP7_75t_L
set balance_step      16
set balance_limit     16
set tile_pin_slew     20

# The trunk and H-tree run on M6 and M7 as clock nets that reach no
# register, at the layers' own width and spacing. The kit allows M6
# and M7 wires of 32 or 160 nm only and its deck forbids even multiples
# of 32 nm, so double width cannot be drawn, and sign-off's extraction
# reads no wire on nets under a non-default rule of double spacing.

# Limits that the clock report holds the trees to
set insertion_limit   650
set skew_limit        120
set mirror_limit      15
set edge_limit        30

# ================================================================
# Corners
# ================================================================

# Setup is repaired at SS and hold at FF, in one session
set repair_corners {SS FF}
set report_corners {SS TT FF}

# Setup slack kept in hand for sign-off's own extraction
set setup_margin 10

# Hold slack kept in hand for the few ps that flat timing with the
# tiles' netlists reads worse than their views
set hold_margin 10

# Buffers that mend hold between the exchange input pins and the
# tiles, at most this many on one net
set exchange_hold_buffer BUFx2_ASAP7_75t_R
set exchange_hold_limit  4

# Hold on the exchange outputs is mended in the repair session, one
# BUFx2 at a time ahead of the port buffer, to 25 ps at FF, while their
# setup at SS keeps 40 ps. One BUFx2 costs about 24 ps of setup at SS.
# The right-edge outputs read about 55 ps of setup and 6 ps of hold
# (run top-12), which a floor of 60 ps left unmended.
set exchange_output_hold_margin 25
set exchange_output_setup_floor 40

# Ports whose slack each timer reports port by port
set exchange_ports {xl_dout* xr_dout* xl_din* xr_din*}

# ================================================================
# Routing and fill
# ================================================================

# Share of each layer's tracks that global routing keeps back for
# the detailed router
set layer_adjustment 0.25

set router_seed 0

# Fill of each Vt, since a gap takes the implant of its neighbours
set filler_cells {}
foreach vt {R L SL} {
    foreach base {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend filler_cells ${base}_ASAP7_75t_$vt
    }
}

# Physical cells that the netlist of the finished macro leaves out
set physical_cells {TAPCELL_* DECAP* FILLER*}

# ================================================================
# Views
# ================================================================

# The abstract keeps each shape as drawn. Grown shapes would merge
# into blocks that cover the pins on the macro's edges.
set abstract_bloat 0

# ================================================================
# Scan
# ================================================================

# The top's own chains follow the 32 chains through the tiles
set scan_chains      4
set scan_first_chain 32
