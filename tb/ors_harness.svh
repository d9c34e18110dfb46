// Calabar-ORS testbench harness

  // Included inside a bench module, which supplies WATCHDOG and these
  // functions: next_enqueue, next_completion, next_credit, enqueued,
  // completed, released, flush_bench and bench_idle.

  // limits of the specification
  localparam int READY_LIMIT     = 400;
  localparam int RESET_EDGES     = 4;
  localparam int APB_RESET_EDGES = 4;
  localparam int READY_LOW_EDGE  = 3;

  // stream items
  typedef struct packed {
    logic [11:0] domain;
    logic [10:0] tag;
    logic        manual;
  } enq_item_t;

  typedef struct packed {
    logic [10:0] tag;
    logic [11:0] domain;
    logic [19:0] handle;
    logic [13:0] length;
    logic        injected;
  } cpl_item_t;

  typedef struct packed {
    logic [4:0] port;
    logic [8:0] count;
  } crd_item_t;

  typedef struct packed {
    logic        write;
    logic [11:0] address;
    logic [31:0] data;
  } apb_request_t;

  typedef struct packed {
    logic [31:0] data;
    logic        error;
  } apb_result_t;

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
  int           seed = 1;
  bit           verbose = 1'b0;
  real          clk_period = 1.111;
  real          pclk_period = 10.0;
  longint       cycle = 0;

  // core reset tracking
  bit           bench_live = 1'b0;
  bit           core_up = 1'b0;
  bit           core_waking = 1'b0;
  int           core_low_edges = 0;
  int           ready_wait = 0;
  int           ready_cycles = 0;
  bit           flush_request = 1'b0;
  realtime      core_fall_time = 0;
  realtime      apb_fall_time = -1000.0;
  int           apb_writes_in_reset = 0;
  bit           reset_offers_held = 1'b0;

  // APB reset tracking
  int           apb_low_edges = 0;
  int           apb_high_edges = 0;

  // directed items, served before any generated ones
  enq_item_t    enq_queue[$];
  cpl_item_t    cpl_queue[$];
  crd_item_t    crd_queue[$];

  // stream slots
  bit           enq_taken = 1'b0;
  bit           enq_manual = 1'b0;
  bit           cpl_taken = 1'b0;
  bit           cpl_injected = 1'b0;
  bit           crd_taken = 1'b0;

  // tag pool and per-tag record
  int           free_tags[$];
  longint       tag_enq_cycle[TAGS];
  longint       tag_cpl_cycle[TAGS];
  longint       tag_rel_cycle[TAGS];
  longint       release_total = 0;

  // APB master
  typedef enum {APB_IDLE, APB_SETUP, APB_ACCESS} apb_state_e;
  apb_state_e   apb_state = APB_IDLE;
  bit           apb_finished = 1'b0;
  apb_request_t apb_queue[$];
  apb_result_t  apb_results[$];
  longint       apb_accesses = 0;
  event         apb_done_event;

  // ------------------------------------------------------------------------
  // messages

  function automatic void fail(string reason);
    bench_fail(cycle, reason);
  endfunction

  function automatic void note(string text);
    $display("[%0.1f ns, cycle %0d] %s", $realtime, cycle, text);
  endfunction

  // ------------------------------------------------------------------------
  // start and clocks

  function automatic void harness_setup();
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    if ($value$plusargs("period_ns=%f", clk_period)) begin
      if (clk_period < 0.2 || clk_period > 100.0)
        fail($sformatf("bad +period_ns=%f", clk_period));
    end
    rng   = new(longint'(seed));
    model = new();
    for (int t = 0; t < TAGS; t++) begin
      tag_enq_cycle[t] = 0;
      tag_cpl_cycle[t] = 0;
      tag_rel_cycle[t] = 0;
    end
  endfunction

  // pclk runs up to 0.4% slow so that its phase drifts against clk
  task automatic start_clocks(string run);
    pclk_period = 10.0 + 0.001 * rng.range(3, 37);
    note($sformatf("%s seed %0d clk %.3f ns pclk %.3f ns", run, seed, clk_period, pclk_period));
    fork
      run_clk();
      run_pclk();
    join_none
  endtask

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
    track_core_reset();
    if (bench_live) begin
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
    if (flush_request)
      flush_streams();
    drive_enqueue();
    drive_completion();
    drive_credit();
  end

  // Counted from the first edge after rst_n falls, the ready outputs are 0
  // in the cycle that ends at the third edge and rel_valid from the fifth.
  // The model is reset at the fifth edge, so a release in the first edges is
  // still checked against the state before the reset.
  function automatic void track_core_reset();
    if (!rst_n) begin
      if (core_low_edges == 0) begin
        core_up = 1'b0;
        core_fall_time = $realtime;
        apb_writes_in_reset = 0;
      end
      core_low_edges++;
      if (core_low_edges == READY_LOW_EDGE)
        reset_offers_held = enq_valid && crd_valid;
      if (core_low_edges >= READY_LOW_EDGE && (enq_ready || cpl_ready || crd_ready))
        fail($sformatf("enq_ready %b cpl_ready %b crd_ready %b at edge %0d after rst_n fell (enq_valid %b crd_valid %b)",
                       enq_ready, cpl_ready, crd_ready, core_low_edges, enq_valid, crd_valid));
      if (core_low_edges > RESET_EDGES && rel_valid)
        fail($sformatf("rel_valid is high %0d edges into the core reset", core_low_edges - 1));
      if (core_low_edges == RESET_EDGES + 1)
        core_reset_point();
      return;
    end

    if (core_low_edges > 0 && core_low_edges <= RESET_EDGES)
      fail("bench error: rst_n shorter than the minimum");
    core_low_edges = 0;

    if (core_waking) begin
      if (enq_ready || cpl_ready || crd_ready) begin
        core_waking  = 1'b0;
        core_up      = 1'b1;
        ready_cycles = ready_wait;
        if (!crd_ready)
          fail("enq_ready or cpl_ready rose before crd_ready");
      end else begin
        if (rel_valid)
          fail("rel_valid before the core is ready");
        if (rst_n && presetn)
          ready_wait++;
        else
          ready_wait = 0;
        if (ready_wait > READY_LIMIT + 1)
          fail($sformatf("ready outputs still low %0d cycles after the resets rose", READY_LIMIT));
      end
    end else if (core_up && !crd_ready) begin
      fail("crd_ready fell while the core is ready");
    end
  endfunction

  function automatic void core_reset_point();
    bit exact;

    // The resent table holds the registers unless an APB write or reset came
    // close to the core reset, when either table may arrive first.
    exact = apb_writes_in_reset == 0 && apb_fall_time < core_fall_time - 4.0 * pclk_period;
    model.reset_core();
    if (!exact)
      for (int p = 0; p < PORTS; p++)
        model.raise_quantum(p, QUANTUM_MAX);
    flush_request = 1'b1;
    bench_live    = 1'b1;
    core_waking   = 1'b1;
    ready_wait    = 0;
  endfunction

  // drop every item of the old state
  function automatic void flush_streams();
    enq_valid = 1'b0;
    cpl_valid = 1'b0;
    crd_valid = 1'b0;
    enq_taken = 1'b0;
    cpl_taken = 1'b0;
    crd_taken = 1'b0;
    flush_bench();
    flush_request = 1'b0;
  endfunction

  // ------------------------------------------------------------------------
  // transfers seen at the rising edge

  function automatic void take_release();
    int tag = int'(rel_tag);
    int port = int'(rel_port);
    if (verbose)
      note($sformatf("release tag %0d domain 0x%03h port %0d handle 0x%05h length %0d", tag, rel_domain, port, rel_handle, rel_length));
    model.release_check(port, int'(rel_domain), tag, int'(rel_handle), int'(rel_length));
    tag_rel_cycle[tag] = cycle;
    release_total++;
    released(tag, port);
  endfunction

  function automatic void take_enqueue();
    int tag = int'(enq_tag);
    if (verbose)
      note($sformatf("enqueue tag %0d domain 0x%03h", tag, enq_domain));
    model.enqueue(int'(enq_domain), tag);
    tag_enq_cycle[tag] = cycle;
    enq_taken = 1'b1;
    enqueued(tag);
  endfunction

  function automatic void take_completion();
    int tag = int'(cpl_tag);
    if (verbose)
      note($sformatf("completion tag %0d domain 0x%03h handle 0x%05h length %0d%s", tag, cpl_domain, cpl_handle, cpl_length,
                     model.tag_done[tag] ? ", dropped" : ""));
    void'(model.complete(tag, int'(cpl_domain), int'(cpl_handle), int'(cpl_length)));
    if (!cpl_injected)
      tag_cpl_cycle[tag] = cycle;
    cpl_taken = 1'b1;
    completed(tag);
  endfunction

  function automatic void take_credit();
    if (verbose)
      note($sformatf("credit port %0d count %0d", crd_port, crd_count));
    model.credit_return(int'(crd_port), int'(crd_count));
    crd_taken = 1'b1;
  endfunction

  // ------------------------------------------------------------------------
  // stream drivers

  function automatic void drive_enqueue();
    enq_item_t item;
    if (enq_taken) begin
      enq_valid = 1'b0;
      enq_taken = 1'b0;
    end
    if (enq_valid || !next_enqueue(item))
      return;
    enq_valid  = 1'b1;
    enq_domain = item.domain;
    enq_tag    = item.tag;
    enq_manual = item.manual;
  endfunction

  function automatic void drive_completion();
    cpl_item_t item;
    if (cpl_taken) begin
      cpl_valid = 1'b0;
      cpl_taken = 1'b0;
    end
    if (cpl_valid || !next_completion(item))
      return;
    cpl_valid    = 1'b1;
    cpl_tag      = item.tag;
    cpl_domain   = item.domain;
    cpl_handle   = item.handle;
    cpl_length   = item.length;
    cpl_injected = item.injected;
  endfunction

  function automatic void drive_credit();
    crd_item_t item;
    if (crd_taken) begin
      crd_valid = 1'b0;
      crd_taken = 1'b0;
    end
    if (crd_valid || !next_credit(item))
      return;
    crd_valid = 1'b1;
    crd_port  = item.port;
    crd_count = item.count;
  endfunction

  // ------------------------------------------------------------------------
  // APB side: drive at the falling edge of pclk, sample at the rising edge

  always @(negedge pclk) begin
    apb_request_t request;
    if (apb_state == APB_ACCESS && apb_finished) begin
      apb_state    = APB_IDLE;
      apb_finished = 1'b0;
    end
    case (apb_state)
      APB_IDLE: begin
        if (apb_queue.size() > 0) begin
          request     = apb_queue.pop_front();
          apb_psel    = 1'b1;
          apb_penable = 1'b0;
          apb_pwrite  = request.write;
          apb_paddr   = request.address;
          apb_pwdata  = request.data;
          apb_state   = APB_SETUP;
        end else begin
          apb_psel    = 1'b0;
          apb_penable = 1'b0;
        end
      end
      APB_SETUP: begin
        apb_penable = 1'b1;
        apb_state   = APB_ACCESS;
      end
      default: ;
    endcase
  end

  // apb_pready is 0 in the cycle that ends at the third edge after presetn
  // falls and in every later cycle of the reset, so no access completes there
  always @(posedge pclk) begin
    if (presetn) begin
      apb_high_edges++;
      apb_low_edges = 0;
    end else begin
      apb_low_edges++;
      apb_high_edges = 0;
    end
    if (apb_low_edges >= READY_LOW_EDGE && apb_pready)
      fail($sformatf("apb_pready is 1 at pclk edge %0d after presetn fell (psel %b penable %b %s of 0x%03h)",
                     apb_low_edges, apb_psel, apb_penable, apb_pwrite ? "write" : "read", apb_paddr));
    if (apb_psel && apb_penable && apb_state == APB_ACCESS && !apb_finished) begin
      if (apb_pready) begin
        apb_complete();
        -> apb_done_event;
      end else begin
        if (apb_high_edges > APB_RESET_EDGES)
          fail($sformatf("APB wait state on address 0x%03h outside an APB reset", apb_paddr));
      end
    end
  end

  // check the response against the register map and apply a quantum write
  function automatic void apb_complete();
    bit error = apb_error_expected(apb_pwrite, apb_paddr, apb_pwdata);
    string what = $sformatf("APB %s of 0x%03h", apb_pwrite ? "write" : "read", apb_paddr);
    int port = (int'(apb_paddr) - int'(ADDR_QUANTUM)) / 4;

    if (apb_pslverr !== error)
      fail($sformatf("%s: pslverr %b, expected %b", what, apb_pslverr, error));
    if (!apb_pwrite) begin
      if (error && apb_prdata !== 32'd0)
        fail($sformatf("%s: refused read returned 0x%08h", what, apb_prdata));
      if (apb_paddr == ADDR_ID && apb_prdata !== ID_VALUE)
        fail($sformatf("%s: ID 0x%08h", what, apb_prdata));
      if (apb_paddr == ADDR_STATUS && apb_prdata[31:2] !== '0)
        fail($sformatf("%s: unnamed STATUS bits set, 0x%08h", what, apb_prdata));
      if (apb_paddr == ADDR_DROP_COUNT && apb_prdata[31:16] !== '0)
        fail($sformatf("%s: unnamed DROP_COUNT bits set, 0x%08h", what, apb_prdata));
      if (is_quantum_address(apb_paddr) && apb_prdata !== 32'(model.quantum_reg[port]))
        fail($sformatf("%s: QUANTUM[%0d] reads %0d, expected %0d", what, port, apb_prdata, model.quantum_reg[port]));
    end else if (!error && is_quantum_address(apb_paddr)) begin
      model.quantum_write(port, int'(apb_pwdata));
      if (!rst_n || core_waking)
        apb_writes_in_reset++;
    end
    apb_results.push_back('{data: apb_prdata, error: apb_pslverr});
    apb_finished  = 1'b1;
    apb_accesses++;
  endfunction

  task automatic apb_post(bit write, logic [11:0] address, logic [31:0] data);
    apb_queue.push_back('{write: write, address: address, data: data});
  endtask

  task automatic apb_collect(output logic [31:0] data, output bit error);
    apb_result_t result;
    while (apb_results.size() == 0)
      @(negedge pclk);
    result = apb_results.pop_front();
    data   = result.data;
    error  = result.error;
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_post(1'b0, address, 32'd0);
    apb_collect(data, error);
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] ignored;
    bit error;
    apb_post(1'b1, address, data);
    apb_collect(ignored, error);
  endtask

  // returns at the rising edge of pclk that completes the write
  task automatic set_quantum_at_edge(int port, int value);
    logic [31:0] data;
    bit error;
    apb_post(1'b1, ADDR_QUANTUM + 12'(4 * port), 32'(value));
    @(apb_done_event);
    apb_collect(data, error);
  endtask

  task automatic set_quantum(int port, int value);
    apb_write(ADDR_QUANTUM + 12'(4 * port), 32'(value));
  endtask

  // SYNC_BUSY at 0 after a write means the core holds the written values
  task automatic sync_quanta();
    logic [31:0] status;
    for (int i = 0; i < 64; i++) begin
      apb_read(ADDR_STATUS, status);
      if (!status[1]) begin
        model.quanta_synced();
        return;
      end
    end
    fail("SYNC_BUSY stays 1: the quantum table is not acknowledged");
  endtask

  // READY at 1 and SYNC_BUSY at 0, then DROP_COUNT as the model has it
  task automatic wait_status_ready();
    logic [31:0] status;
    for (int i = 0; i < 100; i++) begin
      apb_read(ADDR_STATUS, status);
      if (status[0] && !status[1]) begin
        model.quanta_synced();
        check_drop_count();
        return;
      end
    end
    fail($sformatf("STATUS does not reach READY with SYNC_BUSY clear (last 0x%08h)", status));
  endtask

  // DROP_COUNT lags the core by a few pclk cycles, so poll it
  task automatic check_drop_count();
    logic [31:0] count;
    for (int i = 0; i < 16; i++) begin
      apb_read(ADDR_DROP_COUNT, count);
      if (count == 32'(model.drop_count))
        return;
    end
    fail($sformatf("DROP_COUNT reads %0d, expected %0d", count, model.drop_count));
  endtask

  // ------------------------------------------------------------------------
  // common steps of the runs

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

  // append count distinct domains drawn at random below limit
  function automatic void distinct_domains(int count, int limit, ref int domains[$]);
    bit taken[DOMAINS];
    for (int d = 0; d < DOMAINS; d++)
      taken[d] = 1'b0;
    while (domains.size() < count) begin
      int domain = rng.below(limit);
      if (!taken[domain]) begin
        taken[domain] = 1'b1;
        domains.push_back(domain);
      end
    end
  endfunction

  function automatic int take_tag();
    if (free_tags.size() == 0)
      fail("bench error: no free tag");
    return free_tags.pop_front();
  endfunction

  // take a released tag back out of the pool for a directed reuse
  function automatic void claim_tag(int tag);
    foreach (free_tags[i])
      if (free_tags[i] == tag) begin
        free_tags.delete(i);
        return;
      end
    fail($sformatf("bench error: tag %0d is not free", tag));
  endfunction

  function automatic void complete_tag(int tag, int length);
    cpl_queue.push_back('{tag: 11'(tag), domain: 12'(model.tag_domain[tag]), handle: 20'(rng.next()), length: 14'(length), injected: 1'b0});
  endfunction

  function automatic void credit_now(int port, int count);
    crd_queue.push_back('{port: 5'(port), count: 9'(count)});
  endfunction

  task automatic wait_credits_taken();
    while (crd_queue.size() > 0 || crd_valid)
      @(negedge clk);
  endtask

  task automatic wait_completions_taken();
    while (cpl_queue.size() > 0 || cpl_valid)
      @(negedge clk);
  endtask

  function automatic bit streams_idle();
    return enq_queue.size() == 0 && cpl_queue.size() == 0 && crd_queue.size() == 0
        && !enq_valid && !cpl_valid && !crd_valid && bench_idle();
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
      waited++;
      if (waited > limit)
        fail($sformatf("%s: tag %0d not released after %0d cycles (domain 0x%03h, port credit %0d, %s)",
                       what, tag, limit, model.tag_domain[tag], model.credit[model.tag_domain[tag] / PORT_DOMAINS],
                       model.tag_state[tag] == TAG_COMPLETE ? "complete" : "not complete"));
    end
  endtask

  // Domain A holds two tags and the port's three credits. B and C complete
  // the given number of cycles after the credit, around A's request for its
  // second reservation, so that picks of both can meet that grant.
  task automatic pick_pair(int port, int index, int offset);
    int tags[$];
    int domains[$] = '{port_domain(port, index), port_domain(port, index), port_domain(port, index + 1), port_domain(port, index + 2)};
    longint releases = model.port_releases[port];
    longint start;
    foreach (domains[j]) begin
      tags.push_back(take_tag());
      enq_queue.push_back('{domain: 12'(domains[j]), tag: 11'(tags[j]), manual: 1'b1});
    end
    wait_queued(tags[3]);
    complete_tag(tags[0], 64);
    complete_tag(tags[1], 64);
    wait_complete(tags[1]);
    cycles(12);
    credit_now(port, 3);
    wait_credits_taken();
    start = cycle;
    while (cycle < start + offset)
      @(negedge clk);
    complete_tag(tags[2], 64);
    complete_tag(tags[3], 64);
    while (model.port_releases[port] < releases + 3) begin
      @(negedge clk);
      if (cycle > start + 1000)
        fail($sformatf("pick pair: port %0d did not use its three credits", port));
    end
    cycles(20);
    if (model.port_releases[port] != releases + 3)
      fail($sformatf("pick pair: port %0d released more than its three credits", port));
    credit_now(port, 1);
    foreach (tags[j])
      wait_released(tags[j], 1000, "pick pair");
  endtask

  // a free tag whose descriptor lives in the given bank
  function automatic int take_tag_in_bank(int bank);
    foreach (free_tags[i])
      if (free_tags[i] % 8 == bank) begin
        int tag = free_tags[i];
        free_tags.delete(i);
        return tag;
      end
    fail($sformatf("bench error: no free tag in descriptor bank %0d", bank));
    return 0;
  endfunction

  // Domains A and B hold two tags each and C one, and the port gets four
  // credits, so that A and B are picked with two credits left free. A
  // stream of completions to the descriptor bank of A's and B's heads then
  // holds their descriptor reads, which leave together when it ends, so
  // that both visits ask for their second reservation in consecutive
  // cycles. C completes at an offset from the end of the stream, so that
  // its pick can meet the second of those grants.
  task automatic credit_bound_round(int port, int offset, int flood_length);
    int bank = rng.below(8);
    int other = (port + 16) % PORTS;
    int tags[$];
    int flood[$];
    int c_tag;
    longint releases = model.port_releases[port];
    longint start;
    tags = '{take_tag_in_bank(bank), take_tag(), take_tag_in_bank(bank), take_tag()};
    c_tag = take_tag_in_bank((bank + 4) % 8);
    foreach (tags[j])
      enq_queue.push_back('{domain: 12'(port_domain(port, 70 + j / 2)), tag: 11'(tags[j]), manual: 1'b1});
    enq_queue.push_back('{domain: 12'(port_domain(port, 72)), tag: 11'(c_tag), manual: 1'b1});
    for (int i = 0; i < flood_length; i++) begin
      flood.push_back(take_tag_in_bank(bank));
      enq_queue.push_back('{domain: 12'(port_domain(other, 73 + i % 8)), tag: 11'(flood[i]), manual: 1'b1});
    end
    wait_queued(flood[flood_length - 1]);
    foreach (tags[j])
      complete_tag(tags[j], 64);
    wait_complete(tags[3]);
    cycles(4);
    credit_now(port, 4);
    wait_credits_taken();
    start = cycle;
    foreach (flood[i]) begin
      if (i == offset)
        complete_tag(c_tag, 64);
      complete_tag(flood[i], 64);
    end
    if (offset >= flood_length) begin
      wait_completions_taken();
      cycles(offset - flood_length);
      complete_tag(c_tag, 64);
    end
    while (model.port_releases[port] < releases + 4) begin
      @(negedge clk);
      if (cycle > start + 1000)
        fail($sformatf("credit bound: port %0d did not use its four credits", port));
    end
    cycles(20);
    if (model.port_releases[port] != releases + 4)
      fail($sformatf("credit bound: port %0d released more than its four credits", port));
    credit_now(port, 1);
    if (model.credit[other] < flood_length)
      credit_now(other, flood_length - model.credit[other]);
    foreach (tags[j])
      wait_released(tags[j], 1000, "credit bound");
    wait_released(c_tag, 1000, "credit bound");
    foreach (flood[i])
      wait_released(flood[i], 1000, "credit bound");
  endtask

  // A reservation that a visit never gave back would keep the last credits
  // of its port unused. Spend what each port has left, one short tag for
  // each credit, and expect every credit to be used. A port can hold up to
  // 4,095 credits, more than the tag pool, so the tags go in batches.
  task automatic spend_credit(int limit, string what);
    int batch = 1024;
    int tags[$];
    longint spent = 0;
    for (int p = 0; p <= PORTS; p++) begin
      int count = (p < PORTS) ? model.credit[p] : 0;
      while (count > 0 || (p == PORTS && tags.size() > 0)) begin
        int take = count;

        // release the tags gathered so far when the batch is full or at the end
        if (p == PORTS || tags.size() + take > batch) begin
          if (take > batch)
            take = batch;
          foreach (tags[i])
            wait_queued(tags[i]);
          foreach (tags[i])
            complete_tag(tags[i], rng.range(0, 64));
          foreach (tags[i])
            wait_released(tags[i], limit, what);
          spent += tags.size();
          tags.delete();
          if (p == PORTS)
            break;
        end
        for (int i = 0; i < take; i++) begin
          int tag = take_tag();
          enq_queue.push_back('{domain: 12'(port_domain(p, 127 - i % 16)), tag: 11'(tag), manual: 1'b1});
          tags.push_back(tag);
        end
        count -= take;
      end
    end
    for (int p = 0; p < PORTS; p++)
      if (model.credit[p] != 0)
        fail($sformatf("%s: bench error, port %0d keeps %0d credits", what, p, model.credit[p]));
    note($sformatf("%0d credits spent", spent));

    // A counter that kept more than the model, for example one that went
    // above 4,095, would release these tags without credit, which the model
    // rejects.
    for (int p = 0; p < PORTS; p++) begin
      tags.push_back(take_tag());
      enq_queue.push_back('{domain: 12'(port_domain(p, 127)), tag: 11'(tags[p]), manual: 1'b1});
    end
    foreach (tags[i])
      wait_queued(tags[i]);
    foreach (tags[i])
      complete_tag(tags[i], 64);
    cycles(200);
    for (int p = 0; p < PORTS; p++)
      credit_now(p, 1);
    foreach (tags[i])
      wait_released(tags[i], limit, what);
  endtask

  // everything completed and credited leaves within the limit
  task automatic wait_drained(int limit, string what);
    int waited = 0;
    while (!(model.drained() && streams_idle())) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        int port = model.first_stuck_port();
        fail($sformatf("%s: not drained after %0d cycles (port %0d credit %0d, domain 0x%03h ready)",
                       what, limit, port, port >= 0 ? model.credit[port] : 0,
                       port >= 0 ? model.first_stuck_domain(port) : 0));
      end
    end
  endtask

  // ------------------------------------------------------------------------
  // resets

  // hold both resets, then release presetn and rst_n in a random order
  task automatic bring_up();
    phase("reset");
    rst_n   = 1'b0;
    presetn = 1'b0;
    #(8.0 * pclk_period);
    if (rng.chance(500)) begin
      presetn = 1'b1;
      #(rng.range(0, 20) * 1.0);
      rst_n = 1'b1;
    end else begin
      rst_n = 1'b1;
      #(rng.range(0, 20) * 1.0);
      presetn = 1'b1;
    end
    while (!core_up)
      @(negedge clk);
    note($sformatf("core ready %0d cycles after the resets", ready_cycles));
    wait_status_ready();
  endtask
