# ----------------------------------------------------------------
# place.tcl
# Tile placement with scan stitching
# ----------------------------------------------------------------

source flow/eq_tile/setup.tcl

open_stage 2_3_scan
read_sdc $func_sdc

# Placement meets the clock with RVT and LVT alone, so repair turns
# the SLVT cells of synthesis into LVT and the whole SLVT share is
# left for the clock tree and routing.
set_dont_use [get_lib_cells [concat $dont_use_cells $delay_cells $slvt_cells]]
set_routing_layers -signal $signal_layers -clock $clock_layers
run_hook place

# ================================================================
# Exchange registers beside their pins
# ================================================================

# Each exchange register stands in the row of its pin, the capture
# registers in the outer column and the launch registers in the inner
# one. The right side mirrors the left about the middle of the tile,
# so that both groups see the same branch of the clock tree and the
# same wire to their pins. The registers are fixed from here on.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set gap [expr {round($exchange_edge_gap * $dbu)}]
set site [expr {round($site_width * $dbu)}]

proc exchange_register {pins direction} {
    if {$direction eq "in"} {
        set cells [get_fanout -from $pins -endpoints_only -only_cells]
    } else {
        set cells [get_fanin -to $pins -startpoints_only -only_cells]
    }
    if {[llength $cells] != 1} {
        error "[get_full_name $pins] reaches [llength $cells] registers, not one"
    }
    return [[ord::get_db_block] findInst [get_full_name $cells]]
}

proc row_nearest {y} {
    set best {}
    foreach row [[ord::get_db_block] getRows] {
        set distance [expr {abs([lindex [$row getOrigin] 1] + [[$row getSite] getHeight] / 2 - $y)}]
        if {$best eq {} || $distance < [lindex $best 1]} {
            set best [list $row $distance]
        }
    }
    return [lindex $best 0]
}

set column_pitch 0
foreach name {SDFHx1 SDFHx2 SDFHx3 SDFHx4} {
    set master [[ord::get_db] findMaster ${name}_ASAP7_75t_L]
    set column_pitch [expr {max($column_pitch, [$master getWidth] + $site)}]
}

set exchange_width [llength [get_ports xl_din*]]
for {set bit 0} {$bit < $exchange_width} {incr bit} {
    foreach {side port direction column} {
            left  xl_din  in  0
            left  xl_dout out 1
            right xr_din  in  0
            right xr_dout out 1} {
        set pin [get_ports "$port\[$bit\]"]
        set inst [exchange_register $pin $direction]
        set box [[$block findBTerm [get_full_name $pin]] getBBox]
        set row [row_nearest [expr {([$box yMin] + [$box yMax]) / 2}]]
        set width [[$inst getMaster] getWidth]
        if {$side eq "left"} {
            set x [expr {[$core xMin] + $gap + $column * $column_pitch}]
        } else {
            set x [expr {[$core xMax] - $gap - $column * $column_pitch - $width}]
        }
        $inst setOrient [$row getOrient]
        $inst setLocation $x [lindex [$row getOrigin] 1]
        $inst setPlacementStatus FIRM
    }
}

# ================================================================
# First placement
# ================================================================

global_placement -timing_driven -density $place_density
save_stage 3_1_global

# ================================================================
# Scan chains by location
# ================================================================

scan_stitch_chains $scan_chains scan_en scan_in scan_out
save_stage 3_2_stitch

# ================================================================
# Repair and legal placement
# ================================================================

estimate_parasitics -placement
buffer_ports -buffer_cell $port_buffer

# The scan enable and test mode are constant in each mode, which
# buffer_ports passes over, but they switch on the tester
foreach port {scan_en test_mode} {
    insert_buffer -net [get_nets -of_objects [get_ports $port]] -buffer_cell $port_buffer \
        -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# Sign-off wants a cell between every port and the logic, and repairs
# would otherwise fold the port buffers into their loads
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set net [get_nets -of_objects $port]
    set_dont_touch $net
    set_dont_touch [get_cells -of_objects [get_pins -of_objects $net]]
}

repair_design
detailed_placement

estimate_parasitics -placement
report_stage_timing 3_place_design_func_ss
repair_timing -setup
detailed_placement
check_placement

estimate_parasitics -placement
report_stage_timing 3_place_repair_func_ss

save_stage 3_3_place
scan_write_chains [report_file 3_place_chains.txt] $scan_chains scan_in
report_cell_counts [report_file 3_place_cells.txt]
