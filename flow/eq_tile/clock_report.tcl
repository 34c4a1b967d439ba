# ----------------------------------------------------------------
# clock_report.tcl
# Tile clock insertion, skew and exchange groups
# ----------------------------------------------------------------

source flow/eq_tile/setup.tcl

set corner $::env(CORNER)
set stage $::env(STAGE)
open_stage $stage $corner
set ::port_reference_corner $corner
set ::clock_tree_built 1
read_sdc_on_wires $func_sdc [expr {[regexp {^[56]_} $stage] ? "routed" : "placement"}]

# ================================================================
# Arrivals
# ================================================================

# The insertion delay of a register is the mean of its early and late
# rising arrival, which takes the 5% derates out again.
proc insertion {pin} {
    return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
}

proc summary {values} {
    set count [llength $values]
    set total 0.0
    foreach value $values {
        set total [expr {$total + $value}]
    }
    return [list $count [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
        [expr {$total / $count}]]
}

set all {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    lappend all [insertion $pin]
}

set groups {}
foreach {side inputs outputs} {left xl_din* xl_dout* right xr_din* xr_dout*} {
    set values {}
    set cells [concat \
        [get_fanout -from [get_ports $inputs] -endpoints_only -only_cells] \
        [get_fanin -to [get_ports $outputs] -startpoints_only -only_cells]]
    foreach cell $cells {
        foreach pin [get_pins -of_objects $cell -filter "is_clock == 1"] {
            lappend values [insertion $pin]
        }
    }
    dict set groups $side [summary $values]
}

# ================================================================
# Report
# ================================================================

lassign [summary $all] count minimum maximum mean
lassign [dict get $groups left] left_count left_min left_max left_mean
lassign [dict get $groups right] right_count right_min right_max right_mean

set channel [open [report_file ${stage}_clock_[string tolower $corner].txt] w]
puts $channel [format "%-18s %s" corner $corner]
puts $channel [format "%-18s %s" stage $stage]
puts $channel [format "%-18s %8d" registers $count]
puts $channel [format "%-18s %8.1f ps" insertion_min $minimum]
puts $channel [format "%-18s %8.1f ps" insertion_max $maximum]
puts $channel [format "%-18s %8.1f ps" insertion_mean $mean]
puts $channel [format "%-18s %8.1f ps" skew [expr {$maximum - $minimum}]]
puts $channel [format "%-18s %8d" left_registers $left_count]
puts $channel [format "%-18s %8.1f ps" left_min $left_min]
puts $channel [format "%-18s %8.1f ps" left_max $left_max]
puts $channel [format "%-18s %8.1f ps" left_mean $left_mean]
puts $channel [format "%-18s %8d" right_registers $right_count]
puts $channel [format "%-18s %8.1f ps" right_min $right_min]
puts $channel [format "%-18s %8.1f ps" right_max $right_max]
puts $channel [format "%-18s %8.1f ps" right_mean $right_mean]
puts $channel [format "%-18s %8.1f ps" left_minus_right [expr {$left_mean - $right_mean}]]
close $channel
