# Calabar-ORS flow settings

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set build_dir $::env(FLOW_BUILD)
set sdc_file $::env(FLOW_SDC)

set vt_tags {L R SL}
set macro_names {fakeram_256x128 fakeram7_256x34 fakeregfile_128x64 fakeregfile_64x64}
set site_name asap7sc7p5t
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Read the technology, cell and macro abstracts.
proc read_abstracts {} {
    global platform_dir vt_tags macro_names
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt $vt_tags {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $macro_names {
        read_lef $platform_dir/lef/$macro.lef
    }
}

# Read one corner's Liberty, standard cells first so that times stay in ps.
# The macros have only a typical view, which stands in at every corner.
proc read_timing_views {{corner SS}} {
    global lib_dir vt_tags macro_names platform_dir
    source $platform_dir/liberty_suppressions.tcl
    set dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
    foreach vt $vt_tags {
        set flavour [dict get {L LVT R RVT SL SLVT} $vt]
        dict for {group date} $dates {
            set name $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_$date.lib
            if {[file exists $name.gz]} { set name $name.gz }
            read_liberty $name
        }
    }
    foreach macro $macro_names {
        read_liberty $lib_dir/$macro.lib
    }
}

# Read the constraints of one mode.
proc read_constraints {mode} {
    global sdc_file
    set ::env(SIGNOFF_MODE) $mode
    read_sdc $sdc_file
}

# Set the wire models used for estimates.
# M8 and M9 have no resistance in the platform, so they take the extraction
# rules' values, with M7's capacitance. Clock wires are estimated on M6 and
# M7, where the upper levels of the tree are routed.
proc set_wire_models {} {
    global platform_dir
    source $platform_dir/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-01
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-01
    set_wire_rc -clock -layers {M6 M7}
}

# Open a saved stage with its timing views.
proc open_stage {name {corner SS}} {
    global build_dir
    read_db $build_dir/$name.odb
    read_timing_views $corner
    set_wire_models
}

# Write a stage's database.
proc save_stage {name} {
    global build_dir
    write_db $build_dir/$name.odb
    puts "saved $build_dir/$name.odb"
}

# Report setup timing of the mode whose constraints were read last, with the
# worst endpoint of each unit. A unit is the first level of a register's name.
proc report_mode_timing {stage mode} {
    global build_dir
    set file $build_dir/${stage}_timing_$mode.rpt
    set wns [sta::worst_slack -max]
    set tns [sta::total_negative_slack -max]
    puts [format "timing %s %s: WNS %.1f ps, TNS %.1f ps" $stage $mode $wns $tns]
    report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 > $file
    set worst {}
    foreach path [find_timing_paths -path_delay max -group_path_count 2000 -slack_max 0] {
        set pin [get_full_name [get_property $path endpoint]]
        set unit [lindex [split $pin ./] 0]
        set slack [get_property $path slack]
        if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
            dict set worst $unit [list $slack $pin]
        }
    }
    set out [open $file a]
    puts $out "\nWorst failing endpoint of each unit (ps)"
    set rows [lmap {unit entry} $worst {list $unit {*}$entry}]
    foreach row [lsort -real -index 1 $rows] {
        puts $out [format "%-28s %8.1f  %s" {*}$row]
    }
    close $out
    return [list $wns $tns]
}

# Report cell counts: all standard cells, registers, and the share of each
# threshold flavour. Taps and ties are counted with the rest.
proc report_cell_counts {stage} {
    set counts {cells 0 registers 0 L 0 R 0 SL 0 area 0.0}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        dict incr counts cells
        if {[$master isSequential]} { dict incr counts registers }
        if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} { dict incr counts $vt }
        dict set counts area [expr {[dict get $counts area] + [$master getWidth] * [$master getHeight] / 1e6}]
    }
    set cells [dict get $counts cells]
    puts [format "cells %s: %d standard cells, %d registers, %.0f um2, LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" \
        $stage $cells [dict get $counts registers] [dict get $counts area] \
        [expr {100.0 * [dict get $counts L] / $cells}] [expr {100.0 * [dict get $counts R] / $cells}] \
        [expr {100.0 * [dict get $counts SL] / $cells}]]
    return $counts
}

# Open a saved stage with the timing views of several corners, slowest first.
# Each corner reads its own Liberty, and the macros' typical view stands in
# at every corner.
proc open_stage_corners {name corners} {
    global build_dir lib_dir vt_tags macro_names platform_dir
    read_db $build_dir/$name.odb
    define_corners {*}$corners
    source $platform_dir/liberty_suppressions.tcl
    set dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
    foreach corner $corners {
        foreach vt $vt_tags {
            set flavour [dict get {L LVT R RVT SL SLVT} $vt]
            dict for {group date} $dates {
                set name $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_$date.lib
                if {[file exists $name.gz]} { set name $name.gz }
                read_liberty -corner $corner $name
            }
        }
        foreach macro $macro_names {
            read_liberty -corner $corner $lib_dir/$macro.lib
        }
    }
    set_wire_models
}

# Read the constraints of a mode after another in one session. read_sdc
# adds to what is loaded, so the case analysis that func puts on scan_en
# is taken off first, or shift would keep scan_en at 0.
proc switch_constraints {mode} {
    if {[string match shift* $mode]} {
        unset_case_analysis [get_ports scan_en]
    }
    read_constraints $mode
}

# Extract the routed wires with the kit's rules.
proc extract_routed {} {
    global platform_dir
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
}

# Report hold timing of the mode whose constraints were read last.
proc report_mode_hold {stage mode} {
    global build_dir
    set wns [sta::worst_slack -min]
    set tns [sta::total_negative_slack -min]
    set count [llength [find_timing_paths -path_delay min -group_path_count 100000 -slack_max 0]]
    puts [format "timing %s %s hold: WNS %.1f ps, TNS %.1f ps, %d failing endpoints" $stage $mode $wns $tns $count]
    report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 > $build_dir/${stage}_hold_$mode.rpt
    return [list $wns $tns $count]
}

# Report insertion delay and skew of each clock at the named corner, and the
# worst slew on the clock nets. Latency is the midpoint of the early and late
# arrival at each register's clock pin, as the port budgets take it.
proc report_clock_tree {stage corner clock_nets} {
    global build_dir
    set report [open $build_dir/${stage}_clock.rpt w]
    set all [::clock_arrival::latencies [::clock_arrival::macros]]
    foreach clock {clk pclk} {
        set latencies {}
        dict for {pin corners} [dict get $all $clock] {
            lappend latencies [sta::time_sta_ui [dict get $corners $corner]]
        }
        set latencies [lsort -real $latencies]
        set line [format "%s: %d sinks, insertion %.1f to %.1f ps, skew %.1f ps" $clock [llength $latencies] \
            [lindex $latencies 0] [lindex $latencies end] [expr {[lindex $latencies end] - [lindex $latencies 0]}]]
        puts "clock tree $stage: $line"
        puts $report $line
    }
    set worst_slew 0.0
    set worst_pin ""
    foreach net $clock_nets {
        foreach iterm [$net getITerms] {
            set slew [get_property [get_pins [$iterm getName]] slew_max]
            if {$slew > $worst_slew} {
                set worst_slew $slew
                set worst_pin [$iterm getName]
            }
        }
    }
    set line [format "clock slew: worst %.1f ps at %s" $worst_slew $worst_pin]
    puts "clock tree $stage: $line"
    puts $report $line
    close $report
}

# Return the nets of the clock network, from the clock ports through
# buffers, inverters and clock gates down to the register and macro pins.
proc clock_network_nets {} {
    set block [ord::get_db_block]
    set nets {}
    foreach port {clk pclk} {
        lappend nets [[$block findBTerm $port] getNet]
    }
    set index 0
    while {$index < [llength $nets]} {
        set net [lindex $nets $index]
        incr index
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|CKINV)} $master] || ([string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK")} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ni $nets} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $nets
}

# Return the clock nets that drive no register or macro clock pin. These are
# the trunk of the tree, above the leaf level.
proc clock_trunk_nets {nets} {
    set trunk {}
    foreach net $nets {
        set sinks 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
                incr sinks
            }
        }
        if {!$sinks} { lappend trunk $net }
    }
    return $trunk
}
