# Calabar-ORS routing

source [file dirname [info script]]/settings.tcl

open_stage_corners 5_cts {SS FF}
set ::clock_tree_built 1
read_constraints func
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# set the routing layers
# Signals stay on M2 to M7, under the M8 and M9 grid. Clock nets above the
# leaf level take M6 and M7 only, and the leaf nets route as signals.
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25

# route globally
# Without -allow_congestion the router stops on any overflow that its
# iterations leave, so the stage fails there.
pin_access
global_route -congestion_report_file $build_dir/6_route_congestion.rpt -verbose
write_guides $build_dir/6_route.guide
puts "route: global route without overflow"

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

# report the clock wires by layer after global route
set clock_nets [clock_network_nets]
set trunk [clock_trunk_nets $clock_nets]
set leaf {}
foreach net $clock_nets {
    if {$net ni $trunk} { lappend leaf $net }
}
set report [open $build_dir/6_route_clock_layers.rpt w]
foreach {group nets} [list trunk $trunk leaf $leaf] {
    set line [layer_share "$group, global route" [layer_lengths $nets global]]
    puts "clock wires: $line"
    puts $report $line
}
close $report

# time the global route
estimate_parasitics -global_routing
report_mode_timing 6_groute func
report_mode_hold 6_groute func
switch_constraints func_aged
report_mode_hold 6_groute func_aged

# repair hold on global route parasitics
# The aged modes again, as at the tree. Moved and new cells are routed
# again incrementally.
global_route -start_incremental
switch_constraints func_aged
repair_timing -hold -hold_margin 5
switch_constraints shift_aged
repair_timing -hold -hold_margin 5
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/6_route_congestion_incremental.rpt
estimate_parasitics -global_routing
report_mode_hold 6_groute_repaired shift_aged
switch_constraints func_aged
report_mode_hold 6_groute_repaired func_aged
switch_constraints func
report_mode_hold 6_groute_repaired func
report_mode_timing 6_groute_repaired func
save_stage 6_1_groute

# route in detail
# The router stops after FLOW_ROUTE_ITERATIONS passes, so that a run that
# does not converge ends with its markers counted rather than running on.
set iterations $::env(FLOW_ROUTE_ITERATIONS)
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -droute_end_iter $iterations \
    -output_drc $build_dir/6_route_drc.rpt -verbose 1

# check antennas
# The kit's technology LEF has no antenna rules and the kit has no diode,
# so the check is expected to find nothing, and a repair would fail.
set antennas [check_antennas -report_file $build_dir/6_route_antenna.rpt]
if {![string is integer -strict $antennas]} {
    error "route: check_antennas gave no count"
}
puts "route: $antennas antenna violations"
if {$antennas} {
    repair_antennas -iterations 5
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -droute_end_iter $iterations \
        -output_drc $build_dir/6_route_drc.rpt -verbose 1
    set antennas [check_antennas -report_file $build_dir/6_route_antenna.rpt]
    puts "route: $antennas antenna violations after repair"
}

# count the router's markers
set markers [drt::detailed_route_num_drvs]
puts "route: $markers DRC markers after detailed route"

# report the routed clock wires by layer
set report [open $build_dir/6_route_clock_layers.rpt a]
foreach {group nets} [list trunk $trunk leaf $leaf] {
    set line [layer_share "$group, routed" [layer_lengths $nets routed]]
    puts "clock wires: $line"
    puts $report $line
}
close $report

# check the signal layers
# No signal or clock wire may lie on M8 or M9, which carry the grid.
set high 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set lengths [layer_lengths [list $net] routed]
    if {[dict exists $lengths M8] || [dict exists $lengths M9]} { incr high }
}
puts "route: $high signal nets with wire on M8 or M9"

global_connect
save_stage 6_route
if {$high || $antennas} {
    error "route: $high nets on M8 or M9, $antennas antenna violations"
}
