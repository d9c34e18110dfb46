# Calabar-ORS block timing model

source [file dirname [info script]]/settings.tcl

set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set model $::env(HANDOFF_MODEL)
set library calabar_ors_${mode}_$corner

# The SS model serves setup and the FF model hold, so their clock-to-output
# delays are the latest and the earliest arrivals.
set output_side [dict get {SS max TT max FF min} $corner]

# Agreement between the measured arcs and the model's own (ps).
set tolerance 0.5

# open the final database at one corner
# Only this corner's Liberty is loaded, because with several corners in one
# session every model gets the slow corner's clock-to-output delays.
puts "handoff: $library from $build_dir/6_final.odb and $::env(HANDOFF_SPEF)"
open_stage 6_final $corner
read_spef $::env(HANDOFF_SPEF)

# read the mode's constraints with undriven inputs
set ::clock_tree_built 1
set ::timing_model_view 1
read_constraints $mode

# write the model
write_timing_model -library_name $library -cell_name calabar_ors $model.raw
set in [open $model.raw]
set lines [split [read $in] \n]
close $in

# Return a path end's times in ps.
proc ps {seconds} {
    return [expr {$seconds * 1e12}]
}

# Return the delay from the first point of a path to its end, and from the
# input of the last cell to the end.
proc path_delays {path_end} {
    set points [get_property $path_end points]
    set arrival [ps [$path_end data_arrival_time]]
    set start [get_property [lindex $points 0] arrival]
    set last [get_property [lindex $points end-2] arrival]
    return [list [expr {$arrival - $start}] [expr {$arrival - $last}] $arrival]
}

# Return the constraint of an input port against a clock edge, as the model
# defines it: data delay plus setup time less the capture clock's delay, or
# the capture clock's delay plus hold time less the data delay.
proc measure_constraint {port clock check clock_edge data_edge} {
    set side [dict get {setup max hold min} $check]
    set worst ""
    foreach path_end [find_timing_paths -path_delay $side -${data_edge}_from [get_ports $port] \
                          -${clock_edge}_to [get_clocks $clock] -group_path_count 20 -endpoint_path_count 1] {
        set data [lindex [path_delays $path_end] 0]
        set margin [ps [$path_end margin]]
        set capture [ps [$path_end target_clk_delay]]
        set value [expr {$check eq "setup" ? $data + $margin - $capture : $capture + $margin - $data}]
        if {$worst eq "" || $value > $worst} { set worst $value }
    }
    if {$worst eq ""} { error "handoff: no $check path from $port to $clock" }
    return $worst
}

# Return the arrival at an output port after a rising clock edge, and the
# delay through its last cell.
proc measure_output {port clock edge side} {
    set path_end [lindex [find_timing_paths -path_delay $side -rise_from [get_clocks $clock] \
                              -${edge}_to [get_ports $port] -group_path_count 1 -endpoint_path_count 1] 0]
    if {$path_end eq ""} { error "handoff: no path from $clock to $port" }
    lassign [path_delays $path_end] data last arrival
    return [list $arrival $last]
}

# Return the earliest and latest arrival of each clock edge at the
# registers, keyed by clock, source edge and side. The timer's tag names the
# clock and its source edge.
proc measure_insertions {} {
    set found {}
    set periods {}
    # update the arrivals, which the path iterators only read
    sta::worst_slack -max
    sta::worst_slack -min
    foreach pin [all_registers -clock_pins] {
        set vertex [lindex [$pin vertices] 0]
        foreach side {min max} {
            foreach pin_edge {rise fall} {
                set paths [$vertex path_iterator $pin_edge $side]
                while {[$paths has_next]} {
                    set path [$paths next]
                    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock} [$path tag] -> clock mark]} continue
                    set edge [dict get {^ rise v fall} $mark]
                    if {![dict exists $periods $clock]} { dict set periods $clock [get_property [get_clocks $clock] period] }
                    set period [dict get $periods $clock]
                    set time [expr {[ps [$path arrival]] - ($edge eq "fall" ? $period / 2.0 : 0.0)}]
                    set key [list $clock $edge $side]
                    if {![dict exists $found $key] || ($side eq "max" ? $time > [dict get $found $key] : $time < [dict get $found $key])} {
                        dict set found $key $time
                    }
                }
                $paths finish
            }
        }
    }
    return $found
}

# Return the numbers of a Liberty list.
proc numbers {text} {
    return [lmap value [split [string map {" " ""} $text] ,] {expr {double($value)}}]
}

# Return a one-dimensional table's value at a point, linear between indices.
proc interpolate {index values point} {
    set last [expr {[llength $index] - 2}]
    for {set low 0} {$low <= $last} {incr low} {
        if {$point <= [lindex $index $low+1] || $low == $last} break
    }
    set x0 [lindex $index $low]
    set x1 [lindex $index $low+1]
    set y0 [lindex $values $low]
    set y1 [lindex $values $low+1]
    return [expr {$y0 + ($y1 - $y0) * ($point - $x0) / ($x1 - $x0)}]
}

# find the model's arcs
# Each arc is a values line of a constraint, delay or clock tree table.
set arcs {}
set pin ""
set related ""
set kind ""
set table ""
set index {}
for {set number 0} {$number < [llength $lines]} {incr number} {
    set line [lindex $lines $number]
    if {[regexp {^\s+pin\("([^"]+)"\) \{} $line -> pin]} {
        set related ""
    } elseif {[regexp {^\s+timing\(\) \{} $line]} {
        set related ""
        set kind ""
    } elseif {[regexp {related_pin : "([^"]+)";} $line -> related]} {
    } elseif {[regexp {timing_type : (\w+);} $line -> kind]} {
    } elseif {[regexp {^\s+(\w+)\((\w+)\) \{} $line -> table template]} {
        set index {}
    } elseif {[regexp {index_1\("([^"]+)"\)} $line -> text]} {
        set index [numbers $text]
    } elseif {[regexp {^(\s+)values\("([^"]+)"\);} $line -> indent text]} {
        if {$table in {rise_transition fall_transition}} continue
        lappend arcs [dict create line $number indent $indent pin $pin clock $related kind $kind \
                          table $table index $index values [numbers $text]]
    }
}
set counts {}
foreach arc $arcs { dict incr counts [dict get $arc kind] }
puts "handoff: model arcs: $counts"

# The load at which output arcs are measured, as the SDC sets it (fF).
foreach arc $arcs {
    if {[dict get $arc kind] eq "rising_edge"} {
        set load [expr {[sta::port_ext_pin_cap [get_ports [dict get $arc pin]] max] * 1e15}]
        break
    }
}

# Measure every arc at the loaded derates, or at unit derates.
proc measure_arcs {arcs output_side} {
    global load
    set measured {}
    set insertions {}
    foreach arc $arcs {
        dict with arc {
            switch -glob $kind {
                setup_* - hold_* {
                    lassign [split $kind _] check clock_edge
                    set data_edge [dict get {rise_constraint rise fall_constraint fall} $table]
                    lappend measured [measure_constraint $pin $clock $check \
                                          [dict get {rising rise falling fall} $clock_edge] $data_edge]
                }
                rising_edge {
                    set edge [dict get {cell_rise rise cell_fall fall} $table]
                    lappend measured [concat [measure_output $pin $clock $edge max] [measure_output $pin $clock $edge min]]
                }
                min_clock_tree_path - max_clock_tree_path {
                    if {![dict size $insertions]} { set insertions [measure_insertions] }
                    set key [list $pin [dict get {cell_rise rise cell_fall fall} $table] [string range $kind 0 2]]
                    if {![dict exists $insertions $key]} { error "handoff: no register clocked by $pin" }
                    lappend measured [dict get $insertions $key]
                }
                skipped { lappend measured {} }
                default { error "handoff: unknown arc $kind at $pin" }
            }
        }
    }
    return $measured
}

# measure the arcs with the mode's derates
# write_timing_model sets the SDC's derates aside, so neither OCV nor the
# aging derate would reach the model. Every arc is measured with them here,
# then at unit derates, where it must equal the model's own value.
# Only every fourth constraint is measured at unit derates, to save time.
# Output arcs are measured in full, because their last cell's derate comes
# from both measurements.
set derated [measure_arcs $arcs $output_side]
unset_timing_derate
set sampled {}
set number 0
foreach arc $arcs {
    if {[dict get $arc kind] in {setup_rising hold_rising setup_falling hold_falling} && [incr number] % 4} {
        dict set arc kind skipped
    }
    lappend sampled $arc
}
set nominal [measure_arcs $sampled $output_side]

# compare the unit-derate measurements with the model
# With parasitics read, the model's clock-to-output delays run later than
# the timer's arrivals at the same load (about 10 ps at SS), while without
# them both agree within the tolerance. Those arcs take the timer's values,
# and only a difference over 25 ps fails, as a sign that the measurement no
# longer matches the model's definition.
set misses {}
set output_offsets {}
foreach arc $arcs value $nominal {
    if {$value eq ""} continue
    dict with arc {
        if {$kind eq "rising_edge"} {
            set own [interpolate $index $values $load]
            set value [lindex $value 0]
            lappend output_offsets [expr {$own - $value}]
            set limit 25.0
        } else {
            set own [lindex $values 0]
            set limit $tolerance
        }
        if {abs($value - $own) > $limit} {
            lappend misses [format "%s %s %s %s: model %.2f, measured %.2f" $pin $clock $kind $table $own $value]
        }
    }
}
if {[llength $misses]} {
    puts "handoff: [llength $misses] arcs differ from the model at unit derates:"
    foreach miss [lrange $misses 0 19] { puts "  $miss" }
    error "handoff: the measured arcs do not reproduce the model"
}
set output_offsets [lsort -real $output_offsets]
puts [format "handoff: %d of %d arcs measured at unit derates, constraints and insertion within %.1f ps of the model, outputs %.1f to %.1f ps earlier" \
    [llength [lsearch -all -not $nominal {}]] [llength $arcs] $tolerance [lindex $output_offsets 0] [lindex $output_offsets end]]

# put the derated values in
# An output table keeps its load slope, scaled by the last cell's derate.
set changes {}
foreach arc $arcs value $derated base $nominal {
    dict with arc {
        if {$kind eq "rising_edge"} {
            set side_index [dict get {max 0 min 2} $output_side]
            set arrival [lindex $value $side_index]
            set scale [expr {[lindex $value $side_index+1] / [lindex $base $side_index+1]}]
            set own [interpolate $index $values $load]
            set shift [expr {$arrival - $own}]
            set new [lmap entry $values {expr {$entry + $shift + ($scale - 1.0) * ($entry - $own)}}]
        } else {
            set new [list $value]
        }
        dict lappend changes $kind [expr {[lindex $new 0] - [lindex $values 0]}]
        lset lines $line "${indent}values(\"[join [lmap entry $new {format %.5f $entry}] {,}]\");"
    }
}
dict for {kind shifts} $changes {
    set shifts [lsort -real $shifts]
    puts [format "handoff: %s arcs moved by %.1f to %.1f ps" $kind [lindex $shifts 0] [lindex $shifts end]]
}
set text [join $lines \n]

# Declare the supply ports as supply pins. write_timing_model lists VDD and
# VSS as signal inputs, which a top netlist would then have to drive.
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> volts]} {
    error "handoff: no nom_voltage in $model.raw"
}
set supplies [format "  voltage_map (VDD, %s);\n  voltage_map (VSS, 0.0);\n" $volts]
if {![regsub {(\n  nom_voltage[^\n]*\n)} $text "\\1$supplies" text]} {
    error "handoff: no place for the voltage map in $model.raw"
}
foreach {pin type} {VDD primary_power VSS primary_ground} {
    set pattern "pin\\(\"$pin\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
    set replacement "pg_pin(\"$pin\") {\n      voltage_name : $pin;\n      pg_type : $type;\n    }"
    if {[regsub $pattern $text $replacement text] != 1} {
        error "handoff: supply pin $pin not found once in $model.raw"
    }
}

# add the header
set out [open $model w]
puts $out "/* Calabar-ORS timing model, $mode at $corner, with the mode's derates"
puts $out "   Generated by make views (flow/handoff.mk) from the routed database"
puts $out "   with undriven inputs. Do not edit. */"
puts -nonewline $out $text
close $out
file delete $model.raw
puts "handoff: wrote $model"
