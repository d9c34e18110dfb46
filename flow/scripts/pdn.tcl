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

# Space the stacks' cuts 0.114 um apart. With the default arrays the two V6
# cuts of each stack stood 34 nm apart, against the 45 nm of the GDS rules
# (5,265 markers in run M1's sign-off DRC).
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -cut_pitch 0.114

# build the macro grids
# The macros' M4 supply bars rise to the M9 straps through stacks as the
# rails do, one at every bar that a strap of its supply crosses. The grids
# have no M8 stripes: in run M1 the M8 stripes of each supply stood in the
# way of the other supply's stacks, and pdngen dropped three stacks in four
# (the ready finder's 64x64 register file had 1 on VDD and 7 on VSS, and
# run S1 read 49.7% of IR drop at its supply node; without the stripes it
# has 18 and 19, and each 256x128 has 218 and 220 in place of 50 and 36).
# The grids have no halo, because pdngen takes a neighbour's halo as an
# obstruction and drops every stack near the shared edge of columns that
# stand back to back.
define_pdn_grid -name macros -macro -cells [lsearch -all -inline -not $macro_names fakeregfile_64x64] \
    -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid macros -layers {M4 M9} -max_columns 2 -cut_pitch 0.114

# The 64x64 register file has a supply bar every 1.536 um, half the density
# of the others for its power, and each bar meets one strap of each supply.
# Its stacks are four cuts wide, which takes a stack from about 29 to 20 ohm
# (V5 stays a single cut) and keeps the M7 landing 0.374 um wide, within
# the 0.64 um width limit that eight cuts broke.
define_pdn_grid -name register_files -macro -cells fakeregfile_64x64 -voltage_domains CORE \
    -halo {0 0 0 0}
add_pdn_connect -grid register_files -layers {M4 M9} -max_columns 4 -cut_pitch 0.114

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
