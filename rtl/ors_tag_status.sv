// Tag status

module ors_tag_status
  import ors_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           test_enable,

  // enqueue
  input  logic                           ts_clear_valid,
  input  logic [TAG_W-1:0]               ts_clear_tag,

  // completion
  input  logic                           ts_lookup_valid,
  input  logic [TAG_W-1:0]               ts_lookup_tag,
  output logic                           ts_lookup_done,
  input  logic                           ts_complete_valid,
  output logic                           ts_complete_ready,
  input  logic [TAG_W-1:0]               ts_complete_tag,
  input  logic [DOMAIN_W-1:0]            ts_complete_domain,

  // state banks
  input  logic [STATE_BANKS-1:0]         head_change_valid,
  output logic [STATE_BANKS-1:0]         head_change_ready,
  input  head_change_t [STATE_BANKS-1:0] head_change,

  // release engine, port k for tags whose bit 0 is k, valids not needed
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]                     ts_peek_valid,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0][TAG_W-1:0]          ts_peek_tag,
  output logic [1:0]                     ts_peek_done,

  // ready finder
  output logic [1:0]                     ready_event_valid,
  output ready_event_t [1:0]             ready_event,
  input  logic                           event_ready
);

  localparam int COLUMNS     = 16;
  localparam int COLUMN_W    = $clog2(COLUMNS);
  localparam int ROWS        = TAGS / COLUMNS;
  localparam int ROW_W       = TAG_W - COLUMN_W;
  localparam int HIGHS       = ROWS / 16;
  localparam int HISTORY     = 3;
  localparam int QUEUE_DEPTH = 8;
  localparam int COUNT_W     = 4;

  // register array writes of enqueue and completion
  logic             complete_fire;
  logic             array_reset_q;
  logic             clear_write_valid_q;
  logic [TAG_W-1:0] clear_write_tag_q;
  logic             complete_write_valid_q;
  logic [TAG_W-1:0] complete_write_tag_q;

  assign complete_fire = ts_complete_valid & ts_complete_ready;

  always_ff @(posedge clk) begin
    array_reset_q <= reset;
    if (reset) begin
      clear_write_valid_q <= 1'b0;
      complete_write_valid_q <= 1'b0;
    end else begin
      clear_write_valid_q <= ts_clear_valid;
      complete_write_valid_q <= complete_fire;
    end
    clear_write_tag_q <= ts_clear_tag;
    complete_write_tag_q <= ts_complete_tag;
  end

  // decode a tag's row in two parts and its column
  function automatic logic [ROWS/16-1:0] decode_high(input logic [ROW_W-5:0] field);
    logic [ROWS/16-1:0] result;
    for (int h = 0; h < ROWS / 16; h++) begin
      result[h] = field == (ROW_W-4)'(h);
    end
    return result;
  endfunction

  function automatic logic [15:0] decode_low(input logic [3:0] field);
    logic [15:0] result;
    for (int l = 0; l < 16; l++) begin
      result[l] = field == 4'(l);
    end
    return result;
  endfunction

  function automatic logic [COLUMNS-1:0] decode_column(input logic [COLUMN_W-1:0] field);
    logic [COLUMNS-1:0] result;
    for (int i = 0; i < COLUMNS; i++) begin
      result[i] = field == COLUMN_W'(i);
    end
    return result;
  endfunction

  // Lane 0 takes head changes of even tags and lane 1 those of odd tags, so
  // each lane reads and sets only its own half of the arrays.
  logic [1:0][STATE_BANKS-1:0] lane_select_q;
  logic [1:0]                  lane_valid_q;
  head_change_t [1:0]          lane_q;
  logic [1:0]                  lane_valid_next;
  head_change_t [1:0]          lane_next;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      lane_valid_next[k] = |(lane_select_q[k] & head_change_valid);
      lane_next[k] = '0;
      for (int b = 0; b < STATE_BANKS; b++) begin
        if (lane_select_q[k][b]) begin
          lane_next[k] = lane_next[k] | head_change[b];
        end
      end
    end
  end

  // Decode the lane tags before the register. The write column takes the
  // lane's set as well, so that it stays apart from the read column, which
  // must not carry the load of every row.
  logic [1:0]                   lane_sets_next;
  logic [1:0][HIGHS-1:0]        lane_high_q;
  logic [1:0][15:0]             lane_low_q;
  logic [1:0][COLUMNS/2-1:0]    lane_read_column_q;
  logic [COLUMNS-1:0]           lane_column_q;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      lane_sets_next[k] = lane_valid_next[k] & (lane_next[k].kind != HEAD_EMPTY);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_valid_q <= '0;
    end else begin
      lane_valid_q <= lane_valid_next;
    end
    lane_q <= lane_next;
    for (int k = 0; k < 2; k++) begin
      lane_high_q[k] <= decode_high(lane_next[k].tag[TAG_W-1:COLUMN_W+4]);
      lane_low_q[k] <= decode_low(lane_next[k].tag[COLUMN_W+3:COLUMN_W]);
      for (int i = 0; i < COLUMNS / 2; i++) begin
        lane_read_column_q[k][i] <= lane_next[k].tag[COLUMN_W-1:1] == (COLUMN_W-1)'(i);
      end
    end
    for (int i = 0; i < COLUMNS; i++) begin
      lane_column_q[i] <= lane_sets_next[i % 2] & (lane_next[i % 2].tag[COLUMN_W-1:1] == (COLUMN_W-1)'(i / 2));
    end
  end

  // Decode the rows of every write in two parts. The parts and the row and
  // column selects are kept, so that the valid of a write drives eight
  // gates and synthesis does not decode the tag again at every bit.
  logic [1:0]                       lane_sets_waiting;
  (* keep *) logic [HIGHS-1:0]      clear_high;
  (* keep *) logic [15:0]           clear_low;
  (* keep *) logic [HIGHS-1:0]      complete_high;
  (* keep *) logic [15:0]           complete_low;
  (* keep *) logic [1:0][HIGHS-1:0] lane_high;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      lane_sets_waiting[k] = lane_valid_q[k] & (lane_q[k].kind != HEAD_EMPTY);
      lane_high[k] = {HIGHS{lane_sets_waiting[k]}} & lane_high_q[k];
    end
    clear_high = {HIGHS{array_reset_q}} | ({HIGHS{clear_write_valid_q}} & decode_high(clear_write_tag_q[TAG_W-1:COLUMN_W+4]));
    clear_low = {16{array_reset_q}} | decode_low(clear_write_tag_q[COLUMN_W+3:COLUMN_W]);
    complete_high = {HIGHS{complete_write_valid_q}} & decode_high(complete_write_tag_q[TAG_W-1:COLUMN_W+4]);
    complete_low = decode_low(complete_write_tag_q[COLUMN_W+3:COLUMN_W]);
  end

  (* keep *) logic [ROWS-1:0]      clear_row;
  (* keep *) logic [COLUMNS-1:0]   clear_column;
  (* keep *) logic [ROWS-1:0]      complete_row;
  (* keep *) logic [COLUMNS-1:0]   complete_column;
  (* keep *) logic [1:0][ROWS-1:0] lane_row;
  logic [ROWS-1:0]                 row_enable;

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      clear_row[r] = clear_high[r / 16] & clear_low[r % 16];
      complete_row[r] = complete_high[r / 16] & complete_low[r % 16];
      for (int k = 0; k < 2; k++) begin
        lane_row[k][r] = lane_high[k][r / 16] & lane_low_q[k][r % 16];
      end
      row_enable[r] = clear_row[r] | complete_row[r] | lane_row[0][r] | lane_row[1][r];
    end
    clear_column = {COLUMNS{array_reset_q}} | decode_column(clear_write_tag_q[COLUMN_W-1:0]);
    complete_column = decode_column(complete_write_tag_q[COLUMN_W-1:0]);
  end

  // The arrays are stored low-active, so that the inverted output of the
  // kit's flip-flop gives done and waiting to the read ports and to one
  // AOI22 per bit with no inverter. A set wins over a clear of the same bit.
  logic [TAGS-1:0] done_all;
  logic [TAGS-1:0] waiting_all;

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    logic                          row_clock;
    (* keep *) logic [COLUMNS-1:0] keep_bit;
    logic [COLUMNS-1:0]            done_n_q;
    logic [COLUMNS-1:0]            waiting_n_q;
    logic [COLUMNS-1:0]            done_n_next;
    logic [COLUMNS-1:0]            waiting_n_next;

    ors_clock_gate u_gate (
      .clk         (clk),
      .enable      (row_enable[r]),
      .test_enable (test_enable),
      .gated_clk   (row_clock)
    );

    always_comb begin
      for (int i = 0; i < COLUMNS; i++) begin
        keep_bit[i] = ~(clear_row[r] & clear_column[i]);
        done_n_next[i] = ~((~done_n_q[i] & keep_bit[i]) | (complete_row[r] & complete_column[i]));
        waiting_n_next[i] = ~((~waiting_n_q[i] & keep_bit[i]) | (lane_row[i % 2][r] & lane_column_q[i]));
      end
    end

    always_ff @(posedge row_clock) begin
      done_n_q <= done_n_next;
      waiting_n_q <= waiting_n_next;
    end

    assign done_all[r*COLUMNS +: COLUMNS] = ~done_n_q;
    assign waiting_all[r*COLUMNS +: COLUMNS] = ~waiting_n_q;
  end

  // read ports, one of them for the newest lookup kept below
  // The peek ports and the lanes read one half of done each, by tag bit 0.
  logic [HISTORY-1:0]            history_valid_q;
  logic [HISTORY-1:0][TAG_W-1:0] history_tag_q;
  logic [HISTORY-1:0]            history_waiting_q;
  logic                          history_fresh_q;
  logic [1:0][TAGS/2-1:0]        done_half;
  logic                          lookup_stored;
  logic                          fresh_waiting_stored;
  logic [1:0]                    peek_stored;
  logic [1:0]                    lane_stored;

  always_comb begin
    for (int t = 0; t < TAGS / 2; t++) begin
      done_half[0][t] = done_all[2*t];
      done_half[1][t] = done_all[2*t+1];
    end
  end

  logic [HIGHS-1:0]   lookup_high;
  logic [15:0]        lookup_low;
  logic [COLUMNS-1:0] lookup_column;
  logic [1:0][HIGHS-1:0]     peek_high;
  logic [1:0][15:0]          peek_low;
  logic [1:0][COLUMNS/2-1:0] peek_column;

  always_comb begin
    lookup_high = decode_high(ts_lookup_tag[TAG_W-1:COLUMN_W+4]);
    lookup_low = decode_low(ts_lookup_tag[COLUMN_W+3:COLUMN_W]);
    lookup_column = decode_column(ts_lookup_tag[COLUMN_W-1:0]);
    for (int k = 0; k < 2; k++) begin
      peek_high[k] = decode_high(ts_peek_tag[k][TAG_W-1:COLUMN_W+4]);
      peek_low[k] = decode_low(ts_peek_tag[k][COLUMN_W+3:COLUMN_W]);
      for (int i = 0; i < COLUMNS / 2; i++) begin
        peek_column[k][i] = ts_peek_tag[k][COLUMN_W-1:1] == (COLUMN_W-1)'(i);
      end
    end
  end

  ors_tag_read #(.ROWS(ROWS), .COLUMNS(COLUMNS)) u_lookup_read (
    .bits          (done_all),
    .row_high      (lookup_high),
    .row_low       (lookup_low),
    .column_select (lookup_column),
    .value         (lookup_stored)
  );

  // Register the newest lookup's decoded selects beside its tag, so that the
  // waiting read starts from one-hot lines and not from a decode.
  logic [HIGHS-1:0]   waiting_high_q;
  logic [15:0]        waiting_low_q;
  logic [COLUMNS-1:0] waiting_column_q;

  always_ff @(posedge clk) begin
    if (ts_lookup_valid) begin
      waiting_high_q <= lookup_high;
      waiting_low_q <= lookup_low;
      waiting_column_q <= lookup_column;
    end
  end

  ors_tag_read #(.ROWS(ROWS), .COLUMNS(COLUMNS)) u_waiting_read (
    .bits          (waiting_all),
    .row_high      (waiting_high_q),
    .row_low       (waiting_low_q),
    .column_select (waiting_column_q),
    .value         (fresh_waiting_stored)
  );

  for (genvar k = 0; k < 2; k++) begin : g_lane_read
    ors_tag_read #(.ROWS(ROWS), .COLUMNS(COLUMNS / 2)) u_read (
      .bits          (done_half[k]),
      .row_high      (lane_high_q[k]),
      .row_low       (lane_low_q[k]),
      .column_select (lane_read_column_q[k]),
      .value         (lane_stored[k])
    );

    ors_tag_read #(.ROWS(ROWS), .COLUMNS(COLUMNS / 2)) u_peek_read (
      .bits          (done_half[k]),
      .row_high      (peek_high[k]),
      .row_low       (peek_low[k]),
      .column_select (peek_column[k]),
      .value         (peek_stored[k])
    );
  end

  // Match a tag against the writes in flight, newest first
  typedef struct packed {
    logic force_set;
    logic keep;
  } forward_t;

  function automatic forward_t forward(input logic [TAG_W-1:0] tag,
                                       input logic old_clear_valid, input logic [TAG_W-1:0] old_clear_tag,
                                       input logic old_set_valid, input logic [TAG_W-1:0] old_set_tag,
                                       input logic new_clear_valid, input logic [TAG_W-1:0] new_clear_tag,
                                       input logic new_set_valid, input logic [TAG_W-1:0] new_set_tag);
    logic     old_clear;
    logic     old_set;
    logic     new_clear;
    logic     new_set;
    forward_t result;
    old_clear = old_clear_valid && old_clear_tag == tag;
    old_set = old_set_valid && old_set_tag == tag;
    new_clear = new_clear_valid && new_clear_tag == tag;
    new_set = new_set_valid && new_set_tag == tag;
    result.force_set = new_set | (~new_clear & old_set);
    result.keep = ~new_clear & ~old_clear;
    return result;
  endfunction

  // Lookup and peek include this cycle's clear and set. The matches are
  // kept, so that the stored bit passes one gate after the read tree.
  (* keep *) forward_t       lookup_forward;
  (* keep *) forward_t [1:0] peek_forward;
  logic                      lookup_next;
  logic [1:0]                peek_next;

  always_comb begin
    lookup_forward = forward(ts_lookup_tag, clear_write_valid_q, clear_write_tag_q, complete_write_valid_q, complete_write_tag_q,
                             ts_clear_valid, ts_clear_tag, complete_fire, ts_complete_tag);
    lookup_next = lookup_forward.force_set | (lookup_forward.keep & lookup_stored);
    for (int k = 0; k < 2; k++) begin
      peek_forward[k] = forward(ts_peek_tag[k], clear_write_valid_q, clear_write_tag_q, complete_write_valid_q, complete_write_tag_q,
                                ts_clear_valid, ts_clear_tag, complete_fire, ts_complete_tag);
      peek_next[k] = peek_forward[k].force_set | (peek_forward[k].keep & peek_stored[k]);
    end
  end

  // The answers are loaded in every cycle, because each port reads its
  // answer only in the cycle after its request.
  always_ff @(posedge clk) begin
    ts_peek_done <= peek_next;
    ts_lookup_done <= lookup_next;
  end

  // Keep the waiting bit of the last lookups up to date, so that a
  // completion finds its bit here instead of reading the array. A new
  // entry reads its bit from the array in the cycle after its lookup, from
  // its registered tag. The completion unit fires a completion before its
  // queue depth of later lookups, so three entries always hold it.
  logic [HISTORY-1:0]            history_stored;
  logic [HISTORY-1:0]            history_waiting;
  forward_t [HISTORY-1:0]        history_forward;
  logic                          complete_waiting;

  function automatic forward_t forward_waiting(input logic [TAG_W-1:0] tag,
                                               input logic clear_valid, input logic [TAG_W-1:0] clear_tag,
                                               input logic [1:0] set_valid, input head_change_t [1:0] set_lane);
    forward_t result;
    result.force_set = (set_valid[0] && set_lane[0].tag == tag) || (set_valid[1] && set_lane[1].tag == tag);
    result.keep = !(clear_valid && clear_tag == tag);
    return result;
  endfunction

  always_comb begin
    history_stored = history_waiting_q;
    history_stored[0] = history_fresh_q ? fresh_waiting_stored : history_waiting_q[0];
    complete_waiting = 1'b0;
    for (int e = 0; e < HISTORY; e++) begin
      history_forward[e] = forward_waiting(history_tag_q[e], clear_write_valid_q, clear_write_tag_q, lane_sets_waiting, lane_q);
      history_waiting[e] = history_forward[e].force_set | (history_forward[e].keep & history_stored[e]);
      if (history_valid_q[e] && history_tag_q[e] == ts_complete_tag && history_waiting[e]) begin
        complete_waiting = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      history_valid_q <= '0;
      history_fresh_q <= 1'b0;
    end else begin
      if (ts_lookup_valid) begin
        history_valid_q <= {history_valid_q[HISTORY-2:0], 1'b1};
      end
      history_fresh_q <= ts_lookup_valid;
    end
    if (ts_lookup_valid) begin
      history_tag_q <= {history_tag_q[HISTORY-2:0], ts_lookup_tag};
      history_waiting_q <= {history_waiting[HISTORY-2:0], 1'b0};
    end else begin
      history_waiting_q <= history_waiting;
    end
  end

  // Events of last cycle's head changes. A completion accepted in the
  // transfer cycle is forwarded from its write register, so it counts as
  // first, and a later one finds the lane's waiting bit in the history.
  forward_t [1:0]     lane_forward;
  logic [1:0]         lane_done;
  logic [1:0]         lane_event_valid;
  ready_event_t [1:0] lane_event;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      lane_forward[k] = forward(lane_q[k].tag, clear_write_valid_q, clear_write_tag_q, complete_write_valid_q, complete_write_tag_q,
                                1'b0, '0, 1'b0, '0);
      lane_done[k] = lane_forward[k].force_set | (lane_forward[k].keep & lane_stored[k]);
      lane_event[k].domain = lane_q[k].domain;
      lane_event[k].kind = EVENT_CLEAR;
      lane_event_valid[k] = lane_valid_q[k];
      case (lane_q[k].kind)
        HEAD_ENQUEUE: begin
          lane_event[k].kind = EVENT_SET;
          lane_event_valid[k] = lane_valid_q[k] & lane_done[k];
        end
        HEAD_VISIT_END: begin
          if (lane_done[k]) begin
            lane_event[k].kind = EVENT_UNMASK;
          end
        end
        default: begin
          lane_event[k].kind = EVENT_CLEAR;
        end
      endcase
    end
  end

  // event of this cycle's completion, after the head changes
  logic         complete_event_valid;
  ready_event_t complete_event;

  assign complete_event_valid = complete_fire & complete_waiting;
  assign complete_event.kind = EVENT_SET;
  assign complete_event.domain = ts_complete_domain;

  // Event queue, oldest two at the outputs. The slot selects are kept, so
  // that the late done bits of the lanes pass a few gates before the data.
  ready_event_t [QUEUE_DEPTH-1:0] queue_q;
  logic [COUNT_W-1:0]             count_q;
  logic [1:0]                     out_valid_q;
  ready_event_t [QUEUE_DEPTH-1:0] queue_next;
  ready_event_t [QUEUE_DEPTH-1:0] queue_old;
  logic [COUNT_W-1:0]             count_next;
  logic [COUNT_W-1:0]             held;
  logic [COUNT_W-1:0]             base;
  logic [QUEUE_DEPTH-1:0]         first_at;
  logic [QUEUE_DEPTH-1:0]         below;
  (* keep *) logic [QUEUE_DEPTH-1:0] take_first;
  (* keep *) logic [QUEUE_DEPTH-1:0] take_second;
  (* keep *) logic [QUEUE_DEPTH-1:0] take_complete;
  (* keep *) logic [QUEUE_DEPTH-1:0] take_old;

  always_comb begin
    held = (count_q > COUNT_W'(2)) ? count_q - COUNT_W'(2) : '0;
    base = event_ready ? held : count_q;
    for (int k = 0; k < QUEUE_DEPTH; k++) begin
      first_at[k] = base == COUNT_W'(k);
      below[k] = base > COUNT_W'(k);
      queue_old[k] = queue_q[k];
      if (below[k] && event_ready && k + 2 < QUEUE_DEPTH) begin
        queue_old[k] = queue_q[k+2];
      end
    end
    for (int k = 0; k < QUEUE_DEPTH; k++) begin
      take_first[k] = lane_event_valid[0] & first_at[k];
      take_second[k] = lane_event_valid[1] & (lane_event_valid[0] ? (k > 0 && first_at[k-1]) : first_at[k]);
      take_complete[k] = 1'b0;
      case ({lane_event_valid[1], lane_event_valid[0]})
        2'b00: take_complete[k] = first_at[k];
        2'b11: take_complete[k] = k > 1 && first_at[k-2];
        default: take_complete[k] = k > 0 && first_at[k-1];
      endcase
      take_old[k] = ~(take_first[k] | take_second[k] | take_complete[k]);
      queue_next[k] = ({$bits(ready_event_t){take_first[k]}} & lane_event[0])
                    | ({$bits(ready_event_t){take_second[k]}} & lane_event[1])
                    | ({$bits(ready_event_t){take_complete[k]}} & complete_event)
                    | ({$bits(ready_event_t){take_old[k]}} & queue_old[k]);
    end
    count_next = base + COUNT_W'(lane_event_valid[0]) + COUNT_W'(lane_event_valid[1]) + COUNT_W'(complete_event_valid);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      count_q <= '0;
      out_valid_q <= '0;
    end else begin
      count_q <= count_next;
      out_valid_q[0] <= count_next >= COUNT_W'(1);
      out_valid_q[1] <= count_next >= COUNT_W'(2);
    end
    queue_q <= queue_next;
  end

  assign ready_event_valid = out_valid_q;
  assign ready_event = queue_q[1:0];

  // grant one waiting bank a lane for next cycle, round robin per lane
  logic [1:0][2:0]             pointer_q;
  logic [1:0][STATE_BANKS-1:0] request;
  logic [1:0][STATE_BANKS-1:0] grant;
  logic [1:0][2:0]             pointer_next;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      for (int b = 0; b < STATE_BANKS; b++) begin
        request[k][b] = head_change_valid[b] & ~head_change_ready[b] & (head_change[b].tag[0] == k[0]);
      end
      grant[k] = '0;
      pointer_next[k] = pointer_q[k];
      for (int step = STATE_BANKS - 1; step >= 0; step--) begin
        if (request[k][3'(pointer_q[k] + 3'(step))]) begin
          grant[k] = '0;
          grant[k][3'(pointer_q[k] + 3'(step))] = 1'b1;
          pointer_next[k] = 3'(pointer_q[k] + 3'(step) + 3'd1);
        end
      end
    end
  end

  // Admit new causes only while the queue can hold every event they and
  // the head changes in flight may bring, counting no pops.
  logic             admit_q;
  logic [COUNT_W:0] in_flight;
  logic [1:0]       admit_if_pop;
  logic [1:0]       admit_if_hold;
  logic             admit_next;

  always_comb begin
    in_flight = (COUNT_W+1)'(lane_valid_q[0]) + (COUNT_W+1)'(lane_valid_q[1]) + (COUNT_W+1)'(|lane_select_q[0]) + (COUNT_W+1)'(|lane_select_q[1]) + (COUNT_W+1)'(3);
    for (int c = 0; c < 2; c++) begin
      admit_if_pop[c] = (COUNT_W+1)'(held) + in_flight + (COUNT_W+1)'(c) <= (COUNT_W+1)'(QUEUE_DEPTH);
      admit_if_hold[c] = (COUNT_W+1)'(count_q) + in_flight + (COUNT_W+1)'(c) <= (COUNT_W+1)'(QUEUE_DEPTH);
    end
    admit_next = event_ready ? admit_if_pop[complete_fire] : admit_if_hold[complete_fire];
  end

  assign ts_complete_ready = admit_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      admit_q <= 1'b0;
      lane_select_q <= '0;
      head_change_ready <= '0;
      pointer_q <= '0;
    end else begin
      admit_q <= admit_next;
      if (admit_next) begin
        lane_select_q <= grant;
        head_change_ready <= grant[0] | grant[1];
        pointer_q <= pointer_next;
      end else begin
        lane_select_q <= '0;
        head_change_ready <= '0;
      end
    end
  end

endmodule
