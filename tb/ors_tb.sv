// Calabar-ORS top-level testbench

module ors_tb;
  import ors_ref_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // bench settings
  localparam int     SERIAL_QUIET = 40;
  localparam longint WATCHDOG     = 250000;
  localparam int     PROBE_LENGTH = 32;
  localparam int     RATE_WINDOWS = 6;
  localparam int     RATE_WINDOW  = 2000;

  // completion orders of the generator
  localparam int ORDER_OLDEST = 0;
  localparam int ORDER_RANDOM = 1;
  localparam int ORDER_NEWEST = 2;

  // credit modes of the generator
  localparam int CREDIT_NONE   = 0;
  localparam int CREDIT_PLENTY = 1;
  localparam int CREDIT_RANDOM = 2;
  localparam int CREDIT_SERIAL = 3;
  localparam int CREDIT_NEEDED = 4;

  // ------------------------------------------------------------------------
  // harness

  `include "ors_harness.svh"

  // ------------------------------------------------------------------------
  // run state

  string        test_name = "";

  // generator knobs
  bit           gen_enable = 1'b0;
  int           gen_enq_permille = 500;
  int           gen_cpl_permille = 500;
  int           gen_cpl_order = ORDER_OLDEST;
  int           gen_cpl_lag = 1;
  int           gen_domains[$];
  int           gen_tag_limit = TAGS;
  bit           gen_tag_lifo = 1'b0;
  int           gen_len_min = 0;
  int           gen_len_max = LENGTH_MAX;
  bit           gen_len_mixed = 1'b1;
  int           gen_error_permille = 0;
  int           gen_credit_mode = CREDIT_NONE;
  int           gen_credit_ports[$];
  int           gen_credit_low = 32;
  int           gen_credit_refill = 64;
  int           gen_credit_permille = 200;
  int           gen_credit_max = 8;
  int           gen_serial_port = 0;
  int           credit_rr = 0;
  longint       serial_credit_cycle = 0;

  // first items offered after a core reset
  enq_item_t    reset_enq_queue[$];
  cpl_item_t    reset_cpl_queue[$];
  crd_item_t    reset_crd_queue[$];

  // tag bookkeeping
  int           pending[$];
  int           recent_complete[$];
  bit           tag_hold[TAGS];
  bit           tag_held_free[TAGS];

  // release statistics
  longint       last_release_cycle[PORTS];

  // ------------------------------------------------------------------------
  // start

  initial begin
    void'($value$plusargs("test=%s", test_name));
    harness_setup();
    for (int t = 0; t < TAGS; t++) begin
      tag_hold[t]      = 1'b0;
      tag_held_free[t] = 1'b0;
    end
    for (int p = 0; p < PORTS; p++)
      last_release_cycle[p] = 0;
    rebuild_pool();
    start_clocks($sformatf("test %s", test_name));
    fork
      run_test();
    join_none
  end

  // drop the generator's state and offer the first items after reset
  function automatic void flush_bench();
    pending.delete();
    recent_complete.delete();
    for (int t = 0; t < TAGS; t++) begin
      tag_hold[t]      = 1'b0;
      tag_held_free[t] = 1'b0;
    end
    enq_queue = reset_enq_queue;
    cpl_queue = reset_cpl_queue;
    crd_queue = reset_crd_queue;
    reset_enq_queue.delete();
    reset_cpl_queue.delete();
    reset_crd_queue.delete();
    rebuild_pool();
  endfunction

  // every tag not named by a queued item, in a seeded order
  function automatic void rebuild_pool();
    bit used[TAGS];
    int order[$];
    for (int t = 0; t < TAGS; t++)
      used[t] = 1'b0;
    foreach (enq_queue[i])
      used[enq_queue[i].tag] = 1'b1;
    foreach (cpl_queue[i])
      used[cpl_queue[i].tag] = 1'b1;
    free_tags.delete();
    for (int t = 0; t < TAGS; t++)
      if (!used[t])
        order.push_back(t);
    while (order.size() > 0) begin
      int i = rng.below(order.size());
      free_tags.push_back(order[i]);
      order.delete(i);
    end
  endfunction

  // ------------------------------------------------------------------------
  // transfers seen at the rising edge

  function automatic void released(int tag, int port);
    last_release_cycle[port] = cycle;

    // stray completion of the tag just released
    if (gen_enable && gen_error_permille > 0 && rng.chance(gen_error_permille)) begin
      cpl_queue.push_back('{tag: 11'(tag), domain: rel_domain, handle: 20'(rng.next()), length: 14'(rng.next()), injected: 1'b1});
      tag_hold[tag]      = 1'b1;
      tag_held_free[tag] = 1'b1;
      return;
    end
    if (tag_hold[tag])
      tag_held_free[tag] = 1'b1;
    else
      free_tags.push_back(tag);
  endfunction

  function automatic void enqueued(int tag);
    if (!enq_manual)
      pending.push_back(tag);
  endfunction

  function automatic void completed(int tag);
    if (cpl_injected) begin
      tag_hold[tag] = 1'b0;
      if (tag_held_free[tag]) begin
        tag_held_free[tag] = 1'b0;
        free_tags.push_back(tag);
      end
    end else begin
      recent_complete.push_back(tag);
      if (recent_complete.size() > 32)
        void'(recent_complete.pop_front());
    end
  endfunction

  function automatic bit bench_idle();
    return 1'b1;
  endfunction

  // ------------------------------------------------------------------------
  // traffic generator

  function automatic int pick_length();
    int kind;
    if (!gen_len_mixed)
      return rng.range(gen_len_min, gen_len_max);
    kind = rng.below(10);
    if (kind < 2)
      return rng.range(0, 63);
    if (kind < 7)
      return rng.range(64, 1518);
    if (kind < 9)
      return rng.range(1519, QUANTUM_MAX);
    return rng.range(QUANTUM_MAX + 1, LENGTH_MAX);
  endfunction

  function automatic bit next_enqueue(output enq_item_t item);
    int tag;
    if (enq_queue.size() > 0) begin
      item = enq_queue.pop_front();
      return 1'b1;
    end
    if (!gen_enable || gen_domains.size() == 0 || free_tags.size() == 0)
      return 1'b0;
    if (TAGS - free_tags.size() >= gen_tag_limit || !rng.chance(gen_enq_permille))
      return 1'b0;
    tag = gen_tag_lifo ? free_tags.pop_back() : free_tags.pop_front();
    item = '{domain: 12'(gen_domains[rng.below(gen_domains.size())]), tag: 11'(tag), manual: 1'b0};
    return 1'b1;
  endfunction

  function automatic bit next_completion(output cpl_item_t item);
    int index;
    int tag;
    if (cpl_queue.size() > 0) begin
      item = cpl_queue.pop_front();
      return 1'b1;
    end
    if (!gen_enable)
      return 1'b0;

    // duplicate of a tag that is complete and not yet released
    if (gen_error_permille > 0 && recent_complete.size() > 0 && rng.chance(gen_error_permille)) begin
      tag = recent_complete[rng.below(recent_complete.size())];
      if (model.tag_state[tag] == TAG_COMPLETE && !tag_hold[tag]) begin
        tag_hold[tag] = 1'b1;
        item = '{tag: 11'(tag), domain: 12'(model.tag_domain[tag]), handle: 20'(rng.next()), length: 14'(rng.next()), injected: 1'b1};
        return 1'b1;
      end
    end

    if (pending.size() == 0 || !rng.chance(gen_cpl_permille))
      return 1'b0;
    case (gen_cpl_order)
      ORDER_OLDEST: index = 0;
      ORDER_NEWEST: index = pending.size() - 1;
      default:      index = rng.below(pending.size());
    endcase
    tag = pending[index];
    if (cycle - tag_enq_cycle[tag] < gen_cpl_lag)
      return 1'b0;
    pending.delete(index);
    item = '{tag: 11'(tag), domain: 12'(model.tag_domain[tag]), handle: 20'(rng.next()), length: 14'(pick_length()), injected: 1'b0};
    return 1'b1;
  endfunction

  function automatic bit next_credit(output crd_item_t item);
    int port;
    int count;
    if (crd_queue.size() > 0) begin
      item = crd_queue.pop_front();
      return 1'b1;
    end
    case (gen_credit_mode)
      CREDIT_PLENTY: begin
        for (int i = 0; i < gen_credit_ports.size(); i++) begin
          credit_rr = (credit_rr + 1) % gen_credit_ports.size();
          port = gen_credit_ports[credit_rr];
          if (model.credit[port] < gen_credit_low) begin
            item = '{port: 5'(port), count: 9'(gen_credit_refill)};
            return 1'b1;
          end
        end
      end
      CREDIT_NEEDED: begin
        for (int i = 0; i < PORTS; i++) begin
          credit_rr = (credit_rr + 1) % PORTS;
          if (model.complete_tags[credit_rr] > 0 && model.credit[credit_rr] < gen_credit_low) begin
            item = '{port: 5'(credit_rr), count: 9'(gen_credit_refill)};
            return 1'b1;
          end
        end
      end
      CREDIT_RANDOM: begin
        if (gen_credit_ports.size() > 0 && rng.chance(gen_credit_permille)) begin
          port  = gen_credit_ports[rng.below(gen_credit_ports.size())];
          count = rng.range(0, gen_credit_max);
          if (model.credit[port] + count > 2000)
            count = 0;
          item = '{port: 5'(port), count: 9'(count)};
          return 1'b1;
        end
      end
      CREDIT_SERIAL: begin
        port = gen_serial_port;
        if (model.credit[port] == 0 && cycle - last_release_cycle[port] > SERIAL_QUIET
            && cycle - serial_credit_cycle > SERIAL_QUIET) begin
          serial_credit_cycle = cycle;
          item = '{port: 5'(port), count: 9'd1};
          return 1'b1;
        end
      end
      default: ;
    endcase
    return 1'b0;
  endfunction

  // ------------------------------------------------------------------------
  // common steps of the runs

  function automatic void gen_reset();
    gen_enable          = 1'b0;
    gen_enq_permille    = 500;
    gen_cpl_permille    = 500;
    gen_cpl_order       = ORDER_RANDOM;
    gen_cpl_lag         = 1;
    gen_tag_limit       = TAGS;
    gen_tag_lifo        = 1'b0;
    gen_len_min         = 0;
    gen_len_max         = LENGTH_MAX;
    gen_len_mixed       = 1'b1;
    gen_error_permille  = 0;
    gen_credit_low      = 32;
    gen_credit_refill   = 64;
    gen_credit_permille = 200;
    gen_credit_max      = 8;
    gen_domains.delete();
  endfunction

  function automatic void credit_plenty_all();
    gen_credit_ports.delete();
    for (int p = 0; p < PORTS; p++)
      gen_credit_ports.push_back(p);
    gen_credit_mode = CREDIT_PLENTY;
  endfunction

  function automatic void random_domains(int count, int exclude_port);
    while (gen_domains.size() < count) begin
      int domain = rng.below(DOMAINS);
      if (domain / PORT_DOMAINS != exclude_port)
        gen_domains.push_back(domain);
    end
  endfunction

  // enqueue one tag whose completion the run sends itself
  task automatic enqueue_manual(int domain, int tag);
    enq_queue.push_back('{domain: 12'(domain), tag: 11'(tag), manual: 1'b1});
    while (model.tag_state[tag] == TAG_FREE)
      @(negedge clk);
  endtask

  // complete every tag, return credit where it is needed and wait for empty
  // lists
  task automatic drain_all(int limit, string what);
    int waited = 0;
    gen_enable = 1'b0;
    @(negedge clk);
    gen_credit_low    = 32;
    gen_credit_refill = 64;
    gen_credit_mode   = CREDIT_NEEDED;
    while (model.queued_tags > 0 || !streams_idle()) begin
      // complete every pending tag, including one whose enqueue was still
      // being presented when generation stopped
      while (pending.size() > 0) begin
        int tag = pending.pop_front();
        cpl_queue.push_back('{tag: 11'(tag), domain: 12'(model.tag_domain[tag]), handle: 20'(rng.next()), length: 14'(pick_length()), injected: 1'b0});
      end
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        int port = model.first_stuck_port();
        fail($sformatf("%s: %0d tags still queued after %0d cycles (port %0d, domain 0x%03h)",
                       what, model.queued_tags, limit, port, port >= 0 ? model.first_stuck_domain(port) : 0));
      end
    end
    gen_credit_mode = CREDIT_NONE;
  endtask

  task automatic finish_run();
    phase("final drain");
    drain_all(20000, "final drain");
    phase("credit left on each port spent to 0");
    spend_credit(2000, "credit spent to 0");
    cycles(64);
    check_drop_count();
    wait_status_ready();
    note($sformatf("releases %0d enqueues %0d completions %0d drops %0d APB accesses %0d",
                   model.releases, model.enqueues, model.completions, model.drops, apb_accesses));
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
  endtask

  // ------------------------------------------------------------------------
  // resets

  function automatic real core_reset_minimum();
    return (4.0 * pclk_period > 4.0 * clk_period) ? 4.0 * pclk_period : 4.0 * clk_period;
  endfunction

  // rst_n low for the given time; the caller fills the reset queues with
  // the items to offer in the first cycle
  task automatic core_reset(real length);
    rst_n = 1'b0;
    #(length);
    rst_n = 1'b1;
    while (!core_up)
      @(negedge clk);
    note($sformatf("core reset of %.1f ns, ready %0d cycles after rst_n rose", length, ready_cycles));
  endtask

  task automatic apb_reset(real length);
    presetn = 1'b0;
    apb_fall_time = $realtime;
    model.reset_apb();
    #(length);
    presetn = 1'b1;
  endtask

  // The probe port has QUANTUM 1, so a PROBE_LENGTH-byte head needs as many
  // visits. A core that used another table would release it within the idle
  // latency, which the deficit budget of the model rejects.
  task automatic probe_after_reset(int probe_port, int tag);
    int domain = port_domain(probe_port, 9);
    while (model.tag_state[tag] == TAG_FREE)
      @(negedge clk);
    complete_tag(tag, PROBE_LENGTH);
    cycles(3 * PROBE_LENGTH);
    set_quantum(probe_port, QUANTUM_MAX);
    sync_quanta();
    wait_released(tag, 400, "quantum probe");
    set_quantum(probe_port, 1);
    sync_quanta();
  endtask

  function automatic void offer_after_core_reset(int probe_port, int tag);
    reset_enq_queue.push_back('{domain: 12'(port_domain(probe_port, 9)), tag: 11'(tag), manual: 1'b1});
    reset_crd_queue.push_back('{port: 5'(probe_port), count: 9'd1});
  endfunction

  // A port whose QUANTUM has just been reset to 2048 must release a
  // 9,000-byte head within a few visits.
  task automatic liveness_probe(int port, string what);
    int tag = take_tag();
    enqueue_manual(port_domain(port, 17), tag);
    complete_tag(tag, 9000);
    credit_now(port, 1);
    wait_released(tag, 1500, what);
  endtask

  // ------------------------------------------------------------------------
  // tests

  task automatic run_test();
    gen_reset();
    bring_up();
    case (test_name)
      "traffic":        test_traffic();
      "out_of_order":   test_out_of_order();
      "one_domain":     test_one_domain();
      "drr":            test_drr();
      "tag_reuse":      test_tag_reuse();
      "errors":         test_errors();
      "reset_core":     test_reset_core();
      "reset_apb":      test_reset_apb();
      "reset_both":     test_reset_both();
      "reset_crossing": test_reset_crossing();
      "apb":            test_apb();
      "workload":       test_workload();
      default:          fail($sformatf("unknown +test=%s", test_name));
    endcase
    finish_run();
  endtask

  // random traffic over many domains
  task automatic test_traffic();
    int saturate_port = 30;

    phase("program quanta");
    for (int i = 0; i < 8; i++)
      set_quantum(rng.below(PORTS), rng.range(1500, QUANTUM_MAX));
    sync_quanta();

    // A 12-bit counter that wrapped instead of saturating would keep 20
    // credits of these 4,116 and stall on the 40 packets below.
    phase("credit saturation on an idle port");
    for (int i = 0; i < 8; i++)
      credit_now(saturate_port, 511);
    credit_now(saturate_port, 28);
    credit_now(saturate_port, 0);
    wait_credits_taken();
    for (int i = 0; i < 40; i++) begin
      int tag = take_tag();
      enqueue_manual(port_domain(saturate_port, rng.below(PORT_DOMAINS)), tag);
      complete_tag(tag, rng.range(0, LENGTH_MAX));
    end
    wait_drained(4000, "credit saturation");
    if (model.credit[saturate_port] != CREDIT_MAX - 40)
      fail("bench error: saturation count");

    // The stream ends 16 cycles after the credit, and C completes 3 to 7
    // cycles later, where its pick meets the second of two extra
    // reservations granted at two free credits.
    phase("credit at the bound on every port, descriptor reads held by completions");
    for (int port = 0; port < PORTS; port++)
      if (port != saturate_port)
        for (int offset = 19; offset <= 23; offset++)
          credit_bound_round(port, offset, 16);

    phase("random traffic");
    random_domains(150, saturate_port);
    gen_domains.push_back(0);
    gen_domains.push_back(DOMAINS - 1);
    for (int p = 0; p < PORTS; p++)
      if (p != saturate_port)
        gen_credit_ports.push_back(p);
    gen_credit_mode     = CREDIT_RANDOM;
    gen_credit_permille = 400;
    gen_credit_max      = 12;
    gen_enq_permille    = 700;
    gen_cpl_permille    = 650;
    gen_tag_limit       = 600;
    gen_enable          = 1'b1;
    cycles(2500);

    phase("credit starvation, then a burst of credit");
    gen_credit_mode = CREDIT_NONE;
    cycles(400);
    gen_credit_mode   = CREDIT_PLENTY;
    gen_credit_low    = 16;
    gen_credit_refill = 40;
    cycles(1200);

    phase("sparse credit with back-to-back transfers");
    gen_credit_mode     = CREDIT_RANDOM;
    gen_credit_permille = 150;
    gen_credit_max      = 3;
    gen_enq_permille    = 1000;
    gen_cpl_permille    = 1000;
    cycles(1500);
  endtask

  // completions in reverse, random and hole-first orders
  task automatic test_out_of_order();
    int domains[$];
    int tags[$][$];

    phase("deep lists completed in reverse order");
    credit_plenty_all();
    for (int i = 0; i < 24; i++)
      domains.push_back(port_domain(i, rng.below(PORT_DOMAINS)));
    for (int i = 0; i < 24; i++) begin
      int list[$];
      for (int j = 0; j < 20; j++) begin
        int tag = take_tag();
        enqueue_manual(domains[i], tag);
        list.push_back(tag);
      end
      tags.push_back(list);
    end
    for (int j = 19; j >= 0; j--)
      for (int i = 0; i < 24; i++)
        complete_tag(tags[i][j], rng.range(0, 2048));
    wait_drained(6000, "reverse order");
    if (model.queued_tags != 0)
      fail("reverse order: tags left in lists");

    // Every tag but the head is complete, so nothing may leave until the
    // head completes.
    phase("hole at the head");
    for (int i = 0; i < 8; i++) begin
      int list[$];
      int domain = domains[i];
      for (int j = 0; j < 16; j++) begin
        int tag = take_tag();
        enqueue_manual(domain, tag);
        list.push_back(tag);
      end
      for (int j = 1; j < 16; j++)
        complete_tag(list[j], rng.range(0, 1500));
      cycles(60);
      if (model.list[domain].size() != 16)
        fail("hole at the head: a tag left before the head");
      complete_tag(list[0], rng.range(0, 1500));
      wait_drained(1000, "hole at the head");
    end

    // The second tag completes while the visit of the first runs, so the
    // set it causes meets the visit's end. The domain must stay usable.
    phase("completion of the next tag swept across a visit");
    for (int offset = 0; offset < 26; offset++) begin
      int domain = domains[offset % 6];
      int first = take_tag();
      int second = take_tag();
      int third = take_tag();
      enqueue_manual(domain, first);
      enqueue_manual(domain, second);
      complete_tag(first, rng.range(0, 1500));
      while (model.tag_state[first] != TAG_COMPLETE)
        @(negedge clk);
      cycles(offset);
      complete_tag(second, rng.range(0, 1500));
      wait_drained(500, "completion across a visit");
      cycles(30);
      enqueue_manual(domain, third);
      cycles(30);
      if (model.tag_state[third] != TAG_QUEUED)
        fail("completion across a visit: tag left before its completion");
      complete_tag(third, 64);
      wait_released(third, 200, "completion across a visit");
    end

    phase("random order with a deep backlog");
    random_domains(40, -1);
    gen_cpl_order    = ORDER_RANDOM;
    gen_enq_permille = 900;
    gen_cpl_permille = 300;
    gen_tag_limit    = 1200;
    gen_enable       = 1'b1;
    cycles(1500);
    gen_cpl_permille = 1000;
    cycles(1200);

    phase("newest first");
    gen_cpl_order    = ORDER_NEWEST;
    gen_cpl_permille = 600;
    cycles(1500);
  endtask

  // all traffic in one domain, and enqueues timed against visit starts
  task automatic test_one_domain();
    int domain = 12'h6B5;
    int port = domain / PORT_DOMAINS;

    phase("one domain under random traffic");
    gen_credit_ports.push_back(port);
    gen_credit_mode = CREDIT_PLENTY;
    gen_domains.push_back(domain);
    gen_enq_permille = 800;
    gen_cpl_permille = 700;
    gen_cpl_lag      = 1;
    gen_tag_limit    = 96;
    gen_len_mixed    = 1'b0;
    gen_len_min      = 0;
    gen_len_max      = 2048;
    gen_enable       = 1'b1;
    cycles(2500);
    drain_all(4000, "one domain");
    gen_credit_mode = CREDIT_PLENTY;

    // A second tag joins a one-element list some cycles after the first
    // completes, so one of the offsets meets the cycle its visit starts.
    phase("enqueue swept against the visit start after a completion");
    for (int offset = 0; offset < 28; offset++) begin
      int first = take_tag();
      int second = take_tag();
      enqueue_manual(domain, first);
      cycles(2);
      complete_tag(first, rng.range(0, 1500));
      while (model.tag_state[first] != TAG_COMPLETE)
        @(negedge clk);
      cycles(offset);
      enqueue_manual(domain, second);
      cycles(rng.range(1, 3));
      complete_tag(second, rng.range(0, 1500));
      wait_drained(500, "enqueue against visit start");
      if (!model.domain_empty(domain))
        fail("enqueue against visit start: domain not empty");
    end

    // Here the visit starts when the credit arrives, on a port that has had
    // none so far.
    phase("enqueue swept against the visit start after a credit");
    gen_credit_mode = CREDIT_NONE;
    for (int offset = 0; offset < 24; offset++) begin
      int other_port = (port + 16) % PORTS;
      int other = port_domain(other_port, 12'h35);
      int first = take_tag();
      int second = take_tag();
      enqueue_manual(other, first);
      complete_tag(first, rng.range(0, 1500));
      cycles(30);
      credit_now(other_port, 2);
      cycles(offset);
      enqueue_manual(other, second);
      complete_tag(second, rng.range(0, 1500));
      wait_drained(500, "enqueue against credit");
      if (!model.domain_empty(other) || model.credit[other_port] != 0)
        fail("enqueue against credit: domain not empty");
    end

    // A lone 9,000-byte tag under a 1,500-byte quantum ends five visits on
    // its deficit before it leaves, each with the tag as head and tail.
    phase("one long tag under a small quantum");
    set_quantum(port, 1500);
    sync_quanta();
    credit_plenty_all();
    for (int round = 0; round < 6; round++) begin
      int tag = take_tag();
      enqueue_manual(domain, tag);
      complete_tag(tag, 9000);
      if (round % 2 == 1) begin
        int follower = take_tag();
        cycles(rng.range(5, 40));
        enqueue_manual(domain, follower);
        complete_tag(follower, rng.range(0, 1500));
      end
      wait_drained(2000, "long tag under a small quantum");
      if (!model.domain_empty(domain))
        fail("long tag under a small quantum: domain not empty");
    end
    set_quantum(port, QUANTUM_RESET);
    sync_quanta();

    phase("one domain with bursts of consecutive enqueues");
    gen_credit_ports.delete();
    gen_credit_ports.push_back(port);
    gen_credit_mode  = CREDIT_RANDOM;
    gen_credit_max   = 4;
    gen_enq_permille = 1000;
    gen_cpl_permille = 900;
    gen_cpl_order    = ORDER_OLDEST;
    gen_enable       = 1'b1;
    cycles(1500);
  endtask

  // DRR shares, the deficit bound and heads longer than the quantum
  task automatic test_drr();
    int serial_port = 5;
    int pump_port = 12;
    int long_port = 20;
    int share_port = 26;
    int quantum = 1500;
    int serial_domains[$];
    int serial_lengths[$];
    int pump_domain;
    int share_domains[$];
    int last_port = 27;
    int last_quantum = 300;
    int last_length = 600;
    int last_domains[$];
    longint low;
    longint high;
    longint limit;

    // Every port has its own counters and takes the sweep, in which the
    // completions of B and C meet A's second reservation (rule 5 of the
    // protocol models).
    phase("picks of two domains across a second reservation, on every port");
    for (int port = 0; port < PORTS; port++)
      for (int offset = 7; offset <= 16; offset++)
        pick_pair(port, 50, offset);

    phase("program quanta");
    set_quantum(serial_port, quantum);
    set_quantum(pump_port, QUANTUM_MAX);
    set_quantum(long_port, 1000);
    set_quantum(share_port, 2000);
    sync_quanta();

    // Four fresh domains, backlogged, credit one at a time: two short
    // domains, one of exactly four quanta and one of 1.67 quanta.
    phase("serial visits, credit returned one at a time");
    serial_domains = '{port_domain(serial_port, 3), port_domain(serial_port, 77),
                       port_domain(serial_port, 40), port_domain(serial_port, 100)};
    serial_lengths = '{64, quantum, 4 * quantum, 2500};
    foreach (serial_domains[i]) begin
      int count = (serial_lengths[i] > quantum) ? 14 : 34;
      for (int j = 0; j < count; j++) begin
        int tag = take_tag();
        enqueue_manual(serial_domains[i], tag);
        complete_tag(tag, serial_lengths[i]);
      end
    end
    wait_completions_taken();
    model.serial_begin(serial_port, quantum, serial_domains);
    gen_serial_port = serial_port;
    gen_credit_mode = CREDIT_SERIAL;
    while (model.serial_backlogged() && model.serial_releases < 70) begin
      @(negedge clk);
      if (cycle > WATCHDOG - 20000)
        fail("serial visits: too slow");
    end
    model.serial_end();
    note($sformatf("serial visits: %0d releases, %0d round-robin checks; bytes %0d %0d %0d %0d",
                   model.serial_releases, model.serial_checks, model.serial_bytes[0],
                   model.serial_bytes[1], model.serial_bytes[2], model.serial_bytes[3]));
    if (model.serial_checks < 40)
      fail("serial visits: too few checks");
    gen_credit_mode = CREDIT_NONE;
    drain_all(20000, "serial visits");

    // Three one-credit visits leave a deficit of 9216 - 192. A deficit that
    // grew by a quantum per visit would reach 27,456 and release far more
    // than 9,311 bytes once the quantum drops to 1.
    phase("deficit pumped with one credit per visit");
    pump_domain = port_domain(pump_port, 33);
    for (int j = 0; j < 200; j++) begin
      int tag = take_tag();
      enqueue_manual(pump_domain, tag);
      complete_tag(tag, 64);
    end
    wait_completions_taken();
    gen_serial_port = pump_port;
    gen_credit_mode = CREDIT_SERIAL;
    while (model.port_releases[pump_port] < 3)
      @(negedge clk);
    gen_credit_mode = CREDIT_NONE;
    cycles(SERIAL_QUIET);
    phase("deficit probed with QUANTUM 1");
    set_quantum(pump_port, 1);
    sync_quanta();
    cycles(DECISION_LAG);
    gen_credit_ports.delete();
    gen_credit_ports.push_back(pump_port);
    gen_credit_low    = 64;
    gen_credit_refill = 200;
    gen_credit_mode   = CREDIT_PLENTY;
    cycles(800);
    note($sformatf("deficit probe: %0d packets of 64 bytes released", model.port_releases[pump_port]));
    gen_credit_mode = CREDIT_NONE;
    set_quantum(pump_port, QUANTUM_MAX);
    sync_quanta();
    drain_all(6000, "deficit probe");

    // Heads longer than the quantum wait several visits, with enqueues
    // joining the lists while the visits run.
    phase("heads longer than the quantum");
    gen_domains = '{port_domain(long_port, 0), port_domain(long_port, 64), port_domain(long_port, 127)};
    gen_credit_ports.delete();
    gen_credit_ports.push_back(long_port);
    gen_credit_mode     = CREDIT_RANDOM;
    gen_credit_permille = 100;
    gen_credit_max      = 2;
    gen_len_mixed       = 1'b0;
    gen_len_min         = 1001;
    gen_len_max         = 3000;
    gen_enq_permille    = 100;
    gen_cpl_permille    = 200;
    gen_enable          = 1'b1;
    cycles(2500);
    drain_all(8000, "long heads");

    // Two backlogged domains with plenty of credit, one of 64-byte packets
    // and one of 1,500-byte packets, must get equal bytes over the run.
    phase("byte shares with plenty of credit");
    share_domains = '{port_domain(share_port, 8), port_domain(share_port, 90)};
    for (int j = 0; j < 700; j++) begin
      int tag = take_tag();
      enqueue_manual(share_domains[0], tag);
      complete_tag(tag, 64);
    end
    for (int j = 0; j < 60; j++) begin
      int tag = take_tag();
      enqueue_manual(share_domains[1], tag);
      complete_tag(tag, 1500);
    end
    wait_completions_taken();
    model.share_begin(share_port, share_domains);
    gen_credit_ports.delete();
    gen_credit_ports.push_back(share_port);
    gen_credit_low    = 64;
    gen_credit_refill = 256;
    gen_credit_mode   = CREDIT_PLENTY;
    while (model.list[share_domains[0]].size() > 100 && model.list[share_domains[1]].size() > 10)
      @(negedge clk);
    model.share_end(low, high, limit);
    note($sformatf("byte shares: %0d and %0d bytes (limit of difference %0d)",
                   model.share_bytes[0], model.share_bytes[1], limit));
    if (high - low > limit)
      fail($sformatf("DRR: backlogged domains of port %0d released %0d and %0d bytes with plenty of credit",
                     share_port, model.share_bytes[0], model.share_bytes[1]));
    drain_all(6000, "byte shares");

    // The last domain of the port, offset 127, takes part.
    phase("byte shares of offsets 93, 110 and 127, checked at every release");
    set_quantum(last_port, last_quantum);
    sync_quanta();
    last_domains = '{port_domain(last_port, 93), port_domain(last_port, 110), port_domain(last_port, 127)};
    if (model.credit[last_port] != 0)
      fail($sformatf("bench error: port %0d holds %0d credits before the shares", last_port, model.credit[last_port]));
    keep_backlog(last_domains, 12, last_length, 0);
    wait_completions_taken();
    model.share_begin(last_port, last_domains, 2 * last_quantum + 2 * last_length);
    gen_credit_ports.delete();
    gen_credit_ports.push_back(last_port);
    gen_credit_low    = 64;
    gen_credit_refill = 64;
    gen_credit_mode   = CREDIT_PLENTY;
    keep_backlog(last_domains, 12, last_length, 3000);
    note($sformatf("byte shares: %0d, %0d and %0d bytes in %0d cycles, widest difference %0d (limit %0d)",
                   model.share_bytes[0], model.share_bytes[1], model.share_bytes[2], cycle - model.share_start,
                   model.share_widest, model.share_limit));
    model.share_end(low, high, limit);
    gen_credit_mode = CREDIT_NONE;
    drain_all(6000, "byte shares with offset 127");
  endtask

  // Keep each domain at the given depth of complete tags for the given
  // number of cycles, or only fill the lists when it is 0.
  task automatic keep_backlog(int domains[$], int depth, int longest, int span);
    int waiting[$];
    int count[$];
    int step = 0;
    foreach (domains[i])
      count.push_back(0);
    do begin
      @(negedge clk);
      step++;

      // complete the tags that the block has taken
      for (int j = waiting.size() - 1; j >= 0; j--)
        if (model.tag_state[waiting[j]] != TAG_FREE) begin
          complete_tag(waiting[j], rng.range(0, longest));
          foreach (domains[i])
            if (domains[i] == model.tag_domain[waiting[j]])
              count[i]--;
          waiting.delete(j);
        end

      // top up each list
      foreach (domains[i])
        while (model.list[domains[i]].size() + count[i] < depth) begin
          int tag = take_tag();
          enq_queue.push_back('{domain: 12'(domains[i]), tag: 11'(tag), manual: 1'b1});
          waiting.push_back(tag);
          count[i]++;
        end
    end while (step < span || waiting.size() > 0);
  endtask

  // a nearly empty tag pool, with every tag reused at once
  task automatic test_tag_reuse();
    phase("four tags over twelve domains");
    for (int i = 0; i < 12; i++)
      gen_domains.push_back(port_domain(i % 3 * 11, rng.below(PORT_DOMAINS)));
    gen_credit_ports = '{0, 11, 22};
    gen_credit_mode  = CREDIT_PLENTY;
    gen_tag_limit    = 4;
    gen_tag_lifo     = 1'b1;
    gen_enq_permille = 1000;
    gen_cpl_permille = 1000;
    gen_cpl_order    = ORDER_RANDOM;
    gen_cpl_lag      = 1;
    gen_len_mixed    = 1'b0;
    gen_len_min      = 0;
    gen_len_max      = 1500;
    gen_enable       = 1'b1;
    cycles(3000);
    drain_all(2000, "four tags");

    // D holds T1 complete; T2 joins D around T1's visit. T1 is reused in F at
    // once and a tag joins behind it, which rewrites T1's link.
    phase("released tail reused at once behind a moving tail");
    credit_plenty_all();
    for (int offset = 0; offset < 24; offset++) begin
      int domain_d = port_domain(4, 50);
      int domain_f = port_domain(4 + offset % 3, 51);
      int first = take_tag();
      int second = take_tag();
      int third = take_tag();
      enqueue_manual(domain_d, first);
      complete_tag(first, 200);
      while (model.tag_state[first] != TAG_COMPLETE)
        @(negedge clk);
      cycles(offset);
      enqueue_manual(domain_d, second);
      while (model.tag_state[first] != TAG_FREE)
        @(negedge clk);
      claim_tag(first);
      enqueue_manual(domain_f, first);
      enqueue_manual(domain_f, third);
      complete_tag(third, 300);
      complete_tag(second, 400);
      complete_tag(first, 500);
      wait_drained(600, "released tail reuse");
    end

    phase("two tags in one domain");
    gen_domains      = '{port_domain(22, 7)};
    gen_tag_limit    = 2;
    gen_cpl_order    = ORDER_NEWEST;
    gen_enable       = 1'b1;
    cycles(1500);
    gen_domains      = '{port_domain(22, 7), port_domain(11, 7), port_domain(0, 7)};
    gen_tag_limit    = 3;
    gen_cpl_order    = ORDER_OLDEST;
    cycles(1500);

    // Every tag of this phase has tag[1:0] = 2, so every append writes link
    // bank 2, and a visit that meets an append can read the link of its
    // moved tail while that write is still held in the link crossbar.
    phase("appends of 16 domains through link bank 2");
    drain_all(2000, "three domains");
    credit_plenty_all();
    gen_domains.delete();
    for (int i = 0; i < 16; i++)
      gen_domains.push_back(port_domain(4 * (i % 8) + i / 8, 9 * i));
    gen_tag_limit    = TAGS;
    gen_enq_permille = 0;
    gen_cpl_permille = 1000;
    gen_cpl_lag      = 3;
    gen_len_min      = 0;
    gen_len_max      = 300;
    gen_enable       = 1'b1;
    for (int step = 0; step < 3000; step++) begin
      @(negedge clk);
      if (enq_queue.size() < 2 && rng.chance(900)) begin
        foreach (free_tags[i]) begin
          if (free_tags[i] % 4 == 2) begin
            enq_queue.push_back('{domain: 12'(gen_domains[rng.below(gen_domains.size())]), tag: 11'(free_tags[i]), manual: 1'b0});
            free_tags.delete(i);
            break;
          end
        end
      end
    end
  endtask

  // stray and duplicate completions
  task automatic test_errors();
    int early[$];
    int drops;

    // Completions of tags never enqueued set the done bit without a count;
    // the second completion of each is counted.
    phase("completions of tags never enqueued");
    credit_plenty_all();
    for (int i = 0; i < 8; i++) begin
      int tag = take_tag();
      early.push_back(tag);
      cpl_queue.push_back('{tag: 11'(tag), domain: 12'(port_domain(i, 3)), handle: 20'(rng.next()), length: 14'(100), injected: 1'b1});
    end
    for (int i = 0; i < 4; i++)
      cpl_queue.push_back('{tag: 11'(early[i]), domain: 12'(port_domain(i, 3)), handle: 20'(rng.next()), length: 14'(100), injected: 1'b1});
    cycles(60);
    check_drop_count();
    if (model.drop_count != 4)
      fail("bench error: early completions");

    // the next enqueue clears the done bit, so each waits for its own
    phase("enqueue after an early completion waits for its own completion");
    foreach (early[i])
      enqueue_manual(port_domain(i, 3), early[i]);
    cycles(80);
    foreach (early[i])
      complete_tag(early[i], 700);
    wait_drained(1000, "early completions");

    // a stray completion of a released tag must not complete its next use
    phase("stray completion between release and reuse");
    for (int i = 0; i < 6; i++) begin
      int tag = take_tag();
      int domain = port_domain(9, 20 + i);
      enqueue_manual(domain, tag);
      complete_tag(tag, 64);
      wait_released(tag, 300, "stray setup");
      claim_tag(tag);
      cpl_queue.push_back('{tag: 11'(tag), domain: 12'(domain), handle: 20'(rng.next()), length: 14'(77), injected: 1'b1});
      wait_completions_taken();
      enqueue_manual(port_domain(10, i), tag);
      cycles(60);
      complete_tag(tag, 65);
      wait_released(tag, 300, "stray reuse");
    end
    check_drop_count();

    // duplicates carry other handles and lengths, which must not leak
    phase("duplicates before release");
    for (int i = 0; i < 6; i++) begin
      int tag = take_tag();
      int blocker = take_tag();
      int domain = port_domain(12, i);
      enqueue_manual(domain, blocker);
      enqueue_manual(domain, tag);
      complete_tag(tag, 300);
      cycles(3);
      cpl_queue.push_back('{tag: 11'(tag), domain: 12'(domain), handle: 20'(rng.next()), length: 14'(9999), injected: 1'b1});
      wait_completions_taken();
      cycles(20);
      complete_tag(blocker, 10);
      wait_released(tag, 300, "duplicate");
    end
    check_drop_count();

    phase("random traffic with injected errors");
    random_domains(80, -1);
    credit_plenty_all();
    gen_error_permille = 60;
    gen_enq_permille   = 700;
    gen_cpl_permille   = 700;
    gen_tag_limit      = 300;
    gen_enable         = 1'b1;
    cycles(3000);
    drops = model.drop_count;
    gen_enable = 1'b0;
    drain_all(6000, "error traffic");
    cycles(40);
    check_drop_count();
    note($sformatf("DROP_COUNT %0d after error injection", drops));
  endtask

  // background traffic that avoids the probe port
  task automatic start_background(int probe_port);
    gen_reset();
    random_domains(100, probe_port);
    gen_credit_ports.delete();
    for (int p = 0; p < PORTS; p++)
      if (p != probe_port)
        gen_credit_ports.push_back(p);
    gen_credit_mode     = CREDIT_RANDOM;
    gen_credit_permille = 500;
    gen_credit_max      = 10;
    gen_enq_permille    = 800;
    gen_cpl_permille    = 700;
    gen_tag_limit       = 500;
    gen_error_permille  = 10;
    gen_enable          = 1'b1;
  endtask

  // rst_n alone, in mid-traffic
  task automatic test_reset_core();
    int probe_port = 9;
    logic [31:0] data;

    // An enqueue and a credit return wait in every cycle around the fall, so
    // a ready output left at 1 at the third edge would take them.
    phase("rst_n at eight phases of the clk period, enqueue and credit held valid");
    for (int step = 0; step < 8; step++) begin
      real offset = clk_period * (2 * step + 1) / 16.0;
      for (int i = 0; i < 12; i++) begin
        enq_queue.push_back('{domain: 12'(port_domain(3, 40 + i)), tag: 11'(take_tag()), manual: 1'b1});
        credit_now(3, 0);
      end
      @(posedge clk);
      @(posedge clk);
      #(offset);
      note($sformatf("rst_n falls %.3f ns after a rising edge of clk", offset));
      core_reset(core_reset_minimum());
      if (!reset_offers_held)
        fail("bench error: enqueue or credit not offered at the third edge of the core reset");
      wait_status_ready();
    end

    phase("program quanta");
    set_quantum(probe_port, 1);
    set_quantum(3, 4000);
    set_quantum(31, 700);
    sync_quanta();

    for (int round = 0; round < 3; round++) begin
      int tag = 5 + round;
      real length;
      phase($sformatf("traffic before core reset %0d", round));
      start_background(probe_port);
      cycles(rng.range(600, 1500));
      offer_after_core_reset(probe_port, tag);
      gen_enable = 1'b0;
      gen_credit_mode = CREDIT_NONE;
      #(rng.range(0, 1110) * 0.001);
      case (round)
        0:       length = core_reset_minimum();
        1:       length = core_reset_minimum() + rng.range(0, 30);
        default: length = 3000.0;
      endcase
      if (round == 2) begin
        // registers keep their values and STATUS shows the reset
        fork
          core_reset(length);
          begin
            #(6.0 * pclk_period);
            apb_read(ADDR_STATUS, data);
            if (data[0])
              fail("STATUS.READY reads 1 during the core reset");
            apb_read(ADDR_QUANTUM + 4 * 3, data);
            apb_read(ADDR_DROP_COUNT, data);
            set_quantum(31, 800);
            apb_read(ADDR_QUANTUM + 4 * 31, data);
          end
        join
      end else begin
        core_reset(length);
      end
      phase("quantum probe after the core reset");
      wait_status_ready();
      probe_after_reset(probe_port, tag);
    end

    phase("traffic after the last core reset");
    start_background(probe_port);
    cycles(1500);
  endtask

  // presetn alone, with traffic running through it
  task automatic test_reset_apb();
    int probe_port = 14;
    logic [31:0] data;
    bit error;

    // The access is posted after the first falling edge of pclk that
    // follows the fall, so that its access phase ends at the third rising
    // edge, where apb_pready must already be 0.
    phase("presetn at eight phases of the pclk period, an access in its access phase");
    for (int step = 0; step < 8; step++) begin
      real offset = pclk_period * (2 * step + 1) / 16.0;
      bit write = step % 2;
      @(posedge pclk);
      note($sformatf("presetn falls %.3f ns after a rising edge of pclk, %s in its access phase at the third edge",
                     offset, write ? "a write of QUANTUM[15]" : "a read of STATUS"));
      fork
        begin
          #(offset);
          apb_reset(4.0 * pclk_period);
        end
        begin
          @(negedge pclk);
          #(0.001);
          apb_post(write, write ? ADDR_QUANTUM + 4 * 15 : ADDR_STATUS, write ? 32'(rng.range(1, QUANTUM_MAX)) : 32'd0);
        end
      join
      apb_collect(data, error);
      wait_status_ready();
    end

    phase("program quanta");
    set_quantum(probe_port, 1);
    set_quantum(2, 5000);
    sync_quanta();
    // DROP_COUNT is polled while this traffic runs, so inject no errors
    start_background(probe_port);
    gen_error_permille = 0;
    credit_plenty_all();
    gen_credit_ports.delete(probe_port);

    for (int round = 0; round < 3; round++) begin
      longint releases_before;
      phase($sformatf("APB reset %0d in mid-traffic", round));
      cycles(rng.range(400, 900));
      set_quantum(probe_port, 1);
      set_quantum(2, rng.range(1, QUANTUM_MAX));
      cycles(rng.range(0, 20));
      #(rng.range(0, 1110) * 0.001);
      releases_before = release_total;
      if (round == 1) begin
        // an access started during the reset waits for it
        fork
          apb_reset(20.0 * pclk_period);
          begin
            #(6.0 * pclk_period);
            apb_read(ADDR_QUANTUM + 12'(4 * probe_port), data);
          end
        join
      end else begin
        apb_reset(4.0 * pclk_period);
        apb_post(round == 0 ? 1'b0 : 1'b1, ADDR_QUANTUM + 4 * 2, 32'd3000);
        apb_collect(data, error);
      end
      if (release_total == releases_before)
        fail("no release while the APB side was in reset");
      for (int p = 0; p < PORTS; p++)
        apb_read(ADDR_QUANTUM + 12'(4 * p), data);
      wait_status_ready();

      phase("the reset quanta reach the core");
      liveness_probe(probe_port, "QUANTUM after APB reset");
    end
    gen_enable = 1'b0;
  endtask

  // both resets together, from a random state
  task automatic test_reset_both();
    int probe_port = 21;
    logic [31:0] data;
    bit error;

    for (int round = 0; round < 3; round++) begin
      int tag = 100 + round;
      int stray = 200 + round;
      real length = core_reset_minimum();
      phase($sformatf("traffic before both resets, round %0d", round));
      set_quantum(probe_port, 1);
      set_quantum(round, rng.range(1, QUANTUM_MAX));
      sync_quanta();
      start_background(probe_port);
      cycles(rng.range(500, 1500));

      // the first items after the reset: an enqueue, a credit and a
      // completion of a tag never enqueued, which sets its done bit
      reset_enq_queue.push_back('{domain: 12'(port_domain(probe_port, 9)), tag: 11'(tag), manual: 1'b1});
      reset_crd_queue.push_back('{port: 5'(probe_port), count: 9'd1});
      reset_cpl_queue.push_back('{tag: 11'(stray), domain: 12'(port_domain(probe_port, 60)), handle: 20'd5, length: 14'd5, injected: 1'b1});
      gen_enable = 1'b0;
      gen_credit_mode = CREDIT_NONE;
      #(rng.range(0, 1110) * 0.001);
      fork
        core_reset(length);
        begin
          #(rng.range(0, 2) * 1.0);
          apb_reset(length);
          apb_post(1'b0, ADDR_QUANTUM + 12'(4 * probe_port), 32'd0);
          apb_collect(data, error);
        end
      join
      wait_status_ready();

      // the first-cycle enqueue and credit carry a 9,000-byte head, which
      // QUANTUM 2048 releases within a few visits
      phase("QUANTUM 2048 reaches the core, the first-cycle credit counts");
      start_background(probe_port);
      gen_error_permille = 0;
      complete_tag(tag, 9000);
      wait_released(tag, 1500, "first-cycle items after both resets");

      phase("the done bit set by the first-cycle completion holds");
      gen_enable = 1'b0;
      credit_now(probe_port, 1);
      cpl_queue.push_back('{tag: 11'(stray), domain: 12'(port_domain(probe_port, 60)), handle: 20'd6, length: 14'd6, injected: 1'b1});
      cycles(30);
      check_drop_count();
      if (model.drop_count != 1)
        fail("bench error: stray count");
      enqueue_manual(port_domain(probe_port, 60), stray);
      cycles(40);
      complete_tag(stray, 60);
      wait_released(stray, 200, "stray after reset");
      gen_credit_mode = CREDIT_NONE;
    end

    phase("core reset during an APB reset");
    start_background(probe_port);
    cycles(500);
    gen_enable = 1'b0;
    fork
      apb_reset(30.0 * pclk_period);
      begin
        #(5.0 * pclk_period);
        core_reset(core_reset_minimum());
      end
    join
    wait_status_ready();
    liveness_probe(probe_port, "QUANTUM after overlapping resets");
  endtask

  // resets started across a quantum transfer
  task automatic test_reset_crossing();
    int probe_port = 17;
    int steps = 10;

    phase("program quanta");
    set_quantum(probe_port, QUANTUM_MAX);
    sync_quanta();

    // the write starts a transfer; rst_n falls a little later each time
    for (int step = 0; step < steps; step++) begin
      int tag = 40 + step;
      real offset = 0.05 + step * pclk_period / steps;
      phase($sformatf("rst_n %.2f ns after a quantum write", offset));
      offer_after_core_reset(probe_port, tag);
      set_quantum_at_edge(probe_port, 1);
      #(offset);
      core_reset(core_reset_minimum());
      wait_status_ready();
      probe_after_reset(probe_port, tag);
      set_quantum(probe_port, QUANTUM_MAX);
      sync_quanta();
    end

    // presetn over the whole handshake, which lasts a few pclk cycles
    for (int step = 0; step < 16; step++) begin
      logic [31:0] data;
      bit error;
      real offset = 0.05 + step * pclk_period / 4.0;
      phase($sformatf("presetn %.2f ns after a quantum write", offset));
      set_quantum_at_edge(probe_port, 1);
      #(offset);
      apb_reset(4.0 * pclk_period);
      apb_post(1'b1, ADDR_QUANTUM + 4 * 6, 32'(rng.range(1, QUANTUM_MAX)));
      apb_collect(data, error);
      wait_status_ready();
      liveness_probe(probe_port, "QUANTUM after APB reset");
    end

    phase("traffic after the sweeps");
    start_background(probe_port);
    cycles(1000);
  endtask

  // every register, refused accesses and zero wait states
  task automatic test_apb();
    logic [31:0] data;
    bit error;
    int probe_port = 7;
    int values[PORTS];
    logic [11:0] unmapped[$];

    phase("identification, status and reset values");
    apb_read(ADDR_ID, data);
    apb_read(ADDR_STATUS, data);
    if (data[1:0] != 2'b01)
      fail($sformatf("STATUS 0x%08h after reset", data));
    apb_read(ADDR_DROP_COUNT, data);
    for (int p = 0; p < PORTS; p++)
      apb_read(ADDR_QUANTUM + 12'(4 * p), data);

    // background traffic on other ports while registers change
    random_domains(60, probe_port);
    credit_plenty_all();
    gen_credit_ports.delete(probe_port);
    gen_enable = 1'b1;

    phase("write and read back every quantum, back to back");
    for (int p = 0; p < PORTS; p++) begin
      case (p)
        0:       values[p] = 1;
        1:       values[p] = QUANTUM_MAX;
        2:       values[p] = 2;
        3:       values[p] = QUANTUM_MAX - 1;
        default: values[p] = rng.range(1, QUANTUM_MAX);
      endcase
      apb_post(1'b1, ADDR_QUANTUM + 12'(4 * p), 32'(values[p]));
      apb_post(1'b0, ADDR_STATUS, 32'd0);
      apb_post(1'b0, ADDR_QUANTUM + 12'(4 * p), 32'd0);
      apb_collect(data, error);
      apb_collect(data, error);
      if (!data[1])
        fail("STATUS.SYNC_BUSY reads 0 right after a quantum write");
      apb_collect(data, error);
    end
    sync_quanta();

    // A lone write is acknowledged in one handshake. Its request crosses two
    // flops on clk and its acknowledge two flops on pclk, which with the
    // registers at both ends takes at most 6 pclk cycles, so the fourth of
    // four back-to-back STATUS reads, 8 pclk cycles after the write, must
    // find SYNC_BUSY at 0. A write that also queued a second transfer would
    // hold it at 1 for twice as long.
    phase("SYNC_BUSY of a lone write, one handshake");
    for (int i = 0; i < 8; i++) begin
      string seen = "";
      cycles(rng.range(0, 40));
      apb_post(1'b1, ADDR_QUANTUM + 12'(4 * rng.below(PORTS)), 32'(rng.range(1, QUANTUM_MAX)));
      for (int j = 0; j < 4; j++)
        apb_post(1'b0, ADDR_STATUS, 32'd0);
      apb_collect(data, error);
      for (int j = 0; j < 4; j++) begin
        apb_collect(data, error);
        seen = {seen, data[1] ? "1" : "0"};
      end
      if (seen[0] != "1" || seen[3] != "0")
        fail($sformatf("SYNC_BUSY over four back-to-back reads after a lone write: %s, expected 1 first and 0 last", seen));
      sync_quanta();
    end

    phase("refused quantum values");
    foreach (values[p]) begin
      logic [31:0] bad;
      case (p % 6)
        0:       bad = 0;
        1:       bad = QUANTUM_MAX + 1;
        2:       bad = 32'h0001_0000 | 32'(values[p]);
        3:       bad = 32'hFFFF_FFFF;
        4:       bad = 32'h8000_0001;
        default: bad = 32'(rng.range(QUANTUM_MAX + 1, 16383));
      endcase
      apb_write(ADDR_QUANTUM + 12'(4 * p), bad);
      apb_read(ADDR_QUANTUM + 12'(4 * p), data);
    end

    phase("writes to read-only registers");
    apb_write(ADDR_ID, 32'h1234_5678);
    apb_write(ADDR_STATUS, 32'hFFFF_FFFF);
    apb_write(ADDR_DROP_COUNT, 32'h0000_FFFF);
    apb_read(ADDR_ID, data);
    apb_read(ADDR_DROP_COUNT, data);
    if (data != 0)
      fail("DROP_COUNT changed by a write");

    phase("unmapped and unaligned addresses");
    unmapped = '{12'h00C, 12'h010, 12'h0FC, 12'h180, 12'h184, 12'h1FC, 12'h200,
                 12'h7FC, 12'hFFC, 12'h001, 12'h006, 12'h102, 12'h103, 12'h17D, 12'h17F};
    foreach (unmapped[i]) begin
      apb_post(1'b0, unmapped[i], 32'd0);
      apb_post(1'b1, unmapped[i], 32'(rng.next()));
      apb_post(1'b0, unmapped[i] & 12'hFFC, 32'd0);
      apb_collect(data, error);
      apb_collect(data, error);
      apb_collect(data, error);
    end
    for (int p = 0; p < PORTS; p++)
      apb_read(ADDR_QUANTUM + 12'(4 * p), data);

    phase("quanta raised again for the drain");
    for (int p = 0; p < PORTS; p++)
      set_quantum(p, rng.range(2048, QUANTUM_MAX));
    sync_quanta();

    // QUANTUM 1 on the probe port is in use at once after the sync
    phase("quantum in use after the sync");
    gen_enable = 1'b0;
    drain_all(8000, "apb traffic");
    set_quantum(probe_port, 1);
    sync_quanta();
    begin
      int tag = take_tag();
      enqueue_manual(port_domain(probe_port, 1), tag);
      credit_now(probe_port, 1);
      complete_tag(tag, PROBE_LENGTH);
      cycles(3 * PROBE_LENGTH);
      set_quantum(probe_port, QUANTUM_MAX);
      sync_quanta();
      wait_released(tag, 400, "apb probe");
    end

    phase("several writes before the acknowledge");
    for (int i = 0; i < 6; i++)
      apb_post(1'b1, ADDR_QUANTUM + 12'(4 * probe_port), 32'(i == 5 ? 1 : rng.range(2000, QUANTUM_MAX)));
    for (int i = 0; i < 6; i++)
      apb_collect(data, error);
    sync_quanta();
    begin
      int tag = take_tag();
      enqueue_manual(port_domain(probe_port, 2), tag);
      credit_now(probe_port, 1);
      complete_tag(tag, PROBE_LENGTH);
      cycles(3 * PROBE_LENGTH);
      set_quantum(probe_port, QUANTUM_MAX);
      sync_quanta();
      wait_released(tag, 400, "last write wins");
    end
  endtask

  // Enqueues to a set of distinct domains in a fixed turn, beside the
  // generator, which then only completes them. The generator's own picks
  // are random, and a turn over 1,024 domains is the slower traffic.
  bit turn_feed = 1'b0;

  task automatic feed_in_turn(int domains[$]);
    int index = 0;
    while (turn_feed) begin
      @(negedge clk);
      if (turn_feed && enq_queue.size() < 2 && free_tags.size() > 0) begin
        enq_queue.push_back('{domain: 12'(domains[index]), tag: 11'(take_tag()), manual: 1'b0});
        index = (index + 1) % domains.size();
      end
    end
  endtask

  // sustained release rate and idle latency
  task automatic test_workload();
    int window = 8000;
    longint start_count;
    int permille;
    int latency_max = 0;
    int rate_worst = 0;

    // 64 domains, two per port, in-order completions, one enqueue a cycle.
    // Credit is held back first so that a backlog forms, which keeps the
    // measurement on the release side and not on the enqueue rate.
    phase("sustained workload: egress pause");
    for (int p = 0; p < PORTS; p++) begin
      gen_domains.push_back(port_domain(p, 0));
      gen_domains.push_back(port_domain(p, 1));
    end
    gen_enq_permille = 1000;
    gen_cpl_permille = 1000;
    gen_cpl_order    = ORDER_OLDEST;
    gen_cpl_lag      = 2;
    gen_len_mixed    = 1'b0;
    gen_len_min      = 64;
    gen_len_max      = 1518;
    gen_credit_mode  = CREDIT_NONE;
    gen_enable       = 1'b1;
    cycles(160);

    phase("sustained workload: warm-up");
    credit_plenty_all();
    gen_credit_low    = 64;
    gen_credit_refill = 256;
    cycles(600);

    phase("sustained workload: measured window");
    start_count = release_total;
    cycles(window);
    permille = int'((1000 * (release_total - start_count) + window / 2) / window);
    note($sformatf("%0d releases in %0d cycles, backlog %0d tags", release_total - start_count, window, model.queued_tags));
    $display("FIGURE release_permille %0d", permille);

    phase("random mix over 256 domains");
    gen_domains.delete();
    random_domains(256, -1);
    gen_cpl_order = ORDER_RANDOM;
    gen_cpl_permille = 900;
    gen_len_mixed = 1'b1;
    cycles(3000);
    drain_all(8000, "workload");

    // Rate windows under the specification's conditions: QUANTUM 9216 on
    // every port, in-order completions a cycle after each enqueue, credit
    // topped up. They cover the former rate case's traffic and the spreads
    // that run Q4 of the record Release rate attempts found slowest, and
    // the run prints the worst.
    phase("rate windows: QUANTUM 9216 on every port");
    $display("FIGURE rate_windows_start_ns %0d", longint'($realtime));
    for (int p = 0; p < PORTS; p++)
      set_quantum(p, QUANTUM_MAX);
    sync_quanta();
    for (int w = 0; w < RATE_WINDOWS; w++) begin
      string traffic;
      int turn[$];
      int pause = 160;
      int warmup = 600;
      gen_domains.delete();
      gen_credit_ports.delete();
      gen_len_min = 64;
      gen_len_max = 1518;
      for (int p = 0; p < PORTS; p++)
        gen_credit_ports.push_back(p);
      case (w)
        0: begin
          traffic = "128 domains, four in each port";
          for (int p = 0; p < PORTS; p++)
            for (int i = 0; i < 4; i++)
              gen_domains.push_back(port_domain(p, 32 * i + 2));
        end
        1: begin
          traffic = "64 domains, two in each port, 0 to 63 bytes";
          for (int p = 0; p < PORTS; p++) begin
            gen_domains.push_back(port_domain(p, 4));
            gen_domains.push_back(port_domain(p, 5));
          end
          gen_len_min = 0;
          gen_len_max = 63;
        end
        2: begin
          traffic = "64 domains on ports 0 to 7";
          gen_credit_ports.delete();
          for (int i = 0; i < 64; i++)
            gen_domains.push_back(port_domain(i % 8, 6 + i / 8));
          for (int p = 0; p < 8; p++)
            gen_credit_ports.push_back(p);
        end
        3: begin
          traffic = "all 4,096 domains at random";
          for (int d = 0; d < DOMAINS; d++)
            gen_domains.push_back(d);
        end
        4: begin
          traffic = "1,024 domains in turn";
          distinct_domains(1024, DOMAINS, turn);
        end
        default: begin
          traffic = "1,024 domains in turn, window 40 cycles after a pause of 200";
          distinct_domains(1024, DOMAINS, turn);
          pause  = 200;
          warmup = 40;
        end
      endcase
      phase($sformatf("rate window %0d: %s", w, traffic));
      gen_enq_permille = 1000;
      gen_cpl_permille = 1000;
      gen_cpl_order    = ORDER_OLDEST;
      gen_cpl_lag      = 1;
      gen_len_mixed    = 1'b0;
      gen_credit_mode  = CREDIT_NONE;
      gen_enable       = 1'b1;
      turn_feed        = turn.size() > 0;
      fork
        feed_in_turn(turn);
      join_none
      cycles(pause);
      gen_credit_mode   = CREDIT_PLENTY;
      gen_credit_low    = 32;
      gen_credit_refill = 128;
      cycles(warmup);
      start_count = release_total;
      cycles(RATE_WINDOW);
      permille = int'((1000 * (release_total - start_count) + RATE_WINDOW / 2) / RATE_WINDOW);
      note($sformatf("%0d releases in %0d cycles (%0d a 1,000), backlog %0d tags",
                     release_total - start_count, RATE_WINDOW, permille, model.queued_tags));
      if (w == 0 || permille < rate_worst)
        rate_worst = permille;
      turn_feed = 1'b0;
      turn.delete();
      drain_all(8000, traffic);
    end
    $display("FIGURE rate_permille %0d", rate_worst);

    // restore the reset quanta for the idle latency
    for (int p = 0; p < PORTS; p++)
      set_quantum(p, QUANTUM_RESET);
    sync_quanta();

    // One completion at a time on a quiet block with credit in place. The
    // last four heads have one to three incomplete tags behind them, which
    // complete only after the head has left.
    phase("idle latency");
    for (int i = 0; i < 12; i++) begin
      int port = (i < 8) ? i * 4 + 1 : i * 4 - 29;
      int domain = port_domain(port, 5 + i * 13);
      int behind = (i < 8) ? 0 : 1 + i % 3;
      int tag = take_tag();
      int others[$];
      int latency;
      if (model.credit[port] < 4)
        credit_now(port, 4);
      enqueue_manual(domain, tag);
      for (int j = 0; j < behind; j++) begin
        others.push_back(take_tag());
        enqueue_manual(domain, others[j]);
      end
      cycles(30);
      complete_tag(tag, 64);
      wait_released(tag, 200, "idle latency");
      latency = int'(tag_rel_cycle[tag] - tag_cpl_cycle[tag]);
      if (latency > latency_max)
        latency_max = latency;
      note($sformatf("idle latency %0d cycles, tag %0d of domain 0x%03h with %0d tags behind it", latency, tag, domain, behind));
      foreach (others[j])
        complete_tag(others[j], 64);
      foreach (others[j])
        wait_released(others[j], 200, "idle latency");
      cycles(30);
    end
    $display("FIGURE ready_latency_cycles %0d", latency_max);
  endtask

endmodule
