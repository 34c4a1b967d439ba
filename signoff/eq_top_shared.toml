# ----------------------------------------------------------------
# eq_top_shared.toml
# Modes, memories, crossings and power of every macro run
# ----------------------------------------------------------------

# Sixteen tiles by their views and some 40,000 cells of its own take the
# tools longer than their default time-outs
patience = 3

# clk and aclk come from one source, aclk divided by two off the macro
related_clocks = [["clk", "aclk"]]

# ================================================================
# Modes
# ================================================================

[[mode]]
name = "func"
sdc  = ["constraints/eq_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/eq_top_shift.sdc"]

# ================================================================
# Macros
# ================================================================

# The kit's models of both SRAMs have the wrong ports or OR their
# writes, so the project's own stand in
[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

# ================================================================
# Structure
# ================================================================

# The AXI4-Lite slave ignores the protection bits and the two low
# address bits, as the register map states
[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awprot", "s_axi_arprot"]
reason = "the register map ignores address bits 1 and 0 and the protection bits of both channels"

# ================================================================
# Scan
# ================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the layout flow swaps the top's flops for scan twins and stitches chains 32 to 35; chains 0 to 31 pass the tiles as the RTL wires them"

# ================================================================
# Crossings
# ================================================================

# The test-mode bypass of the clk synchronizer is a mux after its
# second stage, so rst_n reaches the first register of the reset
# pipeline through it. test_mode = 0 closes that input in this mode.
[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_reset.root_q"]
modes  = ["func"]
reason = "only through the test-mode bypass mux behind the synchronizer, whose rst_n input test_mode = 0 closes in functional mode"

# Scan data is timed in shift mode only. In functional mode scan_en = 0
# holds every flop of the tiles on its D input.
[[crossing]]
scheme = "other"
from   = ["scan_in"]
to     = ["u_tile_x*.scan_in"]
modes  = ["func"]
reason = "scan_in moves only in shift mode; with scan_en = 0 no flop of a tile captures it"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "s_axi_aresetn"]
modes  = ["func"]
reason = "each reset pin enters a two-stage synchronizer of plain flops in its own domain, which assert and release on clock edges"

[[crossing]]
scheme = "other"
from   = ["rst_n", "s_axi_aresetn"]
modes  = ["shift"]
reason = "test_mode takes both resets past their synchronizers, and the tester drives them on the shift clock"

# ================================================================
# Power
# ================================================================

# Feed points where the chip's bumps land on the M9 straps: one bump
# per rail every 40 um each way, VSS offset from VDD by 10 um in x and
# 20 um in y, three points along the strap under each 16 um pad
[power]
mode = "func"

sources.VDD = [
    ["M9", 15.556, 9.0], ["M9", 15.556, 15.0], ["M9", 15.556, 21.0],
    ["M9", 55.556, 9.0], ["M9", 55.556, 15.0], ["M9", 55.556, 21.0],
    ["M9", 95.556, 9.0], ["M9", 95.556, 15.0], ["M9", 95.556, 21.0],
    ["M9", 135.556, 9.0], ["M9", 135.556, 15.0], ["M9", 135.556, 21.0],
    ["M9", 175.556, 9.0], ["M9", 175.556, 15.0], ["M9", 175.556, 21.0],
    ["M9", 215.556, 9.0], ["M9", 215.556, 15.0], ["M9", 215.556, 21.0],
    ["M9", 255.556, 9.0], ["M9", 255.556, 15.0], ["M9", 255.556, 21.0],
    ["M9", 295.556, 9.0], ["M9", 295.556, 15.0], ["M9", 295.556, 21.0],
    ["M9", 335.556, 9.0], ["M9", 335.556, 15.0], ["M9", 335.556, 21.0],
    ["M9", 375.556, 9.0], ["M9", 375.556, 15.0], ["M9", 375.556, 21.0],
    ["M9", 415.556, 9.0], ["M9", 415.556, 15.0], ["M9", 415.556, 21.0],
    ["M9", 455.556, 9.0], ["M9", 455.556, 15.0], ["M9", 455.556, 21.0],
    ["M9", 495.556, 9.0], ["M9", 495.556, 15.0], ["M9", 495.556, 21.0],
    ["M9", 535.556, 9.0], ["M9", 535.556, 15.0], ["M9", 535.556, 21.0],
    ["M9", 15.556, 49.0], ["M9", 15.556, 55.0], ["M9", 15.556, 61.0],
    ["M9", 55.556, 49.0], ["M9", 55.556, 55.0], ["M9", 55.556, 61.0],
    ["M9", 95.556, 49.0], ["M9", 95.556, 55.0], ["M9", 95.556, 61.0],
    ["M9", 135.556, 49.0], ["M9", 135.556, 55.0], ["M9", 135.556, 61.0],
    ["M9", 175.556, 49.0], ["M9", 175.556, 55.0], ["M9", 175.556, 61.0],
    ["M9", 215.556, 49.0], ["M9", 215.556, 55.0], ["M9", 215.556, 61.0],
    ["M9", 255.556, 49.0], ["M9", 255.556, 55.0], ["M9", 255.556, 61.0],
    ["M9", 295.556, 49.0], ["M9", 295.556, 55.0], ["M9", 295.556, 61.0],
    ["M9", 335.556, 49.0], ["M9", 335.556, 55.0], ["M9", 335.556, 61.0],
    ["M9", 375.556, 49.0], ["M9", 375.556, 55.0], ["M9", 375.556, 61.0],
    ["M9", 415.556, 49.0], ["M9", 415.556, 55.0], ["M9", 415.556, 61.0],
    ["M9", 455.556, 49.0], ["M9", 455.556, 55.0], ["M9", 455.556, 61.0],
    ["M9", 495.556, 49.0], ["M9", 495.556, 55.0], ["M9", 495.556, 61.0],
    ["M9", 535.556, 49.0], ["M9", 535.556, 55.0], ["M9", 535.556, 61.0],
    ["M9", 15.556, 89.0], ["M9", 15.556, 95.0], ["M9", 15.556, 101.0],
    ["M9", 55.556, 89.0], ["M9", 55.556, 95.0], ["M9", 55.556, 101.0],
    ["M9", 95.556, 89.0], ["M9", 95.556, 95.0], ["M9", 95.556, 101.0],
    ["M9", 135.556, 89.0], ["M9", 135.556, 95.0], ["M9", 135.556, 101.0],
    ["M9", 175.556, 89.0], ["M9", 175.556, 95.0], ["M9", 175.556, 101.0],
    ["M9", 215.556, 89.0], ["M9", 215.556, 95.0], ["M9", 215.556, 101.0],
    ["M9", 255.556, 89.0], ["M9", 255.556, 95.0], ["M9", 255.556, 101.0],
    ["M9", 295.556, 89.0], ["M9", 295.556, 95.0], ["M9", 295.556, 101.0],
    ["M9", 335.556, 89.0], ["M9", 335.556, 95.0], ["M9", 335.556, 101.0],
    ["M9", 375.556, 89.0], ["M9", 375.556, 95.0], ["M9", 375.556, 101.0],
    ["M9", 415.556, 89.0], ["M9", 415.556, 95.0], ["M9", 415.556, 101.0],
    ["M9", 455.556, 89.0], ["M9", 455.556, 95.0], ["M9", 455.556, 101.0],
    ["M9", 495.556, 89.0], ["M9", 495.556, 95.0], ["M9", 495.556, 101.0],
    ["M9", 535.556, 89.0], ["M9", 535.556, 95.0], ["M9", 535.556, 101.0],
    ["M9", 15.556, 129.0], ["M9", 15.556, 135.0], ["M9", 15.556, 141.0],
    ["M9", 55.556, 129.0], ["M9", 55.556, 135.0], ["M9", 55.556, 141.0],
    ["M9", 95.556, 129.0], ["M9", 95.556, 135.0], ["M9", 95.556, 141.0],
    ["M9", 135.556, 129.0], ["M9", 135.556, 135.0], ["M9", 135.556, 141.0],
    ["M9", 175.556, 129.0], ["M9", 175.556, 135.0], ["M9", 175.556, 141.0],
    ["M9", 215.556, 129.0], ["M9", 215.556, 135.0], ["M9", 215.556, 141.0],
    ["M9", 255.556, 129.0], ["M9", 255.556, 135.0], ["M9", 255.556, 141.0],
    ["M9", 295.556, 129.0], ["M9", 295.556, 135.0], ["M9", 295.556, 141.0],
    ["M9", 335.556, 129.0], ["M9", 335.556, 135.0], ["M9", 335.556, 141.0],
    ["M9", 375.556, 129.0], ["M9", 375.556, 135.0], ["M9", 375.556, 141.0],
    ["M9", 415.556, 129.0], ["M9", 415.556, 135.0], ["M9", 415.556, 141.0],
    ["M9", 455.556, 129.0], ["M9", 455.556, 135.0], ["M9", 455.556, 141.0],
    ["M9", 495.556, 129.0], ["M9", 495.556, 135.0], ["M9", 495.556, 141.0],
    ["M9", 535.556, 129.0], ["M9", 535.556, 135.0], ["M9", 535.556, 141.0],
    ["M9", 15.556, 169.0], ["M9", 15.556, 175.0], ["M9", 15.556, 181.0],
    ["M9", 55.556, 169.0], ["M9", 55.556, 175.0], ["M9", 55.556, 181.0],
    ["M9", 95.556, 169.0], ["M9", 95.556, 175.0], ["M9", 95.556, 181.0],
    ["M9", 135.556, 169.0], ["M9", 135.556, 175.0], ["M9", 135.556, 181.0],
    ["M9", 175.556, 169.0], ["M9", 175.556, 175.0], ["M9", 175.556, 181.0],
    ["M9", 215.556, 169.0], ["M9", 215.556, 175.0], ["M9", 215.556, 181.0],
    ["M9", 255.556, 169.0], ["M9", 255.556, 175.0], ["M9", 255.556, 181.0],
    ["M9", 295.556, 169.0], ["M9", 295.556, 175.0], ["M9", 295.556, 181.0],
    ["M9", 335.556, 169.0], ["M9", 335.556, 175.0], ["M9", 335.556, 181.0],
    ["M9", 375.556, 169.0], ["M9", 375.556, 175.0], ["M9", 375.556, 181.0],
    ["M9", 415.556, 169.0], ["M9", 415.556, 175.0], ["M9", 415.556, 181.0],
    ["M9", 455.556, 169.0], ["M9", 455.556, 175.0], ["M9", 455.556, 181.0],
    ["M9", 495.556, 169.0], ["M9", 495.556, 175.0], ["M9", 495.556, 181.0],
    ["M9", 535.556, 169.0], ["M9", 535.556, 175.0], ["M9", 535.556, 181.0],
]
sources.VSS = [
    ["M9", 25.556, 29.0], ["M9", 25.556, 35.0], ["M9", 25.556, 41.0],
    ["M9", 65.556, 29.0], ["M9", 65.556, 35.0], ["M9", 65.556, 41.0],
    ["M9", 105.556, 29.0], ["M9", 105.556, 35.0], ["M9", 105.556, 41.0],
    ["M9", 145.556, 29.0], ["M9", 145.556, 35.0], ["M9", 145.556, 41.0],
    ["M9", 185.556, 29.0], ["M9", 185.556, 35.0], ["M9", 185.556, 41.0],
    ["M9", 225.556, 29.0], ["M9", 225.556, 35.0], ["M9", 225.556, 41.0],
    ["M9", 265.556, 29.0], ["M9", 265.556, 35.0], ["M9", 265.556, 41.0],
    ["M9", 305.556, 29.0], ["M9", 305.556, 35.0], ["M9", 305.556, 41.0],
    ["M9", 345.556, 29.0], ["M9", 345.556, 35.0], ["M9", 345.556, 41.0],
    ["M9", 385.556, 29.0], ["M9", 385.556, 35.0], ["M9", 385.556, 41.0],
    ["M9", 425.556, 29.0], ["M9", 425.556, 35.0], ["M9", 425.556, 41.0],
    ["M9", 465.556, 29.0], ["M9", 465.556, 35.0], ["M9", 465.556, 41.0],
    ["M9", 505.556, 29.0], ["M9", 505.556, 35.0], ["M9", 505.556, 41.0],
    ["M9", 545.556, 29.0], ["M9", 545.556, 35.0], ["M9", 545.556, 41.0],
    ["M9", 25.556, 69.0], ["M9", 25.556, 75.0], ["M9", 25.556, 81.0],
    ["M9", 65.556, 69.0], ["M9", 65.556, 75.0], ["M9", 65.556, 81.0],
    ["M9", 105.556, 69.0], ["M9", 105.556, 75.0], ["M9", 105.556, 81.0],
    ["M9", 145.556, 69.0], ["M9", 145.556, 75.0], ["M9", 145.556, 81.0],
    ["M9", 185.556, 69.0], ["M9", 185.556, 75.0], ["M9", 185.556, 81.0],
    ["M9", 225.556, 69.0], ["M9", 225.556, 75.0], ["M9", 225.556, 81.0],
    ["M9", 265.556, 69.0], ["M9", 265.556, 75.0], ["M9", 265.556, 81.0],
    ["M9", 305.556, 69.0], ["M9", 305.556, 75.0], ["M9", 305.556, 81.0],
    ["M9", 345.556, 69.0], ["M9", 345.556, 75.0], ["M9", 345.556, 81.0],
    ["M9", 385.556, 69.0], ["M9", 385.556, 75.0], ["M9", 385.556, 81.0],
    ["M9", 425.556, 69.0], ["M9", 425.556, 75.0], ["M9", 425.556, 81.0],
    ["M9", 465.556, 69.0], ["M9", 465.556, 75.0], ["M9", 465.556, 81.0],
    ["M9", 505.556, 69.0], ["M9", 505.556, 75.0], ["M9", 505.556, 81.0],
    ["M9", 545.556, 69.0], ["M9", 545.556, 75.0], ["M9", 545.556, 81.0],
    ["M9", 25.556, 109.0], ["M9", 25.556, 115.0], ["M9", 25.556, 121.0],
    ["M9", 65.556, 109.0], ["M9", 65.556, 115.0], ["M9", 65.556, 121.0],
    ["M9", 105.556, 109.0], ["M9", 105.556, 115.0], ["M9", 105.556, 121.0],
    ["M9", 145.556, 109.0], ["M9", 145.556, 115.0], ["M9", 145.556, 121.0],
    ["M9", 185.556, 109.0], ["M9", 185.556, 115.0], ["M9", 185.556, 121.0],
    ["M9", 225.556, 109.0], ["M9", 225.556, 115.0], ["M9", 225.556, 121.0],
    ["M9", 265.556, 109.0], ["M9", 265.556, 115.0], ["M9", 265.556, 121.0],
    ["M9", 305.556, 109.0], ["M9", 305.556, 115.0], ["M9", 305.556, 121.0],
    ["M9", 345.556, 109.0], ["M9", 345.556, 115.0], ["M9", 345.556, 121.0],
    ["M9", 385.556, 109.0], ["M9", 385.556, 115.0], ["M9", 385.556, 121.0],
    ["M9", 425.556, 109.0], ["M9", 425.556, 115.0], ["M9", 425.556, 121.0],
    ["M9", 465.556, 109.0], ["M9", 465.556, 115.0], ["M9", 465.556, 121.0],
    ["M9", 505.556, 109.0], ["M9", 505.556, 115.0], ["M9", 505.556, 121.0],
    ["M9", 545.556, 109.0], ["M9", 545.556, 115.0], ["M9", 545.556, 121.0],
    ["M9", 25.556, 149.0], ["M9", 25.556, 155.0], ["M9", 25.556, 161.0],
    ["M9", 65.556, 149.0], ["M9", 65.556, 155.0], ["M9", 65.556, 161.0],
    ["M9", 105.556, 149.0], ["M9", 105.556, 155.0], ["M9", 105.556, 161.0],
    ["M9", 145.556, 149.0], ["M9", 145.556, 155.0], ["M9", 145.556, 161.0],
    ["M9", 185.556, 149.0], ["M9", 185.556, 155.0], ["M9", 185.556, 161.0],
    ["M9", 225.556, 149.0], ["M9", 225.556, 155.0], ["M9", 225.556, 161.0],
    ["M9", 265.556, 149.0], ["M9", 265.556, 155.0], ["M9", 265.556, 161.0],
    ["M9", 305.556, 149.0], ["M9", 305.556, 155.0], ["M9", 305.556, 161.0],
    ["M9", 345.556, 149.0], ["M9", 345.556, 155.0], ["M9", 345.556, 161.0],
    ["M9", 385.556, 149.0], ["M9", 385.556, 155.0], ["M9", 385.556, 161.0],
    ["M9", 425.556, 149.0], ["M9", 425.556, 155.0], ["M9", 425.556, 161.0],
    ["M9", 465.556, 149.0], ["M9", 465.556, 155.0], ["M9", 465.556, 161.0],
    ["M9", 505.556, 149.0], ["M9", 505.556, 155.0], ["M9", 505.556, 161.0],
    ["M9", 545.556, 149.0], ["M9", 545.556, 155.0], ["M9", 545.556, 161.0],
]
