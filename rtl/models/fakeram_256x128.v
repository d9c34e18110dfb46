// Behavioural model of fakeram_256x128

module fakeram_256x128 (
  input              clk,
  output reg [127:0] rd_out,
  input              we_in,
  input              ce_in,
  input      [7:0]   addr_in,
  input      [127:0] wd_in
);

  reg [127:0] memory [0:255];

  // write, or read one cycle
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end else begin
        rd_out <= memory[addr_in];
      end
    end
  end

endmodule
