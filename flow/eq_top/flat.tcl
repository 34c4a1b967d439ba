# ----------------------------------------------------------------
# flat.tcl
# Flat timing of the macro and its tiles, and of two copies
# ----------------------------------------------------------------

source flow/eq_top/setup.tcl

set case $::env(FLAT_CASE)
set corner $::env(CORNER)
set name [string tolower $corner]
set ::port_reference_corner $corner
set top_netlist [stage_file 6_final v]
set top_spef [stage_file 6_final spef]

# ================================================================
# Summary of all cases
# ================================================================

if {$case eq "summary"} {
    set channel [open [report_file flat_summary.txt] w]
    puts $channel "Flat timing of eq_top with its tiles' routed netlists and parasitics, ps"
    foreach part [lsort [glob -nocomplain [file join $::env(BUILD_DIR) reports flat_*_*.txt]]] {
        puts $channel ""
        set input [open $part]
        puts -nonewline $channel [read $input]
        close $input
    }
    close $channel
    exit
}

proc statistics {values} {
    set sorted [lsort -real $values]
    return [list [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $sorted end]]
}

# Mean rising arrival at a clock pin, from the property of the pin
proc pin_arrival {pin} {
    return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
}

proc slack_line {channel label} {
    puts $channel [format "  %-30s %9.1f %11.1f %9.1f %11.1f %6d %6d" $label \
        [sta::worst_slack -max] [sta::total_negative_slack -max] \
        [sta::worst_slack -min] [sta::total_negative_slack -min] \
        [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
}

proc slack_header {channel} {
    puts $channel [format "  %-30s %9s %11s %9s %11s %6s %6s" "" setup setup_tns hold hold_tns ends_s ends_h]
}

# ================================================================
# Design
# ================================================================

# The kit's cells and the SRAMs' views; the tiles come as netlists
set_thread_count $::env(THREADS)
foreach lib [lsearch -all -inline -not -glob $::env(LIBS_$corner) */eq_tile_*.lib] {
    read_liberty $lib
}
read_verilog $::env(TILE_NETLIST)
read_verilog $top_netlist

set tiles {}
foreach row {x y} {
    for {set column 0} {$column < $columns} {incr column} {
        lappend tiles u_tile_$row$column
    }
}

if {$case eq "pair"} {
    # Copy a's right edge abuts copy b's left edge. The exchange pins
    # meet without wire, and every other port is the copy's own.
    set source [open $top_netlist]
    set text [read $source]
    close $source
    set ports {}
    foreach {- direction width port} [regexp -all -inline -line {^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*(\S+);} $text] {
        lappend ports [list $direction $width $port]
    }
    set wrapper [file join $::env(BUILD_DIR) flat_pair.v]
    set channel [open $wrapper w]
    set outer {}
    set wires {}
    set lines {}
    foreach copy {a b} {
        set connections {}
        foreach entry $ports {
            lassign $entry direction width port
            if {$port in {clk aclk}} {
                lappend connections ".${port}(${port})"
                continue
            }
            if {($copy eq "a" && $port in {xr_din xr_dout}) || ($copy eq "b" && $port in {xl_din xl_dout})} {
                set wire [expr {$port in {xr_dout xl_din} ? "a_to_b" : "b_to_a"}]
                lappend connections ".${port}(${wire})"
                if {$copy eq "a"} {
                    lappend wires "  wire $width $wire;"
                }
                continue
            }
            lappend connections ".${port}(${copy}_${port})"
            lappend outer [list $direction $width ${copy}_$port]
        }
        lappend lines "  eq_top $copy ([join $connections {, }]);"
    }
    puts $channel "module eq_pair (clk, aclk, [join [lmap entry $outer {lindex $entry 2}] {, }]);"
    puts $channel "  input clk;"
    puts $channel "  input aclk;"
    foreach entry $outer {
        lassign $entry direction width port
        puts $channel "  $direction $width $port;"
    }
    puts $channel [join $wires \n]
    puts $channel [join $lines \n]
    puts $channel "endmodule"
    close $channel
    read_verilog $wrapper
    link_design eq_pair
    run_hook timing_reports

    foreach copy {a b} {
        read_spef -path $copy $top_spef
        foreach tile $tiles {
            read_spef -path $copy/$tile $::env(TILE_SPEF)
        }
    }

    # Both copies on one chip clock with the macro's uncertainty and
    # on-chip variation
    create_clock -name clk -period 714 [get_ports clk]
    create_clock -name aclk -period 1428 [get_ports aclk]
    set_clock_latency -source 50 [get_clocks aclk]
    set_clock_uncertainty -setup 20 [all_clocks]
    set_clock_uncertainty -hold 8 [all_clocks]
    set_propagated_clock [all_clocks]
    set_timing_derate -early 0.95 -cell_delay
    set_timing_derate -late  1.05 -cell_delay
    set_timing_derate -early 0.95 -net_delay
    set_timing_derate -late  1.05 -net_delay
    set sram_cells [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x64}]
    set_timing_derate -early 0.90 -cell_delay $sram_cells
    set_timing_derate -late  1.10 -cell_delay $sram_cells

    # Functional mode in both copies
    set_case_analysis 0 [get_ports {a_scan_en b_scan_en a_test_mode b_test_mode}]

    set channel [open [report_file flat_pair_$name.txt] w]
    puts $channel "Two abutted copies at $corner, a's right edge to b's left edge and back"
    slack_header $channel
    foreach {label through} [list "a to b" [get_pins {a/xr_dout[*]}] "b to a" [get_pins {b/xl_dout[*]}]] {
        set setup [lindex [find_timing_paths -through $through -path_delay max] 0]
        set hold [lindex [find_timing_paths -through $through -path_delay min] 0]
        puts $channel [format "  %-30s %9.1f %11s %9.1f" $label [get_property $setup slack] - [get_property $hold slack]]
    }
    close $channel
    foreach {label through} [list a_to_b [get_pins {a/xr_dout[*]}] b_to_a [get_pins {b/xl_dout[*]}]] {
        report_checks -through $through -path_delay min_max -fields {slew cap input_pins} -digits 1 \
            > [report_file flat_pair_${name}_$label.rpt]
    }
    exit
}

link_design $design
run_hook timing_reports
read_spef $top_spef
foreach tile $tiles {
    read_spef -path $tile $::env(TILE_SPEF)
}

# ================================================================
# One mode at one corner
# ================================================================

# The SDC is read on the parasitics, which its port loads then join
set mode $case
set ::clock_tree_built 1
read_sdc [set ${mode}_sdc]
read_spef $top_spef

set channel [open [report_file flat_${mode}_$name.txt] w]
puts $channel "Mode $mode at $corner"
slack_header $channel
slack_line $channel "whole macro"
report_checks -path_delay max -group_path_count 10 -fields {slew cap input_pins} -digits 1 \
    > [report_file flat_${mode}_$name.setup.rpt]
report_checks -path_delay min -group_path_count 10 -fields {slew cap input_pins} -digits 1 \
    > [report_file flat_${mode}_$name.hold.rpt]

if {$mode ne "func"} {
    close $channel
    exit
}
report_port_slacks [report_file flat_${mode}_$name.ports.tab] [get_ports $exchange_ports] $corner

# ================================================================
# Clock at every register
# ================================================================

set arrivals {}
foreach pin [all_registers -clock clk -clock_pins] {
    lappend arrivals [pin_arrival $pin]
}
lassign [statistics $arrivals] low mean high
puts $channel ""
puts $channel [format "  %-30s %9.1f %9.1f %9.1f" "clk registers min mean max" $low $mean $high]
puts $channel [format "  %-30s %9.1f  (limit %s)" "skew over every register" [expr {$high - $low}] $skew_limit]
puts $channel [format "  %-30s %9.1f  (limit %s)" "largest insertion" $high $insertion_limit]

# The macro's edge exchange registers: those that drive xl_dout and
# capture xl_din in column 0, and their mirror images in column 7.
# Each port bit has one register, found by the worst path of the bit.
proc clock_pin_of {pin} {
    foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
        if {[get_property $other name] eq "CLK"} {
            return $other
        }
    }
    error "[get_full_name $pin] is on no register"
}

set sides [dict create]
foreach {side row tile outputs inputs} {
        left  x u_tile_x0 {xl_dout[*]} {xl_din[*]}  right x u_tile_x7 {xr_dout[*]} {xr_din[*]}
        left  y u_tile_y0 {xl_dout[*]} {xl_din[*]}  right y u_tile_y7 {xr_dout[*]} {xr_din[*]}} {
    set values {}
    foreach path [find_timing_paths -to [get_ports $outputs] -group_path_count 1000 -endpoint_path_count 1] {
        set pin [clock_pin_of [get_property $path startpoint]]
        if {[string match $tile/* [get_full_name $pin]]} {
            lappend values [pin_arrival $pin]
        }
    }
    foreach path [find_timing_paths -from [get_ports $inputs] -group_path_count 1000 -endpoint_path_count 1] {
        set pin [clock_pin_of [get_property $path endpoint]]
        if {[string match $tile/* [get_full_name $pin]]} {
            lappend values [pin_arrival $pin]
        }
    }
    dict set sides $side$row [statistics $values]
    lassign [dict get $sides $side$row] low mean high
    puts $channel [format "  %-30s %9.1f %9.1f %9.1f  (%d registers)" "$tile $side edge min mean max" \
        $low $mean $high [llength $values]]
}

# Row by row, every left register against every right one, as the
# abutment pairs them
foreach row {x y} {
    lassign [dict get $sides left$row] left_low - left_high
    lassign [dict get $sides right$row] right_low - right_high
    puts $channel [format "  %-30s %9.1f  (limit %s)" "row $row, left against right" \
        [expr {max($left_high - $right_low, $right_high - $left_low)}] $edge_limit]
}

# ================================================================
# aclk at both ends of its range
# ================================================================

# The crossings are timed with aclk fixed at each end of its 0 to
# 100 ps range after clk, with the plain uncertainty of the clocks.
puts $channel ""
puts $channel "  Crossings with aclk fixed after clk"
puts $channel [format "  %-30s %9s %9s" "" setup hold]
foreach latency {0 100} {
    set_clock_latency -source $latency [get_clocks aclk]
    foreach {from to} {clk aclk aclk clk} {
        set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -setup 20
        set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -hold 8
    }
    foreach {from to} {clk aclk aclk clk} {
        set setup [lindex [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max] 0]
        set hold [lindex [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay min] 0]
        puts $channel [format "  %-30s %9.1f %9.1f" "$from to $to, aclk at $latency ps" \
            [get_property $setup slack] [get_property $hold slack]]
        report_checks -from [get_clocks $from] -to [get_clocks $to] -path_delay min_max \
            -fields {slew cap input_pins} -digits 1 > [report_file flat_aclk${latency}_${from}_to_${to}_$name.rpt]
    }
}
close $channel
