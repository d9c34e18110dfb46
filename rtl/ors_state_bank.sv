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

  localparam int COUNT_W    = $clog2(BANK_QUEUE_DEPTH + 1);
  // Two parked commits cover the decisions a bank waits for together at
  // one release a cycle. A third commit waits in the queue.
  localparam int PARK_SLOTS = 2;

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

  // operation in the pipeline with its park slot
  typedef struct packed {
    logic           slot;
    state_request_t request;
  } operation_t;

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

  function automatic logic [127:0] macro_word(input word_t word);
    return {26'd0, word.upper, 26'd0, word.lower};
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

  // request queue in arrival order, entry 0 is the oldest
  state_request_t [BANK_QUEUE_DEPTH-1:0] queue;
  logic [COUNT_W-1:0]                    queue_count;

  // read pipeline
  logic       read_valid;
  operation_t read_operation;
  logic       arrive_valid;
  operation_t arrive_operation;
  word_t      read_word;
  logic       hold_valid [2];
  operation_t hold_operation [2];
  word_t      hold_word [2];

  // write stage and the word it wrote last cycle
  logic         write_valid;
  logic [7:0]   write_address;
  word_t        write_word;
  logic         write_head_valid;
  head_change_t write_head;
  logic         last_valid;
  logic [7:0]   last_address;
  word_t        last_word;

  // Park slots, busy from the commit's issue to its write. A decision
  // finds its slot by context, so the context sends it only after the
  // commit's response.
  logic                 slot_busy [PARK_SLOTS];
  logic                 slot_parked [PARK_SLOTS];
  logic                 slot_decided [PARK_SLOTS];
  logic [DOMAIN_W-1:0]  slot_domain [PARK_SLOTS];
  logic [TAG_W-1:0]     slot_tag [PARK_SLOTS];
  logic [CTX_W-1:0]     slot_context [PARK_SLOTS];
  half_t                slot_other [PARK_SLOTS];
  logic [TAG_W-1:0]     slot_tail [PARK_SLOTS];
  logic                 slot_nonempty [PARK_SLOTS];
  commit_outcome_e      slot_outcome [PARK_SLOTS];
  logic [DEFICIT_W-1:0] slot_deficit [PARK_SLOTS];

  // clearing walk
  logic [7:0] walk_address;

  // write stage and park writes

  logic head_free;
  logic write_fire;

  assign head_free  = !head_change_valid || head_change_ready;
  assign write_fire = write_valid && (!link_write_valid || link_write_ready) && (!write_head_valid || head_free);

  // pick a decided commit, lowest slot first
  logic         park_found;
  logic         park_slot;
  logic         park_head_valid;
  logic         park_fire;
  half_t        park_half;
  word_t        park_word;
  head_change_t park_head;

  always_comb begin
    park_found = 1'b0;
    park_slot  = 1'b0;
    for (int s = PARK_SLOTS - 1; s >= 0; s--) begin
      if (slot_busy[s] && slot_parked[s] && slot_decided[s]) begin
        park_found = 1'b1;
        park_slot  = 1'(s);
      end
    end
  end

  assign park_head_valid = slot_outcome[park_slot] != COMMIT_MOVED;
  assign park_fire       = park_found && !write_fire && (!park_head_valid || head_free);

  // build the word a decision writes
  always_comb begin
    park_half.tail = slot_tail[park_slot];
    park_half.head = slot_tag[park_slot];
    if (slot_outcome[park_slot] == COMMIT_EMPTY) begin
      park_half.nonempty = 1'b0;
      park_half.deficit  = '0;
    end else begin
      park_half.nonempty = slot_nonempty[park_slot];
      park_half.deficit  = slot_deficit[park_slot];
    end
    park_word = with_half({slot_other[park_slot], slot_other[park_slot]}, slot_domain[park_slot][11], park_half);
  end

  always_comb begin
    park_head.domain = slot_domain[park_slot];
    park_head.tag    = slot_tag[park_slot];
    if (slot_outcome[park_slot] == COMMIT_EMPTY) begin
      park_head.kind = HEAD_EMPTY;
    end else begin
      park_head.kind = HEAD_VISIT_END;
    end
  end

  // candidate for the modify step and its forwarding

  logic       candidate_valid;
  operation_t candidate;
  word_t      candidate_stored;
  logic       advance;
  word_t      merged;
  half_t      current;
  logic       upper;

  assign candidate_valid  = hold_valid[0] || arrive_valid;
  assign candidate        = hold_valid[0] ? hold_operation[0] : arrive_operation;
  assign candidate_stored = hold_valid[0] ? hold_word[0] : read_word;

  // The write stage is newer than last cycle's write, and both are newer
  // than the word that was read.
  always_comb begin
    if (write_valid && write_address == candidate.request.domain[10:3]) begin
      merged = write_word;
    end else if (last_valid && last_address == candidate.request.domain[10:3]) begin
      merged = last_word;
    end else begin
      merged = candidate_stored;
    end
  end

  assign upper   = candidate.request.domain[11];
  assign current = half_of(merged, upper);

  // Operations leave the candidate position only once every older write has
  // reached the memory in this cycle at the latest, so a visit never sees a
  // tail whose link write is still waiting.
  assign advance = candidate_valid && (!write_valid || write_fire);

  // modify the domain's half
  logic         candidate_writes;
  logic         candidate_reads;
  half_t        modified;
  logic         candidate_link;
  logic         candidate_head_valid;
  head_change_t candidate_head;

  always_comb begin
    modified             = current;
    candidate_writes     = 1'b0;
    candidate_reads      = 1'b0;
    candidate_link       = 1'b0;
    candidate_head_valid = 1'b0;
    candidate_head.domain = candidate.request.domain;
    candidate_head.tag    = candidate.request.tag;
    candidate_head.kind   = HEAD_VISIT_END;
    case (candidate.request.op)
      STATE_ENQUEUE: begin
        candidate_writes = 1'b1;
        modified.nonempty = 1'b1;
        modified.tail     = candidate.request.tag;
        if (current.nonempty) begin
          candidate_link = 1'b1;
        end else begin
          modified.head        = candidate.request.tag;
          candidate_head_valid = 1'b1;
          candidate_head.kind  = HEAD_ENQUEUE;
        end
      end
      STATE_UPDATE, STATE_FIXUP: begin
        candidate_writes     = 1'b1;
        modified.head        = candidate.request.tag;
        modified.deficit     = candidate.request.deficit;
        candidate_head_valid = 1'b1;
      end
      default: begin
        candidate_reads = 1'b1;
      end
    endcase
  end

  // issue

  logic [BANK_QUEUE_DEPTH-1:0] eligible;
  logic [BANK_QUEUE_DEPTH-1:0] picked;
  logic [BANK_QUEUE_DEPTH-1:0] removed;
  logic                        found;
  state_request_t              chosen;
  logic [7:0]                  chosen_address;
  logic                        slot_free;
  logic                        free_slot;
  logic [2:0]                  in_flight;
  logic                        issue;

  always_comb begin
    slot_free = 1'b0;
    free_slot = 1'b0;
    for (int s = PARK_SLOTS - 1; s >= 0; s--) begin
      if (!slot_busy[s]) begin
        slot_free = 1'b1;
        free_slot = 1'(s);
      end
    end
  end

  // An entry may go ahead of older entries on other words. It waits while
  // an older entry of its word is queued, or while a commit of its word is
  // in flight or parked, so that each word is served in order. Both
  // conditions are kept in registers, which keeps the word compares off the
  // path to the memory address.
  logic same_word [BANK_QUEUE_DEPTH][BANK_QUEUE_DEPTH];
  logic slot_wait [BANK_QUEUE_DEPTH][PARK_SLOTS];

  always_comb begin
    for (int i = 0; i < BANK_QUEUE_DEPTH; i++) begin
      eligible[i] = COUNT_W'(i) < queue_count && (queue[i].op != STATE_COMMIT || slot_free);
      for (int s = 0; s < PARK_SLOTS; s++) begin
        if (slot_wait[i][s]) begin
          eligible[i] = 1'b0;
        end
      end
      for (int j = 0; j < BANK_QUEUE_DEPTH; j++) begin
        if (j < i && same_word[i][j]) begin
          eligible[i] = 1'b0;
        end
      end
    end
  end

  // take the oldest eligible entry, entries behind it move up
  always_comb begin
    found  = 1'b0;
    picked = '0;
    chosen = '0;
    for (int i = 0; i < BANK_QUEUE_DEPTH; i++) begin
      picked[i]  = eligible[i] && !found;
      found      = found || eligible[i];
      removed[i] = found;
      chosen     = chosen | ({$bits(state_request_t){picked[i]}} & queue[i]);
    end
  end

  assign chosen_address = chosen.domain[10:3];

  // Two hold slots take the words in flight when the write stage stalls.
  assign in_flight = 3'(read_valid) + 3'(arrive_valid) + 3'(hold_valid[0]) + 3'(hold_valid[1]) - 3'(advance);

  assign issue = walk_done && found && !write_fire && !park_fire && in_flight <= 3'd1;

  // drive the memory
  always_comb begin
    memory_enable     = 1'b1;
    memory_write      = 1'b1;
    memory_address    = chosen_address;
    memory_write_data = '0;
    if (!walk_done) begin
      memory_address = walk_address;
    end else if (write_fire) begin
      memory_address    = write_address;
      memory_write_data = macro_word(write_word);
    end else if (park_fire) begin
      memory_address    = slot_domain[park_slot][10:3];
      memory_write_data = macro_word(park_word);
    end else begin
      memory_write  = 1'b0;
      memory_enable = issue;
    end
  end

  // accept a request while the queue has room
  assign request_ready = walk_done && queue_count != COUNT_W'(BANK_QUEUE_DEPTH);

  // queue
  logic push;

  assign push = request_valid && request_ready;

  always_ff @(posedge clk) begin
    for (int i = 0; i < BANK_QUEUE_DEPTH; i++) begin
      if (issue && removed[i]) begin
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

  // keep the word relations of the entries as they move up
  logic [BANK_QUEUE_DEPTH-1:0] shift;
  logic [BANK_QUEUE_DEPTH-1:0] incoming_same;
  logic                        commit_issue;
  logic                        incoming_wait [PARK_SLOTS];
  logic                        parked_same [BANK_QUEUE_DEPTH];

  assign shift        = issue ? removed : '0;
  assign commit_issue = issue && chosen.op == STATE_COMMIT;

  always_comb begin
    for (int k = 0; k < BANK_QUEUE_DEPTH; k++) begin
      incoming_same[k] = request.domain[10:3] == queue[k].domain[10:3];
    end
    for (int s = 0; s < PARK_SLOTS; s++) begin
      incoming_wait[s] = (slot_busy[s] && slot_domain[s][10:3] == request.domain[10:3]
                          && !(park_fire && park_slot == 1'(s)))
                         || (commit_issue && free_slot == 1'(s) && |(picked & incoming_same));
    end
  end

  // an entry younger than the issuing commit and on its word waits for it
  always_comb begin
    for (int o = 0; o < BANK_QUEUE_DEPTH; o++) begin
      parked_same[o] = 1'b0;
      for (int q = 0; q < BANK_QUEUE_DEPTH; q++) begin
        if (q < o && picked[q] && same_word[o][q]) begin
          parked_same[o] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < BANK_QUEUE_DEPTH; k++) begin
      if (push && COUNT_W'(k) == queue_count - COUNT_W'(issue)) begin
        for (int j = 0; j < BANK_QUEUE_DEPTH - 1; j++) begin
          if (j < k) begin
            same_word[k][j] <= shift[j] ? incoming_same[j + 1] : incoming_same[j];
          end
        end
        for (int s = 0; s < PARK_SLOTS; s++) begin
          slot_wait[k][s] <= incoming_wait[s];
        end
      end else if (shift[k]) begin
        if (k + 1 < BANK_QUEUE_DEPTH) begin
          for (int j = 0; j < BANK_QUEUE_DEPTH - 1; j++) begin
            if (j < k) begin
              same_word[k][j] <= shift[j] ? same_word[k + 1][j + 1] : same_word[k + 1][j];
            end
          end
          for (int s = 0; s < PARK_SLOTS; s++) begin
            slot_wait[k][s] <= (slot_wait[k + 1][s] && !(park_fire && park_slot == 1'(s)))
                               || (commit_issue && free_slot == 1'(s) && parked_same[k + 1]);
          end
        end
      end else begin
        for (int s = 0; s < PARK_SLOTS; s++) begin
          slot_wait[k][s] <= (slot_wait[k][s] && !(park_fire && park_slot == 1'(s)))
                             || (commit_issue && free_slot == 1'(s) && parked_same[k]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + COUNT_W'(push) - COUNT_W'(issue);
    end
  end

  // capture the memory output before any use
  always_ff @(posedge clk) begin
    read_word.upper <= memory_read_data[101:64];
    read_word.lower <= memory_read_data[37:0];
  end

  // read stages
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid   <= 1'b0;
      arrive_valid <= 1'b0;
    end else begin
      read_valid   <= issue;
      arrive_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_operation.request <= chosen;
    read_operation.slot    <= free_slot;
    arrive_operation       <= read_operation;
  end

  // Hold slots take an arriving word as read. No write can have happened
  // since its read, because a write implies an advance, and the issue
  // limit leaves at most one operation behind an advancing one.
  always_ff @(posedge clk) begin
    if (reset) begin
      hold_valid[0] <= 1'b0;
      hold_valid[1] <= 1'b0;
    end else if (hold_valid[0]) begin
      if (advance) begin
        hold_valid[0] <= hold_valid[1] || arrive_valid;
        hold_valid[1] <= 1'b0;
      end else begin
        hold_valid[1] <= hold_valid[1] || arrive_valid;
      end
    end else begin
      hold_valid[0] <= arrive_valid && !advance;
    end
  end

  always_ff @(posedge clk) begin
    if (hold_valid[0]) begin
      if (advance) begin
        if (hold_valid[1]) begin
          hold_operation[0] <= hold_operation[1];
          hold_word[0]      <= hold_word[1];
        end else begin
          hold_operation[0] <= arrive_operation;
          hold_word[0]      <= read_word;
        end
      end else begin
        hold_word[0] <= merged;
        if (arrive_valid) begin
          hold_operation[1] <= arrive_operation;
          hold_word[1]      <= read_word;
        end
      end
    end else begin
      hold_operation[0] <= arrive_operation;
      hold_word[0]      <= merged;
    end
  end

  // write stage
  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
    end else if (advance && candidate_writes) begin
      write_valid <= 1'b1;
    end else if (write_fire) begin
      write_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && candidate_writes) begin
      write_address    <= candidate.request.domain[10:3];
      write_word       <= with_half(merged, upper, modified);
      write_head_valid <= candidate_head_valid;
      write_head       <= candidate_head;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      last_valid <= 1'b0;
    end else begin
      last_valid <= write_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (write_fire) begin
      last_address <= write_address;
      last_word    <= write_word;
    end
  end

  // response to the context
  always_ff @(posedge clk) begin
    if (reset) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= advance && candidate_reads;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      response.ctx            <= candidate.request.ctx;
      response.state.spare    <= '0;
      response.state.nonempty <= current.nonempty;
      response.state.deficit  <= current.deficit;
      response.state.tail     <= current.tail;
      response.state.head     <= current.head;
    end
  end

  // link write, the state write waits for its acceptance
  always_ff @(posedge clk) begin
    if (reset) begin
      link_write_valid <= 1'b0;
    end else if (advance && candidate_link) begin
      link_write_valid <= 1'b1;
    end else if (link_write_ready) begin
      link_write_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && candidate_link) begin
      link_write.tag  <= current.tail;
      link_write.next <= candidate.request.tag;
    end
  end

  // head change
  always_ff @(posedge clk) begin
    if (reset) begin
      head_change_valid <= 1'b0;
    end else if ((write_fire && write_head_valid) || (park_fire && park_head_valid)) begin
      head_change_valid <= 1'b1;
    end else if (head_change_ready) begin
      head_change_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (write_fire && write_head_valid) begin
      head_change <= write_head;
    end else if (park_fire && park_head_valid) begin
      head_change <= park_head;
    end
  end

  // park slots
  always_ff @(posedge clk) begin
    for (int s = 0; s < PARK_SLOTS; s++) begin
      if (reset) begin
        slot_busy[s]    <= 1'b0;
        slot_parked[s]  <= 1'b0;
        slot_decided[s] <= 1'b0;
      end else begin
        if (issue && chosen.op == STATE_COMMIT && free_slot == 1'(s)) begin
          slot_busy[s]    <= 1'b1;
          slot_parked[s]  <= 1'b0;
          slot_decided[s] <= 1'b0;
        end else if (park_fire && park_slot == 1'(s)) begin
          slot_busy[s] <= 1'b0;
        end
        if (advance && candidate.request.op == STATE_COMMIT && candidate.slot == 1'(s)) begin
          slot_parked[s] <= 1'b1;
        end
        if (decision_valid && slot_busy[s] && !slot_decided[s] && slot_context[s] == decision_context) begin
          slot_decided[s] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < PARK_SLOTS; s++) begin
      if (issue && chosen.op == STATE_COMMIT && free_slot == 1'(s)) begin
        slot_domain[s]  <= chosen.domain;
        slot_tag[s]     <= chosen.tag;
        slot_context[s] <= chosen.ctx;
      end
      if (advance && candidate.request.op == STATE_COMMIT && candidate.slot == 1'(s)) begin
        slot_other[s]    <= half_of(merged, !upper);
        slot_tail[s]     <= current.tail;
        slot_nonempty[s] <= current.nonempty;
      end
      if (decision_valid && slot_busy[s] && !slot_decided[s] && slot_context[s] == decision_context) begin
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
