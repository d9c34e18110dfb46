// Calabar-ORS protocol case testbench

module ors_case_tb;
  import ors_ref_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam longint WATCHDOG = 120000;

  // ------------------------------------------------------------------------
  // harness

  `include "ors_harness.svh"

  // ------------------------------------------------------------------------
  // run state

  string        case_name = "";

  // reuse items go ahead of the directed ones
  enq_item_t    enq_reuse[$];

  // tags the case keeps for itself, and automatic completions of
  // background traffic
  bit           kept[TAGS];
  int           auto_length[TAGS];
  int           auto_lag = 2;
  int           auto_lag_spread = 0;
  int           auto_duplicate_permille = 0;
  int           auto_due_tag[$];
  longint       auto_due_cycle[$];

  // a tag whose duplicate completion is still queued stays out of the pool
  bit           duplicate_held[TAGS];
  bit           duplicate_freed[TAGS];

  // reuse of a tag in the cycle after its release
  int           reuse_domain[TAGS];
  int           reuse_follow[TAGS];

  // items offered in the first cycle after a core reset
  enq_item_t    reset_enq_queue[$];
  crd_item_t    reset_crd_queue[$];
  bit           reset_tag[TAGS];

  // credit kept topped up on these ports
  int           plenty_ports[$];
  int           plenty_low = 8;
  int           plenty_refill = 32;

  // ------------------------------------------------------------------------
  // start

  initial begin
    void'($value$plusargs("case=%s", case_name));
    harness_setup();
    for (int t = 0; t < TAGS; t++) begin
      kept[t]         = 1'b0;
      auto_length[t]  = -1;
      reuse_domain[t] = -1;
      reuse_follow[t] = -1;
      reset_tag[t]    = 1'b0;
      duplicate_held[t]  = 1'b0;
      duplicate_freed[t] = 1'b0;
    end
    start_clocks($sformatf("case %s", case_name));
    fork
      run_case();
    join_none
  end

  // A core reset discards every tag in flight, so the pool is rebuilt and
  // nothing queued before the reset is offered after it.
  function automatic void flush_bench();
    enq_reuse.delete();
    auto_due_tag.delete();
    auto_due_cycle.delete();
    enq_queue = reset_enq_queue;
    cpl_queue.delete();
    crd_queue = reset_crd_queue;
    reset_enq_queue.delete();
    reset_crd_queue.delete();
    free_tags.delete();
    for (int t = 0; t < TAGS; t++) begin
      auto_length[t]  = -1;
      reuse_domain[t] = -1;
      reuse_follow[t] = -1;
      if (duplicate_held[t])
        kept[t] = 1'b0;
      duplicate_held[t]  = 1'b0;
      duplicate_freed[t] = 1'b0;
      if (!kept[t] && !reset_tag[t])
        free_tags.push_back(t);
    end
  endfunction

  function automatic bit bench_idle();
    return enq_reuse.size() == 0 && auto_due_tag.size() == 0;
  endfunction

  // ------------------------------------------------------------------------
  // transfers seen at the rising edge

  function automatic void released(int tag, int port);
    if (reuse_domain[tag] >= 0) begin
      enq_reuse.push_back('{domain: 12'(reuse_domain[tag]), tag: 11'(tag), manual: 1'b0});
      if (reuse_follow[tag] >= 0)
        enq_reuse.push_back('{domain: 12'(reuse_domain[tag]), tag: 11'(reuse_follow[tag]), manual: 1'b0});
      reuse_domain[tag] = -1;
      reuse_follow[tag] = -1;
    end else if (!kept[tag]) begin
      free_tags.push_back(tag);
    end else if (duplicate_held[tag]) begin
      duplicate_freed[tag] = 1'b1;
    end
  endfunction

  function automatic void enqueued(int tag);
    if (auto_length[tag] >= 0) begin
      auto_due_tag.push_back(tag);
      auto_due_cycle.push_back(cycle + auto_lag + rng.below(auto_lag_spread + 1));
    end
  endfunction

  function automatic void completed(int tag);
    if (cpl_injected && duplicate_held[tag]) begin
      duplicate_held[tag] = 1'b0;
      kept[tag] = 1'b0;
      if (duplicate_freed[tag]) begin
        duplicate_freed[tag] = 1'b0;
        free_tags.push_back(tag);
      end
    end
  endfunction

  // ------------------------------------------------------------------------
  // stream sources

  function automatic bit next_enqueue(output enq_item_t item);
    if (enq_reuse.size() > 0)
      item = enq_reuse.pop_front();
    else if (enq_queue.size() > 0)
      item = enq_queue.pop_front();
    else
      return 1'b0;
    return 1'b1;
  endfunction

  // Automatic completions come after the queued ones, the oldest due first.
  // A duplicate goes right behind its completion.
  function automatic bit next_completion(output cpl_item_t item);
    int due = -1;
    if (cpl_queue.size() > 0) begin
      item = cpl_queue.pop_front();
      return 1'b1;
    end
    foreach (auto_due_tag[i])
      if (due < 0 && auto_due_cycle[i] <= cycle)
        due = i;
    if (due < 0)
      return 1'b0;
    begin
      int tag = auto_due_tag[due];
      auto_due_tag.delete(due);
      auto_due_cycle.delete(due);
      item = '{tag: 11'(tag), domain: 12'(model.tag_domain[tag]), handle: 20'(rng.next()), length: 14'(auto_length[tag]), injected: 1'b0};
      auto_length[tag] = -1;
      if (auto_duplicate_permille > 0 && rng.chance(auto_duplicate_permille)) begin
        cpl_queue.push_back('{tag: 11'(tag), domain: 12'(model.tag_domain[tag]), handle: 20'(rng.next()), length: 14'(rng.next()), injected: 1'b1});
        kept[tag] = 1'b1;
        duplicate_held[tag] = 1'b1;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit next_credit(output crd_item_t item);
    int port = -1;
    if (crd_queue.size() > 0) begin
      item = crd_queue.pop_front();
      return 1'b1;
    end
    foreach (plenty_ports[i])
      if (port < 0 && model.credit[plenty_ports[i]] < plenty_low)
        port = plenty_ports[i];
    if (port < 0)
      return 1'b0;
    item = '{port: 5'(port), count: 9'(plenty_refill)};
    return 1'b1;
  endfunction

  // ------------------------------------------------------------------------
  // common steps

  // keep tags out of the pool for the case's own use
  function automatic void keep_tags(int tags[$]);
    foreach (tags[i]) begin
      kept[tags[i]] = 1'b1;
      foreach (free_tags[j])
        if (free_tags[j] == tags[i]) begin
          free_tags.delete(j);
          break;
        end
    end
  endfunction

  function automatic void enqueue(int domain, int tag);
    enq_queue.push_back('{domain: 12'(domain), tag: 11'(tag), manual: 1'b0});
  endfunction

  function automatic void enqueue_auto(int domain, int tag, int length);
    auto_length[tag] = length;
    enqueue(domain, tag);
  endfunction

  // complete what waits, credit every port that needs it and wait for
  // empty lists
  task automatic drain(int limit, string what);
    int waited = 0;
    int ports[$] = plenty_ports;
    plenty_ports.delete();
    for (int p = 0; p < PORTS; p++)
      plenty_ports.push_back(p);
    while (model.queued_tags > 0 || !streams_idle()) begin
      @(negedge clk);
      if (++waited > limit) begin
        int port = model.first_stuck_port();
        fail($sformatf("%s: %0d tags still queued after %0d cycles (port %0d, domain 0x%03h)",
                       what, model.queued_tags, limit, port, port >= 0 ? model.first_stuck_domain(port) : -1));
      end
    end
    plenty_ports = ports;
  endtask

  // ------------------------------------------------------------------------
  // start and end

  // the reset of the bring-up has filled the pool already, so fill it again
  // here in order
  task automatic bring_up_case();
    bring_up();
    free_tags.delete();
    for (int t = 0; t < TAGS; t++)
      if (!kept[t])
        free_tags.push_back(t);
  endtask

  task automatic finish_run();
    phase("final drain");
    drain(20000, "final drain");
    plenty_ports.delete();
    phase("credit left on each port spent to 0");
    spend_credit(2000, "credit spent to 0");
    cycles(64);
    if (model.queued_tags != 0)
      fail("lists not empty at the end");
    check_drop_count();
    note($sformatf("releases %0d enqueues %0d completions %0d", model.releases, model.enqueues, model.completions));
    $display("BENCH PASS");
    $finish;
  endtask

  task automatic run_case();
    bring_up_case();
    case (case_name)
      "commit_wait":    case_commit_wait();
      "link_read":      case_link_read();
      "head_stall":     case_head_stall();
      "tail_order":     case_tail_order();
      "credit_pick":    case_credit_pick();
      "peek_race":      case_peek_race();
      "repick":         case_repick();
      "reset_visit":    case_reset_visit();
      "latency":        case_latency();
      "one_port":       case_one_port();
      "lookup_window":  case_lookup_window();
      "fixup_busy":     case_fixup_busy();
      "rate":           case_rate();
      default:          fail($sformatf("unknown +case=%s", case_name));
    endcase
    finish_run();
  endtask

  // ------------------------------------------------------------------------
  // Case 1: commit decision before the commit is parked. Domains D and D + 8
  // share a state bank and each holds one tag longer than its quantum, so
  // their visits end on COMMIT_KEEP, while enqueues to D + 2048 and
  // D + 2056, the other halves of their state words, keep the bank queue
  // full in front of each commit. D runs from 0 to 7, so every state bank
  // takes three rounds, first with an enqueue in every cycle and then with
  // sparser ones that find the queue nearly empty while the park slots
  // hold commits. The run reaches the racing cycle, a keep visit's
  // descriptor back while its commit waits for the bank's answer
  // (cover_case1_descriptor_before_commit_response in ors_rule_checks).

  bit busy_enqueues = 1'b0;

  task automatic enqueue_stream(int domains[$], int permille);
    while (busy_enqueues) begin
      @(negedge clk);
      if (permille >= 1000) begin
        while (enq_queue.size() < 2 && free_tags.size() > 64)
          enqueue_auto(domains[rng.below(domains.size())], take_tag(), rng.range(64, 1500));
      end else if (enq_queue.size() == 0 && free_tags.size() > 64 && rng.chance(permille)) begin
        enqueue_auto(domains[rng.below(domains.size())], take_tag(), rng.range(64, 1500));
      end
    end
  endtask

  task automatic case_commit_wait();
    int lengths[$] = '{200, 200, 130, 255, 64, 200, 199, 192, 200, 255, 130, 200, 64, 199, 200, 192,
                       255, 200, 192, 130, 200, 64, 255, 199};
    int tags[$] = '{5, 13};

    phase("case 1: commit decision before the commit is parked");
    keep_tags(tags);
    set_quantum(0, 64);
    set_quantum(16, 4096);
    sync_quanta();
    plenty_ports = '{16};
    auto_lag = 24;

    foreach (lengths[round]) begin
      int quiet[$] = '{round % 8, round % 8 + 8};
      int busy[$] = '{quiet[0] + 2048, quiet[1] + 2048};
      int permille = round < 8 ? 1000 : round < 16 ? 300 : 500;
      longint start;
      phase($sformatf("round %0d: tags of %0d and %0d bytes in domains 0x%03h and 0x%03h under QUANTUM 64, enqueues to 0x%03h and 0x%03h in %0d of 1,000 cycles",
                      round, lengths[round], lengths[23 - round], quiet[0], quiet[1], busy[0], busy[1], permille));
      busy_enqueues = 1'b1;
      fork
        enqueue_stream(busy, permille);
      join_none
      cycles(round % 4);
      enqueue(quiet[0], tags[0]);
      enqueue(quiet[1], tags[1]);
      credit_now(0, 2);
      wait_queued(tags[1]);
      complete_tag(tags[0], lengths[round]);
      complete_tag(tags[1], lengths[23 - round]);
      wait_complete(tags[1]);
      start = cycle;
      foreach (tags[i])
        wait_released(tags[i], 3000, "commit wait");
      note($sformatf("tags %0d and %0d released %0d and %0d cycles after their completions",
                     tags[0], tags[1], tag_rel_cycle[tags[0]] - start, tag_rel_cycle[tags[1]] - start));
      busy_enqueues = 1'b0;
      drain(6000, "commit wait");
    end
  endtask

  // ------------------------------------------------------------------------
  // Case 2: head released before its link read is accepted. Domain S holds
  // A and B, and appends behind tails in link bank 0 keep that bank
  // writing. A is enqueued again to domain T in the cycle after it leaves,
  // and C behind it, which rewrites link[A]. A last phase sends every
  // append through link bank 2, where the link read of a moved tail can
  // meet its own write still held in the link crossbar. The link banks take
  // every read at once, so the refused read of the protocol models never
  // occurs here; the run reaches link answers after the descriptor and
  // reads answered from the crossbar (cover_case2_* in ors_rule_checks).

  task automatic append_link_bank(int domains[$], int tags[$]);
    int index = 0;
    while (busy_enqueues && tags.size() > 0) begin
      @(negedge clk);
      if (enq_queue.size() < 2) begin
        enqueue_auto(domains[index % domains.size()], tags.pop_front(), 64);
        index++;
      end
    end
  endtask

  task automatic case_link_read();
    int busy[$];
    int shared[$];
    int background[$];
    int appends[$];
    int next_cycle_reuses = 0;
    int rounds = 12;

    phase("case 2: head released before its link read is accepted");
    plenty_ports = '{0};
    auto_lag = 8;
    for (int i = 0; i < 4; i++)
      background.push_back(port_domain(9, 3 * i + 2));

    for (int round = 0; round < rounds; round++) begin
      int first = 8 + 16 * round;
      int second = first + 1;
      int follower = first + 4;
      int source = port_domain(0, 1 + 4 * round);
      int target = port_domain(0, 3 + 4 * round);
      phase($sformatf("round %0d: tags %0d and %0d in domain 0x%03h, %0d reused in domain 0x%03h",
                      round, first, second, source, first, target));
      keep_tags('{first, second, follower, first - 8, first - 4});

      // tails of link bank 0, with two of the word of A among them
      appends.delete();
      for (int t = 1024 + 64 * round; t < 1024 + 64 * round + 64; t += 4)
        appends.push_back(t);
      appends.insert(3, first - 8);
      appends.insert(6, first - 4);
      keep_tags(appends);
      busy_enqueues = 1'b1;
      fork
        append_link_bank(background, appends);
      join_none
      cycles(6);

      reuse_domain[first] = target;
      reuse_follow[first] = follower;
      enqueue(source, first);
      enqueue(source, second);
      wait_queued(second);
      complete_tag(first, 300);
      cycles(round % 6);
      complete_tag(second, 400);
      wait_released(first, 1000, "link read");
      wait_queued(follower);
      if (tag_enq_cycle[first] == tag_rel_cycle[first] + 1)
        next_cycle_reuses++;
      complete_tag(first, 500);
      complete_tag(follower, 600);
      wait_released(second, 1000, "link read");
      wait_released(follower, 1000, "link read");
      busy_enqueues = 1'b0;
      cycles(2);
      drain(4000, "link read");
      for (int i = 0; i < appends.size(); i++)
        kept[appends[i]] = 1'b0;
    end
    note($sformatf("%0d of %0d reuses were enqueued in the cycle after the release", next_cycle_reuses, rounds));
    if (next_cycle_reuses == 0)
      fail("no tag was reused in the cycle after its release");

    // Every tag of this phase has tag[1:0] = 2, so all appends write link
    // bank 2, and visits that meet an append read the link of their moved
    // tail while several state banks compete for that bank.
    phase("appends of 16 domains over every state bank through link bank 2");
    busy.delete();
    for (int i = 0; i < 16; i++)
      busy.push_back(port_domain(4 * (i % 8) + i / 8, 9 * i));
    for (int t = 2; t < TAGS; t += 4)
      if (!kept[t])
        shared.push_back(t);
    keep_tags(shared);
    plenty_ports.delete();
    for (int p = 0; p < PORTS; p++)
      plenty_ports.push_back(p);
    auto_lag = 3;
    for (int step = 0; step < 3000; step++) begin
      @(negedge clk);
      if (enq_queue.size() < 2 && shared.size() > 0 && rng.chance(900)) begin
        int tag = shared.pop_front();
        enqueue_auto(busy[rng.below(busy.size())], tag, rng.range(0, 300));
      end
      for (int t = 2; t < TAGS; t += 4)
        if (kept[t] && model.tag_state[t] == TAG_FREE && tag_rel_cycle[t] == cycle - 1)
          shared.push_back(t);
    end
    note($sformatf("%0d releases after the appends through link bank 2", model.releases));
  endtask

  // ------------------------------------------------------------------------
  // Case 3: commit decision while head changes are stalled. Heads of 16
  // leaf words complete in consecutive cycles and fill the finder's pending
  // slots, while single-tag visits in 16 other words end with COMMIT_EMPTY.
  // The 16 words get no credit until the singles have left. Each visit
  // ends with a clear that cancels its word's set in the slot, so words
  // whose domains are visited at once never fill the slots. The run sends
  // decisions while event_ready is low
  // (cover_case3_decision_while_events_stalled in ors_rule_checks).

  task automatic case_head_stall();
    int flood[$];
    int single[$];
    int rounds = 14;

    phase("case 3: commit decision while head changes are stalled");
    for (int i = 0; i < 16; i++) begin
      flood.push_back(64 * i);
      single.push_back(3072 + 64 * i + 5);
    end
    for (int p = 24; p < PORTS; p++)
      plenty_ports.push_back(p);

    for (int round = 0; round < rounds; round++) begin
      int flood_tags[$];
      int single_tags[$];
      int probe_tags[$];
      phase($sformatf("round %0d: 16 single-tag visits, then 16 leaf words set %0d cycles later", round, round));
      foreach (flood[i]) begin
        flood_tags.push_back(take_tag());
        enqueue(flood[i], flood_tags[i]);
      end
      foreach (single[i]) begin
        single_tags.push_back(take_tag());
        enqueue(single[i], single_tags[i]);
      end
      wait_queued(single_tags[15]);
      cycles(30);
      foreach (single_tags[i])
        complete_tag(single_tags[i], 64);
      while (cpl_queue.size() > 0)
        @(negedge clk);
      cycles(round);
      foreach (flood_tags[i])
        complete_tag(flood_tags[i], 64);
      foreach (single_tags[i])
        wait_released(single_tags[i], 2000, "head stall");
      for (int p = 0; p < 8; p++)
        credit_now(p, 2);
      foreach (flood_tags[i])
        wait_released(flood_tags[i], 2000, "head stall");

      // A domain left ready by mistake would release a head that is not
      // complete, which the model rejects.
      foreach (flood[i]) begin
        probe_tags.push_back(take_tag());
        enqueue(flood[i], probe_tags[$]);
      end
      foreach (single[i]) begin
        probe_tags.push_back(take_tag());
        enqueue(single[i], probe_tags[$]);
      end
      wait_queued(probe_tags[$]);
      for (int p = 0; p < 8; p++)
        credit_now(p, 2);
      cycles(80);
      foreach (probe_tags[i])
        complete_tag(probe_tags[i], rng.range(0, 1500));
      foreach (probe_tags[i])
        wait_released(probe_tags[i], 2000, "head stall probe");
    end
  endtask

  // ------------------------------------------------------------------------
  // Case 4: old tail released after a later visit's release. Domain 0 holds
  // tag 2 alone; tag 0 joins it at offsets swept across the commit of its
  // visit, while 15 backlogged domains keep the release port busy. Enqueues
  // meet the open commit, and the sweep gives both COMMIT_EMPTY and
  // COMMIT_MOVED (cover_case4_* in ors_rule_checks).

  task automatic keep_backlog(int domains[$], int depth);
    while (busy_enqueues) begin
      @(negedge clk);
      foreach (domains[i])
        if (model.list[domains[i]].size() < depth && enq_queue.size() < 2 && free_tags.size() > 64)
          enqueue_auto(domains[i], take_tag(), 64);
    end
  endtask

  task automatic case_tail_order();
    int busy[$];
    int offsets = 40;
    int old_tail = 2;
    int new_tag = 0;
    int next_cycle_completions = 0;

    phase("case 4: old tail released after a later visit's release");
    keep_tags('{old_tail, new_tag});
    for (int p = 1; p < 16; p++)
      busy.push_back(port_domain(p, 10));
    plenty_ports.push_back(0);
    foreach (busy[i])
      plenty_ports.push_back(busy[i] / PORT_DOMAINS);
    auto_lag = 2;
    busy_enqueues = 1'b1;
    fork
      keep_backlog(busy, 6);
    join_none
    cycles(100);

    for (int offset = 0; offset < offsets; offset++) begin
      phase($sformatf("offset %0d: tag %0d joins domain 0 %0d cycles after tag %0d completes", offset, new_tag, offset, old_tail));
      enqueue(0, old_tail);
      wait_queued(old_tail);
      cycles(4);
      complete_tag(old_tail, rng.range(0, 1500));
      wait_complete(old_tail);
      cycles(offset);
      enq_reuse.push_back('{domain: 12'd0, tag: 11'(new_tag), manual: 1'b0});
      wait_queued(new_tag);
      complete_tag(new_tag, rng.range(0, 1500));
      wait_released(old_tail, 2000, "tail order");
      wait_released(new_tag, 2000, "tail order");
      if (tag_cpl_cycle[new_tag] == tag_enq_cycle[new_tag] + 1)
        next_cycle_completions++;
      if (tag_rel_cycle[old_tail] >= tag_rel_cycle[new_tag])
        fail($sformatf("tag %0d left in cycle %0d, before tag %0d in cycle %0d", new_tag, tag_rel_cycle[new_tag], old_tail, tag_rel_cycle[old_tail]));
      note($sformatf("tag %0d enqueued %0d cycles before tag %0d left", new_tag, tag_rel_cycle[old_tail] - tag_enq_cycle[new_tag], old_tail));
    end
    busy_enqueues = 1'b0;
    note($sformatf("tag %0d completed in the cycle after its enqueue at %0d of %0d offsets", new_tag, next_cycle_completions, offsets));
  endtask

  // ------------------------------------------------------------------------
  // Case 5: credit taken beside a pick of the same port. Domain 0 holds two
  // 64-byte tags and domain 1 one; port 0 gets two credits, then a third at
  // an offset swept from its first release. Extra reservations are asked
  // beside a pick of their port and some are refused
  // (cover_case5_* in ors_rule_checks).

  task automatic case_credit_pick();
    int offsets = 32;
    int trickle_domains[$];

    phase("case 5: credit taken beside a pick of the same port");

    set_quantum(0, 4096);
    sync_quanta();

    for (int offset = 0; offset < offsets; offset++) begin
      int tags[$];
      longint releases;
      phase($sformatf("offset %0d: third credit %0d cycles after the first release", offset, offset));
      for (int i = 0; i < 3; i++) begin
        tags.push_back(take_tag());
        enqueue(i < 2 ? 0 : 1, tags[i]);
      end
      wait_queued(tags[2]);
      foreach (tags[i])
        complete_tag(tags[i], 64);
      wait_complete(tags[2]);
      cycles(30);
      releases = model.port_releases[0];
      credit_now(0, 2);
      while (model.port_releases[0] == releases)
        @(negedge clk);
      cycles(offset);
      credit_now(0, 1);
      foreach (tags[i])
        wait_released(tags[i], 1000, "credit pick");
      cycles(20);
      if (model.credit[0] != 0)
        fail($sformatf("port 0 keeps %0d credits after three releases of three returned", model.credit[0]));
    end

    // At seed 5 the second reservation is asked 11 to 12 cycles after the
    // credit, and every port has its own counters, so each port takes the
    // sweep.
    for (int p = 0; p < PORTS; p++)
      if (p != 0)
        set_quantum(p, 4096);
    sync_quanta();
    for (int port = 0; port < PORTS; port++) begin
      phase($sformatf("port %0d: picks of two domains swept across a second reservation", port));
      for (int offset = 7; offset <= 16; offset++)
        pick_pair(port, 40, offset);
    end

    // Three backlogged domains on every port, and credit returned a little
    // at a time, so that picks and extra reservations meet at one or two
    // free credits on each port.
    phase("credit trickled to three backlogged domains on every port");
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < 3; i++)
        trickle_domains.push_back(port_domain(p, 20 + 31 * i));
    auto_lag = 2;
    busy_enqueues = 1'b1;
    fork
      keep_backlog(trickle_domains, 3);
    join_none
    for (int step = 0; step < 3000; step++) begin
      int port = rng.below(PORTS);
      @(negedge clk);
      if (crd_queue.size() == 0 && model.credit[port] < 2)
        credit_now(port, rng.range(1, 3));
    end
    busy_enqueues = 1'b0;
    note($sformatf("%0d releases under trickled credit", model.releases));
  endtask

  // ------------------------------------------------------------------------
  // Shared steps of the release-rate cases

  // a free tag whose low bits are the given residue
  function automatic int take_tag_with(int residue, int modulus);
    foreach (free_tags[i])
      if (free_tags[i] % modulus == residue) begin
        int tag = free_tags[i];
        free_tags.delete(i);
        return tag;
      end
    fail($sformatf("bench error: no free tag with residue %0d of %0d", residue, modulus));
    return 0;
  endfunction

  task automatic wait_port_release(int port, longint releases, int limit, string what);
    int waited = 0;
    while (model.port_releases[port] == releases) begin
      @(negedge clk);
      if (++waited > limit)
        fail($sformatf("%s: no release on port %0d after %0d cycles", what, port, limit));
    end
  endtask

  // rst_n low for its minimum length, from a time off the clock edges
  task automatic pulse_core_reset();
    real length = (4.0 * pclk_period > 4.0 * clk_period) ? 4.0 * pclk_period : 4.0 * clk_period;
    #(rng.range(0, 1110) * 0.001);
    rst_n = 1'b0;
    #(length);
    rst_n = 1'b1;
    while (!core_up)
      @(negedge clk);
    note($sformatf("core ready %0d cycles after rst_n rose", ready_cycles));
  endtask

  // one enqueue a cycle, in turn over the domains, each completed a few
  // cycles later in order, with at most 512 tags waiting so that the drain
  // stays short
  task automatic feed_domains(int domains[$], int length_min, int length_max);
    int index = 0;
    while (busy_enqueues) begin
      @(negedge clk);
      if (enq_queue.size() < 2 && free_tags.size() > 64 && model.queued_tags < 512) begin
        enqueue_auto(domains[index], take_tag(), rng.range(length_min, length_max));
        index = (index + 1) % domains.size();
      end
    end
  endtask

  // releases per 1,000 cycles of one port, or of all ports when port < 0,
  // over a window that follows an egress pause and a warm-up
  task automatic measure_rate(int domains[$], int ports[$], int length_min, int length_max, int window,
                              string figure, output int permille);
    longint start;
    longint count = 0;
    plenty_ports.delete();
    plenty_low    = 64;
    plenty_refill = 256;
    auto_lag      = 2;
    busy_enqueues = 1'b1;
    fork
      feed_domains(domains, length_min, length_max);
    join_none
    cycles(160);
    plenty_ports = ports;
    cycles(600);
    start = model.releases;
    cycles(window);
    count = model.releases - start;
    permille = int'((1000 * count + window / 2) / window);
    note($sformatf("%0d releases in %0d cycles over %0d domains, backlog %0d tags", count, window, domains.size(), model.queued_tags));
    $display("FIGURE %s %0d", figure, permille);
    busy_enqueues = 1'b0;
    cycles(2);
    drain(20000, figure);
    plenty_ports.delete();
    plenty_low    = 8;
    plenty_refill = 32;
  endtask

  // ------------------------------------------------------------------------
  // Completions that meet the peek or lookup of the head they complete. The
  // next head of a domain completes at offsets swept across the step of the
  // head before it, and the tail at another offset, first on a quiet block
  // and then beside 15 backlogged ports that keep the peek ports loaded.
  // Then several heads of one domain become complete together while a visit
  // walks them, all of them at once with the head last, sixteen visits at
  // once on either peek port, and tags enqueued again after a stray
  // completion.

  task automatic next_head_sweep(int port, int offsets, string what);
    for (int offset = 0; offset < offsets; offset++) begin
      int domain = port_domain(port, 8 * (offset % 16) + offset / 16);
      int tags[$];
      for (int i = 0; i < 3; i++) begin
        tags.push_back(take_tag_with((offset + i) % 2, 2));
        enqueue(domain, tags[i]);
      end
      wait_queued(tags[2]);
      cycles(24);
      complete_tag(tags[0], rng.range(0, 1500));
      wait_complete(tags[0]);
      cycles(offset);
      complete_tag(tags[1], rng.range(0, 1500));
      if (offset % 4 == 1)
        cpl_queue.push_back('{tag: 11'(tags[0]), domain: 12'(domain), handle: 20'(rng.next()), length: 14'(rng.next()), injected: 1'b1});
      cycles((offset * 7) % offsets);
      complete_tag(tags[2], rng.range(0, 1500));
      foreach (tags[i])
        wait_released(tags[i], 2000, what);
      if (verbose)
        note($sformatf("offset %0d: tags %0d, %0d and %0d left %0d, %0d and %0d cycles after the first completion", offset,
                       tags[0], tags[1], tags[2], tag_rel_cycle[tags[0]] - tag_cpl_cycle[tags[0]],
                       tag_rel_cycle[tags[1]] - tag_cpl_cycle[tags[0]], tag_rel_cycle[tags[2]] - tag_cpl_cycle[tags[0]]));
    end
  endtask

  task automatic case_peek_race();
    int busy[$];

    phase("peek race: next head completed across the step of its head, quiet block");
    plenty_ports = '{0};
    next_head_sweep(0, 40, "peek race, quiet");

    phase("peek race: the same beside 15 backlogged ports");
    for (int p = 1; p < 16; p++)
      busy.push_back(port_domain(p, 10));
    foreach (busy[i])
      plenty_ports.push_back(busy[i] / PORT_DOMAINS);
    auto_lag = 2;
    busy_enqueues = 1'b1;
    fork
      keep_backlog(busy, 6);
    join_none
    cycles(100);
    next_head_sweep(0, 40, "peek race, busy");

    phase("peek race: seven heads completed together while a visit walks them");
    for (int offset = 0; offset < 16; offset++) begin
      int domain = port_domain(0, 100 + offset % 8);
      int tags[$];
      for (int i = 0; i < 8; i++) begin
        tags.push_back(take_tag());
        enqueue(domain, tags[i]);
      end
      wait_queued(tags[7]);
      cycles(24);
      complete_tag(tags[0], 64);
      wait_complete(tags[0]);
      cycles(offset);
      for (int i = 7; i >= 1; i--)
        complete_tag(tags[i], rng.range(0, 256));
      foreach (tags[i])
        wait_released(tags[i], 2000, "heads completed together");
    end

    phase("peek race: eight tags completed newest first, the head last");
    for (int round = 0; round < 8; round++) begin
      int domain = port_domain(0, 110 + round);
      int tags[$];
      for (int i = 0; i < 8; i++) begin
        tags.push_back(take_tag());
        enqueue(domain, tags[i]);
      end
      wait_queued(tags[7]);
      cycles(24);
      for (int i = 7; i >= 0; i--)
        complete_tag(tags[i], rng.range(0, 256));
      foreach (tags[i])
        wait_released(tags[i], 2000, "head completed last");
    end
    busy_enqueues = 1'b0;
    cycles(40);

    // Peek port k takes tags whose bit 0 is k. Sixteen visits start
    // together, with second tags all even, all odd, or mixed, so that the
    // contexts queue on one port or share both.
    for (int mode = 0; mode < 3; mode++) begin
      int tags[$];
      phase($sformatf("peek race: sixteen visits at once, second tags %s", mode == 0 ? "even" : mode == 1 ? "odd" : "mixed"));
      for (int p = 0; p < 16; p++) begin
        int domain = port_domain(p + 16, 20 + mode);
        if (model.credit[p + 16] < 4)
          credit_now(p + 16, 4);
        for (int i = 0; i < 4; i++) begin
          int parity = (mode == 2) ? (p + i) % 2 : (i == 1) ? mode : rng.below(2);
          tags.push_back(take_tag_with(parity, 2));
          enqueue(domain, tags[$]);
        end
      end
      wait_queued(tags[$]);
      cycles(24);
      for (int i = tags.size() - 1; i >= 0; i--)
        if (i % 4 != 0)
          complete_tag(tags[i], rng.range(0, 256));
      wait_completions_taken();
      for (int i = 0; i < tags.size(); i += 4)
        complete_tag(tags[i], rng.range(0, 256));
      foreach (tags[i])
        wait_released(tags[i], 2000, "visits at once");
    end

    // The first head of a visit is not peeked. A tag keeps its done bit
    // after its release, and a stray completion of it is dropped there, so
    // its next enqueue must clear the bit before its head change reads it.
    // A visit that trusted the old bit would release the tag before its
    // own completion, which the model rejects.
    phase("peek race: a tag enqueued again 1 to 16 cycles after a stray completion");
    for (int offset = 1; offset <= 16; offset++) begin
      int tag = take_tag();
      int first = port_domain(1, 40 + offset % 4);
      int second = port_domain(2, 40 + offset);
      if (model.credit[1] < 2)
        credit_now(1, 4);
      if (model.credit[2] < 2)
        credit_now(2, 4);
      enqueue(first, tag);
      wait_queued(tag);
      complete_tag(tag, 64);
      wait_released(tag, 200, "stray before reuse");
      claim_tag(tag);
      cpl_queue.push_back('{tag: 11'(tag), domain: 12'(first), handle: 20'(rng.next()), length: 14'(77), injected: 1'b1});
      wait_completions_taken();
      cycles(offset - 1);
      enqueue(second, tag);
      wait_queued(tag);
      cycles(40);
      complete_tag(tag, 64);
      wait_released(tag, 200, "stray before reuse");
    end
  endtask

  // ------------------------------------------------------------------------
  // A domain picked again right after its visit ends. Visits end on the
  // deficit under QUANTUM 64 with the next head complete, on the credit with
  // one credit returned at offsets swept after each release, and on a head
  // that completes at offsets swept across the end of the visit.

  task automatic case_repick();
    int deficit_port = 2;
    int credit_port = 3;
    int deficit_tags[$];
    int credit_domains[$];
    longint releases;

    phase("repick: visits end on the deficit under QUANTUM 64, next head complete");
    set_quantum(deficit_port, 64);
    set_quantum(credit_port, QUANTUM_MAX);
    sync_quanta();
    plenty_ports = '{deficit_port};
    auto_lag = 2;
    for (int j = 0; j < 12; j++)
      for (int i = 0; i < 8; i++) begin
        int tag = take_tag();
        deficit_tags.push_back(tag);
        enqueue_auto(port_domain(deficit_port, 16 * i + 3), tag, j % 3 == 0 ? 64 : rng.range(1, 128));
      end
    foreach (deficit_tags[i])
      wait_released(deficit_tags[i], 4000, "repick on the deficit");

    phase("repick: visits end on the credit, one credit at offsets after each release");
    for (int i = 0; i < 4; i++)
      credit_domains.push_back(port_domain(credit_port, 30 * i + 7));
    for (int j = 0; j < 10; j++)
      foreach (credit_domains[i])
        enqueue_auto(credit_domains[i], take_tag(), rng.range(0, 1500));
    wait_completions_taken();
    cycles(40);
    releases = model.port_releases[credit_port];
    for (int offset = 0; offset < 24; offset++) begin
      credit_now(credit_port, 1 + offset % 2);
      wait_port_release(credit_port, releases, 1000, "repick on the credit");
      releases = model.port_releases[credit_port];
      cycles(offset);
    end
    drain(4000, "repick on the credit");

    phase("repick: next head completed across the end of the visit");
    plenty_ports = '{credit_port};
    for (int offset = 0; offset < 30; offset++) begin
      int domain = port_domain(credit_port, 50 + offset % 8);
      int first = take_tag();
      int second = take_tag();
      enqueue(domain, first);
      enqueue(domain, second);
      wait_queued(second);
      cycles(24);
      complete_tag(first, rng.range(0, 1500));
      wait_released(first, 500, "repick across the visit end");
      cycles(offset);
      complete_tag(second, rng.range(0, 1500));
      wait_released(second, 500, "repick across the visit end");
    end
    plenty_ports.delete();
  endtask

  // ------------------------------------------------------------------------
  // Core reset in the middle of a visit. A domain holds nine complete tags
  // behind its head, and rst_n falls 0 to 46 cycles after the head
  // completes, across the visit that walks them, while four other ports
  // stay busy. An enqueue and a credit wait in the first cycle after each
  // reset, and their tag must leave alone.

  task automatic case_reset_visit();
    int port = 4;
    int busy[$];

    phase("reset in a visit: rst_n swept across a visit of ten tags");
    for (int p = 5; p < 9; p++)
      busy.push_back(port_domain(p, 10));
    auto_lag = 2;
    busy_enqueues = 1'b1;
    fork
      keep_backlog(busy, 4);
    join_none
    for (int step = 0; step < 24; step++) begin
      int offset = 2 * step;
      int domain = port_domain(port, 5 + step);
      int tags[$];
      int first;
      int left = 0;
      longint start;
      plenty_ports = '{port, 5, 6, 7, 8};
      for (int i = 0; i < 10; i++) begin
        tags.push_back(take_tag());
        enqueue(domain, tags[i]);
      end
      wait_queued(tags[9]);
      for (int i = 1; i < 10; i++)
        complete_tag(tags[i], rng.range(0, 1500));
      wait_completions_taken();
      cycles(24);
      complete_tag(tags[0], rng.range(0, 1500));
      wait_complete(tags[0]);
      start = cycle;
      cycles(offset);

      first = tags[step % 10];
      reset_tag[first] = 1'b1;
      reset_enq_queue.push_back('{domain: 12'(domain), tag: 11'(first), manual: 1'b0});
      reset_crd_queue.push_back('{port: 5'(port), count: 9'd1});
      plenty_ports.delete();
      pulse_core_reset();
      foreach (tags[i])
        if (tag_rel_cycle[tags[i]] >= start)
          left++;
      wait_status_ready();
      reset_tag[first] = 1'b0;
      note($sformatf("rst_n %0d cycles after the head completed, %0d of 10 tags had left", offset, left));
      wait_queued(first);
      if (model.list[domain].size() != 1)
        fail("bench error: the domain holds more than the first-cycle tag");
      cycles(24);
      complete_tag(first, 64);
      wait_released(first, 500, "first-cycle tag after a reset in a visit");
    end
    plenty_ports = '{5, 6, 7, 8};
    cycles(200);
    busy_enqueues = 1'b0;
  endtask

  // ------------------------------------------------------------------------
  // Idle latency at the specification's limit of 20 cycles, over tags of
  // every descriptor bank, link bank and lane, and domains of every state
  // bank and port: first heads that joined an empty domain, then heads left
  // by a visit that stopped on them.

  task automatic case_latency();
    int worst = 0;
    int worst_tag = 0;
    int worst_domain = 0;
    int limit = 20;
    int count = 0;
    int behind_worst = 0;
    int worst_behind = 0;

    phase("latency: heads of empty domains");
    for (int i = 0; i < 64; i++) begin
      int port = (i * 5) % PORTS;
      int domain = port_domain(port, (i * 37) % PORT_DOMAINS);
      int tag = take_tag_with(i % 16, 16);
      int latency;
      if (model.credit[port] == 0)
        credit_now(port, 2);
      enqueue(domain, tag);
      wait_queued(tag);
      cycles(24);
      complete_tag(tag, rng.range(0, QUANTUM_RESET));
      wait_released(tag, 200, "idle latency");
      latency = int'(tag_rel_cycle[tag] - tag_cpl_cycle[tag]);
      count++;
      if (latency > worst) begin
        worst = latency;
        worst_tag = tag;
        worst_domain = domain;
      end
      cycles(24);
    end

    phase("latency: heads left by a visit that stopped on them");
    for (int i = 0; i < 32; i++) begin
      int port = (i * 7 + 3) % PORTS;
      int domain = port_domain(port, (i * 53 + 11) % PORT_DOMAINS);
      int first = take_tag_with((i + 3) % 16, 16);
      int second = take_tag_with(i % 16, 16);
      int latency;
      if (model.credit[port] < 2)
        credit_now(port, 2);
      enqueue(domain, first);
      enqueue(domain, second);
      wait_queued(second);
      cycles(24);
      complete_tag(first, 64);
      wait_released(first, 200, "idle latency");
      cycles(30);
      complete_tag(second, rng.range(0, QUANTUM_RESET));
      wait_released(second, 200, "idle latency");
      latency = int'(tag_rel_cycle[second] - tag_cpl_cycle[second]);
      count++;
      if (latency > worst) begin
        worst = latency;
        worst_tag = second;
        worst_domain = domain;
      end
      cycles(24);
    end

    // The tags behind the head are completed only after it has left, so the
    // block stays idle as the interface defines it.
    phase("latency: heads of idle domains with one to three incomplete tags behind them, QUANTUM 9216");
    for (int p = 0; p < PORTS; p++)
      set_quantum(p, QUANTUM_MAX);
    sync_quanta();
    for (int i = 0; i < 48; i++) begin
      int port = (i * 11 + 2) % PORTS;
      int domain = port_domain(port, (i * 29 + 5) % PORT_DOMAINS);
      int head = take_tag_with(i % 16, 16);
      int behind[$];
      int latency;
      for (int j = 0; j <= i % 3; j++)
        behind.push_back(take_tag_with((i + 5 * j + 7) % 16, 16));
      if (model.credit[port] < 4)
        credit_now(port, 4);
      enqueue(domain, head);
      foreach (behind[j])
        enqueue(domain, behind[j]);
      wait_queued(behind[behind.size() - 1]);
      cycles(24);
      complete_tag(head, rng.range(0, QUANTUM_MAX));
      wait_released(head, 200, "idle latency");
      latency = int'(tag_rel_cycle[head] - tag_cpl_cycle[head]);
      count++;
      if (latency > worst) begin
        worst = latency;
        worst_tag = head;
        worst_domain = domain;
        worst_behind = behind.size();
      end
      if (latency > behind_worst)
        behind_worst = latency;
      foreach (behind[j])
        complete_tag(behind[j], rng.range(0, QUANTUM_MAX));
      foreach (behind[j])
        wait_released(behind[j], 200, "idle latency");
      cycles(24);
    end
    note($sformatf("worst idle latency %0d cycles over the heads with tags behind them", behind_worst));
    note($sformatf("worst idle latency %0d cycles over %0d heads, tag %0d of domain 0x%03h", worst, count, worst_tag, worst_domain));
    $display("FIGURE idle_latency_worst_cycles %0d", worst);
    if (worst > limit)
      fail($sformatf("idle latency of %0d cycles for tag %0d of domain 0x%03h with %0d tags behind it, above %0d",
                     worst, worst_tag, worst_domain, worst_behind, limit));
  endtask

  // ------------------------------------------------------------------------
  // All traffic to one egress port, whose ready finder picks it at most once
  // in 4 cycles. The rate is printed, not judged: the specification sets no
  // rate for one port.

  task automatic case_one_port();
    int port = 6;
    int domains[$];
    int permille;

    phase("one port: 64 domains of port 6, one enqueue a cycle");
    set_quantum(port, QUANTUM_MAX);
    sync_quanta();
    for (int i = 0; i < 64; i++)
      domains.push_back(port_domain(port, 2 * i));
    measure_rate(domains, '{port}, 64, 1518, 4000, "one_port_release_permille", permille);

    phase("one port: 4 domains of port 6");
    domains = '{port_domain(port, 1), port_domain(port, 33), port_domain(port, 65), port_domain(port, 97)};
    measure_rate(domains, '{port}, 64, 1518, 2000, "one_port_4_domains_release_permille", permille);

    phase("one port: 64 domains of port 6, packets of 0 to 63 bytes");
    domains.delete();
    for (int i = 0; i < 64; i++)
      domains.push_back(port_domain(port, 2 * i + 1));
    measure_rate(domains, '{port}, 0, 63, 2000, "one_port_short_release_permille", permille);
  endtask

  // ------------------------------------------------------------------------
  // The tag status keeps the waiting bits of the last three lookups, and
  // ors_rule_checks asserts that each completion is among them. Completions
  // arrive in every cycle, with duplicates that are looked up and dropped,
  // while head changes of the same tags land and the finder stalls events.

  longint cpl_waits = 0;

  always @(posedge clk)
    if (core_up && cpl_valid && !cpl_ready)
      cpl_waits++;

  task automatic case_lookup_window();
    int order[$];
    int recent[$];
    int next = 0;
    int tags[$];
    longint waits;

    phase("lookup window: heads enqueued and completed in the next cycle, no credit, with duplicates");
    for (int i = 0; i < DOMAINS; i++)
      order.push_back((i % 32) * PORT_DOMAINS + (i / 32));
    auto_lag = 1;
    waits = cpl_waits;
    for (int step = 0; step < 1600; step++) begin
      @(negedge clk);
      if (enq_queue.size() < 2 && free_tags.size() > 200) begin
        int tag = take_tag();
        enqueue_auto(order[next], tag, rng.range(0, 1500));
        tags.push_back(tag);
        next++;
      end
      if (step % 5 == 2 && tags.size() > 8) begin
        int tag = tags[tags.size() - 1 - rng.below(6)];
        if (model.tag_state[tag] == TAG_COMPLETE)
          cpl_queue.push_back('{tag: 11'(tag), domain: 12'(model.tag_domain[tag]), handle: 20'(rng.next()), length: 14'(rng.next()), injected: 1'b1});
      end
    end
    note($sformatf("%0d heads, completions waited on cpl_ready in %0d cycles", tags.size(), cpl_waits - waits));
    drain(20000, "lookup window");

    phase("lookup window: completions beside visit ends in both lanes under QUANTUM 64");
    for (int p = 0; p < PORTS; p++)
      set_quantum(p, 64);
    sync_quanta();
    tags.delete();
    waits = cpl_waits;
    for (int i = 0; i < 256; i++)
      for (int j = 0; j < 3; j++) begin
        int tag = take_tag();
        tags.push_back(tag);
        enqueue(order[i], tag);
      end
    wait_queued(tags[$]);
    for (int i = 0; i < 256; i++)
      complete_tag(tags[3 * i], rng.range(65, 200));
    for (int step = 0; step < 2000; step++) begin
      int port = rng.below(PORTS);
      @(negedge clk);
      if (crd_queue.size() == 0 && model.credit[port] < 2)
        credit_now(port, rng.range(1, 3));
      if (cpl_queue.size() < 2) begin
        int index = rng.below(tags.size());
        int tag = tags[index];
        if (model.tag_state[tag] == TAG_QUEUED)
          complete_tag(tag, rng.range(1, 200));
        else if (model.tag_state[tag] == TAG_COMPLETE)
          cpl_queue.push_back('{tag: 11'(tag), domain: 12'(model.tag_domain[tag]), handle: 20'(rng.next()), length: 14'(rng.next()), injected: 1'b1});
      end
    end
    note($sformatf("completions waited on cpl_ready in %0d cycles", cpl_waits - waits));
    foreach (tags[i])
      if (model.tag_state[tags[i]] == TAG_QUEUED)
        complete_tag(tags[i], rng.range(1, 200));
    for (int p = 0; p < PORTS; p++)
      set_quantum(p, QUANTUM_MAX);
    sync_quanta();
    drain(20000, "lookup window");
  endtask

  // ------------------------------------------------------------------------
  // Lists that grow while their visits walk them, so that visits end on
  // COMMIT_MOVED. Each round loads one state bank with both halves of 12
  // words, whose enqueues wait behind the parked commits of their words and
  // fill the bank. The other half is spread over 32 words in the four banks
  // of the other request lane. A fix-up can then wait in its lane behind a
  // request to the full bank while its context starts a visit in the other
  // lane and has that visit's commit taken first. Completions come 1 to 6
  // cycles after their enqueues and one in ten is sent twice.

  // the state bank of a domain, as the plan gives it
  function automatic int state_bank(int domain);
    return (domain ^ (domain >> 7)) % 8;
  endfunction

  // append both halves of count distinct state words in the given banks
  function automatic void word_domains(int count, bit [7:0] banks, ref int domains[$]);
    int first = domains.size();
    while (domains.size() < first + 2 * count) begin
      int domain = rng.below(DOMAINS / 2);
      bit taken = !banks[state_bank(domain)];
      foreach (domains[i])
        taken |= domains[i] == domain;
      if (!taken) begin
        domains.push_back(domain);
        domains.push_back(domain + DOMAINS / 2);
      end
    end
  endfunction

  task automatic case_fixup_busy();
    int rounds = 8;

    phase("fix-up: QUANTUM 9216 and plenty of credit on every port");
    for (int p = 0; p < PORTS; p++) begin
      set_quantum(p, QUANTUM_MAX);
      plenty_ports.push_back(p);
    end
    sync_quanta();
    auto_lag        = 1;
    auto_lag_spread = 5;
    auto_duplicate_permille = 100;

    for (int round = 0; round < rounds; round++) begin
      int bank = round;
      bit [7:0] other_lane = bank < 4 ? 8'hf0 : 8'h0f;
      int loaded[$];
      int spread[$];
      longint releases = model.releases;
      longint drops = model.drops;

      word_domains(12, 8'(1 << bank), loaded);
      word_domains(32, other_lane, spread);

      phase($sformatf("fix-up: round %0d, %0d domains in state bank %0d and %0d in the other lane, an enqueue in nine cycles of ten",
                      round, loaded.size(), bank, spread.size()));
      for (int step = 0; step < 1200; step++) begin
        @(negedge clk);
        if (enq_queue.size() < 2 && free_tags.size() > 64 && rng.chance(900)) begin
          int domain = rng.chance(500) ? loaded[rng.below(loaded.size())] : spread[rng.below(spread.size())];
          enqueue_auto(domain, take_tag(), rng.range(0, 1500));
        end
      end
      note($sformatf("%0d releases, %0d duplicates dropped, %0d tags queued",
                     model.releases - releases, model.drops - drops, model.queued_tags));
    end
    auto_lag        = 2;
    auto_lag_spread = 0;
    auto_duplicate_permille = 0;
    drain(20000, "fix-up");
  endtask

  // ------------------------------------------------------------------------
  // Release rate under the specification's conditions, on one traffic chosen
  // with plusargs: QUANTUM 9216 on every port, credit topped up on every
  // port of the traffic, an enqueue offered every cycle while a tag is free, completions in
  // order. The run prints the rate and does not judge it, because the
  // workload run carries the judged windows. tests/rate_sweep.sh runs it
  // over many spreads of domains.

  bit rate_measuring = 1'b0;

  task automatic feed_rate(int domains[$], bit in_turn, int length_min, int length_max, int lag, int backlog);
    int index = 0;
    while (busy_enqueues) begin
      @(negedge clk);
      if (enq_queue.size() < 2 && free_tags.size() > 0 && model.queued_tags < backlog) begin
        int domain = in_turn ? domains[index] : domains[rng.below(domains.size())];
        index = (index + 1) % domains.size();
        auto_lag = rng.range(1, lag);
        enqueue_auto(domain, take_tag(), rng.range(length_min, length_max));
      end
    end
  endtask

  // count domains over the first port_count ports, either spread at random
  // or the same number in each port, at indices first, first + step and so
  // on, or at random indices when first is negative
  function automatic void rate_domain_set(string spread, int count, int port_count, int first, int step,
                                          ref int domains[$]);
    bit taken[DOMAINS];
    for (int d = 0; d < DOMAINS; d++)
      taken[d] = 1'b0;
    if (spread == "per_port") begin
      for (int p = 0; p < port_count; p++)
        for (int i = 0; i < count / port_count; i++) begin
          int domain = first < 0 ? port_domain(p, rng.below(PORT_DOMAINS)) : port_domain(p, (first + i * step) % PORT_DOMAINS);
          while (first < 0 && taken[domain])
            domain = port_domain(p, rng.below(PORT_DOMAINS));
          if (taken[domain])
            fail($sformatf("rate: domain 0x%03h chosen twice", domain));
          taken[domain] = 1'b1;
          domains.push_back(domain);
        end
    end else begin
      if (count > port_count * PORT_DOMAINS)
        fail($sformatf("rate: %0d domains do not fit in %0d ports", count, port_count));
      distinct_domains(count, port_count * PORT_DOMAINS, domains);
    end
  endfunction

  task automatic case_rate();
    string spread = "per_port";
    string order = "random";
    int count = 64;
    int port_count = PORTS;
    int first = 0;
    int step = 1;
    int quantum = QUANTUM_MAX;
    int length_min = 64;
    int length_max = 1518;
    int lag = 1;
    int backlog = TAGS;
    int pause = 160;
    int warmup = 600;
    int window = 4000;
    int slice = 1000;
    int domains[$];
    int ports[$];
    longint start;
    longint slice_start;
    int slice_low = 1000;
    int slice_high = 0;
    int permille;
    int credit_empty = 0;

    // traffic from plusargs
    void'($value$plusargs("rate_spread=%s", spread));
    void'($value$plusargs("rate_order=%s", order));
    void'($value$plusargs("rate_domains=%d", count));
    void'($value$plusargs("rate_ports=%d", port_count));
    if ($test$plusargs("rate_first=random"))
      first = -1;
    else
      void'($value$plusargs("rate_first=%d", first));
    void'($value$plusargs("rate_step=%d", step));
    void'($value$plusargs("rate_quantum=%d", quantum));
    void'($value$plusargs("rate_length_min=%d", length_min));
    void'($value$plusargs("rate_length_max=%d", length_max));
    void'($value$plusargs("rate_lag=%d", lag));
    void'($value$plusargs("rate_backlog=%d", backlog));
    void'($value$plusargs("rate_pause=%d", pause));
    void'($value$plusargs("rate_warmup=%d", warmup));
    void'($value$plusargs("rate_window=%d", window));
    if (spread != "per_port" && spread != "random")
      fail($sformatf("rate: unknown +rate_spread=%s", spread));
    if (order != "random" && order != "turn")
      fail($sformatf("rate: unknown +rate_order=%s", order));

    rate_domain_set(spread, count, port_count, first, step, domains);
    for (int p = 0; p < port_count; p++)
      ports.push_back(p);
    for (int p = 0; p < PORTS; p++)
      set_quantum(p, quantum);
    sync_quanta();

    // egress pause, warm-up and window
    phase($sformatf("rate: %0d domains %s over %0d ports, order %s, lengths %0d to %0d, QUANTUM %0d, lag up to %0d",
                    domains.size(), spread, port_count, order, length_min, length_max, quantum, lag));
    plenty_ports.delete();
    plenty_low    = 32;
    plenty_refill = 128;
    busy_enqueues = 1'b1;
    fork
      feed_rate(domains, order == "turn", length_min, length_max, lag, backlog);
    join_none
    cycles(pause);
    note($sformatf("pause over, %0d tags queued", model.queued_tags));
    plenty_ports = ports;
    cycles(warmup);

    rate_measuring = 1'b1;
    start = model.releases;
    slice_start = model.releases;
    for (int c = 1; c <= window; c++) begin
      cycles(1);
      foreach (ports[i])
        if (model.credit[ports[i]] == 0)
          credit_empty++;
      if (c % slice == 0) begin
        int count_slice = int'(model.releases - slice_start);
        slice_low  = count_slice < slice_low ? count_slice : slice_low;
        slice_high = count_slice > slice_high ? count_slice : slice_high;
        slice_start = model.releases;
        if (verbose)
          note($sformatf("%0d releases in the last %0d cycles, backlog %0d tags", count_slice, slice, model.queued_tags));
      end
    end
    rate_measuring = 1'b0;
    permille = int'((1000 * (model.releases - start) + window / 2) / window);
    note($sformatf("%0d releases in %0d cycles, %0d to %0d in each %0d, backlog %0d tags, %0d port-cycles without credit",
                   model.releases - start, window, slice_low, slice_high, slice, model.queued_tags, credit_empty));
    $display("FIGURE rate_release_permille %0d", permille);
    $display("RATE permille %0d slice_low %0d slice_high %0d backlog %0d credit_empty %0d",
             permille, slice_low, slice_high, model.queued_tags, credit_empty);

    busy_enqueues = 1'b0;
    auto_lag = 2;
    cycles(2);
    drain(20000, "rate");
    plenty_low    = 8;
    plenty_refill = 32;
  endtask

endmodule
