# ----------------------------------------------------------------
# eq_top.limits.toml
# Specification limits of the Sneezeweed-EQ macro
# ----------------------------------------------------------------

kind = "block"
kit  = "asap7"

# Twice the planned 20,000 cells of the control top
cells = 40000

# Top share of the 2.5% static drop per rail
[limits]
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# SRAM power estimates
[power.macro_mw]
fakeregfile_64x64 = 2.0
fakeram_256x64    = 2.5

# Functional clocks
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.714
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name           = ["aclk"]
modes          = ["func"]
period_ns      = 1.428
uncertainty_ns = [0.008, 0.020]

# Scan shift clocks
[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.020]

# Sample inputs
[[timing.port]]
name     = ["smp_*"]
modes    = ["func"]
input_ns = [0.0, 0.285]
driver   = "BUFx4_ASAP7_75t_R"

# Symbol outputs
[[timing.port]]
name      = ["sym_*"]
modes     = ["func"]
output_ns = [0.0, 0.320]
load_ff   = 10.0

# Neighbor exchange
# Outputs hold 60 ps past the mean clock arrival to cover the chip's
# skew between abutted copies.
[[timing.port]]
name      = ["xl_*", "xr_*"]
modes     = ["func"]
input_ns  = [0.0, 0.357]
output_ns = [-0.060, 0.357]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# AXI4-Lite, against aclk
[[timing.port]]
name      = ["s_axi_*"]
modes     = ["func"]
input_ns  = [0.0, 0.714]
output_ns = [0.0, 0.714]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

# Test ports in functional mode
[[timing.port]]
name      = ["scan_*", "test_mode"]
modes     = ["func"]
input_ns  = [0.0, 0.357]
output_ns = [0.0, 0.357]

# Other ports in functional mode
[[timing.port]]
name    = ["*"]
modes   = ["func"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Every port in scan shift
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

# Throughput of one symbol per tile per cycle
[[goal]]
figure = "bench_symbols_per_cycle"
min    = 16.0

# Outline at the frozen RTL: sixteen 60.48 um tiles at 68% starting
# utilization, 8.208 um channels, about 3:1 (549.504 x 188.190 um)
[[goal]]
figure = "die_area_um2"
max    = 103500.0
