# Calabar-ORS clock wire length by layer

source [file dirname [info script]]/check_common.tcl

set check clock_wires
set limit 95.0

# Return the routed length of a net on each layer, in database units.
# Segments are summed along their centre lines, and vias and patches add nothing.
proc routed_lengths {net} {
    set lengths {}
    set wire [$net getWire]
    if {$wire eq "NULL"} { return $lengths }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set previous {}
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $odb::dbWireDecoder_END_DECODE} break
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set layer [[$decoder getLayer] getName]
            set previous {}
        } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
            if {$opcode == $odb::dbWireDecoder_POINT} {
                set point [$decoder getPoint]
            } else {
                set point [lrange [$decoder getPoint_ext] 0 1]
            }
            if {[llength $previous]} {
                dict incr lengths $layer [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
            }
            set previous $point
        } elseif {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
            set layer [[$decoder getLayer] getName]
        }
    }
    return $lengths
}

read_input $check
set block [ord::get_db_block]
set um [expr {double([$block getDbUnitsPerMicron])}]

# sort the clock nets into trunk and leaf
# A leaf net feeds clock pins of registers or macros. Every other net of a
# tree, the port net included, lies above the leaf level.
set groups {trunk {} leaf {}}
foreach clock {clk pclk} {
    set network [clock_network $clock]
    if {![dict size $network] || ![llength [dict get $network sinks]]} {
        give_up $check "no clock tree found from $clock"
    }
    set leaf_nets {}
    foreach sink [dict get $network sinks] { dict set leaf_nets [lindex $sink 1] 1 }
    foreach net [dict get $network nets] {
        dict lappend groups [expr {[dict exists $leaf_nets [$net getName]] ? "leaf" : "trunk"}] $net
    }
}

# sum the routed wires by layer
set totals {trunk {} leaf {}}
set unrouted {trunk 0 leaf 0}
dict for {group nets} $groups {
    foreach net $nets {
        set lengths [routed_lengths $net]
        if {![dict size $lengths]} {
            dict incr unrouted $group
            continue
        }
        dict for {layer length} $lengths {
            set sum [expr {[dict exists $totals $group $layer] ? [dict get $totals $group $layer] : 0}]
            dict set totals $group $layer [expr {$sum + $length}]
        }
    }
}
if {![dict size [dict get $totals trunk]]} {
    give_up $check "no routed wire on the [llength [dict get $groups trunk]] nets above the leaf level"
}

# compute the share on M6 and M7
set trunk_total 0.0
set trunk_upper 0.0
dict for {layer length} [dict get $totals trunk] {
    set trunk_total [expr {$trunk_total + $length / $um}]
    if {$layer in {M6 M7}} { set trunk_upper [expr {$trunk_upper + $length / $um}] }
}
set share [expr {100.0 * $trunk_upper / $trunk_total}]

# write the table
set layers [lsort -dictionary -unique [concat [dict keys [dict get $totals trunk]] [dict keys [dict get $totals leaf]]]]
set details [list "Clock wire length by layer, from the routed wires of [file tail $::env(CHECK_INPUT)] (um)" ""]
lappend details [format "%-6s %12s %12s" Layer "Above leaf" Leaf]
set leaf_total 0.0
foreach layer $layers {
    set trunk_length [expr {[dict exists $totals trunk $layer] ? [dict get $totals trunk $layer] / $um : 0.0}]
    set leaf_length [expr {[dict exists $totals leaf $layer] ? [dict get $totals leaf $layer] / $um : 0.0}]
    set leaf_total [expr {$leaf_total + $leaf_length}]
    lappend details [format "%-6s %12.1f %12.1f" $layer $trunk_length $leaf_length]
}
lappend details [format "%-6s %12.1f %12.1f" Total $trunk_total $leaf_total] ""
lappend details [format "Nets above the leaf level: %d, of which %d unrouted." \
    [llength [dict get $groups trunk]] [dict get $unrouted trunk]]
lappend details [format "Leaf nets: %d, of which %d unrouted." [llength [dict get $groups leaf]] [dict get $unrouted leaf]]
lappend details [format "Share of the wire above the leaf level on M6 and M7: %.1f%% (at least %.0f%%)." $share $limit]

# An unrouted clock net fails too, because its wire can't be counted.
set passed [expr {$share >= $limit && [dict get $unrouted trunk] == 0 && [dict get $unrouted leaf] == 0}]
set figure [format "%.1f%% of %.0f um above the leaf level on M6 and M7, %d clock nets unrouted" \
    $share $trunk_total [expr {[dict get $unrouted trunk] + [dict get $unrouted leaf]}]]
finish $check $passed $figure $details
