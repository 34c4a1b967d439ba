# ----------------------------------------------------------------
# port_reference.tcl
# One reference register for the port budgets of each clock
# ----------------------------------------------------------------

# The port budgets count from the mean clock arrival at the level's
# registers ("Port timing" in the specification). Once the tree is
# built, the budgets of a clock count from the clock pin of one
# register near that mean: the one whose arrival lies nearest the
# mean at every corner, SS, TT and FF together, on the routed level.
# The sign-off helper picks the register nearest the mean anew in
# each session, so that a session with one corner, one with two and
# a flat timing of both levels each took another register, with
# another common clock path to the port's own register: one exchange
# output of the macro read 16 ps apart between them. With the
# register named here, every timer counts from the same clock pin at
# every corner.
#
# The registers are named in <level>_reference.tcl, written by
# scripts/port_reference.tcl from a routed layout. The same script
# reads each new layout and fails when a named register has moved
# away from the mean, so that the name is renewed by a run.
#
# With ::port_reference_choose set, the helper's own choice is taken,
# which is how the script finds the register.

# $(port_reference CLOCK): the words -clock CLOCK, and -reference_pin
# PIN once the clock tree is built
proc port_reference {clock} {
    if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
        return [list -clock $clock]
    }
    if {[info exists ::port_reference_choose] && $::port_reference_choose} {
        return [at_mean_arrival $clock]
    }
    if {![info exists ::port_reference_pin($clock)]} {
        error "port_reference: no reference register is named for clock $clock"
    }
    set pins [get_pins $::port_reference_pin($clock)]
    if {[llength $pins] != 1} {
        error "port_reference: $::port_reference_pin($clock) matches [llength $pins] pins"
    }
    return [list -clock $clock -reference_pin $pins]
}
