// Completion ingress

module ors_completion
  import ors_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                core_ready,

  // completion pins
  input  logic                cpl_valid,
  output logic                cpl_ready,
  input  logic [TAG_W-1:0]    cpl_tag,
  input  logic [DOMAIN_W-1:0] cpl_domain,
  input  logic [HANDLE_W-1:0] cpl_handle,
  input  logic [LENGTH_W-1:0] cpl_length,

  // done bit of the tag, returned one cycle after the lookup
  output logic                ts_lookup_valid,
  output logic [TAG_W-1:0]    ts_lookup_tag,
  input  logic                ts_lookup_done,

  // set done, in the same cycle as the descriptor write
  output logic                ts_complete_valid,
  input  logic                ts_complete_ready,
  output logic [TAG_W-1:0]    ts_complete_tag,
  output logic [DOMAIN_W-1:0] ts_complete_domain,

  output logic                desc_write_valid,
  input  logic                desc_write_ready,
  output desc_request_t       desc_write,

  output logic [15:0]         drop_count
);

  localparam int BUFFER_DEPTH = 2;

  typedef struct packed {
    logic [TAG_W-1:0]    tag;
    logic [DOMAIN_W-1:0] domain;
    descriptor_t         descriptor;
  } entry_t;

  // register the pins
  logic   port_valid;
  logic   ready_seen;
  entry_t port_entry;
  logic   accepted;

  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid <= 1'b0;
      ready_seen <= 1'b0;
    end else begin
      port_valid <= cpl_valid;
      ready_seen <= cpl_ready;
    end
  end

  always_ff @(posedge clk) begin
    port_entry.tag               <= cpl_tag;
    port_entry.domain            <= cpl_domain;
    port_entry.descriptor.handle <= cpl_handle;
    port_entry.descriptor.length <= cpl_length;
  end

  // a transfer at the pins shows here one cycle later
  assign accepted = port_valid && ready_seen;

  // lookup stage
  logic   lookup_valid;
  logic   lookup_first;
  entry_t lookup_entry;
  logic   done;
  logic   drop;
  logic   fire;
  logic   resolve;

  // A done tag is dropped in its first cycle here, so a completion that
  // waits for ready has done at 0.
  assign done    = lookup_first && ts_lookup_done;
  assign drop    = lookup_valid && done;
  assign fire    = lookup_valid && !done && ts_complete_ready && desc_write_ready;
  assign resolve = drop || fire;

  assign ts_complete_valid  = lookup_valid && !done && desc_write_ready;
  assign ts_complete_tag    = lookup_entry.tag;
  assign ts_complete_domain = lookup_entry.domain;

  always_comb begin
    desc_write_valid      = lookup_valid && !done && ts_complete_ready;
    desc_write.write      = 1'b1;
    desc_write.tag        = lookup_entry.tag;
    desc_write.ctx        = '0;
    desc_write.descriptor = lookup_entry.descriptor;
  end

  // buffer for back-pressure, the port entry goes straight on when it is empty
  entry_t     buffer [BUFFER_DEPTH];
  logic [1:0] buffer_count;
  entry_t     candidate;
  logic       candidate_valid;
  logic       lookup;
  logic       pop;
  logic       push;

  assign candidate       = buffer_count != 2'd0 ? buffer[0] : port_entry;
  assign candidate_valid = buffer_count != 2'd0 || accepted;

  // A completion is looked up only when the one ahead of it resolves in
  // the same cycle, so its done bit includes that completion's set.
  assign lookup = candidate_valid && (!lookup_valid || resolve);
  assign pop    = lookup && buffer_count != 2'd0;
  assign push   = accepted && (buffer_count != 2'd0 || !lookup);

  assign ts_lookup_valid = lookup;
  assign ts_lookup_tag   = candidate.tag;

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_valid <= 1'b0;
      lookup_first <= 1'b0;
    end else begin
      lookup_valid <= lookup || (lookup_valid && !resolve);
      lookup_first <= lookup;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup) begin
      lookup_entry <= candidate;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < BUFFER_DEPTH; i++) begin
      if (pop) begin
        if (push && 2'(i + 1) == buffer_count) begin
          buffer[i] <= port_entry;
        end else if (i + 1 < BUFFER_DEPTH) begin
          buffer[i] <= buffer[i + 1];
        end
      end else if (push && 2'(i) == buffer_count) begin
        buffer[i] <= port_entry;
      end
    end
  end

  logic [1:0] count_next;

  assign count_next = buffer_count + 2'(push) - 2'(pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_count <= '0;
    end else begin
      buffer_count <= count_next;
    end
  end

  // Ready assumes a transfer in this cycle whenever ready is high, so that
  // the buffer always has room for what the pins may still send.
  always_ff @(posedge clk) begin
    if (reset) begin
      cpl_ready <= 1'b0;
    end else begin
      cpl_ready <= core_ready && 3'(count_next) + 3'(cpl_ready) + 3'd1 <= 3'(BUFFER_DEPTH);
    end
  end

  // count duplicates, saturating
  always_ff @(posedge clk) begin
    if (reset) begin
      drop_count <= '0;
    end else if (drop && drop_count != 16'hFFFF) begin
      drop_count <= drop_count + 16'd1;
    end
  end

endmodule
