# ----------------------------------------------------------------
# eq_tile_fault.toml
# Earlier tile RTL under the settled phase error tests
# ----------------------------------------------------------------

# Only the bench runs under this configuration. The design is the 1.0
# RTL with the cfo test (fault_eq_tile), or the 1.1 RTL with the tests
# at the lowest and highest mu_freq (fault_1_1_eq_tile), and each must
# fail its settled phase error runs.
include = ["signoff/eq_tile.limits.toml", "signoff/eq_tile_shared.toml"]
design  = "build/eco/$fault.json"

[vars]
fault = "fault_eq_tile"

[files]
synth = "build/eq_tile/1_synth.v"
def   = "build/eq_tile/6_final.def"
gds   = "build/eq_tile/6_final.gds"
