# Calabar-ORS floorplan and scan check

# Usage: FLOORPLAN_INPUT=build/flow/4_place.odb openroad -no_init -exit scripts/check_floorplan.tcl
# A .def input is read over the kit's LEFs.

set failures 0
set input [expr {[info exists ::env(FLOORPLAN_INPUT)] ? $::env(FLOORPLAN_INPUT) : ""}]

# Record one check's outcome.
proc check {name ok detail} {
    global failures
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}

# Stop with a failure when the input can't be judged.
proc give_up {reason} {
    puts "FAIL input: $reason"
    exit 1
}

# read the design
if {$input eq "" || ![file exists $input]} {
    give_up "no input file '$input'"
}
puts "checking $input"
set platform_dir $::env(FLOW_HOME)/platforms/asap7
if {[string match *.odb $input]} {
    if {[catch {read_db $input} message]} { give_up $message }
} elseif {[string match *.def $input]} {
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach name {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_SL_1x_220121a
                  fakeram_256x128 fakeram7_256x34 fakeregfile_128x64 fakeregfile_64x64} {
        read_lef $platform_dir/lef/$name.lef
    }
    if {[catch {read_def $input} message]} { give_up $message }
} else {
    give_up "unknown input type '$input'"
}
set block [ord::get_db_block]
if {$block eq "NULL"} { give_up "no block in $input" }
set um [expr {double([$block getDbUnitsPerMicron])}]

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_w [expr {[$die dx] / $um}]
set die_h [expr {[$die dy] / $um}]
set core_w [expr {[$core dx] / $um}]
set core_h [expr {[$core dy] / $um}]
if {$core_w <= 0 || $core_h <= 0} { give_up "no core area" }
check outline [expr {abs($core_w / $core_h - 2.0) < 0.002 && abs($die_w / $die_h - 2.0) < 0.002}] \
    [format "die %.2f x %.2f um, core %.2f x %.2f um, 2:1 with the long edge south" $die_w $die_h $core_w $core_h]

# utilization
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $um / $um}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
        lappend cells $inst
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_w * $core_h)}]
check utilization [expr {$utilization < 75.0}] [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
    $utilization $cell_area $macro_area [expr {$core_w * $core_h}]]

# macros
set expected {fakeram_256x128 8 fakeram7_256x34 8 fakeregfile_128x64 4 fakeregfile_64x64 1}
set found {}
foreach inst $macros { dict incr found [[$inst getMaster] getName] }
set count_ok 1
dict for {name count} $expected {
    if {![dict exists $found $name] || [dict get $found $name] != $count} { set count_ok 0 }
}
check macro_count [expr {$count_ok && [llength $macros] == 21}] "found $found"

set grid [[[ord::get_db] getTech] getManufacturingGrid]
set bad {}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getOrient] ni {R0 MY}} { lappend bad "$name orientation [$inst getOrient]" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend bad "$name outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend bad "$name off the manufacturing grid" }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend bad "$name not fixed ([$inst getPlacementStatus])" }
}
check macro_legal [expr {![llength $bad]}] [expr {[llength $bad] ? [join $bad "; "] : "N or FN, inside the core, on grid, fixed"}]

set overlaps {}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend overlaps "[[lindex $macros $i] getName] and [[lindex $macros $j] getName]"
        }
    }
}
check macro_overlap [expr {![llength $overlaps]}] [expr {[llength $overlaps] ? [join $overlaps "; "] : "none"}]

# columns
# Every macro stands in a column hung from the north edge, with its pins
# facing a channel at least 20 um wide, and no column is rotated.
set misplaced {}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    # find the macro above, if any, in the same column
    set above ""
    foreach other $macros {
        set o [$other getBBox]
        if {$other ne $inst && [$o yMin] >= [$box yMax] && [$o xMin] < [$box xMax] && [$box xMin] < [$o xMax]} {
            if {$above eq "" || [$o yMin] < [[$above getBBox] yMin]} { set above $other }
        }
    }
    if {$above eq ""} {
        if {[$core yMax] - [$box yMax] > 3.0 * $um} { lappend misplaced "$name does not reach the north edge" }
    } elseif {[[$above getBBox] yMin] - [$box yMax] > 3.0 * $um} {
        lappend misplaced "$name stands apart from [$above getName]"
    }
    # measure the channel in front of the pins
    set pins_east [expr {[$inst getOrient] eq "MY"}]
    set front [expr {$pins_east ? [$core xMax] : [$core xMin]}]
    foreach other $macros {
        set o [$other getBBox]
        if {$other eq $inst || [$o yMax] <= [$box yMin] || [$o yMin] >= [$box yMax]} continue
        if {$pins_east && [$o xMin] >= [$box xMax]} { set front [expr {min($front, [$o xMin])}] }
        if {!$pins_east && [$o xMax] <= [$box xMin]} { set front [expr {max($front, [$o xMax])}] }
    }
    set channel [expr {abs($front - ($pins_east ? [$box xMax] : [$box xMin])) / $um}]
    if {$channel < 20.0} { lappend misplaced [format "%s faces a channel of %.1f um" $name $channel] }
}
check macro_columns [expr {![llength $misplaced]}] \
    [expr {[llength $misplaced] ? [join $misplaced "; "] : "columns from the north edge, pins facing channels of 20 um or more"}]

# keep-outs
# No standard cell may overlap a macro grown by its 2.16 um halo.
set halo [expr {int(2.15 * $um)}]
set intruders {}
foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach cell $cells {
        if {![$cell isPlaced]} continue
        set c [$cell getBBox]
        if {[$c xMin] < $x1 && $x0 < [$c xMax] && [$c yMin] < $y1 && $y0 < [$c yMax]} {
            lappend intruders "[$cell getName] at [$inst getName]"
        }
    }
}
check keepout [expr {![llength $intruders]}] \
    [expr {[llength $intruders] ? "[llength $intruders] cells inside halos: [lrange $intruders 0 4]" : "no cell inside a 2.16 um macro halo"}]

# Return the bits of a bus, LSB first.
proc bits {name width} {
    set names {}
    for {set bit 0} {$bit < $width} {incr bit} { lappend names "$name\[$bit\]" }
    return $names
}

# pins
set south_order [list enq_valid enq_ready {*}[bits enq_domain 12] {*}[bits enq_tag 11] \
    cpl_valid cpl_ready {*}[bits cpl_tag 11] {*}[bits cpl_domain 12] \
    {*}[bits cpl_handle 20] {*}[bits cpl_length 14] \
    rel_valid {*}[bits rel_port 5] {*}[bits rel_domain 12] {*}[bits rel_tag 11] \
    {*}[bits rel_handle 20] {*}[bits rel_length 14] \
    crd_valid crd_ready {*}[bits crd_port 5] {*}[bits crd_count 9]]
set sides {south {} north {} east {} west {} none {}}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set pins [$bterm getBPins]
    if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
        dict lappend sides none [$bterm getName]
        continue
    }
    set box [[lindex $pins 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[$box yMin] <= [$die yMin]} {
        dict lappend sides south [list $x [$bterm getName]]
    } elseif {[$box yMax] >= [$die yMax]} {
        dict lappend sides north [list $x [$bterm getName]]
    } elseif {[$box xMin] <= [$die xMin]} {
        dict lappend sides west [list $x [$bterm getName]]
    } else {
        dict lappend sides east [list $x [$bterm getName]]
    }
}
set south [lmap entry [lsort -integer -index 0 [dict get $sides south]] {lindex $entry 1}]
set north [lmap entry [lsort -integer -index 0 [dict get $sides north]] {lindex $entry 1}]
check pin_sides [expr {[llength $south] == 163 && [llength $north] == 102 && ![llength [dict get $sides east]] \
    && ![llength [dict get $sides west]] && ![llength [dict get $sides none]]}] \
    "[llength $south] south, [llength $north] north, [llength [dict get $sides east]] east, [llength [dict get $sides west]] west, [llength [dict get $sides none]] unplaced"
set order_ok [expr {$south eq $south_order}]
set detail "south band west to east in the ring stop's order"
if {!$order_ok} {
    for {set i 0} {$i < [llength $south_order]} {incr i} {
        if {[lindex $south $i] ne [lindex $south_order $i]} {
            set detail "pin order: position $i holds [lindex $south $i], expected [lindex $south_order $i]"
            break
        }
    }
}
check pin_order $order_ok $detail
set clock_x ""
foreach entry [dict get $sides north] {
    if {[lindex $entry 1] eq "clk"} { set clock_x [lindex $entry 0] }
}
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
check clock_pin [expr {$clock_x ne "" && abs($clock_x - $centre) < 2 * $um}] \
    [expr {$clock_x eq "" ? "clk is not on the north edge" : [format "clk %.2f um from the north edge centre" [expr {abs($clock_x - $centre) / $um}]]}]

# Return the instance that drives a net through buffers, or the port name.
proc source_of {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return [list none ""] }
        set inst [$driver getInst]
        set name [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB)} $name]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match ICG* $name]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return [list inst $inst]
        }
    }
    return [list none ""]
}

# scan flip-flops
set plain {}
set flops {}
foreach inst $cells {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]]} continue
    if {[string match SDFHx1_ASAP7_75t_* [$master getName]]} {
        lappend flops $inst
    } else {
        lappend plain "[$inst getName] ([$master getName])"
    }
}
check scan_flops [expr {![llength $plain]}] \
    [expr {[llength $plain] ? "[llength $plain] registers are not SDFHx1: [lrange $plain 0 4]" : "all [llength $flops] registers are SDFHx1"}]

# scan chains
# A flop's predecessor is whatever drives its SI through buffers. Chains run
# from scan_in[i] to scan_out[i]. Unstitched flops have SI tied low.
set next {}
set tied 0
foreach flop $flops {
    lassign [source_of [[$flop findITerm SI] getNet]] kind from
    if {$kind eq "inst" && [string match TIE* [[$from getMaster] getName]]} {
        incr tied
    } elseif {$kind eq "inst"} {
        dict set next [$from getName] $flop
    } elseif {$kind eq "port"} {
        dict set next $from $flop
    }
}
if {$tied == [llength $flops]} {
    puts "NOTE scan_chains: not stitched, every SI is tied low"
} else {
    set lengths {}
    set chain_faults {}
    set clocks {}
    for {set chain 0} {$chain < 8} {incr chain} {
        set length 0
        set key "scan_in\[$chain\]"
        set last ""
        set domain ""
        while {[dict exists $next $key]} {
            set last [dict get $next $key]
            incr length
            lassign [source_of [[$last findITerm CLK] getNet]] kind clock
            if {$domain eq ""} { set domain $clock }
            if {$clock ne $domain} { lappend chain_faults "chain $chain mixes $domain and $clock" }
            set key [$last getName]
            if {$length > [llength $flops]} { lappend chain_faults "chain $chain loops"; break }
        }
        set out [$block findBTerm "scan_out\[$chain\]"]
        lassign [source_of [$out getNet]] kind tail
        if {$last eq "" || $kind ne "inst" || $tail ne $last} {
            lappend chain_faults "chain $chain does not end on scan_out\[$chain\]"
        } elseif {[string match *stage1* [$last getName]]} {
            lappend chain_faults "chain $chain ends on the synchronizer stage [$last getName]"
        }
        lappend lengths $length
        lappend clocks $domain
    }
    set clk_lengths [lrange $lengths 0 6]
    set spread [expr {[tcl::mathfunc::max {*}$clk_lengths] - [tcl::mathfunc::min {*}$clk_lengths]}]
    if {$spread > 1} { lappend chain_faults "chains 0 to 6 differ by $spread flops" }
    if {[lrange $clocks 0 6] ne [lrepeat 7 clk] || [lindex $clocks 7] ne "pclk"} {
        lappend chain_faults "chain clocks are $clocks"
    }
    set total [tcl::mathop::+ {*}$lengths]
    if {$total + $tied != [llength $flops]} { lappend chain_faults "[expr {[llength $flops] - $total - $tied}] flops are on no chain" }
    check scan_chains [expr {![llength $chain_faults]}] \
        [expr {[llength $chain_faults] ? [join $chain_faults "; "] : "lengths $lengths, chains 0 to 6 on clk and chain 7 on pclk"}]
}

# routing layers
# Power stripes may use M1, M2, M8 and M9 only, and signal pins M1 to M7.
# Via stacks between them leave pads on the layers they pass.
set stray {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} continue
                set layer [[$box getTechLayer] getName]
                if {[$box getWireShapeType] in {STRIPE FOLLOWPIN RING} && $layer ni {M1 M2 M8 M9}} {
                    lappend stray "[$net getName] stripe on $layer"
                }
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > 7} { lappend stray "pin [$bterm getName] on [[$box getTechLayer] getName]" }
        }
    }
}
check layers [expr {![llength $stray]}] \
    [expr {[llength $stray] ? "[llength $stray]: [lrange [lsort -unique $stray] 0 4]" : "power stripes on M1, M2, M8, M9; signal pins on M1 to M7"}]

# supplies
set loose {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
check supply_pins [expr {![llength $loose]}] \
    [expr {[llength $loose] ? "[llength $loose] supply pins off their nets: [lrange $loose 0 4]" : "every supply pin on its net"}]
# The grid's own connectivity is checked where it is built (pdn.tcl), as
# check_power_grid takes a minute a net here.
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set shapes 0
    if {$net ne "NULL"} {
        foreach swire [$net getSWires] { incr shapes [llength [$swire getWires]] }
    }
    check grid_$name [expr {$shapes > 0}] [expr {$shapes ? "$shapes grid shapes" : "no grid"}]
}

if {$failures} {
    puts "check_floorplan: $failures checks failed"
    exit 1
}
puts "check_floorplan: all checks passed"
