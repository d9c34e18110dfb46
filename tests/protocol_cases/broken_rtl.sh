#!/usr/bin/env bash
# Rule checks against deliberately broken RTL

set -uo pipefail

out=build/broken_rtl
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
rules=${*:-1 2 3 3empty 3again 3limit 4 5 5drop lookup spend probe}
jobs=${BUILD_JOBS:-3}
status=0

# replace one exact text in a copied file, and fail if it is not there
edit() {
    python3 - "$@" <<'PY'
import sys
path, old, new = sys.argv[1:4]
text = open(path).read()
if text.count(old) != 1:
    sys.exit(f"broken_rtl: '{old}' is not found exactly once in {path}")
open(path, "w").write(text.replace(old, new))
PY
}

for rule in $rules; do
    dir=$out/rule$rule
    rm -rf "$dir"
    mkdir -p "$dir"
    cp -r rtl "$dir/rtl"
    bench=ors_case_tb
    expect="Assertion failed.*rule ${rule:0:1}:"

    # break the rule in a scratch copy
    case $rule in
        1)  run="+case=commit_wait +seed=1"
            edit "$dir/rtl/ors_release_engine.sv" \
                "eligible_keep = keep_pending_q & commit_have_q & ~keep_context_q;" \
                "eligible_keep = keep_pending_q & ~keep_context_q;" ;;
        2)  run="+case=link_read +seed=2"
            edit "$dir/rtl/ors_release_engine.sv" \
                "eligible_release[c] = eligible_release[c] & link_have_q[c];" \
                "eligible_release[c] = eligible_release[c];" &&
            edit "$dir/rtl/ors_link_xbar.sv" \
                "assign link_read_ready = bank_read_ready;" \
                "assign link_read_ready = bank_read_ready & ~bank_write_valid;" ;;
        3)  run="+case=head_stall +seed=3"
            edit "$dir/rtl/ors_state_bank.sv" \
                "assign park_fire       = park_found && !write_fire && (!park_head_valid || head_free);" \
                "assign park_fire       = park_found && !write_fire;" ;;
        4)  run="+case=tail_order +seed=4"
            engine=$dir/rtl/ors_release_engine.sv
            edit "$engine" "      rel_valid <= 1'b0;" "      early_valid <= 1'b0;" &&
            edit "$engine" "      rel_valid <= release_grant != '0;" "      early_valid <= release_grant != '0;" &&
            edit "$engine" "      rel_port <= port_of(domain_of(release_grant, domain_all));
      rel_domain <= domain_of(release_grant, domain_all);
      rel_tag <= tag_of(release_grant, head_all);" \
                "      early_port <= port_of(domain_of(release_grant, domain_all));
      early_domain <= domain_of(release_grant, domain_all);
      early_tag <= tag_of(release_grant, head_all);" &&
            edit "$engine" "      rel_handle <= release_handle;
      rel_length <= release_length;" \
                "      early_handle <= release_handle;
      early_length <= release_length;" &&
            edit "$engine" "  logic [LENGTH_W-1:0] release_length;" \
                "  logic [LENGTH_W-1:0] release_length;
  logic                early_valid;
  logic [PORT_W-1:0]   early_port;
  logic [DOMAIN_W-1:0] early_domain;
  logic [TAG_W-1:0]    early_tag;
  logic [HANDLE_W-1:0] early_handle;
  logic [LENGTH_W-1:0] early_length;

  always_ff @(posedge clk) begin
    rel_valid  <= early_valid && !reset;
    rel_port   <= early_port;
    rel_domain <= early_domain;
    rel_tag    <= early_tag;
    rel_handle <= early_handle;
    rel_length <= early_length;
  end" ;;
        5)  run="+case=credit_pick +seed=5"
            edit "$dir/rtl/ors_credit.sv" \
                "assign credit_grant = credit_request_valid & spare_q[credit_request_port];" \
                "assign credit_grant = credit_request_valid & open_q[credit_request_port];" ;;
        3empty)
            run="+case=commit_wait +seed=1"
            expect="Assertion failed.*rule 3: bank [0-9]+ sent HEAD_EMPTY"
            edit "$dir/rtl/ors_state_bank.sv" \
                "      head_new.kind = HEAD_VISIT_END;" \
                "      head_new.kind = HEAD_EMPTY;" ;;
        3again)
            run="+case=credit_pick +seed=5"
            expect="Assertion failed.*rule 3: domain .* decided again"
            edit "$dir/rtl/ors_state_bank.sv" \
                "assign head_push       = reload && head_needed;" \
                "assign head_push       = reload && head_needed && !modify_empty;" ;;
        3limit)
            run="+case=tail_order +seed=4"
            expect="Assertion failed.*rule 3: bank [0-9]+ owes"
            edit "$dir/rtl/ors_state_bank.sv" \
                "assign head_push       = reload && head_needed;" \
                "logic head_lost;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_lost <= 1'b0;
    end else if (reload && head_needed && modify_empty) begin
      head_lost <= 1'b1;
    end
  end

  assign head_push       = reload && head_needed && !head_lost;" ;;
        5drop)
            run="+case=commit_wait +seed=1"
            expect="Assertion failed.*rule 5: reservation drop"
            edit "$dir/rtl/ors_release_engine.sv" \
                "    drop_port_q <= port_of(domain_of(drop_grant, domain_all));" \
                "    drop_port_q <= port_of(domain_of(drop_grant, domain_all)) + 5'd1;" ;;
        lookup)
            run="+case=lookup_window +seed=11"
            expect="Assertion failed.*lookup window:"
            edit "$dir/rtl/ors_completion.sv" \
                "  localparam int QUEUE_DEPTH = 3;
  localparam int COUNT_W     = 2;" \
                "  localparam int QUEUE_DEPTH = 4;
  localparam int COUNT_W     = 3;" ;;
        spend)
            bench=ors_tb
            run="+test=traffic +seed=1"
            expect="BENCH FAIL.*credit spent to 0"
            edit "$dir/rtl/ors_credit.sv" \
                "      drop_hit[p] = drop_valid_q & (drop_port_q == PORT_W'(p));" \
                "      drop_hit[p] = 1'b0;" ;;
        probe)
            bench=ors_tb
            run="+test=traffic +seed=1"
            expect="BENCH FAIL.*port has no credit"
            edit "$dir/rtl/ors_credit.sv" \
                "    if ((take_hit_q & return_hit_q) != '0) begin
      return_sum = return_sum - 1'b1;
    end" \
                "" ;;
        *)  echo "broken_rtl: no fault for rule $rule"; status=1; continue ;;
    esac
    if [ $? -ne 0 ]; then
        status=1
        continue
    fi

    # build the bench on the broken copy
    echo "broken_rtl: rule $rule, building $bench"
    files=$(for f in $rtl; do echo "$dir/$f"; done)
    if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$jobs" --Mdir "$dir/obj" \
            --top-module $bench -o bench -I"$dir/rtl" -Itb rtl/models/*.v "$cells" $files \
            tb/ors_ref_model.sv tb/$bench.sv > "$dir/build.log" 2>&1; then
        echo "broken_rtl: rule $rule, build failed, see $dir/build.log"
        status=1
        continue
    fi

    # the run must stop on the fault's own check
    echo "broken_rtl: rule $rule, running $run"
    "$dir/obj/bench" $run +period_ns=1.111 > "$dir/run.log" 2>&1
    first=$(grep -m 1 -E "Assertion failed|BENCH FAIL" "$dir/run.log" || true)
    if grep -q -E "$expect" <<< "$first"; then
        echo "broken_rtl: rule $rule fired: ${first#*Assertion failed in }"
    else
        echo "broken_rtl: rule $rule did not fire first; first failure: ${first:-none}"
        status=1
    fi
done

exit $status
