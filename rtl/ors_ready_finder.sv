// Ready finder

module ors_ready_finder
  import ors_pkg::*;
(
  input  logic               clk,
  input  logic               reset,
  input  logic               test_enable,

  // tag status
  input  logic [1:0]         ready_event_valid,
  input  ready_event_t [1:0] ready_event,
  output logic               event_ready,

  // credits
  input  logic [PORTS-1:0]   port_open,
  output logic [PORTS-1:0]   pick,

  // release engine
  output logic               visit_start_valid,
  input  logic               visit_start_ready,
  output visit_start_t       visit_start,

  output logic               walk_done
);

  localparam int WORD_W       = 6;
  localparam int COUNT_W      = 7;
  localparam int SLOTS        = 16;
  localparam int SLOT_W       = 5;
  localparam int HOLD_CYCLES  = 24;
  localparam int PRESSURE     = 12;
  localparam int FIFO_DEPTH   = 4;
  localparam int FIFO_W       = 3;
  localparam int LANES        = 3;

  typedef logic [PORTS-1:0]      port_set_t;
  typedef logic [LEAF_WORDS-1:0] word_set_t;
  typedef logic [SLOTS-1:0]      slot_set_t;
  typedef logic [63:0]           leaf_t;

  function automatic port_set_t first_port(input port_set_t request);
    port_set_t below;
    below = request << 1;
    for (int span = 1; span < PORTS; span = span * 2) begin
      below = below | (below << span);
    end
    return request & ~below;
  endfunction

  function automatic slot_set_t first_slot(input slot_set_t request);
    slot_set_t below;
    below = request << 1;
    for (int span = 1; span < SLOTS; span = span * 2) begin
      below = below | (below << span);
    end
    return request & ~below;
  endfunction

  // index of the highest set bit of a leaf word, a tree of log depth
  function automatic logic [5:0] highest_index(input leaf_t request);
    logic [63:0]      present;
    logic [63:0][5:0] index;
    present = request;
    index = '0;
    for (int level = 0; level < 6; level++) begin
      for (int node = 0; node < (64 >> (level + 1)); node++) begin
        if (present[2*node+1]) begin
          index[node] = index[2*node+1] | 6'(1 << level);
        end else begin
          index[node] = index[2*node];
        end
        present[node] = present[2*node] | present[2*node+1];
      end
    end
    return index[0];
  endfunction

  function automatic port_set_t ports_above(input port_set_t request);
    port_set_t result;
    result = request << 1;
    for (int span = 1; span < PORTS; span = span * 2) begin
      result = result | (result << span);
    end
    return result;
  endfunction

  // index of the lowest set bit, a tree of log depth
  function automatic logic [6:0] lowest_index(input logic [127:0] request);
    logic [127:0]    present;
    logic [127:0][6:0] index;
    present = request;
    index = '0;
    for (int level = 0; level < 7; level++) begin
      for (int node = 0; node < (128 >> (level + 1)); node++) begin
        if (present[2*node]) begin
          index[node] = index[2*node];
        end else begin
          index[node] = index[2*node+1] | 7'(1 << level);
        end
        present[node] = present[2*node] | present[2*node+1];
      end
    end
    return index[0];
  endfunction

  // leaf memory
  logic              read_enable;
  logic [WORD_W-1:0] read_address;
  leaf_t             read_data;
  logic              write_enable;
  logic [WORD_W-1:0] write_address;
  leaf_t             write_data;
  leaf_t             write_mask;

  ors_sram_leaf u_leaf (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    (write_mask)
  );

  // clearing walk of the leaf words
  logic              walking_q;
  logic [WORD_W-1:0] walk_address_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      walking_q <= 1'b1;
      walk_address_q <= '0;
      walk_done <= 1'b0;
    end else begin
      if (walking_q) begin
        walk_address_q <= walk_address_q + 1'b1;
        if (walk_address_q == '1) begin
          walking_q <= 1'b0;
        end
      end
      walk_done <= ~walking_q;
    end
  end

  // events, a clear changes nothing here because the domain was masked
  logic               event_ready_q;
  logic [LANES-1:0]   lane_valid;
  logic [WORD_W-1:0]  lane_word [LANES];
  leaf_t              lane_bit  [LANES];

  logic               result_valid_q;
  logic [WORD_W-1:0]  result_word_q;
  logic [5:0]         result_bit_q;
  logic [PORT_W-1:0]  result_port_q;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      lane_valid[k] = ready_event_valid[k] & event_ready_q & (ready_event[k].kind != EVENT_CLEAR);
      lane_word[k] = ready_event[k].domain[11:6];
      lane_bit[k] = leaf_t'(1) << ready_event[k].domain[5:0];
    end
    lane_valid[2] = result_valid_q;
    lane_word[2] = result_word_q;
    lane_bit[2] = leaf_t'(1) << result_bit_q;
  end

  assign event_ready = event_ready_q;

  // Ready count per leaf word, not counting domains in a visit. A pick is
  // taken off the count a cycle later and off the summary at once.
  logic [COUNT_W-1:0] count_q [LEAF_WORDS];
  port_set_t          port_ready_q;
  port_set_t          prefer_q;
  logic [6:0]         pointer_q [PORTS];
  port_set_t          more_q;
  word_set_t          pick_word;
  word_set_t          word_ready_next;
  port_set_t          port_ready_next;
  port_set_t          prefer_next;
  logic [COUNT_W-1:0] count_next [LEAF_WORDS];
  word_set_t          picked_word_q;
  word_set_t          at_least_one;
  word_set_t          at_least_two;

  always_comb begin
    for (int w = 0; w < LEAF_WORDS; w++) begin
      logic [1:0] increment;
      increment = 2'(lane_valid[0] & (lane_word[0] == WORD_W'(w))) + 2'(lane_valid[1] & (lane_word[1] == WORD_W'(w)));
      count_next[w] = count_q[w] + COUNT_W'(increment) - COUNT_W'(picked_word_q[w]);
      if (picked_word_q[w]) begin
        at_least_one[w] = count_q[w] >= COUNT_W'(2);
        at_least_two[w] = count_q[w] >= COUNT_W'(3);
      end else begin
        at_least_one[w] = count_q[w] != '0;
        at_least_two[w] = count_q[w] >= COUNT_W'(2);
      end
      word_ready_next[w] = (increment != '0) | (pick_word[w] ? at_least_two[w] : at_least_one[w]);
    end
    for (int p = 0; p < PORTS; p++) begin
      port_ready_next[p] = word_ready_next[2*p] | word_ready_next[2*p+1];
      if (word_ready_next[{PORT_W'(p), pointer_q[p][6]}] && more_q[p]) begin
        prefer_next[p] = pointer_q[p][6];
      end else if (word_ready_next[{PORT_W'(p), ~pointer_q[p][6]}]) begin
        prefer_next[p] = ~pointer_q[p][6];
      end else begin
        prefer_next[p] = pointer_q[p][6];
      end
    end
  end

  // A port starts a new round, a pick below its pointer, only when none of
  // its visits is still running, so that each ready domain of the port has
  // one visit a round. A visit ends with its event, or with a pick that
  // found nothing.
  logic [4:0]  in_visit_q [PORTS];
  port_set_t   port_idle;
  port_set_t   wraps;
  logic [1:0]  visit_ended [PORTS];

  // a pick of the preferred word that would start a new round
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      port_idle[p] = in_visit_q[p] == '0;
      if (prefer_q[p] == pointer_q[p][6]) begin
        wraps[p] = ~more_q[p];
      end else begin
        wraps[p] = pointer_q[p][6];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      port_ready_q <= '0;
      prefer_q <= '0;
      picked_word_q <= '0;
      for (int w = 0; w < LEAF_WORDS; w++) begin
        count_q[w] <= '0;
      end
    end else begin
      port_ready_q <= port_ready_next;
      prefer_q <= prefer_next;
      picked_word_q <= pick_word;
      for (int w = 0; w < LEAF_WORDS; w++) begin
        count_q[w] <= count_next[w];
      end
    end
  end

  // summary pick, round robin over open ports with a ready word
  logic        pick_enable_q;
  port_set_t   allowed_q;

  port_set_t   above_q;
  port_set_t   request;
  port_set_t   upper;
  port_set_t   grant;
  logic        picked;
  logic [PORT_W-1:0] pick_port;
  word_set_t   request_word;
  word_set_t   upper_word;
  // the top bit, a pick below the pointer, is not needed
  /* verilator lint_off UNUSEDSIGNAL */
  logic [6:0]  pick_search;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    request = port_open & port_ready_q & allowed_q & ~(wraps & ~port_idle);
    upper = request & above_q;
    grant = (upper != '0) ? first_port(upper) : first_port(request);
    picked = request != '0;
    for (int w = 0; w < LEAF_WORDS; w++) begin
      pick_word[w] = grant[w/2] & (prefer_q[w/2] == w[0]);
      request_word[w] = request[w/2] & (prefer_q[w/2] == w[0]);
      upper_word[w] = upper[w/2] & (prefer_q[w/2] == w[0]);
    end
    pick_search = lowest_index({request_word, upper_word});
    pick_port = pick_search[WORD_W-1:1];
    read_enable = picked;
    read_address = pick_search[WORD_W-1:0];
  end

  assign pick = grant;

  // ports above the grant start the next round
  port_set_t above_grant;

  // the ports above the first request are the ports above the whole request
  assign above_grant = (upper != '0) ? ports_above(upper) : ports_above(request);

  always_ff @(posedge clk) begin
    if (reset) begin
      above_q <= '0;
    end else if (picked) begin
      above_q <= above_grant;
    end
  end

  // read in flight
  logic              stage1_valid_q;
  logic [WORD_W-1:0] stage1_word_q;
  logic [PORT_W-1:0] stage1_port_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_valid_q <= 1'b0;
    end else begin
      stage1_valid_q <= picked;
    end
    stage1_word_q <= read_address;
    stage1_port_q <= pick_port;
  end

  // pending slots
  logic               slot_valid_q [SLOTS];
  logic [WORD_W-1:0]  slot_word_q  [SLOTS];
  logic [SLOT_W-1:0]  slot_age_q   [SLOTS];
  leaf_t              slot_mask_q  [SLOTS];
  leaf_t              slot_value_q [SLOTS];
  logic               retire_valid_q;
  slot_set_t          retire_select_q;

  // The slot mask of the word in flight is sampled in the cycle after the
  // read, so a slot written from then on is still overlaid correctly.
  leaf_t             sampled_mask;
  leaf_t             stage2_toggle_q;
  leaf_t             stage2_data_q;
  logic              stage2_valid_q;
  logic [WORD_W-1:0] stage2_word_q;
  logic [PORT_W-1:0] stage2_port_q;
  logic              stage2_limit_q;
  leaf_t             start_mask_q;
  logic              same_word_q;
  leaf_t             result_onehot_q;
  leaf_t             result_effective_q;
  logic [5:0]        result_highest_q;

  always_comb begin
    sampled_mask = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_valid_q[s] && slot_word_q[s] == stage1_word_q) begin
        sampled_mask = sampled_mask ^ slot_mask_q[s];
      end
    end
    for (int l = 0; l < LANES; l++) begin
      if (lane_valid[l] && lane_word[l] == stage1_word_q) begin
        sampled_mask = sampled_mask ^ lane_bit[l];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage2_valid_q <= 1'b0;
    end else begin
      stage2_valid_q <= stage1_valid_q;
    end
    stage2_data_q <= read_data;
    stage2_toggle_q <= sampled_mask;
    stage2_word_q <= stage1_word_q;
    stage2_port_q <= stage1_port_q;
    stage2_limit_q <= pointer_q[stage1_port_q][6] == stage1_word_q[0];
    same_word_q <= stage2_valid_q & (stage2_word_q == stage1_word_q);
    start_mask_q <= ~((leaf_t'(1) << pointer_q[stage1_port_q][5:0]) - 1'b1);
  end

  // domain choice at or after the port's pointer
  leaf_t       effective;
  leaf_t       after_pointer;
  logic        found;
  logic [5:0]  chosen_bit;

  // One search over {all ready, ready at or after the pointer} finds the
  // domain after the pointer first and wraps to the lowest otherwise.
  // the top bit, a domain below the pointer, is not needed
  /* verilator lint_off UNUSEDSIGNAL */
  logic [6:0]  search;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    effective = stage2_data_q ^ stage2_toggle_q;
    if (same_word_q && result_valid_q) begin
      effective = effective & ~result_onehot_q;
    end
    after_pointer = stage2_limit_q ? (effective & start_mask_q) : effective;
    search = lowest_index({effective, after_pointer});
    found = stage2_valid_q & (effective != '0);
    chosen_bit = search[5:0];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid_q <= 1'b0;
    end else begin
      result_valid_q <= found;
    end
    result_word_q <= stage2_word_q;
    result_bit_q <= chosen_bit;
    result_onehot_q <= leaf_t'(1) << chosen_bit;
    result_effective_q <= effective;
    result_highest_q <= highest_index(effective);
    result_port_q <= stage2_port_q;
  end

  // Port pointers follow the chosen domain. A port reads its pointer's
  // word while that word may hold a ready domain at or after the pointer,
  // and the other word otherwise, which keeps the order over all 128.
  logic      more_after;
  port_set_t event_ahead;

  always_comb begin
    more_after = (result_effective_q != '0) & (result_highest_q > result_bit_q);
    for (int p = 0; p < PORTS; p++) begin
      event_ahead[p] = 1'b0;
      for (int k = 0; k < 2; k++) begin
        if (lane_valid[k] && lane_word[k] == {PORT_W'(p), pointer_q[p][6]} && ready_event[k].domain[5:0] >= pointer_q[p][5:0]) begin
          event_ahead[p] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (reset) begin
        pointer_q[p] <= '0;
        more_q[p] <= 1'b1;
      end else if (result_valid_q && result_port_q == PORT_W'(p)) begin
        pointer_q[p] <= {result_word_q[0], result_bit_q} + 1'b1;
        more_q[p] <= more_after | (result_bit_q == 6'd63) | event_ahead[p];
      end else if (event_ahead[p]) begin
        more_q[p] <= 1'b1;
      end
    end
  end

  // ports with a visit in flight
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      visit_ended[p] = '0;
      for (int k = 0; k < 2; k++) begin
        if (ready_event_valid[k] && event_ready_q && ready_event[k].kind != EVENT_SET && ready_event[k].domain[11:7] == PORT_W'(p)) begin
          visit_ended[p] = visit_ended[p] + 2'd1;
        end
      end
      if (stage2_valid_q && !found && stage2_port_q == PORT_W'(p)) begin
        visit_ended[p] = visit_ended[p] + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (reset) begin
        in_visit_q[p] <= '0;
      end else begin
        in_visit_q[p] <= in_visit_q[p] + 5'(grant[p]) - 5'(visit_ended[p]);
      end
    end
  end

  // visit queue, head at entry 0
  logic [DOMAIN_W-1:0] fifo_q [FIFO_DEPTH];
  logic [FIFO_W-1:0]   fifo_count_q;
  logic                push;
  logic                pop;
  logic [FIFO_W-1:0]   in_flight;

  assign push = found;
  assign pop = visit_start_valid & visit_start_ready;
  assign visit_start_valid = fifo_count_q != '0;
  assign visit_start.domain = fifo_q[0];

  always_ff @(posedge clk) begin
    for (int i = 0; i < FIFO_DEPTH; i++) begin
      if (pop) begin
        if (push && FIFO_W'(i + 1) == fifo_count_q) begin
          fifo_q[i] <= {stage2_word_q, chosen_bit};
        end else if (i + 1 < FIFO_DEPTH) begin
          fifo_q[i] <= fifo_q[i + 1];
        end
      end else if (push && FIFO_W'(i) == fifo_count_q) begin
        fifo_q[i] <= {stage2_word_q, chosen_bit};
      end
    end
    if (reset) begin
      fifo_count_q <= '0;
    end else begin
      fifo_count_q <= fifo_count_q + FIFO_W'(push) - FIFO_W'(pop);
    end
  end

  // allocation of slots to the three toggle lanes
  slot_set_t lane_match [LANES];
  logic [LANES-1:0] lane_hit;
  slot_set_t free_slots;
  slot_set_t free_first;
  slot_set_t free_second;
  slot_set_t free_third;
  logic      new0;
  logic      new1;
  logic      new2;
  logic      share10;
  logic      share20;
  logic      share21;
  slot_set_t lane_slot [LANES];
  slot_set_t allocated;
  logic [WORD_W-1:0] allocated_word [SLOTS];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int s = 0; s < SLOTS; s++) begin
        lane_match[l][s] = slot_valid_q[s] & (slot_word_q[s] == lane_word[l]);
      end
      lane_hit[l] = lane_valid[l] & (lane_match[l] != '0);
    end
    for (int s = 0; s < SLOTS; s++) begin
      free_slots[s] = ~slot_valid_q[s];
    end
    free_first = first_slot(free_slots);
    free_second = first_slot(free_slots & ~free_first);
    free_third = first_slot(free_slots & ~free_first & ~free_second);

    new0 = lane_valid[0] & ~lane_hit[0];
    share10 = lane_valid[1] & ~lane_hit[1] & new0 & (lane_word[1] == lane_word[0]);
    new1 = lane_valid[1] & ~lane_hit[1] & ~share10;
    share20 = lane_valid[2] & ~lane_hit[2] & new0 & (lane_word[2] == lane_word[0]);
    share21 = lane_valid[2] & ~lane_hit[2] & new1 & (lane_word[2] == lane_word[1]) & ~share20;
    new2 = lane_valid[2] & ~lane_hit[2] & ~share20 & ~share21;

    lane_slot[0] = '0;
    lane_slot[1] = '0;
    lane_slot[2] = '0;
    if (lane_hit[0]) begin
      lane_slot[0] = lane_match[0];
    end else if (new0) begin
      lane_slot[0] = free_first;
    end
    if (lane_hit[1]) begin
      lane_slot[1] = lane_match[1];
    end else if (share10) begin
      lane_slot[1] = free_first;
    end else if (new1) begin
      lane_slot[1] = new0 ? free_second : free_first;
    end
    if (lane_hit[2]) begin
      lane_slot[2] = lane_match[2];
    end else if (share20) begin
      lane_slot[2] = free_first;
    end else if (share21) begin
      lane_slot[2] = lane_slot[1];
    end else if (new2) begin
      if (new0 && new1) begin
        lane_slot[2] = free_third;
      end else if (new0 || new1) begin
        lane_slot[2] = free_second;
      end else begin
        lane_slot[2] = free_first;
      end
    end

    allocated = '0;
    for (int s = 0; s < SLOTS; s++) begin
      allocated_word[s] = lane_word[0];
      if (new2 && lane_slot[2][s]) begin
        allocated[s] = 1'b1;
        allocated_word[s] = lane_word[2];
      end
      if (new1 && lane_slot[1][s]) begin
        allocated[s] = 1'b1;
        allocated_word[s] = lane_word[1];
      end
      if (new0 && lane_slot[0][s]) begin
        allocated[s] = 1'b1;
        allocated_word[s] = lane_word[0];
      end
    end
  end

  // slot state
  slot_set_t written;
  slot_set_t touched;
  slot_set_t zero_mask;
  slot_set_t release_slot;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      written[s] = retire_valid_q & retire_select_q[s];
      touched[s] = lane_slot[0][s] | lane_slot[1][s] | lane_slot[2][s];
      zero_mask[s] = slot_mask_q[s] == '0;
      release_slot[s] = (written[s] | zero_mask[s]) & ~touched[s];
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (reset) begin
        slot_valid_q[s] <= 1'b0;
      end else begin
        slot_valid_q[s] <= allocated[s] | (slot_valid_q[s] & ~release_slot[s]);
      end
      if (allocated[s]) begin
        slot_word_q[s] <= allocated_word[s];
      end
      if (allocated[s] | written[s]) begin
        slot_age_q[s] <= '0;
      end else if (slot_age_q[s] != SLOT_W'(HOLD_CYCLES)) begin
        slot_age_q[s] <= slot_age_q[s] + 1'b1;
      end
    end
  end

  // masks and values change only when touched, on gated clocks
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic  slot_clock;
    leaf_t toggles;
    leaf_t sets;
    leaf_t clears;
    leaf_t mask_r;
    leaf_t value_r;

    ors_clock_gate u_gate (
      .clk         (clk),
      .enable      (touched[s] | written[s] | allocated[s]),
      .test_enable (test_enable),
      .gated_clk   (slot_clock)
    );

    always_comb begin
      sets = '0;
      clears = '0;
      if (lane_slot[0][s]) begin
        sets = sets | lane_bit[0];
      end
      if (lane_slot[1][s]) begin
        sets = sets | lane_bit[1];
      end
      if (lane_slot[2][s]) begin
        clears = lane_bit[2];
      end
      toggles = sets ^ clears;
    end

    always_ff @(posedge slot_clock) begin
      if (written[s] || allocated[s]) begin
        mask_r <= toggles;
      end else begin
        mask_r <= mask_r ^ toggles;
      end
      value_r <= sets | (value_r & ~clears);
    end

    assign slot_mask_q[s] = mask_r;
    assign slot_value_q[s] = value_r;
  end

  // retire one slot a cycle, aged ones first
  logic [SLOT_W-1:0] used;
  logic              pressure;
  slot_set_t         retire_eligible;
  slot_set_t         retire_aged;
  slot_set_t         retire_next;
  port_set_t         write_block_next;

  always_comb begin
    used = '0;
    for (int s = 0; s < SLOTS; s++) begin
      used = used + SLOT_W'(slot_valid_q[s]);
    end
    pressure = (used >= SLOT_W'(PRESSURE)) | ~event_ready_q;
    for (int s = 0; s < SLOTS; s++) begin
      retire_eligible[s] = slot_valid_q[s] & ~zero_mask[s] & ~written[s];
      retire_aged[s] = retire_eligible[s] & (slot_age_q[s] == SLOT_W'(HOLD_CYCLES));
    end
    if (retire_aged != '0) begin
      retire_next = first_slot(retire_aged);
    end else if (pressure) begin
      retire_next = first_slot(retire_eligible);
    end else begin
      retire_next = '0;
    end
    write_block_next = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (retire_next[s]) begin
        write_block_next[slot_word_q[s][WORD_W-1:1]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      retire_valid_q <= 1'b0;
      retire_select_q <= '0;
    end else begin
      retire_valid_q <= retire_next != '0;
      retire_select_q <= retire_next;
    end
  end

  // leaf writes, the walk first
  always_comb begin
    write_enable = walking_q | retire_valid_q;
    write_address = walk_address_q;
    write_data = '0;
    write_mask = '1;
    if (!walking_q) begin
      write_address = '0;
      write_mask = '0;
      for (int s = 0; s < SLOTS; s++) begin
        if (retire_select_q[s]) begin
          write_address = write_address | slot_word_q[s];
          write_data = write_data | slot_value_q[s];
          write_mask = write_mask | slot_mask_q[s];
        end
      end
    end
  end

  // Room is counted before this cycle's frees. Events need room for
  // themselves and for the picks still in flight, picks for themselves.
  logic [SLOT_W:0] free_after;
  logic            pick_enable_next;

  always_comb begin
    free_after = (SLOT_W+1)'(SLOTS) - (SLOT_W+1)'(used) - (SLOT_W+1)'(lane_valid[0]) - (SLOT_W+1)'(lane_valid[1]) - (SLOT_W+1)'(lane_valid[2]);
    in_flight = fifo_count_q + FIFO_W'(stage1_valid_q) + FIFO_W'(stage2_valid_q) + FIFO_W'(pick_enable_q) - FIFO_W'(pop);
    pick_enable_next = ~walking_q & ~free_after[SLOT_W] & (free_after >= (SLOT_W+1)'(4)) & (in_flight < FIFO_W'(FIFO_DEPTH));
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      event_ready_q <= 1'b0;
      pick_enable_q <= 1'b0;
      allowed_q <= '0;
    end else begin
      event_ready_q <= ~walking_q & ~free_after[SLOT_W] & (free_after >= (SLOT_W+1)'(6));
      pick_enable_q <= pick_enable_next;
      allowed_q <= ~write_block_next & {PORTS{pick_enable_next}};
    end
  end

endmodule
