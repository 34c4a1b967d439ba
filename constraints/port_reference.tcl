# ----------------------------------------------------------------
# port_reference.tcl
# One reference register for the port budgets of each clock
# ----------------------------------------------------------------

# The port budgets count from the mean clock arrival at the level's
# registers ("Port timing" in the specification). Once the tree is
# built, the budgets of a clock count from the clock pin of the
# register whose arrival lies nearest that mean at the corner being
# timed, as the sign-off helper picks it. The helper picks anew in each
# session, and a session with two corners, a flat timing of both
# levels and sign-off each took another register, with another common
# clock path to the port's own register: one exchange output of the
# macro read 46 ps apart between them. With the registers named here,
# every timer counts from the same clock pin at a corner.
#
# <level>_reference.tcl names one register per clock and corner. It is
# written by scripts/port_reference.tcl from a routed layout, and the
# same script fails on a new layout where a named register lies more
# than a set limit from the mean, so that the names are renewed by a
# run. One set of constraints serves every corner of a session, so a
# session with several corners loaded (::port_reference_corner ALL)
# counts from the register whose largest offset from the corners' means
# is least. Sign-off names its corner in SIGNOFF_CORNER. A session that
# names no corner takes the helper's own choice.
#
# With ::port_reference_choose set, the helper's own choice is taken,
# which is how the script finds the registers.

# $(port_reference CLOCK): the words -clock CLOCK, and -reference_pin
# PIN once the clock tree is built
proc port_reference {clock} {
    if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
        return [list -clock $clock]
    }
    if {[info exists ::port_reference_choose] && $::port_reference_choose} {
        return [at_mean_arrival $clock]
    }
    if {[info exists ::port_reference_corner]} {
        set corner $::port_reference_corner
    } elseif {[info exists ::env(SIGNOFF_CORNER)]} {
        set corner $::env(SIGNOFF_CORNER)
    } else {
        return [at_mean_arrival $clock]
    }
    if {![info exists ::port_reference_pin($clock,$corner)]} {
        error "port_reference: no reference register is named for clock $clock at $corner"
    }
    set pins [get_pins $::port_reference_pin($clock,$corner)]
    if {[llength $pins] != 1} {
        error "port_reference: $::port_reference_pin($clock,$corner) matches [llength $pins] pins"
    }
    return [list -clock $clock -reference_pin $pins]
}
