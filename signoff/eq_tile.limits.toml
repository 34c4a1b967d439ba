# ----------------------------------------------------------------
# eq_tile.limits.toml
# Specification limits of one equalizer tile
# ----------------------------------------------------------------

kind = "block"
kit  = "asap7"

# Twice the planned 20,000 cells
cells = 40000

# Tile share of the 2.5% static drop per rail
[limits]
ir_drop_pct = 0.5

[routing]
top_layer        = "M5"
top_supply_layer = "M5"

# Functional clock
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.714
uncertainty_ns = [0.008, 0.020]

# Scan shift clocks
[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.020]

# Outline at the frozen RTL: 68% starting utilization (60.48 um square)
[[goal]]
figure = "die_area_um2"
max    = 3660.0
