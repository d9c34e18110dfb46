# Calabar-ORS floorplan

source [file dirname [info script]]/settings.tcl

# read the netlist
read_abstracts
read_timing_views SS
suppress_message PPL 70
read_verilog $build_dir/1_synth.v
link_design calabar_ors
set block [ord::get_db_block]

# measure the netlist
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "netlist: %d instances, cell area %.0f um2, macro area %.0f um2, %d macros" \
    [llength [$block getInsts]] $cell_area $macro_area [llength $macros]]
if {[llength $macros] != 21} {
    error "expected 21 macros, found [llength $macros]"
}

# size the core
# The outline was fixed at the RTL freeze: a 2:1 core of 669 rows, sized
# then for 52% utilization. It stays so while later netlists change the
# cell area a little, and the utilization is reported. The margins are whole
# rows and M4 tracks (2.16 um), twice as wide on the long edges' ends, so
# the die is 2:1 too.
set row_height 0.27
set core_height [expr {669 * $row_height}]
set core_width [expr {2.0 * $core_height}]
set margin_y 2.16
set margin_x [expr {2 * $margin_y}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
puts [format "core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" \
    $core_width $core_height $die_width $die_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# create rows and tracks
initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl

# Return the macros of one master in bank order.
proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}
set state [macros_of fakeram_256x128]
set desc [macros_of fakeram7_256x34]
set link [macros_of fakeregfile_128x64]
set leaf [macros_of fakeregfile_64x64]

# arrange the columns
# Columns run west to east: banks 0 to 3, the two narrow columns, banks 4 to
# 7, each a stack from north to south. Pins face east (FN) in even columns
# and west (N) in odd ones, so columns stand back to back in pairs and each
# channel has pins on both sides. The macros of a column share its back
# edge, so the space beside a narrower macro opens into the channel instead
# of forming a pocket that the power grid can't reach.
set columns {}
foreach bank {0 1 2 3} {
    lappend columns [list [lindex $state $bank] [lindex $desc $bank]]
}
lappend columns [list [lindex $link 0] [lindex $link 1]]
lappend columns [list [lindex $link 2] [lindex $link 3] [lindex $leaf 0]]
foreach bank {4 5 6 7} {
    lappend columns [list [lindex $state $bank] [lindex $desc $bank]]
}

# Return the widest master in a column, in um.
proc column_width {column} {
    set width 0
    foreach inst $column {
        set width [expr {max($width, [[$inst getMaster] getWidth] / 1000.0)}]
    }
    return $width
}

# size the channels
# The five channels share the width the columns leave. The plan's 20 to
# 28 um assumed 8,500 um2 of cells, so a larger netlist widens them.
set macro_width 0.0
foreach column $columns {
    set macro_width [expr {$macro_width + [column_width $column]}]
}
set free_width [expr {$core_width - $macro_width}]
set site 0.054
set side_channel [expr {$site * floor($free_width / 5.0 / $site)}]
if {$side_channel < 20.0} {
    error [format "channels of %.1f um are under 20 um" $side_channel]
}
puts [format "channels: four of %.2f um, middle %.2f um" \
    $side_channel [expr {$free_width - 4 * $side_channel}]]

# place the columns
# The west half is laid out from the west edge and the east half from the
# east edge, so the middle channel takes the rounding.
set column_x {}
set x $core_x0
for {set index 0} {$index < 5} {incr index} {
    lappend column_x $x
    set x [expr {$site * ceil(($x + [column_width [lindex $columns $index]]) / $site)}]
    if {$index % 2 == 0} { set x [expr {$x + $side_channel}] }
}
set east_x {}
set x $core_x1
for {set index 9} {$index >= 5} {incr index -1} {
    set x [expr {$site * floor(($x - [column_width [lindex $columns $index]]) / $site)}]
    set east_x [linsert $east_x 0 $x]
    if {$index % 2 == 1} { set x [expr {$x - $side_channel}] }
}
lappend column_x {*}$east_x

# Macros stand on a 2.16 um grid in y, so their M4 pins lie on M4 tracks.
set macro_grid 2.16
set macro_bottom $core_y1
for {set index 0} {$index < 10} {incr index} {
    set column [lindex $columns $index]
    set x [lindex $column_x $index]
    set width [column_width $column]
    set pins_east [expr {$index % 2 == 0}]
    set top $core_y1
    foreach inst $column {
        set master [$inst getMaster]
        set w [expr {[$master getWidth] / 1000.0}]
        set h [expr {[$master getHeight] / 1000.0}]
        set y [expr {$macro_grid * floor(($top - $h) / $macro_grid)}]
        if {$pins_east} {
            set inst_x $x
            set orient MY
        } else {
            set inst_x [expr {$site * floor(($x + $width - $w) / $site)}]
            set orient R0
        }
        place_macro -macro_name [$inst getName] -location [list $inst_x $y] -orientation $orient
        $inst setPlacementStatus FIRM
        set top $y
        set macro_bottom [expr {min($macro_bottom, $y)}]
    }
}
puts [format "macros: columns from %.2f um down to %.2f um, south strip %.2f um" \
    $core_y1 $macro_bottom [expr {$macro_bottom - $core_y0}]]

# insert taps and cut rows around the macros
set halo 2.16
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo -halo_width_y $halo

# Place a list of pins along one edge, west to east, at the given pitch.
proc place_edge_pins {names x pitch y} {
    foreach name $names {
        place_pin -pin_name $name -layer M5 -location [list $x $y] -force_to_die_boundary
        set x [expr {$x + $pitch}]
    }
}

# Return the bits of a bus, LSB first.
proc bits {name width} {
    set names {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

# order the south band
# The streams keep the ring stop's order, west to east: enqueue, completion,
# release and credit, each valid and ready first and then the fields LSB first.
set south [list enq_valid enq_ready {*}[bits enq_domain 12] {*}[bits enq_tag 11] \
    cpl_valid cpl_ready {*}[bits cpl_tag 11] {*}[bits cpl_domain 12] \
    {*}[bits cpl_handle 20] {*}[bits cpl_length 14] \
    rel_valid {*}[bits rel_port 5] {*}[bits rel_domain 12] {*}[bits rel_tag 11] \
    {*}[bits rel_handle 20] {*}[bits rel_length 14] \
    crd_valid crd_ready {*}[bits crd_port 5] {*}[bits crd_count 9]]

# order the north edge
# clk sits at the centre, with the APB inputs, pclk and the resets to its
# west and the APB outputs to its east. Scan ports take the far ends.
set north_west [list {*}[bits scan_in 8] scan_en apb_psel apb_penable apb_pwrite \
    {*}[bits apb_paddr 12] {*}[bits apb_pwdata 32] presetn pclk]
set north_east [list rst_n apb_pready apb_pslverr {*}[bits apb_prdata 32] {*}[bits scan_out 8]]

# place the pins
# Pins sit on M5 tracks (0.012 + k * 0.048). The south band spans about 60%
# of the edge, centred, and the north pins use the same pitch.
set track 0.048
set pin_pitch [expr {$track * floor(0.6 * $die_width / [llength $south] / $track)}]
set centre [expr {0.012 + $track * round(($die_width / 2.0 - 0.012) / $track)}]
set south_x [expr {$centre - $pin_pitch * round(([llength $south] - 1) / 2.0)}]
place_edge_pins $south $south_x $pin_pitch 0
place_edge_pins [list clk] $centre $pin_pitch $die_height
place_edge_pins $north_west [expr {$centre - $pin_pitch * [llength $north_west]}] $pin_pitch $die_height
place_edge_pins $north_east [expr {$centre + $pin_pitch}] $pin_pitch $die_height
puts [format "pins: %d south and %d north at %.3f um" [llength $south] \
    [expr {[llength $north_west] + [llength $north_east] + 1}] $pin_pitch]

# check every port is placed
set unplaced 0
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        puts "unplaced pin [$bterm getName]"
        incr unplaced
    }
}
if {$unplaced} {
    error "$unplaced pins are not placed"
}

save_stage 2_floorplan
