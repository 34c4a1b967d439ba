# ----------------------------------------------------------------
# eq_tile_shared.toml
# Modes, port budgets and scan of every tile run
# ----------------------------------------------------------------

# ================================================================
# Modes
# ================================================================

[[mode]]
name = "func"
sdc  = ["constraints/eq_tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/eq_tile_shift.sdc"]

# ================================================================
# Port budgets, from the macro's budgets and floorplan
# ================================================================

# Samples, settings, tap access, reset and results, half a period on
# each side of the tile edge
[[timing.port]]
name      = ["smp_*", "cfg_*", "tap_*", "rst_n", "sym_*", "evt_*"]
modes     = ["func"]
input_ns  = [0.0, 0.357]
output_ns = [0.0, 0.357]

# Exchange, the macro's 357 ps less 7 ps of the top's wire, with the
# macro's 60 ps output hold
[[timing.port]]
name      = ["xl_*", "xr_*"]
modes     = ["func"]
input_ns  = [0.0, 0.364]
output_ns = [-0.060, 0.364]
load_ff   = 5.0

# Test ports in functional mode
[[timing.port]]
name      = ["scan_*", "test_mode"]
modes     = ["func"]
input_ns  = [0.0, 0.357]
output_ns = [0.0, 0.357]

[[timing.port]]
name    = ["*"]
modes   = ["func"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

# ================================================================
# Scan
# ================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the layout flow swaps every flop for its scan twin and stitches the chains"
