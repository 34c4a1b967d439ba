# ----------------------------------------------------------------
# eq_tile_eco.toml
# Sign-off configuration of the tile of release 1.1
# ----------------------------------------------------------------

# The 1.1 tile is the routed 1.0 tile with the phase loop ECO. Its
# sources are the patched copy, and its netlist is proved against a
# synthesis of the 1.1 RTL.
include = ["signoff/eq_tile.limits.toml", "signoff/eq_tile_shared.toml"]
design  = "build/eco/eq_tile.json"

[files]
synth = "build/eq_tile_eco/1_synth.v"
def   = "build/eq_tile_eco/6_final.def"
gds   = "build/eq_tile_eco/6_final.gds"

# ================================================================
# Frozen layout
# ================================================================

# Outline, pins and every placed cell of 1.0 stay. The ECO removes the
# 1.0 logic that computed the frequency's old rounding bit and its hold
# buffer, which nothing reads once the carry takes its place.
[frozen]
start  = "build/eq_tile/6_final.def"
keep   = ["pins", "pin_order", "outline", "placement"]
except = ["_27562_", "_35849_", "_35850_", "hold5798"]
reason = "the four cells behind 1.0's frequency rounding bit, which the frequency fraction's carry replaces, are removed as nothing reads them"

# ================================================================
# ECO targets
# ================================================================

# The change stays local: no 1.0 cell moves
[[goal]]
figure = "cells_moved"
max    = 0
