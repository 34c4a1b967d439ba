# ----------------------------------------------------------------
# flow.tcl
# Shared procedures of the layout flow
# ----------------------------------------------------------------

# ================================================================
# Files of a level
# ================================================================

proc stage_file {stage suffix} {
    return [file join $::env(BUILD_DIR) $stage.$suffix]
}

proc report_file {name} {
    file mkdir [file join $::env(BUILD_DIR) reports]
    return [file join $::env(BUILD_DIR) reports $name]
}

# ================================================================
# Loading and saving
# ================================================================

proc read_kit_lefs {} {
    read_lef $::env(TECH_LEF)
    foreach lef $::env(CELL_LEFS) {
        read_lef $lef
    }
}

proc read_corner_libraries {corner} {
    foreach lib $::env(LIBS_$corner) {
        read_liberty $lib
    }
}

# Several corners in one run, for repairs that must hold at the
# slow and the fast corner together
proc read_corners {corners} {
    if {[llength $corners] == 1} {
        read_corner_libraries [lindex $corners 0]
        return
    }
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib $::env(LIBS_$corner) {
            read_liberty -corner $corner $lib
        }
    }
}

# Wire values of the kit for estimates before extraction, with the
# level's own layer for clock nets
proc set_wire_values {} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    if {[info exists ::clock_wire_layer]} {
        set_wire_rc -clock -layer $::clock_wire_layer
    }
}

# Layout stages count the port budgets from the register chosen for
# all corners together, so that the layout does not follow the
# registers that its own tree puts nearest the mean at each corner.
# Sessions that only report set the corner's own register
# (constraints/port_reference.tcl).
proc open_stage {stage {corners SS}} {
    set_thread_count $::env(THREADS)
    set ::port_reference_corner ALL
    read_corners $corners
    read_db [stage_file $stage odb]
    set_wire_values
}

# Port budgets count from the mean clock arrival that the SDC finds
# when it is read, so the wires come first, and once more after it
# for the port loads. Read before them, the budgets of the tile's
# exchange outputs moved 20 ps at FF and hold repair padded for it.
proc read_sdc_on_wires {sdc wires} {
    switch $wires {
        routed    { set command extract_routed_parasitics }
        global    { set command {estimate_parasitics -global_routing} }
        placement { set command {estimate_parasitics -placement} }
        default   { error "unknown wires $wires" }
    }
    {*}$command
    read_sdc $sdc
    {*}$command
}

# Names of the LEF masters that match any of the patterns, also those
# without a Liberty view, such as taps and fillers
proc masters_matching {patterns} {
    set names {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            foreach pattern $patterns {
                if {[string match $pattern [$master getName]]} {
                    lappend names [$master getName]
                    break
                }
            }
        }
    }
    return $names
}

# Parasitics of a routed stage by the kit's extraction rules
proc extract_routed_parasitics {} {
    set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    extract_parasitics -for_timing
}

proc save_stage {stage} {
    write_db [stage_file $stage odb]
    write_def [stage_file $stage def]
}

# Sources the hook of this name, if the flow's tools provide one.
proc run_hook {name} {
    if {![info exists ::env(FLOW_HOOKS)]} {
        return
    }
    set hook [file join $::env(FLOW_HOOKS) $name.tcl]
    if {[file exists $hook]} {
        uplevel #0 [list source $hook]
    }
}

# ================================================================
# Reports
# ================================================================

# Counts of placed cells by kind, with the SLVT share of all cells
# that are not physical only.
proc report_cell_counts {file_name} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set counts [dict create cells 0 flops 0 scan_flops 0 clock_gates 0 \
        slvt 0 lvt 0 rvt 0 buffers 0 taps 0 area 0.0]
    set tap_area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        set type [$master getType]
        if {$type eq "CORE_WELLTAP"} {
            dict incr counts taps
            set tap_area [expr {$tap_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
            continue
        }
        if {[$master isFiller] || ![string match CORE* $type]} {
            continue
        }
        dict incr counts cells
        dict set counts area [expr {[dict get $counts area] + \
            double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[regexp {^(DFF|SDF)} $name]} {
            dict incr counts flops
        }
        if {[regexp {^SDF} $name]} {
            dict incr counts scan_flops
        }
        if {[regexp {^ICG} $name]} {
            dict incr counts clock_gates
        }
        if {[regexp {^BUF} $name]} {
            dict incr counts buffers
        }
        switch -regexp -- $name {
            {_SL$} { dict incr counts slvt }
            {_L$}  { dict incr counts lvt }
            {_R$}  { dict incr counts rvt }
        }
    }
    set cells [dict get $counts cells]
    dict set counts slvt_pct [expr {$cells ? 100.0 * [dict get $counts slvt] / $cells : 0.0}]
    set core [[ord::get_db_block] getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    dict set counts core_area $core_area
    dict set counts utilization_pct [expr {100.0 * ([dict get $counts area] + $tap_area) / $core_area}]
    set channel [open $file_name w]
    dict for {key value} $counts {
        if {[string is double -strict $value] && ![string is integer -strict $value]} {
            set value [format %.2f $value]
        }
        puts $channel [format "%-12s %s" $key $value]
    }
    close $channel
    return $counts
}

# Setup and hold summary of the constraints loaded, with the worst
# paths, for one mode and corner.
proc report_stage_timing {prefix} {
    set file_name [report_file $prefix.txt]
    set wns [sta::worst_slack -max]
    set tns [sta::total_negative_slack -max]
    set hold [sta::worst_slack -min]
    set channel [open $file_name w]
    puts $channel [format "%-14s %10.1f ps" setup_wns [expr {min($wns, 0)}]]
    puts $channel [format "%-14s %10.1f ps" setup_tns $tns]
    puts $channel [format "%-14s %10.1f ps" worst_setup $wns]
    puts $channel [format "%-14s %10.1f ps" worst_hold $hold]
    close $channel
    report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew input_pins} \
        -digits 1 > [report_file $prefix.setup.rpt]
    report_checks -path_delay min -group_path_count 10 -fields {fanout cap slew input_pins} \
        -digits 1 > [report_file $prefix.hold.rpt]
    report_check_types -max_slew -max_capacitance -max_fanout -violators \
        > [report_file $prefix.electrical.rpt]
    return [list $wns $tns $hold]
}

# Setup and hold of every corner loaded, one line a corner,
# with the worst paths of each
proc report_corner_timing {prefix corners} {
    set channel [open [report_file $prefix.txt] w]
    puts $channel [format "%-8s %12s %12s %12s %12s" corner worst_setup setup_tns worst_hold hold_tns]
    foreach corner $corners {
        puts $channel [format "%-8s %9.1f ps %9.1f ps %9.1f ps %9.1f ps" $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
        set name [string tolower $corner]
        report_checks -path_delay max -corner $corner -group_path_count 10 \
            -fields {fanout cap slew input_pins} -digits 1 > [report_file $prefix.$name.setup.rpt]
        report_checks -path_delay min -corner $corner -group_path_count 10 \
            -fields {fanout cap slew input_pins} -digits 1 > [report_file $prefix.$name.hold.rpt]
    }
    close $channel
    report_check_types -max_slew -max_capacitance -max_fanout -violators \
        > [report_file $prefix.electrical.rpt]
}

# Setup and hold slack of each port at each corner loaded, one line a
# port and corner, so that the timers of the project can be compared
# port by port. A session of one corner passes its name alone.
proc report_port_slacks {file_name ports corners} {
    set channel [open $file_name w]
    puts $channel [format "%-16s %-6s %10s %10s" port corner setup hold]
    set options {}
    foreach port [lsort -dictionary [lmap port $ports {get_full_name $port}]] {
        foreach corner $corners {
            if {[llength $corners] > 1} {
                set options [list -corner $corner]
            }
            set side [expr {[get_property [get_ports $port] direction] eq "input" ? "-from" : "-to"}]
            set values {}
            foreach delay {max min} {
                set path [lindex [find_timing_paths $side [get_ports $port] -path_delay $delay {*}$options] 0]
                lappend values [expr {$path eq "" ? "-" : [format %.1f [get_property $path slack]]}]
            }
            puts $channel [format "%-16s %-6s %10s %10s" $port $corner {*}$values]
        }
    }
    close $channel
}

# Mean of the early and late arrival of the rising clock at a pin
proc clock_pin_arrival {pin} {
    with_output_to_variable text { report_arrival -digits 3 $pin }
    if {[regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    error "no rising clock arrival at [get_full_name $pin]"
}
