# Calabar-ORS abstract, netlist and row fill

source [file dirname [info script]]/settings.tcl

set database $::env(HANDOFF_DATABASE)
set lef $::env(HANDOFF_LEF)
set netlist $::env(HANDOFF_NETLIST)
set fill_report $::env(HANDOFF_FILL_REPORT)
file mkdir [file dirname $netlist] [file dirname $fill_report]

read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set um [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

# Return a box in microns, as LEF writes it.
proc lef_rect {box} {
    global um
    return [format "RECT %.3f %.3f %.3f %.3f ;" {*}[lmap value $box {expr {$value / $um}}]]
}

# find the signal pins and their edges
set pins {}
set edges {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            set edge [expr {[$box yMin] == [$die yMin] ? "south" : [$box yMax] == [$die yMax] ? "north" :
                            [$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" : ""}]
            if {$edge eq ""} { error "handoff: pin [$bterm getName] on $layer does not reach the die edge" }
            dict lappend pins $layer [list $edge $rect]
            dict incr edges "$edge $layer"
        }
    }
}
dict for {key count} $edges {
    lassign $key edge layer
    puts "handoff: $count signal pins on $layer at the $edge edge"
}

# write the abstract
write_abstract_lef -bloat_occupied_layers $lef.raw
set in [open $lef.raw]
set text [read $in]
close $in
set obs_start [string first "\n  OBS\n" $text]
set macro_end [string first "\nEND calabar_ors" $text]
if {$obs_start < 0 || $macro_end < 0} { error "handoff: no obstruction section in $lef.raw" }
foreach layer {VDD VSS} {
    if {![regexp "PIN $layer\\s+DIRECTION INOUT ;\\s+USE (POWER|GROUND) ;\\s+PORT\\s+LAYER M9 ;" $text]} {
        error "handoff: supply pin $layer is not on M9 in $lef.raw"
    }
}

# Obstruct M1 to M8 over the whole die. M8 holds no strap, but the grid's
# via stacks from M2 to M9 land on it, so a wire over the block would
# short to them. M9 is left to the supply pins.
# On a pin layer, keep a notch open from the die edge to each pin's inner
# end and one spacing beyond, a spacing wide on each side, so that a wire
# from outside reaches the pin without touching the obstruction.
set obs [list "  OBS"]
foreach number {1 2 3 4 5 6 7 8} {
    set layer M$number
    lappend obs "    LAYER $layer ;"
    if {![dict exists $pins $layer]} {
        lappend obs "      [lef_rect $die_box]"
        continue
    }
    set spacing [[$tech findLayer $layer] getSpacing]
    set cuts {south {} north {} west {} east {}}
    set depth {south 0 north 0 west 0 east 0}
    foreach entry [dict get $pins $layer] {
        lassign $entry edge rect
        lassign $rect x0 y0 x1 y1
        switch $edge {
            south { set reach [expr {$y1 - [$die yMin] + $spacing}]; set span [list [expr {$x0 - $spacing}] [expr {$x1 + $spacing}]] }
            north { set reach [expr {[$die yMax] - $y0 + $spacing}]; set span [list [expr {$x0 - $spacing}] [expr {$x1 + $spacing}]] }
            west { set reach [expr {$x1 - [$die xMin] + $spacing}]; set span [list [expr {$y0 - $spacing}] [expr {$y1 + $spacing}]] }
            east { set reach [expr {[$die xMax] - $x0 + $spacing}]; set span [list [expr {$y0 - $spacing}] [expr {$y1 + $spacing}]] }
        }
        dict set depth $edge [expr {max([dict get $depth $edge], $reach)}]
        dict lappend cuts $edge $span
    }
    lassign $die_box dx0 dy0 dx1 dy1
    set inner [list [expr {$dx0 + [dict get $depth west]}] [expr {$dy0 + [dict get $depth south]}] \
                    [expr {$dx1 - [dict get $depth east]}] [expr {$dy1 - [dict get $depth north]}]]
    lappend obs "      [lef_rect $inner]"
    # fill each edge band between the notches
    foreach edge {south north west east} {
        set band [dict get $depth $edge]
        if {$band == 0} continue
        switch $edge {
            south { set from $dx0; set to $dx1 }
            north { set from $dx0; set to $dx1 }
            west { set from [lindex $inner 1]; set to [lindex $inner 3] }
            east { set from [lindex $inner 1]; set to [lindex $inner 3] }
        }
        set start $from
        foreach span [lsort -integer -index 0 [dict get $cuts $edge]] {
            lassign $span low high
            if {$low > $start} {
                switch $edge {
                    south { lappend obs "      [lef_rect [list $start $dy0 $low [expr {$dy0 + $band}]]]" }
                    north { lappend obs "      [lef_rect [list $start [expr {$dy1 - $band}] $low $dy1]]" }
                    west { lappend obs "      [lef_rect [list $dx0 $start [expr {$dx0 + $band}] $low]]" }
                    east { lappend obs "      [lef_rect [list [expr {$dx1 - $band}] $start $dx1 $low]]" }
                }
            }
            set start [expr {max($start, $high)}]
        }
        if {$start < $to} {
            switch $edge {
                south { lappend obs "      [lef_rect [list $start $dy0 $to [expr {$dy0 + $band}]]]" }
                north { lappend obs "      [lef_rect [list $start [expr {$dy1 - $band}] $to $dy1]]" }
                west { lappend obs "      [lef_rect [list $dx0 $start [expr {$dx0 + $band}] $to]]" }
                east { lappend obs "      [lef_rect [list [expr {$dx1 - $band}] $start $dx1 $to]]" }
            }
        }
    }
}
lappend obs "  END"

set out [open $lef w]
puts $out "# Calabar-ORS abstract"
puts $out "# Generated by make views (flow/handoff.mk) from the routed database. Do not edit."
puts $out [string range $text 0 $obs_start]
puts -nonewline $out [join $obs \n]
puts -nonewline $out [string range $text $macro_end end]
close $out
file delete $lef.raw
puts "handoff: wrote $lef"

# write the netlist
# Fillers and taps have no function and are left out.
write_verilog -remove_cells {FILLER* TAPCELL*} $netlist
puts "handoff: wrote $netlist"

# measure the row fill
# Every row must be covered end to end by cells, fillers included.
set site_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend site_rows [$box yMin] [list [$box xMin] [$box xMax]]
}
set covered {}
set fillers 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[string match FILLER* [$master getName]]} { incr fillers }
    set box [$inst getBBox]
    dict lappend covered [$box yMin] [list [$box xMin] [$box xMax]]
}
set row_length 0
set gap_length 0
set gap_rows 0
foreach {y spans} $site_rows {
    set cells [expr {[dict exists $covered $y] ? [lsort -integer -index 0 [dict get $covered $y]] : {}}]
    foreach span $spans {
        lassign $span x0 x1
        set row_length [expr {$row_length + $x1 - $x0}]
        set reached $x0
        set gap 0
        foreach cell $cells {
            lassign $cell c0 c1
            if {$c1 <= $reached || $c0 >= $x1} continue
            if {$c0 > $reached} { incr gap [expr {$c0 - $reached}] }
            set reached [expr {max($reached, $c1)}]
        }
        if {$reached < $x1} { incr gap [expr {$x1 - $reached}] }
        if {$gap > 0} { incr gap_rows }
        incr gap_length $gap
    }
}
set row_count [llength [$block getRows]]
set out [open $fill_report w]
puts $out [format "Fillers: %d of %d instances" $fillers [llength [$block getInsts]]]
puts $out [format "Rows: %d, %.1f um in all" $row_count [expr {$row_length / $um}]]
puts $out [format "Rows with a gap: %d, %.3f um uncovered" $gap_rows [expr {$gap_length / $um}]]
puts $out [format "Metal fill shapes: %d" [llength [$block getFills]]]
close $out
puts [format "handoff: fill: %d fillers, %d of %d rows with a gap (%.3f um)" \
    $fillers $gap_rows $row_count [expr {$gap_length / $um}]]
