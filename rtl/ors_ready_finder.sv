// Ready finder

module ors_ready_finder
  import ors_pkg::*;
(
  input  logic               clk,
  input  logic               reset,
  // the finder has no clock gate, so scan enable is not used here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic               test_enable,
  /* verilator lint_on UNUSEDSIGNAL */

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

  localparam int WORD_W     = 6;
  localparam int ENTRIES    = 12;
  localparam int USED_W     = $clog2(ENTRIES + 1);
  localparam int FREE_W     = USED_W + 2;
  localparam int DRAIN_FREE = 4;
  localparam int FIFO_DEPTH = 4;
  localparam int FIFO_W     = 3;

  typedef logic [PORTS-1:0]      port_set_t;
  typedef logic [LEAF_WORDS-1:0] word_set_t;
  typedef logic [63:0]           leaf_t;

  // index of the lowest set bit, a tree of log depth
  function automatic logic [6:0] lowest_index(input logic [127:0] request);
    logic [127:0]      present;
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

  // two or more bits set, a tree of log depth
  function automatic logic several(input leaf_t request);
    logic [63:0] present;
    logic [63:0] two;
    present = request;
    two = '0;
    for (int level = 0; level < 6; level++) begin
      for (int node = 0; node < (64 >> (level + 1)); node++) begin
        two[node] = two[2*node] | two[2*node+1] | (present[2*node] & present[2*node+1]);
        present[node] = present[2*node] | present[2*node+1];
      end
    end
    return two[0];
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

  // Accepted events are registered before any use. Both lanes move
  // together, so their order is kept. The idle path loses no cycle because
  // an idle port is made eligible from the accepted event itself.
  logic               event_ready_q;
  logic [1:0]         event_valid_q;
  ready_event_t [1:0] event_q;
  port_set_t          event_port_q [2];

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (reset) begin
        event_valid_q[k] <= 1'b0;
        event_port_q[k] <= '0;
      end else begin
        event_valid_q[k] <= ready_event_valid[k] & event_ready_q;
        event_port_q[k] <= '0;
        event_port_q[k][ready_event[k].domain[11:7]] <= ready_event_valid[k] & event_ready_q;
      end
    end
    event_q <= ready_event;
  end

  assign event_ready = event_ready_q;

  // read pipeline and admission state
  logic              pick_enable_q;
  logic              stage1_valid_q;
  logic [WORD_W-1:0] stage1_word_q;
  logic              stage2_valid_q;
  logic [WORD_W-1:0] stage2_word_q;
  logic              found;
  logic              result_valid_q;
  logic [WORD_W-1:0] result_word_q;
  logic [5:0]        result_bit_q;
  logic              more_after_q;

  // leaf changes, sets and unmasks from the events and the clear of a pick
  logic [2:0]               change_valid;
  logic [2:0][DOMAIN_W-1:0] change_domain;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      change_valid[k] = event_valid_q[k] & (event_q[k].kind != EVENT_CLEAR);
      change_domain[k] = event_q[k].domain;
    end
    change_valid[2] = result_valid_q;
    change_domain[2] = {result_word_q, result_bit_q};
  end

  // A word's ready bit is set by a set or unmask in it and cleared when the
  // read of a pick shows nothing else ready. A port is never picked while
  // its last pick is still in the read pipeline, so the bit is exact
  // whenever the port can be picked, and a pick always finds a domain.
  word_set_t word_ready_q;
  word_set_t word_ready_next;
  word_set_t set_word;
  logic      empty_q;
  port_set_t picked_port;
  port_set_t reading_port;

  always_comb begin
    for (int w = 0; w < LEAF_WORDS; w++) begin
      set_word[w] = 1'b0;
      for (int k = 0; k < 2; k++) begin
        if (event_port_q[k][w/2] && event_q[k].kind != EVENT_CLEAR && event_q[k].domain[6] == w[0]) begin
          set_word[w] = 1'b1;
        end
      end
    end
    word_ready_next = word_ready_q | set_word;
    if (empty_q) begin
      word_ready_next[result_word_q] = set_word[result_word_q];
    end
    picked_port = '0;
    picked_port[stage1_word_q[WORD_W-1:1]] = stage1_valid_q;
    reading_port = picked_port;
    if (stage2_valid_q) begin
      reading_port[stage2_word_q[WORD_W-1:1]] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      word_ready_q <= '0;
    end else begin
      word_ready_q <= word_ready_next;
    end
  end

  // Port pointers follow the chosen domain. A port reads its pointer's
  // word while that word may hold a ready domain at or after the pointer,
  // and the other word otherwise, which keeps the order over all 128.
  // A pointer of 0 can only follow a pick of domain 127 or a reset, so the
  // next pick of that port starts a new round whichever word it reads.
  logic [6:0] pointer_q [PORTS];
  port_set_t  more_q;
  logic [6:0] result_pointer;
  logic       result_wraps;
  logic [6:0] pointer_next [PORTS];
  port_set_t  more_base;
  port_set_t  wrapped_next;
  port_set_t  event_ahead;

  assign result_pointer = {result_word_q[0], result_bit_q} + 1'b1;
  assign result_wraps = result_word_q[0] & (result_bit_q == 6'd63);

  // move the pointer of the picked port
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      pointer_next[p] = pointer_q[p];
      more_base[p] = more_q[p];
      wrapped_next[p] = pointer_q[p] == '0;
      if (result_valid_q && result_word_q[WORD_W-1:1] == PORT_W'(p)) begin
        pointer_next[p] = result_pointer;
        more_base[p] = more_after_q | (result_bit_q == 6'd63);
        wrapped_next[p] = result_wraps;
      end
    end
  end

  // mark ports that get a set at or after their next pointer, unless the
  // pointer has wrapped
  logic [6:0] event_pointer [2];
  logic [1:0] ahead;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      event_pointer[k] = '0;
      for (int p = 0; p < PORTS; p++) begin
        if (event_port_q[k][p]) begin
          event_pointer[k] = event_pointer[k] | pointer_q[p];
        end
      end
      if (result_valid_q && result_word_q[WORD_W-1:1] == change_domain[k][11:7]) begin
        event_pointer[k] = result_pointer;
      end
      ahead[k] = change_valid[k] & (change_domain[k][6] == event_pointer[k][6]) & (change_domain[k][5:0] >= event_pointer[k][5:0]);
    end
    for (int p = 0; p < PORTS; p++) begin
      event_ahead[p] = ((ahead[0] & event_port_q[0][p]) | (ahead[1] & event_port_q[1][p])) & ~wrapped_next[p];
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (reset) begin
        pointer_q[p] <= '0;
        more_q[p] <= 1'b1;
      end else begin
        pointer_q[p] <= pointer_next[p];
        more_q[p] <= more_base[p] | event_ahead[p];
      end
    end
  end

  // A port starts a new round, a pick below its pointer or from pointer 0,
  // only when none of its visits is still running, so that each ready
  // domain of the port has one visit a round. A visit ends with its event,
  // or with a pick that found nothing. A pick is counted here a cycle later.
  logic [4:0] in_visit_q  [PORTS];
  logic [1:0] visit_ended [PORTS];
  logic [4:0] visit_base  [PORTS];
  port_set_t  idle_next;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      visit_ended[p] = '0;
      for (int k = 0; k < 2; k++) begin
        if (event_port_q[k][p] && event_q[k].kind != EVENT_SET) begin
          visit_ended[p] = visit_ended[p] + 2'd1;
        end
      end
      if (stage2_valid_q && !found && stage2_word_q[WORD_W-1:1] == PORT_W'(p)) begin
        visit_ended[p] = visit_ended[p] + 2'd1;
      end
      visit_base[p] = in_visit_q[p] + 5'(picked_port[p]) - 5'(visit_ended[p]);
      idle_next[p] = visit_base[p] == '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (reset) begin
        in_visit_q[p] <= '0;
      end else begin
        in_visit_q[p] <= visit_base[p];
      end
    end
  end

  // Words that may be picked next cycle are registered, so that only the
  // credit mask and the search lie between port_open and pick. An accepted
  // event makes an idle port eligible at once and otherwise waits a cycle.
  // A new ready word can move a pick off a round wrap but never onto one,
  // so the wrap test may use the ready bits without this cycle's events.
  // A set at or after the pointer selects the pointer's word, and it is
  // applied last because it comes through the pointer multiplexer.
  logic              block_valid;
  logic [PORT_W-1:0] block_port;
  port_set_t         grant;
  word_set_t         event_word;
  word_set_t         word_ready_now;
  port_set_t         ready_next;
  port_set_t         prefer_next;
  port_set_t         wraps_next;
  port_set_t         prefer_now;
  port_set_t         eligible_next;
  port_set_t         open_next;
  word_set_t         eligible_word_next;
  word_set_t         eligible_word_q;

  always_comb begin
    event_word = '0;
    for (int k = 0; k < 2; k++) begin
      if (ready_event_valid[k] && event_ready_q && ready_event[k].kind != EVENT_CLEAR) begin
        event_word[ready_event[k].domain[11:6]] = 1'b1;
      end
    end
    word_ready_now = word_ready_next | event_word;
    for (int p = 0; p < PORTS; p++) begin
      ready_next[p] = word_ready_next[2*p] | word_ready_next[2*p+1];
      if (word_ready_next[{PORT_W'(p), pointer_next[p][6]}] && more_base[p]) begin
        prefer_next[p] = pointer_next[p][6];
      end else if (word_ready_next[{PORT_W'(p), ~pointer_next[p][6]}]) begin
        prefer_next[p] = ~pointer_next[p][6];
      end else begin
        prefer_next[p] = pointer_next[p][6];
      end
      if (wrapped_next[p]) begin
        wraps_next[p] = 1'b1;
      end else if (prefer_next[p] == pointer_next[p][6]) begin
        wraps_next[p] = ~more_base[p];
      end else begin
        wraps_next[p] = pointer_next[p][6];
      end
      if (word_ready_now[{PORT_W'(p), pointer_next[p][6]}] && more_base[p]) begin
        prefer_now[p] = pointer_next[p][6];
      end else if (word_ready_now[{PORT_W'(p), ~pointer_next[p][6]}]) begin
        prefer_now[p] = ~pointer_next[p][6];
      end else begin
        prefer_now[p] = pointer_next[p][6];
      end
      eligible_next[p] = (ready_next[p] & ~(wraps_next[p] & ~idle_next[p])) | ((event_word[2*p] | event_word[2*p+1]) & idle_next[p]);
      if (reading_port[p] || (block_valid && block_port == PORT_W'(p))) begin
        eligible_next[p] = 1'b0;
        open_next[p] = 1'b0;
      end else begin
        open_next[p] = 1'b1;
      end
    end
    for (int w = 0; w < LEAF_WORDS; w++) begin
      if (event_ahead[w/2]) begin
        eligible_word_next[w] = open_next[w/2] & (pointer_next[w/2][6] == w[0]);
      end else begin
        eligible_word_next[w] = eligible_next[w/2] & (prefer_now[w/2] == w[0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      eligible_word_q <= '0;
    end else begin
      eligible_word_q <= eligible_word_next;
    end
  end

  // Summary pick, round robin over open ports. One search over {all
  // requests, requests above the last grant} gives the word to read, and
  // the grant is decoded from it.
  logic [PORT_W-1:0] last_port_q;
  word_set_t         request_word;
  word_set_t         upper_word;
  logic              picked;
  // the top bit, a pick below the last grant, is not needed
  /* verilator lint_off UNUSEDSIGNAL */
  logic [6:0]        pick_search;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    for (int w = 0; w < LEAF_WORDS; w++) begin
      request_word[w] = port_open[w/2] & eligible_word_q[w] & pick_enable_q & ~picked_port[w/2];
      upper_word[w] = request_word[w] & (PORT_W'(w/2) > last_port_q);
    end
    pick_search = lowest_index({request_word, upper_word});
    picked = request_word != '0;
    read_enable = picked;
    read_address = pick_search[WORD_W-1:0];
    grant = '0;
    if (picked) begin
      grant[read_address[WORD_W-1:1]] = 1'b1;
    end
  end

  assign pick = grant;

  always_ff @(posedge clk) begin
    if (reset) begin
      last_port_q <= '1;
    end else if (picked) begin
      last_port_q <= read_address[WORD_W-1:1];
    end
  end

  // read in flight
  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_valid_q <= 1'b0;
    end else begin
      stage1_valid_q <= picked;
    end
    stage1_word_q <= read_address;
  end

  // pending leaf updates, overlaid on the word read last cycle
  logic [USED_W-1:0] used;
  logic              drain;
  leaf_t             overlay;
  logic              pending_write_enable;
  logic [WORD_W-1:0] pending_write_address;
  leaf_t             pending_write_data;
  leaf_t             pending_write_mask;

  ors_finder_pending #(
    .ENTRIES (ENTRIES)
  ) u_pending (
    .clk           (clk),
    .reset         (reset),
    .set_valid     (change_valid[1:0]),
    .set_domain    (change_domain[1:0]),
    .clear_valid   (change_valid[2]),
    .clear_domain  (change_domain[2]),
    .overlay_word  (stage1_word_q),
    .overlay       (overlay),
    .drain         (drain),
    .used          (used),
    .write_enable  (pending_write_enable),
    .write_address (pending_write_address),
    .write_data    (pending_write_data),
    .write_mask    (pending_write_mask),
    .block_valid   (block_valid),
    .block_port    (block_port)
  );

  // leaf writes, the walk first
  always_comb begin
    if (walking_q) begin
      write_enable = 1'b1;
      write_address = walk_address_q;
      write_data = '0;
      write_mask = '1;
    end else begin
      write_enable = pending_write_enable;
      write_address = pending_write_address;
      write_data = pending_write_data;
      write_mask = pending_write_mask;
    end
  end

  // register the read with its overlay and the port's pointer
  logic [6:0]        stage1_pointer;
  leaf_t             stage2_data_q;
  leaf_t             stage2_toggle_q;
  logic              stage2_limit_q;
  logic [5:0]        stage2_start_q;

  assign stage1_pointer = pointer_q[stage1_word_q[WORD_W-1:1]];

  always_ff @(posedge clk) begin
    if (reset) begin
      stage2_valid_q <= 1'b0;
    end else begin
      stage2_valid_q <= stage1_valid_q;
    end
    stage2_data_q <= read_data;
    stage2_toggle_q <= overlay;
    stage2_word_q <= stage1_word_q;
    stage2_limit_q <= stage1_pointer[6] == stage1_word_q[0];
    stage2_start_q <= stage1_pointer[5:0];
  end

  // domain choice at or after the port's pointer
  leaf_t      effective;
  leaf_t      after_pointer;
  logic [5:0] chosen_bit;
  logic       more_after;
  logic [6:0] search;

  // One search over {all ready, ready at or after the pointer} finds the
  // domain after the pointer first and wraps to the lowest otherwise.
  always_comb begin
    effective = stage2_data_q | stage2_toggle_q;
    after_pointer = stage2_limit_q ? (effective & (leaf_t'('1) << stage2_start_q)) : effective;
    search = lowest_index({effective, after_pointer});
    found = stage2_valid_q & (effective != '0);
    chosen_bit = search[5:0];
    more_after = search[6] ? several(effective) : several(after_pointer);
  end

  // the word is empty after this pick unless a set arrives meanwhile
  logic word_set_now;

  always_comb begin
    word_set_now = 1'b0;
    for (int k = 0; k < 2; k++) begin
      if (change_valid[k] && change_domain[k][11:6] == stage2_word_q) begin
        word_set_now = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid_q <= 1'b0;
      empty_q <= 1'b0;
    end else begin
      result_valid_q <= found;
      empty_q <= stage2_valid_q & ~several(effective) & ~word_set_now;
    end
    result_word_q <= stage2_word_q;
    result_bit_q <= chosen_bit;
    more_after_q <= more_after;
  end

  // visit queue, head at entry 0
  logic [DOMAIN_W-1:0] fifo_q [FIFO_DEPTH];
  logic [FIFO_W-1:0]   fifo_count_q;
  logic                push;
  logic                pop;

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

  // Room is counted for the sets of this cycle and the events accepted
  // now, and events are taken only with room for two more.
  logic [FREE_W-1:0] free_after;
  logic [FIFO_W-1:0] queued;
  logic              queue_room;

  always_comb begin
    free_after = FREE_W'(ENTRIES) - FREE_W'(used) - FREE_W'(change_valid[0]) - FREE_W'(change_valid[1]) - FREE_W'({event_ready_q, 1'b0});
    queued = fifo_count_q + FIFO_W'(stage1_valid_q) + FIFO_W'(stage2_valid_q) + FIFO_W'(pick_enable_q);
    queue_room = (queued < FIFO_W'(FIFO_DEPTH)) | (pop & (queued == FIFO_W'(FIFO_DEPTH)));
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      event_ready_q <= 1'b0;
      pick_enable_q <= 1'b0;
      drain <= 1'b0;
    end else begin
      event_ready_q <= ~walking_q & ~free_after[FREE_W-1] & (free_after >= FREE_W'(2));
      pick_enable_q <= ~walking_q & queue_room;
      drain <= free_after[FREE_W-1] | (free_after < FREE_W'(DRAIN_FREE));
    end
  end

endmodule
