# Calabar-ORS parasitics for the timing checks

source [file dirname [info script]]/check_common.tcl

set check parasitics
set spef $::env(CHECK_SPEF)
file delete $spef

read_input $check

# extract the routed wires once for every corner
# ASAP7 has a single set of extraction rules, so one SPEF serves SS, TT and
# FF alike. An unrouted database gets no SPEF, and the checks then estimate
# from placement.
if {![block_is_routed]} {
    puts "$check: not routed, no SPEF written"
    exit 0
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
puts "$check: wrote $spef"
