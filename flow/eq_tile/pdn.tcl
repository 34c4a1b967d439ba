# ----------------------------------------------------------------
# pdn.tcl
# Tile power grid with M5 straps as supply pins
# ----------------------------------------------------------------

source flow/eq_tile/setup.tcl

open_stage 2_1_floorplan
run_hook pdn

# ================================================================
# Supply nets
# ================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ================================================================
# Rails and straps
# ================================================================

# Straps alternate VDD and VSS at half the pitch. The first one sits
# half a step in from the core edge, so the outermost cells are as
# close to a strap as any.
set strap_offset [expr {$strap_pitch / 4 - $strap_width / 2}]

define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width \
    -pitch $strap_pitch -offset $strap_offset -snap_to_grid
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $strap_layer]
pdngen

save_stage 2_2_pdn
