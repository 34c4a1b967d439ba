# ----------------------------------------------------------------
# scan.tcl
# Scan flop swap and stitching by location
# ----------------------------------------------------------------

# ================================================================
# Swap to scan twins
# ================================================================

# Replaces every flop by its scan twin of the same drive and Vt. The
# twins are a dict of base names, such as DFFHQNx1 SDFHx1, and the Vt
# suffix after the first underscore is kept. Any other flop stops the
# flow, because it would stay off the chains.
proc scan_swap_flops {twins} {
    set db [ord::get_db]
    set scan_names [dict values $twins]
    set swapped 0
    set missed {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential]} {
            continue
        }
        set name [$master getName]
        if {![regexp {^([^_]+)_(.+)$} $name -> base suffix]} {
            lappend missed [$inst getName]
            continue
        }
        if {$base in $scan_names} {
            continue
        }
        if {![dict exists $twins $base]} {
            if {![regexp {^ICG} $base]} {
                lappend missed "[$inst getName] ($name)"
            }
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

# The twin has two more pins than the flop, which swapMaster refuses,
# so a new instance takes over the name, place and connections.
proc scan_replace_master {inst master} {
    set block [ord::get_db_block]
    set name [$inst getName]
    set twin [odb::dbInst_create $block $master "${name}__scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            [$twin findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    if {[$inst isPlaced]} {
        $twin setOrient [$inst getOrient]
        $twin setLocation {*}[$inst getLocation]
        $twin setPlacementStatus [$inst getPlacementStatus]
    }
    odb::dbInst_destroy $inst
    $twin rename $name
    return $twin
}

# ================================================================
# Stitching
# ================================================================

proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isSequential] && [$master findMTerm SI] ne "NULL"} {
            lappend flops $inst
        }
    }
    return $flops
}

proc scan_location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The net on a flop output, made if the output is open
proc scan_output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# Removes the constant that the RTL drives on a scan output, with the
# buffers and tie cells behind it that nothing else reads.
proc scan_free_port_net {net} {
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        }
    }
    foreach inst $drivers {
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            set readers 0
            foreach iterm [$input getITerms] {
                if {[$iterm isInputSignal]} {
                    incr readers
                }
            }
            if {$readers == 0 && [llength [$input getBTerms]] == 0} {
                scan_free_port_net $input
                odb::dbNet_destroy $input
            }
        }
    }
}

# Splits the scan flops into chains of equal length by location. The
# core is cut into as many vertical bands as chains, each with as many
# flops. A chain climbs the left half of its band and comes down the
# right half, so that it starts and ends at the bottom edge, where the
# scan ports are. Chain k runs from scan_in[k] to scan_out[k], and SI
# of each flop takes QN of the one before, so the data inverts at
# every stage.
proc scan_stitch_chains {chain_count enable_port in_port out_port} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [scan_flops] {
        lappend flops [list $inst {*}[scan_location $inst]]
    }
    set total [llength $flops]
    if {$total < $chain_count} {
        error "only $total scan flops for $chain_count chains"
    }
    set flops [lsort -integer -index 1 $flops]

    set enable [[$block findBTerm $enable_port] getNet]
    set first 0
    set lengths {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set last [expr {($chain + 1) * $total / $chain_count}]
        set band [lrange $flops $first [expr {$last - 1}]]
        set first $last

        set half [expr {[llength $band] / 2}]
        set up [lsort -integer -index 2 [lrange $band 0 [expr {$half - 1}]]]
        set down [lsort -integer -decreasing -index 2 [lrange $band $half end]]
        set order [concat $up $down]

        set previous [[$block findBTerm "$in_port\[$chain\]"] getNet]
        foreach entry $order {
            set inst [lindex $entry 0]
            [$inst findITerm SE] connect $enable
            [$inst findITerm SI] connect $previous
            set previous [scan_output_net $inst QN]
        }

        set port [$block findBTerm "$out_port\[$chain\]"]
        set old [$port getNet]
        scan_free_port_net $old
        $port connect $previous
        odb::dbNet_destroy $old
        lappend lengths [llength $order]
    }
    puts "scan: $total flops in $chain_count chains of [join $lengths {, }]"
    return $lengths
}

# The next scan input or port behind a net, through buffers and
# inverters that repair has put on the way
proc scan_next {net} {
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                return [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return [list flop $inst]
            }
            if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return {}
}

# One line a flop, chain by chain, and the port at the end
proc scan_write_chains {file_name chain_count in_port} {
    set block [ord::get_db_block]
    set channel [open $file_name w]
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set net [[$block findBTerm "$in_port\[$chain\]"] getNet]
        set length 0
        set end none
        while {1} {
            set next [scan_next $net]
            if {[lindex $next 0] ne "flop"} {
                if {[llength $next]} {
                    set end [lindex $next 1]
                }
                break
            }
            set inst [lindex $next 1]
            lassign [scan_location $inst] x y
            puts $channel "flop $chain [$inst getName] $x $y"
            set net [[$inst findITerm QN] getNet]
            incr length
        }
        puts $channel "chain $chain $length $end"
    }
    close $channel
}
