#!/usr/bin/env bash
# Calabar-ORS unknown-state check of the control outputs

set -uo pipefail
cd "$(dirname "$0")/.."
checks_dir=${CHECKS_DIR:-build/checks}
netlist=${CHECK_NETLIST:-}
work=$checks_dir/x
report=$checks_dir/x_check.rpt
models=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$work"
rm -f "$report" "$work"/*.log

fail() {
    echo "FAIL x_check: $1" | tee -a "$report"
    exit 1
}

[ -f "$netlist" ] || fail "no netlist '$netlist'"

# map the cells to the kit's models
# Icarus can't elaborate the RTL (ors_tag_status.sv), so the gate netlist
# is simulated in its place, with the kit's RVT models for every flavour.
echo "x_check: preparing $netlist for simulation"
sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g; s/^( *)SDFHx1_ASAP7_75t_R /\1ors_delayed_scan_flop /' \
    "$netlist" > "$work/netlist.v"

# compile and run
echo "x_check: compiling with Icarus"
iverilog -g2012 -o "$work/x.vvp" -s ors_x_tb tb/ors_x_tb.sv tb/ors_gate_models.v "$work/netlist.v" \
    rtl/models/*.v "$models"/asap7sc7p5t_*.v "$models/empty.v" > "$work/compile.log" 2>&1 \
    || { tail -20 "$work/compile.log"; fail "the netlist does not compile, see $work/compile.log"; }
echo "x_check: simulating"
vvp -n "$work/x.vvp" | tee "$work/run.log"
grep -qE '^(PASS|FAIL) x_check' "$work/run.log" || fail "the simulation gave no verdict, see $work/run.log"

# write the report
{
    echo "Control outputs after reset, four-state simulation of $netlist"
    echo "Cycles count from the release of the resets, in clk for the streams and pclk for APB."
    echo
    grep -E '^(x_check: rst_n|enq_|cpl_|crd_|rel_|apb_)' "$work/run.log"
    grep -E '^(PASS|FAIL) x_check' "$work/run.log"
} > "$report"
grep -q '^PASS x_check' "$work/run.log" || exit 1
