// Release engine

module ors_release_engine
  import ors_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 test_enable,

  // configuration
  input  logic [PORTS-1:0][QUANTUM_W-1:0]      quantum,

  // ready finder
  input  logic                                 visit_start_valid,
  output logic                                 visit_start_ready,
  input  visit_start_t                         visit_start,

  // state crossbar
  output logic [STATE_BANKS-1:0]               engine_request_valid,
  input  logic [STATE_BANKS-1:0]               engine_request_ready,
  output state_request_t [STATE_BANKS-1:0]     engine_request,
  input  logic [STATE_BANKS-1:0]               state_response_valid,
  input  state_response_t [STATE_BANKS-1:0]    state_response,
  output logic [STATE_BANKS-1:0]               commit_decision_valid,
  output commit_decision_t [STATE_BANKS-1:0]   commit_decision,
  output logic [STATE_BANKS-1:0][CTX_W-1:0]    commit_context,

  // descriptor crossbar
  output logic [DESC_BANKS-1:0]                desc_read_valid,
  input  logic [DESC_BANKS-1:0]                desc_read_ready,
  output desc_request_t [DESC_BANKS-1:0]       desc_read,
  input  logic [DESC_BANKS-1:0]                desc_response_valid,
  input  desc_response_t [DESC_BANKS-1:0]      desc_response,

  // link crossbar
  output logic [LINK_BANKS-1:0]                link_read_valid,
  input  logic [LINK_BANKS-1:0]                link_read_ready,
  output link_read_t [LINK_BANKS-1:0]          link_read,
  input  logic [LINK_BANKS-1:0]                link_response_valid,
  input  link_response_t [LINK_BANKS-1:0]      link_response,

  // tag status
  output logic                                 ts_peek_valid,
  output logic [TAG_W-1:0]                     ts_peek_tag,
  input  logic                                 ts_peek_done,

  // credits
  output logic                                 credit_request_valid,
  output logic [PORT_W-1:0]                    credit_request_port,
  input  logic                                 credit_grant,
  output logic                                 credit_take_valid,
  output logic [PORT_W-1:0]                    credit_take_port,
  output logic                                 reservation_drop_valid,
  output logic [PORT_W-1:0]                    reservation_drop_port,

  // release port
  output logic                                 rel_valid,
  output logic [PORT_W-1:0]                    rel_port,
  output logic [DOMAIN_W-1:0]                  rel_domain,
  output logic [TAG_W-1:0]                     rel_tag,
  output logic [HANDLE_W-1:0]                  rel_handle,
  output logic [LENGTH_W-1:0]                  rel_length
);

  typedef logic [CONTEXTS-1:0] context_set_t;

  // local reset
  // The core reset reaches the engine late, so the engine's state takes it
  // a cycle later from a register of its own. The register holds the
  // inverted reset, so that synthesis does not merge it with another copy.
  // Only rel_valid, which must fall within four edges of rst_n, takes the
  // core reset directly.
  logic reset_n_q;
  logic state_reset;

  always_ff @(posedge clk) begin
    reset_n_q <= !reset;
  end

  assign state_reset = !reset_n_q;

  // contexts above any set bit, as a prefix OR of logarithmic depth
  function automatic context_set_t above(input context_set_t request);
    context_set_t result;
    result = request << 1;
    for (int span = 1; span < CONTEXTS; span = span * 2) begin
      result = result | (result << span);
    end
    return result;
  endfunction

  // lowest set bit
  function automatic context_set_t first_one(input context_set_t request);
    return request & ~above(request);
  endfunction

  // next round-robin start, formed beside the grant rather than after it
  function automatic context_set_t next_above(input context_set_t request, input context_set_t above_last);
    context_set_t upper;
    upper = request & above_last;
    if (upper != '0) begin
      return above(upper);
    end
    return above(request);
  endfunction

  // round robin among requests, starting above the last grant
  function automatic context_set_t round_robin(input context_set_t request, input context_set_t above_last);
    context_set_t upper;
    upper = request & above_last;
    if (upper != '0) begin
      return first_one(upper);
    end
    return first_one(request);
  endfunction

  function automatic logic [CTX_W-1:0] index_of(input context_set_t onehot);
    logic [CTX_W-1:0] index;
    index = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (onehot[c]) begin
        index = index | CTX_W'(c);
      end
    end
    return index;
  endfunction

  // one-hot selects of context fields
  function automatic logic [TAG_W-1:0] tag_of(input context_set_t onehot, input logic [CONTEXTS-1:0][TAG_W-1:0] values);
    logic [TAG_W-1:0] result;
    result = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      result = result | (values[c] & {TAG_W{onehot[c]}});
    end
    return result;
  endfunction

  function automatic logic [DOMAIN_W-1:0] domain_of(input context_set_t onehot, input logic [CONTEXTS-1:0][DOMAIN_W-1:0] values);
    logic [DOMAIN_W-1:0] result;
    result = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      result = result | (values[c] & {DOMAIN_W{onehot[c]}});
    end
    return result;
  endfunction

  function automatic logic [DEFICIT_W-1:0] deficit_of(input context_set_t onehot, input logic [CONTEXTS-1:0][DEFICIT_W-1:0] values);
    logic [DEFICIT_W-1:0] result;
    result = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      result = result | (values[c] & {DEFICIT_W{onehot[c]}});
    end
    return result;
  endfunction

  // context control
  context_set_t busy_q;
  context_set_t ending_q;
  context_set_t first_q;
  context_set_t at_tail_q;
  context_set_t wait_visit_q;
  context_set_t visit_pending_q;
  context_set_t done_ok_q;
  context_set_t peek_pending_q;
  context_set_t peek_wait_q;
  context_set_t peek_next_q;
  context_set_t next_checked_q;
  context_set_t next_done_q;
  context_set_t desc_pending_q;
  context_set_t desc_wait_q;
  context_set_t desc_have_q;
  context_set_t link_pending_q;
  context_set_t link_wait_q;
  context_set_t link_have_q;
  context_set_t commit_pending_q;
  context_set_t commit_wait_q;
  context_set_t commit_have_q;
  context_set_t moved_q;
  context_set_t reserve_held_q;
  context_set_t reserve_pending_q;
  context_set_t reserve_wait_q;
  context_set_t reserve_denied_q;
  context_set_t drop_pending_q;
  context_set_t update_pending_q;
  context_set_t keep_pending_q;
  context_set_t fixup_q;

  // context data
  logic [DOMAIN_W-1:0]  domain_q       [CONTEXTS];
  logic [TAG_W-1:0]     head_q         [CONTEXTS];
  logic [TAG_W-1:0]     tail0_q        [CONTEXTS];
  logic [DEFICIT_W-1:0] deficit_q      [CONTEXTS];
  logic [DEFICIT_W-1:0] deficit_plus_q [CONTEXTS];
  logic [LENGTH_W-1:0]  length_q       [CONTEXTS];
  logic [HANDLE_W-1:0]  handle_q       [CONTEXTS];
  logic                 covered_q      [CONTEXTS];
  logic [DEFICIT_W-1:0] remainder_q    [CONTEXTS];
  logic                 kept_plus_q    [CONTEXTS];
  logic [TAG_W-1:0]     next_q         [CONTEXTS];
  logic                 next_at_tail_q [CONTEXTS];

  logic [CONTEXTS-1:0][TAG_W-1:0]     head_all;
  logic [CONTEXTS-1:0][TAG_W-1:0]     tail0_all;
  logic [CONTEXTS-1:0][DOMAIN_W-1:0]  domain_all;
  logic [CONTEXTS-1:0][DEFICIT_W-1:0] deficit_all;
  logic [CONTEXTS-1:0][DEFICIT_W-1:0] remainder_all;
  logic [CONTEXTS-1:0][HANDLE_W-1:0]  handle_all;
  context_set_t                       next_at_tail_all;
  logic [CONTEXTS-1:0][LENGTH_W-1:0]  length_all;
  logic [CONTEXTS-1:0][STATE_BANKS-1:0] bank_select;
  logic [STATE_BANKS-1:0] bank_select_q [CONTEXTS];

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      bank_select[c] = bank_select_q[c];
      head_all[c] = head_q[c];
      tail0_all[c] = tail0_q[c];
      domain_all[c] = domain_q[c];
      deficit_all[c] = deficit_q[c];
      remainder_all[c] = remainder_q[c];
      handle_all[c] = handle_q[c];
      next_at_tail_all[c] = next_at_tail_q[c];
      length_all[c] = length_q[c];
    end
  end

  // banks of a set of contexts
  function automatic logic [STATE_BANKS-1:0] banks_of(input context_set_t onehot, input logic [CONTEXTS-1:0][STATE_BANKS-1:0] select);
    logic [STATE_BANKS-1:0] result;
    result = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      result = result | (select[c] & {STATE_BANKS{onehot[c]}});
    end
    return result;
  endfunction

  // release, capture and first-step signals used across blocks
  context_set_t eligible_release;
  state_response_t state_lane_of [CONTEXTS];
  context_set_t visit_capture;
  context_set_t commit_capture;
  context_set_t desc_capture;
  logic [LENGTH_W-1:0] capture_length [CONTEXTS];
  logic capture_covered [CONTEXTS];
  context_set_t first_state_fired;
  context_set_t first_desc_fired;
  context_set_t first_link_fired;
  context_set_t step_desc_fired_q;
  context_set_t step_link_fired_q;
  logic [1:0]   step_desc_open;
  logic [1:0]   step_link_open;
  context_set_t peek_grant_next;
  context_set_t peek_context_q;
  context_set_t release_grant;
  context_set_t release_fired_q;
  logic [TAG_W-1:0] peek_tag_q;

  // A visit takes a free context at once. Its state read goes into the
  // lane of its bank half when that lane has room and nothing else to
  // load, and otherwise waits in the context for the lane's choice.
  logic [2:0]             visit_bank;
  context_set_t           visit_context;
  logic [1:0]             visit_load;
  logic                   visit_fire;

  assign visit_bank = state_bank_of(visit_start.domain);

  always_comb begin
    visit_context = first_one(~busy_q);
    visit_start_ready = busy_q != '1;
    visit_fire = visit_start_valid & visit_start_ready;
  end

  // Requests leave from two-entry lane queues. A lane takes its next
  // winner while it has room, and a refused request waits at its head.

  // state request lanes, one per half of the banks
  context_set_t            state_request;
  context_set_t            state_lane_grant [2];
  logic [1:0]              state_lane_load;
  logic [1:0]              state_lane_fire;
  logic [1:0]              state_room;
  logic [1:0]              state_out_valid_q;
  logic [STATE_BANKS-1:0]  state_out_bank_q [2];
  state_request_t [1:0]    state_out_q;
  context_set_t            state_lane_above_q [2];
  context_set_t            state_lane_next_above [2];
  state_request_t [1:0]    state_lane_payload;

  // A pending request is picked into a register a cycle before its payload
  // is selected, so that the round robin and the wide select lie in
  // separate cycles. A picked context stays busy until the lane takes the
  // request, because its data must not change before then. A visit or a
  // first commit enters the lane only while no pick waits, so neither can
  // pass an older picked request.
  context_set_t            state_pick_q [2];
  state_op_e               state_pick_op_q [2];
  logic [1:0]              state_pick_push;
  context_set_t            state_held;

  always_comb begin
    state_request = commit_pending_q | update_pending_q | visit_pending_q;
    state_held = (state_room[0] ? '0 : state_pick_q[0]) | (state_room[1] ? '0 : state_pick_q[1]);
    for (int h = 0; h < 2; h++) begin
      context_set_t eligible;
      eligible = '0;
      for (int c = 0; c < CONTEXTS; c++) begin
        eligible[c] = state_request[c] & ((h == 0) ? (bank_select[c][3:0] != '0) : (bank_select[c][7:4] != '0));
      end
      state_pick_push[h] = state_room[h] & (state_pick_q[h] != '0);
      state_lane_grant[h] = round_robin(eligible, state_lane_above_q[h]);
      state_lane_next_above[h] = next_above(eligible, state_lane_above_q[h]);
      state_lane_load[h] = ((state_pick_q[h] == '0) | state_pick_push[h]) & (state_lane_grant[h] != '0);
      visit_load[h] = visit_fire & (visit_bank[2] == h[0]) & state_room[h] & (state_pick_q[h] == '0);
      // a visit carries neither tag nor deficit, and a commit no deficit
      state_lane_payload[h].op = state_pick_op_q[h];
      state_lane_payload[h].domain = domain_of(state_pick_q[h], domain_all);
      state_lane_payload[h].ctx = index_of(state_pick_q[h]);
      state_lane_payload[h].deficit = deficit_of(state_pick_q[h], deficit_all);
      if (state_pick_op_q[h] == STATE_COMMIT) begin
        state_lane_payload[h].tag = tag_of(state_pick_q[h], tail0_all);
      end else begin
        state_lane_payload[h].tag = tag_of(state_pick_q[h], head_all);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      if (state_reset) begin
        state_pick_q[h] <= '0;
      end else if (state_lane_load[h]) begin
        state_pick_q[h] <= state_lane_grant[h];
      end else if (state_pick_push[h]) begin
        state_pick_q[h] <= '0;
      end
      if (state_lane_load[h]) begin
        if ((state_lane_grant[h] & visit_pending_q) != '0) begin
          state_pick_op_q[h] <= STATE_VISIT;
        end else if ((state_lane_grant[h] & commit_pending_q) != '0) begin
          state_pick_op_q[h] <= STATE_COMMIT;
        end else if ((state_lane_grant[h] & fixup_q) != '0) begin
          state_pick_op_q[h] <= STATE_FIXUP;
        end else begin
          state_pick_op_q[h] <= STATE_UPDATE;
        end
      end
    end
  end

  // state ports, each driven by the head of its half's lane
  always_comb begin
    for (int b = 0; b < STATE_BANKS; b++) begin
      engine_request_valid[b] = 1'b0;
      engine_request[b] = '0;
      for (int h = 0; h < 2; h++) begin
        if (state_out_valid_q[h] && state_out_bank_q[h][b]) begin
          engine_request_valid[b] = 1'b1;
          engine_request[b] = state_out_q[h];
        end
      end
    end
  end

  // descriptor read lanes, by tag[2]
  context_set_t          desc_lane_grant [2];
  logic [1:0]            desc_lane_load;
  logic [1:0]            desc_lane_fire;
  logic [1:0]            desc_room;
  logic [1:0]            desc_out_valid_q;
  desc_request_t [1:0]   desc_out_q;
  context_set_t          desc_lane_above_q [2];
  context_set_t          desc_lane_next_above [2];

  always_comb begin
    desc_read_valid = '0;
    desc_read = '0;
    for (int h = 0; h < 2; h++) begin
      context_set_t eligible;
      for (int c = 0; c < CONTEXTS; c++) begin
        eligible[c] = desc_pending_q[c] & ~step_desc_fired_q[c] & (head_q[c][2] == h[0]);
      end
      desc_lane_grant[h] = round_robin(eligible, desc_lane_above_q[h]);
      desc_lane_next_above[h] = next_above(eligible, desc_lane_above_q[h]);
      desc_lane_load[h] = desc_room[h] & (desc_lane_grant[h] != '0);
      for (int b = 0; b < DESC_BANKS; b++) begin
        if (desc_out_valid_q[h] && desc_out_q[h].tag[2:0] == 3'(b)) begin
          desc_read_valid[b] = 1'b1;
          desc_read[b] = desc_out_q[h];
        end
      end
    end
  end

  // link read lanes, by tag[1]
  context_set_t          link_lane_grant [2];
  logic [1:0]            link_lane_load;
  logic [1:0]            link_lane_fire;
  logic [1:0]            link_room;
  logic [1:0]            link_out_valid_q;
  link_read_t [1:0]      link_out_q;
  context_set_t          link_lane_above_q [2];
  context_set_t          link_lane_next_above [2];

  always_comb begin
    link_read_valid = '0;
    link_read = '0;
    for (int h = 0; h < 2; h++) begin
      context_set_t eligible;
      for (int c = 0; c < CONTEXTS; c++) begin
        eligible[c] = link_pending_q[c] & ~step_link_fired_q[c] & (head_q[c][1] == h[0]);
      end
      link_lane_grant[h] = round_robin(eligible, link_lane_above_q[h]);
      link_lane_next_above[h] = next_above(eligible, link_lane_above_q[h]);
      link_lane_load[h] = link_room[h] & (link_lane_grant[h] != '0);
      for (int b = 0; b < LINK_BANKS; b++) begin
        if (link_out_valid_q[h] && link_out_q[h].tag[1:0] == 2'(b)) begin
          link_read_valid[b] = 1'b1;
          link_read[b] = link_out_q[h];
        end
      end
    end
  end

  // requests taken this cycle
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      state_lane_fire[h] = state_out_valid_q[h] & ((state_out_bank_q[h] & engine_request_ready) != '0);
      desc_lane_fire[h] = desc_out_valid_q[h] & desc_read_ready[desc_out_q[h].tag[2:0]];
      link_lane_fire[h] = link_out_valid_q[h] & link_read_ready[link_out_q[h].tag[1:0]];
    end
  end

  // Early step requests
  // A peek answer that starts the next step of a visit loads the step's
  // descriptor and link reads into free lanes at the edge that registers
  // the answer. That is either the peek of a released head, or the early
  // peek of the next head when the current head is released in the same
  // cycle. The context learns of it a cycle later, from the fired
  // registers, as it does for the first requests below.
  logic [TAG_W-1:0] peek_result_tag_q;
  logic             step_after;
  logic             step_beside;
  logic             step_at_tail;
  logic             step_go;
  logic [1:0]       step_desc_load;
  logic [1:0]       step_link_load;

  always_comb begin
    step_after = (peek_context_q & busy_q & ~ending_q & ~peek_next_q & ~fixup_q) != '0;
    step_beside = (peek_context_q & peek_next_q & ~at_tail_q & release_fired_q) != '0;
    step_at_tail = step_after ? (peek_context_q & at_tail_q) != '0 : (peek_context_q & next_at_tail_all) != '0;
    step_go = ts_peek_done & (step_after | step_beside);
    for (int h = 0; h < 2; h++) begin
      step_desc_open[h] = (step_after | step_beside) & (peek_result_tag_q[2] == h[0]) & desc_room[h] & (desc_lane_grant[h] == '0);
      step_link_open[h] = (step_after | step_beside) & ~step_at_tail & (peek_result_tag_q[1] == h[0]) & link_room[h] & (link_lane_grant[h] == '0);
      step_desc_load[h] = step_desc_open[h] & step_go;
      step_link_load[h] = step_link_open[h] & step_go;
    end
  end

  always_ff @(posedge clk) begin
    if (state_reset) begin
      step_desc_fired_q <= '0;
      step_link_fired_q <= '0;
    end else begin
      step_desc_fired_q <= (step_desc_load != '0) ? peek_context_q : '0;
      step_link_fired_q <= (step_link_load != '0) ? peek_context_q : '0;
    end
    peek_result_tag_q <= peek_tag_q;
  end

  // Early first requests
  // One context whose visit read is out watches the state answers for it.
  // Its commit, descriptor and link reads load the lanes at the edge that
  // registers the answer, where the lanes have nothing else to load.
  // The context learns of it a cycle later, from the fired registers.
  context_set_t        first_watch_q;
  logic [STATE_BANKS-1:0] first_watch_banks_q;
  logic [CTX_W-1:0]    first_watch_index_q;
  logic [DOMAIN_W-1:0] first_watch_domain_q;
  context_set_t        first_watch_next;
  state_response_t     first_answer;
  logic                first_hit;
  logic [STATE_BANKS-1:0] answer_single;
  logic                first_single;
  logic [1:0]          first_state_open;
  logic [1:0]          first_desc_open;
  logic [1:0]          first_link_open;
  logic [1:0]          first_state_load;
  logic [1:0]          first_desc_load;
  logic [1:0]          first_link_load;

  always_comb begin
    first_watch_next = first_one(busy_q & wait_visit_q & ~visit_pending_q & ~first_state_fired & ~first_desc_fired & ~first_link_fired);
    // select the watched bank's answer with a one-hot register
    first_answer = '0;
    first_hit = 1'b0;
    first_single = 1'b0;
    for (int b = 0; b < STATE_BANKS; b++) begin
      answer_single[b] = state_response[b].state.head == state_response[b].state.tail;
      first_answer = first_answer | (state_response[b] & {$bits(state_response_t){first_watch_banks_q[b]}});
      first_hit = first_hit | (first_watch_banks_q[b] & state_response_valid[b] & (state_response[b].ctx == first_watch_index_q));
      first_single = first_single | (first_watch_banks_q[b] & answer_single[b]);
    end
    first_hit = first_hit & first_answer.state.nonempty & (first_watch_q != '0);
    for (int h = 0; h < 2; h++) begin
      first_state_open[h] = (first_watch_q != '0) & (first_watch_banks_q[h*4 +: 4] != '0) & state_room[h]
                            & (state_pick_q[h] == '0) & ~visit_load[h];
      first_desc_open[h] = (first_watch_q != '0) & desc_room[h] & (desc_lane_grant[h] == '0) & ~step_desc_open[h];
      first_link_open[h] = (first_watch_q != '0) & link_room[h] & (link_lane_grant[h] == '0) & ~step_link_open[h];
      first_state_load[h] = first_state_open[h] & first_hit & first_single;
      first_desc_load[h] = first_desc_open[h] & first_hit & (first_answer.state.head[2] == h[0]);
      first_link_load[h] = first_link_open[h] & first_hit & ~first_single & (first_answer.state.head[1] == h[0]);
    end
  end

  // A load is registered as one bit and meets the watched context a cycle
  // later, so that the late load decision drives a single flip-flop.
  context_set_t first_watch_last_q;
  logic         first_state_fired_bit_q;
  logic         first_desc_fired_bit_q;
  logic         first_link_fired_bit_q;

  assign first_state_fired = first_state_fired_bit_q ? first_watch_last_q : '0;
  assign first_desc_fired = first_desc_fired_bit_q ? first_watch_last_q : '0;
  assign first_link_fired = first_link_fired_bit_q ? first_watch_last_q : '0;

  always_ff @(posedge clk) begin
    if (state_reset) begin
      first_watch_q <= '0;
      first_state_fired_bit_q <= 1'b0;
      first_desc_fired_bit_q <= 1'b0;
      first_link_fired_bit_q <= 1'b0;
    end else begin
      first_watch_q <= first_watch_next;
      first_state_fired_bit_q <= first_state_load != '0;
      first_desc_fired_bit_q <= first_desc_load != '0;
      first_link_fired_bit_q <= first_link_load != '0;
    end
    first_watch_last_q <= first_watch_q;
    first_watch_banks_q <= banks_of(first_watch_next, bank_select);
    first_watch_index_q <= index_of(first_watch_next);
    first_watch_domain_q <= domain_of(first_watch_next, domain_all);
  end

  // lane entries, in the priority of their sources
  // The entry is chosen from the requests alone and not from the load
  // decisions, because it is written into a free slot whether or not it is
  // pushed.
  typedef struct packed {
    logic [STATE_BANKS-1:0] bank;
    state_request_t         request;
  } state_entry_t;

  state_entry_t [1:0]  state_entry;
  link_read_t [1:0]    desc_entry;
  link_read_t [1:0]    link_entry;
  logic [1:0]          state_push;
  logic [1:0]          desc_push;
  logic [1:0]          link_push;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      state_entry[h] = '0;
      if (state_pick_q[h] != '0) begin
        state_entry[h].request = state_lane_payload[h];
        state_entry[h].bank = banks_of(state_pick_q[h], bank_select);
      end else if (visit_fire && visit_bank[2] == h[0]) begin
        state_entry[h].request.op = STATE_VISIT;
        state_entry[h].request.domain = visit_start.domain;
        state_entry[h].request.ctx = index_of(visit_context);
        state_entry[h].bank = STATE_BANKS'(1) << visit_bank;
      end else begin
        state_entry[h].request.op = STATE_COMMIT;
        state_entry[h].request.domain = first_watch_domain_q;
        state_entry[h].request.tag = first_answer.state.tail;
        state_entry[h].request.ctx = first_watch_index_q;
        state_entry[h].bank = first_watch_banks_q;
      end
      state_push[h] = state_pick_push[h] | visit_load[h] | first_state_load[h];

      if (desc_lane_grant[h] != '0) begin
        desc_entry[h].tag = tag_of(desc_lane_grant[h], head_all);
        desc_entry[h].ctx = index_of(desc_lane_grant[h]);
      end else if (step_desc_open[h]) begin
        desc_entry[h].tag = peek_result_tag_q;
        desc_entry[h].ctx = index_of(peek_context_q);
      end else begin
        desc_entry[h].tag = first_answer.state.head;
        desc_entry[h].ctx = first_watch_index_q;
      end
      desc_push[h] = desc_lane_load[h] | step_desc_load[h] | first_desc_load[h];

      if (link_lane_grant[h] != '0) begin
        link_entry[h].tag = tag_of(link_lane_grant[h], head_all);
        link_entry[h].ctx = index_of(link_lane_grant[h]);
      end else if (step_link_open[h]) begin
        link_entry[h].tag = peek_result_tag_q;
        link_entry[h].ctx = index_of(peek_context_q);
      end else begin
        link_entry[h].tag = first_answer.state.head;
        link_entry[h].ctx = first_watch_index_q;
      end
      link_push[h] = link_lane_load[h] | step_link_load[h] | first_link_load[h];
    end
  end

  // round-robin pointers move with each lane choice
  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      if (state_reset) begin
        state_lane_above_q[h] <= '0;
        desc_lane_above_q[h] <= '0;
        link_lane_above_q[h] <= '0;
      end else begin
        if (state_lane_load[h]) begin
          state_lane_above_q[h] <= state_lane_next_above[h];
        end
        if (desc_lane_load[h]) begin
          desc_lane_above_q[h] <= desc_lane_next_above[h];
        end
        if (link_lane_load[h]) begin
          link_lane_above_q[h] <= link_lane_next_above[h];
        end
      end
    end
  end

  // lane queues
  state_entry_t [1:0] state_head;
  link_read_t [1:0]   desc_head;

  for (genvar h = 0; h < 2; h++) begin : g_lane
    ors_xbar_fifo #(
      .WIDTH ($bits(state_entry_t))
    ) u_state_lane (
      .clk       (clk),
      .reset     (state_reset),
      .in_valid  (state_push[h]),
      .in_ready  (state_room[h]),
      .in_data   (state_entry[h]),
      .out_valid (state_out_valid_q[h]),
      .out_ready (state_lane_fire[h]),
      .out_data  (state_head[h])
    );

    ors_xbar_fifo #(
      .WIDTH ($bits(link_read_t))
    ) u_desc_lane (
      .clk       (clk),
      .reset     (state_reset),
      .in_valid  (desc_push[h]),
      .in_ready  (desc_room[h]),
      .in_data   (desc_entry[h]),
      .out_valid (desc_out_valid_q[h]),
      .out_ready (desc_lane_fire[h]),
      .out_data  (desc_head[h])
    );

    ors_xbar_fifo #(
      .WIDTH ($bits(link_read_t))
    ) u_link_lane (
      .clk       (clk),
      .reset     (state_reset),
      .in_valid  (link_push[h]),
      .in_ready  (link_room[h]),
      .in_data   (link_entry[h]),
      .out_valid (link_out_valid_q[h]),
      .out_ready (link_lane_fire[h]),
      .out_data  (link_out_q[h])
    );

    assign state_out_q[h] = state_head[h].request;
    assign state_out_bank_q[h] = state_head[h].bank;
    assign desc_out_q[h].write = 1'b0;
    assign desc_out_q[h].tag = desc_head[h].tag;
    assign desc_out_q[h].ctx = desc_head[h].ctx;
    assign desc_out_q[h].descriptor = '0;
  end

  // The next head is peeked as soon as its link arrives, while the current
  // head still waits for its release. The peek of each cycle is chosen in
  // the cycle before from the next pending set, into the output registers.
  context_set_t     peek_grant;
  context_set_t     peek_above_q;
  logic             peek_valid_q;

  assign ts_peek_valid = peek_valid_q;
  assign ts_peek_tag = peek_tag_q;

  // extra reservations, asked one at a time
  context_set_t      reserve_grant;
  context_set_t      reserve_above_q;
  context_set_t      reserve_context_q;
  logic              reserve_valid_q;
  logic [PORT_W-1:0] reserve_port_q;

  always_comb begin
    reserve_grant = round_robin(reserve_pending_q & ~ending_q, reserve_above_q);
  end

  always_ff @(posedge clk) begin
    if (state_reset) begin
      reserve_above_q <= '0;
      reserve_context_q <= '0;
      reserve_valid_q <= 1'b0;
    end else begin
      if (reserve_grant != '0) begin
        reserve_above_q <= next_above(reserve_pending_q & ~ending_q, reserve_above_q);
      end
      reserve_context_q <= reserve_grant;
      reserve_valid_q <= reserve_grant != '0;
    end
    reserve_port_q <= port_of(domain_of(reserve_grant, domain_all));
  end

  assign credit_request_valid = reserve_valid_q;
  assign credit_request_port = reserve_port_q;

  // unused reservations back to the credit unit
  context_set_t      drop_grant;
  context_set_t      drop_above_q;
  logic              drop_valid_q;
  logic [PORT_W-1:0] drop_port_q;

  always_comb begin
    drop_grant = round_robin(drop_pending_q, drop_above_q);
  end

  always_ff @(posedge clk) begin
    if (state_reset) begin
      drop_above_q <= '0;
      drop_valid_q <= 1'b0;
    end else begin
      if (drop_grant != '0) begin
        drop_above_q <= next_above(drop_pending_q, drop_above_q);
      end
      drop_valid_q <= drop_grant != '0;
    end
    drop_port_q <= port_of(domain_of(drop_grant, domain_all));
  end

  assign reservation_drop_valid = drop_valid_q;
  assign reservation_drop_port = drop_port_q;

  // Keep decisions are chosen a cycle ahead into a register and sent when
  // no tail release wants the same bank's decision port. A context leaves
  // the pending set when it is chosen and stays busy on its commit answer
  // until the decision is sent. Its deficit no longer changes then, and is
  // selected only as the decision is sent.
  context_set_t           eligible_keep;
  context_set_t           keep_grant;
  context_set_t           keep_above_q;
  context_set_t           keep_fire;
  logic                   keep_valid_q;
  context_set_t           keep_context_q;
  logic [STATE_BANKS-1:0] keep_bank_q;
  logic [STATE_BANKS-1:0] tail_release_bank_q;
  logic                   keep_send;
  logic                   keep_load;

  always_comb begin
    keep_send = keep_valid_q & ((keep_bank_q & tail_release_bank_q) == '0);
    keep_fire = keep_send ? keep_context_q : '0;
    eligible_keep = keep_pending_q & commit_have_q;
    keep_grant = round_robin(eligible_keep, keep_above_q);
    keep_load = (~keep_valid_q | keep_send) & (keep_grant != '0);
  end

  always_ff @(posedge clk) begin
    if (state_reset) begin
      keep_valid_q <= 1'b0;
      keep_context_q <= '0;
      keep_above_q <= '0;
    end else if (keep_load) begin
      keep_valid_q <= 1'b1;
      keep_context_q <= keep_grant;
      keep_above_q <= next_above(eligible_keep, keep_above_q);
    end else if (keep_send) begin
      keep_valid_q <= 1'b0;
    end
    if (keep_load) begin
      keep_bank_q <= banks_of(keep_grant, bank_select);
    end
  end

  // release choice
  // The choice is registered, and the chosen context releases its head in
  // the next cycle, when its payload and commit decision are selected from
  // the registered choice. It is not eligible again in that cycle.
  logic             release_any;
  context_set_t     release_above_q;
  logic             release_fired_any;
  context_set_t     release_tail_q;
  logic [CTX_W-1:0] release_index;
  context_set_t     tail_fired;
  context_set_t     head_fired;
  context_set_t     early_fired;

  always_comb begin
    early_fired = tail_fired | head_fired;
    for (int c = 0; c < CONTEXTS; c++) begin
      eligible_release[c] = busy_q[c] & ~ending_q[c] & desc_have_q[c] & covered_q[c] & reserve_held_q[c]
                            & ~early_fired[c] & ~release_fired_q[c];
      if (at_tail_q[c]) begin
        eligible_release[c] = eligible_release[c] & commit_have_q[c] & (~moved_q[c] | link_have_q[c]);
      end else begin
        eligible_release[c] = eligible_release[c] & link_have_q[c];
      end
    end
    release_any = eligible_release != '0;
    release_grant = round_robin(eligible_release, release_above_q);
    release_index = index_of(release_tail_q);
  end

  // Early tail release
  // One context at its tail watches the state answers for its commit. If
  // its descriptor is in hand, or registered in this cycle, and the answer
  // shows the tail unmoved, the tail leaves at the edge that registers the
  // answer, three cycles before the release choice could take it. The
  // context's own release steps follow a cycle later, from tail_fired.
  // The payload and decision data are loaded whenever the watch is armed,
  // and only the valid flags wait for the answer, because the bank and the
  // release port read no data without its valid.
  context_set_t           tail_watch_q;
  logic [STATE_BANKS-1:0] tail_watch_banks_q;
  logic [CTX_W-1:0]       tail_watch_index_q;
  logic [TAG_W-1:0]       tail_watch_tag_q;
  context_set_t           tail_candidates;
  context_set_t           tail_ready;
  context_set_t           tail_covered;
  context_set_t           tail_watch_next;
  logic [STATE_BANKS-1:0] tail_match;
  logic                   tail_answer;
  logic                   tail_open;
  logic                   tail_release;
  logic [STATE_BANKS-1:0] tail_decision_bank;
  logic [DOMAIN_W-1:0]    tail_domain;
  logic [TAG_W-1:0]       tail_tag;
  logic [HANDLE_W-1:0]    tail_handle;
  logic [LENGTH_W-1:0]    tail_length;

  always_comb begin
    tail_candidates = busy_q & ~ending_q & at_tail_q & (commit_pending_q | commit_wait_q) & ~tail_fired;
    for (int c = 0; c < CONTEXTS; c++) begin
      tail_ready[c] = busy_q[c] & ~ending_q[c] & at_tail_q[c] & commit_wait_q[c] & reserve_held_q[c] & ~tail_fired[c]
                      & (desc_have_q[c] | desc_capture[c]);
      tail_covered[c] = (desc_have_q[c] & covered_q[c]) | (desc_capture[c] & capture_covered[c]);
    end
    tail_watch_next = first_one(tail_candidates);
    for (int b = 0; b < STATE_BANKS; b++) begin
      tail_match[b] = state_response[b].state.tail == tail_watch_tag_q;
    end
    tail_answer = 1'b0;
    for (int b = 0; b < STATE_BANKS; b++) begin
      tail_answer = tail_answer | (tail_watch_banks_q[b] & state_response_valid[b] & (state_response[b].ctx == tail_watch_index_q) & tail_match[b]);
    end
    tail_open = ((tail_watch_q & tail_ready) != '0) & ~(keep_send & ((keep_bank_q & tail_watch_banks_q) != '0));
    tail_release = tail_open & ~release_fired_any & ((tail_watch_q & tail_covered) != '0) & tail_answer;
    tail_decision_bank = tail_open ? tail_watch_banks_q : '0;
    tail_domain = domain_of(tail_watch_q, domain_all);
    tail_tag = tag_of(tail_watch_q, head_all);
    tail_handle = '0;
    tail_length = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      tail_handle = tail_handle | (handle_all[c] & {HANDLE_W{tail_watch_q[c]}});
      tail_length = tail_length | (length_all[c] & {LENGTH_W{tail_watch_q[c]}});
    end
  end

  // As for the first watch, the release is registered as one bit.
  context_set_t tail_watch_last_q;
  logic         tail_fired_bit_q;

  assign tail_fired = tail_fired_bit_q ? tail_watch_last_q : '0;

  always_ff @(posedge clk) begin
    if (state_reset) begin
      tail_watch_q <= '0;
      tail_fired_bit_q <= 1'b0;
    end else begin
      tail_watch_q <= tail_watch_next;
      tail_fired_bit_q <= tail_release;
    end
    tail_watch_last_q <= tail_watch_q;
    tail_watch_banks_q <= banks_of(tail_watch_next, bank_select);
    tail_watch_index_q <= index_of(tail_watch_next);
    tail_watch_tag_q <= tag_of(tail_watch_next, tail0_all);
  end

  // Early head release
  // One context at the first head of its visit, where that head is not
  // tail0, watches its own descriptor and link answers. When the later of
  // the two is registered in this cycle and the head is covered, the head
  // leaves at the next edge, two cycles before the release choice could
  // take it. The choice cannot take the same head in this cycle, because
  // one of its answers is still arriving. It gives way to the choice and to
  // an open tail watch, whether or not the tail leaves, because the open
  // tail watch already holds the payload select of the output registers.
  // Later heads of a visit are left to the choice, because releasing them
  // early as well lowered the workload's release rate slightly.
  context_set_t        head_watch_q;
  context_set_t        head_watch_next;
  context_set_t        head_ready;
  context_set_t        head_covered;
  logic                head_release;
  logic [DOMAIN_W-1:0] head_domain;
  logic [TAG_W-1:0]    head_tag;
  logic [HANDLE_W-1:0] head_handle;
  logic [LENGTH_W-1:0] head_length;

  always_comb begin
    head_watch_next = first_one(busy_q & first_q & ~ending_q & ~at_tail_q & ~fixup_q & (desc_wait_q | link_wait_q));
    for (int c = 0; c < CONTEXTS; c++) begin
      head_ready[c] = busy_q[c] & ~ending_q[c] & ~at_tail_q[c] & ~fixup_q[c] & reserve_held_q[c]
                      & (desc_have_q[c] | desc_capture[c]) & (link_have_q[c] | link_capture[c])
                      & (desc_capture[c] | link_capture[c]);
      head_covered[c] = (desc_have_q[c] & covered_q[c]) | (desc_capture[c] & capture_covered[c]);
    end
    head_release = ((head_watch_q & head_ready & head_covered) != '0) & ~release_fired_any & ~tail_open;
    head_domain = domain_of(head_watch_q, domain_all);
    head_tag = tag_of(head_watch_q, head_all);
    head_handle = '0;
    head_length = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      head_handle = head_handle | (handle_all[c] & {HANDLE_W{head_watch_q[c]}});
      head_length = head_length | (length_all[c] & {LENGTH_W{head_watch_q[c]}});
    end
  end

  // as for the tail, the release is registered as one bit
  context_set_t head_watch_last_q;
  logic         head_fired_bit_q;

  assign head_fired = head_fired_bit_q ? head_watch_last_q : '0;

  always_ff @(posedge clk) begin
    if (state_reset) begin
      head_watch_q <= '0;
      head_fired_bit_q <= 1'b0;
    end else begin
      head_watch_q <= head_watch_next;
      head_fired_bit_q <= head_release;
    end
    head_watch_last_q <= head_watch_q;
  end

  // Decisions leave from registers in the cycle the released tail is on
  // rel_valid, so the bank takes the decision before the tag can return.
  logic                   release_moved;
  logic [DEFICIT_W-1:0]   release_remainder;

  always_comb begin
    release_moved = (release_tail_q & moved_q) != '0;
    release_remainder = deficit_of(release_tail_q, remainder_all);
  end

  always_ff @(posedge clk) begin
    if (state_reset) begin
      commit_decision_valid <= '0;
    end else begin
      commit_decision_valid <= tail_release_bank_q | (tail_release ? tail_decision_bank : '0) | (keep_send ? keep_bank_q : '0);
    end
    // Keep and early tail decisions never share a bank with a chosen tail
    // release, so the data is chosen from those early flags and the answer
    // reaches only the valid bits.
    for (int b = 0; b < STATE_BANKS; b++) begin
      if (keep_send && keep_bank_q[b]) begin
        commit_context[b] <= index_of(keep_context_q);
        commit_decision[b].outcome <= COMMIT_KEEP;
        commit_decision[b].deficit <= deficit_of(keep_context_q, deficit_all);
      end else if (tail_decision_bank[b] && !tail_release_bank_q[b]) begin
        commit_context[b] <= tail_watch_index_q;
        commit_decision[b].outcome <= COMMIT_EMPTY;
        commit_decision[b].deficit <= '0;
      end else begin
        commit_context[b] <= release_index;
        commit_decision[b].outcome <= release_moved ? COMMIT_MOVED : COMMIT_EMPTY;
        commit_decision[b].deficit <= release_moved ? release_remainder : '0;
      end
    end
  end

  logic [HANDLE_W-1:0] release_handle;
  logic [LENGTH_W-1:0] release_length;

  always_comb begin
    release_handle = '0;
    release_length = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      release_handle = release_handle | (handle_all[c] & {HANDLE_W{release_fired_q[c]}});
      release_length = release_length | (length_all[c] & {LENGTH_W{release_fired_q[c]}});
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rel_valid <= 1'b0;
    end else begin
      rel_valid <= release_fired_any || tail_release || head_release;
    end
  end

  // A released tail's decision data and bank are registered apart from
  // the choice itself, to keep the decision port off the choice's fanout.
  always_ff @(posedge clk) begin
    if (state_reset) begin
      release_above_q <= '0;
      release_fired_q <= '0;
      release_fired_any <= 1'b0;
      release_tail_q <= '0;
      tail_release_bank_q <= '0;
    end else begin
      if (release_any) begin
        release_above_q <= next_above(eligible_release, release_above_q);
      end
      release_fired_q <= release_grant;
      release_fired_any <= release_any;
      release_tail_q <= release_grant & at_tail_q;
      tail_release_bank_q <= banks_of(release_grant & at_tail_q, bank_select);
    end
    if (release_fired_any) begin
      rel_port <= port_of(domain_of(release_fired_q, domain_all));
      rel_domain <= domain_of(release_fired_q, domain_all);
      rel_tag <= tag_of(release_fired_q, head_all);
      rel_handle <= release_handle;
      rel_length <= release_length;
    end else if (tail_open) begin
      rel_port <= port_of(tail_domain);
      rel_domain <= tail_domain;
      rel_tag <= tail_tag;
      rel_handle <= tail_handle;
      rel_length <= tail_length;
    end else if (head_watch_q != '0) begin
      rel_port <= port_of(head_domain);
      rel_domain <= head_domain;
      rel_tag <= head_tag;
      rel_handle <= head_handle;
      rel_length <= head_length;
    end
  end

  // the descriptor leaves with its reservation
  assign credit_take_valid = rel_valid;
  assign credit_take_port = rel_port;

  // Answers are registered where they enter, before any routing to the
  // contexts. Only the first and tail watches look at a state answer in the
  // cycle it arrives, through a bank select and one compare. The context
  // number of every answer is decoded on entry, so the registered answers
  // reach the contexts through one AND-OR.
  logic [CONTEXTS-1:0][STATE_BANKS-1:0] state_hit_q;
  state_response_t [STATE_BANKS-1:0]    state_in_q;
  context_set_t                         desc_arrival;
  context_set_t                         link_arrival;
  context_set_t                         desc_capture_q;
  context_set_t                         link_capture_q;
  logic [LENGTH_W-1:0]                  arrival_length [CONTEXTS];
  logic [HANDLE_W-1:0]                  arrival_handle [CONTEXTS];
  logic [TAG_W-1:0]                     arrival_next   [CONTEXTS];

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      logic [DESC_BANKS-1:0] desc_hit;
      logic [LINK_BANKS-1:0] link_hit;
      for (int b = 0; b < DESC_BANKS; b++) begin
        desc_hit[b] = desc_response_valid[b] & (desc_response[b].ctx == CTX_W'(c));
      end
      for (int b = 0; b < LINK_BANKS; b++) begin
        link_hit[b] = link_response_valid[b] & (link_response[b].ctx == CTX_W'(c));
      end
      desc_arrival[c] = (desc_hit != '0) & desc_wait_q[c];
      link_arrival[c] = (link_hit != '0) & link_wait_q[c];
      arrival_length[c] = '0;
      arrival_handle[c] = '0;
      arrival_next[c] = '0;
      for (int b = 0; b < DESC_BANKS; b++) begin
        arrival_length[c] = arrival_length[c] | (desc_response[b].descriptor.length & {LENGTH_W{desc_hit[b]}});
        arrival_handle[c] = arrival_handle[c] | (desc_response[b].descriptor.handle & {HANDLE_W{desc_hit[b]}});
      end
      for (int b = 0; b < LINK_BANKS; b++) begin
        arrival_next[c] = arrival_next[c] | (link_response[b].next & {TAG_W{link_hit[b]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state_reset) begin
      state_hit_q <= '0;
      desc_capture_q <= '0;
      link_capture_q <= '0;
    end else begin
      for (int c = 0; c < CONTEXTS; c++) begin
        for (int b = 0; b < STATE_BANKS; b++) begin
          state_hit_q[c][b] <= state_response_valid[b] & (state_response[b].ctx == CTX_W'(c));
        end
      end
      desc_capture_q <= desc_arrival;
      link_capture_q <= link_arrival;
    end
    state_in_q <= state_response;
  end

  // responses routed to their contexts
  context_set_t link_capture;
  context_set_t peek_result;
  context_set_t reserve_result;

  // A context waits for at most one response of each kind, so the lane
  // that carries its number is the one to take. The descriptor and the
  // link are written as they arrive and taken by the context a cycle
  // later, while it still waits for them.
  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      state_lane_of[c] = '0;
      for (int b = 0; b < STATE_BANKS; b++) begin
        state_lane_of[c].state.head = state_lane_of[c].state.head | (state_in_q[b].state.head & {TAG_W{state_hit_q[c][b]}});
        state_lane_of[c].state.tail = state_lane_of[c].state.tail | (state_in_q[b].state.tail & {TAG_W{state_hit_q[c][b]}});
        state_lane_of[c].state.deficit = state_lane_of[c].state.deficit | (state_in_q[b].state.deficit & {DEFICIT_W{state_hit_q[c][b]}});
        state_lane_of[c].state.nonempty = state_lane_of[c].state.nonempty | (state_in_q[b].state.nonempty & state_hit_q[c][b]);
      end
      visit_capture[c] = (state_hit_q[c] != '0) & wait_visit_q[c];
      commit_capture[c] = (state_hit_q[c] != '0) & commit_wait_q[c];
    end
    desc_capture = desc_capture_q;
    link_capture = link_capture_q;
    peek_result = peek_context_q;
    reserve_result = reserve_context_q;
  end

  // descriptor arithmetic on capture
  // A stop keeps the deficit with the quantum only where the first step fell
  // short. Neither deficit register changes before the stop, so one bit per
  // context records the choice.
  logic [DEFICIT_W:0]   keep_difference   [CONTEXTS];
  logic [DEFICIT_W:0]   plus_difference   [CONTEXTS];
  logic [DEFICIT_W-1:0] capture_remainder [CONTEXTS];
  logic                 capture_kept_plus [CONTEXTS];

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      capture_length[c] = length_q[c];
      keep_difference[c] = {1'b0, deficit_q[c]} - (DEFICIT_W+1)'(capture_length[c]);
      plus_difference[c] = {1'b0, deficit_plus_q[c]} - (DEFICIT_W+1)'(capture_length[c]);
      capture_covered[c] = ~keep_difference[c][DEFICIT_W] | (first_q[c] & ~plus_difference[c][DEFICIT_W]);
      capture_remainder[c] = keep_difference[c][DEFICIT_W] ? plus_difference[c][DEFICIT_W-1:0] : keep_difference[c][DEFICIT_W-1:0];
      capture_kept_plus[c] = first_q[c] & keep_difference[c][DEFICIT_W];
    end
  end

  // context sequencing
  context_set_t busy_next;
  context_set_t ending_next;
  context_set_t first_next;
  context_set_t at_tail_next;
  context_set_t wait_visit_next;
  context_set_t visit_pending_next;
  context_set_t done_ok_next;
  context_set_t peek_pending_next;
  context_set_t peek_wait_next;
  context_set_t peek_next_next;
  context_set_t next_checked_next;
  context_set_t next_done_next;
  context_set_t next_checked;
  context_set_t next_done;
  context_set_t desc_pending_next;
  context_set_t desc_wait_next;
  context_set_t desc_have_next;
  context_set_t link_pending_next;
  context_set_t link_wait_next;
  context_set_t link_have_next;
  context_set_t commit_pending_next;
  context_set_t commit_wait_next;
  context_set_t commit_have_next;
  context_set_t moved_next;
  context_set_t reserve_held_next;
  context_set_t reserve_pending_next;
  context_set_t reserve_wait_next;
  context_set_t reserve_denied_next;
  context_set_t drop_pending_next;
  context_set_t update_pending_next;
  context_set_t keep_pending_next;
  context_set_t fixup_next;
  logic [TAG_W-1:0]     head_next         [CONTEXTS];
  logic [DEFICIT_W-1:0] deficit_next      [CONTEXTS];
  context_set_t head_enable;
  context_set_t deficit_enable;
  context_set_t allocate;
  context_set_t state_issue;
  context_set_t desc_issue;
  context_set_t link_issue;
  context_set_t stop;

  always_comb begin
    allocate = visit_fire ? visit_context : '0;
    state_issue = '0;
    desc_issue = '0;
    link_issue = '0;
    for (int h = 0; h < 2; h++) begin
      if (state_lane_load[h]) begin
        state_issue = state_issue | state_lane_grant[h];
      end
      if (desc_lane_load[h]) begin
        desc_issue = desc_issue | desc_lane_grant[h];
      end
      if (link_lane_load[h]) begin
        link_issue = link_issue | link_lane_grant[h];
      end
    end

    busy_next = busy_q;
    ending_next = ending_q;
    first_next = first_q;
    at_tail_next = at_tail_q;
    wait_visit_next = wait_visit_q;
    visit_pending_next = visit_pending_q;
    done_ok_next = done_ok_q;
    peek_pending_next = peek_pending_q;
    peek_wait_next = peek_wait_q;
    peek_next_next = peek_next_q;
    next_checked_next = next_checked_q;
    next_done_next = next_done_q;
    desc_pending_next = desc_pending_q;
    desc_wait_next = desc_wait_q;
    desc_have_next = desc_have_q;
    link_pending_next = link_pending_q;
    link_wait_next = link_wait_q;
    link_have_next = link_have_q;
    commit_pending_next = commit_pending_q;
    commit_wait_next = commit_wait_q;
    commit_have_next = commit_have_q;
    moved_next = moved_q;
    reserve_held_next = reserve_held_q;
    reserve_pending_next = reserve_pending_q;
    reserve_wait_next = reserve_wait_q;
    reserve_denied_next = reserve_denied_q;
    drop_pending_next = drop_pending_q;
    update_pending_next = update_pending_q;
    keep_pending_next = keep_pending_q;
    fixup_next = fixup_q;
    head_enable = '0;
    deficit_enable = '0;
    stop = '0;

    for (int c = 0; c < CONTEXTS; c++) begin
      head_next[c] = head_q[c];
      deficit_next[c] = deficit_q[c];

      // start a visit
      if (allocate[c]) begin
        busy_next[c] = 1'b1;
        ending_next[c] = 1'b0;
        first_next[c] = 1'b1;
        at_tail_next[c] = 1'b0;
        wait_visit_next[c] = 1'b1;
        visit_pending_next[c] = visit_load == '0;
        done_ok_next[c] = 1'b0;
        desc_have_next[c] = 1'b0;
        link_have_next[c] = 1'b0;
        moved_next[c] = 1'b0;
        reserve_held_next[c] = 1'b1;
        reserve_denied_next[c] = 1'b0;
        fixup_next[c] = 1'b0;
        peek_next_next[c] = 1'b0;
        next_checked_next[c] = 1'b0;
      end

      // state read of the visit
      if (visit_capture[c]) begin
        wait_visit_next[c] = 1'b0;
        head_enable[c] = 1'b1;
        deficit_enable[c] = 1'b1;
        head_next[c] = state_lane_of[c].state.head;
        deficit_next[c] = state_lane_of[c].state.deficit;
        at_tail_next[c] = state_lane_of[c].state.head == state_lane_of[c].state.tail;
        if (state_lane_of[c].state.nonempty) begin
          done_ok_next[c] = 1'b1;
          desc_pending_next[c] = ~first_desc_fired[c];
          desc_wait_next[c] = first_desc_fired[c];
          link_pending_next[c] = (state_lane_of[c].state.head != state_lane_of[c].state.tail) & ~first_link_fired[c];
          link_wait_next[c] = first_link_fired[c];
          commit_pending_next[c] = (state_lane_of[c].state.head == state_lane_of[c].state.tail) & ~first_state_fired[c];
          commit_wait_next[c] = first_state_fired[c];
        end else begin
          ending_next[c] = 1'b1;
          reserve_held_next[c] = 1'b0;
          drop_pending_next[c] = 1'b1;
        end
      end

      // requests taken by the crossbars
      if (state_issue[c]) begin
        if (visit_pending_q[c]) begin
          visit_pending_next[c] = 1'b0;
        end else if (commit_pending_q[c]) begin
          commit_pending_next[c] = 1'b0;
          commit_wait_next[c] = 1'b1;
        end else begin
          update_pending_next[c] = 1'b0;
        end
      end
      if (desc_issue[c] || step_desc_fired_q[c]) begin
        desc_pending_next[c] = 1'b0;
        desc_wait_next[c] = 1'b1;
      end
      if (link_issue[c] || step_link_fired_q[c]) begin
        link_pending_next[c] = 1'b0;
        link_wait_next[c] = 1'b1;
      end
      if (peek_grant[c]) begin
        peek_pending_next[c] = 1'b0;
        peek_wait_next[c] = 1'b1;
      end
      if (reserve_grant[c]) begin
        reserve_pending_next[c] = 1'b0;
        reserve_wait_next[c] = 1'b1;
        reserve_denied_next[c] = 1'b0;
      end
      if (drop_grant[c]) begin
        drop_pending_next[c] = 1'b0;
      end

      // responses
      if (desc_capture[c]) begin
        desc_wait_next[c] = 1'b0;
        desc_have_next[c] = ~ending_q[c];
      end
      if (link_capture[c]) begin
        link_wait_next[c] = 1'b0;
        link_have_next[c] = ~ending_q[c];
        if (!ending_q[c] && !at_tail_q[c]) begin
          peek_pending_next[c] = 1'b1;
          peek_next_next[c] = 1'b1;
          next_checked_next[c] = 1'b0;
        end
      end
      if (commit_capture[c]) begin
        commit_wait_next[c] = 1'b0;
        commit_have_next[c] = 1'b1;
        moved_next[c] = state_lane_of[c].state.tail != tail0_q[c];
        if (state_lane_of[c].state.tail != tail0_q[c] && !ending_q[c]) begin
          link_pending_next[c] = 1'b1;
        end
      end

      // reservation answer
      if (reserve_result[c]) begin
        reserve_wait_next[c] = 1'b0;
        if (!credit_grant) begin
          reserve_denied_next[c] = 1'b1;
        end else if (ending_q[c]) begin
          drop_pending_next[c] = 1'b1;
        end else begin
          reserve_held_next[c] = 1'b1;
        end
      end

      // peek answer
      if (peek_result[c] && peek_next_q[c]) begin
        peek_wait_next[c] = 1'b0;
        peek_next_next[c] = 1'b0;
        next_checked_next[c] = 1'b1;
        next_done_next[c] = ts_peek_done;
      end else if (peek_result[c]) begin
        peek_wait_next[c] = 1'b0;
        if (fixup_q[c]) begin
          ending_next[c] = 1'b1;
          update_pending_next[c] = 1'b1;
          deficit_enable[c] = 1'b1;
          deficit_next[c] = ts_peek_done ? deficit_q[c] : '0;
        end else if (ts_peek_done) begin
          done_ok_next[c] = 1'b1;
          reserve_pending_next[c] = 1'b1;
          desc_pending_next[c] = 1'b1;
          link_pending_next[c] = ~at_tail_q[c];
          commit_pending_next[c] = at_tail_q[c];
        end else begin
          ending_next[c] = 1'b1;
          update_pending_next[c] = 1'b1;
          deficit_enable[c] = 1'b1;
          deficit_next[c] = '0;
        end
      end

      // the early peek, answered before or in this cycle
      next_checked[c] = next_checked_q[c] | (peek_result[c] & peek_next_q[c]);
      next_done[c] = (peek_result[c] & peek_next_q[c]) ? ts_peek_done : next_done_q[c];

      // stop on deficit or credit
      stop[c] = busy_q[c] & ~ending_q[c] & desc_have_q[c] & (~covered_q[c] | (~reserve_held_q[c] & reserve_denied_q[c] & ~reserve_wait_q[c] & ~reserve_pending_q[c]));
      if (stop[c]) begin
        ending_next[c] = 1'b1;
        desc_have_next[c] = 1'b0;
        deficit_enable[c] = 1'b1;
        deficit_next[c] = kept_plus_q[c] ? deficit_plus_q[c] : deficit_q[c];
        if (at_tail_q[c]) begin
          keep_pending_next[c] = 1'b1;
        end else begin
          update_pending_next[c] = 1'b1;
        end
      end

      // release the head
      if (release_fired_q[c] || early_fired[c]) begin
        reserve_held_next[c] = 1'b0;
        reserve_denied_next[c] = 1'b0;
        desc_have_next[c] = 1'b0;
        done_ok_next[c] = 1'b0;
        first_next[c] = 1'b0;
        link_have_next[c] = 1'b0;
        deficit_enable[c] = 1'b1;
        deficit_next[c] = remainder_q[c];
        head_enable[c] = 1'b1;
        head_next[c] = next_q[c];
        if (at_tail_q[c]) begin
          commit_have_next[c] = 1'b0;
          at_tail_next[c] = 1'b0;
          if (moved_q[c]) begin
            fixup_next[c] = 1'b1;
            peek_pending_next[c] = 1'b1;
          end else begin
            ending_next[c] = 1'b1;
          end
        end else begin
          at_tail_next[c] = next_at_tail_q[c];
          next_checked_next[c] = 1'b0;
          if (next_checked[c] && next_done[c]) begin
            done_ok_next[c] = 1'b1;
            reserve_pending_next[c] = 1'b1;
            desc_pending_next[c] = 1'b1;
            link_pending_next[c] = ~next_at_tail_q[c];
            commit_pending_next[c] = next_at_tail_q[c];
          end else if (next_checked[c]) begin
            ending_next[c] = 1'b1;
            update_pending_next[c] = 1'b1;
            deficit_next[c] = '0;
          end else if (peek_pending_q[c] || peek_wait_q[c]) begin
            peek_next_next[c] = 1'b0;
          end else begin
            peek_pending_next[c] = 1'b1;
          end
        end
      end

      // keep decision chosen and sent
      if (keep_grant[c] && keep_load) begin
        keep_pending_next[c] = 1'b0;
      end
      if (keep_fire[c]) begin
        commit_have_next[c] = 1'b0;
      end

      // an ending visit gives back its reservation and its early peek
      if (ending_next[c] && !ending_q[c]) begin
        reserve_pending_next[c] = 1'b0;
        if (peek_next_next[c] && peek_pending_q[c] && !peek_grant[c] && !peek_grant_next[c]) begin
          peek_pending_next[c] = 1'b0;
          peek_next_next[c] = 1'b0;
        end
        if (reserve_held_next[c]) begin
          reserve_held_next[c] = 1'b0;
          drop_pending_next[c] = 1'b1;
        end
      end

      // free the context once nothing is outstanding
      if (busy_q[c] && ending_q[c] && !(state_held[c] | update_pending_q[c] | keep_pending_q[c] | drop_pending_q[c] | commit_pending_q[c] | commit_wait_q[c] | commit_have_q[c] | desc_pending_q[c] | desc_wait_q[c] | link_pending_q[c] | link_wait_q[c] | peek_pending_q[c] | peek_wait_q[c] | reserve_wait_q[c] | wait_visit_q[c] | visit_pending_q[c])) begin
        busy_next[c] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state_reset) begin
      busy_q <= '0;
      ending_q <= '0;
      first_q <= '0;
      at_tail_q <= '0;
      wait_visit_q <= '0;
      visit_pending_q <= '0;
      done_ok_q <= '0;
      peek_pending_q <= '0;
      peek_wait_q <= '0;
      peek_next_q <= '0;
      next_checked_q <= '0;
      next_done_q <= '0;
      desc_pending_q <= '0;
      desc_wait_q <= '0;
      desc_have_q <= '0;
      link_pending_q <= '0;
      link_wait_q <= '0;
      link_have_q <= '0;
      commit_pending_q <= '0;
      commit_wait_q <= '0;
      commit_have_q <= '0;
      moved_q <= '0;
      reserve_held_q <= '0;
      reserve_pending_q <= '0;
      reserve_wait_q <= '0;
      reserve_denied_q <= '0;
      drop_pending_q <= '0;
      update_pending_q <= '0;
      keep_pending_q <= '0;
      fixup_q <= '0;
    end else begin
      busy_q <= busy_next;
      ending_q <= ending_next;
      first_q <= first_next;
      at_tail_q <= at_tail_next;
      wait_visit_q <= wait_visit_next;
      visit_pending_q <= visit_pending_next;
      done_ok_q <= done_ok_next;
      peek_pending_q <= peek_pending_next;
      peek_wait_q <= peek_wait_next;
      peek_next_q <= peek_next_next;
      next_checked_q <= next_checked_next;
      next_done_q <= next_done_next;
      desc_pending_q <= desc_pending_next;
      desc_wait_q <= desc_wait_next;
      desc_have_q <= desc_have_next;
      link_pending_q <= link_pending_next;
      link_wait_q <= link_wait_next;
      link_have_q <= link_have_next;
      commit_pending_q <= commit_pending_next;
      commit_wait_q <= commit_wait_next;
      commit_have_q <= commit_have_next;
      moved_q <= moved_next;
      reserve_held_q <= reserve_held_next;
      reserve_pending_q <= reserve_pending_next;
      reserve_wait_q <= reserve_wait_next;
      reserve_denied_q <= reserve_denied_next;
      drop_pending_q <= drop_pending_next;
      update_pending_q <= update_pending_next;
      keep_pending_q <= keep_pending_next;
      fixup_q <= fixup_next;
    end
    for (int c = 0; c < CONTEXTS; c++) begin
      if (head_enable[c]) begin
        head_q[c] <= head_next[c];
      end
      if (deficit_enable[c]) begin
        deficit_q[c] <= deficit_next[c];
      end
    end
  end

  // choose the peek of the next cycle
  // The choice is made from the registered pending set and this cycle's
  // link answers only, so a peek that a release or a fix-up asks for goes
  // out a cycle later. Every peek is of the context's next tag, which is
  // also its head once the head has been released. The peek port is busy
  // in nearly every cycle under load, so the early peek of a next head
  // waits until the current head's length is known to be covered, and a
  // visit that stops on its deficit spends no peek. An early peek asked
  // for in the cycle its visit stops is still sent, so that the context
  // can end.
  context_set_t                   peek_above_next;
  context_set_t                   peek_choice;
  context_set_t                   peek_early_open;
  logic [CONTEXTS-1:0][TAG_W-1:0] peek_tag_next;

  always_comb begin
    peek_above_next = (peek_grant != '0) ? next_above(peek_pending_q, peek_above_q) : peek_above_q;
    for (int c = 0; c < CONTEXTS; c++) begin
      peek_early_open[c] = (desc_have_q[c] & covered_q[c]) | ending_q[c];
    end
    peek_choice = (peek_pending_q & ~peek_grant & (~peek_next_q | peek_early_open))
                  | (link_capture & ~ending_q & ~at_tail_q & peek_early_open);
    peek_grant_next = round_robin(peek_choice, peek_above_next);
    for (int c = 0; c < CONTEXTS; c++) begin
      peek_tag_next[c] = next_q[c];
    end
  end

  always_ff @(posedge clk) begin
    if (state_reset) begin
      peek_above_q <= '0;
      peek_grant <= '0;
      peek_valid_q <= 1'b0;
      peek_context_q <= '0;
    end else begin
      peek_above_q <= peek_above_next;
      peek_grant <= peek_grant_next;
      peek_valid_q <= peek_grant_next != '0;
      peek_context_q <= peek_grant;
    end
    peek_tag_q <= tag_of(peek_grant_next, peek_tag_next);
  end

  // data groups written by one event each, on gated clocks
  // The quantum is looked up from the visit's port held in a register and
  // written into the context two cycles after the visit starts, to keep the
  // 32-way select away from both the finder and the contexts. It is needed
  // only when the visit read returns.
  logic [PORT_W-1:0]    start_port_q;
  logic [QUANTUM_W-1:0] start_quantum_q;
  context_set_t         allocate_q;
  context_set_t         allocate_last_q;

  always_ff @(posedge clk) begin
    start_port_q <= port_of(visit_start.domain);
    start_quantum_q <= quantum[start_port_q];
    allocate_q <= allocate;
    allocate_last_q <= allocate_q;
  end

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
    logic                 start_clock;
    logic                 quantum_clock;
    logic                 visit_clock;
    logic                 arrival_clock;
    logic                 desc_clock;
    logic                 next_clock;
    logic                 link_clock;
    logic [DOMAIN_W-1:0]  domain_r;
    logic [STATE_BANKS-1:0] bank_select_r;
    logic [QUANTUM_W-1:0] quantum_r;
    logic [TAG_W-1:0]     tail0_r;
    logic [DEFICIT_W-1:0] deficit_plus_r;
    logic [LENGTH_W-1:0]  length_r;
    logic [HANDLE_W-1:0]  handle_r;
    logic                 covered_r;
    logic [DEFICIT_W-1:0] remainder_r;
    logic                 kept_plus_r;
    logic [TAG_W-1:0]     next_r;
    logic                 next_at_tail_r;

    ors_clock_gate u_start_gate (
      .clk         (clk),
      .enable      (allocate[c]),
      .test_enable (test_enable),
      .gated_clk   (start_clock)
    );

    ors_clock_gate u_quantum_gate (
      .clk         (clk),
      .enable      (allocate_last_q[c]),
      .test_enable (test_enable),
      .gated_clk   (quantum_clock)
    );

    ors_clock_gate u_visit_gate (
      .clk         (clk),
      .enable      (visit_capture[c]),
      .test_enable (test_enable),
      .gated_clk   (visit_clock)
    );

    ors_clock_gate u_arrival_gate (
      .clk         (clk),
      .enable      (desc_arrival[c]),
      .test_enable (test_enable),
      .gated_clk   (arrival_clock)
    );

    ors_clock_gate u_desc_gate (
      .clk         (clk),
      .enable      (desc_capture[c]),
      .test_enable (test_enable),
      .gated_clk   (desc_clock)
    );

    ors_clock_gate u_next_gate (
      .clk         (clk),
      .enable      (link_arrival[c]),
      .test_enable (test_enable),
      .gated_clk   (next_clock)
    );

    ors_clock_gate u_link_gate (
      .clk         (clk),
      .enable      (link_capture[c]),
      .test_enable (test_enable),
      .gated_clk   (link_clock)
    );

    always_ff @(posedge start_clock) begin
      domain_r <= visit_start.domain;
      bank_select_r <= STATE_BANKS'(1) << visit_bank;
    end

    always_ff @(posedge quantum_clock) begin
      quantum_r <= start_quantum_q;
    end

    always_ff @(posedge visit_clock) begin
      tail0_r <= state_lane_of[c].state.tail;
      deficit_plus_r <= state_lane_of[c].state.deficit + DEFICIT_W'(quantum_r);
    end

    always_ff @(posedge arrival_clock) begin
      length_r <= arrival_length[c];
      handle_r <= arrival_handle[c];
    end

    always_ff @(posedge desc_clock) begin
      covered_r <= capture_covered[c];
      remainder_r <= capture_remainder[c];
      kept_plus_r <= capture_kept_plus[c];
    end

    always_ff @(posedge next_clock) begin
      next_r <= arrival_next[c];
    end

    always_ff @(posedge link_clock) begin
      next_at_tail_r <= next_r == tail0_r;
    end

    assign domain_q[c] = domain_r;
    assign bank_select_q[c] = bank_select_r;
    assign tail0_q[c] = tail0_r;
    assign deficit_plus_q[c] = deficit_plus_r;
    assign length_q[c] = length_r;
    assign handle_q[c] = handle_r;
    assign covered_q[c] = covered_r;
    assign remainder_q[c] = remainder_r;
    assign kept_plus_q[c] = kept_plus_r;
    assign next_q[c] = next_r;
    assign next_at_tail_q[c] = next_at_tail_r;
  end

endmodule
