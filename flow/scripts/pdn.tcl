# Calabar-ORS power grid

source [file dirname [info script]]/settings.tcl

read_db $build_dir/2_floorplan.odb

# connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# build the core grid
# Rails on M1 and M2 rise to the M9 straps through via stacks two cuts wide,
# which leave M3 to M7 open between the straps. The straps of each supply
# stand 9.18 um apart, so every macro's 8.2 um of supply bars overlaps one
# strap of each supply by at least 0.5 um wherever the macro is placed.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.99 -pitch 9.18 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2

# build the macro grids
# M8 crosses M9 only above the macros. Over a row it would cut off the rails
# of the other supply beneath it, whose stacks must pass through M8. The
# macros' M4 supply bars rise to M9 through stacks as the rails do. The grids
# have no halo, because pdngen takes a neighbour's halo as an obstruction and
# drops every stack near the shared edge of columns that stand back to back.
define_pdn_grid -name macros -macro -cells $macro_names -voltage_domains CORE \
    -halo {0 0 0 0}
add_pdn_stripe -grid macros -layer M8 -width 1.6 -spacing 2.99 -pitch 9.18 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M9} -max_columns 2
# Space the M8 to M9 cuts 0.114 um apart, because the default arrays break the GDS rules.
add_pdn_connect -grid macros -layers {M8 M9} -cut_pitch 0.114

pdngen

# check the grid
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# check every supply pin is on its net
set loose 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            incr loose
        }
    }
}
if {$loose} {
    error "$loose supply pins are not connected"
}

save_stage 3_pdn
