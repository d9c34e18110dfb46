# Calabar-ORS trial clock tree

source [file dirname [info script]]/settings.tcl

open_stage 4_place
read_constraints func
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# lift the macros off the tree
# The tree builder would give the SRAMs a macro tree of their own, clocked
# well before the registers. Their clock pins are taken off before the tree
# is built and hung on the register tree afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend macro_clocks [list $iterm [$net getName]]
        $iterm disconnect
    }
}
puts "clock tree: [llength $macro_clocks] macro clock pins lifted"

# strengthen the clock gates
# ors_clock_gate gives ICGx1, which drives a gated branch's root wire at
# over 60 ps of slew. ICGx3 in SLVT keeps the gate and its function.
foreach inst [$block getInsts] {
    if {[string match ICGx1_* [[$inst getMaster] getName]]} {
        $inst swapMaster [[ord::get_db] findMaster ICGx3_ASAP7_75t_SL]
    }
}

# build the tree
# The whole tree is built at once, gated branches included, so they are
# balanced together. SLVT buffers keep the insertion under 350 ps. They are
# about 2% of the cells, well inside the SLVT share.
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_SL \
    -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
    -sink_clustering_enable -balance_levels
detailed_placement
check_placement -verbose

# Return the nets of a clock branch, from its root down through buffers and inverters.
proc branch_nets {root} {
    set nets [list $root]
    set index 0
    while {$index < [llength $nets]} {
        set net [lindex $nets $index]
        incr index
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {![regexp {^(BUF|INV|CKINV)} [$master getName]]} continue
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $nets
}

# Return the clock pins of registers and gates on a net.
proc register_clock_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend pins $iterm
        }
    }
    return $pins
}

# buffer the clock ports
# A strong buffer at each clock pin drives the wire to the root of the tree,
# which the tree builder places among the sinks. Wires over 70 um then get
# repeaters, which keeps the clock slew under 60 ps at SS. A shorter limit
# also splits trunk nets inside the tree and costs skew.
foreach clock {clk pclk} {
    set bterm [$block findBTerm $clock]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    set y [expr {[$box yMin] / 1000.0 - 3.0}]
    insert_buffer -buffer_cell BUFx16f_ASAP7_75t_SL -net $clock -location [list $x $y] \
        -buffer_name ${clock}_port_buffer -net_name ${clock}_port
}
estimate_parasitics -placement
repair_clock_nets -max_wire_length 70

# hang the macros on the register tree
# Each macro gets a clock buffer of its own, driven by the net that feeds
# the nearest leaf buffer of its branch, so that it sits at the registers'
# depth. Its 25 fF of clock pins then stay off the registers' leaf nets.
# The buffer stands halfway between that leaf buffer and the macro's clock
# pin, which splits the long wire between its input and output.
set macro_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set hung {}
foreach entry $macro_clocks {
    lassign $entry iterm root_name
    set inst [$iterm getInst]
    if {![dict exists $hung [$inst getName]]} {
        set root [$block findNet $root_name]
        lassign [$iterm getAvgXY] found x y
        set best ""
        set best_distance 1e12
        foreach net [branch_nets $root] {
            if {![llength [register_clock_pins $net]]} continue
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            lassign [$driver getAvgXY] found driver_x driver_y
            set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        set feed $root
        set place_x $x
        set place_y $y
        if {$best ne "" && $best ne $root} {
            set leaf_buffer [[$best getFirstOutput] getInst]
            set feed [[$leaf_buffer findITerm A] getNet]
            lassign [$leaf_buffer getLocation] leaf_x leaf_y
            set place_x [expr {($x + $leaf_x) / 2}]
            set place_y [expr {($y + $leaf_y) / 2}]
        }
        set name "clkbuf_macro_[dict size $hung]"
        set buffer [odb::dbInst_create $block $macro_buffer $name]
        set clock_net [odb::dbNet_create $block "${name}_net"]
        $clock_net setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $clock_net
        $buffer setLocation [expr {int($place_x)}] [expr {int($place_y)}]
        $buffer setPlacementStatus PLACED
        dict set hung [$inst getName] $clock_net
    }
    $iterm connect [dict get $hung [$inst getName]]
}
puts "clock tree: [dict size $hung] macros hung on the register tree"
global_connect
detailed_placement
check_placement -verbose

# time the tree
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement

# sort the clock nets into trunk and leaf
# A leaf net drives register or macro clock pins. Every other net of the
# tree is trunk, which is routed on M6 and M7 at double width and spacing.
set trunk {}
set leaf {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set sinks 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
            incr sinks
        }
    }
    if {$sinks} { lappend leaf $net } else { lappend trunk $net }
}
puts "clock tree: [llength $trunk] trunk nets, [llength $leaf] leaf nets"
create_ndr -name clock_trunk -width {*2} -spacing {*2}
foreach net $trunk {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
save_stage 5_cts_trial

# measure insertion, skew and slew at SS
# Latency is the midpoint of the early and late arrival at each register's
# clock pin, as the port budgets take it.
set report [open $build_dir/5_cts_trial.rpt w]
foreach clock {clk pclk} {
    set latencies {}
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
        lappend latencies [sta::time_sta_ui [lindex [dict values $corners] 0]]
    }
    set latencies [lsort -real $latencies]
    set line [format "%s: %d sinks, insertion %.1f to %.1f ps, skew %.1f ps" $clock [llength $latencies] \
        [lindex $latencies 0] [lindex $latencies end] [expr {[lindex $latencies end] - [lindex $latencies 0]}]]
    puts "clock tree: $line"
    puts $report $line
}
set worst_slew 0.0
set worst_pin ""
foreach net [concat $trunk $leaf] {
    foreach iterm [$net getITerms] {
        set pin [get_pins [$iterm getName]]
        set slew [get_property $pin slew_max]
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_pin [$iterm getName]
        }
    }
}
set line [format "clock slew: worst %.1f ps at %s" $worst_slew $worst_pin]
puts "clock tree: $line"
puts $report $line
close $report
report_clock_skew -setup >> $build_dir/5_cts_trial.rpt
report_clock_latency >> $build_dir/5_cts_trial.rpt
report_cell_counts 5_cts_trial

# Return the wire length on each layer, in um, from a file of global route segments.
proc layer_lengths {file} {
    set lengths {}
    set in [open $file]
    while {[gets $in line] >= 0} {
        if {[llength $line] != 6} continue
        lassign $line x1 y1 layer1 x2 y2 layer2
        if {$layer1 ne $layer2} continue
        dict incr lengths $layer1 [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    }
    close $in
    return [dict map {layer length} $lengths {expr {$length / 1000.0}}]
}

# estimate the clock wires by layer
# Trunk and leaf nets are routed globally on their own, without the signal
# nets: the trunk on M6 and M7, the leaves on M2 to M5.
suppress_message EST 26
set report [open $build_dir/5_cts_trial.rpt a]
puts $report "\nClock wire length by layer, global route estimate (um)"
foreach {group nets layers} [list trunk $trunk M6-M7 leaf $leaf M2-M5] {
    set_routing_layers -signal $layers -clock $layers
    set_nets_to_route [lmap net $nets {$net getName}]
    global_route -allow_congestion
    write_global_route_segments $build_dir/5_cts_trial_$group.segments
    set lengths [layer_lengths $build_dir/5_cts_trial_$group.segments]
    set total [tcl::mathop::+ 0.0 {*}[dict values $lengths]]
    set upper 0.0
    foreach layer {M6 M7} {
        if {[dict exists $lengths $layer]} { set upper [expr {$upper + [dict get $lengths $layer]}] }
    }
    set line [format "%s: %.0f um, %.1f%% on M6 and M7:" $group $total [expr {100.0 * $upper / max($total, 1e-9)}]]
    foreach layer [lsort [dict keys $lengths]] {
        append line [format " %s %.0f" $layer [dict get $lengths $layer]]
    }
    puts $report $line
    puts "clock wires: $line"
}
close $report
