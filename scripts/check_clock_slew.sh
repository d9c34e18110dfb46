#!/usr/bin/env bash
# Calabar-ORS clock slew at every corner and mode

set -uo pipefail
cd "$(dirname "$0")/.."
checks_dir=${CHECKS_DIR:-build/checks}
corners=${CHECK_CORNERS:-SS TT FF}
modes=${CHECK_MODES:-func shift func_aged shift_aged}
jobs=${CHECK_JOBS:-2}
export FLOW_BUILD=${FLOW_BUILD:-build/flow} FLOW_SDC=${FLOW_SDC:-flow/sdc/calabar_ors.sdc} CHECKS_DIR=$checks_dir
mkdir -p "$checks_dir"
summary=$checks_dir/clock_slew.rpt
rm -f "$summary"

if [ ! -f "${CHECK_INPUT:-}" ]; then
    echo "FAIL clock_slew: no input file '${CHECK_INPUT:-}'" | tee "$summary"
    exit 1
fi

# list the runs and clear their old results
runs=()
for corner in $corners; do
    for mode in $modes; do
        runs+=("$corner $mode")
        rm -f "$checks_dir/clock_slew_${mode}_$corner".{rpt,log,status}
    done
done

# time each corner and mode in a session of its own
echo "clock_slew: ${#runs[@]} runs on $CHECK_INPUT, $jobs at a time"
printf '%s\n' "${runs[@]}" | xargs -P "$jobs" -L 1 bash -c '
    base=$CHECKS_DIR/clock_slew_$1_$0
    CHECK_CORNER=$0 CHECK_MODE=$1 openroad -no_init -threads 1 -exit scripts/check_clock_slew.tcl > "$base.log" 2>&1
    echo $? > "$base.status"
    echo "clock_slew: $0 $1 done, exit $(cat "$base.status")"
'

# collect the verdicts
# A run passes only with a PASS line and a zero exit. A crash or a missing
# verdict fails it.
failed=0
{
    echo "Worst clock slew at every corner and mode (limit 60 ps) on $CHECK_INPUT"
    echo
    printf '%-6s %-11s %-7s %s\n' Corner Mode Verdict Figure
    for run in "${runs[@]}"; do
        read -r corner mode <<< "$run"
        base=$checks_dir/clock_slew_${mode}_$corner
        line=$(grep -E '^(PASS|FAIL) ' "$base.log" 2>/dev/null | head -1)
        status=$(cat "$base.status" 2>/dev/null || echo none)
        verdict=FAIL
        if [[ $line == PASS* && $status == 0 ]]; then
            verdict=PASS
        else
            failed=$((failed + 1))
        fi
        figure=${line#*: }
        [ -n "$line" ] || figure="no verdict (exit $status), see $base.log"
        printf '%-6s %-11s %-7s %s\n' "$corner" "$mode" "$verdict" "$figure"
    done
} > "$summary"
cat "$summary"

if [ "$failed" -ne 0 ]; then
    echo "FAIL clock_slew: $failed of ${#runs[@]} corner and mode runs fail" | tee -a "$summary"
    exit 1
fi
echo "PASS clock_slew: all ${#runs[@]} corner and mode runs within 60 ps" | tee -a "$summary"
