# ----------------------------------------------------------------
# spef_names.tcl
# Parasitics whose net names are also instance names
# ----------------------------------------------------------------

# The timer reads a parasitic node net:n as a pin of the instance of
# that name, where there is one, and drops the node. The top's clock
# nets bear the names of their buffers, so those buffers are renamed
# in copies of the netlist and parasitics before they are read.

# Names that the parasitics map to both a net and an instance
proc shared_names {spef} {
    set ids [dict create]
    set nets [dict create]
    set channel [open $spef]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\*(\d+) (\S+)$} $line -> id name]} {
            dict lappend ids $name $id
        } elseif {[regexp {^\*D_NET \*(\d+) } $line -> id]} {
            dict set nets $id 1
        }
    }
    close $channel
    set instances [dict create]
    dict for {name list} $ids {
        if {[llength $list] < 2} {
            continue
        }
        foreach id $list {
            if {![dict exists $nets $id]} {
                dict set instances $id $name
            }
        }
    }
    return $instances
}

# Copies of a netlist and its parasitics in which the instances of
# the shared names are renamed, and the list of the copies
proc rename_instances {netlist spef instances prefix} {
    set renamed [dict create]
    dict for {id name} $instances {
        dict set renamed $name ${name}_inst
    }

    set input [open $spef]
    set output [open $prefix.spef w]
    while {[gets $input line] >= 0} {
        if {[regexp {^\*(\d+) (\S+)$} $line -> id name] && [dict exists $instances $id]} {
            set line "*$id [dict get $renamed $name]"
        }
        puts $output $line
    }
    close $input
    close $output

    set input [open $netlist]
    set output [open $prefix.v w]
    while {[gets $input line] >= 0} {
        if {[regexp {^(\s*\S+\s+)(\S+)(\s+\(.*)$} $line -> head name tail] && [dict exists $renamed $name]} {
            set line "$head[dict get $renamed $name]$tail"
        }
        puts $output $line
    }
    close $input
    close $output
    return [list $prefix.v $prefix.spef]
}
