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

  // take the pins
  logic   accept;
  entry_t pin_entry;

  assign accept           = enq_valid && enq_ready;
  assign pin_entry.domain = enq_domain;
  assign pin_entry.tag    = enq_tag;

  always_ff @(posedge clk) begin
    if (reset) begin
      ts_clear_valid <= 1'b0;
    end else begin
      ts_clear_valid <= accept;
    end
    ts_clear_tag <= enq_tag;
  end

  // Requests leave from the output register. The buffer behind it holds
  // what arrives while the crossbar is not ready.
  entry_t     buffer [BUFFER_DEPTH];
  logic [1:0] buffer_count;
  entry_t     outgoing_q;
  logic       load;
  logic       pop;
  logic       push;

  assign load = !request_valid || request_ready;
  assign pop  = load && buffer_count != 2'd0;
  assign push = accept && (buffer_count != 2'd0 || !load);

  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid <= 1'b0;
    end else if (load) begin
      request_valid <= buffer_count != 2'd0 || accept;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      outgoing_q <= buffer_count != 2'd0 ? buffer[0] : pin_entry;
    end
  end

  always_comb begin
    request.op      = STATE_ENQUEUE;
    request.domain  = outgoing_q.domain;
    request.tag     = outgoing_q.tag;
    request.deficit = '0;
    request.ctx     = '0;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < BUFFER_DEPTH; i++) begin
      if (pop) begin
        if (push && 2'(i + 1) == buffer_count) begin
          buffer[i] <= pin_entry;
        end else if (i + 1 < BUFFER_DEPTH) begin
          buffer[i] <= buffer[i + 1];
        end
      end else if (push && 2'(i) == buffer_count) begin
        buffer[i] <= pin_entry;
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

  // keep ready while the buffer has room for one more
  logic enq_ready_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      enq_ready_q <= 1'b0;
    end else begin
      enq_ready_q <= core_ready && count_next < 2'(BUFFER_DEPTH);
    end
  end

  // The register clears one edge after the reset rises, at the edge at which
  // this unit resets. Gate it with the reset so that no enqueue is taken there.
  assign enq_ready = enq_ready_q && !reset;

endmodule
