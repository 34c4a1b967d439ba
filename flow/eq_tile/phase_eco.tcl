# ----------------------------------------------------------------
# phase_eco.tcl
# Phase loop fractions on the routed tile
# ----------------------------------------------------------------

# The edits come from phase_eco.py. Every cell of the routed tile keeps
# its place; new cells go into free sites next to the logic they join,
# and only the nets whose pins changed are routed again.

source flow/eq_tile/setup.tcl

set_thread_count $::env(THREADS)
read_corners $repair_corners
read_db $::env(ECO_BASE_DB)
set_wire_values
set ::clock_tree_built 1
read_sdc $func_sdc
set_dont_use [get_lib_cells $dont_use_cells]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Repair may spend more area on the few new paths than the 1.0 flow
# spent on the whole tile
set eco_area_per_period 20

# New nets are timed on estimates before they are routed, and legalising
# moves some new cells several rows, so repair aims this far past zero
set eco_setup_margin 40

# The last pass on extracted wires keeps this much in hand, for the
# final report's own reference register
set eco_swap_margin 8

# Rounds of moving new cells that the router cannot clear
set eco_route_rounds 3
set_opt_config -effort high

set db    [ord::get_db]
set block [ord::get_db_block]
set prefix phase_eco
set isolation_buffer   BUFx2_ASAP7_75t_L
set isolation_inverter INVx1_ASAP7_75t_L

# Band at the outline that the tile's abstract keeps as drawn, um
set abstract_band 2.0

read_sdc_on_wires $func_sdc routed
report_corner_timing phase_eco_before $repair_corners

# The router may move wires of the routed tile to make way for new
# ones, and a moved wire on a short path of the routed tile cost one
# clock gate's enable 7 ps in a trial. Nets of the setup paths within
# this margin at SS keep their wires.
set critical_margin 20
set critical_nets [dict create]
foreach path [find_timing_paths -path_delay max -corner SS -group_path_count 5000 \
                  -endpoint_path_count 1 -slack_max $critical_margin] {
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        foreach net [get_nets -quiet -of_objects $pin] {
            set db_net [[ord::get_db_block] findNet [get_full_name $net]]
            if {$db_net ne "NULL" && [$db_net getSigType] ni {POWER GROUND CLOCK}} {
                dict set critical_nets [$db_net getName] 1
            }
        }
    }
}
puts "phase_eco: [dict size $critical_nets] nets on setup paths within $critical_margin ps at SS"

# ================================================================
# Cell edits
# ================================================================

remove_fillers
set die_box [[ord::get_db_block] getDieArea]
set band_dbu [expr {int($abstract_band * [[ord::get_db_block] getDbUnitsPerMicron])}]
set units [[ord::get_db_block] getDbUnitsPerMicron]
foreach layer_name {M2 M3 M4 M5} {
    foreach {xl yl xh yh} [list \
            [$die_box xMin] [$die_box yMin] [$die_box xMax] [expr {[$die_box yMin] + $band_dbu}] \
            [$die_box xMin] [expr {[$die_box yMax] - $band_dbu}] [$die_box xMax] [$die_box yMax] \
            [$die_box xMin] [$die_box yMin] [expr {[$die_box xMin] + $band_dbu}] [$die_box yMax] \
            [expr {[$die_box xMax] - $band_dbu}] [$die_box yMin] [$die_box xMax] [$die_box yMax]] {
        set_global_routing_region_adjustment [list [expr {double($xl) / $units}] [expr {double($yl) / $units}] \
            [expr {double($xh) / $units}] [expr {double($yh) / $units}]] -layer $layer_name -adjustment 1.0
    }
}
global_route -start_incremental

# Nets whose pins change lose their wires further down
set touched [dict create]
proc touch {net} {
    dict set ::touched [$net getName] $net
}

proc eco_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "phase_eco: no net $name in the routed tile"
    }
    return $net
}

# Centre of the placed cells on a net
proc net_centre {net} {
    set count 0
    set sum_x 0
    set sum_y 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$inst isPlaced]} {
            lassign [$inst getLocation] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
    }
    if {$count == 0} {
        return {}
    }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set original_status [dict create]
foreach inst [$block getInsts] {
    dict set original_status [$inst getName] [$inst getPlacementStatus]
}
set original_master [dict create]
foreach inst [$block getInsts] {
    dict set original_master [$inst getName] [[$inst getMaster] getName]
}

# Repair may change the Vt of a routed cell, whose pins stay where they
# are, but not its size, whose pins move under the wires
proc vt_base {master} {
    regsub {_ASAP7_75t_[A-Z]+$} $master {} base
    return $base
}

proc keep_original_sizes {} {
    set restored 0
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $::original_master $name]} {
            continue
        }
        set before [dict get $::original_master $name]
        set now [[$inst getMaster] getName]
        if {[vt_base $before] ne [vt_base $now]} {
            $inst swapMaster [$::db findMaster $before]
            incr restored
        }
    }
    puts "phase_eco: $restored routed cells kept at their size"
}

# Each net's pins at the start, so that a net whose pins come back to
# them keeps its wires
proc net_terms {net} {
    set terms {}
    foreach iterm [$net getITerms] {
        lappend terms "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend terms [$bterm getName]
    }
    return [lsort $terms]
}

set original_nets [dict create]
foreach net [$block getNets] {
    dict set original_nets [$net getName] [net_terms $net]
}

set added_cells {}
set added_flops {}
set released {}
set cell_count 0
set flop_count 0
set channel [open $::env(ECO_EDITS)]
while {[gets $channel line] >= 0} {
    set edit [lindex $line 0]
    switch $edit {
        net {
            odb::dbNet_create $block [lindex $line 1]
        }
        cell {
            lassign $line - name master_name
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                error "phase_eco: no master $master_name"
            }
            lappend added_cells [odb::dbInst_create $block $master $name]
            incr cell_count
        }
        connect {
            lassign $line - name pin net_name
            set net [eco_net $net_name]
            [[$block findInst $name] findITerm $pin] connect $net
            touch $net
        }
        flop {
            lassign $line - name master_name data_name output_name
            set master [$db findMaster $master_name]
            set flop [odb::dbInst_create $block $master $name]
            [$flop findITerm D] connect [eco_net $data_name]
            [$flop findITerm QN] connect [eco_net $output_name]
            touch [eco_net $data_name]
            lappend added_flops $flop
            incr flop_count
        }
        reconnect {
            lassign $line - name pin net_name
            set iterm [[$block findInst $name] findITerm $pin]
            touch [$iterm getNet]
            lappend released [$iterm getNet]
            $iterm disconnect
            set net [eco_net $net_name]
            $iterm connect $net
            touch $net
        }
        remove_flop {
            error "phase_eco: removing register [lindex $line 1] is not supported"
        }
        default {
            error "phase_eco: unknown edit $line"
        }
    }
}
close $channel
puts "phase_eco: $cell_count cells and $flop_count flops added"

# ================================================================
# Band at the outline
# ================================================================

# The tile's abstract keeps its shapes within the band at the outline,
# against which the macro was routed, so no new cell goes there
set band [expr {int($abstract_band * [$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set band_blockages {}
foreach {xl yl xh yh} [list \
        [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + $band}] \
        [$die xMin] [expr {[$die yMax] - $band}] [$die xMax] [$die yMax] \
        [$die xMin] [$die yMin] [expr {[$die xMin] + $band}] [$die yMax] \
        [expr {[$die xMax] - $band}] [$die yMin] [$die xMax] [$die yMax]] {
    lappend band_blockages [odb::dbBlockage_create $block $xl $yl $xh $yh]
}

proc wire_in_band {wire} {
    return [box_in_band [$wire getBBox]]
}

proc box_in_band {box} {
    set die $::die
    return [expr {[$box xMin] < [$die xMin] + $::band || [$box yMin] < [$die yMin] + $::band
                  || [$box xMax] > [$die xMax] - $::band || [$box yMax] > [$die yMax] - $::band}]
}

# Nets of the routed tile with wires in the band, from its DEF
set band_nets [dict create]
set channel [open $::env(ECO_BAND_NETS)]
while {[gets $channel name] >= 0} {
    if {$name ne ""} {
        dict set band_nets $name 1
    }
}
close $channel

proc net_in_band {net} {
    return [dict exists $::band_nets [$net getName]]
}

# A net that carries the same value as this one, or its inverse, through
# the routed tile's buffers and inverters, and has no metal in the band
proc tap_outside_band {net} {
    set queue [list [list $net 0 0]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] current inverted depth
        set queue [lrange $queue 1 end]
        if {![net_in_band $current] && [$current getSigType] ni {POWER GROUND CLOCK}} {
            return [list $current $inverted]
        }
        if {$depth >= 3} {
            continue
        }
        set driver [$current getFirstOutput]
        if {$driver ne "NULL" && [dict exists $::original_status [[$driver getInst] getName]]} {
            set master [[[$driver getInst] getMaster] getName]
            if {[regexp {^(BUF|HB|INV)} $master]} {
                foreach input [[$driver getInst] getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        lappend queue [list [$input getNet] [expr {$inverted ^ [regexp {^INV} $master]}] \
                            [expr {$depth + 1}]]
                    }
                }
            }
        }
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![dict exists $::original_status [$inst getName]]} {
                continue
            }
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|HB)} $master]} {
                set flip 0
            } elseif {[regexp {^INV} $master]} {
                set flip 1
            } else {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [list [$output getNet] [expr {$inverted ^ $flip}] [expr {$depth + 1}]]
                }
            }
        }
    }
    return {}
}

proc in_band {x y} {
    set die $::die
    return [expr {$x < [$die xMin] + $::band || $y < [$die yMin] + $::band
                  || $x > [$die xMax] - $::band || $y > [$die yMax] - $::band}]
}

# ================================================================
# Isolation of the routed tile's nets
# ================================================================

# The new logic reads nets of paths that met with little to spare. Each
# such net drives the new pins through one buffer of their own, so that
# the routed path sees a single small load more.
set isolated 0
set moved_taps 0
foreach net [$block getNets] {
    if {![dict exists $original_nets [$net getName]] || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
    }
    set new_pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && ![dict exists $original_status [$inst getName]]} {
            lappend new_pins $iterm
        }
    }
    if {![llength $new_pins]} {
        continue
    }
    incr isolated
    set source $net
    set master $isolation_buffer
    if {[net_in_band $net]} {
        set tap [tap_outside_band $net]
        if {[llength $tap]} {
            lassign $tap source inverted
            if {$inverted} {
                set master $isolation_inverter
            }
            incr moved_taps
        }
    }
    set buffer [odb::dbInst_create $block [$db findMaster $master] ${prefix}_isolate_$isolated]
    set branch [odb::dbNet_create $block ${prefix}_isolate_net_$isolated]
    [$buffer findITerm A] connect $source
    set net $source
    [$buffer findITerm Y] connect $branch
    foreach iterm $new_pins {
        $iterm disconnect
        $iterm connect $branch
    }
    touch $net
    touch $branch
    set driver [$net getFirstOutput]
    if {![net_in_band $net] && $driver ne "NULL" && [[$driver getInst] isPlaced]} {
        $buffer setLocation {*}[[$driver getInst] getLocation]
        $buffer setPlacementStatus PLACED
    } elseif {[net_in_band $net]} {
        # A net with wires in the band is joined where it runs inside
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[dict exists $original_status [$inst getName]] && [$inst isPlaced]
                && ![in_band {*}[$inst getLocation]]} {
                lassign [$inst getLocation] x y
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
        if {$count} {
            $buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
            $buffer setPlacementStatus PLACED
        }
    }
    lappend added_cells $buffer
}
puts "phase_eco: $isolated nets of the routed tile isolated by a buffer, $moved_taps of them tapped outside the band"

# ================================================================
# Logic that nothing reads any more
# ================================================================

proc unread {inst} {
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        incr outputs
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} {
            return 0
        }
    }
    return [expr {$outputs > 0}]
}

# Only logic behind a released next state is a candidate, so that
# cells the routed tile already left unread stay as they are
set removed {}
set destroyed_nets {}
set candidates {}
foreach net $released {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        lappend candidates [[$driver getInst] getName]
    }
}
while {[llength $candidates]} {
    set next {}
    foreach name [lsort -unique $candidates] {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [[$inst getMaster] isSequential] || ![unread $inst]} {
            continue
        }
        if {[string match "clk*" $name] || [[$inst getMaster] getType] ne "CORE"} {
            continue
        }
        set outputs {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                lappend outputs $net
            } elseif {[$iterm isInputSignal]} {
                foreach driver [$net getITerms] {
                    if {[$driver isOutputSignal]} {
                        lappend next [[$driver getInst] getName]
                    }
                }
                touch $net
            }
        }
        lappend removed $name
        odb::dbInst_destroy $inst
        foreach net $outputs {
            dict unset touched [$net getName]
            lappend destroyed_nets [$net getName]
            odb::dbNet_destroy $net
        }
    }
    set candidates $next
}
puts "phase_eco: [llength $removed] cells removed that nothing reads"

# ================================================================
# Placement of the new cells
# ================================================================


# New cells start at the centre of what they connect to, in as many
# passes as the longest chain of new cells needs
proc place_new_cells {} {
    for {set pass 0} {$pass < 20} {incr pass} {
        set open 0
        foreach inst $::added_cells {
            if {[$inst isPlaced]} {
                continue
            }
            set points {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                    set centre [net_centre $net]
                    if {[llength $centre]} {
                        lappend points $centre
                    }
                }
            }
            if {[llength $points] == 0} {
                incr open
                continue
            }
            set sum_x 0
            set sum_y 0
            foreach point $points {
                incr sum_x [lindex $point 0]
                incr sum_y [lindex $point 1]
            }
            $inst setLocation [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
            $inst setPlacementStatus PLACED
        }
        if {$open == 0} {
            break
        }
    }
}

place_new_cells

# ================================================================
# Clock and scan of the new flops
# ================================================================

# Each new flop takes the clock leaf, scan enable and place of the
# nearest scan flop whose leaf has not taken two new flops yet, and
# follows it in its chain, so that no leaf buffer gets more than two
# loads more.
set loop_flops {}
set scan_flops {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [$inst findITerm SI] eq "NULL" || ![$inst isPlaced]} {
        continue
    }
    lappend scan_flops $inst
    if {[string match "u_phase_loop.*" [$inst getName]]} {
        lappend loop_flops $inst
    }
}
set leaf_load [dict create]
set leaf_limit 2

# Leaves behind a clock gate stay out, since the new flops run on every
# cycle
proc ungated_leaf {net} {
    while {1} {
        if {[llength [$net getBTerms]]} {
            return 1
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|CKINV|CKBUF)} [[$inst getMaster] getName]]} {
            return 0
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
}
set ungated [dict create]
foreach inst $scan_flops {
    set leaf [[$inst findITerm CLK] getNet]
    if {![dict exists $ungated [$leaf getName]]} {
        dict set ungated [$leaf getName] [ungated_leaf $leaf]
    }
}

# New logic is not placed yet, so a flop whose next state comes from
# new cells alone is placed by the phase loop's own flops
set loop_x 0
set loop_y 0
foreach other $loop_flops {
    lassign [$other getLocation] x y
    incr loop_x $x
    incr loop_y $y
}
set loop_centre [list [expr {$loop_x / [llength $loop_flops]}] [expr {$loop_y / [llength $loop_flops]}]]

proc scan_successor_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            return $iterm
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    set found [scan_successor_iterm [$output getNet]]
                    if {$found ne ""} {
                        return $found
                    }
                }
            }
        }
    }
    return ""
}

foreach flop $added_flops {
    set data_centre [net_centre [[$flop findITerm D] getNet]]
    if {![llength $data_centre]} {
        set data_centre $loop_centre
    }
    set best ""
    set best_distance 0
    foreach other $scan_flops {
        set leaf [[[$other findITerm CLK] getNet] getName]
        if {[[[$other findITerm CLK] getNet] isDoNotTouch] || [[[$other findITerm SE] getNet] isDoNotTouch]} {
            continue
        }
        if {![dict get $ungated $leaf] || [net_in_band [[$other findITerm CLK] getNet]]
            || [net_in_band [[$other findITerm SE] getNet]] || [net_in_band [[$other findITerm QN] getNet]]} {
            continue
        }
        if {[dict exists $leaf_load $leaf] && [dict get $leaf_load $leaf] >= $leaf_limit} {
            continue
        }
        lassign [$other getLocation] x y
        set distance [expr {abs($x - [lindex $data_centre 0]) + abs($y - [lindex $data_centre 1])}]
        if {$best ne "" && $distance >= $best_distance} {
            continue
        }
        if {[scan_successor_iterm [[$other findITerm QN] getNet]] ne ""} {
            set best $other
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "phase_eco: no scan flop with room on its clock leaf for [$flop getName]"
    }
    foreach pin {CLK SE} {
        set net [[$best findITerm $pin] getNet]
        [$flop findITerm $pin] connect $net
        touch $net
    }
    dict incr leaf_load [[[$flop findITerm CLK] getNet] getName]
    set successor [scan_successor_iterm [[$best findITerm QN] getNet]]
    set chain_net [$successor getNet]
    $successor disconnect
    [$flop findITerm SI] connect $chain_net
    $successor connect [[$flop findITerm QN] getNet]
    touch $chain_net
    touch [[$flop findITerm QN] getNet]
    $flop setLocation {*}[$best getLocation]
    $flop setPlacementStatus PLACED
    puts "phase_eco: [$flop getName] clocked by [[[$flop findITerm CLK] getNet] getName], after [$best getName] in its chain"
}

place_new_cells

# Only the new cells move in legalisation
proc lock_original_cells {} {
    foreach inst [$::block getInsts] {
        if {[dict exists $::original_status [$inst getName]] && [$inst isPlaced]} {
            $inst setPlacementStatus LOCKED
        }
    }
}

proc release_original_cells {} {
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $::original_status $name]} {
            $inst setPlacementStatus [dict get $::original_status $name]
        }
    }
}

lock_original_cells
detailed_placement
release_original_cells
global_connect

# ================================================================
# Timing of the new logic
# ================================================================

# Synthesis leaves input paths 170 to 190 ps short, which the 1.0 flow
# repairs after placement. The same repair runs here.
set untouchable {}
foreach inst [$block getInsts] {
    if {[dict exists $original_status [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend untouchable $inst
    }
}
unset_dont_touch [exchange_output_nets]
set_opt_config -area_per_period $eco_area_per_period
lock_original_cells

# Repair works on the new cells and nets only: the routed tile's cells
# keep their size and place, and its nets take no buffers, since the
# isolation buffers stand between them and the new logic.
set held_nets {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $original_nets $name] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
keep_original_sizes


repair_timing -hold -hold_margin $hold_margin
keep_original_sizes
foreach net $held_nets {
    $net setDoNotTouch 0
}
release_original_cells
set_dont_touch [exchange_output_nets]
foreach inst $untouchable {
    $inst setDoNotTouch 0
}

set repair_cells 0
foreach inst [$block getInsts] {
    if {![dict exists $original_status [$inst getName]] && [lsearch -exact $added_cells $inst] < 0
        && [lsearch -exact $added_flops $inst] < 0} {
        incr repair_cells
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                touch [$iterm getNet]
            }
        }
    }
}
puts "phase_eco: $repair_cells cells added by repair"

lock_original_cells
detailed_placement
release_original_cells
global_connect

# ================================================================
# Routing of the changed nets
# ================================================================

# A changed net with metal in the band keeps its wires, and the router
# joins its new pins to them
dict for {name net} $touched {
    if {[dict exists $original_nets $name] && [$block findNet $name] ne "NULL"
        && [net_terms $net] eq [dict get $original_nets $name]} {
        dict unset touched $name
    }
}

set rerouted 0
set joined 0
set channel [open [report_file phase_eco_nets.txt] w]
dict for {name net} $touched {
    if {[$block findNet $name] ne "NULL"} {
        set wire [$net getWire]
        if {$wire ne "NULL" && [net_in_band $net]} {
            incr joined
            puts "phase_eco: $name keeps its wires in the band"
        } elseif {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        puts $channel $name
        incr rerouted
    }
}
foreach name $destroyed_nets {
    puts $channel $name
}
close $channel
puts "phase_eco: $rerouted nets routed again, [expr {$rerouted - $joined}] of them from scratch"

# The tile's abstract keeps its shapes within the band at the outline,
# which the macro was routed against. Every net with wires there is
# fixed for the router, and global routing finds no room in the band,
# so that new wires keep out of it.
set fixed_nets {}
foreach net [$block getNets] {
    if {[net_in_band $net] && [$net getWire] ne "NULL"} {
        $net setWireType FIXED
        lappend fixed_nets $net
    }
}
puts "phase_eco: [llength $fixed_nets] nets with wires in the band fixed for the router"
set critical_fixed 0
dict for {name unused} $critical_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL" && ![net_in_band $net]} {
        $net setWireType FIXED
        lappend fixed_nets $net
        incr critical_fixed
    }
}
puts "phase_eco: $critical_fixed nets of short setup paths fixed for the router"

# The clock tree keeps its routes where no register joined it
set clock_fixed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL" && [$net getWireType] ne "FIXED"} {
        $net setWireType FIXED
        lappend fixed_nets $net
        incr clock_fixed
    }
}
puts "phase_eco: $clock_fixed clock nets fixed for the router"

# The macro routes over the band on the top signal layer's free tracks,
# beside the tile's own wires there, so those tracks are blocked for the
# new wires. New wires into cells of the band stay below that layer.
set band_top_layer [[$db getTech] findLayer [lindex [split $signal_layers -] end]]
set band_obstructions {}
set channel [open $::env(ECO_BAND_KEEPOUT)]
while {[gets $channel line] >= 0} {
    if {[llength $line] == 4} {
        lappend band_obstructions [odb::dbObstruction_create $block $band_top_layer {*}$line]
    }
}
close $channel
puts "phase_eco: [llength $band_obstructions] blockages on free [$band_top_layer getName] tracks in the band"

global_route -end_incremental
detailed_route -output_drc [report_file phase_eco_drc.rpt] -or_seed $router_seed -verbose 1

# A new cell that the router cannot reach beside a fixed wire moves a
# few sites, and its nets are routed again
proc violating_new_cells {report} {
    set cells {}
    set channel [open $report]
    while {[gets $channel line] >= 0} {
        if {![regexp {srcs:(.*)} $line -> sources]} {
            continue
        }
        foreach source $sources {
            if {[regexp {^inst:(.*)$} $source -> name]} {
                set inst [$::block findInst $name]
            } elseif {[regexp {^net:(.*)$} $source -> name] && ![dict exists $::original_nets $name]} {
                set inst ""
                set net [$::block findNet $name]
                if {$net ne "NULL"} {
                    foreach iterm [$net getITerms] {
                        if {![dict exists $::original_status [[$iterm getInst] getName]]} {
                            lappend cells [$iterm getInst]
                        }
                    }
                }
                continue
            } else {
                continue
            }
            if {$inst ne "NULL" && ![dict exists $::original_status [$inst getName]]} {
                lappend cells $inst
            }
        }
    }
    close $channel
    return [lsort -unique $cells]
}

for {set round 1} {$round <= $eco_route_rounds} {incr round} {
    set cells [violating_new_cells [report_file phase_eco_drc.rpt]]
    if {![llength $cells]} {
        break
    }
    puts "phase_eco: round $round moves [llength $cells] new cells that the router could not clear"
    global_route -start_incremental
    foreach inst $cells {
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + $round * 2160}] $y
        $inst setPlacementStatus PLACED
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![net_in_band $net]} {
                set wire [$net getWire]
                if {$wire ne "NULL"} {
                    odb::dbWire_destroy $wire
                }
                touch $net
            }
        }
    }
    lock_original_cells
    detailed_placement
    release_original_cells
    global_route -end_incremental
    detailed_route -output_drc [report_file phase_eco_drc.rpt] -or_seed $router_seed -verbose 1
}
foreach net $fixed_nets {
    $net setWireType ROUTED
}
foreach blockage $band_blockages {
    odb::dbBlockage_destroy $blockage
}
foreach obstruction $band_obstructions {
    odb::dbObstruction_destroy $obstruction
}

filler_placement $filler_cells
global_connect
check_placement

# ================================================================
# Result
# ================================================================

# Paths of the routed tile that the new loads slowed get cells of a
# faster Vt, on the extracted wires. The cells keep their pins, so
# nothing moves and no wire changes.
extract_routed_parasitics
set swapped_before [dict create]
foreach inst [$block getInsts] {
    dict set swapped_before [$inst getName] [[$inst getMaster] getName]
}
set held_nets {}
foreach net [$block getNets] {
    if {![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
# Cells in the band keep their Vt: the abstract keeps the band's
# implant shapes as drawn
set band_cells {}
foreach inst [$block getInsts] {
    if {[box_in_band [$inst getBBox]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend band_cells $inst
    }
}
repair_timing -setup -sequence vt_swap -setup_margin $eco_swap_margin
keep_original_sizes

# Repair leaves flops and the fixed port buffers at their Vt. The cells
# of the setup paths still short of the margin at SS, those included,
# take the SLVT twin of their master, which has the same pins, so the
# port buffers stay where they are and keep their wires. Clock gates
# keep their Vt, so that no register's clock moves.
proc swap_path_cells {margin} {
    set swapped 0
    foreach path [find_timing_paths -path_delay max -corner SS -group_path_count 200 \
                      -endpoint_path_count 1 -slack_max $margin] {
        foreach point [get_property $path points] {
            set pin_name [get_full_name [get_property $point pin]]
            set slash [string last / $pin_name]
            if {$slash < 0} {
                continue
            }
            set inst [$::block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
            if {$inst eq "NULL" || ([$inst isDoNotTouch] && ![regexp {^(input|output)[0-9]+$} [$inst getName]])
                || [box_in_band [$inst getBBox]]} {
                continue
            }
            set master [[$inst getMaster] getName]
            if {[regexp {^ICG} $master] || ![regexp {^(.*)_ASAP7_75t_[LR]$} $master -> base]} {
                continue
            }
            set twin [$::db findMaster ${base}_ASAP7_75t_SL]
            if {$twin ne "NULL"} {
                set fixed [$inst isDoNotTouch]
                $inst setDoNotTouch 0
                $inst swapMaster $twin
                $inst setDoNotTouch $fixed
                incr swapped
            }
        }
    }
    return $swapped
}

for {set round 1} {$round <= 4} {incr round} {
    set count [swap_path_cells $eco_swap_margin]
    puts "phase_eco: swap round $round, $count path cells to SLVT"
    if {$count == 0} {
        break
    }
}

# The macro's exchange outputs come straight from the exchange output
# registers, and flat timing of 1.0 left those paths 1.4 to 2.3 ps at SS.
# The new wires beside the tile's clock nets make every register's clock
# up to 4.5 ps later, which the tile's own budgets do not show, since
# they count from a register of the same tree. These registers take their
# SLVT twin, which has the same pins.
set exchange_swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^u_exchange\.x[lr]_dout\\?\[[0-9]+\\?\]} [$inst getName]] && ![box_in_band [$inst getBBox]]
        && [regexp {^(.*)_ASAP7_75t_[LR]$} $master -> base]} {
        set twin [$::db findMaster ${base}_ASAP7_75t_SL]
        if {$twin ne "NULL"} {
            set fixed [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $inst swapMaster $twin
            $inst setDoNotTouch $fixed
            incr exchange_swapped
        }
    }
}
puts "phase_eco: $exchange_swapped exchange output registers to SLVT"

foreach net $held_nets {
    $net setDoNotTouch 0
}
foreach inst $band_cells {
    $inst setDoNotTouch 0
}
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $swapped_before $name] && [dict get $swapped_before $name] ne [[$inst getMaster] getName]} {
        incr swapped
    }
}
puts "phase_eco: $swapped cells swapped to a faster Vt"

extract_routed_parasitics
report_corner_timing phase_eco_after $repair_corners
scan_write_chains [report_file phase_eco_chains.txt] $scan_chains scan_in

set channel [open [report_file phase_eco.txt] w]
puts $channel [format "%-24s %d" cells_added $cell_count]
puts $channel [format "%-24s %d" flops_added $flop_count]
puts $channel [format "%-24s %d" repair_cells_added $repair_cells]
puts $channel [format "%-24s %d" cells_swapped $swapped]
puts $channel [format "%-24s %d" cells_removed [llength $removed]]
puts $channel [format "%-24s %d" nets_rerouted $rerouted]
foreach name [lsort $removed] {
    puts $channel "removed $name"
}
close $channel

save_stage 6_1_eco
