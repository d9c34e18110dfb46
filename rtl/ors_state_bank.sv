// Domain state bank

module ors_state_bank
  import ors_pkg::*;
#(
  parameter int BANK_QUEUE_DEPTH = 4
) (
  input  logic             clk,
  input  logic             reset,

  // requests from the state crossbar
  input  logic             request_valid,
  output logic             request_ready,
  input  state_request_t   request,

  // read data for visits and commits
  output logic             response_valid,
  output state_response_t  response,

  // outcome of a parked commit
  input  logic             decision_valid,
  input  commit_decision_t decision,
  input  logic [CTX_W-1:0] decision_context,

  // link write of an enqueue to a list that is not empty
  output logic             link_write_valid,
  input  logic             link_write_ready,
  output link_write_t      link_write,

  // head changes to the tag status
  output logic             head_change_valid,
  input  logic             head_change_ready,
  output head_change_t     head_change,

  output logic             walk_done
);

  // The queue keeps its entries for the two read stages as well.
  localparam int ENTRIES    = BANK_QUEUE_DEPTH + 2;
  localparam int COUNT_W    = $clog2(ENTRIES + 1);
  localparam int PARK_SLOTS = 2;
  localparam int SLOT_W     = $clog2(PARK_SLOTS);

  // meaningful bits of one domain's half, the spare bits are always 0
  typedef struct packed {
    logic                 nonempty;
    logic [DEFICIT_W-1:0] deficit;
    logic [TAG_W-1:0]     tail;
    logic [TAG_W-1:0]     head;
  } half_t;

  // upper holds the domain with domain[11] set
  typedef struct packed {
    half_t upper;
    half_t lower;
  } word_t;

  // Update and fix-up are the same write here.
  typedef enum logic [1:0] {
    KIND_ENQUEUE = 2'd0,
    KIND_VISIT   = 2'd1,
    KIND_COMMIT  = 2'd2,
    KIND_WRITE   = 2'd3
  } kind_e;

  // queued request, extra holds the context of a read or the deficit of a write
  typedef struct packed {
    kind_e                kind;
    logic [DOMAIN_W-1:0]  domain;
    logic [TAG_W-1:0]     tag;
    logic [DEFICIT_W-1:0] extra;
  } entry_t;

  function automatic half_t half_of(input word_t word, input logic upper);
    return upper ? word.upper : word.lower;
  endfunction

  function automatic word_t with_half(input word_t word, input logic upper, input half_t half);
    word_t result;
    result = word;
    if (upper) begin
      result.upper = half;
    end else begin
      result.lower = half;
    end
    return result;
  endfunction

  function automatic logic [ENTRIES-1:0] step(input logic [ENTRIES-1:0] pointer);
    return {pointer[ENTRIES-2:0], pointer[ENTRIES-1]};
  endfunction

  function automatic entry_t entry_at(input entry_t [ENTRIES-1:0] entries, input logic [ENTRIES-1:0] pointer);
    entry_t result;
    result = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      result = result | (entries[i] & {$bits(entry_t){pointer[i]}});
    end
    return result;
  endfunction

  // memory
  logic         memory_enable;
  logic         memory_write;
  logic [7:0]   memory_address;
  logic [127:0] memory_write_data;
  // the spare bits of both halves are never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0] memory_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  ors_sram_state memory (
    .clk        (clk),
    .enable     (memory_enable),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (memory_write_data),
    .read_data  (memory_read_data)
  );

  // An entry stays in the queue until it leaves the modify stage, so that
  // a blocked operation and the one behind it can be read again. The queue
  // is a ring with one-hot pointers.
  entry_t [ENTRIES-1:0] queue;
  logic [ENTRIES-1:0]   queue_head;
  logic [ENTRIES-1:0]   queue_tail;
  logic [COUNT_W-1:0]   queue_count;

  // read stages, each with a queue entry or a decided commit
  logic               read_valid;
  logic               read_park;
  logic [ENTRIES-1:0] read_pointer;
  word_t              read_word;
  logic               modify_valid;
  logic               modify_park;
  entry_t             modify;
  logic               modify_reads;
  logic               modify_enqueue;
  logic               modify_lower;
  logic               modify_empty;
  logic               modify_moved;

  // write stage, whose word stays as the last write after it fires
  logic       write_valid;
  logic [7:0] write_address;
  word_t      write_word;
  logic       forward;
  logic       lost;

  // head changes waiting behind the output register
  logic         spare_valid [2];
  head_change_t spare [2];

  // Park slots, taken when a commit leaves the modify stage. A decided
  // commit reads its word again, which no other operation can have written.
  logic                 slot_busy [PARK_SLOTS];
  logic                 slot_decided [PARK_SLOTS];
  logic [DOMAIN_W-1:0]  slot_domain [PARK_SLOTS];
  logic [TAG_W-1:0]     slot_tag [PARK_SLOTS];
  logic [CTX_W-1:0]     slot_context [PARK_SLOTS];
  commit_outcome_e      slot_outcome [PARK_SLOTS];
  logic [DEFICIT_W-1:0] slot_deficit [PARK_SLOTS];
  logic                 park_active;
  logic [SLOT_W-1:0]    park_slot;

  // clearing walk
  logic [7:0] walk_address;

  // write stage firing

  // A write waits until the link write of its enqueue is taken, at the
  // latest in the same cycle. The link crossbar keeps its ready high until
  // it takes a write, so a ready seen in a cycle without a link write
  // holds in the next.
  logic write_fire;
  logic link_sure;

  assign write_fire = write_valid && (!link_write_valid || link_sure);

  always_ff @(posedge clk) begin
    link_sure <= link_write_ready && !link_write_valid;
  end

  // modify stage

  // A write may leave only while the head change output has room for it.
  // A read may pass a write of another word that waits for its link write.
  // A blocked operation and the one behind it are read again, and so is
  // one whose forwarded write was lost.
  logic       upper;
  logic [7:0] modify_address;
  logic       write_free;
  logic       advance;
  logic       replay;
  logic       retire;
  logic       reload;

  assign upper          = modify.domain[11];
  assign modify_address = modify.domain[10:3];
  assign write_free     = !write_valid || write_fire;

  assign advance = modify_valid && !lost
                   && (modify_reads ? write_free || !(link_write_valid && forward)
                                    : write_free && (!spare_valid[1] || modify_moved));
  assign replay  = modify_valid && !advance;
  assign retire  = advance && !modify_park;
  assign reload  = advance && !modify_reads;

  // modify the domain's half
  word_t merged;
  half_t current;
  half_t modified;
  logic  link_needed;
  logic  head_needed;

  assign merged  = forward ? write_word : read_word;
  assign current = half_of(merged, upper);

  always_comb begin
    modified    = current;
    link_needed = 1'b0;
    head_needed = 1'b1;
    if (modify_enqueue) begin
      link_needed       = current.nonempty;
      head_needed       = !current.nonempty;
      modified.nonempty = 1'b1;
      modified.tail     = modify.tag;
      if (!current.nonempty) begin
        modified.head = modify.tag;
      end
    end else begin
      modified.head    = modify.tag;
      modified.deficit = modify.extra;
      if (modify_empty) begin
        modified.nonempty = 1'b0;
      end
      if (modify_moved) begin
        head_needed = 1'b0;
      end
    end
  end

  // issue

  // Operations issue strictly in queue order behind those in flight. An
  // entry waits while a commit of its word is in flight or parked, and a
  // commit waits for a park slot that no older commit will take. A decided
  // commit goes first.
  logic [1:0]         in_flight;
  logic [ENTRIES-1:0] issue_pointer;
  entry_t             reading;
  // only the kind and the word of the candidate are used
  /* verilator lint_off UNUSEDSIGNAL */
  entry_t             candidate;
  /* verilator lint_on UNUSEDSIGNAL */
  kind_e              candidate_kind;
  logic [7:0]         candidate_address;
  logic               candidate_valid;
  logic               candidate_parked;
  logic [1:0]         slots_free;
  logic [1:0]         commits_ahead;
  logic               decided_found;
  logic [SLOT_W-1:0]  decided_slot;
  logic               port_free;
  logic               park_issue;
  logic               issue;

  assign in_flight         = 2'(read_valid && !read_park) + 2'(modify_valid && !modify_park);
  assign candidate         = entry_at(queue, issue_pointer);
  assign reading           = entry_at(queue, read_pointer);
  assign candidate_kind    = candidate.kind;
  assign candidate_address = candidate.domain[10:3];
  assign candidate_valid   = COUNT_W'(in_flight) < queue_count;

  always_comb begin
    candidate_parked = 1'b0;
    slots_free       = '0;
    decided_found    = 1'b0;
    decided_slot     = '0;
    for (int s = PARK_SLOTS - 1; s >= 0; s--) begin
      if (slot_busy[s] && slot_domain[s][10:3] == candidate_address) begin
        candidate_parked = 1'b1;
      end
      if (!slot_busy[s]) begin
        slots_free = slots_free + 2'd1;
      end
      if (slot_busy[s] && slot_decided[s]) begin
        decided_found = 1'b1;
        decided_slot  = SLOT_W'(s);
      end
    end
    commits_ahead = '0;
    if (modify_valid && !modify_park && modify.kind == KIND_COMMIT) begin
      commits_ahead = commits_ahead + 2'd1;
      if (modify_address == candidate_address) begin
        candidate_parked = 1'b1;
      end
    end
    if (read_valid && !read_park && reading.kind == KIND_COMMIT) begin
      commits_ahead = commits_ahead + 2'd1;
      if (reading.domain[10:3] == candidate_address) begin
        candidate_parked = 1'b1;
      end
    end
  end

  assign port_free  = walk_done && !write_fire;
  assign park_issue = port_free && decided_found && !park_active;
  assign issue      = port_free && !park_issue && candidate_valid && !candidate_parked
                      && (candidate_kind != KIND_COMMIT || slots_free > commits_ahead);

  // drive the memory, writes first
  always_comb begin
    memory_enable  = issue || park_issue;
    memory_write   = 1'b0;
    memory_address = park_issue ? slot_domain[decided_slot][10:3] : candidate_address;
    if (!walk_done) begin
      memory_enable  = 1'b1;
      memory_write   = 1'b1;
      memory_address = walk_address;
    end else if (write_fire) begin
      memory_enable  = 1'b1;
      memory_write   = 1'b1;
      memory_address = write_address;
    end
  end

  // the walk clears every list and deficit
  always_comb begin
    memory_write_data         = '0;
    memory_write_data[101:64] = write_word.upper;
    memory_write_data[37:0]   = write_word.lower;
    memory_write_data[101]    = write_word.upper.nonempty && walk_done;
    memory_write_data[100:86] = write_word.upper.deficit & {DEFICIT_W{walk_done}};
    memory_write_data[37]     = write_word.lower.nonempty && walk_done;
    memory_write_data[36:22]  = write_word.lower.deficit & {DEFICIT_W{walk_done}};
  end

  // operation that reaches the modify stage next
  entry_t next;
  logic   next_empty;
  logic   next_moved;

  always_comb begin
    next       = reading;
    next_empty = 1'b0;
    next_moved = 1'b0;
    if (read_park) begin
      next.kind   = KIND_WRITE;
      next.domain = slot_domain[park_slot];
      next.tag    = slot_tag[park_slot];
      next.extra  = slot_outcome[park_slot] == COMMIT_EMPTY ? '0 : slot_deficit[park_slot];
      next_empty  = slot_outcome[park_slot] == COMMIT_EMPTY;
      next_moved  = slot_outcome[park_slot] == COMMIT_MOVED;
    end
  end

  // The half select is kept twice, once for the half read and once for the
  // word written, because together they load it with well over a hundred
  // inputs.
  always_ff @(posedge clk) begin
    modify         <= next;
    modify_reads   <= next.kind == KIND_VISIT || next.kind == KIND_COMMIT;
    modify_enqueue <= next.kind == KIND_ENQUEUE;
    modify_lower   <= !next.domain[11];
    modify_park    <= read_park;
    modify_empty   <= next_empty;
    modify_moved   <= next_moved;
  end

  // The write stage holds the newest write, pending or written last cycle.
  // A write of last cycle that the stage has already replaced is lost to
  // forwarding. Both cases are decided a cycle ahead to keep the compares
  // out of the modify loop.
  logic next_on_modify;
  logic next_on_write;

  assign next_on_modify = next.domain[10:3] == modify_address;
  assign next_on_write  = next.domain[10:3] == write_address;

  always_ff @(posedge clk) begin
    forward <= reload ? next_on_modify : write_valid && next_on_write;
    lost    <= reload && write_fire && next_on_write && !next_on_modify;
  end

  // queue
  logic   push;
  entry_t incoming;

  assign push = request_valid && request_ready;

  always_comb begin
    incoming.domain = request.domain;
    incoming.tag    = request.tag;
    incoming.extra  = request.deficit;
    case (request.op)
      STATE_ENQUEUE: begin
        incoming.kind = KIND_ENQUEUE;
      end
      STATE_VISIT: begin
        incoming.kind  = KIND_VISIT;
        incoming.extra = DEFICIT_W'(request.ctx);
      end
      STATE_COMMIT: begin
        incoming.kind  = KIND_COMMIT;
        incoming.extra = DEFICIT_W'(request.ctx);
      end
      default: begin
        incoming.kind = KIND_WRITE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (push && queue_tail[i]) begin
        queue[i] <= incoming;
      end
    end
  end

  logic [COUNT_W-1:0] count_next;

  assign count_next = queue_count + COUNT_W'(push) - COUNT_W'(retire);

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_head    <= ENTRIES'(1);
      queue_tail    <= ENTRIES'(1);
      queue_count   <= '0;
      request_ready <= 1'b0;
    end else begin
      if (retire) begin
        queue_head <= step(queue_head);
      end
      if (push) begin
        queue_tail <= step(queue_tail);
      end
      queue_count   <= count_next;
      request_ready <= walk_done && count_next != COUNT_W'(ENTRIES);
    end
  end

  // read stages, dropped on a replay and issued again
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid   <= 1'b0;
      modify_valid <= 1'b0;
      park_active  <= 1'b0;
    end else begin
      read_valid   <= (issue || park_issue) && !replay;
      modify_valid <= read_valid && !replay;
      if (replay || (advance && modify_park)) begin
        park_active <= 1'b0;
      end else if (park_issue) begin
        park_active <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    read_park    <= park_issue;
    read_pointer <= issue_pointer;
    if (park_issue) begin
      park_slot <= decided_slot;
    end
  end

  // Entries do not move, so the next entry to issue is the one after the
  // last issued, or the oldest after a replay.
  always_ff @(posedge clk) begin
    if (reset) begin
      issue_pointer <= ENTRIES'(1);
    end else if (replay) begin
      issue_pointer <= queue_head;
    end else if (issue) begin
      issue_pointer <= step(issue_pointer);
    end
  end

  // capture the memory output before any use
  always_ff @(posedge clk) begin
    read_word.upper <= memory_read_data[101:64];
    read_word.lower <= memory_read_data[37:0];
  end

  // write stage
  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= reload || (write_valid && !write_fire);
    end
  end

  always_ff @(posedge clk) begin
    if (reload) begin
      write_address <= modify_address;
      write_word    <= with_half(merged, !modify_lower, modified);
    end
  end

  // response to the context
  always_ff @(posedge clk) begin
    if (reset) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= advance && modify_reads;
    end
  end

  always_ff @(posedge clk) begin
    response.ctx            <= modify.extra[CTX_W-1:0];
    response.state.spare    <= '0;
    response.state.nonempty <= current.nonempty;
    response.state.deficit  <= current.deficit;
    response.state.tail     <= current.tail;
    response.state.head     <= current.head;
  end

  // link write, the state write waits for its acceptance
  always_ff @(posedge clk) begin
    if (reset) begin
      link_write_valid <= 1'b0;
    end else if (advance && link_needed) begin
      link_write_valid <= 1'b1;
    end else if (link_write_ready) begin
      link_write_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!link_write_valid || link_sure) begin
      link_write.tag  <= current.tail;
      link_write.next <= modify.tag;
    end
  end

  // Head changes leave with the operation that makes them. Its write is
  // in the write stage then and reaches the memory in the next cycle,
  // because a write with a head change never waits for a link write.
  logic         head_push;
  logic         head_free;
  head_change_t head_new;

  assign head_push       = reload && head_needed;
  assign head_free       = !head_change_valid || head_change_ready;
  assign head_new.domain = modify.domain;
  assign head_new.tag    = modify.tag;

  always_comb begin
    if (modify_enqueue) begin
      head_new.kind = HEAD_ENQUEUE;
    end else if (modify_empty) begin
      head_new.kind = HEAD_EMPTY;
    end else begin
      head_new.kind = HEAD_VISIT_END;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head_change_valid <= 1'b0;
      spare_valid[0]    <= 1'b0;
      spare_valid[1]    <= 1'b0;
    end else if (head_free) begin
      head_change_valid <= spare_valid[0] || head_push;
      spare_valid[0]    <= spare_valid[1] || (spare_valid[0] && head_push);
      spare_valid[1]    <= 1'b0;
    end else if (head_push) begin
      spare_valid[0] <= 1'b1;
      spare_valid[1] <= spare_valid[0];
    end
  end

  // An empty stage takes the offered head change in every cycle, so the
  // late push decision reaches only the valid flags. The second stage is
  // never offered a change while full, because a write waits for it.
  always_ff @(posedge clk) begin
    if (head_free) begin
      head_change <= spare_valid[0] ? spare[0] : head_new;
    end
    if (head_free || !spare_valid[0]) begin
      spare[0] <= spare_valid[1] ? spare[1] : head_new;
    end
    if (!spare_valid[1]) begin
      spare[1] <= head_new;
    end
  end

  // park slots
  logic              park_take;
  logic [SLOT_W-1:0] free_slot;

  assign park_take = retire && modify.kind == KIND_COMMIT;

  always_comb begin
    free_slot = '0;
    for (int s = PARK_SLOTS - 1; s >= 0; s--) begin
      if (!slot_busy[s]) begin
        free_slot = SLOT_W'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < PARK_SLOTS; s++) begin
      if (reset) begin
        slot_busy[s]    <= 1'b0;
        slot_decided[s] <= 1'b0;
      end else if (park_take && free_slot == SLOT_W'(s)) begin
        slot_busy[s]    <= 1'b1;
        slot_decided[s] <= 1'b0;
      end else if (advance && modify_park && park_slot == SLOT_W'(s)) begin
        slot_busy[s] <= 1'b0;
      end else if (decision_valid && slot_busy[s] && slot_context[s] == decision_context) begin
        slot_decided[s] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < PARK_SLOTS; s++) begin
      if (park_take && free_slot == SLOT_W'(s)) begin
        slot_domain[s]  <= modify.domain;
        slot_tag[s]     <= modify.tag;
        slot_context[s] <= modify.extra[CTX_W-1:0];
      end
      if (decision_valid && !slot_decided[s] && slot_context[s] == decision_context) begin
        slot_outcome[s] <= decision.outcome;
        slot_deficit[s] <= decision.deficit;
      end
    end
  end

  // clearing walk
  always_ff @(posedge clk) begin
    if (reset) begin
      walk_address <= '0;
      walk_done    <= 1'b0;
    end else if (!walk_done) begin
      walk_address <= walk_address + 8'd1;
      walk_done    <= walk_address == 8'hFF;
    end
  end

endmodule
