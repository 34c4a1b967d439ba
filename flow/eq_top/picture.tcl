# ----------------------------------------------------------------
# picture.tcl
# Picture of the placed macro from its DEF
# ----------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# The image is written without the GUI, which fails to save it here,
# at a fixed width that keeps the whole macro readable
save_image -width 2400 -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} $::env(PICTURE)
