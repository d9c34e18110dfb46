// Pending leaf sets

module ors_finder_pending
  import ors_pkg::*;
#(
  parameter int ENTRIES = 16,
  parameter int TICK    = 12,
  parameter int USED_W  = $clog2(ENTRIES + 1)
)
(
  input  logic                     clk,
  input  logic                     reset,

  // domains that become available
  input  logic [1:0]               set_valid,
  input  logic [1:0][DOMAIN_W-1:0] set_domain,

  // domain chosen by a pick
  input  logic                     clear_valid,
  input  logic [DOMAIN_W-1:0]      clear_domain,

  // overlay of the word whose read returns this cycle
  input  logic [5:0]               overlay_word,
  output logic [63:0]              overlay,

  input  logic                     drain,
  output logic [USED_W-1:0]        used,

  // leaf write port
  output logic                     write_enable,
  output logic [5:0]               write_address,
  output logic [63:0]              write_data,
  output logic [63:0]              write_mask,

  // port whose word may be written next cycle
  output logic                     block_valid,
  output logic [PORT_W-1:0]        block_port
);

  localparam int TICK_W = $clog2(TICK);

  typedef logic [ENTRIES-1:0] entry_set_t;
  typedef logic [63:0]        leaf_t;

  function automatic entry_set_t first_entry(input entry_set_t request);
    entry_set_t below;
    below = request << 1;
    for (int span = 1; span < ENTRIES; span = span * 2) begin
      below = below | (below << span);
    end
    return request & ~below;
  endfunction

  // entries
  entry_set_t          valid_q;
  logic [DOMAIN_W-1:0] domain_q [ENTRIES];
  logic [1:0]          age_q    [ENTRIES];

  // A pick clears a pending set of its domain. A set never finds its own
  // domain pending, because a domain is set only while it is not available.
  entry_set_t cancel;
  logic       clear_hit;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      cancel[e] = clear_valid & valid_q[e] & (domain_q[e] == clear_domain);
    end
    clear_hit = cancel != '0;
  end

  // allocate free entries to the sets in lane order
  entry_set_t free_first;
  entry_set_t free_second;
  entry_set_t lane_entry [2];

  always_comb begin
    free_first = first_entry(~valid_q);
    free_second = first_entry(~valid_q & ~free_first);
    lane_entry[0] = set_valid[0] ? free_first : '0;
    lane_entry[1] = '0;
    if (set_valid[1]) begin
      lane_entry[1] = set_valid[0] ? free_second : free_first;
    end
  end

  // age in ticks, saturating at 3
  logic [TICK_W-1:0] tick_count_q;
  logic              tick;

  assign tick = tick_count_q == '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      tick_count_q <= '0;
    end else if (tick_count_q == TICK_W'(TICK - 1)) begin
      tick_count_q <= '0;
    end else begin
      tick_count_q <= tick_count_q + 1'b1;
    end
  end

  // update the entries
  logic       retire_valid_q;
  entry_set_t retire_select_q;
  entry_set_t written;

  assign written = retire_select_q & {ENTRIES{retire_valid_q & ~clear_valid}};

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q <= '0;
    end else begin
      valid_q <= lane_entry[0] | lane_entry[1] | (valid_q & ~cancel & ~written);
    end
    for (int e = 0; e < ENTRIES; e++) begin
      if (lane_entry[0][e]) begin
        domain_q[e] <= set_domain[0];
      end else if (lane_entry[1][e]) begin
        domain_q[e] <= set_domain[1];
      end
      if (lane_entry[0][e] || lane_entry[1][e]) begin
        age_q[e] <= '0;
      end else if (tick && age_q[e] != 2'd3) begin
        age_q[e] <= age_q[e] + 1'b1;
      end
    end
  end

  // count the entries in use
  always_comb begin
    used = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      used = used + USED_W'(valid_q[e]);
    end
  end

  // overlay the entries and sets of one word
  always_comb begin
    overlay = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (valid_q[e] && domain_q[e][11:6] == overlay_word) begin
        overlay = overlay | (leaf_t'(1) << domain_q[e][5:0]);
      end
    end
    for (int k = 0; k < 2; k++) begin
      if (set_valid[k] && set_domain[k][11:6] == overlay_word) begin
        overlay = overlay | (leaf_t'(1) << set_domain[k][5:0]);
      end
    end
  end

  // choose an aged entry, or the oldest ones when draining
  entry_set_t candidate_q;
  entry_set_t eligible;
  entry_set_t aged;
  entry_set_t older;
  entry_set_t retire_next;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      eligible[e] = valid_q[e] & ~written[e] & ~candidate_q[e];
      aged[e] = eligible[e] & (age_q[e] == 2'd3);
      older[e] = eligible[e] & (age_q[e] != 2'd0);
    end
    if (aged != '0) begin
      retire_next = first_entry(aged);
    end else if (drain && older != '0) begin
      retire_next = first_entry(older);
    end else if (drain) begin
      retire_next = first_entry(eligible);
    end else begin
      retire_next = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      candidate_q <= '0;
    end else begin
      candidate_q <= retire_next;
    end
  end

  // The chosen entry waits a cycle as a candidate, so that the port of its
  // word can be kept from reading in the write cycle. A candidate that a
  // pick clears, in that cycle or just before, is not written.
  logic [DOMAIN_W-1:0] candidate_domain;

  always_comb begin
    candidate_domain = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (candidate_q[e]) begin
        candidate_domain = candidate_domain | domain_q[e];
      end
    end
  end

  assign block_valid = candidate_q != '0;
  assign block_port = candidate_domain[11:7];

  logic [DOMAIN_W-1:0] retire_domain_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      retire_valid_q <= 1'b0;
    end else begin
      retire_valid_q <= (candidate_q & valid_q & ~cancel) != '0;
    end
    retire_select_q <= candidate_q;
    retire_domain_q <= candidate_domain;
  end

  // The clear of a pick whose set already reached the macro is written at
  // once and takes the port from a retiring set, which then stays pending.
  // No read of the picked word is issued until the clear has landed.
  logic [5:0] write_bit;

  always_comb begin
    if (clear_valid) begin
      write_enable = ~clear_hit;
      write_address = clear_domain[11:6];
      write_bit = clear_domain[5:0];
    end else begin
      write_enable = retire_valid_q;
      write_address = retire_domain_q[11:6];
      write_bit = retire_domain_q[5:0];
    end
    write_mask = leaf_t'(1) << write_bit;
    write_data = clear_valid ? '0 : write_mask;
  end

endmodule
