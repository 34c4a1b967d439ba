# ----------------------------------------------------------------
# port_slack.tcl
# Setup and hold slack of every port of the routed macro
# ----------------------------------------------------------------

set table $::env(TABLE)

source scripts/spef_names.tcl

# ================================================================
# Routed macro
# ================================================================

foreach lib $::env(LIBS) {
    read_liberty $lib
}

set netlist $::env(NETLIST)
set spef $::env(SPEF)
file mkdir [file dirname $table]
set instances [shared_names $spef]
set copies {}
if {[dict size $instances]} {
    set copies [rename_instances $netlist $spef $instances [file rootname $table]]
    lassign $copies netlist spef
}
read_verilog $netlist
link_design eq_top
read_spef $spef
foreach copy $copies {
    file delete $copy
}

# ================================================================
# Constraints
# ================================================================

# The project's SDC reads the flow's variables, the stand-alone one
# none of them
unset -nocomplain ::env(NO_PORT_DRIVERS)
set ::clock_tree_built 1
set ::port_reference_corner $::env(CORNER)
read_sdc $::env(SDC)

# ================================================================
# Slack of each port
# ================================================================

# A port held by case analysis, or one that reaches no register, keeps
# an arrival without a required time, which the timer reads as a slack.
# Such a port reads INF, as does one that no check reaches.
proc untimed {port} {
    if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} {
        return 1
    }
    if {[get_property $port direction] eq "input"} {
        return [expr {![llength [get_fanout -from $port -endpoints_only -flat]]}]
    }
    return [expr {![llength [get_fanin -to $port -startpoints_only -flat]]}]
}

proc slack_text {value} {
    if {$value eq "" || $value eq "INF" || abs($value) > 1e20} {
        return INF
    }
    return [format %.4f $value]
}

set channel [open $table.new w]
puts $channel "# sdc $::env(SDC)"
puts $channel "# corner $::env(CORNER)"
set count 0
foreach port [concat [all_inputs] [all_outputs]] {
    set values {INF INF INF INF}
    if {![untimed $port]} {
        set values {}
        foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
            lappend values [slack_text [get_property $port $property]]
        }
    }
    puts $channel [format "%-24s %-6s %12s %12s %12s %12s" [get_full_name $port] \
        [get_property $port direction] {*}$values]
    incr count
}
close $channel
file rename -force $table.new $table
puts "port slack: $count ports at $::env(CORNER) under $::env(SDC)"
exit 0
