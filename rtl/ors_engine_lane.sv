// Engine request lane

module ors_engine_lane #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             reset,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             room,

  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             pop
);

  // A ring of two registers. The free slot takes the offered entry in every
  // cycle that there is room, so a late push reaches only the pointers and
  // the count, and the crossbar's ready reaches only the read pointer.
  logic [WIDTH-1:0] slot [2];
  logic             read_slot;
  logic             write_slot;
  logic [1:0]       count;
  logic [1:0]       count_next;

  assign head_data  = slot[read_slot];
  assign count_next = count + 2'(push) - 2'(pop);

  // track occupancy
  always_ff @(posedge clk) begin
    if (reset) begin
      read_slot  <= 1'b0;
      write_slot <= 1'b0;
      count      <= '0;
      head_valid <= 1'b0;
      room       <= 1'b1;
    end else begin
      read_slot  <= read_slot ^ pop;
      write_slot <= write_slot ^ push;
      count      <= count_next;
      head_valid <= count_next != '0;
      room       <= count_next != 2'd2;
    end
  end

  // write the free slot
  always_ff @(posedge clk) begin
    if (room) begin
      slot[write_slot] <= push_data;
    end
  end

endmodule
