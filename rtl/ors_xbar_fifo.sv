// Crossbar source buffer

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

  // Two entries behind a registered ready keep one transfer a cycle
  // flowing, and the bank side only ever sees the head register.
  logic             head_valid;
  logic             tail_valid;
  logic [WIDTH-1:0] head_data;
  logic [WIDTH-1:0] tail_data;
  logic             push;
  logic             pop;

  assign push      = in_valid && in_ready;
  assign pop       = head_valid && out_ready;
  assign out_valid = head_valid;
  assign out_data  = head_data;

  // track occupancy
  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
      in_ready   <= 1'b1;
    end else begin
      head_valid <= tail_valid || (head_valid && !pop) || push;
      tail_valid <= (tail_valid && !pop) || (push && head_valid && !pop);
      in_ready   <= !(tail_valid && !pop) && !(push && head_valid && !pop);
    end
  end

  // move data up
  always_ff @(posedge clk) begin
    if (!head_valid || pop) begin
      head_data <= tail_valid ? tail_data : in_data;
    end
    if (push && head_valid && !pop) begin
      tail_data <= in_data;
    end
  end

endmodule
