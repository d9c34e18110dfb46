#!/usr/bin/env bash
# Calabar-ORS scan chains and shift simulation

set -uo pipefail
cd "$(dirname "$0")/.."
checks_dir=${CHECKS_DIR:-build/checks}
netlist=${CHECK_NETLIST:-}
work=$checks_dir/scan
report=$checks_dir/scan.rpt
source scripts/check_gate_sim.sh
mkdir -p "$work"
rm -f "$report" "$work"/*.log "$work/chains.args"

fail() {
    echo "FAIL scan: $1" | tee -a "$report"
    exit 1
}

[ -f "$netlist" ] || fail "no netlist '$netlist'"

# trace the chains in the netlist
echo "scan: tracing the chains of $netlist"
python3 scripts/check_scan_chains.py "$netlist" "$work/chains.args" | tee "$work/chains.log"
trace_status=${PIPESTATUS[0]}
grep -qE '^(PASS|FAIL) scan_chains' "$work/chains.log" || fail "the chain tracer gave no verdict"
[ -s "$work/chains.args" ] || fail "the chain tracer wrote no lengths"

# compile and shift
echo "scan: compiling the netlist with Icarus"
compile_gate_netlist ors_scan_tb tb/ors_scan_tb.sv "$work/scan.vvp"
echo "scan: shifting"
vvp -n "$work/scan.vvp" $(cat "$work/chains.args") | tee "$work/shift.log"
grep -qE '^(PASS|FAIL) scan_shift' "$work/shift.log" || fail "the shift simulation gave no verdict, see $work/shift.log"

# write the report
{
    echo "Scan chains of $netlist"
    echo
    grep -vE '^scan_chains: ' "$work/chains.log"
    echo
    grep -E '^(chain|PASS|FAIL) ' "$work/shift.log"
} > "$report"
if [ "$trace_status" -ne 0 ] || ! grep -q '^PASS scan_shift' "$work/shift.log"; then
    echo "FAIL scan: $(grep -hE '^FAIL ' "$work/chains.log" "$work/shift.log" | cut -d' ' -f2- | paste -sd ';')" | tee -a "$report"
    exit 1
fi
echo "PASS scan: $(grep '^PASS scan_chains' "$work/chains.log" | cut -d' ' -f3-)" | tee -a "$report"
