#!/usr/bin/env bash
# Calabar-ORS scan chains and shift simulation

set -uo pipefail
cd "$(dirname "$0")/.."
checks_dir=${CHECKS_DIR:-build/checks}
netlist=${CHECK_NETLIST:-}
work=$checks_dir/scan
report=$checks_dir/scan.rpt
models=$FLOW_HOME/platforms/asap7/verilog/stdcell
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

# map the cells to the kit's models
# The kit ships RVT models only, and the three flavours share one function.
echo "scan: preparing the netlist for simulation"
sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g; s/^( *)SDFHx1_ASAP7_75t_R /\1ors_delayed_scan_flop /' \
    "$netlist" > "$work/netlist.v"

# compile and shift
echo "scan: compiling with Icarus"
iverilog -g2012 -o "$work/scan.vvp" -s ors_scan_tb tb/ors_scan_tb.sv tb/ors_gate_models.v "$work/netlist.v" \
    rtl/models/*.v "$models"/asap7sc7p5t_*.v "$models/empty.v" > "$work/compile.log" 2>&1 \
    || { tail -20 "$work/compile.log"; fail "the netlist does not compile, see $work/compile.log"; }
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
