# Calabar-ORS wire lengths by layer

# Return the wire length on each routing layer of a set of nets, in um,
# from the global route or from the routed wires. Both tools give a list of
# lengths in database units, indexed by layer number or by routing level.
proc layer_lengths {nets source} {
    set tech [ord::get_db_tech]
    set units [$tech getDbUnitsPerMicron]
    set layers [$tech getLayers]
    set lengths {}
    foreach net $nets {
        if {$source eq "global"} {
            set values [grt::route_layer_lengths $net]
        } else {
            set wire [$net getWire]
            if {$wire eq "NULL"} continue
            set values [drt::route_layer_lengths $wire]
        }
        set index 0
        foreach length $values {
            if {$length > 0} {
                if {[llength $values] == [llength $layers]} {
                    set layer [lindex $layers $index]
                } else {
                    set layer [$tech findRoutingLayer $index]
                }
                if {[$layer getType] eq "ROUTING"} {
                    dict incr lengths [$layer getName] $length
                }
            }
            incr index
        }
    }
    return [dict map {layer length} $lengths {expr {double($length) / $units}}]
}

# Return a line with a net group's total length and share on M6 and M7.
proc layer_share {group lengths} {
    set total [tcl::mathop::+ 0.0 {*}[dict values $lengths]]
    set upper 0.0
    foreach layer {M6 M7} {
        if {[dict exists $lengths $layer]} { set upper [expr {$upper + [dict get $lengths $layer]}] }
    }
    set line [format "%s: %.0f um, %.1f%% on M6 and M7:" $group $total [expr {100.0 * $upper / max($total, 1e-9)}]]
    foreach layer [lsort [dict keys $lengths]] {
        append line [format " %s %.0f" $layer [dict get $lengths $layer]]
    }
    return $line
}

# Write the trunk's and the leaves' wire by layer to the report and the log.
proc report_clock_layers {label source access} {
    global build_dir
    set clock_nets [clock_network_nets]
    set trunk [clock_trunk_nets $clock_nets]
    set leaf {}
    foreach net $clock_nets {
        if {$net ni $trunk} { lappend leaf $net }
    }
    set report [open $build_dir/6_route_clock_layers.rpt $access]
    foreach {group nets} [list trunk $trunk leaf $leaf] {
        set line [layer_share "$group, $label" [layer_lengths $nets $source]]
        puts "clock wires: $line"
        puts $report $line
    }
    close $report
}

# Return the number of signal and clock nets with wire on M8 or M9, which
# carry the grid.
proc grid_layer_nets {block} {
    set high 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set lengths [layer_lengths [list $net] routed]
        if {[dict exists $lengths M8] || [dict exists $lengths M9]} { incr high }
    }
    return $high
}
