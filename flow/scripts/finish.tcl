# Calabar-ORS finishing

source [file dirname [info script]]/settings.tcl

# take the swap step's thresholds onto the routed wires
# The swap step's process loses the wires of every net on a cell that the
# resizer swaps while the incremental global route is open (183 nets in
# run M4, which the router's marker count does not show). Its database
# gives only the masters, which are put on the routed database of the
# step before it. A threshold swap keeps the cell's layout, so the wires
# still fit.
set swapped_db [odb::dbDatabase_create]
odb::read_db $swapped_db $build_dir/6_eco.odb
set masters {}
foreach inst [[[$swapped_db getChip] getBlock] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
odb::dbDatabase_destroy $swapped_db

open_stage_corners 6_eco_routed {SS FF}
set stem {_ASAP7_75t_(L|R|SL)$}
set applied 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        error "finish: $name is not in the swap step's database"
    }
    set master [dict get $masters $name]
    set current [[$inst getMaster] getName]
    if {$master eq $current} continue
    if {[regsub $stem $master {}] ne [regsub $stem $current {}]} {
        error "finish: $name changed from $current to $master, which is not a threshold swap"
    }
    $inst swapMaster [[ord::get_db] findMaster $master]
    incr applied
}
if {[llength [[ord::get_db_block] getInsts]] != [dict size $masters]} {
    error "finish: the swap step's database has another instance count"
}
puts "finish: $applied threshold swaps of the swap step put on the routed wires"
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
