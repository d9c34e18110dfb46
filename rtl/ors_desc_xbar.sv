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

  localparam int REQUEST_W = $bits(desc_request_t);

  // completion writes
  logic                  write_head_valid;
  logic                  write_head_ready;
  desc_request_t         write_head;
  logic [DESC_BANKS-1:0] write_here;

  ors_xbar_fifo #(
    .WIDTH (REQUEST_W)
  ) u_write_buffer (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (desc_write_valid),
    .in_ready  (desc_write_ready),
    .in_data   (desc_write),
    .out_valid (write_head_valid),
    .out_ready (write_head_ready),
    .out_data  (write_head)
  );

  always_comb begin
    for (int b = 0; b < DESC_BANKS; b++) begin
      write_here[b] = write_head_valid && write_head.tag[2:0] == 3'(b);
    end
  end

  assign write_head_ready = (write_here & bank_request_ready) != '0;

  // writes held for each bank
  // The tag status sets done when the completion hands its write to this
  // buffer, and a read of the tag can only be issued after done was seen.
  // A read therefore waits while any write to its bank is held here, and a
  // write always goes first at its bank, so no read passes an older write.
  logic [DESC_BANKS-1:0][1:0] writes_held;
  logic [DESC_BANKS-1:0]      write_waits;

  always_ff @(posedge clk) begin
    for (int b = 0; b < DESC_BANKS; b++) begin
      logic added;
      logic removed;
      added   = desc_write_valid && desc_write_ready && desc_write.tag[2:0] == 3'(b);
      removed = write_here[b] && bank_request_ready[b];
      if (reset) begin
        writes_held[b] <= '0;
        write_waits[b] <= 1'b0;
      end else begin
        writes_held[b] <= writes_held[b] + 2'(added) - 2'(removed);
        write_waits[b] <= (writes_held[b] + 2'(added) - 2'(removed)) != '0;
      end
    end
  end

  // context reads
  logic [DESC_BANKS-1:0]          port_valid;
  logic [DESC_BANKS-1:0]          port_ready;
  desc_request_t [DESC_BANKS-1:0] port_request;

  for (genvar b = 0; b < DESC_BANKS; b++) begin : g_port
    ors_xbar_fifo #(
      .WIDTH (REQUEST_W)
    ) u_port_buffer (
      .clk       (clk),
      .reset     (reset),
      .in_valid  (desc_read_valid[b]),
      .in_ready  (desc_read_ready[b]),
      .in_data   (desc_read[b]),
      .out_valid (port_valid[b]),
      .out_ready (port_ready[b]),
      .out_data  (port_request[b])
    );
  end

  // bank choice, writes first
  always_comb begin
    for (int b = 0; b < DESC_BANKS; b++) begin
      bank_request_valid[b] = write_here[b] || (port_valid[b] && !write_waits[b]);
      bank_request[b]       = write_here[b] ? write_head : port_request[b];
      port_ready[b]         = bank_request_ready[b] && !write_waits[b];
    end
  end

  // responses stay on their bank's port
  assign desc_response_valid = bank_response_valid;
  assign desc_response       = bank_response;

endmodule
