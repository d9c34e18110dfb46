#!/usr/bin/env bash
# Unit synthesis and timing estimate
#
# Usage: scripts/unit_timing.sh UNIT [OUT_DIR]
#
# Maps one RTL unit on its own to the kit's LVT cells at SS and times it
# with ideal wires: 1.111 ns, 30 ps uncertainty, 5% late derate. Inputs
# arrive 550 ps into the cycle and outputs are needed 900 ps into it, so
# unregistered outputs and deep logic behind inputs show up as failures,
# since a path between units crosses much of the block. Reg-to-reg paths
# should keep about 250 ps of slack here to leave room for wires.

set -euo pipefail

unit=${1:?usage: scripts/unit_timing.sh UNIT [OUT_DIR]}
out=${2:-build/unit/$unit}
lib_src=$FLOW_HOME/platforms/asap7/lib/NLDM
lib_dir=build/unit/lib
mkdir -p "$out" "$lib_dir"

# unpack the SS libraries once
libs=()
for group in AO_LVT_SS_nldm_211120 INVBUF_LVT_SS_nldm_220122 OA_LVT_SS_nldm_211120 \
             SIMPLE_LVT_SS_nldm_211120 SEQ_LVT_SS_nldm_220123; do
    file=$lib_dir/asap7sc7p5t_$group.lib
    if [ ! -s "$file" ]; then
        if [ -f "$lib_src/asap7sc7p5t_$group.lib.gz" ]; then
            gunzip -c "$lib_src/asap7sc7p5t_$group.lib.gz" > "$file"
        else
            cp "$lib_src/asap7sc7p5t_$group.lib" "$file"
        fi
    fi
    libs+=("$file")
done
# the clock gate cell is RVT
file=$lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
[ -s "$file" ] || gunzip -c "$lib_src/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib.gz" > "$file" 2>/dev/null \
    || cp "$lib_src/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib" "$file"
macros=("$file")
for macro in fakeram_256x128 fakeram7_256x34 fakeregfile_128x64 fakeregfile_64x64; do
    macros+=("$lib_src/$macro.lib")
done

sources="rtl/ors_pkg.sv $(ls rtl/*.sv | grep -v ors_pkg.sv | tr '\n' ' ')"

# synthesize
echo "unit_timing: synthesizing $unit"
{
    for lib in "${libs[@]}" "${macros[@]}"; do
        echo "read_liberty -lib $lib"
    done
    echo "read_slang --ignore-assertions --top $unit $sources"
    echo "hierarchy -top $unit"
    echo "synth -top $unit -flatten"
    echo "opt -purge"
    echo "dfflegalize -cell \$_DFF_P_ 01"
    echo "dfflibmap -dont_use DFFHQx4* -liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib"
    echo "abc -D 1111 -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* $(printf -- '-liberty %s ' "${libs[@]}")"
    echo "setundef -zero"
    echo "hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L"
    echo "opt_clean -purge"
    echo "tee -o $out/stat.txt stat $(printf -- '-liberty %s ' "${libs[@]}")"
    echo "write_verilog -noattr $out/netlist.v"
} > "$out/synth.ys"
TMPDIR=/tmp yosys -q -l "$out/synth.log" -s "$out/synth.ys" > /dev/null

# time, after buffering the high-fanout nets as placement would
# Standard cells are read first so that times are in ps.
echo "unit_timing: timing $unit"
{
    echo "read_lef $FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef"
    for vt in L R; do
        echo "read_lef $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef"
    done
    for lib in "${libs[@]}" "${macros[@]}"; do
        echo "read_liberty $lib"
    done
    for macro in fakeram_256x128 fakeram7_256x34 fakeregfile_128x64 fakeregfile_64x64; do
        echo "read_lef $FLOW_HOME/platforms/asap7/lef/$macro.lef"
    done
    cat <<EOF
read_verilog $out/netlist.v
link_design $unit
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_timing_derate -late 1.05
set_input_delay 550 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 211 -clock clk [all_outputs]
set_load 2.0 [all_outputs]
set_max_fanout 16 [current_design]
set_max_transition 100 [current_design]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
repair_design
group_path -name in2reg -from [all_inputs]
group_path -name reg2out -to [all_outputs]
report_checks -path_delay max -group_path_count 5 -fields {fanout slew} -digits 1 > $out/paths.rpt
foreach group {clk in2reg reg2out} {
    set paths [find_timing_paths -path_group \$group -path_delay max]
    if {[llength \$paths]} {
        puts [format "slack %-8s %7.1f ps" \$group [get_property [lindex \$paths 0] slack]]
    } else {
        puts [format "slack %-8s    none" \$group]
    }
}
EOF
} > "$out/timing.tcl"
openroad -no_init -threads 1 -exit "$out/timing.tcl" > "$out/timing.log" 2>&1 || true
grep -E '^slack|ERROR' "$out/timing.log" || true

cells=$(awk '$NF == "cells" {print $1; exit}' "$out/stat.txt")
flops=$(grep -cE '^\s+DFF' "$out/netlist.v" || true)
grep -q '^slack clk' "$out/timing.log" || { echo "unit_timing: no timing result, see $out/timing.log"; exit 1; }
echo "unit_timing: $unit $cells cells, $flops flip-flops; paths in $out/paths.rpt"
