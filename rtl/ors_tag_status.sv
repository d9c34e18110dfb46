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

  // release engine
  input  logic                           ts_peek_valid,
  input  logic [TAG_W-1:0]               ts_peek_tag,
  output logic                           ts_peek_done,

  // ready finder
  output logic [1:0]                     ready_event_valid,
  output ready_event_t [1:0]             ready_event,
  input  logic                           event_ready
);

  localparam int COLUMNS     = 16;
  localparam int ROWS        = TAGS / COLUMNS;
  localparam int ROW_W       = TAG_W - 4;
  localparam int QUEUE_DEPTH = 8;
  localparam int COUNT_W     = 4;

  // bit arrays, one gated row of 16 tags each
  logic [TAGS-1:0] done_all;
  logic [TAGS-1:0] waiting_all;

  // accepted causes
  logic clear_fire;
  logic complete_fire;

  assign clear_fire = ts_clear_valid;
  assign complete_fire = ts_complete_valid & ts_complete_ready;

  // head change lanes, loaded from the banks granted last cycle
  logic [1:0][STATE_BANKS-1:0] lane_select_q;
  logic [STATE_BANKS-1:0]      grant_q;
  logic [1:0]                  lane_valid;
  head_change_t [1:0]          lane;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      lane_valid[k] = |(lane_select_q[k] & head_change_valid);
      lane[k] = '0;
      for (int b = 0; b < STATE_BANKS; b++) begin
        if (lane_select_q[k][b]) begin
          lane[k] = lane[k] | head_change[b];
        end
      end
    end
  end

  // done as seen by a head change, after this cycle's clear and completion
  logic [1:0] lane_done;
  logic [1:0] lane_sets_waiting;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      lane_done[k] = (done_all[lane[k].tag] & ~(clear_fire & (ts_clear_tag == lane[k].tag))) | (complete_fire & (ts_complete_tag == lane[k].tag));
      lane_sets_waiting[k] = lane_valid[k] & (lane[k].kind != HEAD_EMPTY);
    end
  end

  // row and column decode of every write
  logic [ROWS-1:0]    clear_row;
  logic [COLUMNS-1:0] clear_column;
  logic [ROWS-1:0]    complete_row;
  logic [COLUMNS-1:0] complete_column;
  logic [ROWS-1:0]    head_row    [2];
  logic [COLUMNS-1:0] head_column [2];
  logic [ROWS-1:0]    row_enable;

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      clear_row[r] = reset | (clear_fire & (ts_clear_tag[TAG_W-1:4] == ROW_W'(r)));
      complete_row[r] = complete_fire & (ts_complete_tag[TAG_W-1:4] == ROW_W'(r));
      for (int k = 0; k < 2; k++) begin
        head_row[k][r] = lane_sets_waiting[k] & (lane[k].tag[TAG_W-1:4] == ROW_W'(r));
      end
      row_enable[r] = clear_row[r] | complete_row[r] | head_row[0][r] | head_row[1][r];
    end
    for (int i = 0; i < COLUMNS; i++) begin
      clear_column[i] = reset | (ts_clear_tag[3:0] == 4'(i));
      complete_column[i] = ts_complete_tag[3:0] == 4'(i);
      for (int k = 0; k < 2; k++) begin
        head_column[k][i] = lane[k].tag[3:0] == 4'(i);
      end
    end
  end

  // update rows on their own gated clocks
  for (genvar r = 0; r < ROWS; r++) begin : g_row
    logic               row_clock;
    logic [COLUMNS-1:0] done_q;
    logic [COLUMNS-1:0] waiting_q;
    logic [COLUMNS-1:0] done_next;
    logic [COLUMNS-1:0] waiting_next;

    ors_clock_gate u_gate (
      .clk         (clk),
      .enable      (row_enable[r]),
      .test_enable (test_enable),
      .gated_clk   (row_clock)
    );

    always_comb begin
      for (int i = 0; i < COLUMNS; i++) begin
        done_next[i] = (done_q[i] & ~(clear_row[r] & clear_column[i])) | (complete_row[r] & complete_column[i]);
        waiting_next[i] = (waiting_q[i] & ~(clear_row[r] & clear_column[i])) | (head_row[0][r] & head_column[0][i]) | (head_row[1][r] & head_column[1][i]);
      end
    end

    always_ff @(posedge row_clock) begin
      done_q <= done_next;
      waiting_q <= waiting_next;
    end

    assign done_all[r*COLUMNS +: COLUMNS] = done_q;
    assign waiting_all[r*COLUMNS +: COLUMNS] = waiting_q;
  end

  // lookup and peek results include this cycle's clear and set
  logic lookup_next;
  logic peek_next;

  always_comb begin
    lookup_next = done_all[ts_lookup_tag];
    if (clear_fire && ts_clear_tag == ts_lookup_tag) begin
      lookup_next = 1'b0;
    end
    if (complete_fire && ts_complete_tag == ts_lookup_tag) begin
      lookup_next = 1'b1;
    end
    peek_next = done_all[ts_peek_tag];
    if (clear_fire && ts_clear_tag == ts_peek_tag) begin
      peek_next = 1'b0;
    end
    if (complete_fire && ts_complete_tag == ts_peek_tag) begin
      peek_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ts_lookup_done <= 1'b0;
      ts_peek_done <= 1'b0;
    end else begin
      if (ts_lookup_valid) begin
        ts_lookup_done <= lookup_next;
      end
      if (ts_peek_valid) begin
        ts_peek_done <= peek_next;
      end
    end
  end

  // events of this cycle's completion and of last cycle's head changes
  logic         complete_event_valid;
  ready_event_t complete_event;
  logic [1:0]   pending_valid_q;
  ready_event_t [1:0] pending_q;
  logic [1:0]   pending_valid_next;
  ready_event_t [1:0] pending_next;

  always_comb begin
    complete_event_valid = complete_fire & waiting_all[ts_complete_tag] & ~(clear_fire & (ts_clear_tag == ts_complete_tag));
    complete_event.kind = EVENT_SET;
    complete_event.domain = ts_complete_domain;
    for (int k = 0; k < 2; k++) begin
      pending_next[k].domain = lane[k].domain;
      pending_next[k].kind = EVENT_CLEAR;
      pending_valid_next[k] = lane_valid[k];
      case (lane[k].kind)
        HEAD_ENQUEUE: begin
          pending_next[k].kind = EVENT_SET;
          pending_valid_next[k] = lane_valid[k] & lane_done[k];
        end
        HEAD_VISIT_END: begin
          if (lane_done[k]) begin
            pending_next[k].kind = EVENT_UNMASK;
          end
        end
        default: begin
          pending_next[k].kind = EVENT_CLEAR;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_valid_q <= '0;
    end else begin
      pending_valid_q <= pending_valid_next;
    end
    pending_q <= pending_next;
  end

  // event queue, oldest two at the outputs
  ready_event_t [QUEUE_DEPTH-1:0] queue_q;
  logic [COUNT_W-1:0]             count_q;
  logic [1:0]                     out_valid_q;
  ready_event_t [QUEUE_DEPTH-1:0] queue_next;
  logic [COUNT_W-1:0]             count_next;
  logic [COUNT_W-1:0]             pops;
  logic [COUNT_W-1:0]             base;
  logic [COUNT_W-1:0]             second_slot;
  logic [COUNT_W-1:0]             third_slot;

  always_comb begin
    pops = '0;
    if (event_ready) begin
      pops = (count_q >= COUNT_W'(2)) ? COUNT_W'(2) : count_q;
    end
    base = count_q - pops;
    second_slot = base + COUNT_W'(pending_valid_q[0]);
    third_slot = second_slot + COUNT_W'(pending_valid_q[1]);
    for (int k = 0; k < QUEUE_DEPTH; k++) begin
      queue_next[k] = queue_q[k];
      if (COUNT_W'(k) < base) begin
        if (k + 2 < QUEUE_DEPTH && pops == COUNT_W'(2)) begin
          queue_next[k] = queue_q[k+2];
        end else if (k + 1 < QUEUE_DEPTH && pops == COUNT_W'(1)) begin
          queue_next[k] = queue_q[k+1];
        end
      end else if (pending_valid_q[0] && COUNT_W'(k) == base) begin
        queue_next[k] = pending_q[0];
      end else if (pending_valid_q[1] && COUNT_W'(k) == second_slot) begin
        queue_next[k] = pending_q[1];
      end else if (complete_event_valid && COUNT_W'(k) == third_slot) begin
        queue_next[k] = complete_event;
      end
    end
    count_next = third_slot + COUNT_W'(complete_event_valid);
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

  // admit new causes only while the queue can hold their events
  logic               admit_q;
  logic [COUNT_W:0]   committed_next;
  logic               admit_next;

  always_comb begin
    committed_next = (COUNT_W+1)'(third_slot) + (COUNT_W+1)'(complete_fire) + (COUNT_W+1)'(lane_valid[0]) + (COUNT_W+1)'(lane_valid[1]);
    admit_next = committed_next + (COUNT_W+1)'(3) <= (COUNT_W+1)'(QUEUE_DEPTH);
  end

  assign ts_complete_ready = admit_q;

  // grant up to two waiting banks for next cycle, round robin
  logic [2:0]             pointer_q;
  logic [STATE_BANKS-1:0] waiting_banks;
  logic [STATE_BANKS-1:0] rotated;
  logic [STATE_BANKS-1:0] first_rotated;
  logic [STATE_BANKS-1:0] second_rotated;
  logic [STATE_BANKS-1:0] first_bank;
  logic [STATE_BANKS-1:0] second_bank;
  logic [2:0]             pointer_next;

  always_comb begin
    waiting_banks = head_change_valid & ~grant_q;
    for (int b = 0; b < STATE_BANKS; b++) begin
      rotated[b] = waiting_banks[3'(b) + pointer_q];
    end
    first_rotated = rotated & (~rotated + 1'b1);
    second_rotated = (rotated & ~first_rotated) & (~(rotated & ~first_rotated) + 1'b1);
    for (int b = 0; b < STATE_BANKS; b++) begin
      first_bank[b] = first_rotated[3'(b) - pointer_q];
      second_bank[b] = second_rotated[3'(b) - pointer_q];
    end
    pointer_next = pointer_q;
    for (int b = 0; b < STATE_BANKS; b++) begin
      if (first_bank[b] && second_bank == '0) begin
        pointer_next = 3'(b + 1);
      end
      if (second_bank[b]) begin
        pointer_next = 3'(b + 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      admit_q <= 1'b0;
      grant_q <= '0;
      lane_select_q <= '0;
      pointer_q <= '0;
    end else begin
      admit_q <= admit_next;
      if (admit_next) begin
        grant_q <= first_bank | second_bank;
        lane_select_q[0] <= first_bank;
        lane_select_q[1] <= second_bank;
        pointer_q <= pointer_next;
      end else begin
        grant_q <= '0;
        lane_select_q <= '0;
      end
    end
  end

  assign head_change_ready = grant_q;

endmodule
