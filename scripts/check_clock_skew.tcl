# Calabar-ORS clock skew and insertion delay check

source [file dirname [info script]]/check_common.tcl

set check clock_skew
set skew_limit 80.0
set insertion_limit 350.0

# read the design at SS
read_input $check
read_timing_views SS
set_wire_models
set ::clock_tree_built 1
read_constraints func
set parasitics [load_parasitics $check]
puts "$check: $parasitics"

# measure each sink's arrival
# A sink's arrival is the midpoint of its early and late arrival of the
# rising edge, so that the OCV derates of the constraints cancel out.
set passed 1
set figures {}
set details [list "Parasitics: $parasitics" "Mode func at SS. Sinks are the clock pins of registers and macros." ""]
lappend details [format "%-5s %6s %6s %9s %9s %9s %9s  %s" clock sinks macros earliest latest skew "reg skew" verdict]
foreach clock {clk pclk} {
    set network [clock_network $clock]
    if {![dict size $network] || ![llength [dict get $network sinks]]} {
        give_up $check "no clock tree found from $clock"
    }
    set arrivals {}
    set register_arrivals {}
    set macros 0
    foreach sink [dict get $network sinks] {
        lassign $sink name net kind
        set pin [sta_pin $name]
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late]} {
            give_up $check "no clock arrival at $name"
        }
        set arrival [expr {($early + $late) / 2.0}]
        lappend arrivals [list $name $arrival]
        if {$kind eq "register"} {
            lappend register_arrivals $arrival
        } else {
            incr macros
        }
    }
    set arrivals [lsort -real -index 1 $arrivals]
    lassign [lindex $arrivals 0] first_pin earliest
    lassign [lindex $arrivals end] last_pin latest
    set skew [expr {$latest - $earliest}]
    set register_arrivals [lsort -real $register_arrivals]
    set register_skew [expr {[lindex $register_arrivals end] - [lindex $register_arrivals 0]}]
    set ok [expr {$skew <= $skew_limit && $latest <= $insertion_limit}]
    if {!$ok} { set passed 0 }
    lappend figures [format "%s skew %.1f ps, insertion %.1f ps" $clock $skew $latest]
    lappend details [format "%-5s %6d %6d %9.1f %9.1f %9.1f %9.1f  %s" $clock [llength $arrivals] $macros \
        $earliest $latest $skew $register_skew [expr {$ok ? "PASS" : "FAIL"}]]
    lappend details [format "      earliest sink %s" [string map {\\ {}} $first_pin]] \
        [format "      latest sink   %s" [string map {\\ {}} $last_pin]]
}
lappend details "" [format "Limits: skew %.0f ps, insertion delay %.0f ps (latest sink)." $skew_limit $insertion_limit]
finish $check $passed "[join $figures {; }] (limits $skew_limit and $insertion_limit ps)" $details
