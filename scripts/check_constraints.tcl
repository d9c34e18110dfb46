# Calabar-ORS constraint check

# Usage: FLOW_BUILD=build/flow FLOW_SDC=flow/sdc/calabar_ors.sdc SIGNOFF_MODE=func \
#   openroad -no_init -exit scripts/check_constraints.tcl
# The caller fails on any STA warning between the two sdc lines, such as a
# get_ports that matches nothing.

source [file dirname [info script]]/../flow/scripts/settings.tcl

set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "4_1_global"}]
set mode $::env(SIGNOFF_MODE)
open_stage $stage

# read the constraints
puts "sdc: reading $mode"
read_constraints $mode
puts "sdc: read $mode"

# look for unconstrained endpoints, unclocked registers, ports without
# delays and loops
set checks {-unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks -no_input_delay -no_output_delay}
set file $build_dir/check_setup_$mode.rpt
check_setup -verbose {*}$checks > $file
set in [open $file]
set findings [string trim [read $in]]
close $in
if {$findings ne ""} {
    puts $findings
    puts "constraints $mode: check_setup is not clean"
    exit 1
}
puts "constraints $mode: check_setup clean"
