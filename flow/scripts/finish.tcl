# Calabar-ORS finishing

source [file dirname [info script]]/settings.tcl

open_stage_corners 6_eco {SS FF}
report_design_area
report_cell_counts 6_final

# fill the rows
# Only filler cells are placed, because decap cells placed after routing
# can break spacing to the wires.
set fillers {}
foreach vt {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

# save the final database and layout
save_stage 6_final
write_def $build_dir/6_final.def
puts "views: $build_dir/6_final.def"

# extract the routed wires
# Read the wires at each corner. Read once without a corner, the FF corner
# took less wire capacitance than the file holds, and its hold read about
# 1.7 ps low on every endpoint of run M2.
extract_routed
write_spef $build_dir/6_final.spef
foreach corner {SS FF} {
    read_spef -corner $corner $build_dir/6_final.spef
}
puts "views: $build_dir/6_final.spef"

# write the netlist and the constraints
# The netlist leaves out fillers and taps, which have no function.
write_verilog -remove_cells {FILLER* TAPCELL*} $build_dir/6_final.v
puts "views: $build_dir/6_final.v"
set ::clock_tree_built 1
switch_constraints func
write_sdc -no_timestamp $build_dir/6_final.sdc
puts "views: $build_dir/6_final.sdc"

# Return the worst setup slack of each endpoint within 150 ps of failing.
proc endpoint_slacks {} {
    set slacks {}
    foreach path [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 \
        -slack_max 150] {
        dict set slacks [get_full_name [get_property $path endpoint]] [get_property $path slack]
    }
    return $slacks
}

# report the final design
report_clock_tree 6_final SS [clock_network_nets]
report_mode_timing 6_final func
report_mode_hold 6_final func
set func_slacks [endpoint_slacks]
switch_constraints func_aged
report_mode_timing 6_final func_aged
report_mode_hold 6_final func_aged
set aged_slacks [endpoint_slacks]

# compare func with func_aged
# Setup is repaired in func_aged alone, on the grounds that its late
# derate covers func on every path. Every endpoint near failing in func
# must therefore be as close or closer in func_aged.
set report [open $build_dir/6_final_aged_cover.rpt w]
set uncovered 0
dict for {pin slack} $func_slacks {
    if {![dict exists $aged_slacks $pin] || [dict get $aged_slacks $pin] > $slack + 0.05} {
        set aged [expr {[dict exists $aged_slacks $pin] ? [dict get $aged_slacks $pin] : "above 150"}]
        puts $report "$pin: func $slack ps, func_aged $aged ps"
        incr uncovered
    }
}
set line [format "aged cover: %d of %d endpoints within 150 ps of failing in func are less critical in func_aged" \
    $uncovered [dict size $func_slacks]]
puts $report $line
close $report
puts $line
switch_constraints shift
report_mode_hold 6_final shift
