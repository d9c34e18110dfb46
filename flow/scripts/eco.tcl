# Calabar-ORS routed ECO

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/wires.tcl
set script_dir [file dirname [info script]]

set step $::env(FLOW_ECO_STEP)
if {$step ni {extract repair route swap}} {
    error "eco: unknown FLOW_ECO_STEP '$step'"
}

# Read the routed wires at each corner. The kit's rules have one process
# corner, so both corners read the same file.
proc read_routed_parasitics {name} {
    global build_dir
    foreach corner {SS FF} {
        read_spef -corner $corner $build_dir/$name.spef
    }
}

# Report the pins over their transition or capacitance limit, at any corner.
proc report_limits {stage} {
    set slew [sta::max_slew_violation_count]
    set cap [sta::max_capacitance_violation_count]
    set over [expr {max(0.0, -[sta::max_slew_check_slack])}]
    puts [format "eco %s: %d pins over the transition limit, worst by %.1f ps, %d over the capacitance limit" \
        $stage $slew $over $cap]
}

# Report setup in func and func_aged, and hold in func and shift_aged.
# The session is left in func_aged.
proc report_modes {stage} {
    switch_constraints func
    report_mode_timing $stage func
    report_mode_hold $stage func
    switch_constraints shift_aged
    report_mode_hold $stage shift_aged
    switch_constraints func_aged
    report_mode_timing $stage func_aged
}

# Swap the flops of failing paths to SLVT.
# repair_timing leaves the flops' threshold alone, even with SDFHx1 free
# to use. The scan chain check takes SDFHx1 of any threshold but no other
# size.
proc swap_failing_flops {} {
    set flops {}
    foreach path [find_timing_paths -path_delay max -group_path_count 5000 -slack_max 0] {
        foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
            if {[$pin is_top_level_port]} continue
            set inst [$pin instance]
            if {[regexp {^SDFHx1_ASAP7_75t_(L|R)$} [get_property $inst ref_name]]} {
                dict set flops [get_full_name $inst] $inst
            }
        }
    }
    dict for {name inst} $flops {
        replace_cell $inst SDFHx1_ASAP7_75t_SL
    }
    puts "eco: [dict size $flops] flops of failing paths swapped to SLVT"
}

# Swap the drivers of the nets over the transition limit to SLVT, and
# return the swapped cells with their old masters.
# A threshold swap keeps the cell's layout and pins, so it needs no routing,
# and the SLVT cell drives its load with a shorter transition.
proc swap_slew_drivers {} {
    global build_dir
    set name $build_dir/6_eco_slew.rpt
    report_check_types -max_slew -violators -digits 1 > $name
    set file [open $name]
    set drivers {}
    set nets {}
    while {[gets $file line] >= 0} {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} continue
        set net [get_nets -of_objects [get_pins $name]]
        dict set nets [get_full_name $net] 1
        foreach pin [get_pins -of_objects $net -filter "direction == output"] {
            dict set drivers [get_full_name [$pin instance]] [$pin instance]
        }
    }
    close $file
    set swapped {}
    dict for {name inst} $drivers {
        set old [get_property $inst ref_name]
        if {![regsub {_ASAP7_75t_(L|R)$} $old {_ASAP7_75t_SL} new]} continue
        replace_cell $inst $new
        lappend swapped $inst $old
    }
    puts "eco: [dict size $nets] nets over the transition limit, [expr {[llength $swapped] / 2}] drivers swapped to SLVT"
    return $swapped
}

# Return the worst hold slack of the given modes, in ps. The session is
# left in the last mode.
proc worst_hold {modes} {
    set worst 1e9
    foreach mode $modes {
        switch_constraints $mode
        set worst [expr {min($worst, [sta::worst_slack -min])}]
    }
    return $worst
}

# Return the flops that launch paths under the given hold slack, in ps.
proc hold_miss_starts {slack} {
    set names {}
    foreach path [find_timing_paths -path_delay min -group_path_count 5000 -slack_max $slack] {
        set pin [get_property $path startpoint]
        if {[$pin is_top_level_port]} continue
        dict set names [get_full_name [$pin instance]] 1
    }
    return [dict keys $names]
}

# extract the routed wires
# Extraction leaves the wires in a state that the detailed router then
# reads as broken: on run M1's database its first pass showed 2,981,245
# markers at 30%. The wires are extracted in a session of their own, and
# the repair reads the file.
if {$step eq "extract"} {
    open_stage 6_route
    extract_routed
    write_spef $build_dir/6_eco_route.spef
    puts "eco: wrote $build_dir/6_eco_route.spef"
    exit
}

# route the repaired design
# The database holds the incremental global route's guides. The router
# stops when no marker is left or after FLOW_ECO_ITERATIONS passes; its
# later passes work only around the markers.
if {$step eq "route"} {
    open_stage 6_eco_repair
    set block [ord::get_db_block]
    set_routing_layers -signal M2-M7 -clock M6-M7
    set iterations $::env(FLOW_ECO_ITERATIONS)
    detailed_route -droute_end_iter $iterations -drc_report_iter_step 1 \
        -output_drc $build_dir/6_eco_drc.rpt -verbose 1
    set markers [drt::detailed_route_num_drvs]
    puts "eco: $markers DRC markers after detailed route"
    report_clock_layers "after the ECO" routed w

    # check the signal layers
    set high [grid_layer_nets $block]
    puts "eco: $high signal nets with wire on M8 or M9"
    global_connect
    save_stage 6_eco_routed
    if {$high} {
        error "eco: $high nets on M8 or M9"
    }
    exit
}

# swap thresholds on the routed wires
# The first pass of the ECO's router reroutes the whole design, and the
# buffers that repair placed were timed on estimates, so the routed result
# misses setup again (run X1: -58.0 ps in func_aged, from +6.5 ps on
# estimates). A threshold swap keeps the cell's layout and pins, so it
# needs no routing: only swaps are made, on the extracted wires. The
# session opens an incremental global route first, because the resizer's
# swap reaches the global router's callbacks, which crash without one.
if {$step eq "swap"} {
    open_stage_corners 6_eco_routed {SS FF}
    set ::clock_tree_built 1
    read_constraints func_aged
    set_dont_use $dont_use_cells
    extract_routed
    write_spef $build_dir/6_eco_routed.spef
    read_routed_parasitics 6_eco_routed
    report_limits 6_eco_routed
    report_mode_timing 6_eco_routed func_aged
    global_route -start_incremental
    set block [ord::get_db_block]
    set masters {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [$inst getMaster]
    }

    # In run X1 the first path left after the swaps started at an LVT flop,
    # which the repair's swaps do not reach.
    swap_failing_flops
    repair_timing -setup -setup_margin 5 -sequence vt_swap -skip_last_gasp -max_passes 200

    # undo every change that is not a threshold swap
    # In run X1 the repair also sized 12 cells up, which then overlapped
    # their neighbours. Those go back to their old masters.
    set stem {_ASAP7_75t_(L|R|SL)$}
    set swapped 0
    set undone 0
    foreach inst [$block getInsts] {
        set old [dict get $masters [$inst getName]]
        if {[$inst getMaster] eq $old} continue
        if {[regsub $stem [$old getName] {}] eq [regsub $stem [[$inst getMaster] getName] {}]} {
            incr swapped
        } else {
            $inst swapMaster $old
            incr undone
        }
    }
    puts "eco: $swapped threshold swaps kept, $undone other changes undone"

    # undo the swaps of flops that launch a hold miss
    # A flop swapped to SLVT launches earlier, and its next flop on the
    # chain may then miss hold, which this step can't buffer.
    set restored 0
    foreach mode {shift_aged func_aged} {
        switch_constraints $mode
        foreach name [hold_miss_starts 0.0] {
            set inst [$block findInst $name]
            if {[$inst getMaster] ne [dict get $masters $name]} {
                $inst swapMaster [dict get $masters $name]
                incr restored
            }
        }
    }
    puts "eco: $restored flop swaps undone for hold"

    # swap the drivers of the nets over the transition limit to SLVT
    # The ECO's route also reroutes nets beside the changed ones. A faster
    # driver can make a hold miss, so the swaps are all undone if hold gets
    # worse than it was and is missed.
    set hold [worst_hold {shift_aged func_aged}]
    set drivers [swap_slew_drivers]
    set after [worst_hold {shift_aged func_aged}]
    if {$after < min($hold, 0.0)} {
        foreach {inst old} $drivers {
            replace_cell $inst $old
        }
        puts [format "eco: driver swaps undone, hold %.1f ps with them" $after]
    }
    report_limits 6_eco
    check_placement -verbose
    report_mode_timing 6_eco func_aged
    switch_constraints shift_aged
    report_mode_hold 6_eco shift_aged
    switch_constraints func
    report_mode_timing 6_eco func
    report_cell_counts 6_eco
    save_stage 6_eco
    exit
}

open_stage_corners 6_route {SS FF}
set ::clock_tree_built 1
read_constraints func
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M6-M7

# time the routed design
# The extracted wires are read over placement estimates, so that the
# resizer, whose source of parasitics is then placement, estimates each net
# that it makes or changes, while every other net keeps its extracted wire.
# With the extracted wires alone the resizer had no estimate for its own
# nets (EST-0027) and took them as wireless: in run M4, 19 of the 27 nets
# left over the transition limit after the ECO's route were driven by the
# ECO's own buffers, mostly BUFx2, over 17 to 70 um.
# The estimate's signal wire is the kit's times 1.1: on run M4's first
# detailed route, 1,714 sampled nets of 2 to 8 pins carry 1.10 times the
# wire capacitance that placement estimates for them (median 1.06, 90% of
# them under 1.33 times).
set_wire_rc -signal -resistance 3.5547e-02 -capacitance 1.9066e-01
estimate_parasitics -placement
read_routed_parasitics 6_eco_route
report_limits 6_route
report_modes 6_route

# record the netlist
# Each net is kept with its pins, so that the nets whose pins change can
# be found and routed again.
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {
        string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]
}
set pins {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set pins [$net getName] [net_pins $net]
}

# repair slew, capacitance and fanout
# Shift comes first, where scan_en and its tree are free. Moved and new
# cells are routed again incrementally.
# The incremental global route takes its capacities when it starts. With
# the routed design's guides counted against them, it sent 31 of run M6's
# 1,599 new or changed nets more than 40 um round the congestion in the
# core's middle, and every pin over the transition limit after the ECO,
# and the worst setup path, lay on such a net. Without capacities the same
# nets take guides within 20 um of their half-perimeter (run M6's repair,
# traced again), and the detailed router resolves the crowding.
global_route -start_incremental -infinite_cap
switch_constraints shift
repair_design -slew_margin 10 -cap_margin 10
switch_constraints func
repair_design -slew_margin 10 -cap_margin 10
report_limits 6_eco_design

switch_constraints func_aged
swap_failing_flops

# repair setup in the aged view
# Its late derate covers func on every path. Sizing and threshold swaps
# come before buffering. Buffers are not removed, as in the runs before.
proc repair_setup {} {
    repair_timing -setup -setup_margin 10 -skip_buffer_removal -skip_pin_swap -skip_gate_cloning \
        -max_passes 100
}
repair_setup
report_mode_timing 6_eco_repair_round1 func_aged

# give the nets whose pins are unchanged their extracted wires back
# The resizer estimates every net of a cell that it resizes, and it picks
# the cells whose nets gain most from that: those whose routes are longer
# than placement estimates them. In run M5 the repair read +10.0 ps, but
# its netlist read -7.9 ps with the nets of resized cells on their
# extracted wires, since one of them, 16.1 fF extracted, was estimated at
# 8.9 fF. The nets whose pins changed keep their estimates; the rest read
# the extraction again, and the repair runs once more on that view.
proc restore_extracted {} {
    global build_dir block pins script_dir
    set list [open $build_dir/6_eco_changed_nets.txt w]
    set changed 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        if {![dict exists $pins $name] || [dict get $pins $name] ne [net_pins $net]} {
            puts $list $name
            incr changed
        }
    }
    close $list
    estimate_parasitics -placement -spef_file $build_dir/6_eco_estimate.spef
    exec python3 $script_dir/spef_merge.py $build_dir/6_eco_route.spef \
        $build_dir/6_eco_estimate_SS.spef $build_dir/6_eco_changed_nets.txt \
        $build_dir/6_eco_merged.spef >@ stdout
    read_routed_parasitics 6_eco_merged
    puts "eco: $changed nets with changed pins estimated, the rest extracted"
}
# At most two more rounds: each round reads the wires afresh, and stops
# once setup is met by 5 ps and no pin is over its transition limit.
set repaired 1
for {set round 2} {$round <= 3} {incr round} {
    restore_extracted
    report_limits 6_eco_round$round
    set worst [sta::worst_slack -max]
    puts [format "eco round %d: func_aged setup %.1f ps on the restored wires" $round $worst]
    if {$worst >= 5.0 && [sta::max_slew_violation_count] == 0} {
        set repaired 0
        break
    }
    switch_constraints func
    repair_design -slew_margin 10 -cap_margin 10
    switch_constraints func_aged
    repair_setup
    report_mode_timing 6_eco_repair_round$round func_aged
}
if {$repaired} {
    restore_extracted
    report_limits 6_eco_restored
}
report_mode_timing 6_eco_repair func_aged

# repair hold
# shift_aged times the D and the SI paths together, because scan_en is
# free there, and its aged cells delay the capturing clock, so its hold
# checks cover those of every mode. func_aged goes first, where repair
# sees the D paths' setup at the functional period.
repair_timing -hold -hold_margin 5 -max_passes 100
switch_constraints shift_aged
repair_timing -hold -hold_margin 5 -max_passes 100
report_mode_hold 6_eco_repair shift_aged
switch_constraints func_aged

# sort the changed cells
# A threshold swap keeps the cell's layout, so it keeps its place and wires.
set added {}
set resized {}
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $masters $name]} {
        lappend added $inst
    } elseif {[dict get $masters $name] ne $master} {
        set stem {_ASAP7_75t_(L|R|SL)$}
        if {[regsub $stem [dict get $masters $name] {}] eq [regsub $stem $master {}]} {
            incr swapped
        } else {
            lappend resized $inst
        }
    }
}
set removed [expr {[dict size $masters] + [llength $added] - [llength [$block getInsts]]}]
puts "eco: [llength $added] cells added, [llength $resized] resized, $swapped threshold swaps, $removed removed"

# place the new and resized cells
# The other cells are locked, so that only those move, and get their
# status back afterwards.
set moving {}
foreach inst [concat $added $resized] {
    dict set moving [$inst getName] $inst
}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# unroute the nets whose pins changed, moved or were resized
set unrouted {}
dict for {name inst} $moving {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set unrouted [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $pins $name] || [dict get $pins $name] ne [net_pins $net]} {
        dict set unrouted $name $net
    }
}
dict for {name net} $unrouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $unrouted] nets to route again"

# route the changed nets globally
global_route -end_incremental -congestion_report_file $build_dir/6_eco_congestion.rpt
global_connect
report_cell_counts 6_eco_repair
save_stage 6_eco_repair
