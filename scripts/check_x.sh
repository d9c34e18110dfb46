#!/usr/bin/env bash
# Calabar-ORS unknown-state check of the control outputs

set -uo pipefail
cd "$(dirname "$0")/.."
checks_dir=${CHECKS_DIR:-build/checks}
netlist=${CHECK_NETLIST:-}
work=$checks_dir/x
report=$checks_dir/x_check.rpt
source scripts/check_gate_sim.sh
mkdir -p "$work"
rm -f "$report" "$work"/*.log

fail() {
    echo "FAIL x_check: $1" | tee -a "$report"
    exit 1
}

[ -f "$netlist" ] || fail "no netlist '$netlist'"

# compile and run
# Icarus can't elaborate the RTL (ors_tag_status.sv), so the gate netlist
# is simulated in its place.
echo "x_check: compiling $netlist with Icarus"
compile_gate_netlist ors_x_tb tb/ors_x_tb.sv "$work/x.vvp"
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
