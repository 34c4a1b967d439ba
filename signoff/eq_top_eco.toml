# ----------------------------------------------------------------
# eq_top_eco.toml
# Sign-off configuration of the macro of release 1.1
# ----------------------------------------------------------------

# The 1.1 macro is the 1.0 macro's layout with the edited tile in each
# of its sixteen places. Its top-level RTL, netlist and DEF are those of
# 1.0; the tile comes in by its 1.1 views and its own 1.1 run.
include = ["signoff/eq_top.limits.toml", "signoff/eq_top_shared.toml"]
design  = "build/eco/eq_top.json"

[files]
synth = "build/eq_top/1_synth.v"
def   = "build/eco/view/eq_top/6_final.def"
gds   = "build/eco/view/eq_top/6_final.gds"

# ================================================================
# Tile
# ================================================================

# Each tile counts in the macro's power and drop at the power that its
# own whole run, named by report, measured
[[macro]]
name   = "eq_tile"
lef    = "build/eq_tile_eco/views/eq_tile.lef"
gds    = "build/eq_tile_eco/views/eq_tile.gds"
lib    = { slow = "build/eq_tile_eco/views/eq_tile_SS.lib", typical = "build/eq_tile_eco/views/eq_tile_TT.lib", fast = "build/eq_tile_eco/views/eq_tile_FF.lib" }
report = "build/signoff_runs/eq_tile_eco_record/report.json"
