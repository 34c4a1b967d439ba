# ----------------------------------------------------------------
# handoff_sdc.tcl
# Stand-alone macro SDC from the project's own
# ----------------------------------------------------------------

set mode   $::env(MODE)
set corner $::env(CORNER)
set sdc    $::env(SDC)
set output $::env(OUTPUT)

# ================================================================
# Routed macro
# ================================================================

foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design eq_top

# ================================================================
# Project constraints as sign-off reads them
# ================================================================

# Port drivers stay in, as in the macro's own sign-off
unset -nocomplain ::env(NO_PORT_DRIVERS)
set ::clock_tree_built 1
set ::port_reference_corner $corner
read_sdc $sdc

set references {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    if {![info exists ::port_reference_pin($name,$corner)]} {
        puts "handoff sdc: FAIL, $sdc names no reference register for $name at $corner"
        exit 1
    }
    lappend references $name $::port_reference_pin($name,$corner)
}

file mkdir [file dirname $output]
set body $output.body
write_sdc -no_timestamp -digits 4 $body

# ================================================================
# Header and body
# ================================================================

set lines [list \
    "# ----------------------------------------------------------------" \
    "# [file tail $output]" \
    "# Stand-alone constraints of eq_top, mode $mode at $corner" \
    "# ----------------------------------------------------------------" \
    "#" \
    "# Written by OpenSTA's write_sdc after reading $sdc" \
    "# on the routed macro ($::env(NETLIST)), with the tiles and" \
    "# memories as their Liberty views and the clock tree built, so every" \
    "# clock is propagated. Times in ps, loads in fF." \
    "#" \
    "# The port budgets count from the clock pin of one reference register" \
    "# per clock, whose arrival lies nearest the mean clock arrival over the" \
    "# macro's registers at $corner. Each corner has a file of its own, since" \
    "# the register nearest the mean differs between corners. The registers" \
    "# at $corner are:" \
    "#"]
foreach {name pin} $references {
    lappend lines [format "#   %-5s %s" $name $pin]
}
lappend lines \
    "#" \
    "# Each input budget is set by one -min and one -max line with" \
    "# -add_delay. OpenSTA can crash after an input delay with a reference" \
    "# pin is replaced or unset, so a budget is changed by editing its line," \
    "# not by a second set_input_delay on the same port." \
    "#" \
    "# Every input is driven by BUFx4_ASAP7_75t_R and every output loaded as" \
    "# in the macro's own sign-off. The Liberty views were written without" \
    "# the drivers, so a chip that times the macro in place replaces the" \
    "# set_driving_cell and set_load lines with its own." \
    "#" \
    ""

set input [open $body]
set text [read $input]
close $input
file delete $body

set channel [open $output w]
puts $channel [join $lines \n]
puts -nonewline $channel $text
close $channel
puts "handoff sdc: $output from $sdc, [llength [all_inputs]] inputs, [llength [all_outputs]] outputs"
exit 0
