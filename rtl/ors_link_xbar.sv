// Link crossbar

module ors_link_xbar
  import ors_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     reset,

  // link writes from the state banks, to link bank tag[1:0]
  input  logic [STATE_BANKS-1:0]                   link_write_valid,
  output logic [STATE_BANKS-1:0]                   link_write_ready,
  input  link_write_t [STATE_BANKS-1:0]            link_write,

  // context reads, one port per link bank
  input  logic [LINK_BANKS-1:0]                    link_read_valid,
  output logic [LINK_BANKS-1:0]                    link_read_ready,
  input  link_read_t [LINK_BANKS-1:0]              link_read,

  output logic [LINK_BANKS-1:0]                    link_response_valid,
  output link_response_t [LINK_BANKS-1:0]          link_response,

  // link banks
  output logic [LINK_BANKS-1:0]                    bank_write_valid,
  input  logic [LINK_BANKS-1:0]                    bank_write_ready,
  output link_write_t [LINK_BANKS-1:0]             bank_write,

  output logic [LINK_BANKS-1:0]                    bank_read_valid,
  input  logic [LINK_BANKS-1:0]                    bank_read_ready,
  output link_read_t [LINK_BANKS-1:0]              bank_read,
  output logic [LINK_BANKS-1:0]                    bank_read_forward,
  output logic [LINK_BANKS-1:0][TAG_W-1:0]         bank_read_forward_next,

  input  logic [LINK_BANKS-1:0]                    bank_response_valid,
  input  link_response_t [LINK_BANKS-1:0]          bank_response
);

  // One register per state bank takes its write, so that the state bank
  // sees a ready that comes straight from a flip-flop. The ready must stay
  // high until a write is taken, because a state bank that saw it high
  // writes its new tail in the cycle it presents the next link write.
  logic [STATE_BANKS-1:0]        held;
  link_write_t [STATE_BANKS-1:0] held_write;
  logic [STATE_BANKS-1:0]        taken;

  assign link_write_ready = ~held;

  // round-robin choice of a held write for each link bank, searching the
  // sources above the last winner first
  logic [STATE_BANKS-1:0] last [LINK_BANKS];
  logic [STATE_BANKS-1:0] grant [LINK_BANKS];

  always_comb begin
    taken = '0;
    for (int l = 0; l < LINK_BANKS; l++) begin
      logic [STATE_BANKS-1:0] requests;
      logic [STATE_BANKS-1:0] above;
      logic [STATE_BANKS-1:0] first_above;
      logic [STATE_BANKS-1:0] first_any;
      logic                   seen_above;
      logic                   seen_any;
      for (int i = 0; i < STATE_BANKS; i++) begin
        requests[i] = held[i] && held_write[i].tag[1:0] == 2'(l);
      end
      above       = requests & ~((last[l] << 1) - 1'b1) & ~last[l];
      seen_above  = 1'b0;
      seen_any    = 1'b0;
      for (int i = 0; i < STATE_BANKS; i++) begin
        first_above[i] = above[i] && !seen_above;
        first_any[i]   = requests[i] && !seen_any;
        seen_above     = seen_above || above[i];
        seen_any       = seen_any || requests[i];
      end
      grant[l]            = seen_above ? first_above : first_any;
      bank_write_valid[l] = seen_any;
      bank_write[l]       = '0;
      for (int i = 0; i < STATE_BANKS; i++) begin
        bank_write[l] = bank_write[l] | ({$bits(link_write_t){grant[l][i]}} & held_write[i]);
      end
      if (bank_write_ready[l]) begin
        taken = taken | grant[l];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LINK_BANKS; l++) begin
      if (reset) begin
        last[l] <= '0;
      end else if (bank_write_valid[l] && bank_write_ready[l]) begin
        last[l] <= grant[l];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      held <= '0;
    end else begin
      held <= (held & ~taken) | (link_write_valid & ~held);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < STATE_BANKS; i++) begin
      if (!held[i]) begin
        held_write[i] <= link_write[i];
      end
    end
  end

  // context reads
  // A read waits here only while its link bank is full. No later write of
  // its tag can arrive meanwhile, because a head leaves, and its tag can be
  // enqueued again, only after the link answer of its step has returned.
  logic [LINK_BANKS-1:0]      port_valid;
  link_read_t [LINK_BANKS-1:0] port_read;

  for (genvar l = 0; l < LINK_BANKS; l++) begin : g_port
    ors_xbar_fifo #(
      .WIDTH ($bits(link_read_t))
    ) u_port_buffer (
      .clk       (clk),
      .reset     (reset),
      .in_valid  (link_read_valid[l]),
      .in_ready  (link_read_ready[l]),
      .in_data   (link_read[l]),
      .out_valid (port_valid[l]),
      .out_ready (bank_read_ready[l]),
      .out_data  (port_read[l])
    );
  end

  // A read of a tag whose write is still held here takes that write's next
  // tag, because the state bank has already written the new tail. At most
  // one write of a tag is held at a time, since a tag is written again
  // only after its release.
  always_comb begin
    for (int l = 0; l < LINK_BANKS; l++) begin
      bank_read_valid[l]        = port_valid[l];
      bank_read[l]              = port_read[l];
      bank_read_forward[l]      = 1'b0;
      bank_read_forward_next[l] = '0;
      for (int i = 0; i < STATE_BANKS; i++) begin
        if (held[i] && held_write[i].tag == port_read[l].tag) begin
          bank_read_forward[l]      = 1'b1;
          bank_read_forward_next[l] = bank_read_forward_next[l] | held_write[i].next;
        end
      end
    end
  end

  // responses stay on their bank's port
  assign link_response_valid = bank_response_valid;
  assign link_response       = bank_response;

endmodule
