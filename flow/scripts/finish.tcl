# Calabar-ORS finishing

source [file dirname [info script]]/settings.tcl

# Return the number of markers in a router marker report, the signal nets
# that they name and their layers. Every marker must name a signal net, and
# a report line that is neither a marker's type, sources nor box stops the
# stage.
proc marker_nets {report} {
    set block [ord::get_db_block]
    set in [open $report]
    set lines [split [read $in] \n]
    close $in
    set nets {}
    set layers {}
    set markers 0
    foreach line $lines {
        set line [string trim $line]
        if {$line eq "" || [string match "violation type:*" $line]} {
            continue
        }
        if {[string match "bbox = *" $line]} {
            if {![regexp {on Layer (\S+)$} $line -> layer]} {
                error "finish: marker box without a layer in $report: $line"
            }
            lappend layers $layer
            continue
        }
        if {![string match "srcs:*" $line]} {
            error "finish: unparsed line in $report: $line"
        }
        incr markers
        set signal {}
        foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                error "finish: $report names net $name, which is not in the design"
            }
            if {[$net getSigType] ni {POWER GROUND}} {
                lappend signal $name
            }
        }
        if {![llength $signal]} {
            error "finish: a marker in $report names no signal net: $line"
        }
        lappend nets {*}$signal
    }
    return [list $markers [lsort -unique $nets] [lsort -unique $layers]]
}

# Widen each guide of a net by one global routing cell on every side,
# within the die. The router then has the tracks of the neighbouring cells,
# which the incremental global route, started without capacities, may have
# filled (run X4: the one marker left stood in a guide one cell high whose
# tracks run past a VDD via stack).
proc widen_guides {net pitch die} {
    set guides [$net getGuides]
    if {![llength $guides]} {
        error "finish: net [$net getName] has no guides"
    }
    set wider {}
    foreach guide $guides {
        set box [$guide getBox]
        set rect [odb::Rect]
        $rect init [expr {max([$box xMin] - $pitch, [$die xMin])}] [expr {max([$box yMin] - $pitch, [$die yMin])}] \
            [expr {min([$box xMax] + $pitch, [$die xMax])}] [expr {min([$box yMax] + $pitch, [$die yMax])}]
        lappend wider [list [$guide getLayer] [$guide getViaLayer] $rect [$guide isCongested] \
            [$guide isConnectedToTerm]]
    }
    foreach guide $guides {
        odb::dbGuide_destroy $guide
    }
    foreach entry $wider {
        lassign $entry layer via_layer rect congested term
        set guide [odb::dbGuide_create $net $layer $via_layer $rect $congested]
        $guide setIsConnectedToTerm $term
    }
}

# Route the signal nets of a marker report again, with wider guides and
# wider spacing on the markers' layers, and return their count. The route
# stops the stage if a marker is left.
proc clear_markers {report output} {
    if {![file exists $report]} {
        error "finish: $report is missing"
    }
    lassign [marker_nets $report] markers nets layers
    puts "finish: $markers markers in $report, on [llength $nets] signal nets, layers $layers"
    if {!$markers} {
        return 0
    }
    set block [ord::get_db_block]
    set grid [$block getGCellGrid]
    set pitch [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]
    set die [$block getDieArea]
    foreach name $nets {
        set net [$block findNet $name]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        widen_guides $net $pitch $die
    }
    set spacing {}
    foreach layer $layers {
        if {[[[ord::get_db] getTech] findLayer $layer] eq "NULL"} {
            error "finish: marker layer $layer is not in the technology"
        }
        lappend spacing $layer *3
    }
    create_ndr -name marker_spacing -spacing $spacing
    foreach name $nets {
        assign_ndr -ndr marker_spacing -net $name
    }
    set_routing_layers -signal M2-M7 -clock M6-M7
    detailed_route -droute_end_iter $::env(FLOW_ECO_ITERATIONS) -output_drc $output -verbose 1
    set left [drt::detailed_route_num_drvs]
    puts "finish: $left DRC markers after routing the nets again"
    if {$left} {
        error "finish: $left DRC markers left, see $output"
    }
    global_connect
    return [llength $nets]
}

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

# clear the ECO route's last markers
# The ECO's router can end with a marker that its later passes, which work
# around the marker, no longer move (run X4: one M6 spacing between a
# signal wire and a VDD strap from its pass 11 to its pass 15). The wires
# of the signal nets in the route's last markers are destroyed and routed
# again from their guides, which the database keeps, widened by one global
# routing cell: with the guides as they were, the net took the same track
# and the same marker again (run X4's database). With wider guides too it
# took the same track: a wire 0.069 um from a VDD via stack's M6 pad, which
# is 0.054 um wide, where the layer's spacing table asks 0.072 um for
# shapes wider than 0.033 um. The nets therefore also take a non-default
# rule of three times the minimum spacing (0.096 um on M6) on the markers'
# layers. A marker between supply nets alone can't be cleared this way and
# stops the stage.
set cleared [clear_markers $build_dir/6_eco_drc.rpt $build_dir/6_final_drc.rpt]
puts "finish: $cleared nets of the ECO route's markers routed again"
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
