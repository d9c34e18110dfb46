// Protocol rule checks

module ors_rule_checks
  import ors_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset,

  // The checks read only some fields of each stream.
  /* verilator lint_off UNUSEDSIGNAL */

  // context requests and their answers
  input  logic [STATE_BANKS-1:0]             engine_request_valid,
  input  logic [STATE_BANKS-1:0]             engine_request_ready,
  input  state_request_t [STATE_BANKS-1:0]   engine_request,
  input  logic [STATE_BANKS-1:0]             state_response_valid,
  input  state_response_t [STATE_BANKS-1:0]  state_response,
  input  logic [STATE_BANKS-1:0]             commit_decision_valid,
  input  commit_decision_t [STATE_BANKS-1:0] commit_decision,
  input  logic [STATE_BANKS-1:0][CTX_W-1:0]  commit_context,
  input  logic [DESC_BANKS-1:0]              desc_response_valid,
  input  desc_response_t [DESC_BANKS-1:0]    desc_response,
  input  logic [LINK_BANKS-1:0]              link_read_valid,
  input  logic [LINK_BANKS-1:0]              link_read_ready,
  input  link_read_t [LINK_BANKS-1:0]        link_read,
  input  logic [LINK_BANKS-1:0]              link_response_valid,
  input  link_response_t [LINK_BANKS-1:0]    link_response,
  input  logic [LINK_BANKS-1:0]              link_bank_read_valid,
  input  logic [LINK_BANKS-1:0]              link_bank_read_ready,
  input  logic [LINK_BANKS-1:0]              link_bank_read_forward,

  // enqueues into the state banks
  input  logic                               enqueue_valid,
  input  logic                               enqueue_ready,
  input  state_request_t                     enqueue_request,

  // head changes and ready events
  input  logic [STATE_BANKS-1:0]             head_change_valid,
  input  logic [STATE_BANKS-1:0]             head_change_ready,
  input  head_change_t [STATE_BANKS-1:0]     head_change,
  input  logic                               event_ready,

  // credits
  input  logic                               credit_return_valid,
  input  logic [PORT_W-1:0]                  credit_return_port,
  input  logic [8:0]                         credit_return_count,
  input  logic [PORTS-1:0]                   pick,
  input  logic                               credit_request_valid,
  input  logic [PORT_W-1:0]                  credit_request_port,
  input  logic                               credit_grant,
  input  logic                               credit_take_valid,
  input  logic [PORT_W-1:0]                  credit_take_port,
  input  logic                               reservation_drop_valid,
  input  logic [PORT_W-1:0]                  reservation_drop_port,

  // release port
  input  logic                               rel_valid,
  input  logic [DOMAIN_W-1:0]                rel_domain,
  input  logic [TAG_W-1:0]                   rel_tag

  /* verilator lint_on UNUSEDSIGNAL */
);

  // A bank that owes the head change of a decision must send a head change
  // within this time. The finder's slots drain in 24 cycles, so only a lost
  // decision comes close.
  localparam int OWED_LIMIT = 1000;

  // Events of this cycle, by context. A context may start its next visit
  // while the update or fix-up that ended its last one still waits for the
  // bank, so the two are decoded apart and only a visit read names the
  // context's domain.
  logic [CONTEXTS-1:0]               visit_taken;
  logic [CONTEXTS-1:0]               commit_taken;
  logic [CONTEXTS-1:0][DOMAIN_W-1:0] visit_domain;
  logic [CONTEXTS-1:0][TAG_W-1:0]    commit_tag;
  logic [CONTEXTS-1:0][2:0]          commit_bank;
  logic [CONTEXTS-1:0]               response_back;
  logic [CONTEXTS-1:0]               decision_sent;
  logic [CONTEXTS-1:0]               decision_ends;
  logic [CONTEXTS-1:0]               decision_empty;
  logic [CONTEXTS-1:0]               descriptor_back;
  logic [CONTEXTS-1:0]               link_back;

  always_comb begin
    visit_taken     = '0;
    commit_taken    = '0;
    visit_domain    = '0;
    commit_tag      = '0;
    commit_bank     = '0;
    response_back   = '0;
    decision_sent   = '0;
    decision_ends   = '0;
    decision_empty  = '0;
    descriptor_back = '0;
    link_back       = '0;
    for (int b = 0; b < STATE_BANKS; b++) begin
      if (engine_request_valid[b] && engine_request_ready[b] && engine_request[b].op == STATE_VISIT) begin
        visit_taken[engine_request[b].ctx]  = 1'b1;
        visit_domain[engine_request[b].ctx] = engine_request[b].domain;
      end
      if (engine_request_valid[b] && engine_request_ready[b] && engine_request[b].op == STATE_COMMIT) begin
        commit_taken[engine_request[b].ctx] = 1'b1;
        commit_tag[engine_request[b].ctx]   = engine_request[b].tag;
        commit_bank[engine_request[b].ctx]  = 3'(b);
      end
      if (state_response_valid[b]) begin
        response_back[state_response[b].ctx] = 1'b1;
      end
      if (commit_decision_valid[b]) begin
        decision_sent[commit_context[b]]  = 1'b1;
        decision_ends[commit_context[b]]  = commit_decision[b].outcome != COMMIT_MOVED;
        decision_empty[commit_context[b]] = commit_decision[b].outcome == COMMIT_EMPTY;
      end
    end
    for (int b = 0; b < DESC_BANKS; b++) begin
      if (desc_response_valid[b]) begin
        descriptor_back[desc_response[b].ctx] = 1'b1;
      end
    end
    for (int b = 0; b < LINK_BANKS; b++) begin
      if (link_response_valid[b]) begin
        link_back[link_response[b].ctx] = 1'b1;
      end
    end
  end

  // context records
  // A context sends its decision before it is freed, so these are still its
  // own when the decision is checked.
  logic [CONTEXTS-1:0][DOMAIN_W-1:0] context_domain;
  logic [CONTEXTS-1:0][TAG_W-1:0]    context_tail0;
  logic [CONTEXTS-1:0][2:0]          context_bank;
  logic [CONTEXTS-1:0] commit_open;
  logic [CONTEXTS-1:0] commit_parked;
  logic [CONTEXTS-1:0] descriptor_seen;

  always_ff @(posedge clk) begin
    for (int c = 0; c < CONTEXTS; c++) begin
      if (visit_taken[c]) begin
        context_domain[c] <= visit_domain[c];
      end
      if (commit_taken[c]) begin
        context_tail0[c] <= commit_tag[c];
        context_bank[c]  <= commit_bank[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      commit_open     <= '0;
      commit_parked   <= '0;
      descriptor_seen <= '0;
    end else begin
      for (int c = 0; c < CONTEXTS; c++) begin
        if (commit_taken[c]) begin
          commit_open[c] <= 1'b1;
        end else if (response_back[c]) begin
          commit_open[c] <= 1'b0;
        end
        if (commit_open[c] && response_back[c]) begin
          commit_parked[c] <= 1'b1;
        end else if (decision_sent[c]) begin
          commit_parked[c] <= 1'b0;
        end
        if (descriptor_back[c]) begin
          descriptor_seen[c] <= 1'b1;
        end else if (link_back[c] || visit_taken[c]) begin
          descriptor_seen[c] <= 1'b0;
        end
      end
    end
  end

  // Rule 1: a decision goes to the bank that answered the commit, and only
  // after that answer
  for (genvar b = 0; b < STATE_BANKS; b++) begin : g_decision
    assert property (@(posedge clk) disable iff (reset)
      !commit_decision_valid[b] || (commit_parked[commit_context[b]] && context_bank[commit_context[b]] == 3'(b)))
      else $error("rule 1: bank %0d got a decision of context %0d before the commit's state response", b, commit_context[b]);
  end

  // link reads taken by the link banks, by tag
  logic [TAGS-1:0] link_accepted;

  always_ff @(posedge clk) begin
    if (reset) begin
      link_accepted <= '0;
    end else begin
      if (rel_valid) begin
        link_accepted[rel_tag] <= 1'b0;
      end
      for (int l = 0; l < LINK_BANKS; l++) begin
        if (link_read_valid[l] && link_read_ready[l]) begin
          link_accepted[link_read[l].tag] <= 1'b1;
        end
      end
    end
  end

  // the release of an unmoved tail0, sent with its empty decision
  logic empty_release;

  always_comb begin
    empty_release = 1'b0;
    for (int b = 0; b < STATE_BANKS; b++) begin
      if (commit_decision_valid[b] && commit_decision[b].outcome == COMMIT_EMPTY
          && context_domain[commit_context[b]] == rel_domain && context_tail0[commit_context[b]] == rel_tag) begin
        empty_release = 1'b1;
      end
    end
  end

  // Rule 2: a head leaves only after the link read of its step was accepted
  assert property (@(posedge clk) disable iff (reset)
    !rel_valid || (link_accepted[rel_tag] || empty_release))
    else $error("rule 2: tag %0d of domain 0x%03h released before a link read of it was accepted", rel_tag, rel_domain);

  // head changes that decisions owe, by domain
  logic [DOMAINS-1:0]     head_owed;
  logic [DOMAINS-1:0]     owed_empty;
  logic [DOMAINS-1:0][TAG_W-1:0] owed_tag;
  logic [STATE_BANKS-1:0] head_change_taken;
  logic [STATE_BANKS-1:0] head_change_pays;
  logic [STATE_BANKS-1:0] empty_unowed;

  always_comb begin
    for (int b = 0; b < STATE_BANKS; b++) begin
      head_change_taken[b] = head_change_valid[b] && head_change_ready[b];
      head_change_pays[b]  = head_change_taken[b] && head_owed[head_change[b].domain]
                             && (owed_empty[head_change[b].domain] ? head_change[b].kind == HEAD_EMPTY
                                                                   : head_change[b].kind == HEAD_VISIT_END
                                                                     && head_change[b].tag == owed_tag[head_change[b].domain]);
      empty_unowed[b]      = head_change_taken[b] && head_change[b].kind == HEAD_EMPTY && !head_change_pays[b];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head_owed <= '0;
    end else begin
      for (int b = 0; b < STATE_BANKS; b++) begin
        if (head_change_pays[b]) begin
          head_owed[head_change[b].domain] <= 1'b0;
        end
      end
      for (int c = 0; c < CONTEXTS; c++) begin
        if (decision_ends[c]) begin
          head_owed[context_domain[c]] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CONTEXTS; c++) begin
      if (decision_ends[c]) begin
        owed_empty[context_domain[c]] <= decision_empty[c];
        owed_tag[context_domain[c]]   <= context_tail0[c];
      end
    end
  end

  // head changes owed by each bank, and how long its port has been quiet
  logic [STATE_BANKS-1:0][4:0] owed_count;
  logic [STATE_BANKS-1:0][9:0] owed_wait;

  always_ff @(posedge clk) begin
    for (int b = 0; b < STATE_BANKS; b++) begin
      logic [4:0] added;
      added = '0;
      for (int c = 0; c < CONTEXTS; c++) begin
        if (decision_ends[c] && state_bank_of(context_domain[c]) == 3'(b)) begin
          added = added + 5'd1;
        end
      end
      if (reset) begin
        owed_count[b] <= '0;
        owed_wait[b]  <= '0;
      end else begin
        owed_count[b] <= owed_count[b] + added - 5'(head_change_pays[b]);
        if (head_change_taken[b] || owed_count[b] == '0) begin
          owed_wait[b] <= '0;
        end else begin
          owed_wait[b] <= owed_wait[b] + 10'd1;
        end
      end
    end
  end

  // head change outputs while they wait for the tag status
  logic [STATE_BANKS-1:0]         head_change_waited;
  head_change_t [STATE_BANKS-1:0] head_change_held;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_change_waited <= '0;
    end else begin
      head_change_waited <= head_change_valid & ~head_change_ready;
    end
    head_change_held <= head_change;
  end

  // Rule 3: every keep or empty decision gets its own head change, which
  // is held until the tag status takes it
  for (genvar b = 0; b < STATE_BANKS; b++) begin : g_head_change
    assert property (@(posedge clk) disable iff (reset)
      !head_change_waited[b] || (head_change_valid[b] && head_change[b] == head_change_held[b]))
      else $error("rule 3: bank %0d dropped or changed a head change that was waiting", b);

    assert property (@(posedge clk) disable iff (reset)
      !empty_unowed[b])
      else $error("rule 3: bank %0d sent HEAD_EMPTY of domain 0x%03h without an empty decision", b, head_change[b].domain);

    assert property (@(posedge clk) disable iff (reset)
      owed_wait[b] < 10'(OWED_LIMIT))
      else $error("rule 3: bank %0d owes %0d head changes of decisions and sent none for %0d cycles", b, owed_count[b], OWED_LIMIT);
  end

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_owed
    assert property (@(posedge clk) disable iff (reset)
      !decision_ends[c] || !head_owed[context_domain[c]])
      else $error("rule 3: domain 0x%03h decided again before the head change of its last decision left", context_domain[c]);
  end

  // domains whose visit has sent its last request
  logic [DOMAINS-1:0] visit_closed;

  always_ff @(posedge clk) begin
    if (reset) begin
      visit_closed <= '0;
    end else begin
      for (int b = 0; b < STATE_BANKS; b++) begin
        if (engine_request_valid[b] && engine_request_ready[b]) begin
          case (engine_request[b].op)
            STATE_VISIT:                visit_closed[engine_request[b].domain] <= 1'b0;
            STATE_UPDATE, STATE_FIXUP:  visit_closed[engine_request[b].domain] <= 1'b1;
            default: ;
          endcase
        end
      end
      for (int c = 0; c < CONTEXTS; c++) begin
        if (decision_ends[c]) begin
          visit_closed[context_domain[c]] <= 1'b1;
        end
      end
    end
  end

  // tail0 of each domain's commit and whether it has left
  // A fix-up can wait in the engine's lane while its context begins another
  // visit and takes that visit's commit, so these are kept by domain, which
  // is in one visit at a time, and not by context.
  logic [DOMAINS-1:0][TAG_W-1:0] domain_tail0;
  logic [DOMAINS-1:0]            tail0_left;

  always_ff @(posedge clk) begin
    for (int b = 0; b < STATE_BANKS; b++) begin
      if (engine_request_valid[b] && engine_request_ready[b] && engine_request[b].op == STATE_COMMIT) begin
        domain_tail0[engine_request[b].domain] <= engine_request[b].tag;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tail0_left <= '0;
    end else begin
      if (rel_valid && rel_tag == domain_tail0[rel_domain]) begin
        tail0_left[rel_domain] <= 1'b1;
      end
      for (int b = 0; b < STATE_BANKS; b++) begin
        if (engine_request_valid[b] && engine_request_ready[b] && engine_request[b].op == STATE_COMMIT) begin
          tail0_left[engine_request[b].domain] <= 1'b0;
        end
      end
    end
  end

  // Rule 4: an empty decision leaves with its tail0, a fix-up only after
  // tail0 has left, and no release follows the end of its visit
  for (genvar b = 0; b < STATE_BANKS; b++) begin : g_tail0
    assert property (@(posedge clk) disable iff (reset)
      !(commit_decision_valid[b] && commit_decision[b].outcome == COMMIT_EMPTY)
      || (rel_valid && rel_domain == context_domain[commit_context[b]] && rel_tag == context_tail0[commit_context[b]]))
      else $error("rule 4: empty decision of context %0d without its tail0 on the release port", commit_context[b]);

    assert property (@(posedge clk) disable iff (reset)
      !(engine_request_valid[b] && engine_request[b].op == STATE_FIXUP) || tail0_left[engine_request[b].domain])
      else $error("rule 4: fix-up of context %0d before tail0 of domain 0x%03h left", engine_request[b].ctx, engine_request[b].domain);
  end

  assert property (@(posedge clk) disable iff (reset)
    !rel_valid || !visit_closed[rel_domain])
    else $error("rule 4: tag %0d of domain 0x%03h released after its visit ended", rel_tag, rel_domain);

  // credits and reservations as the streams show them
  logic [PORTS-1:0][CREDIT_W-1:0] credit_seen;
  logic [PORTS-1:0][5:0]          reserve_seen;

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      logic              returned;
      logic              taken;
      logic [CREDIT_W:0] sum;
      returned = credit_return_valid && credit_return_port == PORT_W'(p);
      taken    = credit_take_valid && credit_take_port == PORT_W'(p);
      sum      = (CREDIT_W+1)'(credit_seen[p]) + (CREDIT_W+1)'(returned ? credit_return_count : 9'd0) - (CREDIT_W+1)'(taken);
      if (reset) begin
        credit_seen[p]  <= '0;
        reserve_seen[p] <= '0;
      end else begin
        credit_seen[p]  <= sum[CREDIT_W] ? '1 : sum[CREDIT_W-1:0];
        reserve_seen[p] <= reserve_seen[p] + 6'(pick[p]) + 6'(credit_grant && credit_request_port == PORT_W'(p))
                           - 6'(taken) - 6'(reservation_drop_valid && reservation_drop_port == PORT_W'(p));
      end
    end
  end

  // Rule 5: reservations, from picks and grants alike, never exceed the
  // credit, and every take has a credit and a reservation
  for (genvar p = 0; p < PORTS; p++) begin : g_credit
    assert property (@(posedge clk) disable iff (reset)
      CREDIT_W'(reserve_seen[p]) <= credit_seen[p])
      else $error("rule 5: port %0d holds %0d reservations against %0d credits", p, reserve_seen[p], credit_seen[p]);
  end

  assert property (@(posedge clk) disable iff (reset)
    !credit_take_valid || (credit_seen[credit_take_port] != '0 && reserve_seen[credit_take_port] != '0))
    else $error("rule 5: credit take on port %0d without a credit and a reservation", credit_take_port);

  assert property (@(posedge clk) disable iff (reset)
    !reservation_drop_valid || reserve_seen[reservation_drop_port] != '0)
    else $error("rule 5: reservation drop on port %0d that holds none", reservation_drop_port);

  // racing cycles of the five cases, counted by a coverage build
  logic commit_waits;
  logic decision_beside_head_change;
  logic decision_while_stalled;
  logic moved_decision;
  logic enqueue_in_commit;
  logic link_read_waits_after_descriptor;

  always_comb begin
    commit_waits                     = 1'b0;
    decision_beside_head_change      = 1'b0;
    decision_while_stalled           = 1'b0;
    moved_decision                   = 1'b0;
    enqueue_in_commit                = 1'b0;
    link_read_waits_after_descriptor = 1'b0;
    for (int b = 0; b < STATE_BANKS; b++) begin
      if (engine_request_valid[b] && !engine_request_ready[b] && engine_request[b].op == STATE_COMMIT) begin
        commit_waits = 1'b1;
      end
      if (commit_decision_valid[b] && commit_decision[b].outcome != COMMIT_MOVED) begin
        decision_beside_head_change = decision_beside_head_change || (head_change_valid[b] && !head_change_ready[b]);
        decision_while_stalled      = decision_while_stalled || !event_ready;
      end
      if (commit_decision_valid[b] && commit_decision[b].outcome == COMMIT_MOVED) begin
        moved_decision = 1'b1;
      end
    end
    for (int c = 0; c < CONTEXTS; c++) begin
      if (enqueue_valid && enqueue_ready && (commit_open[c] || commit_parked[c]) && context_domain[c] == enqueue_request.domain) begin
        enqueue_in_commit = 1'b1;
      end
    end
    for (int l = 0; l < LINK_BANKS; l++) begin
      if (link_read_valid[l] && !link_read_ready[l] && descriptor_seen[link_read[l].ctx]) begin
        link_read_waits_after_descriptor = 1'b1;
      end
    end
  end

  cover_case1_commit_waits:
    cover property (@(posedge clk) disable iff (reset) commit_waits);
  cover_case1_descriptor_before_commit_response:
    cover property (@(posedge clk) disable iff (reset) (descriptor_back & commit_open) != '0);
  cover_case2_link_response_after_descriptor:
    cover property (@(posedge clk) disable iff (reset) (link_back & descriptor_seen) != '0);
  cover_case2_link_read_waits_after_descriptor:
    cover property (@(posedge clk) disable iff (reset) link_read_waits_after_descriptor);
  cover_case2_link_read_forwarded_in_crossbar:
    cover property (@(posedge clk) disable iff (reset) (link_bank_read_valid & link_bank_read_ready & link_bank_read_forward) != '0);
  cover_case3_events_stalled:
    cover property (@(posedge clk) disable iff (reset) !event_ready);
  cover_case3_decision_beside_waiting_head_change:
    cover property (@(posedge clk) disable iff (reset) decision_beside_head_change);
  cover_case3_decision_while_events_stalled:
    cover property (@(posedge clk) disable iff (reset) decision_while_stalled);
  cover_case4_enqueue_during_commit:
    cover property (@(posedge clk) disable iff (reset) enqueue_in_commit);
  cover_case4_moved_decision:
    cover property (@(posedge clk) disable iff (reset) moved_decision);
  cover_case5_request_beside_pick:
    cover property (@(posedge clk) disable iff (reset) credit_request_valid && pick[credit_request_port]);
  cover_case5_request_refused_beside_pick:
    cover property (@(posedge clk) disable iff (reset) credit_request_valid && pick[credit_request_port] && !credit_grant);
  cover_case5_take_beside_pick:
    cover property (@(posedge clk) disable iff (reset) credit_take_valid && pick[credit_take_port]);

endmodule

// Completion lookup window

module ors_lookup_checks
  import ors_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             lookup_valid,
  input  logic [TAG_W-1:0] lookup_tag,
  input  logic             complete_valid,
  input  logic             complete_ready,
  input  logic [TAG_W-1:0] complete_tag
);

  // tags of the last three lookups, newest first
  logic [2:0]            seen_valid;
  logic [2:0][TAG_W-1:0] seen_tag;

  always_ff @(posedge clk) begin
    if (reset) begin
      seen_valid <= '0;
    end else if (lookup_valid) begin
      seen_valid <= {seen_valid[1:0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      seen_tag <= {seen_tag[1:0], lookup_tag};
    end
  end

  logic [2:0] seen_match;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      seen_match[k] = seen_valid[k] && seen_tag[k] == complete_tag;
    end
  end

  // The tag status reads the waiting bit of a completion from the last
  // three lookups made before the completion's cycle, so its tag must be
  // among them.
  assert property (@(posedge clk) disable iff (reset)
    !(complete_valid && complete_ready) || seen_match != '0)
    else $error("lookup window: completion of tag %0d is not among the last three lookups (%0d, %0d, %0d)",
                complete_tag, seen_tag[0], seen_tag[1], seen_tag[2]);

  cover_lookup_oldest:
    cover property (@(posedge clk) disable iff (reset) complete_valid && complete_ready && seen_match == 3'b100);

endmodule

bind ors_completion ors_lookup_checks u_lookup_checks (
  .clk            (clk),
  .reset          (reset),
  .lookup_valid   (ts_lookup_valid),
  .lookup_tag     (ts_lookup_tag),
  .complete_valid (ts_complete_valid),
  .complete_ready (ts_complete_ready),
  .complete_tag   (ts_complete_tag)
);
