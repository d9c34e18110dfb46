// State crossbar

module ors_state_xbar
  import ors_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     reset,

  // enqueues, to the bank of their domain
  input  logic                                     enqueue_valid,
  output logic                                     enqueue_ready,
  input  state_request_t                           enqueue,

  // context requests, one port per bank
  input  logic [STATE_BANKS-1:0]                   engine_valid,
  output logic [STATE_BANKS-1:0]                   engine_ready,
  input  state_request_t [STATE_BANKS-1:0]         engine_request,

  output logic [STATE_BANKS-1:0]                   state_response_valid,
  output state_response_t [STATE_BANKS-1:0]        state_response,

  input  logic [STATE_BANKS-1:0]                   commit_decision_valid,
  input  commit_decision_t [STATE_BANKS-1:0]       commit_decision,
  input  logic [STATE_BANKS-1:0][CTX_W-1:0]        commit_context,

  // banks
  output logic [STATE_BANKS-1:0]                   bank_request_valid,
  input  logic [STATE_BANKS-1:0]                   bank_request_ready,
  output state_request_t [STATE_BANKS-1:0]         bank_request,

  input  logic [STATE_BANKS-1:0]                   bank_response_valid,
  input  state_response_t [STATE_BANKS-1:0]        bank_response,

  output logic [STATE_BANKS-1:0]                   bank_decision_valid,
  output commit_decision_t [STATE_BANKS-1:0]       bank_decision,
  output logic [STATE_BANKS-1:0][CTX_W-1:0]        bank_decision_context
);

  localparam int REQUEST_W = $bits(state_request_t);

  // Enqueues wait in a buffer of their own with the bank already decoded,
  // so that neither source's ready depends on the other source.
  typedef struct packed {
    logic [STATE_BANKS-1:0] bank;
    state_request_t         request;
  } enqueue_entry_t;

  enqueue_entry_t         enqueue_in;
  enqueue_entry_t         enqueue_head;
  logic                   enqueue_head_valid;
  logic                   enqueue_head_ready;

  assign enqueue_in.bank    = STATE_BANKS'(1) << state_bank_of(enqueue.domain);
  assign enqueue_in.request = enqueue;

  ors_xbar_fifo #(
    .WIDTH ($bits(enqueue_entry_t))
  ) u_enqueue_buffer (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (enqueue_valid),
    .in_ready  (enqueue_ready),
    .in_data   (enqueue_in),
    .out_valid (enqueue_head_valid),
    .out_ready (enqueue_head_ready),
    .out_data  (enqueue_head)
  );

  // engine ports
  // Each port keeps its requests in order, and a bank serves its queue in
  // order, so a context's requests to one bank are never reordered here.
  logic [STATE_BANKS-1:0]           port_valid;
  logic [STATE_BANKS-1:0]           port_ready;
  state_request_t [STATE_BANKS-1:0] port_request;

  for (genvar b = 0; b < STATE_BANKS; b++) begin : g_port
    ors_xbar_fifo #(
      .WIDTH (REQUEST_W)
    ) u_port_buffer (
      .clk       (clk),
      .reset     (reset),
      .in_valid  (engine_valid[b]),
      .in_ready  (engine_ready[b]),
      .in_data   (engine_request[b]),
      .out_valid (port_valid[b]),
      .out_ready (port_ready[b]),
      .out_data  (port_request[b])
    );
  end

  // Each bank takes a waiting enqueue first, because a refused enqueue
  // stalls the whole enqueue stream, while a refused context request
  // delays only its own bank. An engine request that has lost to
  // enqueues three times in a row goes next, so that a stream of enqueues
  // to one bank cannot hold its context requests back.
  logic [STATE_BANKS-1:0]      enqueue_here;
  logic [STATE_BANKS-1:0]      enqueue_wins;
  logic [STATE_BANKS-1:0][1:0] engine_losses;

  always_comb begin
    for (int b = 0; b < STATE_BANKS; b++) begin
      enqueue_here[b]       = enqueue_head_valid && enqueue_head.bank[b];
      enqueue_wins[b]       = enqueue_here[b] && (!port_valid[b] || engine_losses[b] != 2'd3);
      bank_request_valid[b] = port_valid[b] || enqueue_here[b];
      bank_request[b]       = enqueue_wins[b] ? enqueue_head.request : port_request[b];
      port_ready[b]         = bank_request_ready[b] && !enqueue_wins[b];
    end
  end

  assign enqueue_head_ready = (enqueue_wins & bank_request_ready) != '0;

  // count the transfers that an engine request lost to an enqueue
  always_ff @(posedge clk) begin
    for (int b = 0; b < STATE_BANKS; b++) begin
      if (reset) begin
        engine_losses[b] <= '0;
      end else if (port_valid[b] && bank_request_ready[b]) begin
        engine_losses[b] <= enqueue_wins[b] ? engine_losses[b] + 2'd1 : 2'd0;
      end
    end
  end

  // responses and decisions stay on their bank's port
  assign state_response_valid  = bank_response_valid;
  assign state_response        = bank_response;
  assign bank_decision_valid   = commit_decision_valid;
  assign bank_decision         = commit_decision;
  assign bank_decision_context = commit_context;

endmodule
