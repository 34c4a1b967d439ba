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

# The exchange registers stand in two columns beside their pins, this
# far in from the core edge, which leaves room for the port and hold
# buffers between them and the edge
set exchange_edge_gap 2.160

# ================================================================
# Power grid
# ================================================================

# Most of the static drop lies in the M1 and M2 rails and in the via
# stacks from M2 up to the straps, so the strap spacing sets it. VDD
# and VSS straps 0.216 um wide every 1.344 um each hold the drop under
# the tile's 0.5% share of the supply, where 5.376 um gave 2.4%.
set rail_width   0.018
set strap_layer  M5
set strap_width  0.216
set strap_pitch  1.344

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

# The left and right exchange groups each hang on a branch buffer,
# and one pair buffer in the middle of the tile drives both branches
set exchange_branch_buffer BUFx12f_ASAP7_75t_L
set exchange_pair_buffer   BUFx12f_ASAP7_75t_L

# Hold slack kept inside the tile for the few ps that flat timing of
# both levels reads worse, and for the difference between the flow's
# extraction and sign-off's
set hold_margin 10

# One delay cell in each exchange output covers its 60 ps hold at FF
set exchange_delay_cell HB2xp67_ASAP7_75t_R

# The scan input behind an exchange output register hangs on a buffer
# of its own, so that its hold repair stays off the output path
set exchange_scan_cell BUFx2_ASAP7_75t_R

# Cells that the routed ECO adds to an exchange output, at most
set exchange_mend_cell  HB1xp67_ASAP7_75t_R
set exchange_mend_limit 3

# Between tiles the receiver pads its own inputs, and at the macro
# edge the port buffer and its wire add 10 ps or more at FF, so the
# exchange outputs keep less than the hold margin. The routed result
# reads up to 2.5 ps below the repair session (run tile-11).
set exchange_hold_margin 8

# Nets from the exchange output registers to their port buffers
proc exchange_output_nets {} {
    set nets {}
    foreach cell [get_fanin -to [get_ports {xl_dout* xr_dout*}] -only_cells -flat] {
        foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
            set net [get_nets -quiet -of_objects $pin]
            if {$net ne "" && [llength [get_ports -quiet -of_objects $net]] == 0} {
                lappend nets $net
            }
        }
    }
    return $nets
}

# ================================================================
# Corners
# ================================================================

# Setup is repaired at SS and hold at FF, in one run of the router
set repair_corners {SS FF}

# ================================================================
# Routing and fill
# ================================================================

set router_seed 0

# Each Vt flavour has its own implant layer, and a gap beside a cell
# takes a filler of the same flavour
set filler_cells {}
foreach vt {R L SL} {
    foreach base {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend filler_cells ${base}_ASAP7_75t_$vt
    }
}

# Physical cells that the netlist of the finished tile leaves out
set physical_cells {TAPCELL_* DECAP* FILLER*}
