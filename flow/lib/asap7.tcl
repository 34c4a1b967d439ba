# ----------------------------------------------------------------
# asap7.tcl
# Kit settings shared by both levels
# ----------------------------------------------------------------

# ================================================================
# Rows and cells
# ================================================================

set site_name     asap7sc7p5t
set site_width    0.054
set row_height    0.270
set tap_master    TAPCELL_ASAP7_75t_R

# Supply of the typical corner
set supply_volts  0.70

set dont_use_cells $::env(DONT_USE_CELLS)

# Delay cells, held back until hold repair after the clock tree
set delay_cells {HB*_*}

# SLVT cells, capped at 28% of all cells in the finished block
set slvt_cells {*_ASAP7_75t_SL}

# Scan twins by base name. SDFH and SDFL have only QN, which matches
# the plain flops that synthesis is limited to.
set scan_twins {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
    DFFLQNx1 SDFLx1
    DFFLQNx2 SDFLx2
    DFFLQNx3 SDFLx3
}

# ================================================================
# Tracks
# ================================================================

proc make_kit_tracks {} {
    source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
}
