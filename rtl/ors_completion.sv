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

  localparam int QUEUE_DEPTH = 3;
  localparam int COUNT_W     = 2;

  typedef struct packed {
    logic [TAG_W-1:0]    tag;
    logic [DOMAIN_W-1:0] domain;
    descriptor_t         descriptor;
  } entry_t;

  // register the pins and look the tag up at once
  logic   port_valid_q;
  entry_t port_entry_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid_q <= 1'b0;
    end else begin
      port_valid_q <= cpl_valid & cpl_ready;
    end
  end

  always_ff @(posedge clk) begin
    port_entry_q.tag               <= cpl_tag;
    port_entry_q.domain            <= cpl_domain;
    port_entry_q.descriptor.handle <= cpl_handle;
    port_entry_q.descriptor.length <= cpl_length;
  end

  assign ts_lookup_valid = port_valid_q;
  assign ts_lookup_tag   = port_entry_q.tag;

  // Looked-up completions wait here in order, in a ring that never shifts,
  // so that the late fire decision steers only the pointers. The newest
  // entry takes its done bit from the lookup port in the cycle after its
  // lookup.
  entry_t [QUEUE_DEPTH-1:0] entry_q;
  logic [QUEUE_DEPTH-1:0]   entry_done_q;
  logic [QUEUE_DEPTH-1:0]   read_q;
  logic [QUEUE_DEPTH-1:0]   write_q;
  logic [QUEUE_DEPTH-1:0]   newest_q;
  logic [COUNT_W-1:0]       count_q;
  logic                     fresh_q;
  logic                     head_fresh_q;
  entry_t                   head;
  logic                     head_done_stored;
  logic [QUEUE_DEPTH-1:0]   done_now;

  always_comb begin
    head = '0;
    head_done_stored = 1'b0;
    for (int k = 0; k < QUEUE_DEPTH; k++) begin
      if (read_q[k]) begin
        head = head | entry_q[k];
        head_done_stored = head_done_stored | entry_done_q[k];
      end
      done_now[k] = (fresh_q && newest_q[k]) ? ts_lookup_done : entry_done_q[k];
    end
  end

  // Fire the head in the cycle its done bit arrives, so that an idle
  // completion loses no cycle. The two valids therefore pass two gates from
  // ts_lookup_done and from the other side's ready.
  logic head_valid;
  logic head_done;
  logic fire;
  logic drop;
  logic pop;

  assign head_valid = count_q != '0;
  assign head_done  = head_fresh_q ? ts_lookup_done : head_done_stored;
  assign fire       = head_valid && !head_done && ts_complete_ready && desc_write_ready;
  assign drop       = head_valid && head_done;
  assign pop        = fire || drop;

  assign ts_complete_valid  = head_valid && !head_done && desc_write_ready;
  assign ts_complete_tag    = head.tag;
  assign ts_complete_domain = head.domain;

  always_comb begin
    desc_write_valid      = head_valid && !head_done && ts_complete_ready;
    desc_write.write      = 1'b1;
    desc_write.tag        = head.tag;
    desc_write.ctx        = '0;
    desc_write.descriptor = head.descriptor;
  end

  // A completion looked up before the head fires did not see its done bit,
  // so it is marked done here when its tag matches.
  logic [QUEUE_DEPTH-1:0] same_tag;
  logic [COUNT_W-1:0]     count_next;

  always_comb begin
    for (int k = 0; k < QUEUE_DEPTH; k++) begin
      same_tag[k] = entry_q[k].tag == head.tag;
    end
    count_next = count_q - COUNT_W'(pop) + COUNT_W'(port_valid_q);
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < QUEUE_DEPTH; k++) begin
      entry_done_q[k] <= done_now[k] | (fire & same_tag[k]);
      if (port_valid_q && write_q[k]) begin
        entry_q[k] <= port_entry_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_q <= QUEUE_DEPTH'(1);
      write_q <= QUEUE_DEPTH'(1);
      newest_q <= '0;
      count_q <= '0;
      fresh_q <= 1'b0;
      head_fresh_q <= 1'b0;
    end else begin
      if (pop) begin
        read_q <= {read_q[QUEUE_DEPTH-2:0], read_q[QUEUE_DEPTH-1]};
      end
      if (port_valid_q) begin
        write_q <= {write_q[QUEUE_DEPTH-2:0], write_q[QUEUE_DEPTH-1]};
        newest_q <= write_q;
      end
      count_q <= count_next;
      fresh_q <= port_valid_q;
      head_fresh_q <= port_valid_q && (count_q == '0 || (count_q == COUNT_W'(1) && pop));
    end
  end

  // Ready assumes a transfer in this cycle whenever ready is high, so that
  // the queue always has room for what the pins may still send.
  logic cpl_ready_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      cpl_ready_q <= 1'b0;
    end else begin
      cpl_ready_q <= core_ready && 3'(count_next) + 3'(cpl_ready_q) + 3'd1 <= 3'(QUEUE_DEPTH);
    end
  end

  // The register clears one edge after the reset rises, at the edge at which
  // this unit resets. Gate it with the reset so that no completion is taken
  // there.
  assign cpl_ready = cpl_ready_q && !reset;

  // count duplicates, saturating
  always_ff @(posedge clk) begin
    if (reset) begin
      drop_count <= '0;
    end else if (drop && drop_count != 16'hFFFF) begin
      drop_count <= drop_count + 16'd1;
    end
  end

endmodule
