// Descriptor crossbar

module ors_desc_xbar
  import ors_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset,

  // completion writes, to bank tag[2:0]
  input  logic                                desc_write_valid,
  output logic                                desc_write_ready,
  input  desc_request_t                       desc_write,

  // context reads, one port per bank
  input  logic [DESC_BANKS-1:0]               desc_read_valid,
  output logic [DESC_BANKS-1:0]               desc_read_ready,
  input  desc_request_t [DESC_BANKS-1:0]      desc_read,

  output logic [DESC_BANKS-1:0]               desc_response_valid,
  output desc_response_t [DESC_BANKS-1:0]     desc_response,

  // banks
  output logic [DESC_BANKS-1:0]               bank_request_valid,
  input  logic [DESC_BANKS-1:0]               bank_request_ready,
  output desc_request_t [DESC_BANKS-1:0]      bank_request,

  input  logic [DESC_BANKS-1:0]               bank_response_valid,
  input  desc_response_t [DESC_BANKS-1:0]     bank_response
);

  logic [2:0] write_bank;

  assign write_bank = desc_write.tag[2:0];

  // Each bank alternates between the completion stream and its context
  // port when both have a request.
  logic [DESC_BANKS-1:0] prefer_write;
  logic [DESC_BANKS-1:0] write_here;
  logic [DESC_BANKS-1:0] write_wins;

  always_comb begin
    for (int b = 0; b < DESC_BANKS; b++) begin
      write_here[b]         = write_bank == 3'(b);
      write_wins[b]         = desc_write_valid && write_here[b] && (!desc_read_valid[b] || prefer_write[b]);
      bank_request_valid[b] = desc_read_valid[b] || (desc_write_valid && write_here[b]);
      bank_request[b]       = write_wins[b] ? desc_write : desc_read[b];
      desc_read_ready[b]    = bank_request_ready[b] && !(desc_write_valid && write_here[b] && prefer_write[b]);
    end
  end

  assign desc_write_ready = bank_request_ready[write_bank] && (!desc_read_valid[write_bank] || prefer_write[write_bank]);

  // give the other source priority after each transfer
  always_ff @(posedge clk) begin
    for (int b = 0; b < DESC_BANKS; b++) begin
      if (reset) begin
        prefer_write[b] <= 1'b0;
      end else if (bank_request_valid[b] && bank_request_ready[b]) begin
        prefer_write[b] <= !write_wins[b];
      end
    end
  end

  // responses stay on their bank's port
  assign desc_response_valid = bank_response_valid;
  assign desc_response       = bank_response;

endmodule
