// Link bank

module ors_link_bank
  import ors_pkg::*;
#(
  parameter int BANK_QUEUE_DEPTH = 4
) (
  input  logic             clk,
  input  logic             reset,

  // link writes from the state banks
  input  logic             write_valid,
  output logic             write_ready,
  input  link_write_t      write,

  // link reads from the contexts, with any newer write still in the crossbar
  input  logic             read_valid,
  output logic             read_ready,
  input  link_read_t       read,
  input  logic             read_forward,
  input  logic [TAG_W-1:0] read_forward_next,

  output logic             response_valid,
  output link_response_t   response
);

  localparam int COUNT_W = $clog2(BANK_QUEUE_DEPTH + 1);

  // queued read, already answered when forwarded
  typedef struct packed {
    logic [6:0]       word;
    logic [1:0]       lane;
    logic [CTX_W-1:0] ctx;
    logic             forward;
    logic [TAG_W-1:0] next;
  } read_entry_t;

  // queues, entry 0 is the oldest
  link_write_t        write_queue [BANK_QUEUE_DEPTH];
  logic [COUNT_W-1:0] write_count;
  read_entry_t        read_queue [BANK_QUEUE_DEPTH];
  logic [COUNT_W-1:0] read_count;

  assign write_ready = write_count != COUNT_W'(BANK_QUEUE_DEPTH);
  assign read_ready  = read_count != COUNT_W'(BANK_QUEUE_DEPTH);

  // answer a new read from the newest queued write of its tag
  read_entry_t read_entry;

  always_comb begin
    read_entry.word    = read.tag[10:4];
    read_entry.lane    = read.tag[3:2];
    read_entry.ctx     = read.ctx;
    read_entry.forward = read_forward;
    read_entry.next    = read_forward_next;
    if (!read_forward) begin
      for (int i = 0; i < BANK_QUEUE_DEPTH; i++) begin
        if (COUNT_W'(i) < write_count && write_queue[i].tag == read.tag) begin
          read_entry.forward = 1'b1;
          read_entry.next    = write_queue[i].next;
        end
      end
    end
  end

  // A write waits while a read of its word is queued and not answered,
  // which keeps a read and a write of one address out of the same cycle
  // and keeps a newer write from overtaking an older read.
  logic write_blocked;

  always_comb begin
    write_blocked = 1'b0;
    for (int i = 0; i < BANK_QUEUE_DEPTH; i++) begin
      if (COUNT_W'(i) < read_count && !read_queue[i].forward && read_queue[i].word == write_queue[0].tag[10:4]) begin
        write_blocked = 1'b1;
      end
    end
  end

  logic write_push;
  logic write_pop;
  logic read_push;
  logic read_pop;

  assign write_push = write_valid && write_ready;
  assign write_pop  = write_count != '0 && !write_blocked;
  assign read_push  = read_valid && read_ready;
  assign read_pop   = read_count != '0;

  always_ff @(posedge clk) begin
    for (int i = 0; i < BANK_QUEUE_DEPTH; i++) begin
      if (write_pop) begin
        if (write_push && COUNT_W'(i + 1) == write_count) begin
          write_queue[i] <= write;
        end else if (i + 1 < BANK_QUEUE_DEPTH) begin
          write_queue[i] <= write_queue[i + 1];
        end
      end else if (write_push && COUNT_W'(i) == write_count) begin
        write_queue[i] <= write;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < BANK_QUEUE_DEPTH; i++) begin
      if (read_pop) begin
        if (read_push && COUNT_W'(i + 1) == read_count) begin
          read_queue[i] <= read_entry;
        end else if (i + 1 < BANK_QUEUE_DEPTH) begin
          read_queue[i] <= read_queue[i + 1];
        end
      end else if (read_push && COUNT_W'(i) == read_count) begin
        read_queue[i] <= read_entry;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_count <= '0;
      read_count  <= '0;
    end else begin
      write_count <= write_count + COUNT_W'(write_push) - COUNT_W'(write_pop);
      read_count  <= read_count + COUNT_W'(read_push) - COUNT_W'(read_pop);
    end
  end

  // memory, the write goes through the mask of its 11-bit lane
  logic [63:0] write_data;
  logic [63:0] write_mask;

  // the top five bits of each lane are never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    write_data = '0;
    write_mask = '0;
    for (int lane = 0; lane < 4; lane++) begin
      if (write_queue[0].tag[3:2] == 2'(lane)) begin
        write_data[lane * 16 +: TAG_W] = write_queue[0].next;
        write_mask[lane * 16 +: TAG_W] = '1;
      end
    end
  end

  ors_sram_link memory (
    .clk           (clk),
    .read_enable   (read_pop && !read_queue[0].forward),
    .read_address  (read_queue[0].word),
    .read_data     (read_data),
    .write_enable  (write_pop),
    .write_address (write_queue[0].tag[10:4]),
    .write_data    (write_data),
    .write_mask    (write_mask)
  );

  // capture the used bits of each lane
  logic [TAG_W-1:0] lane_data [4];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_data[lane] <= read_data[lane * 16 +: TAG_W];
    end
  end

  // track the read
  logic             stage_valid;
  logic [CTX_W-1:0] stage_context;
  logic [1:0]       stage_lane;
  logic             stage_forward;
  logic [TAG_W-1:0] stage_next;
  logic [CTX_W-1:0] response_context;
  logic [1:0]       response_lane;
  logic             response_forward;
  logic [TAG_W-1:0] response_next;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid    <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      stage_valid    <= read_pop;
      response_valid <= stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_context    <= read_queue[0].ctx;
    stage_lane       <= read_queue[0].lane;
    stage_forward    <= read_queue[0].forward;
    stage_next       <= read_queue[0].next;
    response_context <= stage_context;
    response_lane    <= stage_lane;
    response_forward <= stage_forward;
    response_next    <= stage_next;
  end

  assign response.ctx  = response_context;
  assign response.next = response_forward ? response_next : lane_data[response_lane];

endmodule
