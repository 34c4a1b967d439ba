# ----------------------------------------------------------------
# top.tcl
# Procedures of the macro's layout flow
# ----------------------------------------------------------------

# ================================================================
# Macros by query
# ================================================================

proc top_masters_instances {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return $found
}

# Tiles by row and column, as a dict such as {x 3} -> instance
proc top_tiles {} {
    set tiles [dict create]
    foreach inst [top_masters_instances eq_tile] {
        if {![regexp {u_tile_([xy])([0-7])$} [$inst getName] -> row column]} {
            error "tile [$inst getName] has no row and column in its name"
        }
        dict set tiles [list $row $column] $inst
    }
    if {[dict size $tiles] != 16} {
        error "found [dict size $tiles] tiles, not 16"
    }
    return $tiles
}

# Deskew SRAMs by carrier. The carrier is the one index in the
# instance's name, such as g_carrier[3].u_deskew.u_line.u_macro.
proc top_deskew_srams {} {
    set srams [dict create]
    foreach inst [top_masters_instances fakeregfile_64x64] {
        set indexes [regexp -all -inline {[\[_]([0-7])\\?[\]._]} [$inst getName]]
        if {[llength $indexes] != 2} {
            error "deskew SRAM [$inst getName] has no single carrier index in its name"
        }
        dict set srams [lindex $indexes 1] $inst
    }
    if {[dict size $srams] != 8} {
        error "found [dict size $srams] deskew SRAMs for 8 carriers"
    }
    return $srams
}

proc top_store_sram {} {
    set found [top_masters_instances fakeram_256x64]
    if {[llength $found] != 1} {
        error "found [llength $found] tap stores, not one"
    }
    return [lindex $found 0]
}

# ================================================================
# Geometry
# ================================================================

proc top_dbu {} {
    return [[ord::get_db_tech] getDbUnitsPerMicron]
}

proc top_snap_up {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc top_snap_down {value step} {
    return [expr {floor($value / $step + 1e-9) * $step}]
}

proc top_snap_near {value step} {
    return [expr {round($value / $step) * $step}]
}

# Size of a master in microns
proc top_master_size {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "no LEF gives $master_name"
    }
    set dbu [top_dbu]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Box of a placed instance in microns
proc top_inst_box {inst} {
    set box [$inst getBBox]
    set dbu [top_dbu]
    return [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                 [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# Centre of a macro pin in microns, as placed
proc top_pin_centre {inst pin_name} {
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $pin_name"
    }
    set box [$iterm getBBox]
    set dbu [top_dbu]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Nearest track of a layer to a position, in microns
proc top_track {layer direction target} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set dbu [top_dbu]
    if {$direction eq "x"} {
        set positions [$grid getGridX]
    } else {
        set positions [$grid getGridY]
    }
    set goal [expr {round($target * $dbu)}]
    set best [lindex $positions 0]
    foreach position $positions {
        if {abs($position - $goal) < abs($best - $goal)} {
            set best $position
        }
    }
    return [expr {double($best) / $dbu}]
}

# ================================================================
# Pins
# ================================================================

proc top_bus_bits {bus} {
    set names {}
    set count [llength [get_ports -quiet "$bus\[*\]"]]
    for {set bit 0} {$bit < $count} {incr bit} {
        lappend names "$bus\[$bit\]"
    }
    return $names
}

# Places ports in order along the bottom or top edge between two x
# positions, spread evenly and each on an M5 track
proc top_place_edge_pins {names edge from to} {
    upvar #0 edge_pin_layer layer pin_length length
    set die [[ord::get_db_block] getDieArea]
    set dbu [top_dbu]
    if {$edge eq "bottom"} {
        set y [expr {[$die yMin] / double($dbu) + $length / 2}]
    } else {
        set y [expr {[$die yMax] / double($dbu) - $length / 2}]
    }
    set count [llength $names]
    set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0.0}]
    set index 0
    set last -1.0
    foreach name $names {
        set x [top_track $layer x [expr {$from + $index * $step}]]
        if {$x <= $last} {
            error "pins $name and the one before share a track: widen $edge $from-$to"
        }
        place_pin -pin_name $name -layer $layer -location [list $x $y] \
            -pin_size [list 0.024 $length]
        set last $x
        incr index
    }
}

# Places a port on the left or right edge at the height of a tile pin
proc top_place_side_pin {name edge y} {
    upvar #0 side_pin_layer layer pin_length length
    set die [[ord::get_db_block] getDieArea]
    set dbu [top_dbu]
    if {$edge eq "left"} {
        set x [expr {[$die xMin] / double($dbu) + $length / 2}]
    } else {
        set x [expr {[$die xMax] / double($dbu) - $length / 2}]
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $length 0.024]
}

# ================================================================
# Nets through buffers
# ================================================================

# The pins that a net reaches through buffers and inverters, as a
# list of {instance pin} pairs and port names
proc top_net_sinks {net} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend sinks [$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } else {
                lappend sinks [list [$inst getName] [[$iterm getMTerm] getName]]
            }
        }
    }
    return $sinks
}

# The net of a clock tree that drives registers and whose driver
# stands nearest to an instance
proc top_nearest_leaf_net {root inst} {
    lassign [top_inst_box $inst] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    set dbu [top_dbu]
    set best NULL
    set best_distance 1e9
    set nets [list $root]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set leaf 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[regexp {^(BUF|INV)} [$master getName]]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } elseif {[$master isSequential] && ![$master isBlock]} {
                set leaf 1
            }
        }
        if {!$leaf} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lassign [[$iterm getInst] getLocation] driver_x driver_y
                set distance [expr {abs($driver_x / double($dbu) - $x) + abs($driver_y / double($dbu) - $y)}]
                if {$distance < $best_distance} {
                    set best $net
                    set best_distance $distance
                }
            }
        }
    }
    if {$best eq "NULL"} {
        error "no leaf net of [$root getName] found for [$inst getName]"
    }
    return $best
}

# ================================================================
# Modes
# ================================================================

# Wires of a stage for timing. The constraints are read between two
# of these calls: the reference pins of the port budgets are chosen
# on the wires, and the port loads join the wires after them.
proc top_wires {kind} {
    switch $kind {
        placement { estimate_parasitics -placement }
        global    { estimate_parasitics -global_routing }
        routed    { extract_routed_parasitics }
    }
}

# Both modes in one session, so that repairs see the hold of scan
# shift too. The corners of the session time the functional mode,
# and scenes of the same corners time the shift mode.
proc top_read_modes {corners} {
    set ::clock_tree_built 1
    read_sdc -mode func $::func_sdc
    read_sdc -mode shift $::shift_sdc
    foreach corner $corners {
        define_scene shift_$corner -mode shift -liberty $::env(LIBS_$corner)
    }
}

# Setup and hold of every scene in the session, one line a scene,
# with the worst paths of each
proc top_report_scenes {prefix} {
    set channel [open [report_file $prefix.txt] w]
    puts $channel [format "%-10s %12s %12s %12s %12s" scene worst_setup setup_tns worst_hold hold_tns]
    foreach scene [sta::scenes] {
        set name [$scene name]
        puts $channel [format "%-10s %9.1f ps %9.1f ps %9.1f ps %9.1f ps" $name \
            [worst_slack -max -scene $name] [total_negative_slack -max -scene $name] \
            [worst_slack -min -scene $name] [total_negative_slack -min -scene $name]]
        set file_name [string tolower $name]
        report_checks -path_delay max -scene $name -group_path_count 10 \
            -fields {fanout cap slew input_pins} -digits 1 > [report_file $prefix.$file_name.setup.rpt]
        report_checks -path_delay min -scene $name -group_path_count 10 \
            -fields {fanout cap slew input_pins} -digits 1 > [report_file $prefix.$file_name.hold.rpt]
    }
    close $channel
    report_check_types -max_slew -max_capacitance -max_fanout -violators \
        > [report_file $prefix.electrical.rpt]
}

# ================================================================
# Hold padding
# ================================================================

# Delay cells on setup misses shrink one size at a time while every
# scene keeps the hold margin through them. Returns the nets of the
# cells that shrank.
proc top_trim_hold_padding {setup_margin hold_margin} {
    set next_smaller {HB4xp67 HB3xp67 HB3xp67 HB2xp67 HB2xp67 HB1xp67 HB1xp67 BUFx2}
    set nets {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -slack_max $setup_margin] {
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} {
                continue
            }
            set cell [get_cells -of_objects $pin]
            if {![regexp {^(HB\dxp67)(_ASAP7_75t_.*)$} [get_property $cell ref_name] -> size flavour]} {
                continue
            }
            while {[dict exists $next_smaller $size]} {
                set master [get_property $cell ref_name]
                replace_cell $cell [dict get $next_smaller $size]$flavour
                set hold [get_property [lindex [find_timing_paths -through $pin -path_delay min] 0] slack]
                if {$hold < $hold_margin} {
                    replace_cell $cell $master
                    break
                }
                set size [dict get $next_smaller $size]
                foreach cell_pin [get_pins -of_objects $cell] {
                    lappend nets [get_full_name [get_nets -of_objects $cell_pin]]
                }
            }
        }
    }
    return [lsort -unique $nets]
}

# ================================================================
# Exchange ports
# ================================================================

# Steps that buffer nets leave the first exchange port nets alone
# and may buffer the others
proc top_keep_exchange_nets {kept {free {}}} {
    if {[llength $kept]} {
        foreach port [get_ports $kept] {
            set_dont_touch [get_nets -of_objects $port]
        }
    }
    if {[llength $free]} {
        foreach port [get_ports $free] {
            unset_dont_touch [get_nets -of_objects $port]
        }
    }
}

# The repair leaves hold misses on nets from an input port straight
# to a tile pin. Small buffers go in front of the tile pin, one at a
# time, until hold has its margin or setup would lose its own.
proc top_mend_exchange_hold {patterns margin cell limit} {
    set block [ord::get_db_block]
    set added 0
    foreach port [get_ports $patterns] {
        set tile_pin {}
        foreach iterm [[$block findNet [get_full_name [get_nets -of_objects $port]]] getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                set tile_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
                lassign [top_pin_centre [$iterm getInst] [[$iterm getMTerm] getName]] x y
            }
        }
        if {$tile_pin eq {}} {
            continue
        }
        for {set step 0} {$step < $limit} {incr step} {
            set hold [get_property [lindex [find_timing_paths -through $port -path_delay min] 0] slack]
            set setup [get_property [lindex [find_timing_paths -through $port -path_delay max] 0] slack]
            if {$hold >= $margin || $setup < 2 * $margin} {
                break
            }
            insert_buffer -buffer_cell $cell -load_pins [get_pins $tile_pin] -location [list $x $y] \
                -buffer_name exchange_hold -net_name exchange_hold_wire
            incr added
        }
    }
    puts "exchange hold: $added buffers before tile pins"
    return $added
}

# The cells between a tile's exchange output pin and its port, from
# the port back to the tile: the port buffer first, then any delay
# cells. Each has one input; a net with other loads ends the walk.
proc top_exchange_output_chain {port} {
    set block [ord::get_db_block]
    set net [$block findNet [get_full_name [get_nets -of_objects $port]]]
    set chain {}
    while {1} {
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            error "exchange output [get_full_name $port]: net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] isBlock]} {
            return [list $chain $net]
        }
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
        if {[llength $inputs] != 1} {
            error "exchange output [get_full_name $port]: [$inst getName] is no buffer between tile and port"
        }
        lappend chain $inst
        set net [[lindex $inputs 0] getNet]
        if {[llength [$net getITerms]] != 2} {
            error "exchange output [get_full_name $port]: net [$net getName] fans out between tile and port"
        }
    }
}

# Every net from a tile's exchange output pin to its port is kept out
# of repair. The port buffer's input net ran out to a hold buffer and
# a BUFx2 from the repair of the whole macro, 70 ps at SS, and flat
# timing then missed setup at SS by 7.6 ps on the outputs of u_tile_y0
# (run top-8) where the extracted layout needed a third of that delay
# for hold. Padding on these nets comes only from
# top_mend_exchange_output_hold.
proc top_keep_exchange_outputs {patterns} {
    set kept 0
    foreach port [get_ports $patterns] {
        lassign [top_exchange_output_chain $port] chain tile_net
        set_dont_touch [get_nets -of_objects $port]
        set_dont_touch [get_nets [$tile_net getName]]
        incr kept 2
        foreach inst $chain {
            foreach iterm [$inst getITerms] {
                if {([$iterm isInputSignal] || [$iterm isOutputSignal]) && [$iterm getNet] ne "NULL"} {
                    set_dont_touch [get_nets [[$iterm getNet] getName]]
                    incr kept
                }
            }
        }
    }
    return $kept
}

# Hold on the exchange outputs: small buffers go in front of the port
# buffer, one at a time, until hold has its margin or setup has less
# than its floor. Returns the nets whose pins changed.
proc top_mend_exchange_output_hold {patterns margin setup_floor cell limit} {
    set added 0
    set touched {}
    foreach port [get_ports $patterns] {
        set port_buffer [lindex [lindex [top_exchange_output_chain $port] 0] 0]
        if {$port_buffer eq {}} {
            error "exchange output [get_full_name $port] has no port buffer"
        }
        set load_pin {}
        foreach iterm [$port_buffer getITerms] {
            if {[$iterm isInputSignal]} {
                set load_pin "[$port_buffer getName]/[[$iterm getMTerm] getName]"
                lassign [top_pin_centre $port_buffer [[$iterm getMTerm] getName]] x y
            }
        }
        for {set step 0} {$step < $limit} {incr step} {
            set hold [get_property [lindex [find_timing_paths -through $port -path_delay min] 0] slack]
            set setup [get_property [lindex [find_timing_paths -through $port -path_delay max] 0] slack]
            if {$hold >= $margin || $setup < $setup_floor} {
                break
            }
            set split_net [get_nets -of_objects [get_pins $load_pin]]
            lappend touched [get_full_name $split_net]
            unset_dont_touch $split_net
            insert_buffer -buffer_cell $cell -load_pins [get_pins $load_pin] -location [list $x $y] \
                -buffer_name exchange_out_hold -net_name exchange_out_hold_wire
            lappend touched [get_full_name [get_nets -of_objects [get_pins $load_pin]]]
            incr added
        }
    }
    top_keep_exchange_outputs $patterns

    # Later hold repair pads ends that meet hold narrowly, and had
    # turned such a BUFx2 into an HB2 with 43 ps of hold left at FF,
    # which cost xl_dout[29] 40 ps of setup at SS (run top-16)
    set padding [get_cells -quiet exchange_out_hold*]
    if {[llength $padding]} {
        set_dont_touch $padding
    }
    puts "exchange hold: $added buffers before exchange output port buffers"
    return [lsort -unique $touched]
}

# ================================================================
# Scan
# ================================================================

# Swaps every flop among the standard cells to its scan twin, as the
# shared swap does, but passes over the tiles and SRAMs, which count
# as sequential blocks
proc top_swap_flops {twins} {
    set db [ord::get_db]
    set swapped 0
    set missed {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$master isSequential]} {
            continue
        }
        set name [$master getName]
        regexp {^([^_]+)_(.+)$} $name -> base suffix
        if {$base in [dict values $twins] || [string match ICG* $base]} {
            continue
        }
        if {![dict exists $twins $base]} {
            lappend missed "[$inst getName] ($name)"
            continue
        }
        set twin [$db findMaster [dict get $twins $base]_$suffix]
        if {$twin eq "NULL"} {
            error "scan twin [dict get $twins $base]_$suffix is not in the libraries"
        }
        scan_replace_master $inst $twin
        incr swapped
    }
    if {[llength $missed]} {
        error "flops without a scan twin: [lrange $missed 0 9]"
    }
    puts "scan: $swapped flops swapped to scan twins"
    return $swapped
}

# Flops whose D a net reaches through buffers and inverters
proc top_flops_behind {net} {
    set block [ord::get_db_block]
    set flops {}
    foreach sink [top_net_sinks $net] {
        if {[llength $sink] != 2 || [lindex $sink 1] ne "D"} {
            continue
        }
        set inst [$block findInst [lindex $sink 0]]
        if {[[$inst getMaster] isSequential]} {
            lappend flops $inst
        }
    }
    return $flops
}

# The two synchronizer stages behind each reset port
proc top_synchronizer_flops {ports} {
    set block [ord::get_db_block]
    set found {}
    foreach port $ports {
        set first [top_flops_behind [[$block findBTerm $port] getNet]]
        if {[llength $first] != 1} {
            error "$port reaches [llength $first] flops, not one first synchronizer stage"
        }
        set first [lindex $first 0]
        set second {}
        foreach iterm [$first getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend second {*}[top_flops_behind [$iterm getNet]]
            }
        }
        if {[llength $second] != 1} {
            error "$port's first stage [$first getName] feeds [llength $second] flops, not one"
        }
        lappend found $first [lindex $second 0]
    }
    return $found
}

# Scan flops whose clock pin a clock port reaches through buffers
proc top_scan_flops_of_clock {clock_port} {
    set block [ord::get_db_block]
    set flops {}
    foreach sink [top_net_sinks [[$block findBTerm $clock_port] getNet]] {
        if {[llength $sink] != 2} {
            continue
        }
        set inst [$block findInst [lindex $sink 0]]
        if {![[$inst getMaster] isBlock] && [[$inst getMaster] findMTerm SI] ne "NULL"} {
            lappend flops $inst
        }
    }
    return $flops
}

# Stitches scan flops into chains by location, as the shared stitcher
# does, but on ports from a given chain number on. The groups are
# pairs of a chain count and its flops, one group per clock, so that
# no chain crosses from one clock to the other. Each group's area is
# cut into vertical bands of equal flop count, and each chain climbs
# the left half of its band and comes down the right half. SI of
# each flop takes QN of the one before.
proc top_stitch_chains {groups first_chain enable_port in_port out_port} {
    set block [ord::get_db_block]
    set enable [[$block findBTerm $enable_port] getNet]
    set port_bit $first_chain
    set lengths {}
    foreach {chain_count group} $groups {
        set flops {}
        foreach inst $group {
            lappend flops [list $inst {*}[scan_location $inst]]
        }
        set total [llength $flops]
        if {$total < $chain_count} {
            error "only $total scan flops for $chain_count chains"
        }
        set flops [lsort -integer -index 1 $flops]

        set first 0
        for {set chain 0} {$chain < $chain_count} {incr chain} {
            set last [expr {($chain + 1) * $total / $chain_count}]
            set band [lrange $flops $first [expr {$last - 1}]]
            set first $last

            set half [expr {[llength $band] / 2}]
            set up [lsort -integer -index 2 [lrange $band 0 [expr {$half - 1}]]]
            set down [lsort -integer -decreasing -index 2 [lrange $band $half end]]

            set in_term [$block findBTerm "$in_port\[$port_bit\]"]
            set previous [$in_term getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "${in_port}_$port_bit"]
                $in_term connect $previous
            }
            foreach entry [concat $up $down] {
                set inst [lindex $entry 0]
                [$inst findITerm SE] connect $enable
                [$inst findITerm SI] connect $previous
                set previous [scan_output_net $inst QN]
            }

            set port [$block findBTerm "$out_port\[$port_bit\]"]
            set old [$port getNet]
            if {$old ne "NULL"} {
                scan_free_port_net $old
                $port disconnect
                odb::dbNet_destroy $old
            }
            $port connect $previous
            lappend lengths [llength $band]
            incr port_bit
        }
    }
    puts "scan: [tcl::mathop::+ {*}$lengths] flops in [llength $lengths] chains of [join $lengths {, }]"
    return $lengths
}

# Where each chain through the tiles goes: scan_in[4c+k] must reach
# u_tile_x<c>/scan_in[k], its scan_out[k] u_tile_y<c>/scan_in[k], and
# that one's scan_out[k] the port scan_out[4c+k]. One line a link,
# with ok or the sinks found instead.
proc top_check_tile_chains {file_name columns chains_per_tile} {
    set block [ord::get_db_block]
    set tiles [top_tiles]
    set faults 0
    set channel [open $file_name w]
    for {set column 0} {$column < $columns} {incr column} {
        set lower [[dict get $tiles [list x $column]] getName]
        set upper [[dict get $tiles [list y $column]] getName]
        for {set chain 0} {$chain < $chains_per_tile} {incr chain} {
            set bit [expr {$chains_per_tile * $column + $chain}]
            set links [list \
                [[$block findBTerm "scan_in\[$bit\]"] getNet] [list $lower "scan_in\[$chain\]"] \
                [[[$block findInst $lower] findITerm "scan_out\[$chain\]"] getNet] [list $upper "scan_in\[$chain\]"] \
                [[[$block findInst $upper] findITerm "scan_out\[$chain\]"] getNet] "scan_out\[$bit\]"]
            foreach {net goal} $links {
                set sinks [expr {$net eq "NULL" ? {} : [top_net_sinks $net]}]
                if {$sinks eq [list $goal]} {
                    set verdict ok
                } else {
                    set verdict "found {$sinks}"
                    incr faults
                }
                puts $channel "chain $bit to [join $goal /]: $verdict"
            }
        }
    }
    puts $channel "faults $faults"
    close $channel
    return $faults
}

# ================================================================
# Clock trunk and H-tree
# ================================================================

# The row that holds a point in microns
proc top_row_at {x y} {
    set dbu [top_dbu]
    set goal_x [expr {round($x * $dbu)}]
    set goal_y [expr {round($y * $dbu)}]
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {[$box yMin] <= $goal_y && $goal_y < [$box yMax] && [$box xMin] <= $goal_x && $goal_x < [$box xMax]} {
            return $row
        }
    }
    error "no row at ($x, $y) um"
}

# Middle height of the highest row that lies wholly between two
# heights, in microns
proc top_highest_row {y_low y_high} {
    set dbu [top_dbu]
    set best {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= $y_low * $dbu && [$box yMax] <= $y_high * $dbu} {
            set middle [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            if {$best eq {} || $middle > $best} {
                set best $middle
            }
        }
    }
    if {$best eq {}} {
        error "no row between $y_low and $y_high um"
    }
    return $best
}

# Places a clock buffer centred on x in the row that holds y, on the
# row's sites. The legalizer may still move it a few sites off a tap.
proc top_clock_cell {master_name name x y} {
    set master [[ord::get_db] findMaster $master_name]
    set row [top_row_at $x $y]
    set dbu [top_dbu]
    set site [[$row getSite] getWidth]
    lassign [$row getOrigin] row_x row_y
    set left [expr {round($x * $dbu - [$master getWidth] / 2.0)}]
    set left [expr {$row_x + round(double($left - $row_x) / $site) * $site}]
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    $inst setOrient [$row getOrient]
    $inst setLocation $left $row_y
    $inst setPlacementStatus PLACED
    return $inst
}

proc top_clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

# Joins a buffer between an input net and a new output net, named
# after the buffer with _out, since a netlist reader refuses a cell and
# a net of one name
proc top_clock_stage {master_name name x y input_net} {
    set inst [top_clock_cell $master_name $name $x $y]
    set output_net [top_clock_net ${name}_out]
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $output_net
    return $output_net
}

# Centre of a port's pin in microns
proc top_port_centre {port_name} {
    set box [[[ord::get_db_block] findBTerm $port_name] getBBox]
    set dbu [top_dbu]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# One node of the H-tree at the middle of its columns' clock pins,
# and the nodes below it. Returns the node net of each column.
proc top_htree {columns pin_x y input_net master_name} {
    set first [lindex $columns 0]
    set last [lindex $columns end]
    set middle [expr {([dict get $pin_x $first] + [dict get $pin_x $last]) / 2}]
    set net [top_clock_stage $master_name clock_htree_${first}_$last $middle $y $input_net]
    if {[llength $columns] == 1} {
        return [dict create $first $net]
    }
    set half [expr {[llength $columns] / 2}]
    return [dict merge \
        [top_htree [lrange $columns 0 [expr {$half - 1}]] $pin_x $y $net $master_name] \
        [top_htree [lrange $columns $half end] $pin_x $y $net $master_name]]
}

# Moves one pin of each instance to another net
proc top_move_pins {insts pin_name net} {
    foreach inst $insts {
        set iterm [$inst findITerm $pin_name]
        $iterm disconnect
        $iterm connect $net
    }
}

# Registers on the clock net of a port, the SRAMs and tiles left out
proc top_port_registers {port_name} {
    set found {}
    foreach iterm [[[[ord::get_db_block] findBTerm $port_name] getNet] getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential] && ![$master isBlock]} {
            lappend found $inst
        }
    }
    return $found
}

# Hangs the clock pins of a macro on a buffer of its own, a twin of
# the leaf buffer that ends nearest to it, so that the macro is
# clocked with those registers without loading their net. The buffer
# starts on the first pin and is legalized beside it.
proc top_hang_macro_clock {inst pins root_net name} {
    set leaf_net [top_nearest_leaf_net $root_net $inst]
    set leaf_driver [[$leaf_net getFirstOutput] getInst]
    set parent_net [[$leaf_driver findITerm A] getNet]
    lassign [top_pin_centre $inst [[[lindex $pins 0] getMTerm] getName]] x y
    set buffer [odb::dbInst_create [ord::get_db_block] [$leaf_driver getMaster] $name]
    set dbu [top_dbu]
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    set net [top_clock_net ${name}_out]
    [$buffer findITerm A] connect $parent_net
    [$buffer findITerm Y] connect $net
    foreach iterm $pins {
        $iterm connect $net
    }
}

# Mean of the early and late rising clock arrival at a pin, at the
# first scene of the session, which is the slow corner of the
# functional mode
proc top_clock_arrival {pin} {
    set scene [[lindex [sta::scenes] 0] name]
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    if {[regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    error "no rising clock arrival at [get_full_name $pin]"
}

# Registers whose clock pin a clock cell reaches through buffers
proc top_port_registers_by_tree {cell_name} {
    set block [ord::get_db_block]
    set output [[[$block findInst $cell_name] findITerm Y] getNet]
    set found {}
    foreach sink [top_net_sinks $output] {
        if {[llength $sink] != 2 || [lindex $sink 1] ne "CLK"} {
            continue
        }
        set inst [$block findInst [lindex $sink 0]]
        if {[[$inst getMaster] isSequential]} {
            lappend found $inst
        }
    }
    return $found
}

# Mean rising arrival at one pin of each instance
proc top_mean_arrival {insts pin_name} {
    set total 0.0
    foreach inst $insts {
        set total [expr {$total + [top_clock_arrival [get_pins "[$inst getName]/$pin_name"]]}]
    }
    return [expr {[llength $insts] ? $total / [llength $insts] : 0.0}]
}

# Mean arrival at the tiles' clock pins and the tiles' own insertion,
# whose sum is the target of the top's register trees, at the
# session's first corner
proc top_tree_target {} {
    set tile_lib [lsearch -inline -glob $::env(LIBS_SS) */eq_tile_SS.lib]
    set pins [lmap inst [dict values [top_tiles]] {get_pins [$inst getName]/clk}]
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [top_clock_arrival $pin]}]
    }
    set pin_mean [expr {$total / [llength $pins]}]
    set inside [expr {([top_block_tree_latency $tile_lib clk min $::tile_pin_slew] + \
                       [top_block_tree_latency $tile_lib clk max $::tile_pin_slew]) / 2}]
    return [list $pin_mean $inside]
}

# Takes the last balance buffer off a register tree: its driver
# moves onto its output net, so the names of the nets below stay
proc top_remove_balance_buffer {group} {
    set block [ord::get_db_block]
    set names {}
    foreach inst [$block getInsts] {
        if {[string match clock_balance_${group}* [$inst getName]]} {
            lappend names [$inst getName]
        }
    }
    if {![llength $names]} {
        return 0
    }
    set inst [$block findInst [lindex [lsort -dictionary $names] end]]
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm Y] getNet]
    set driver [$input_net getFirstOutput]
    unset_dont_touch [get_cells [$inst getName]]
    [$inst findITerm A] disconnect
    [$inst findITerm Y] disconnect
    $driver disconnect
    $driver connect $output_net
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $input_net
    return 1
}

# Brings the mean arrival of each register tree, below its tap
# clock_tap_GROUP, within half a balance step of the tiles' registers,
# by small buffers after the tap or by taking them off again. aclk is
# measured from its own pin. On estimated wires each step is timed
# again; on routed wires, whose new pieces have no parasitics yet, the
# count of steps follows from the first measurement. One line a tree
# goes to the report.
proc top_balance_trees {groups wires file_name} {
    upvar #0 balance_step step balance_limit limit balance_buffer cell
    lassign [top_tree_target] pin_mean inside
    set target [expr {$pin_mean + $inside}]
    set aclk_source [top_clock_arrival [get_pins clock_aclk_root/A]]
    set channel [open $file_name w]
    puts $channel [format "%-12s %10.1f ps" tile_pins $pin_mean]
    puts $channel [format "%-12s %10.1f ps" tile_inside $inside]
    puts $channel [format "%-12s %10.1f ps" target $target]
    puts $channel [format "%-12s %8s %10s %10s %6s" tap registers before after change]
    set changes 0
    foreach group $groups {
        set registers [top_port_registers_by_tree clock_tap_$group]
        if {![llength $registers]} {
            continue
        }
        set offset [expr {$group eq "aclk" ? $aclk_source : 0.0}]
        set before [expr {[top_mean_arrival $registers CLK] - $offset}]
        set mean $before
        set change 0
        lassign [top_inst_box [[ord::get_db_block] findInst clock_tap_$group]] x y

        # One direction a tree, so that a step larger than the window
        # cannot swing back and forth
        set later [expr {$target > $mean}]
        while {abs($change) < $limit && abs($target - $mean) > $step / 2} {
            if {$later} {
                insert_buffer -net clock_tap_${group}_out -buffer_cell $cell \
                    -location [list [expr {$x + 1.0}] $y] -buffer_name clock_balance_$group \
                    -net_name clock_balance_${group}_wire
                incr change
            } elseif {[top_remove_balance_buffer $group]} {
                incr change -1
            } else {
                break
            }
            if {$wires ne "routed"} {
                top_wires $wires
                set mean [expr {[top_mean_arrival $registers CLK] - $offset}]
            } else {
                set mean [expr {$before + $change * $step}]
            }
            if {($later && $mean > $target) || (!$later && $mean < $target)} {
                break
            }
        }
        puts $channel [format "%-12s %8d %8.1f ps %8.1f ps %6d" $group [llength $registers] $before $mean $change]
        incr changes [expr {abs($change)}]
    }
    close $channel
    return $changes
}

# Internal clock latency of a hardened block at an input slew, from
# the rising table of its Liberty clock tree path, in the file's
# time unit. kind is min or max.
proc top_block_tree_latency {lib_file pin_name kind slew} {
    set channel [open $lib_file]
    set text [read $channel]
    close $channel
    set start [string first "pin(\"$pin_name\")" $text]
    if {$start < 0} {
        set start [string first "pin($pin_name)" $text]
    }
    if {$start < 0} {
        error "$lib_file has no pin $pin_name"
    }
    set text [string range $text $start end]
    set at [string first "timing_type : ${kind}_clock_tree_path" $text]
    if {$at < 0} {
        return 0.0
    }
    set text [string range $text $at end]
    if {![regexp {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values]} {
        error "$lib_file: no rising $kind clock tree path at $pin_name"
    }
    set values [split $values ,]
    if {[llength $values] == 1} {
        return [lindex $values 0]
    }
    set channel [open $lib_file]
    set header [read $channel]
    close $channel
    set header [string range $header [string first "lu_table_template($template)" $header] end]
    if {![regexp {index_1\("([^"]+)"\)} $header -> slews]} {
        error "$lib_file: no template $template"
    }
    set slews [split $slews ,]
    for {set index 1} {$index < [llength $slews]} {incr index} {
        if {$slew <= [lindex $slews $index] || $index == [llength $slews] - 1} {
            set s0 [lindex $slews [expr {$index - 1}]]
            set s1 [lindex $slews $index]
            set v0 [lindex $values [expr {$index - 1}]]
            set v1 [lindex $values $index]
            return [expr {$v0 + ($v1 - $v0) * ($slew - $s0) / ($s1 - $s0)}]
        }
    }
}
