# ----------------------------------------------------------------
# clock.tcl
# Clock trunk, H-tree and register trees of the macro
# ----------------------------------------------------------------

source flow/eq_top/setup.tcl

open_stage 3_3_place
read_sdc $func_sdc
set_dont_use [get_lib_cells $dont_use_cells]
set_routing_layers -signal $signal_layers -clock $clock_layers
run_hook clock

set block [ord::get_db_block]
set tiles [top_tiles]

# ================================================================
# Registers by tap
# ================================================================

# The top's registers are found before any clock net changes. The
# control group at the left end hangs on the end of the trunk, every
# other clk register on the tap of its column below or above row X.
lassign [top_inst_box [dict get $tiles {x 0}]] - row_x_bottom - row_x_top
lassign [top_inst_box [dict get $tiles {y 0}]] - row_y_bottom
lassign [top_inst_box [dict get $tiles {x 1}]] column_1_left
lassign [top_inst_box [dict get $tiles {x 0}]] column_0_left
set pitch [expr {$column_1_left - $column_0_left}]

set groups [dict create control {} aclk [top_port_registers aclk]]
for {set column 0} {$column < $columns} {incr column} {
    dict set groups lower_$column {}
    dict set groups upper_$column {}
}
foreach inst [top_port_registers clk] {
    if {[regexp $control_modules [$inst getName]]} {
        dict lappend groups control $inst
        continue
    }
    lassign [top_inst_box $inst] x0 y0 x1 y1
    set column [expr {int(floor(($x0 + $x1) / 2 / $pitch))}]
    set column [expr {min(max($column, 0), $columns - 1)}]
    set side [expr {($y0 + $y1) / 2 < $row_x_top ? "lower" : "upper"}]
    dict lappend groups ${side}_$column $inst
}

# ================================================================
# SRAM clock pins off the tree
# ================================================================

# The tree builder puts SRAMs and tiles on one macro tree, which
# clocks the SRAMs well before the registers that feed them. Their
# clock pins leave the clock net for the build and are hung on the
# register trees afterwards.
set sram_clock_pins [dict create]
foreach master {fakeregfile_64x64 fakeram_256x64} {
    foreach inst [top_masters_instances $master] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] in {wclk rclk clk}} {
                dict lappend sram_clock_pins $inst $iterm
                $iterm disconnect
            }
        }
    }
}

# ================================================================
# Trunk
# ================================================================

# The trunk climbs from the clk pin to the bottom channel and runs
# along it to the centre column, with a repeater at the corner and
# none of its segments longer than trunk_segment. aclk runs a twin of
# the trunk, with the same cells at the same steps on a row of the
# channel below, as far as the last repeater before the centre, which
# serves the control logic of the AXI corner. Both clocks then cross
# the same cells and layers, and track over corners.
set pin_x [dict create]
for {set column 0} {$column < $columns} {incr column} {
    dict set pin_x $column [lindex [top_pin_centre [dict get $tiles [list x $column]] clk] 0]
}
set centre_x [expr {([dict get $pin_x 0] + [dict get $pin_x [expr {$columns - 1}]]) / 2}]
set bottom_channel_y [expr {($bottom_strip + $row_x_bottom) / 2}]
set twin_channel_y [expr {$bottom_channel_y - $twin_rows * $row_height}]
set bottom_leaf_y [top_highest_row $bottom_strip $row_x_bottom]
set middle_channel_y [expr {($row_x_top + $row_y_bottom) / 2}]
set middle_leaf_y [top_highest_row $row_x_top $row_y_bottom]

lassign [top_port_centre clk] clk_x
set twin_dx [expr {[lindex [top_master_size $trunk_buffer] 0] + 4 * $site_width}]
set root_y [expr {$core_margin_y + $row_height / 2}]
set clock_port_net [[$block findBTerm clk] getNet]
set aclk_port_net [[$block findBTerm aclk] getNet]
set root_net [top_clock_stage $trunk_buffer clock_trunk_root $clk_x $root_y $clock_port_net]
set trunk_net [top_clock_stage $trunk_buffer clock_trunk_corner $clk_x $bottom_channel_y $root_net]
set aclk_net [top_clock_stage $trunk_buffer clock_aclk_root [expr {$clk_x + $twin_dx}] $root_y $aclk_port_net]
set aclk_net [top_clock_stage $trunk_buffer clock_aclk_corner [expr {$clk_x + $twin_dx}] $twin_channel_y $aclk_net]

set run [expr {$centre_x - $clk_x}]
set segments [expr {int(ceil($run / $trunk_segment))}]
set x $clk_x
for {set segment 1} {$segment < $segments} {incr segment} {
    set x [expr {$clk_x + $run * $segment / $segments}]
    set trunk_net [top_clock_stage $trunk_buffer clock_trunk_$segment $x $bottom_channel_y $trunk_net]
    set aclk_net [top_clock_stage $trunk_buffer clock_aclk_$segment [expr {$x + $twin_dx}] \
        $twin_channel_y $aclk_net]
}

# The control taps of both clocks stand beside the last repeaters
set tap_offset [expr {2 * [lindex [top_master_size $node_buffer] 0]}]
set taps [dict create]
dict set taps control [top_clock_stage $tap_buffer clock_tap_control [expr {$x + $tap_offset}] \
    $bottom_channel_y $trunk_net]
dict set taps aclk [top_clock_stage $tap_buffer clock_tap_aclk [expr {$x + $twin_dx + $tap_offset}] \
    $twin_channel_y $aclk_net]

# ================================================================
# H-tree
# ================================================================

# Nodes halve the columns at the middle of their clock pins, all in
# the bottom channel, so columns 0 and 7 are mirror images about the
# centre node.
set column_nets [top_htree [lsort -integer [dict keys $pin_x]] $pin_x $bottom_channel_y $trunk_net $node_buffer]

# Each column node drives the leaf buffers under the clock pins of
# both tiles and the taps of the column's register trees. The row Y
# leaf sits in the middle channel, so its wire crosses tile X on M7.
dict for {column node_net} $column_nets {
    set x [dict get $pin_x $column]
    set lower_net [top_clock_stage $leaf_buffer clock_leaf_x$column $x $bottom_leaf_y $node_net]
    set upper_net [top_clock_stage $leaf_buffer clock_leaf_y$column $x $middle_leaf_y $node_net]
    top_move_pins [list [dict get $tiles [list x $column]]] clk $lower_net
    top_move_pins [list [dict get $tiles [list y $column]]] clk $upper_net
    dict set taps lower_$column [top_clock_stage $tap_buffer clock_tap_lower_$column \
        [expr {$x + $tap_offset}] $bottom_channel_y $node_net]
    dict set taps upper_$column [top_clock_stage $tap_buffer clock_tap_upper_$column \
        [expr {$x + $tap_offset}] $middle_channel_y $upper_net]
}

# ================================================================
# Registers onto their taps
# ================================================================

dict for {group net} $taps {
    top_move_pins [dict get $groups $group] CLK $net
}
foreach port {clk aclk} {
    set left [top_port_registers $port]
    if {[llength $left]} {
        error "[llength $left] registers are still on the $port pin, such as [[lindex $left 0] getName]"
    }
}

# The hand-placed cells and their nets stay as they are, but for the
# taps, below which the tree builder works
foreach inst [$block getInsts] {
    if {[regexp {^clock_(trunk|htree|aclk|leaf)} [$inst getName]]} {
        set_dont_touch [get_cells [$inst getName]]
        set_dont_touch [get_nets [$inst getName]_out]
    }
}

detailed_placement
check_placement
foreach inst [$block getInsts] {
    if {[string match clock_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}

# ================================================================
# Register trees
# ================================================================

clock_tree_synthesis -clk_nets [lmap net [dict values $taps] {$net getName}] \
    -root_buf $clock_root_buffer -buf_list $clock_buffers -apply_ndr none

# Each SRAM takes a leaf buffer of its own from the tree of the
# registers that it serves
set sram_index 0
dict for {inst pins} $sram_clock_pins {
    lassign [top_inst_box $inst] x0 y0 x1 y1
    set column [expr {int(floor(($x0 + $x1) / 2 / $pitch))}]
    set tap [expr {[$inst getMaster] eq [[ord::get_db] findMaster fakeram_256x64] ? "control" : "lower_$column"}]
    top_hang_macro_clock $inst $pins [dict get $taps $tap] clock_sram_$sram_index
    incr sram_index
}
repair_clock_nets
detailed_placement

# ================================================================
# Latency of the top's registers
# ================================================================

# Every register tree is brought to the latency of the registers
# inside the tiles: the mean arrival at the tiles' clock pins and the
# internal latency that the tile's Liberty view gives.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
top_balance_trees [dict keys $taps] placement [report_file 4_cts_balance.txt]
set_dont_touch [get_cells {clock_tap_* clock_balance_* clock_sram_*}]

detailed_placement
check_placement
global_connect
save_stage 4_1_cts
