// Calabar-ORS protocol case testbench

module ors_case_tb;
  import ors_ref_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam longint WATCHDOG    = 120000;
  localparam int     READY_LIMIT = 400;

  // stream items
  typedef struct packed {
    logic [11:0] domain;
    logic [10:0] tag;
  } enq_item_t;

  typedef struct packed {
    logic [10:0] tag;
    logic [11:0] domain;
    logic [19:0] handle;
    logic [13:0] length;
  } cpl_item_t;

  typedef struct packed {
    logic [4:0] port;
    logic [8:0] count;
  } crd_item_t;

  // ------------------------------------------------------------------------
  // ports

  logic        clk         = 1'b0;
  logic        rst_n       = 1'b0;
  logic        pclk        = 1'b0;
  logic        presetn     = 1'b0;
  logic        scan_en     = 1'b0;
  logic [7:0]  scan_in     = '0;
  wire  [7:0]  scan_out;
  logic        apb_psel    = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite  = 1'b0;
  logic [11:0] apb_paddr   = '0;
  logic [31:0] apb_pwdata  = '0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  logic        enq_valid   = 1'b0;
  wire         enq_ready;
  logic [11:0] enq_domain  = '0;
  logic [10:0] enq_tag     = '0;
  logic        cpl_valid   = 1'b0;
  wire         cpl_ready;
  logic [10:0] cpl_tag     = '0;
  logic [11:0] cpl_domain  = '0;
  logic [19:0] cpl_handle  = '0;
  logic [13:0] cpl_length  = '0;
  wire         rel_valid;
  wire  [4:0]  rel_port;
  wire  [11:0] rel_domain;
  wire  [10:0] rel_tag;
  wire  [19:0] rel_handle;
  wire  [13:0] rel_length;
  logic        crd_valid   = 1'b0;
  wire         crd_ready;
  logic [4:0]  crd_port    = '0;
  logic [8:0]  crd_count   = '0;

  calabar_ors dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .enq_valid   (enq_valid),
    .enq_ready   (enq_ready),
    .enq_domain  (enq_domain),
    .enq_tag     (enq_tag),
    .cpl_valid   (cpl_valid),
    .cpl_ready   (cpl_ready),
    .cpl_tag     (cpl_tag),
    .cpl_domain  (cpl_domain),
    .cpl_handle  (cpl_handle),
    .cpl_length  (cpl_length),
    .rel_valid   (rel_valid),
    .rel_port    (rel_port),
    .rel_domain  (rel_domain),
    .rel_tag     (rel_tag),
    .rel_handle  (rel_handle),
    .rel_length  (rel_length),
    .crd_valid   (crd_valid),
    .crd_ready   (crd_ready),
    .crd_port    (crd_port),
    .crd_count   (crd_count)
  );

  // ------------------------------------------------------------------------
  // run state

  ors_ref_model model;
  ors_random    rng;
  string        case_name = "";
  int           seed = 1;
  bit           verbose = 1'b0;
  real          clk_period = 1.111;
  real          pclk_period = 10.0;
  longint       cycle = 0;
  bit           live = 1'b0;

  // stream queues; reuse items go ahead of the others
  enq_item_t    enq_reuse[$];
  enq_item_t    enq_queue[$];
  cpl_item_t    cpl_queue[$];
  crd_item_t    crd_queue[$];
  bit           enq_taken = 1'b0;
  bit           cpl_taken = 1'b0;
  bit           crd_taken = 1'b0;

  // tags: the pool, tags the case keeps for itself, and automatic
  // completions of background traffic
  int           free_tags[$];
  bit           kept[TAGS];
  int           auto_length[TAGS];
  int           auto_lag = 2;
  int           auto_due_tag[$];
  longint       auto_due_cycle[$];

  // reuse of a tag in the cycle after its release
  int           reuse_domain[TAGS];
  int           reuse_follow[TAGS];

  // per-tag record
  longint       enq_cycle[TAGS];
  longint       cpl_cycle[TAGS];
  longint       rel_cycle[TAGS];

  // credit kept topped up on these ports
  int           plenty_ports[$];
  int           plenty_low = 8;
  int           plenty_refill = 32;

  // ------------------------------------------------------------------------
  // messages

  function automatic void fail(string reason);
    bench_fail(cycle, reason);
  endfunction

  function automatic void note(string text);
    $display("[%0.1f ns, cycle %0d] %s", $realtime, cycle, text);
  endfunction

  // ------------------------------------------------------------------------
  // clocks and start

  initial begin
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    if ($value$plusargs("period_ns=%f", clk_period)) begin
      if (clk_period < 0.2 || clk_period > 100.0)
        fail($sformatf("bad +period_ns=%f", clk_period));
    end
    rng   = new(longint'(seed));
    model = new();
    for (int t = 0; t < TAGS; t++) begin
      kept[t]         = 1'b0;
      auto_length[t]  = -1;
      reuse_domain[t] = -1;
      reuse_follow[t] = -1;
      enq_cycle[t]    = 0;
      cpl_cycle[t]    = 0;
      rel_cycle[t]    = 0;
    end
    pclk_period = 10.0 + 0.001 * rng.range(3, 37);
    note($sformatf("case %s seed %0d clk %.3f ns pclk %.3f ns", case_name, seed, clk_period, pclk_period));
    fork
      run_clk();
      run_pclk();
      run_case();
    join_none
  end

  task automatic run_clk();
    int period_ps = int'(clk_period * 1000.0);
    int high_ps = period_ps / 2;
    forever begin
      #((period_ps - high_ps) * 1ps);
      clk = 1'b1;
      #(high_ps * 1ps);
      clk = 1'b0;
    end
  endtask

  task automatic run_pclk();
    int period_ps = int'(pclk_period * 1000.0);
    int high_ps = period_ps / 2;
    #(rng.range(1, period_ps - 1) * 1ps);
    forever begin
      pclk = 1'b1;
      #(high_ps * 1ps);
      pclk = 1'b0;
      #((period_ps - high_ps) * 1ps);
    end
  endtask

  // ------------------------------------------------------------------------
  // core side: sample at the rising edge, drive at the falling edge

  always @(posedge clk) begin
    model.cycle = cycle;
    if (cycle > WATCHDOG)
      fail("watchdog: the run did not end");
    if (live) begin
      if (rel_valid)
        take_release();
      if (enq_valid && enq_ready)
        take_enqueue();
      if (cpl_valid && cpl_ready)
        take_completion();
      if (crd_valid && crd_ready)
        take_credit();
    end
    cycle = cycle + 1;
  end

  always @(negedge clk) begin
    drive_enqueue();
    drive_completion();
    drive_credit();
  end

  function automatic void take_release();
    int tag = int'(rel_tag);
    if (verbose)
      note($sformatf("release tag %0d domain 0x%03h length %0d", tag, rel_domain, rel_length));
    model.release_check(int'(rel_port), int'(rel_domain), tag, int'(rel_handle), int'(rel_length));
    rel_cycle[tag] = cycle;
    if (reuse_domain[tag] >= 0) begin
      enq_reuse.push_back('{domain: 12'(reuse_domain[tag]), tag: 11'(tag)});
      if (reuse_follow[tag] >= 0)
        enq_reuse.push_back('{domain: 12'(reuse_domain[tag]), tag: 11'(reuse_follow[tag])});
      reuse_domain[tag] = -1;
      reuse_follow[tag] = -1;
    end else if (!kept[tag]) begin
      free_tags.push_back(tag);
    end
  endfunction

  function automatic void take_enqueue();
    int tag = int'(enq_tag);
    if (verbose)
      note($sformatf("enqueue tag %0d domain 0x%03h", tag, enq_domain));
    model.enqueue(int'(enq_domain), tag);
    enq_cycle[tag] = cycle;
    if (auto_length[tag] >= 0) begin
      auto_due_tag.push_back(tag);
      auto_due_cycle.push_back(cycle + auto_lag);
    end
    enq_taken = 1'b1;
  endfunction

  function automatic void take_completion();
    int tag = int'(cpl_tag);
    if (verbose)
      note($sformatf("completion tag %0d domain 0x%03h length %0d", tag, cpl_domain, cpl_length));
    void'(model.complete(tag, int'(cpl_domain), int'(cpl_handle), int'(cpl_length)));
    cpl_cycle[tag] = cycle;
    cpl_taken = 1'b1;
  endfunction

  function automatic void take_credit();
    if (verbose)
      note($sformatf("credit port %0d count %0d", crd_port, crd_count));
    model.credit_return(int'(crd_port), int'(crd_count));
    crd_taken = 1'b1;
  endfunction

  function automatic void drive_enqueue();
    enq_item_t item;
    if (enq_taken) begin
      enq_valid = 1'b0;
      enq_taken = 1'b0;
    end
    if (enq_valid)
      return;
    if (enq_reuse.size() > 0)
      item = enq_reuse.pop_front();
    else if (enq_queue.size() > 0)
      item = enq_queue.pop_front();
    else
      return;
    enq_valid  = 1'b1;
    enq_domain = item.domain;
    enq_tag    = item.tag;
  endfunction

  // automatic completions come after the queued ones
  function automatic void drive_completion();
    cpl_item_t item;
    if (cpl_taken) begin
      cpl_valid = 1'b0;
      cpl_taken = 1'b0;
    end
    if (cpl_valid)
      return;
    if (cpl_queue.size() > 0) begin
      item = cpl_queue.pop_front();
    end else if (auto_due_tag.size() > 0 && auto_due_cycle[0] <= cycle) begin
      int tag = auto_due_tag.pop_front();
      void'(auto_due_cycle.pop_front());
      item = '{tag: 11'(tag), domain: 12'(model.tag_domain[tag]), handle: 20'(rng.next()), length: 14'(auto_length[tag])};
      auto_length[tag] = -1;
    end else begin
      return;
    end
    cpl_valid  = 1'b1;
    cpl_tag    = item.tag;
    cpl_domain = item.domain;
    cpl_handle = item.handle;
    cpl_length = item.length;
  endfunction

  function automatic void drive_credit();
    crd_item_t item;
    if (crd_taken) begin
      crd_valid = 1'b0;
      crd_taken = 1'b0;
    end
    if (crd_valid)
      return;
    if (crd_queue.size() > 0) begin
      item = crd_queue.pop_front();
    end else begin
      int port = -1;
      foreach (plenty_ports[i])
        if (port < 0 && model.credit[plenty_ports[i]] < plenty_low)
          port = plenty_ports[i];
      if (port < 0)
        return;
      item = '{port: 5'(port), count: 9'(plenty_refill)};
    end
    crd_valid = 1'b1;
    crd_port  = item.port;
    crd_count = item.count;
  endfunction

  // ------------------------------------------------------------------------
  // APB master, one access at a time

  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] data, output logic [31:0] read_data);
    bit error = apb_error_expected(write, address, data);
    @(negedge pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    do
      @(posedge pclk);
    while (!apb_pready);
    read_data = apb_prdata;
    if (apb_pslverr !== error)
      fail($sformatf("APB access of 0x%03h: pslverr %b, expected %b", address, apb_pslverr, error));
    if (write && !error && is_quantum_address(address))
      model.quantum_write((int'(address) - int'(ADDR_QUANTUM)) / 4, int'(data));
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic set_quantum(int port, int value);
    logic [31:0] ignored;
    apb_access(1'b1, ADDR_QUANTUM + 12'(4 * port), 32'(value), ignored);
  endtask

  task automatic sync_quanta();
    logic [31:0] status;
    for (int i = 0; i < 64; i++) begin
      apb_access(1'b0, ADDR_STATUS, 32'd0, status);
      if (status[0] && !status[1]) begin
        model.quanta_synced();
        return;
      end
    end
    fail($sformatf("STATUS 0x%08h: the quantum table is not acknowledged", status));
  endtask

  task automatic check_drop_count();
    logic [31:0] count;
    for (int i = 0; i < 16; i++) begin
      apb_access(1'b0, ADDR_DROP_COUNT, 32'd0, count);
      if (count == 32'(model.drop_count))
        return;
    end
    fail($sformatf("DROP_COUNT reads %0d, expected %0d", count, model.drop_count));
  endtask

  // ------------------------------------------------------------------------
  // common steps

  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic phase(string text);
    @(negedge clk);
    note(text);
  endtask

  function automatic int port_domain(int port, int index);
    return port * PORT_DOMAINS + index;
  endfunction

  function automatic int take_tag();
    if (free_tags.size() == 0)
      fail("bench error: no free tag");
    return free_tags.pop_front();
  endfunction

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
    enq_queue.push_back('{domain: 12'(domain), tag: 11'(tag)});
  endfunction

  function automatic void enqueue_auto(int domain, int tag, int length);
    auto_length[tag] = length;
    enqueue(domain, tag);
  endfunction

  function automatic void complete(int tag, int length);
    cpl_queue.push_back('{tag: 11'(tag), domain: 12'(model.tag_domain[tag]), handle: 20'(rng.next()), length: 14'(length)});
  endfunction

  function automatic void credit_now(int port, int count);
    crd_queue.push_back('{port: 5'(port), count: 9'(count)});
  endfunction

  task automatic wait_queued(int tag);
    int waited = 0;
    while (model.tag_state[tag] == TAG_FREE) begin
      @(negedge clk);
      if (++waited > 2000)
        fail($sformatf("enqueue of tag %0d not accepted", tag));
    end
  endtask

  task automatic wait_complete(int tag);
    int waited = 0;
    while (model.tag_state[tag] != TAG_COMPLETE) begin
      @(negedge clk);
      if (++waited > 2000)
        fail($sformatf("completion of tag %0d not accepted", tag));
    end
  endtask

  task automatic wait_released(int tag, int limit, string what);
    int waited = 0;
    while (model.tag_state[tag] != TAG_FREE) begin
      @(negedge clk);
      if (++waited > limit)
        fail($sformatf("%s: tag %0d of domain 0x%03h not released after %0d cycles (%s, port credit %0d)",
                       what, tag, model.tag_domain[tag], limit,
                       model.tag_state[tag] == TAG_COMPLETE ? "complete" : "not complete",
                       model.credit[model.tag_domain[tag] / PORT_DOMAINS]));
    end
  endtask

  function automatic bit streams_idle();
    return enq_reuse.size() == 0 && enq_queue.size() == 0 && cpl_queue.size() == 0 && crd_queue.size() == 0
        && auto_due_tag.size() == 0 && !enq_valid && !cpl_valid && !crd_valid;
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

  task automatic bring_up();
    logic [31:0] status;
    int waited = 0;
    phase("reset");
    rst_n   = 1'b0;
    presetn = 1'b0;
    #(8.0 * pclk_period);
    presetn = 1'b1;
    #(rng.range(0, 20) * 1.0);
    rst_n = 1'b1;
    while (!(enq_ready && cpl_ready && crd_ready)) begin
      @(negedge clk);
      if (++waited > READY_LIMIT)
        fail($sformatf("ready outputs still low %0d cycles after the resets", READY_LIMIT));
    end
    live = 1'b1;
    note($sformatf("core ready %0d cycles after the resets", waited));
    sync_quanta();
    for (int t = 0; t < TAGS; t++)
      if (!kept[t])
        free_tags.push_back(t);
  endtask

  task automatic finish_run();
    phase("final drain");
    drain(20000, "final drain");
    cycles(64);
    if (model.queued_tags != 0)
      fail("lists not empty at the end");
    check_drop_count();
    note($sformatf("releases %0d enqueues %0d completions %0d", model.releases, model.enqueues, model.completions));
    $display("BENCH PASS");
    $finish;
  endtask

  task automatic run_case();
    bring_up();
    case (case_name)
      "commit_wait":    case_commit_wait();
      "link_read":      case_link_read();
      "head_stall":     case_head_stall();
      "tail_order":     case_tail_order();
      "credit_pick":    case_credit_pick();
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
      complete(tags[0], lengths[round]);
      complete(tags[1], lengths[23 - round]);
      wait_complete(tags[1]);
      start = cycle;
      foreach (tags[i])
        wait_released(tags[i], 3000, "commit wait");
      note($sformatf("tags %0d and %0d released %0d and %0d cycles after their completions",
                     tags[0], tags[1], rel_cycle[tags[0]] - start, rel_cycle[tags[1]] - start));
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
      complete(first, 300);
      cycles(round % 6);
      complete(second, 400);
      wait_released(first, 1000, "link read");
      wait_queued(follower);
      if (enq_cycle[first] == rel_cycle[first] + 1)
        next_cycle_reuses++;
      complete(first, 500);
      complete(follower, 600);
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
        if (kept[t] && model.tag_state[t] == TAG_FREE && rel_cycle[t] == cycle - 1)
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
        complete(single_tags[i], 64);
      while (cpl_queue.size() > 0)
        @(negedge clk);
      cycles(round);
      foreach (flood_tags[i])
        complete(flood_tags[i], 64);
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
        complete(probe_tags[i], rng.range(0, 1500));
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
      complete(old_tail, rng.range(0, 1500));
      wait_complete(old_tail);
      cycles(offset);
      enq_reuse.push_back('{domain: 12'd0, tag: 11'(new_tag)});
      wait_queued(new_tag);
      complete(new_tag, rng.range(0, 1500));
      wait_released(old_tail, 2000, "tail order");
      wait_released(new_tag, 2000, "tail order");
      if (cpl_cycle[new_tag] == enq_cycle[new_tag] + 1)
        next_cycle_completions++;
      if (rel_cycle[old_tail] >= rel_cycle[new_tag])
        fail($sformatf("tag %0d left in cycle %0d, before tag %0d in cycle %0d", new_tag, rel_cycle[new_tag], old_tail, rel_cycle[old_tail]));
      note($sformatf("tag %0d enqueued %0d cycles before tag %0d left", new_tag, rel_cycle[old_tail] - enq_cycle[new_tag], old_tail));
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
        complete(tags[i], 64);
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

    // Domain A holds two tags and the port's three credits. B and C complete
    // at offsets around A's request for its second reservation, so that
    // picks of both meet that grant in consecutive cycles. At seed 5 the
    // request falls 11 to 12 cycles after the credit; every port has its
    // own counters, so each port takes the sweep.
    for (int p = 0; p < PORTS; p++)
      if (p != 0)
        set_quantum(p, 4096);
    sync_quanta();
    for (int port = 0; port < PORTS; port++) begin
      phase($sformatf("port %0d: picks of two domains swept across a second reservation", port));
      for (int offset = 7; offset <= 16; offset++) begin
        int tags[$];
        int domains[$] = '{port_domain(port, 40), port_domain(port, 40), port_domain(port, 41), port_domain(port, 42)};
        longint releases = model.port_releases[port];
        longint start;
        foreach (domains[j]) begin
          tags.push_back(take_tag());
          enqueue(domains[j], tags[j]);
        end
        wait_queued(tags[3]);
        complete(tags[0], 64);
        complete(tags[1], 64);
        wait_complete(tags[1]);
        cycles(12);
        credit_now(port, 3);
        while (crd_queue.size() > 0 || crd_valid)
          @(negedge clk);
        start = cycle;
        while (cycle < start + offset)
          @(negedge clk);
        complete(tags[2], 64);
        complete(tags[3], 64);
        while (model.port_releases[port] < releases + 3)
          @(negedge clk);
        cycles(20);
        if (model.port_releases[port] != releases + 3)
          fail($sformatf("port %0d released more than its three credits", port));
        credit_now(port, 1);
        foreach (tags[j])
          wait_released(tags[j], 1000, "pick pair");
      end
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

endmodule
