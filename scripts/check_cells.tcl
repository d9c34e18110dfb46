# Calabar-ORS threshold flavour and utilization

source [file dirname [info script]]/check_common.tcl

set check cells
set slvt_limit 28.0
set target_utilization 52.0

read_input $check
set block [ord::get_db_block]
set um [expr {double([$block getDbUnitsPerMicron])}]

# count cells by flavour
# Taps, fillers and decaps are left out of the count and the area, because
# they only fill rows and would dilute the share.
set counts {LVT 0 RVT 0 SLVT 0 other 0}
set physical 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $um / $um}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set name [$master getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        incr physical
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
        dict incr counts [dict get {L LVT R RVT SL SLVT} $vt]
    } else {
        dict incr counts other
    }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
if {$cells == 0} { give_up $check "no standard cells in the input" }

# measure utilization over the core
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $um / $um}]
if {$core_area <= 0} { give_up $check "no core area" }
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

set slvt_share [expr {100.0 * [dict get $counts SLVT] / $cells}]
set details [list [format "%-8s %9s %7s" Flavour Cells Share]]
foreach flavour {LVT RVT SLVT other} {
    lappend details [format "%-8s %9d %6.1f%%" $flavour [dict get $counts $flavour] [expr {100.0 * [dict get $counts $flavour] / $cells}]]
}
lappend details [format "%-8s %9d" Total $cells] ""
lappend details [format "Taps, fillers and decaps left out: %d." $physical]
lappend details [format "Utilization %.1f%% against the starting target of %.0f%% (%+.1f points): cells %.0f um2, macros %.0f um2, core %.0f um2." \
    $utilization $target_utilization [expr {$utilization - $target_utilization}] $cell_area $macro_area $core_area]
lappend details [format "SLVT share %.1f%% (at most %.0f%%)." $slvt_share $slvt_limit]

set figure [format "SLVT %.1f%% of %d cells (at most %.0f%%), utilization %.1f%% (starting target %.0f%%)" \
    $slvt_share $cells $slvt_limit $utilization $target_utilization]
finish $check [expr {$slvt_share <= $slvt_limit}] $figure $details
