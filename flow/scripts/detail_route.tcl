# Calabar-ORS detailed routing

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/wires.tcl

open_stage 6_1_groute
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M6-M7

# route in detail
# The router stops after FLOW_ROUTE_ITERATIONS passes, so that a run that
# does not converge ends with its markers counted rather than running on.
# Its markers are written after every pass, so that a long run can be
# judged by where they lie before it ends.
set iterations $::env(FLOW_ROUTE_ITERATIONS)
detailed_route -droute_end_iter $iterations -drc_report_iter_step 1 \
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
    detailed_route -droute_end_iter $iterations \
        -output_drc $build_dir/6_route_drc.rpt -verbose 1
    set antennas [check_antennas -report_file $build_dir/6_route_antenna.rpt]
    puts "route: $antennas antenna violations after repair"
}

# count the router's markers
set markers [drt::detailed_route_num_drvs]
puts "route: $markers DRC markers after detailed route"

# report the routed clock wires by layer
report_clock_layers routed routed a

# check the signal layers
set high [grid_layer_nets $block]
puts "route: $high signal nets with wire on M8 or M9"

global_connect
save_stage 6_route
if {$high || $antennas} {
    error "route: $high nets on M8 or M9, $antennas antenna violations"
}
