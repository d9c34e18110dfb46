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

  logic [2:0] enqueue_bank;

  assign enqueue_bank = state_bank_of(enqueue.domain);

  // Each bank alternates between the enqueue stream and its context port
  // when both have a request.
  logic [STATE_BANKS-1:0] prefer_enqueue;
  logic [STATE_BANKS-1:0] enqueue_here;
  logic [STATE_BANKS-1:0] enqueue_wins;

  always_comb begin
    for (int b = 0; b < STATE_BANKS; b++) begin
      enqueue_here[b]       = enqueue_bank == 3'(b);
      enqueue_wins[b]       = enqueue_valid && enqueue_here[b] && (!engine_valid[b] || prefer_enqueue[b]);
      bank_request_valid[b] = engine_valid[b] || (enqueue_valid && enqueue_here[b]);
      bank_request[b]       = enqueue_wins[b] ? enqueue : engine_request[b];
      engine_ready[b]       = bank_request_ready[b] && !(enqueue_valid && enqueue_here[b] && prefer_enqueue[b]);
    end
  end

  assign enqueue_ready = bank_request_ready[enqueue_bank] && (!engine_valid[enqueue_bank] || prefer_enqueue[enqueue_bank]);

  // give the other source priority after each transfer
  always_ff @(posedge clk) begin
    for (int b = 0; b < STATE_BANKS; b++) begin
      if (reset) begin
        prefer_enqueue[b] <= 1'b0;
      end else if (bank_request_valid[b] && bank_request_ready[b]) begin
        prefer_enqueue[b] <= !enqueue_wins[b];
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
