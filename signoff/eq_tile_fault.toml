# ----------------------------------------------------------------
# eq_tile_fault.toml
# The 1.0 tile's RTL under the settled phase error test
# ----------------------------------------------------------------

# Only the bench runs under this configuration: the 1.0 RTL with the
# release 1.1 test added, which must fail its settled phase error run.
include = ["signoff/eq_tile.limits.toml", "signoff/eq_tile_shared.toml"]
design  = "build/eco/fault_eq_tile.json"

[files]
synth = "build/eq_tile/1_synth.v"
def   = "build/eq_tile/6_final.def"
gds   = "build/eq_tile/6_final.gds"
