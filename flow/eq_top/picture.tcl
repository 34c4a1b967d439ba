# ----------------------------------------------------------------
# picture.tcl
# Picture of the placed or routed macro from its DEF
# ----------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]

# The image is written without the GUI, which fails to save it here.
# The supply grid would cover everything at this scale. Of the routed
# macro only the clock nets are drawn, which shows the trunk, the
# H-tree and the register trees over the cells.
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
if {$::env(ROUTED)} {
    lappend options -display_option {Nets/Signal false}
}
save_image -area $area -width 1200 {*}$options $::env(PICTURE)
