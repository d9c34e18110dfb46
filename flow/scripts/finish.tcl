# Calabar-ORS finishing and hand-off views

source [file dirname [info script]]/settings.tcl

# write one corner's timing model
# Each corner's Liberty model is written in a session of its own, because
# with several corners loaded the fast model gets the slow delays and hides
# hold misses.
if {[info exists ::env(FLOW_VIEW_CORNER)]} {
    set corner $::env(FLOW_VIEW_CORNER)
    open_stage 6_final $corner
    read_spef $build_dir/6_final.spef
    set ::clock_tree_built 1
    read_constraints func_aged
    set model $build_dir/6_final_func_aged_$corner.lib
    write_timing_model -library_name calabar_ors_func_aged_$corner -cell_name calabar_ors $model
    puts "views: $model"
    exit
}

open_stage_corners 6_route {SS FF}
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
extract_routed
write_spef $build_dir/6_final.spef
read_spef $build_dir/6_final.spef
puts "views: $build_dir/6_final.spef"

# write the netlist, the constraints and the abstract
# The netlist leaves out fillers and taps, which have no function.
write_verilog -remove_cells {FILLER* TAPCELL*} $build_dir/6_final.v
puts "views: $build_dir/6_final.v"
set ::clock_tree_built 1
switch_constraints func
write_sdc -no_timestamp $build_dir/6_final.sdc
puts "views: $build_dir/6_final.sdc"
write_abstract_lef -bloat_occupied_layers $build_dir/6_final.lef
puts "views: $build_dir/6_final.lef"

# report the final design
report_clock_tree 6_final SS [clock_network_nets]
report_mode_timing 6_final func
report_mode_hold 6_final func
switch_constraints func_aged
report_mode_timing 6_final func_aged
report_mode_hold 6_final func_aged
switch_constraints shift
report_mode_hold 6_final shift
