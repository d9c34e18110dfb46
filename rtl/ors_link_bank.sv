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

  localparam int DEPTH = BANK_QUEUE_DEPTH;

  // queued read, already answered when forwarded
  typedef struct packed {
    logic [6:0]       word;
    logic [1:0]       lane;
    logic [CTX_W-1:0] ctx;
    logic             forward;
    logic [TAG_W-1:0] next;
  } read_entry_t;

  function automatic logic [DEPTH-1:0] step(input logic [DEPTH-1:0] pointer);
    return {pointer[DEPTH-2:0], pointer[DEPTH-1]};
  endfunction

  // Queues are rings with one-hot pointers, so that a pop moves a pointer
  // and no entry.
  link_write_t [DEPTH-1:0] write_queue;
  logic [DEPTH-1:0]        write_held;
  logic [DEPTH-1:0]        write_head;
  logic [DEPTH-1:0]        write_tail;
  read_entry_t [DEPTH-1:0] read_queue;
  logic [DEPTH-1:0]        read_held;
  logic [DEPTH-1:0]        read_head;
  logic [DEPTH-1:0]        read_tail;

  // oldest entries
  link_write_t oldest_write;
  read_entry_t oldest_read;
  logic        write_any;
  logic        read_any;

  always_comb begin
    oldest_write = '0;
    oldest_read  = '0;
    for (int i = 0; i < DEPTH; i++) begin
      oldest_write = oldest_write | (write_queue[i] & {$bits(link_write_t){write_head[i]}});
      oldest_read  = oldest_read | (read_queue[i] & {$bits(read_entry_t){read_head[i]}});
    end
  end

  assign write_any   = |write_held;
  assign read_any    = |read_held;
  assign write_ready = !(&write_held);
  assign read_ready  = !(&read_held);

  // Answer a new read from the newest queued write of its tag. Each write
  // entry keeps the set of entries written after it.
  read_entry_t      read_entry;
  logic [DEPTH-1:0] write_later [DEPTH];
  logic [DEPTH-1:0] write_match;
  logic [DEPTH-1:0] newest;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      write_match[i] = write_held[i] && write_queue[i].tag == read.tag;
    end
    for (int i = 0; i < DEPTH; i++) begin
      newest[i] = write_match[i] && (write_match & write_later[i]) == '0;
    end
    read_entry.word    = read.tag[10:4];
    read_entry.lane    = read.tag[3:2];
    read_entry.ctx     = read.ctx;
    read_entry.forward = read_forward || newest != '0;
    read_entry.next    = read_forward_next;
    if (!read_forward) begin
      read_entry.next = '0;
      for (int i = 0; i < DEPTH; i++) begin
        read_entry.next = read_entry.next | (write_queue[i].next & {TAG_W{newest[i]}});
      end
    end
  end

  // A write waits while an older read of its tag is queued and not
  // answered, so that it cannot overtake that read.
  logic write_blocked;

  always_comb begin
    write_blocked = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_held[i] && !read_queue[i].forward
          && {read_queue[i].word, read_queue[i].lane} == oldest_write.tag[10:2]) begin
        write_blocked = 1'b1;
      end
    end
  end

  // A read and a write of one word never go in the same cycle. The read
  // goes first, unless the write already waited a cycle for this reason.
  logic write_push;
  logic write_pop;
  logic read_push;
  logic read_pop;
  logic conflict;
  logic write_waited;

  assign conflict   = read_any && write_any && !oldest_read.forward
                      && oldest_read.word == oldest_write.tag[10:4];
  assign write_push = write_valid && write_ready;
  assign write_pop  = write_any && !write_blocked && !(conflict && !write_waited);
  assign read_push  = read_valid && read_ready;
  assign read_pop   = read_any && !(conflict && write_pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_waited <= 1'b0;
    end else begin
      write_waited <= write_any && !write_pop;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (write_push && write_tail[i]) begin
        write_queue[i] <= write;
        write_later[i] <= '0;
      end else if (write_push) begin
        write_later[i] <= write_later[i] | write_tail;
      end
      if (read_push && read_tail[i]) begin
        read_queue[i] <= read_entry;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_held <= '0;
      write_head <= DEPTH'(1);
      write_tail <= DEPTH'(1);
      read_held  <= '0;
      read_head  <= DEPTH'(1);
      read_tail  <= DEPTH'(1);
    end else begin
      write_held <= (write_held & ~(write_pop ? write_head : '0)) | (write_push ? write_tail : '0);
      read_held  <= (read_held & ~(read_pop ? read_head : '0)) | (read_push ? read_tail : '0);
      if (write_pop) begin
        write_head <= step(write_head);
      end
      if (write_push) begin
        write_tail <= step(write_tail);
      end
      if (read_pop) begin
        read_head <= step(read_head);
      end
      if (read_push) begin
        read_tail <= step(read_tail);
      end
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
      if (oldest_write.tag[3:2] == 2'(lane)) begin
        write_data[lane * 16 +: TAG_W] = oldest_write.next;
        write_mask[lane * 16 +: TAG_W] = '1;
      end
    end
  end

  ors_sram_link memory (
    .clk           (clk),
    .read_enable   (read_pop && !oldest_read.forward),
    .read_address  (oldest_read.word),
    .read_data     (read_data),
    .write_enable  (write_pop),
    .write_address (oldest_write.tag[10:4]),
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
    stage_context    <= oldest_read.ctx;
    stage_lane       <= oldest_read.lane;
    stage_forward    <= oldest_read.forward;
    stage_next       <= oldest_read.next;
    response_context <= stage_context;
    response_lane    <= stage_lane;
    response_forward <= stage_forward;
    response_next    <= stage_next;
  end

  assign response.ctx  = response_context;
  assign response.next = response_forward ? response_next : lane_data[response_lane];

endmodule
