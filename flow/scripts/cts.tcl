# Calabar-ORS clock tree

source [file dirname [info script]]/settings.tcl

# Move the loads of a net, square by square, onto new buffers that it drives.
proc split_loads {net size master_name prefix} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set step [expr {int($size * [[ord::get_db_tech] getDbUnitsPerMicron])}]
    set squares {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        dict lappend squares "[expr {$x / $step}] [expr {$y / $step}]" $iterm
    }
    set index 0
    dict for {square loads} $squares {
        set name ${prefix}_$index
        incr index
        set buffer [odb::dbInst_create $block $master $name]
        set output [odb::dbNet_create $block ${name}_net]
        set sum_x 0
        set sum_y 0
        foreach iterm $loads {
            lassign [$iterm getAvgXY] found x y
            incr sum_x $x
            incr sum_y $y
            $iterm disconnect
            $iterm connect $output
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        $buffer setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
        $buffer setPlacementStatus PLACED
    }
    puts "scan enable: $index buffers $master_name in squares of $size um"
}

# repair timing on the tree
# Timing is repaired in a second session, with FLOW_CTS_REPAIR set, that
# reads SS and FF, so that setup is repaired at SS and hold at FF. The tree
# itself is built with SS alone, because with two corners loaded the tree
# builder finds no master for its dummy loads (CTS-0118).
if {[info exists ::env(FLOW_CTS_REPAIR)]} {
    open_stage_corners 5_1_tree {SS FF}
    set_dont_use $dont_use_cells
    set block [ord::get_db_block]
    set clock_nets [clock_network_nets]
    set trunk [clock_trunk_nets $clock_nets]
    set ::clock_tree_built 1
    read_constraints func
    estimate_parasitics -placement
    report_clock_tree 5_1_tree SS $clock_nets
    report_mode_timing 5_1_tree func

    # buffer the scan enable
    # scan_en is held at 0 in func, so placement repair left it one net of
    # 26,006 pins, which stalls the global router. repair_design had not
    # finished that net after 20 minutes, so the tree is built here: a
    # buffer for the loads in each 8 um square, and one for those buffers in
    # each 48 um square. The top net is then repaired in shift, where
    # scan_en is free.
    set scan_port_net [[$block findBTerm scan_en] getNet]
    set scan_net [[[[lindex [$scan_port_net getITerms] 0] getInst] findITerm Y] getNet]
    split_loads $scan_net 8.0 BUFx4_ASAP7_75t_L scan_en_leaf
    split_loads $scan_net 48.0 BUFx8_ASAP7_75t_L scan_en_branch
    puts "scan enable: [llength [$scan_net getITerms]] pins on the top net"
    detailed_placement
    switch_constraints shift
    set_max_fanout 16 [current_design]
    estimate_parasitics -placement
    repair_design
    switch_constraints func

    # repair setup in func_aged
    # The aged view's slower cells cover func on every path, as at
    # placement. Repaired in func alone, run M3 left the tree at +0.4 ps in
    # func and -66.1 ps in func_aged, TNS -16.2 ns, which the global route's
    # repair of the worst endpoints could not recover.
    switch_constraints func_aged
    repair_timing -setup -repair_tns 0 -max_passes 200
    repair_timing -setup -repair_tns 100 -max_passes 50
    detailed_placement
    estimate_parasitics -placement
    report_mode_timing 5_cts_setup func_aged

    # repair hold in the aged modes
    # Hold is repaired in the aged view, whose late derate delays the
    # capturing clock by a further 6%, so its misses cover the unaged ones.
    # Functional paths come first, where setup is guarded, then shift, which
    # leaves scan_en free.
    switch_constraints func_aged
    repair_timing -hold -hold_margin 5
    report_mode_hold 5_cts func_aged
    switch_constraints shift_aged
    repair_timing -hold -hold_margin 5
    report_mode_hold 5_cts shift_aged
    detailed_placement
    check_placement -verbose
    global_connect

    # assign the trunk rule
    # The rule doubles the spacing on M6 and M7, where the trunk is routed,
    # and keeps the kit's single width. The kit allows no width that is an
    # even multiple of the minimum and no bend on M4 to M7: in run D1 a
    # double width on every layer gave 30,460 of the router's 48,121
    # markers on M2 to M5, and in run M1 a double width on M6 and M7 alone
    # broke the width rule 1,161 times and the bend rule 392 times in the
    # GDS, with 1,630 of the router's markers where the wide wires bend.
    create_ndr -name clock_trunk -width {M1:Pad *1} \
        -spacing {M1:M5 *1 M6:M7 *2 M8:Pad *1}
    foreach net $trunk {
        assign_ndr -ndr clock_trunk -net [$net getName]
    }
    save_stage 5_cts

    # report the repaired design
    switch_constraints func
    estimate_parasitics -placement
    report_clock_tree 5_cts SS $clock_nets
    report_cell_counts 5_cts
    report_mode_timing 5_cts func
    report_mode_hold 5_cts func
    switch_constraints func_aged
    report_mode_timing 5_cts func_aged
    report_mode_hold 5_cts func_aged
    exit
}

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
set gates 0
foreach inst [$block getInsts] {
    if {[string match ICGx1_* [[$inst getMaster] getName]]} {
        $inst swapMaster [[ord::get_db] findMaster ICGx3_ASAP7_75t_SL]
        incr gates
    }
}
puts "clock tree: $gates clock gates swapped to ICGx3"

# build the tree
# The whole tree is built at once, gated branches included, so that they
# are balanced together. SLVT buffers keep the insertion under 350 ps. The
# tree gets no rule of its own here, because timing repair on a tree with
# rules stops with ODB-0445. The trunk rule is assigned after repair.
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_SL \
    -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
    -sink_clustering_enable -apply_ndr none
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

# Return 1 if a net drives the clock pin of a register.
proc drives_registers {net} {
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master isSequential] && ![$master isBlock] && [[$iterm getMTerm] getName] eq "CLK"} {
            return 1
        }
    }
    return 0
}

# pull far leaf buffers onto their registers
# In run M1 the tree builder left 64 leaf buffers more than 10 um from the
# centre of their registers, up to 29 um on the release engine's gated
# branches, whose leaf wires then reached 70 ps of slew at SS. Each is
# moved to that centre, so that the long wire is on the branch above.
set leaf_reach [expr {10 * [$block getDbUnitsPerMicron]}]
set moved 0
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![drives_registers $net]} continue
    if {![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set sum_x 0
    set sum_y 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
        incr loads
    }
    set centre_x [expr {$sum_x / $loads}]
    set centre_y [expr {$sum_y / $loads}]
    lassign [$driver getAvgXY] found x y
    if {abs($centre_x - $x) + abs($centre_y - $y) > $leaf_reach} {
        [$driver getInst] setLocation $centre_x $centre_y
        incr moved
    }
}
puts "clock tree: $moved leaf buffers moved to their registers"

# pull far trunk buffers towards their loads
# In run M4 the tree builder left the level-7 buffer clkbuf_7_118__f_clk_regs
# 45 um from the centre of its 18 leaf buffers, and its net reached 61.1 ps of
# slew at SS, against 60 ps. A trunk buffer whose loads' centre is further than
# trunk_reach is moved along the line to that centre until it is trunk_reach
# away, so that the long wire is on its input net, which has fewer loads. The
# nets are taken from the leaves upwards, so that a parent sees where its
# children went. The tree builder's dummy loads go with their driver.
set trunk_reach [expr {20 * [$block getDbUnitsPerMicron]}]
set pulled 0
set tree_nets [clock_network_nets]
foreach net [lreverse $tree_nets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [drives_registers $net]} continue
    if {![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set sum_x 0
    set sum_y 0
    set loads 0
    set dummies {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[string match clkload* [[$iterm getInst] getName]]} {
            lappend dummies [$iterm getInst]
            continue
        }
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
        incr loads
    }
    if {$loads == 0} continue
    set centre_x [expr {double($sum_x) / $loads}]
    set centre_y [expr {double($sum_y) / $loads}]
    lassign [$driver getAvgXY] found x y
    set distance [expr {abs($centre_x - $x) + abs($centre_y - $y)}]
    if {$distance <= $trunk_reach} continue
    set share [expr {($distance - $trunk_reach) / $distance}]
    set dx [expr {int($share * ($centre_x - $x))}]
    set dy [expr {int($share * ($centre_y - $y))}]
    foreach inst [concat [list [$driver getInst]] $dummies] {
        lassign [$inst getLocation] inst_x inst_y
        $inst setLocation [expr {$inst_x + $dx}] [expr {$inst_y + $dy}]
    }
    incr pulled
}
puts "clock tree: $pulled trunk buffers pulled towards their loads"
detailed_placement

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
# The buffer stands beside the macro's clock pin, so that the long wire is
# on its input, on the trunk's layers. In run M1 it stood halfway, and the
# 36 um of leaf wire from it reached 76.5 ps of slew at the pin at SS.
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
            if {![drives_registers $net]} continue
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
        if {$best ne "" && $best ne $root} {
            set leaf_buffer [[$best getFirstOutput] getInst]
            set feed [[$leaf_buffer findITerm A] getNet]
        }
        set box [$inst getBBox]
        set gap [expr {2 * [$block getDbUnitsPerMicron]}]
        if {2 * $x < [$box xMin] + [$box xMax]} {
            set place_x [expr {[$box xMin] - $gap}]
        } else {
            set place_x [expr {[$box xMax] + $gap}]
        }
        set place_y $y
        set name "clkbuf_macro_[dict size $hung]"
        set buffer [odb::dbInst_create $block $macro_buffer $name]
        set clock_net [odb::dbNet_create $block "${name}_net"]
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

# mark the clock network
# Port buffers, repeaters and macro buffers are made as signal nets. The
# global router takes its clock layers only for nets marked as clock.
set clock_nets [clock_network_nets]
foreach net $clock_nets {
    $net setSigType CLOCK
}
puts "clock tree: [llength $clock_nets] clock nets, [llength [clock_trunk_nets $clock_nets]] of them trunk"
save_stage 5_1_tree
