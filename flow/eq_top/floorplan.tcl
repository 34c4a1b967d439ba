# ----------------------------------------------------------------
# floorplan.tcl
# Macro outline, tiles, SRAMs, pins and taps
# ----------------------------------------------------------------

source flow/eq_top/setup.tcl

set_thread_count $::env(THREADS)
read_kit_lefs
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_corner_libraries SS
read_verilog [stage_file 1_synth v]
link_design $design
read_sdc $func_sdc
set_wire_values
run_hook floorplan

# ================================================================
# Outline from the tile's abstract
# ================================================================

lassign [top_master_size eq_tile] tile_width tile_height

# Columns repeat at one tile and one channel, with half a channel at
# each side of the macro, so abutted copies keep the pitch.
set pitch [top_snap_up [expr {$tile_width + $channel_width}] $tile_step_x]
set side_margin [top_snap_down [expr {($pitch - $tile_width) / 2}] $tile_step_x]
set die_width [expr {$columns * $pitch}]

set row_x_y [top_snap_up [expr {$bottom_strip + $channel_width}] $tile_step_y]
set row_y_y [top_snap_up [expr {$row_x_y + $tile_height + $channel_width}] $tile_step_y]
set die_height [top_snap_up [expr {$row_y_y + $tile_height + $top_strip}] $row_height]

set core_width [top_snap_down [expr {$die_width - 2 * $core_margin_x}] $site_width]
set core_height [top_snap_down [expr {$die_height - 2 * $core_margin_y}] $row_height]

initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y \
                    [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
make_kit_tracks

# ================================================================
# Tiles
# ================================================================

# Row X above the bottom strip, row Y above it, carriers in order
# from the left, all R0
set tiles [top_tiles]
dict for {key inst} $tiles {
    lassign $key row column
    set x [expr {$side_margin + $column * $pitch}]
    set y [expr {$row eq "x" ? $row_x_y : $row_y_y}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    create_blockage -region [list $x $y [expr {$x + $tile_width}] [expr {$y + $tile_height}]] \
        -inst [$inst getName]
}

# ================================================================
# SRAMs
# ================================================================

lassign [top_master_size fakeregfile_64x64] deskew_width deskew_height
lassign [top_master_size fakeram_256x64] store_width store_height

# Each deskew SRAM stands at the right end of its column and at the
# top of the bottom strip, pins to the left. The sample registers
# then lie under the tile's sample pins, between the SRAM and the
# settings buses, and the pins of the carrier spread below it.
set sram_bands {}
set deskew_y [top_snap_down [expr {$bottom_strip - $deskew_height}] $tile_step_y]
dict for {carrier inst} [top_deskew_srams] {
    set x [top_snap_down [expr {$side_margin + $carrier * $pitch + $tile_width - $deskew_width}] $site_width]
    place_macro -macro_name [$inst getName] -location [list $x $deskew_y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    lappend sram_bands [list [expr {$x - $sram_band_width}] $deskew_y $x [expr {$deskew_y + $deskew_height}]]
}

# The tap store stands in the lower-left corner, mirrored so that its
# pins face the AXI slave and store sequencer to its right
set store [top_store_sram]
set store_x $core_margin_x
set store_y [top_snap_up $core_margin_y $tile_step_y]
place_macro -macro_name [$store getName] -location [list $store_x $store_y] -orientation MY -exact
$store setPlacementStatus FIRM
set store_right [expr {$store_x + $store_width}]
lappend sram_bands [list $store_right $store_y [expr {$store_right + $sram_band_width}] \
    [expr {$store_y + $store_height}]]

# Hold buffers of the SRAM inputs need room beside the pins
foreach band $sram_bands {
    create_blockage -region $band -max_density $sram_band_density
}

# ================================================================
# Pins
# ================================================================

# Exchange pins face the outer tiles' own, at identical heights on
# both edges: bits 27 to 0 row X, bits 55 to 28 row Y.
set half_width [llength [top_bus_bits xl_din]]
set half_width [expr {$half_width / 2}]
foreach {row bit_offset} [list x 0 y $half_width] {
    set left_tile [dict get $tiles [list $row 0]]
    set right_tile [dict get $tiles [list $row [expr {$columns - 1}]]]
    for {set bit 0} {$bit < $half_width} {incr bit} {
        set macro_bit [expr {$bit + $bit_offset}]
        foreach {port edge tile tile_pin} [list \
                xl_din  left  $left_tile  xl_din \
                xl_dout left  $left_tile  xl_dout \
                xr_din  right $right_tile xr_din \
                xr_dout right $right_tile xr_dout] {
            set y [lindex [top_pin_centre $tile "$tile_pin\[$bit\]"] 1]
            top_place_side_pin "$port\[$macro_bit\]" $edge $y
        }
    }
}

# Clocks, resets, AXI and test ports at the left end of the bottom
# edge, right of the tap store's hold band
set corner_pins [list clk aclk rst_n s_axi_aresetn]
foreach name {s_axi_awaddr s_axi_awprot s_axi_awvalid s_axi_awready
              s_axi_wdata s_axi_wstrb s_axi_wvalid s_axi_wready
              s_axi_bresp s_axi_bvalid s_axi_bready
              s_axi_araddr s_axi_arprot s_axi_arvalid s_axi_arready
              s_axi_rdata s_axi_rresp s_axi_rvalid s_axi_rready
              scan_en test_mode scan_in scan_out} {
    if {[llength [get_ports -quiet "$name\[*\]"]]} {
        lappend corner_pins {*}[top_bus_bits $name]
    } else {
        lappend corner_pins $name
    }
}
set corner_from [expr {$store_right + $sram_band_width + 1.0}]
set corner_to [expr {$corner_from + ([llength $corner_pins] - 1) * $corner_pin_tracks * 0.048}]
top_place_edge_pins $corner_pins bottom $corner_from $corner_to

# Samples of carrier c under the right half of column c, where the
# tile takes its own, and the chip-wide marker in the middle
set sample_bits [expr {[llength [top_bus_bits smp_data]] / $columns}]
for {set carrier 0} {$carrier < $columns} {incr carrier} {
    set column_x [expr {$side_margin + $carrier * $pitch}]
    set from [expr {max($column_x + $tile_width / 2, $corner_to + 1.0)}]
    set to [expr {$column_x + $tile_width - 0.5}]
    set names {}
    for {set bit 0} {$bit < $sample_bits} {incr bit} {
        lappend names "smp_data\[[expr {$carrier * $sample_bits + $bit}]\]"
    }
    lappend names "smp_mark\[$carrier\]"
    top_place_edge_pins $names bottom $from $to
}
set middle_x [expr {$die_width / 2}]
top_place_edge_pins [list smp_sync] bottom $middle_x $middle_x

# Symbols of both tiles of column c over the middle of column c
set symbol_bits [expr {[llength [top_bus_bits sym_soft]] / (2 * $columns)}]
for {set column 0} {$column < $columns} {incr column} {
    set column_x [expr {$side_margin + $column * $pitch}]
    set names {}
    foreach tile [list $column [expr {$column + $columns}]] {
        for {set bit 0} {$bit < $symbol_bits} {incr bit} {
            lappend names "sym_soft\[[expr {$tile * $symbol_bits + $bit}]\]"
        }
        lappend names "sym_valid\[$tile\]" "sym_mark\[$tile\]"
    }
    top_place_edge_pins $names top [expr {$column_x + 0.25 * $tile_width}] \
        [expr {$column_x + 0.75 * $tile_width}]
}

# ================================================================
# Rows and taps
# ================================================================

tapcell -distance $tap_distance -tapcell_master $tap_master \
    -halo_width_x $macro_row_halo_x -halo_width_y $macro_row_halo_y \
    -row_min_width $row_min_width

# ================================================================
# Record
# ================================================================

set channel [open [report_file floorplan.txt] w]
foreach {name value unit} [list \
        tile_width    $tile_width    um \
        tile_height   $tile_height   um \
        column_pitch  $pitch         um \
        channel       [expr {$pitch - $tile_width}] um \
        side_margin   $side_margin   um \
        row_x_y       $row_x_y       um \
        row_y_y       $row_y_y       um \
        die_width     $die_width     um \
        die_height    $die_height    um \
        die_area      [expr {$die_width * $die_height}] um2 \
        aspect        [expr {$die_width / $die_height}] {} \
        top_strip     [expr {$die_height - $row_y_y - $tile_height}] um \
        deskew_y      $deskew_y      um] {
    puts $channel [format "%-14s %12.3f %s" $name $value $unit]
}
puts $channel [format "%-14s %8d" rows [llength [[ord::get_db_block] getRows]]]
close $channel

save_stage 2_1_floorplan
