// Two-entry request buffer

module ors_xbar_fifo #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             reset,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  // A ring of two registers. The free slot takes the offered data in every
  // cycle that there is room, so a late valid reaches only the pointers and
  // a late ready only the read pointer, never the data registers.
  logic [WIDTH-1:0] slot [2];
  logic             read_slot;
  logic             write_slot;
  logic             push;
  logic             pop;

  assign push     = in_valid && in_ready;
  assign pop      = out_valid && out_ready;
  assign out_data = slot[read_slot];

  // track occupancy
  always_ff @(posedge clk) begin
    if (reset) begin
      read_slot  <= 1'b0;
      write_slot <= 1'b0;
      out_valid  <= 1'b0;
      in_ready   <= 1'b1;
    end else begin
      read_slot  <= read_slot ^ pop;
      write_slot <= write_slot ^ push;
      out_valid  <= push || (out_valid && !(pop && in_ready));
      in_ready   <= pop || (in_ready && !(push && out_valid));
    end
  end

  // write the free slot
  always_ff @(posedge clk) begin
    if (in_ready) begin
      slot[write_slot] <= in_data;
    end
  end

endmodule
