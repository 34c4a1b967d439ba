# ----------------------------------------------------------------
# check_scan_shift_netlist.tcl
# Verilog netlist of a placed DEF
# ----------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
if {[info exists ::env(MACRO_LEFS)]} {
    foreach lef $::env(MACRO_LEFS) {
        read_lef $lef
    }
}

read_def $::env(DEF)
write_verilog $::env(NETLIST)
