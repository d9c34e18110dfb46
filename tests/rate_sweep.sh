#!/usr/bin/env bash
# Release-rate sweep over spreads of domains

set -euo pipefail
cd "$(dirname "$0")/.."

usage() {
  echo "usage: tests/rate_sweep.sh [-j JOBS] [-d BANK_QUEUE_DEPTH] [-w WINDOW] [-q] [-n]" >&2
  echo "  -q  quick: the workload's windows only" >&2
  echo "  -n  no build, reuse the last one of the same depth" >&2
  exit 2
}

jobs=2
depth=4
window=4000
quick=0
build=1
while getopts "j:d:w:qn" option; do
  case $option in
    j) jobs=$OPTARG ;;
    d) depth=$OPTARG ;;
    w) window=$OPTARG ;;
    q) quick=1 ;;
    n) build=0 ;;
    *) usage ;;
  esac
done

: "${FLOW_HOME:=/opt/orfs/flow}"
out=build/rate_sweep/depth$depth
mkdir -p "$out/rtl" "$out/logs"

# Verilator sets parameters of the bench's top only, so another queue depth
# is built from a copy of the top with its default changed.
top=rtl/calabar_ors.sv
if [ "$depth" != 4 ]; then
  sed "s/parameter int BANK_QUEUE_DEPTH = 4/parameter int BANK_QUEUE_DEPTH = $depth/" rtl/calabar_ors.sv > "$out/rtl/calabar_ors.sv"
  grep -q "BANK_QUEUE_DEPTH = $depth" "$out/rtl/calabar_ors.sv" || { echo "rate sweep: could not set BANK_QUEUE_DEPTH" >&2; exit 1; }
  top=$out/rtl/calabar_ors.sv
fi

# build the case bench
if [ "$build" = 1 ] || [ ! -x "$out/obj/Vors_case_tb" ]; then
  echo "rate sweep: building the case bench at BANK_QUEUE_DEPTH $depth"
  verilator --binary --timing -Wno-fatal -j "$jobs" --top-module ors_case_tb -Irtl -Itb --Mdir "$out/obj" \
    rtl/ors_pkg.sv $(ls rtl/*.sv | grep -v -e ors_pkg -e calabar_ors.sv) "$top" rtl/models/*.v \
    "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
    tb/ors_ref_model.sv tb/ors_case_tb.sv > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }
fi

# rows: name, then the plusargs of the traffic
rows=$out/rows.txt
per_port="+rate_spread=per_port"
: > "$rows"
row() { echo "$*" >> "$rows"; }

row "workload_0_1       $per_port +rate_domains=64 +rate_first=0 +rate_step=1 +seed=12"
row "case_128_4_a_port  $per_port +rate_domains=128 +rate_first=2 +rate_step=32 +seed=12"
row "case_64_short      $per_port +rate_domains=64 +rate_first=4 +rate_step=1 +rate_length_min=0 +rate_length_max=63 +seed=12"
row "case_64_8_ports    $per_port +rate_domains=64 +rate_ports=8 +rate_first=6 +rate_step=1 +seed=12"
row "all_4096_random    +rate_spread=random +rate_domains=4096 +seed=1"
row "rr_1024            +rate_spread=random +rate_domains=1024 +rate_order=turn +seed=1"
row "pause_1024_200     +rate_spread=random +rate_domains=1024 +rate_order=turn +rate_pause=200 +rate_warmup=40 +rate_window=2000 +seed=1"
if [ "$quick" = 0 ]; then
  for seed in 2 3; do
    row "all_4096_random    +rate_spread=random +rate_domains=4096 +seed=$seed"
  done
  row "all_4096_64_128    +rate_spread=random +rate_domains=4096 +rate_length_max=128 +seed=4"
  row "all_4096_backlog   +rate_spread=random +rate_domains=4096 +rate_backlog=512 +seed=5"
  for seed in 2 3 4; do
    row "rr_1024            +rate_spread=random +rate_domains=1024 +rate_order=turn +seed=$seed"
  done
  row "rr_1024_64_128     +rate_spread=random +rate_domains=1024 +rate_order=turn +rate_length_max=128 +seed=5"
  row "random_1024        +rate_spread=random +rate_domains=1024 +seed=6"
  for seed in 2 3; do
    row "pause_1024_200     +rate_spread=random +rate_domains=1024 +rate_order=turn +rate_pause=200 +rate_warmup=40 +rate_window=2000 +seed=$seed"
  done
  row "pause_1024_400     +rate_spread=random +rate_domains=1024 +rate_order=turn +rate_pause=400 +rate_warmup=40 +rate_window=2000 +seed=4"
  row "pause_4096_400     +rate_spread=random +rate_domains=4096 +rate_pause=400 +rate_warmup=40 +rate_window=2000 +seed=5"
  for count in 256 512; do
    row "rr_$count             +rate_spread=random +rate_domains=$count +rate_order=turn +seed=7"
    row "random_$count         +rate_spread=random +rate_domains=$count +seed=8"
  done
  row "rr_256_1_port_each +rate_spread=per_port +rate_domains=256 +rate_first=random +rate_order=turn +seed=9"
  for seed in 10 11; do
    row "lag32_128          $per_port +rate_domains=128 +rate_first=random +rate_lag=32 +seed=$seed"
  done
  row "lag32_128_random   +rate_spread=random +rate_domains=128 +rate_lag=32 +seed=12"
  row "lag32_1024_rr      +rate_spread=random +rate_domains=1024 +rate_order=turn +rate_lag=32 +seed=13"
  for pair in "0 2" "0 4" "0 8" "0 16" "0 32" "0 64" "1 65" "3 97" "5 13" "7 127" "40 41" "100 108"; do
    set -- $pair
    row "pairs_${1}_$2         $per_port +rate_domains=64 +rate_first=$1 +rate_step=$(($2 - $1)) +seed=12"
  done
  for seed in 21 22 23 24 25 26; do
    row "pairs_random       $per_port +rate_domains=64 +rate_first=random +seed=$seed"
  done
  row "pairs_0_1_turn     $per_port +rate_domains=64 +rate_first=0 +rate_step=1 +rate_order=turn +seed=12"
  row "per_port_4_random  $per_port +rate_domains=128 +rate_first=random +seed=27"

  # the same spreads once every tag is queued and enqueues wait for releases
  steady="+rate_warmup=12000"
  row "steady_4096_random +rate_spread=random +rate_domains=4096 $steady +seed=1"
  row "steady_random_1024 +rate_spread=random +rate_domains=1024 $steady +seed=6"
  for seed in 1 3; do
    row "steady_rr_1024     +rate_spread=random +rate_domains=1024 +rate_order=turn $steady +seed=$seed"
  done
  row "steady_rr_512      +rate_spread=random +rate_domains=512 +rate_order=turn $steady +seed=7"
  row "steady_rr_256      +rate_spread=random +rate_domains=256 +rate_order=turn $steady +seed=7"
  row "steady_lag32_1024  +rate_spread=random +rate_domains=1024 +rate_order=turn +rate_lag=32 $steady +seed=13"
  row "steady_workload    $per_port +rate_domains=64 +rate_first=0 +rate_step=1 $steady +seed=12"
fi

# run the rows, two at a time by default
echo "rate sweep: $(wc -l < "$rows") runs, window $window cycles unless the row sets one"
run_row() {
  local number=$1 name=$2
  shift 2
  local log=$out/logs/$(printf "%02d" "$number")_$name.log
  "$out/obj/Vors_case_tb" +case=rate +rate_window="$window" "$@" +period_ns=1.111 > "$log" 2>&1 || true
  echo "rate sweep: $name $* done" >&2
}
export -f run_row
export out window
rm -f "$out"/logs/*.log
nl -nln -w1 -s' ' "$rows" | xargs -P "$jobs" -L 1 bash -c 'run_row "$@"' _

# table of figures
printf "\n%-3s %-19s %-8s %-10s %-10s %-8s %-12s %-6s %s\n" "#" "traffic" "permille" "slice_low" "slice_high" "backlog" "credit_empty" "result" "plusargs"
worst=""
for log in "$out"/logs/*.log; do
  base=$(basename "$log" .log)
  number=${base%%_*}
  name=${base#*_}
  args=$(sed -n "$((10#$number))p" "$rows" | cut -d' ' -f2- | sed 's/^ *//')
  line=$(grep "^RATE " "$log" || true)
  if ! grep -q "^BENCH PASS" "$log" || grep -q "BENCH FAIL" "$log" || [ -z "$line" ]; then
    printf "%-3s %-19s %-8s %-10s %-10s %-8s %-12s %-6s %s\n" "$number" "$name" "-" "-" "-" "-" "-" "FAIL" "$args"
    failed=1
    continue
  fi
  set -- $line
  result=met
  [ "$3" -lt 1000 ] && result=miss
  printf "%-3s %-19s %-8s %-10s %-10s %-8s %-12s %-6s %s\n" "$number" "$name" "$3" "$5" "$7" "$9" "${11}" "$result" "$args"
  if [ -z "$worst" ] || [ "$3" -lt "${worst%% *}" ]; then
    worst="$3 $name ($args)"
  fi
done
echo
echo "rate sweep: BANK_QUEUE_DEPTH $depth, worst $worst"
if [ "${failed:-0}" = 1 ]; then
  echo "rate sweep: FAIL, a run did not end with BENCH PASS (logs in $out/logs)"
  exit 1
fi
