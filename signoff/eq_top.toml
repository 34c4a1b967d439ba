# ----------------------------------------------------------------
# eq_top.toml
# Sign-off configuration of the Sneezeweed-EQ macro
# ----------------------------------------------------------------

include = ["signoff/eq_top.limits.toml", "signoff/eq_top_shared.toml"]
design  = "design.json"

[files]
synth = "build/eq_top/1_synth.v"
def   = "build/eq_top/6_final.def"
gds   = "build/eq_top/6_final.gds"

# ================================================================
# Tile
# ================================================================

# The tile's own whole run judges the tile; its report is found here
# Each tile counts in the macro's power and drop at the power that its
# own whole run, named by report, measured
[[macro]]
name   = "eq_tile"
lef    = "build/eq_tile/views/eq_tile.lef"
gds    = "build/eq_tile/views/eq_tile.gds"
lib    = { slow = "build/eq_tile/views/eq_tile_SS.lib", typical = "build/eq_tile/views/eq_tile_TT.lib", fast = "build/eq_tile/views/eq_tile_FF.lib" }
report = "build/signoff_runs/eq_tile_record/report.json"
