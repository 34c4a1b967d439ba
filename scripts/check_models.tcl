# ----------------------------------------------------------------
# check_models.tcl
# Liberty view against routed timing on every port path
# ----------------------------------------------------------------

set design $::env(DESIGN)
set corner $::env(CORNER)
set side   $::env(SIDE)
set table  $::env(TABLE)

# Paths kept per port and query. A port's paths to output ports come
# first when they are worse, so the register paths need some room.
set path_count 50

set checks {setup hold out_max out_min comb_max comb_min}

source scripts/spef_names.tcl

# ================================================================
# Procedures
# ================================================================

proc is_port {pin} {
    return [expr {[string first / [get_full_name $pin]] < 0}]
}

proc is_constant {port} {
    return [expr {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}}]
}

proc clock_name {clock} {
    if {$clock eq "" || $clock eq "NULL"} {
        return none
    }
    return [get_name $clock]
}

proc port_names {} {
    set names {}
    foreach port [concat [all_inputs] [all_outputs]] {
        lappend names [get_full_name $port]
    }
    return $names
}

# Both sides read the SDC while the clocks are still ideal, so that
# its port budgets count from the clock edge at the pin, and then
# propagate the clocks. The mean register arrival that the SDC takes
# otherwise exists only in the routed design, and would shift every
# budget of the view by the insertion delay.
proc read_constraints {} {
    set ::clock_tree_built 0
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]

    # An asynchronous reset pin is bounded by a maximum delay that
    # leaves out clock latency, which no view can hold, since its arcs
    # count from the clock pin. Such pins are compared on their plain
    # setup arcs.
    if {[info exists ::env(RESET_PORTS)] && [llength $::env(RESET_PORTS)]} {
        unset_path_exceptions -setup -from [get_ports $::env(RESET_PORTS)]
    }
}

# Keeps the lower slack of two paths of the same arc
proc keep {arcs_name key slack} {
    upvar $arcs_name arcs
    if {![dict exists $arcs $key] || $slack < [dict get $arcs $key]} {
        dict set arcs $key $slack
    }
}

# Worst slack at a port for each clock and transition, from the one
# timing update of the whole design. The clock is that of the port's
# own budget for an input and the launching one for an output.
proc port_arcs {arcs_name port max_check min_check} {
    upvar $arcs_name arcs
    set name [get_full_name $port]

    # The slack queries have the required times found at the port
    get_property $port slack_max
    get_property $port slack_min

    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    foreach {side check} [list max $max_check min $min_check] {
        foreach transition {rise fall} {
            set paths [$vertex path_iterator $transition $side]
            while {[$paths has_next]} {
                set path [$paths next]
                set slack [sta::time_sta_ui [$path slack]]
                if {abs($slack) > 1e6 || ![regexp {^\S+ \S+ \S+ (\S+) [v^]} [$path tag] -> clock]} {
                    continue
                }
                keep arcs [list $check $name $clock $transition] $slack
            }
            $paths finish
        }
    }
}

# Worst paths of one port, each search filtered to it. Only ports with
# a comb path to an output need them, to keep that path apart from the
# port's register paths.
proc filtered_arcs {arcs_name port} {
    global path_count
    upvar $arcs_name arcs
    set name [get_full_name $port]
    if {[get_property $port direction] eq "input"} {
        foreach {delay check through} {max setup comb_max min hold comb_min} {
            foreach transition {rise fall} {
                foreach path [find_timing_paths -${transition}_from $port -path_delay $delay \
                        -group_path_count $path_count -endpoint_path_count 1] {
                    set end [get_property $path endpoint]
                    set slack [get_property $path slack]
                    if {[is_port $end]} {
                        keep arcs [list $through [get_full_name $end] $name $transition] $slack
                    } else {
                        set clock [clock_name [get_property $path startpoint_clock]]
                        keep arcs [list $check $name $clock $transition] $slack
                    }
                }
            }
        }
        return
    }
    foreach {delay check} {max out_max min out_min} {
        foreach transition {rise fall} {
            foreach path [find_timing_paths -${transition}_to $port -path_delay $delay \
                    -group_path_count $path_count -endpoint_path_count $path_count \
                    -unique_paths_to_endpoint] {
                if {![is_port [get_property $path startpoint]]} {
                    set clock [clock_name [get_property $path startpoint_clock]]
                    keep arcs [list $check $name $clock $transition] [get_property $path slack]
                }
            }
        }
    }
}

# Worst slack of every port path of the linked design, keyed by check,
# port, reference (a clock, or the input port of a comb path) and the
# transition at the port
proc measure_arcs {} {
    set arcs [dict create]

    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }

    # A port held by case analysis, or one that reaches no register,
    # keeps an arrival without a required time, which reads as a slack
    set inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni $clock_ports && ![is_constant $port]
                && [llength [get_fanout -from $port -endpoints_only -flat]]} {
            lappend inputs $port
        }
    }
    set outputs {}
    foreach port [all_outputs] {
        if {![is_constant $port] && [llength [get_fanin -to $port -startpoints_only -flat]]} {
            lappend outputs $port
        }
    }

    # Ports on comb paths from an input to an output
    set comb_ports {}
    foreach path [find_timing_paths -from $inputs -to $outputs -path_delay min_max \
            -group_path_count 100000 -endpoint_path_count 100000 -unique_paths_to_endpoint] {
        lappend comb_ports [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]]
    }

    foreach port $inputs {
        if {[get_full_name $port] in $comb_ports} {
            filtered_arcs arcs $port
        } else {
            port_arcs arcs $port setup hold
        }
    }
    foreach port $outputs {
        if {[get_full_name $port] in $comb_ports} {
            filtered_arcs arcs $port
        } else {
            port_arcs arcs $port out_max out_min
        }
    }
    return $arcs
}

proc print_rows {channel title rows} {
    puts $channel ""
    puts $channel $title
    if {![llength $rows]} {
        puts $channel "  none"
        return
    }
    puts $channel [format "%-9s %-24s %-24s %-4s %10s %10s %10s" \
        check port reference edge routed view difference]
    foreach row $rows {
        puts $channel [format "%-9s %-24s %-24s %-4s %10.2f %10.2f %10.2f" {*}[lrange $row 0 6]]
    }
}

# ================================================================
# Libraries of the corner
# ================================================================

foreach lib $::env(LIBS) {
    read_liberty $lib
}

# ================================================================
# Routed design
# ================================================================

if {$side eq "routed"} {
    set netlists $::env(NETLISTS)
    set spef $::env(SPEF)

    # The timer reads a parasitic node net:n as a pin of the instance
    # of that name, where there is one, and drops the node. The top's
    # clock nets bear the names of their buffers, so those buffers are
    # renamed in copies of the level's netlist and parasitics.
    file mkdir [file dirname $table]
    set instances [shared_names $spef]
    set copies {}
    if {[dict size $instances]} {
        set netlist [lindex $netlists end]
        set copies [rename_instances $netlist $spef $instances [file rootname $table]]
        lset netlists end [lindex $copies 0]
        set spef [lindex $copies 1]
    }

    foreach netlist $netlists {
        read_verilog $netlist
    }
    link_design $design

    # The level's own parasitics, then a hardened block's own under
    # every instance of it
    read_spef $spef
    set block_spefs {}
    if {[info exists ::env(BLOCK_SPEFS)]} {
        set block_spefs $::env(BLOCK_SPEFS)
    }
    foreach entry $block_spefs {
        lassign [split $entry =] block block_spef
        foreach instance [get_cells -hierarchical -filter "ref_name == $block"] {
            read_spef -path [get_full_name $instance] $block_spef
        }
    }

    foreach copy $copies {
        file delete $copy
    }

    read_constraints
    set arcs [measure_arcs]

    set channel [open $table.new w]
    puts $channel "# routed $::env(NETLISTS) $::env(SPEF) $block_spefs"
    puts $channel "# renamed [dict size $instances] instances named like a net"
    puts $channel "# ports [port_names]"
    dict for {key slack} $arcs {
        puts $channel [format "%-9s %-24s %-24s %-4s %12.3f" {*}$key $slack]
    }
    close $channel
    file rename -force $table.new $table
    exit 0
}

# ================================================================
# View in a wrapper
# ================================================================

# The wrapper has the design's own port names, so that the SDC applies
# unchanged. The reader joins the view's bit pins into buses, which
# the wrapper connects whole.
if {[llength [get_lib_cells -quiet */$design]] != 1} {
    puts "model comparison: FAIL, no single cell $design in the libraries"
    exit 1
}

set directions [dict create]
set widths [dict create]
set bits {}
foreach pin [get_lib_pins */$design/*] {
    set name [get_name $pin]
    if {[regexp {^(.+)\[(\d+)\]$} $name -> bus bit]} {
        lappend bits $name
        dict set directions $bus [get_property $pin direction]
        if {![dict exists $widths $bus] || [dict get $widths $bus] <= $bit} {
            dict set widths $bus [expr {$bit + 1}]
        }
    } elseif {![dict exists $directions $name]} {
        dict set directions $name [get_property $pin direction]
    }
}

set wrapper $::env(WRAPPER)
file mkdir [file dirname $wrapper]
set channel [open $wrapper w]
puts $channel "module ${design}_view ([join [dict keys $directions] {, }]);"
set connections {}
dict for {name direction} $directions {
    set range ""
    if {[dict exists $widths $name]} {
        set range "\[[expr {[dict get $widths $name] - 1}]:0\] "
    }
    puts $channel "  $direction $range$name;"
    lappend connections ".$name\($name\)"
}
puts $channel "  $design u_view ([join $connections {, }]);"
puts $channel "endmodule"
close $channel

read_verilog $wrapper
link_design ${design}_view

foreach name $bits {
    set net [get_nets -quiet -of_objects [get_pins -quiet u_view/$name]]
    if {[llength $net] != 1 || [get_full_name $net] ne $name} {
        puts "model comparison: FAIL, view pin $name is not on the wrapper port of its name"
        exit 1
    }
}

read_constraints
set model [measure_arcs]
set model_ports [port_names]

# ================================================================
# Comparison
# ================================================================

if {![file exists $table]} {
    puts "model comparison: FAIL, no routed timing in $table"
    exit 1
}
set routed [dict create]
set routed_files {}
set routed_ports {}
set renamed 0
set channel [open $table]
while {[gets $channel line] >= 0} {
    if {[regexp {^# routed (.*)$} $line -> routed_files]} {
        continue
    }
    if {[regexp {^# ports (.*)$} $line -> routed_ports]} {
        continue
    }
    if {[regexp {^# renamed (\d+)} $line -> renamed]} {
        continue
    }
    if {[string match #* $line]} {
        continue
    }
    lassign $line check port reference transition slack
    dict set routed [list $check $port $reference $transition] $slack
}
close $channel

set limit $::env(LIMIT)
foreach check $checks {
    set count($check) 0
    set worst($check) 0.0
    set failing($check) 0
}
set rows {}
set unmatched {}
set timed_ports {}
foreach key [lsort -unique [concat [dict keys $routed] [dict keys $model]]] {
    lassign $key check port reference transition
    lappend timed_ports $port
    if {$check in {comb_max comb_min}} {
        lappend timed_ports $reference
    }
    if {![dict exists $routed $key] || ![dict exists $model $key]} {
        lappend unmatched [list {*}$key [expr {[dict exists $routed $key] ? "routed design" : "view"}]]
        continue
    }
    set routed_slack [dict get $routed $key]
    set model_slack [dict get $model $key]
    set difference [expr {$model_slack - $routed_slack}]
    incr count($check)
    if {abs($difference) > abs($worst($check))} {
        set worst($check) $difference
    }
    if {abs($difference) > $limit} {
        incr failing($check)
    }
    lappend rows [list {*}$key $routed_slack $model_slack $difference [expr {abs($difference)}]]
}
set rows [lsort -real -decreasing -index 7 $rows]

# Ports on one side only, and ports that no arc reaches
set lonely_ports {}
foreach port [lsort -unique [concat $routed_ports $model_ports]] {
    if {$port ni $routed_ports || $port ni $model_ports} {
        lappend lonely_ports $port
    }
}
set untimed {}
foreach port $routed_ports {
    if {$port ni $timed_ports && $port ni $lonely_ports} {
        lappend untimed $port
    }
}

set total 0
set total_failing 0
set total_worst 0.0
foreach check $checks {
    incr total $count($check)
    incr total_failing $failing($check)
    if {abs($worst($check)) > abs($total_worst)} {
        set total_worst $worst($check)
    }
}

# ================================================================
# Report
# ================================================================

set report $::env(REPORT)
file mkdir [file dirname $report]
set channel [open $report w]
puts $channel "Model comparison of $design at $corner, ps"
puts $channel ""
puts $channel [format "%-8s %s" view $::env(VIEW)]
puts $channel [format "%-8s %s" routed $routed_files]
puts $channel [format "%-8s %s" sdc $::env(SDC)]
if {$renamed} {
    puts $channel [format "%-8s %s instances renamed apart from nets of their name" "" $renamed]
}
foreach file $routed_files {
    if {[file exists $file] && [file mtime $file] > [file mtime $::env(VIEW)]} {
        puts $channel [format "%-8s the view is older than %s" note $file]
    }
}
puts $channel [format "%-8s %.1f" limit $limit]
puts $channel ""
puts $channel "Each arc is the worst slack of one port path, timed through the routed"
puts $channel "design and through the view under the same constraints. The difference"
puts $channel "is the view's slack less the routed one, so a positive one is optimistic."
puts $channel ""
puts $channel [format "%-10s %8s %12s %8s" check arcs worst failing]
foreach check $checks {
    puts $channel [format "%-10s %8d %12.2f %8d" $check $count($check) $worst($check) $failing($check)]
}
puts $channel [format "%-10s %8d %12.2f %8d" all $total $total_worst $total_failing]
puts $channel [format "%-10s %8d" unmatched [llength $unmatched]]
puts $channel [format "%-10s %8d" "one side" [llength $lonely_ports]]
puts $channel [format "%-10s %8d" untimed [llength $untimed]]

set beyond {}
foreach row $rows {
    if {[lindex $row 7] > $limit} {
        lappend beyond $row
    }
}
print_rows $channel "Arcs beyond the limit" $beyond
print_rows $channel "Largest differences" [lrange $rows 0 19]

puts $channel ""
puts $channel "Arcs on one side only"
if {![llength $unmatched]} {
    puts $channel "  none"
}
foreach entry $unmatched {
    puts $channel [format "  %-9s %-24s %-24s %-4s only in the %s" {*}$entry]
}
foreach {title ports} [list "Ports on one side only" $lonely_ports \
        "Ports without a timed path on either side" $untimed] {
    puts $channel ""
    puts $channel $title
    puts $channel "  [expr {[llength $ports] ? [join $ports { }] : "none"}]"
}

set failures [expr {$total_failing + [llength $unmatched] + [llength $lonely_ports]}]
if {$total == 0} {
    set verdict "model comparison: FAIL, $design $corner: no arc was compared"
} elseif {$failures} {
    set verdict [format "model comparison: FAIL, %s %s: %d of %d arcs beyond %.1f ps (worst %.2f ps), %d unmatched, %d ports on one side" \
        $design $corner $total_failing $total $limit $total_worst [llength $unmatched] [llength $lonely_ports]]
} else {
    set verdict [format "model comparison: PASS, %s %s: %d arcs within %.1f ps (worst %.2f ps)" \
        $design $corner $total $limit $total_worst]
}
puts $channel ""
puts $channel $verdict
close $channel
puts $verdict
exit [expr {$total == 0 || $failures ? 1 : 0}]
