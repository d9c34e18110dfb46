# Calabar-ORS hand-off timing report

source [file dirname [info script]]/settings.tcl

set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set check $::env(HANDOFF_CHECK)
set spef $::env(HANDOFF_SPEF)
set report $::env(HANDOFF_REPORT)
set side [dict get {setup max hold min} $check]

# open the final database at one corner with the sign-off parasitics
puts "handoff: $check in $mode at $corner, from $build_dir/6_final.odb and $spef"
open_stage 6_final $corner
read_spef $spef
set ::clock_tree_built 1
read_constraints $mode

# write the mode's constraints as the tools read them
if {[info exists ::env(HANDOFF_SDC)]} {
    file mkdir [file dirname $::env(HANDOFF_SDC)]
    write_sdc -no_timestamp $::env(HANDOFF_SDC)
    puts "handoff: wrote $::env(HANDOFF_SDC)"
}

# sum the slack
set worst [sta::worst_slack -$side]
set total [sta::total_negative_slack -$side]
set failing [llength [find_timing_paths -path_delay $side -group_path_count 1000000 -slack_max 0]]
set summary [format "%s %s %s: WNS %.1f ps, TNS %.1f ps, %d failing endpoints" \
    $mode $corner $check $worst $total $failing]
puts "handoff: $summary"

# count the port paths that start or end at a macro
# The macros have only a typical view, so such paths are estimates.
set macros [get_cells -filter "ref_name =~ fake*"]
if {[llength $macros] == 0} { error "handoff: no macro found" }
set macro_ends [llength [find_timing_paths -path_delay $side -from [all_inputs] -to $macros \
    -group_path_count 100000 -endpoint_path_count 1]]
set macro_starts [llength [find_timing_paths -path_delay $side -from $macros -to [all_outputs] \
    -group_path_count 100000 -endpoint_path_count 1]]
set macro_line "Port paths at the [llength $macros] macros: $macro_ends endpoints from inputs, $macro_starts outputs from macros"
puts "handoff: $macro_line"

# write the report
set out [open $report w]
puts $out "Calabar-ORS $check timing, $mode at $corner"
puts $out "Database [file normalize $build_dir/6_final.odb], parasitics [file normalize $spef]"
puts $out ""
puts $out $summary
puts $out $macro_line
puts $out ""
puts $out "Worst endpoint of each unit (ps)"
set units {}
foreach path [find_timing_paths -path_delay $side -group_path_count 5000 -endpoint_path_count 1] {
    set pin [get_full_name [get_property $path endpoint]]
    set unit [lindex [split $pin ./] 0]
    if {![dict exists $units $unit]} { dict set units $unit [list [get_property $path slack] $pin] }
}
set rows [lmap {unit entry} $units {list $unit {*}$entry}]
foreach row [lsort -real -index 1 $rows] {
    puts $out [format "  %-28s %8.1f  %s" {*}$row]
}
puts $out ""
close $out
report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
puts "handoff: wrote $report"
