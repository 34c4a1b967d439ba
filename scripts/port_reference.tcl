# ----------------------------------------------------------------
# port_reference.tcl
# Finds or checks the reference registers of the port budgets
# ----------------------------------------------------------------

# Reads the routed level with its parasitics at SS, TT and FF in one
# session, hardened blocks and memories by their Liberty views, as
# sign-off reads them, and the level's functional SDC with the clock
# tree built.
#
# ACTION=write takes, for each clock and corner, the register whose
# clock arrival lies nearest that corner's mean arrival, as the sign-off
# helper picks it in a session of that corner alone, and writes
# REFERENCE_CORNERS. With WRITE_ALL it also writes REFERENCE, the
# register whose largest offset from the corners' means is least, from
# which the layout stages count. ACTION=check fails when a register
# named in REFERENCE_CORNERS is missing, or lies more than LIMIT ps
# further from the mean at its corner than the nearest register does.
#
# SPEF_<corner>, where given, are sign-off's own parasitics of the
# layout, whose clock arrivals differ from the flow's by 1 to 2 ps.

set design    $::env(DESIGN)
set action    $::env(ACTION)
set reference $::env(REFERENCE)
set limit     $::env(LIMIT)
set corners   {SS TT FF}

define_corners {*}$corners
foreach corner $corners {
    foreach lib [concat $::env(LIBS_$corner) $::env(VIEWS_$corner)] {
        read_liberty -corner $corner $lib
    }
}

# Netlist and parasitics
source scripts/spef_names.tcl
set netlists $::env(NETLISTS)
set spef $::env(SPEF)
set instances [shared_names $spef]
set copies {}
if {[dict size $instances]} {
    file mkdir $::env(WORK)
    set copies [rename_instances [lindex $netlists end] $spef $instances [file join $::env(WORK) $design]]
    lset netlists end [lindex $copies 0]
    set spef [lindex $copies 1]
}
foreach netlist $netlists {
    read_verilog $netlist
}
link_design $design
foreach corner $corners {
    if {[info exists ::env(SPEF_$corner)] && $::env(SPEF_$corner) ne ""} {
        set corner_copies {}
        set corner_spef $::env(SPEF_$corner)
        set corner_instances [shared_names $corner_spef]
        if {[dict size $corner_instances]} {
            set corner_copies [rename_instances [lindex $::env(NETLISTS) end] $corner_spef $corner_instances \
                [file join $::env(WORK) ${design}_$corner]]
            set corner_spef [lindex $corner_copies 1]
        }
        read_spef -corner $corner $corner_spef
        foreach copy $corner_copies {
            file delete $copy
        }
    } else {
        read_spef -corner $corner $spef
    }
}
foreach copy $copies {
    file delete $copy
}

set ::clock_tree_built 1
set ::port_reference_choose 1
read_sdc $::env(SDC)
if {$action eq "check"} {
    source $reference
    source $::env(REFERENCE_CORNERS)
}

# Registers of each clock. Memories and hardened blocks are no sinks
# of the tree, as sign-off reads them by their LEF.
set blocks {}
foreach name $::env(BLOCKS) {
    lappend blocks $name
}
set latencies [::clock_arrival::latencies $blocks]

set failed 0
set lines {}
set all_lines {}
foreach clock [all_clocks] {
    set clock [get_name $clock]
    if {![dict exists $latencies $clock]} {
        puts "port reference: FAIL, clock $clock reaches no register"
        set failed 1
        continue
    }
    set pins [dict get $latencies $clock]
    set sums [dict create]
    dict for {pin corner_times} $pins {
        dict for {key time} $corner_times {
            dict lappend sums $key $time
        }
    }
    set means [dict map {key values} $sums {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]

    # Rising arrival of each register at each corner
    set arrivals [dict create]
    dict for {pin -} $pins {
        set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {[dict exists $rising $clock]} {
            dict set arrivals [get_full_name $pin] [dict get $rising $clock]
        }
    }

    foreach corner $corners {
        set key [lindex [lsearch -inline -all -glob [dict keys $means] $corner] 0]
        if {$key eq ""} {
            set key [lindex [dict keys $means] [lsearch $corners $corner]]
        }
        set mean [dict get $means $key]
        set ranked {}
        dict for {label times} $arrivals {
            lappend ranked [list [expr {abs([dict get $times $key] - $mean)}] $label]
        }
        set sorted [lsort -real -index 0 [lsort -index 1 $ranked]]
        set nearest [lindex $sorted 0 1]
        set farthest [lindex $sorted end]
        set label $nearest
        if {$action eq "check"} {
            if {![info exists ::port_reference_pin($clock,$corner)]} {
                puts "port reference: FAIL, no register named for $clock at $corner"
                set failed 1
                continue
            }
            set label $::port_reference_pin($clock,$corner)
        }
        if {![dict exists $arrivals $label]} {
            puts "port reference: FAIL, $label is no rising register of clock $clock"
            set failed 1
            continue
        }
        set offset [sta::time_sta_ui [expr {[dict get $arrivals $label $key] - $mean}]]
        set best [sta::time_sta_ui [expr {[dict get $arrivals $nearest $key] - $mean}]]
        puts [format "port reference: %-4s %-3s %s mean %.1f ps, offset %+.2f ps, nearest of %d registers %+.2f ps" \
            $clock $corner $label [sta::time_sta_ui $mean] $offset [dict size $arrivals] $best]
        puts [format "port reference: %-4s %-3s farthest %s, %.2f ps" $clock $corner [lindex $farthest 1] \
            [sta::time_sta_ui [lindex $farthest 0]]]
        if {abs($offset) - abs($best) > $limit} {
            puts [format "port reference: FAIL, %s lies %.2f ps from the mean of %s at %s, %.2f ps beyond the nearest register" \
                $label $offset $clock $corner [expr {abs($offset) - abs($best)}]]
            set failed 1
        }
        lappend lines [format "# %s at %s: mean %.1f ps, offset %+.2f ps" $clock $corner \
            [sta::time_sta_ui $mean] $offset]
        lappend lines "set ::port_reference_pin($clock,$corner) {$label}"
    }

    # One register for sessions with several corners loaded: the one
    # whose largest offset over the corners is least
    set keys {}
    foreach corner $corners {
        set key [lindex [lsearch -inline -all -glob [dict keys $means] $corner] 0]
        lappend keys [expr {$key eq "" ? [lindex [dict keys $means] [lsearch $corners $corner]] : $key}]
    }
    set ranked {}
    dict for {label times} $arrivals {
        set worst 0.0
        foreach key $keys {
            set worst [expr {max($worst, abs([dict get $times $key] - [dict get $means $key]))}]
        }
        lappend ranked [list $worst $label]
    }
    set nearest [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0]
    set label [lindex $nearest 1]
    if {$action eq "check" || !([info exists ::env(WRITE_ALL)] && $::env(WRITE_ALL))} {
        if {![info exists ::port_reference_pin($clock,ALL)]} {
            puts "port reference: FAIL, no register named for $clock with several corners"
            set failed 1
            continue
        }
        set label $::port_reference_pin($clock,ALL)
        if {![dict exists $arrivals $label]} {
            puts "port reference: FAIL, $label is no rising register of clock $clock"
            set failed 1
            continue
        }
    }
    set offsets {}
    set worst 0.0
    foreach corner $corners key $keys {
        set offset [sta::time_sta_ui [expr {[dict get $arrivals $label $key] - [dict get $means $key]}]]
        lappend offsets [format "%s %+.2f ps" $corner $offset]
        set worst [expr {max($worst, abs($offset))}]
    }
    set best [sta::time_sta_ui [lindex $nearest 0]]
    puts [format "port reference: %-4s ALL %s offsets %s, least largest offset %.2f ps" \
        $clock $label [join $offsets {, }] $best]
    lappend all_lines [format "# %s with several corners: offsets %s" $clock [join $offsets {, }]]
    lappend all_lines "set ::port_reference_pin($clock,ALL) {$label}"
}

if {$failed} {
    exit 1
}
if {$action eq "write"} {
    set files [list $::env(REFERENCE_CORNERS) $lines]
    if {[info exists ::env(WRITE_ALL)] && $::env(WRITE_ALL)} {
        lappend files $reference $all_lines
    }
    foreach {file body} $files {
        set channel [open $file.new w]
        puts $channel "# Generated by scripts/port_reference.tcl (make port-reference) from $::env(SOURCE); do not edit."
        if {$file eq $reference} {
            puts $channel "# Reference register of each clock's port budgets in the layout stages"
            puts $channel "# of $design: the register whose largest offset from the mean clock"
            puts $channel "# arrival at SS, TT and FF is least."
        } else {
            puts $channel "# Reference register of each clock's port budgets at each corner of"
            puts $channel "# $design: the register whose clock arrival lies nearest the corner's"
            puts $channel "# mean arrival, with the mean and its offset from it."
        }
        foreach line $body {
            puts $channel $line
        }
        close $channel
        file rename -force $file.new $file
        puts "port reference: wrote $file"
    }
} else {
    puts "port reference: PASS, every named register within $limit ps of the nearest to its clock's mean"
}
exit 0
