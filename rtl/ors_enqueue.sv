// Enqueue ingress

module ors_enqueue
  import ors_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                core_ready,

  // enqueue pins
  input  logic                enq_valid,
  output logic                enq_ready,
  input  logic [DOMAIN_W-1:0] enq_domain,
  input  logic [TAG_W-1:0]    enq_tag,

  // tag status clear in the accept cycle
  output logic                ts_clear_valid,
  output logic [TAG_W-1:0]    ts_clear_tag,

  // append request to the state crossbar
  output logic                request_valid,
  input  logic                request_ready,
  output state_request_t      request
);

  localparam int BUFFER_DEPTH = 2;

  typedef struct packed {
    logic [DOMAIN_W-1:0] domain;
    logic [TAG_W-1:0]    tag;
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
      port_valid <= enq_valid;
      ready_seen <= enq_ready;
    end
  end

  always_ff @(posedge clk) begin
    port_entry.domain <= enq_domain;
    port_entry.tag    <= enq_tag;
  end

  // a transfer at the pins shows here one cycle later
  assign accepted = port_valid && ready_seen;

  assign ts_clear_valid = accepted;
  assign ts_clear_tag   = port_entry.tag;

  // buffer for back-pressure, the port entry goes straight out when it is empty
  entry_t     buffer [BUFFER_DEPTH];
  logic [1:0] buffer_count;
  entry_t     outgoing;
  logic       send;
  logic       pop;
  logic       push;

  assign outgoing      = buffer_count != 2'd0 ? buffer[0] : port_entry;
  assign request_valid = buffer_count != 2'd0 || accepted;
  assign send          = request_valid && request_ready;
  assign pop           = send && buffer_count != 2'd0;
  assign push          = accepted && (buffer_count != 2'd0 || !request_ready);

  always_comb begin
    request.op      = STATE_ENQUEUE;
    request.domain  = outgoing.domain;
    request.tag     = outgoing.tag;
    request.deficit = '0;
    request.ctx     = '0;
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
      enq_ready <= 1'b0;
    end else begin
      enq_ready <= core_ready && 3'(count_next) + 3'(enq_ready) + 3'd1 <= 3'(BUFFER_DEPTH);
    end
  end

endmodule
