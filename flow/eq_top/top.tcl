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
