# ----------------------------------------------------------------
# handoff_clock.tcl
# Clock insertion of the macro and its tiles, flat
# ----------------------------------------------------------------

set corner $::env(CORNER)

source scripts/spef_names.tcl
source constraints/eq_top_reference.tcl
source constraints/eq_top_reference_corners.tcl

proc statistics {values} {
    set sorted [lsort -real $values]
    return [list [llength $values] [lindex $sorted 0] \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $sorted end]]
}

# ================================================================
# Report of all corners
# ================================================================

# The corner runs leave their rows, which this run gathers
if {$corner eq "ALL"} {
    set table {}
    set balance {}
    foreach file $::env(ROWS_FILES) {
        set channel [open $file]
        while {[gets $channel line] >= 0} {
            lappend table $line
            if {[lindex $line 1] eq "clk" && [lindex $line 2] eq "reference"} {
                lappend balance [lindex $line 0] [lindex $line 5]
            }
        }
        close $channel
    }
    if {[llength $balance] != 2 * [llength $::env(ROWS_FILES)]} {
        puts "handoff clock: FAIL, a corner has no clk reference row"
        exit 1
    }

    set channel [open $::env(REPORT) w]
    puts $channel "Clock latency of eq_top, ps"
    puts $channel ""
    puts $channel "Flat timing of the routed macro ($::env(NETLIST)) with every tile's routed"
    puts $channel "netlist and parasitics, under [file tail $::env(SDC)] without its port drivers, as the"
    puts $channel "Liberty views were written. Each figure is the rising-edge arrival at a"
    puts $channel "clock pin, midway between the early and late arrival, counted from the"
    puts $channel "macro's own clock pin. The source latency that the SDC gives aclk for the"
    puts $channel "chip's divider is left out."
    puts $channel ""
    puts $channel "Groups:"
    puts $channel "  registers       every flip-flop of the clock, the tiles' included"
    puts $channel "  tile pins       first clock cell behind each tile's clk pin"
    puts $channel "  left exchange   registers that launch xl_dout or capture xl_din"
    puts $channel "  right exchange  registers that launch xr_dout or capture xr_din"
    puts $channel "  reference       the register from which the clock's port budgets count"
    puts $channel ""
    puts $channel [format "%-6s %-5s %-15s %6s %8s %8s %8s %8s" corner clock group count min mean max spread]
    foreach line $table {
        lassign $line row_corner clock group count low mean high
        if {$count == 0} {
            puts $channel [format "%-6s %-5s %-15s %6d %8s %8s %8s %8s" $row_corner $clock $group 0 - - - -]
            continue
        }
        puts $channel [format "%-6s %-5s %-15s %6d %8.1f %8.1f %8.1f %8.1f" $row_corner $clock $group \
            $count $low $mean $high [expr {$high - $low}]]
    }
    puts $channel ""
    puts $channel "Insertion delay for balancing the copies"
    puts $channel ""
    puts $channel "The chip balances the four copies on the clk arrival at the clk reference"
    puts $channel "register of each corner, the register nearest the mean arrival over the"
    puts $channel "macro's own registers at that corner, because every clk port budget of"
    puts $channel "the macro counts from that pin:"
    foreach {row_corner value} $balance {
        puts $channel [format "  %-6s %s" $row_corner $::port_reference_pin(clk,$row_corner)]
    }
    puts $channel ""
    foreach {row_corner value} $balance {
        puts $channel [format "  %-6s %8.1f" $row_corner $value]
    }
    close $channel
    puts "handoff clock: $::env(REPORT)"
    exit 0
}

# ================================================================
# Flat macro
# ================================================================

set rows $::env(ROWS)
foreach lib $::env(LIBS) {
    read_liberty $lib
}

set netlist $::env(NETLIST)
set spef $::env(SPEF)
file mkdir [file dirname $rows]
set instances [shared_names $spef]
set copies {}
if {[dict size $instances]} {
    set copies [rename_instances $netlist $spef $instances [file rootname $rows]]
    lassign $copies netlist spef
}
read_verilog $::env(TILE_NETLIST)
read_verilog $netlist
link_design eq_top
read_spef $spef
set tiles [get_cells -filter "ref_name == eq_tile" *]
foreach tile $tiles {
    read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
}
foreach copy $copies {
    file delete $copy
}

# ================================================================
# Constraints
# ================================================================

# The views were written without port drivers, so their lines are
# dropped here, and the insertion counts from each clock's own pin.
set input [open $::env(SDC)]
set sdc [file rootname $rows]_clock.sdc
set output [open $sdc w]
while {[gets $input line] >= 0} {
    if {![string match set_driving_cell* $line]} {
        puts $output $line
    }
}
close $input
close $output
read_sdc $sdc
file delete $sdc
set_clock_latency -source 0 [all_clocks]

# ================================================================
# Arrivals
# ================================================================

proc arrival {pin} {
    return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
}

# Flip-flops only: the memories and clock gates are no sinks
proc registers {clock} {
    set pins [dict create]
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {![string match fake* $cell] && ![string match ICG* $cell]} {
            dict set pins [get_full_name $pin] $pin
        }
    }
    return $pins
}

# Registers among the cells of some pins
proc registers_of {pins registers} {
    set found [dict create]
    foreach pin $pins {
        set name [get_full_name [get_cells -of_objects $pin]]/CLK
        if {[dict exists $registers $name]} {
            dict set found $name [dict get $registers $name]
        }
    }
    return $found
}

set channel [open $rows.new w]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set registers [registers $name]
    if {![dict size $registers]} {
        puts "handoff clock: FAIL, $name reaches no register at $corner"
        exit 1
    }

    set tile_pins {}
    foreach tile $tiles {
        foreach pin [get_pins -of_objects [get_nets [get_full_name $tile]/clk]] {
            if {[get_property $pin direction] eq "input" && ![get_property $pin is_hierarchical]
                    && [string match [get_full_name $tile]/* [get_full_name $pin]]
                    && $name in [lmap other [get_property $pin clocks] {get_name $other}]} {
                lappend tile_pins $pin
            }
        }
    }

    set groups [list registers [dict values $registers] "tile pins" $tile_pins]
    foreach {side outputs inputs} {left {xl_dout[*]} {xl_din[*]} right {xr_dout[*]} {xr_din[*]}} {
        set starts [get_fanin -to [get_ports $outputs] -startpoints_only -flat]
        set ends [get_fanout -from [get_ports $inputs] -endpoints_only -flat]
        lappend groups "$side exchange" [dict values [registers_of [concat $starts $ends] $registers]]
    }
    lappend groups reference [get_pins $::port_reference_pin($name,$corner)]

    foreach {group pins} $groups {
        if {![llength $pins]} {
            if {$name eq "clk"} {
                puts "handoff clock: FAIL, no $group of clk at $corner"
                exit 1
            }
            puts $channel [list $corner $name $group 0 - - -]
            continue
        }
        lassign [statistics [lmap pin $pins {arrival $pin}]] count low mean high
        puts $channel [list $corner $name $group $count [format %.2f $low] [format %.2f $mean] [format %.2f $high]]
    }
}
close $channel
file rename -force $rows.new $rows
puts "handoff clock: $rows"
exit 0
