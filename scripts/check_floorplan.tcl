# ----------------------------------------------------------------
# check_floorplan.tcl
# Floorplan and scan targets of a placed level
# ----------------------------------------------------------------

# ================================================================
# Targets
# ================================================================

# Pin sides by port name, first match wins
set targets(eq_tile) {
    utilization      0.68
    placed_util_max  0.76
    side_min         54.0
    side_max         70.0
    aspect_max       1.05
    top_layer        M5
    supply_layer     M5
    chains           4
    macros           {}
    pins {
        clk           bottom M5
        xl_*          left   M4
        xr_*          right  M4
        sym_*         top    M5
        *             bottom M5
    }
    pairs {
        xr_dout xl_din
        xr_din  xl_dout
    }
}

# ================================================================
# Design and flow settings
# ================================================================

source $::env(SETUP)
set target [dict create {*}$targets($design)]

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set failures 0

proc result {name ok text} {
    global failures
    puts [format "%-4s  %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
    if {!$ok} {
        incr failures
    }
}

proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc layer_level {name} {
    return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

# ================================================================
# Die and utilization
# ================================================================

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set aspect [expr {max($die_width, $die_height) / min($die_width, $die_height)}]
result die_size [expr {$die_width >= [dict get $target side_min] && $die_width <= [dict get $target side_max]
                       && $die_height >= [dict get $target side_min] && $die_height <= [dict get $target side_max]}] \
    [format "%.3f x %.3f um" $die_width $die_height]
result die_aspect [expr {$aspect <= [dict get $target aspect_max]}] [format "%.3f" $aspect]

result flow_utilization [expr {abs($utilization - [dict get $target utilization]) < 1e-6}] \
    "flow starts at $utilization, target [dict get $target utilization]"

set cell_area 0.0
set outside 0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros [list [$inst getName] [$inst getOrient]]
        continue
    }
    if {[$master isFiller]} {
        continue
    }
    set box [$inst getBBox]
    set cell_area [expr {$cell_area + [microns [$box getDX]] * [microns [$box getDY]]}]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        incr outside
    }
}
set placed_util [expr {$cell_area / [microns [$core dx]] / [microns [$core dy]]}]
result placed_utilization [expr {$placed_util <= [dict get $target placed_util_max]}] \
    [format "%.3f of the core, at most %.2f" $placed_util [dict get $target placed_util_max]]

# ================================================================
# Keep-outs and macros
# ================================================================

result core_margin [expr {$outside == 0}] "$outside cells outside the core"

set wrong {}
foreach macro $macros {
    lassign $macro name orient
    if {![dict exists [dict get $target macros] $name]} {
        lappend wrong "$name (not planned)"
    } elseif {[dict get $target macros $name] ne $orient} {
        lappend wrong "$name $orient"
    }
}
result macro_orientation [expr {![llength $wrong] && [llength $macros] == [dict size [dict get $target macros]]}] \
    "[llength $macros] macros[expr {[llength $wrong] ? ": [lrange $wrong 0 5]" : ""}]"

# ================================================================
# Pins
# ================================================================

# Edge, layer and centre along the edge of a port's first shape
proc pin_side {bterm} {
    global die
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set along_x [expr {([$box xMin] + [$box xMax]) / 2}]
            set along_y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {[$box xMin] <= [$die xMin]} { return [list left $layer $along_y] }
            if {[$box xMax] >= [$die xMax]} { return [list right $layer $along_y] }
            if {[$box yMin] <= [$die yMin]} { return [list bottom $layer $along_x] }
            if {[$box yMax] >= [$die yMax]} { return [list top $layer $along_x] }
            return [list inside $layer 0]
        }
    }
    return [list none none 0]
}

set misplaced {}
set offsets [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    lassign [pin_side $bterm] side layer offset
    dict set offsets $name $offset
    foreach {pattern want_side want_layer} [dict get $target pins] {
        if {[string match $pattern $name]} {
            if {$side ne $want_side || $layer ne $want_layer} {
                lappend misplaced "$name $side $layer"
            }
            break
        }
    }
}
result pin_sides [expr {![llength $misplaced]}] \
    "[expr {[llength $misplaced] ? [lrange $misplaced 0 5] : "every signal pin on its edge and layer"}]"

set unpaired {}
foreach {right left} [dict get $target pairs] {
    foreach name [dict keys $offsets $right\[*\]] {
        set partner [string map [list $right $left] $name]
        if {![dict exists $offsets $partner] || [dict get $offsets $partner] != [dict get $offsets $name]} {
            lappend unpaired $name
        }
    }
}
result pin_pairs [expr {![llength $unpaired]}] \
    "[expr {[llength $unpaired] ? [lrange $unpaired 0 5] : "right pins at the offsets of their left partners"}]"

set clock_x [microns [dict get $offsets clk]]
set middle [expr {$die_width / 2}]
result clock_pin [expr {abs($clock_x - $middle) <= 0.048}] \
    [format "clk at %.3f um, middle at %.3f um" $clock_x $middle]

# ================================================================
# Scan chains
# ================================================================

proc next_on_chain {net} {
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
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|HB)} $master]} {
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

set flops 0
set plain {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![string match ICG* [$master getName]]} {
        incr flops
        if {[$master findMTerm SI] eq "NULL"} {
            lappend plain [$inst getName]
        }
    }
}
result scan_flops [expr {![llength $plain]}] "$flops flops, [llength $plain] without scan"

set chain_count [dict get $target chains]
result chain_setting [expr {$scan_chains == $chain_count}] "flow stitches $scan_chains chains, target $chain_count"

set lengths {}
set broken {}
set seen [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set start [$block findBTerm "scan_in\[$chain\]"]
    if {$start eq "NULL"} {
        lappend broken "scan_in\[$chain\] missing"
        continue
    }
    set net [$start getNet]
    set length 0
    while {1} {
        set next [next_on_chain $net]
        if {[lindex $next 0] ne "flop"} {
            break
        }
        set inst [lindex $next 1]
        if {[dict exists $seen [$inst getName]]} {
            lappend broken "[$inst getName] twice"
            set next {}
            break
        }
        dict set seen [$inst getName] $chain
        set net [[$inst findITerm QN] getNet]
        incr length
    }
    if {$next ne [list port "scan_out\[$chain\]"]} {
        lappend broken "chain $chain ends at [expr {[llength $next] ? [lindex $next 1] : "nothing"}]"
    }
    lappend lengths $length
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
result chains [expr {![llength $broken] && [dict size $seen] == $flops && $longest - $shortest <= 1}] \
    "lengths [join $lengths {, }], [dict size $seen] of $flops flops[expr {[llength $broken] ? ", [lrange $broken 0 3]" : ""}]"

# ================================================================
# Routing layers
# ================================================================

set top_level [layer_level [dict get $target top_layer]]
result flow_top_layer [expr {$top_layer eq [dict get $target top_layer]
                             && [lindex [split $signal_layers -] 1] eq [dict get $target top_layer]
                             && [layer_level [lindex [split $clock_layers -] 1]] <= $top_level}] \
    "signals $signal_layers, clocks $clock_layers, top $top_layer"

set high {}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [$box getTechLayer]
            set supply [expr {[[$bterm getNet] getSigType] in {POWER GROUND}}]
            if {$supply && [$layer getName] ne [dict get $target supply_layer]} {
                lappend high "[$bterm getName] [$layer getName]"
            } elseif {!$supply && [$layer getRoutingLevel] > $top_level} {
                lappend high "[$bterm getName] [$layer getName]"
            }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                lappend high "[$net getName] [$layer getName]"
            }
        }
    }
}

# Signal wires, once there are any, from the routing statements
set above {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getRoutingLevel] > $top_level} {
        lappend above [$layer getName]
    }
}
set channel [open $::env(DEF)]
set in_nets 0
while {[gets $channel line] >= 0} {
    if {[regexp {^NETS } $line]} { set in_nets 1 }
    if {[regexp {^END NETS} $line]} { set in_nets 0 }
    if {$in_nets && [regexp {(?:ROUTED|NEW|FIXED) +(\S+)} $line -> layer] && $layer in $above} {
        lappend high "signal wire on $layer"
    }
}
close $channel
result layers [expr {![llength $high]}] \
    "[expr {[llength $high] ? [lrange [lsort -unique $high] 0 5] : "pins, grid and wires up to [dict get $target top_layer]"}]"

# ================================================================
# Verdict
# ================================================================

if {$failures} {
    puts "FLOORPLAN CHECK FAILED: $failures of the checks above"
    exit 1
}
puts "FLOORPLAN CHECK PASSED"
exit 0
