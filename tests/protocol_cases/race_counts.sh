#!/usr/bin/env bash
# Racing cycles reached by the protocol case runs

set -euo pipefail

bench=${1:-case}
out=build/race_counts/$bench
mkdir -p "$out"

rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

if [ "$bench" = main ]; then
    top=ors_tb
    files="tb/ors_ref_model.sv tb/ors_tb.sv"
    runs=$(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))")
else
    top=ors_case_tb
    files="tb/ors_ref_model.sv tb/ors_case_tb.sv"
    runs=$(python3 -c "import tomllib; c = tomllib.load(open('signoff/calabar_ors.toml', 'rb')); print('\n'.join(c['extra_bench'][0]['plusargs']))")
fi

# build with the cover points counted
echo "race_counts: building $top with user coverage"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --coverage-user -j 3 \
    --Mdir "$out/obj" --top-module $top -o bench -Irtl -Itb \
    rtl/models/*.v "$cells" $rtl $files > "$out/build.log" 2>&1

# run each case and read its counts
while read -r plusargs; do
    name=$(echo "$plusargs" | tr -d '+' | tr ' =' '_-')
    echo "race_counts: running $plusargs"
    "$out/obj/bench" $plusargs +period_ns=1.111 +verilator+coverage+file+"$out/$name.dat" > "$out/$name.log" 2>&1 \
        || { echo "race_counts: $plusargs failed, see $out/$name.log"; exit 1; }
    tail -n 1 "$out/$name.log" | grep -q "BENCH PASS" || grep -q "BENCH PASS" "$out/$name.log" \
        || { echo "race_counts: $plusargs did not pass"; exit 1; }
    tr '\001\002' '|=' < "$out/$name.dat" \
        | sed -n "s/.*|o=\(cover_[^|]*\)|.*' \([0-9]*\)$/  \1 \2/p" | sort
done <<< "$runs"
