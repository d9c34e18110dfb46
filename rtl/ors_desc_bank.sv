// Descriptor bank

module ors_desc_bank
  import ors_pkg::*;
#(
  parameter int BANK_QUEUE_DEPTH = 4
) (
  input  logic           clk,
  input  logic           reset,

  // completion writes and context reads, served in order
  input  logic           request_valid,
  output logic           request_ready,
  input  desc_request_t  request,

  output logic           response_valid,
  output desc_response_t response
);

  localparam int COUNT_W = $clog2(BANK_QUEUE_DEPTH + 1);

  // request queue, entry 0 is the oldest
  desc_request_t [BANK_QUEUE_DEPTH-1:0] queue;
  logic [COUNT_W-1:0]                   queue_count;
  logic               push;
  logic               pop;

  assign request_ready = queue_count != COUNT_W'(BANK_QUEUE_DEPTH);
  assign push          = request_valid && request_ready;
  assign pop           = queue_count != '0;

  always_ff @(posedge clk) begin
    for (int i = 0; i < BANK_QUEUE_DEPTH; i++) begin
      if (pop) begin
        if (push && COUNT_W'(i + 1) == queue_count) begin
          queue[i] <= request;
        end else if (i + 1 < BANK_QUEUE_DEPTH) begin
          queue[i] <= queue[i + 1];
        end
      end else if (push && COUNT_W'(i) == queue_count) begin
        queue[i] <= request;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + COUNT_W'(push) - COUNT_W'(pop);
    end
  end

  // memory, one access a cycle
  desc_request_t oldest;
  descriptor_t   read_data;

  assign oldest = queue[0];

  ors_sram_desc memory (
    .clk        (clk),
    .enable     (pop),
    .write      (oldest.write),
    .address    (oldest.tag[10:3]),
    .write_data (oldest.descriptor),
    .read_data  (read_data)
  );

  // track the read and return its data from the capture register
  logic             read_valid;
  logic [CTX_W-1:0] read_context;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid     <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      read_valid     <= pop && !oldest.write;
      response_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_context        <= oldest.ctx;
    response.ctx        <= read_context;
    response.descriptor <= read_data;
  end

endmodule
