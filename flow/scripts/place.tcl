# Calabar-ORS placement

source [file dirname [info script]]/settings.tcl

open_stage 3_pdn
read_constraints func
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Limit fanout to 16 for repair only. Without it, repair_design meets the
# 100 ps slew on the wide decode nets with chains of a hundred buffers in
# series (3.1 ns of WNS); with it, it builds trees.
set_max_fanout 16 [current_design]

# swap the flip-flops for scan flip-flops
# Synthesis leaves DFFHQN flops (D, CLK, QN). SDFHx1 keeps D, CLK and QN
# and adds SE and SI, so each flop is rebuilt in place under its own name
# with SE on scan_en. SI stays open until the chains are stitched after
# global placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx[0-9]_ASAP7_75t_(L|R|SL)$} $name -> vt]} continue
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx1_ASAP7_75t_$vt] $inst_name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan: $swapped flip-flops swapped to SDFHx1"
set others {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isSequential] && ![$master isBlock] && ![string match SDFHx1_* $name] && ![string match ICG* $name]} {
        lappend others "[$inst getName] ($name)"
    }
}
if {[llength $others]} {
    error "[llength $others] registers are not scan flops: [lrange $others 0 9]"
}

# buffer the ports
# buffer_ports leaves out scan_en, which is under case analysis, so its
# buffer is inserted by hand.
remove_buffers
buffer_ports -inputs -outputs
insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$scan_enable getName] -buffer_name scan_en_buffer -net_name scan_en_buffered

# place globally
global_placement -skip_io -timing_driven -routability_driven -density 0.60

# Return the clock port that reaches a flop through buffers and clock gates.
proc clock_port {flop} {
    set net [[$flop findITerm CLK] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set name [[$inst getMaster] getName]
        if {[string match BUF* $name]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match ICG* $name]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            break
        }
    }
    return ""
}

# Return flops in a serpentine order through bands 10 um tall, south to north.
proc serpentine {flops} {
    set keyed {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        set band [expr {$y / 10000}]
        lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $flop]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# Return the net that a port's pin reaches through its port buffer.
proc port_side_net {bterm} {
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]] && [$iterm isInputSignal]} {
            return [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    return $net
}

# Put a buffer at an output port's pin, between the port and its net, and
# return the buffer's input. buffer_ports leaves out the scan outputs, which
# the RTL ties low, and in run M2 their chains' last flops drove the pins
# unbuffered (306 ps of slew at SS on scan_out[1]).
proc buffer_output_port {block bterm name} {
    set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $net
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $old
    set core [$block getCoreArea]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 - [$master getWidth] / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 - [$master getHeight] / 2}]
    $buffer setLocation [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}] \
        [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setPlacementStatus PLACED
    return [$buffer findITerm A]
}

# stitch the scan chains
# Chains 0 to 6 share the clk flops in equal parts and chain 7 takes the
# pclk flops, each cut from a serpentine through the placed flops. No chain
# ends on a synchronizer's first stage, which would give that stage a
# second load at scan_out.
set domains {clk {} pclk {}}
foreach inst [$block getInsts] {
    if {[string match SDFHx1_* [[$inst getMaster] getName]]} {
        set port [clock_port $inst]
        if {$port ni {clk pclk}} {
            error "scan: [$inst getName] is clocked from '$port'"
        }
        dict lappend domains $port $inst
    }
}
set clk_flops [serpentine [dict get $domains clk]]
set chains {}
set count [llength $clk_flops]
for {set chain 0} {$chain < 7} {incr chain} {
    set first [expr {$chain * $count / 7}]
    set last [expr {($chain + 1) * $count / 7 - 1}]
    lappend chains [lrange $clk_flops $first $last]
}
lappend chains [serpentine [dict get $domains pclk]]
for {set chain 0} {$chain < 8} {incr chain} {
    set flops [lindex $chains $chain]
    set end [expr {[llength $flops] - 1}]
    for {set index $end} {$index > 0 && [string match *stage1* [[lindex $flops $index] getName]]} {incr index -1} {}
    if {$index != $end} {
        set flops [linsert [lreplace $flops $index $index] end [lindex $flops $index]]
    }
    set previous [port_side_net [$block findBTerm "scan_in\[$chain\]"]]
    foreach flop $flops {
        [$flop findITerm SI] connect $previous
        set output [$flop findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "[$flop getName]_scan"]
        }
        set previous [$output getNet]
    }
    set out [$block findBTerm "scan_out\[$chain\]"]
    set driver [[$out getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set feed [[$driver getInst] findITerm A]
    } else {
        set feed [buffer_output_port $block $out scan_out_buffer_$chain]
    }
    set old [$feed getNet]
    $feed disconnect
    $feed connect $previous
    if {$old ne "NULL" && [llength [$old getITerms]] == 1 && ![llength [$old getBTerms]]} {
        odb::dbInst_destroy [[lindex [$old getITerms] 0] getInst]
    }
    puts "scan: chain $chain, [llength $flops] flops on [lindex {clk clk clk clk clk clk clk pclk} $chain]"
}

estimate_parasitics -placement
global_connect
save_stage 4_1_global
if {[info exists ::env(FLOW_STOP_AFTER_GLOBAL)] && $::env(FLOW_STOP_AFTER_GLOBAL)} {
    exit
}

# move the port buffers to their pins
# Global placement leaves each port's buffer beside the logic that it
# serves, and nothing then repairs the wire from there to the pin: in run
# S1, apb_prdata[12] had 952 ps of slew at SS, its buffer 320 um from the
# pin. Each buffer that a port drives or is driven by alone is put at its
# pin, inside the core, so that repair_design buffers the wire on the
# logic's side, where the limits of every pin apply.
proc move_port_buffers {block} {
    set core [$block getCoreArea]
    set moved 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set iterms [$net getITerms]
        if {[llength $iterms] != 1} continue
        set inst [[lindex $iterms 0] getInst]
        set master [$inst getMaster]
        if {![string match BUF* [$master getName]]} continue
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2 - [$master getWidth] / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2 - [$master getHeight] / 2}]
        set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
        set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr moved
    }
    return $moved
}
puts "ports: [move_port_buffers $block] port buffers moved to their pins"

# repair slew, capacitance and fanout
repair_tie_fanout TIELOx1_ASAP7_75t_L/L -separation 2
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H -separation 2
estimate_parasitics -placement
repair_design

# legalize
global_connect
detailed_placement
optimize_mirroring
estimate_parasitics -placement

# repair setup
# The worst endpoint is repaired first, then every failing endpoint. Most
# moves are Vt swaps and upsizing on the fanout trees of wide decodes.
# Repair reads the aged constraints, whose slower cells cover func.
read_constraints func_aged
repair_timing -setup -repair_tns 0 -max_passes 200
repair_timing -setup -repair_tns 100 -max_passes 50
read_constraints func
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement
save_stage 4_place

# report the placed design
report_design_area
report_cell_counts 4_place
report_mode_timing 4_place func
read_constraints func_aged
report_mode_timing 4_place func_aged
