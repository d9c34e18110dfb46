# Calabar-ORS clock slew check

source [file dirname [info script]]/check_common.tcl

set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set check clock_slew_${mode}_$corner
set limit 60.0

# read the design with one corner
# Every corner gets a session of its own, because with several loaded the
# fast view is timed with the slow delays.
read_input $check
read_timing_views $corner
set_wire_models
set ::clock_tree_built 1
read_constraints $mode
set parasitics [load_parasitics $check]
puts "$check: $parasitics"

# collect the pins of both trees
set pins {}
foreach clock {clk pclk} {
    set network [clock_network $clock]
    if {![dict size $network] || ![llength [dict get $network sinks]]} {
        give_up $check "no clock tree found from $clock"
    }
    foreach name [dict get $network pins] { lappend pins [list $clock $name] }
}
puts "$check: [llength $pins] clock tree pins"

# measure the slew at every pin
set rows {}
foreach entry $pins {
    lassign $entry clock name
    set pin [sta_pin $name]
    if {$pin eq ""} { give_up $check "the timer does not know $name" }
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} { give_up $check "no slew at $name" }
    lappend rows [list $clock [string map {\\ {}} $name] $slew]
}
set rows [lsort -real -decreasing -index 2 $rows]
set over 0
foreach row $rows {
    if {[lindex $row 2] > $limit} { incr over }
}

# report the worst pins
lassign [lindex $rows 0] worst_clock worst_pin worst_slew
set figure [format "worst clock slew %.1f ps at %s (%s), %d of %d pins over %.0f ps, %s, mode %s" \
    $worst_slew $worst_pin $worst_clock $over [llength $rows] $limit $corner $mode]
set details [list "Parasitics: $parasitics"]
foreach clock {clk pclk} {
    set first [lsearch -exact -index 0 -inline $rows $clock]
    lappend details [format "Worst on %s: %.1f ps at %s" $clock [lindex $first 2] [lindex $first 1]]
}
lappend details "" "Worst pins (ps)"
foreach row [lrange $rows 0 19] {
    lassign $row clock name slew
    lappend details [format "%-5s %7.1f  %s" $clock $slew $name]
}
finish $check [expr {$over == 0}] $figure $details
