#!/usr/bin/env bash
# Rule checks against deliberately broken RTL

set -uo pipefail

out=build/broken_rtl
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
rules=${*:-1 2 3 3empty 3again 3limit 4 4fixup 4after 5 5drop lookup spend probe}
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
    asserts=--assert
    expect="Assertion failed.*rule ${rule:0:1}:"

    # break the rule in a scratch copy
    case $rule in
        1)  run="+case=commit_wait +seed=1"
            edit "$dir/rtl/ors_release_engine.sv" \
                "    eligible_keep = keep_pending_q & commit_have_q;" \
                "    eligible_keep = keep_pending_q;" ;;
        2)  run="+case=link_read +seed=2"
            edit "$dir/rtl/ors_release_engine.sv" \
                "eligible_release[c] = eligible_release[c] & link_have_q[c];" \
                "eligible_release[c] = eligible_release[c];" &&
            edit "$dir/rtl/ors_link_xbar.sv" \
                "  logic [LINK_BANKS-1:0]      port_valid;" \
                "  logic [LINK_BANKS-1:0]      port_valid;
  logic [LINK_BANKS-1:0]      buffer_ready;

  assign link_read_ready = buffer_ready & ~bank_write_valid;" &&
            edit "$dir/rtl/ors_link_xbar.sv" \
                "      .in_valid  (link_read_valid[l])," \
                "      .in_valid  (link_read_valid[l] & ~bank_write_valid[l])," &&
            edit "$dir/rtl/ors_link_xbar.sv" \
                "      .in_ready  (link_read_ready[l])," \
                "      .in_ready  (buffer_ready[l])," ;;
        3)  run="+case=head_stall +seed=3"
            edit "$dir/rtl/ors_state_bank.sv" \
                "    if (head_free) begin
      head_change <= spare_valid[0] ? spare[0] : head_new;" \
                "    if (head_free || head_push) begin
      head_change <= spare_valid[0] ? spare[0] : head_new;" ;;
        4)
            # The release port runs a cycle behind the engine, with the
            # credit take, which follows rel_valid.
            run="+case=tail_order +seed=4"
            expect="Assertion failed.*rule 4: empty decision"
            delay=1
            engine=$dir/rtl/ors_release_engine.sv
            count=$(grep -cE "\brel_(valid|port|domain|tag|handle|length) <=" "$engine")
            sed -i -E "s/\brel_(valid|port|domain|tag|handle|length) <=/early_\1 <=/" "$engine"
            [ "$count" = 12 ] &&
            edit "$engine" "  logic [LENGTH_W-1:0] release_length;" \
                "  logic [LENGTH_W-1:0] release_length;
  logic                early_valid;
  logic [PORT_W-1:0]   early_port;
  logic [DOMAIN_W-1:0] early_domain;
  logic [TAG_W-1:0]    early_tag;
  logic [HANDLE_W-1:0] early_handle;
  logic [LENGTH_W-1:0] early_length;
  logic [$delay:0]               line_valid;
  logic [$delay:0][PORT_W-1:0]   line_port;
  logic [$delay:0][DOMAIN_W-1:0] line_domain;
  logic [$delay:0][TAG_W-1:0]    line_tag;
  logic [$delay:0][HANDLE_W-1:0] line_handle;
  logic [$delay:0][LENGTH_W-1:0] line_length;

  always_comb begin
    line_valid[0]  = early_valid;
    line_port[0]   = early_port;
    line_domain[0] = early_domain;
    line_tag[0]    = early_tag;
    line_handle[0] = early_handle;
    line_length[0] = early_length;
    rel_valid  = line_valid[$delay];
    rel_port   = line_port[$delay];
    rel_domain = line_domain[$delay];
    rel_tag    = line_tag[$delay];
    rel_handle = line_handle[$delay];
    rel_length = line_length[$delay];
  end

  always_ff @(posedge clk) begin
    for (int k = 1; k <= $delay; k++) begin
      line_valid[k]  <= line_valid[k-1] && !reset;
      line_port[k]   <= line_port[k-1];
      line_domain[k] <= line_domain[k-1];
      line_tag[k]    <= line_tag[k-1];
      line_handle[k] <= line_handle[k-1];
      line_length[k] <= line_length[k-1];
    end
  end" ;;
        4after)
            run="+case=peek_race +seed=6"
            expect="Assertion failed.*rule 4: tag .* released after its visit ended"
            edit "$dir/rtl/ors_release_engine.sv" \
                "      if (release_fired_q[c] || tail_fired[c]) begin
        reserve_held_next[c] = 1'b0;" \
                "      if (release_fired_q[c] || tail_fired[c]) begin
        update_pending_next[c] = ~at_tail_q[c];
        reserve_held_next[c] = 1'b0;" ;;
        4fixup)
            run="+case=tail_order +seed=4"
            expect="Assertion failed.*rule 4: fix-up of context"
            edit "$dir/rtl/ors_release_engine.sv" \
                "        moved_next[c] = state_lane_of[c].state.tail != tail0_q[c];" \
                "        moved_next[c] = state_lane_of[c].state.tail != tail0_q[c];
        if (state_lane_of[c].state.tail != tail0_q[c]) begin
          fixup_next[c] = 1'b1;
          update_pending_next[c] = 1'b1;
        end" ;;
        3again)
            run="+case=commit_wait +seed=1"
            expect="Assertion failed.*rule 3: domain .* decided again"
            edit "$dir/rtl/ors_release_engine.sv" \
                "    end else if (keep_send) begin
      keep_valid_q <= 1'b0;" \
                "    end else if (keep_send) begin
      keep_valid_q <= 1'b1;" ;;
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

  assign head_push       = reload && head_needed && !head_lost && !modify_empty;" ;;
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
            asserts=--no-assert
            run="+test=traffic +seed=1"
            expect="BENCH FAIL.*credit spent to 0"
            edit "$dir/rtl/ors_credit.sv" \
                "      drop_hit[p] = drop_valid_q & (drop_port_q == PORT_W'(p));" \
                "      drop_hit[p] = 1'b0;" ;;
        probe)
            bench=ors_tb
            asserts=--no-assert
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
    if ! verilator --binary --timing $asserts -Wno-fatal -Wno-lint -Wno-style -j "$jobs" --Mdir "$dir/obj" \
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
