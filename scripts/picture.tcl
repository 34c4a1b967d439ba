# ----------------------------------------------------------------
# picture.tcl
# Picture of a layout from its DEF
# ----------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# The area is given, because a viewer that never opened has no window
# size to take it from.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]

# M1 and M2 carry the rails, which would cover the cells at this scale
save_image -area $area -resolution 0.1 \
    -display_option {Layers/M1 false} -display_option {Layers/M2 false} $::env(PICTURE)
