#!/usr/bin/env bash
# Calabar-ORS CI flow

set -euo pipefail
cd "$(dirname "$0")/.."
FLOW_DIR=${FLOW_DIR:-build/flow}
export FLOW_BUILD=$FLOW_DIR FLOW_SDC=flow/sdc/calabar_ors.sdc TMPDIR=/tmp
start=$(date +%s)

# build through placement
echo "ci_flow: synthesis, floorplan, grid and placement"
make --no-print-directory -f flow/flow.mk place FLOW_DIR="$FLOW_DIR"

# hold each mode's constraints to the placed netlist
# Any STA warning while the SDC is read fails, such as a get_ports or
# get_lib_cells that matches nothing.
for mode in func shift func_aged shift_aged; do
    log=$FLOW_DIR/check_constraints_$mode.log
    if ! SIGNOFF_MODE=$mode CHECK_STAGE=4_place openroad -no_init -threads 8 -exit \
        scripts/check_constraints.tcl > "$log" 2>&1; then
        grep -E 'Warning|WARNING|ERROR|Error|constraints' "$log" | head -40
        echo "ci_flow: constraints of $mode fail, see $log"
        exit 1
    fi
    warnings=$(sed -n '/^sdc: reading/,/^sdc: read /p' "$log" | grep -E '^\[WARNING STA-|^Warning' || true)
    if [ -n "$warnings" ]; then
        echo "$warnings"
        echo "ci_flow: the SDC warns in $mode, see $log"
        exit 1
    fi
    grep '^constraints' "$log"
done

# hold the placed design to the floorplan, macros, supplies and scan
echo "ci_flow: floorplan check"
FLOORPLAN_INPUT=$FLOW_DIR/4_place.odb openroad -no_init -exit scripts/check_floorplan.tcl \
    > "$FLOW_DIR/check_floorplan.log" 2>&1 || status=$?
grep -E '^(PASS|FAIL|NOTE|check_floorplan)' "$FLOW_DIR/check_floorplan.log"
if [ "${status:-0}" -ne 0 ]; then
    echo "ci_flow: floorplan check failed, see $FLOW_DIR/check_floorplan.log"
    exit 1
fi

# show that the floorplan check catches a bad input
make --no-print-directory -f flow/flow.mk check_floorplan_bad FLOW_DIR="$FLOW_DIR"

# run the early sign-off on the placed database
echo "ci_flow: early sign-off"
signoff run signoff/calabar_ors.toml -j 8 --early "$FLOW_DIR/4_place.odb"

echo "ci_flow: passed in $(( $(date +%s) - start )) s"
