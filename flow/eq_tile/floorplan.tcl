# ----------------------------------------------------------------
# floorplan.tcl
# Tile die, rows, pins and taps
# ----------------------------------------------------------------

source flow/eq_tile/setup.tcl

set_thread_count $::env(THREADS)
read_kit_lefs
read_corner_libraries SS
read_verilog [stage_file 1_synth v]
link_design $design
read_sdc $func_sdc
set_wire_values
run_hook floorplan

# ================================================================
# Die from the cell area after the scan swap
# ================================================================

set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[regexp {^([^_]+)_(.+)$} [$master getName] -> base suffix] && [dict exists $scan_twins $base]} {
        set master [$db findMaster [dict get $scan_twins $base]_$suffix]
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set side [expr {sqrt($cell_area / $utilization)}]
set sites [expr {int(ceil($side / $site_width))}]
set rows [expr {int(ceil($side / $row_height))}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]

initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y \
                    [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
make_kit_tracks

set channel [open [report_file floorplan.txt] w]
puts $channel [format "%-16s %10.2f um2" cell_area $cell_area]
puts $channel [format "%-16s %10.3f" utilization [expr {$cell_area / $core_width / $core_height}]]
puts $channel [format "%-16s %10.3f um" core_width $core_width]
puts $channel [format "%-16s %10.3f um" core_height $core_height]
puts $channel [format "%-16s %10.3f um" die_width $die_width]
puts $channel [format "%-16s %10.3f um" die_height $die_height]
puts $channel [format "%-16s %10d" rows $rows]
puts $channel [format "%-16s %10d" sites $sites]
close $channel

# ================================================================
# Pins
# ================================================================

proc track_position {layer direction target} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    if {$direction eq "x"} {
        set positions [$grid getGridX]
    } else {
        set positions [$grid getGridY]
    }
    set best [lindex $positions 0]
    foreach position $positions {
        if {abs($position - $target * $dbu) < abs($best - $target * $dbu)} {
            set best $position
        }
    }
    return [expr {double($best) / $dbu}]
}

proc bus_bits {bus} {
    set count [llength [get_ports $bus*]]
    set names {}
    for {set bit 0} {$bit < $count} {incr bit} {
        lappend names [get_full_name [get_ports "$bus\[$bit\]"]]
    }
    return $names
}

# Clock at the middle of the bottom edge, as the top's tree expects
set clock_x [track_position $edge_pin_layer x [expr {$die_width / 2}]]
place_pin -pin_name [get_full_name [get_ports clk]] -layer $edge_pin_layer \
    -location [list $clock_x 0.12] -pin_size {0.024 0.240}

# Exchange pins in pairs at equal offsets on both sides, so that
# abutted and neighbouring tiles connect straight across: xr_dout[i]
# faces xl_din[i] and xr_din[i] faces xl_dout[i].
set exchange_width [llength [bus_bits xl_din]]
set middle_y [track_position $side_pin_layer y [expr {$die_height / 2}]]
set track_pitch 0.048
for {set bit 0} {$bit < $exchange_width} {incr bit} {
    set slot [expr {2 * $bit - $exchange_width}]
    set lower_y [expr {$middle_y + $slot * $exchange_track_step * $track_pitch}]
    set upper_y [expr {$lower_y + $exchange_track_step * $track_pitch}]
    foreach {name x y} [list \
            "xl_din\[$bit\]"  0.12 $lower_y \
            "xl_dout\[$bit\]" 0.12 $upper_y \
            "xr_dout\[$bit\]" [expr {$die_width - 0.12}] $lower_y \
            "xr_din\[$bit\]"  [expr {$die_width - 0.12}] $upper_y] {
        place_pin -pin_name [get_full_name [get_ports $name]] -layer $side_pin_layer \
            -location [list $x $y] -pin_size {0.240 0.024}
    }
}

# Settings and tap access on the left half of the bottom edge, test
# and reset beside the clock, samples on the right half
set settings [concat [bus_bits cfg_tile_id] [get_full_name [get_ports cfg_format]] \
    [get_full_name [get_ports cfg_adapt]] [bus_bits cfg_mu_tap] [bus_bits cfg_mu_phase] \
    [bus_bits cfg_mu_freq] [bus_bits cfg_train_len] [get_full_name [get_ports tap_hold]] \
    [bus_bits tap_addr] [get_full_name [get_ports tap_we]] [bus_bits tap_wdata] \
    [bus_bits tap_rdata] [get_full_name [get_ports tap_restart]] \
    [get_full_name [get_ports evt_sym_err]] [get_full_name [get_ports evt_sat]]]
set test [concat [get_full_name [get_ports rst_n]] [get_full_name [get_ports test_mode]] \
    [get_full_name [get_ports scan_en]] [bus_bits scan_in] [bus_bits scan_out]]
set samples [concat [bus_bits smp_data] [get_full_name [get_ports smp_mark]]]
set symbols [concat [bus_bits sym_soft] [get_full_name [get_ports sym_valid]] \
    [get_full_name [get_ports sym_mark]]]

proc edge_region {edge from to width} {
    return [format "%s:%.3f-%.3f" $edge [expr {$from * $width}] [expr {$to * $width}]]
}
set_io_pin_constraint -pin_names $settings -region [edge_region bottom 0.08 0.44 $die_width] -group -order
set_io_pin_constraint -pin_names $test     -region [edge_region bottom 0.44 0.56 $die_width] -group -order
set_io_pin_constraint -pin_names $samples  -region [edge_region bottom 0.56 0.92 $die_width] -group -order
set_io_pin_constraint -pin_names $symbols  -region [edge_region top 0.30 0.70 $die_width] -group -order
place_pins -hor_layers $side_pin_layer -ver_layers $edge_pin_layer -min_distance 2 -min_distance_in_tracks

# ================================================================
# Taps
# ================================================================

tapcell -distance $tap_distance -tapcell_master $tap_master

save_stage 2_1_floorplan
