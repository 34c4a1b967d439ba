# ----------------------------------------------------------------
# eq_tile.toml
# Sign-off configuration of the equalizer tile
# ----------------------------------------------------------------

include = ["signoff/eq_tile.limits.toml", "signoff/eq_tile_shared.toml"]
design  = "designs/eq_tile.json"

[files]
synth = "build/eq_tile/1_synth.v"
def   = "build/eq_tile/6_final.def"
gds   = "build/eq_tile/6_final.gds"
