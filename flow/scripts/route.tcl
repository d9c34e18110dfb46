# Calabar-ORS routing

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/wires.tcl

open_stage_corners 5_cts {SS FF}
set ::clock_tree_built 1
read_constraints func
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# set the routing layers
# Signals stay on M2 to M7, under the M8 and M9 grid. Clock nets above the
# leaf level take M6 and M7 only, and the leaf nets route as signals.
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M5 0.25

# Leave M6 and M7 at a tenth. The clock trunk's wide rule crowds M6 in the
# middle of the core, and at a quarter M6 overflowed there (558 of 717
# overflows after three iterations) while M7 was 4% used.
set_global_routing_layer_adjustment M6-M7 0.10

# route globally
# Without -allow_congestion the router stops on any overflow that its
# iterations leave, so the stage fails there.
pin_access
global_route -congestion_report_file $build_dir/6_route_congestion.rpt -verbose
write_guides $build_dir/6_route.guide
puts "route: global route without overflow"

# report the clock wires by layer after global route
report_clock_layers "global route" global w

# time the global route
estimate_parasitics -global_routing
report_mode_timing 6_groute func
report_mode_hold 6_groute func
switch_constraints func_aged
report_mode_hold 6_groute func_aged

# repair after global route
# Moved and new cells are routed again incrementally.
global_route -start_incremental

# Slew, capacitance and fanout: in run S1, repaired last at the tree on
# placement estimates with no margin, 18,422 pins read over 100 ps of slew
# at SS. Shift comes first, where scan_en and its tree are free. The repair
# runs on placement estimates, with a fifth of margin for the gap between
# them and the routed wires: on the global route's parasitics every new
# buffer reroutes its nets at once, and a first attempt (run M1) had not
# ended the shift repair after 12 minutes.
switch_constraints shift
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
switch_constraints func
repair_design -slew_margin 20 -cap_margin 20

# Setup in the aged view, whose slower cells cover func: the worst
# endpoints first, then every endpoint within 20 ps, each in a bounded
# number of passes. On placement estimates, with margin: in run M1, func
# read +0.4 ps after the tree on those estimates and -39.9 ps on the
# global route, and in run M3 the routed func_aged read -69.1 ps and
# TNS -14.3 ns after a repair of the worst endpoints alone.
switch_constraints func_aged
repair_timing -setup -setup_margin 40 -repair_tns 0 -max_passes 100
repair_timing -setup -setup_margin 20 -repair_tns 100 -max_passes 50

# Hold on placement estimates as well, with 5 ps of margin. shift_aged
# times the D and the SI paths together, because scan_en is free there,
# and its aged cells delay the capturing clock, so its hold checks cover
# those of every mode. func_aged goes first all the same, because only
# there does repair see the D paths' setup at the functional period and
# keep its buffers off critical paths. In run M2 a margin of 25 ps sent
# 22,782 endpoints of func_aged and 2,074 more of shift_aged to repair, for
# 26,404 buffers, where the global route's own parasitics showed 34
# endpoints failing in func_aged (worst -9.0 ps). What the estimates miss
# is repaired on the extracted wires in the routed ECO.
repair_timing -hold -hold_margin 5
switch_constraints shift_aged
repair_timing -hold -hold_margin 5
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/6_route_congestion_incremental.rpt
estimate_parasitics -global_routing
report_mode_hold 6_groute_repaired shift_aged
switch_constraints func_aged
report_mode_hold 6_groute_repaired func_aged
report_mode_timing 6_groute_repaired func_aged
switch_constraints func
report_mode_hold 6_groute_repaired func
report_mode_timing 6_groute_repaired func
save_stage 6_1_groute
