# ----------------------------------------------------------------
# clock_report.tcl
# Macro clock insertion and skew at one corner
# ----------------------------------------------------------------

source flow/eq_top/setup.tcl

set corner $::env(CORNER)
set name [string tolower $corner]
set prefix $::env(PREFIX)

# ================================================================
# Hand-off table of all corners
# ================================================================

# The corner runs leave one row each, which this run gathers
if {$corner eq "ALL"} {
    set channel [open [report_file ${prefix}_clock_latency.txt] w]
    puts $channel "Clock latency of eq_top from its clock pins, ps, rising edges"
    puts $channel ""
    puts $channel [format "%-6s %-18s %8s %8s %8s %8s" corner group min mean max skew]
    foreach corner_name [string tolower $report_corners] {
        set rows [open [report_file ${prefix}_clock_$corner_name.rows]]
        puts -nonewline $channel [read $rows]
        close $rows
    }
    close $channel
    exit
}

open_stage $::env(STAGE) $corner
set ::port_reference_corner $corner
set ::clock_tree_built 1
set wires [expr {$::env(ROUTED) ? "routed" : "placement"}]
top_wires $wires
read_sdc $func_sdc
top_wires $wires

set tile_lib [lsearch -inline -glob $::env(LIBS_$corner) */eq_tile_$corner.lib]

proc statistics {values} {
    set sorted [lsort -real $values]
    return [list [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $sorted end]]
}

# ================================================================
# Arrivals
# ================================================================

set trunk [top_clock_arrival [get_pins clock_htree_0_7/A]]

# Tile pins, and the tiles' registers from each pin and the tile's
# own clock tree path
set tile_pin [dict create]
set tile_early [dict create]
set tile_late [dict create]
foreach inst [dict values [top_tiles]] {
    set tile [$inst getName]
    set pin [get_pins $tile/clk]
    set arrival [top_clock_arrival $pin]
    set slew [get_property $pin slew_max]
    dict set tile_pin $tile $arrival
    dict set tile_early $tile [expr {$arrival + [top_block_tree_latency $tile_lib clk min $slew]}]
    dict set tile_late $tile [expr {$arrival + [top_block_tree_latency $tile_lib clk max $slew]}]
}

# The top's own registers, with aclk taken from its own pin
set aclk_source [top_clock_arrival [get_pins clock_aclk_root/A]]
set top_clk {}
foreach inst [top_port_registers_by_tree clock_trunk_root] {
    lappend top_clk [top_clock_arrival [get_pins [$inst getName]/CLK]]
}
set top_aclk {}
foreach inst [top_port_registers_by_tree clock_aclk_root] {
    lappend top_aclk [expr {[top_clock_arrival [get_pins [$inst getName]/CLK]] - $aclk_source}]
}

set srams [dict create]
foreach master {fakeregfile_64x64 fakeram_256x64} {
    foreach inst [top_masters_instances $master] {
        foreach pin_name {wclk rclk clk} {
            set pin [get_pins -quiet [$inst getName]/$pin_name]
            if {[llength $pin]} {
                dict set srams [get_full_name $pin] [top_clock_arrival $pin]
            }
        }
    }
}

# ================================================================
# Report
# ================================================================

lassign [statistics [dict values $tile_pin]] pin_min pin_mean pin_max
lassign [statistics [dict values $tile_early]] inside_min
lassign [statistics [dict values $tile_late]] - - inside_max
lassign [statistics [concat [dict values $tile_early] [dict values $tile_late]]] - tile_mean
lassign [statistics $top_clk] top_min top_mean top_max
lassign [statistics $top_aclk] aclk_min aclk_mean aclk_max
set all_min [expr {min($top_min, $inside_min)}]
set all_max [expr {max($top_max, $inside_max)}]

set channel [open [report_file ${prefix}_clock_$name.txt] w]
puts $channel "Clock of eq_top at $corner, stage $::env(STAGE), ps"
puts $channel ""
puts $channel "Insertion by segment, clk pin to the tiles' registers"
puts $channel [format "  %-34s %8.1f" "trunk, pin to centre node" $trunk]
puts $channel [format "  %-34s %8.1f  (%.1f to %.1f)" "H-tree, centre node to tile pins" \
    [expr {$pin_mean - $trunk}] [expr {$pin_min - $trunk}] [expr {$pin_max - $trunk}]]
puts $channel [format "  %-34s %8.1f  (%.1f to %.1f)" "tile, pin to registers" \
    [expr {$tile_mean - $pin_mean}] [expr {$inside_min - $pin_min}] [expr {$inside_max - $pin_max}]]
puts $channel [format "  %-34s %8.1f" "largest insertion" $all_max]
puts $channel [format "  %-34s %8.1f" "limit" $insertion_limit]
puts $channel ""
puts $channel "Registers of clk"
puts $channel [format "  %-34s %8.1f %8.1f %8.1f" "top registers min mean max" $top_min $top_mean $top_max]
puts $channel [format "  %-34s %8.1f %8.1f %8.1f" "tile registers min mean max" $inside_min $tile_mean $inside_max]
puts $channel [format "  %-34s %8.1f" "skew over every register" [expr {$all_max - $all_min}]]
puts $channel [format "  %-34s %8.1f" "limit" $skew_limit]
puts $channel ""
puts $channel "Registers of aclk, from the aclk pin"
puts $channel [format "  %-34s %8.1f %8.1f %8.1f" "min mean max" $aclk_min $aclk_mean $aclk_max]
puts $channel ""
puts $channel "Mirror columns, tile clock pins"
foreach row {x y} {
    set left [dict get $tile_pin u_tile_${row}0]
    set right [dict get $tile_pin u_tile_${row}[expr {$columns - 1}]]
    puts $channel [format "  %-34s %8.1f %8.1f %8.1f" "u_tile_${row}0, u_tile_${row}[expr {$columns - 1}], difference" \
        $left $right [expr {abs($left - $right)}]]
}
puts $channel [format "  %-34s %8.1f" "limit" $mirror_limit]
puts $channel ""
puts $channel "Tile clock pins"
foreach tile [lsort [dict keys $tile_pin]] {
    puts $channel [format "  %-34s %8.1f" $tile [dict get $tile_pin $tile]]
}
puts $channel ""
puts $channel "SRAM clock pins"
foreach pin [lsort [dict keys $srams]] {
    puts $channel [format "  %-50s %8.1f" $pin [dict get $srams $pin]]
}
close $channel

# Rows of the hand-off table
set channel [open [report_file ${prefix}_clock_$name.rows] w]
foreach {group values} [list "clk, top registers" $top_clk "clk, tile registers" \
        [concat [dict values $tile_early] [dict values $tile_late]] "aclk, top registers" $top_aclk] {
    lassign [statistics $values] low mean high
    puts $channel [format "%-6s %-18s %8.1f %8.1f %8.1f %8.1f" $corner $group $low $mean $high [expr {$high - $low}]]
}
close $channel
