// Calabar-ORS top level

module calabar_ors #(
  parameter int BANK_QUEUE_DEPTH = 4
) (
  // clocks and resets
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  // scan
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  // APB3 configuration
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // enqueue stream
  input  logic        enq_valid,
  output logic        enq_ready,
  input  logic [11:0] enq_domain,
  input  logic [10:0] enq_tag,

  // completion stream
  input  logic        cpl_valid,
  output logic        cpl_ready,
  input  logic [10:0] cpl_tag,
  input  logic [11:0] cpl_domain,
  input  logic [19:0] cpl_handle,
  input  logic [13:0] cpl_length,

  // release stream
  output logic        rel_valid,
  output logic [4:0]  rel_port,
  output logic [11:0] rel_domain,
  output logic [10:0] rel_tag,
  output logic [19:0] rel_handle,
  output logic [13:0] rel_length,

  // credit stream
  input  logic        crd_valid,
  output logic        crd_ready,
  input  logic [4:0]  crd_port,
  input  logic [8:0]  crd_count
);

  import ors_pkg::*;

  // ---------------------------------------------------------------------
  // Resets

  logic core_reset;
  logic core_reset_pclk;
  logic apb_reset;

  ors_reset_sync u_core_reset_sync (
    .clk           (clk),
    .reset_n_async (rst_n),
    .reset         (core_reset)
  );

  // The APB side sees the core reset too, so that it sends the table again.
  ors_reset_sync u_core_reset_sync_pclk (
    .clk           (pclk),
    .reset_n_async (rst_n),
    .reset         (core_reset_pclk)
  );

  ors_reset_sync u_apb_reset_sync (
    .clk           (pclk),
    .reset_n_async (presetn),
    .reset         (apb_reset)
  );

  // ---------------------------------------------------------------------
  // Configuration

  logic [PORTS-1:0][QUANTUM_W-1:0] apb_quantum;
  logic                            quantum_write;
  logic                            sync_busy;
  logic                            status_ready;
  logic [15:0]                     status_drop_count;
  logic [PORTS-1:0][QUANTUM_W-1:0] quantum;
  logic                            quanta_loaded;
  logic                            core_ready_q;
  logic [15:0]                     drop_count;

  ors_apb_regs u_apb_regs (
    .pclk              (pclk),
    .reset             (apb_reset),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .quantum           (apb_quantum),
    .quantum_write     (quantum_write),
    .status_ready      (status_ready),
    .status_sync_busy  (sync_busy),
    .status_drop_count (status_drop_count)
  );

  ors_config_sync u_config_sync (
    .pclk              (pclk),
    .apb_reset         (apb_reset),
    .core_reset_pclk   (core_reset_pclk),
    .quantum_table     (apb_quantum),
    .quantum_write     (quantum_write),
    .sync_busy         (sync_busy),
    .status_ready      (status_ready),
    .status_drop_count (status_drop_count),
    .clk               (clk),
    .core_reset        (core_reset),
    .quantum           (quantum),
    .quanta_loaded     (quanta_loaded),
    .core_ready        (core_ready_q),
    .drop_count        (drop_count)
  );

  // ---------------------------------------------------------------------
  // Core ready

  logic [STATE_BANKS-1:0] state_walk_done;
  logic                   finder_walk_done;

  // Open the ports once the clearing walks have ended and the quanta have
  // arrived after this reset.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      core_ready_q <= 1'b0;
    end else begin
      core_ready_q <= (&state_walk_done) && finder_walk_done && quanta_loaded;
    end
  end

  // ---------------------------------------------------------------------
  // Enqueue and completion ingress

  logic                ts_clear_valid;
  logic [TAG_W-1:0]    ts_clear_tag;
  logic                enqueue_valid;
  logic                enqueue_ready;
  state_request_t      enqueue_request;

  ors_enqueue u_enqueue (
    .clk            (clk),
    .reset          (core_reset),
    .core_ready     (core_ready_q),
    .enq_valid      (enq_valid),
    .enq_ready      (enq_ready),
    .enq_domain     (enq_domain),
    .enq_tag        (enq_tag),
    .ts_clear_valid (ts_clear_valid),
    .ts_clear_tag   (ts_clear_tag),
    .request_valid  (enqueue_valid),
    .request_ready  (enqueue_ready),
    .request        (enqueue_request)
  );

  logic                ts_lookup_valid;
  logic [TAG_W-1:0]    ts_lookup_tag;
  logic                ts_lookup_done;
  logic                ts_complete_valid;
  logic                ts_complete_ready;
  logic [TAG_W-1:0]    ts_complete_tag;
  logic [DOMAIN_W-1:0] ts_complete_domain;
  logic                desc_write_valid;
  logic                desc_write_ready;
  desc_request_t       desc_write;

  ors_completion u_completion (
    .clk                (clk),
    .reset              (core_reset),
    .core_ready         (core_ready_q),
    .cpl_valid          (cpl_valid),
    .cpl_ready          (cpl_ready),
    .cpl_tag            (cpl_tag),
    .cpl_domain         (cpl_domain),
    .cpl_handle         (cpl_handle),
    .cpl_length         (cpl_length),
    .ts_lookup_valid    (ts_lookup_valid),
    .ts_lookup_tag      (ts_lookup_tag),
    .ts_lookup_done     (ts_lookup_done),
    .ts_complete_valid  (ts_complete_valid),
    .ts_complete_ready  (ts_complete_ready),
    .ts_complete_tag    (ts_complete_tag),
    .ts_complete_domain (ts_complete_domain),
    .desc_write_valid   (desc_write_valid),
    .desc_write_ready   (desc_write_ready),
    .desc_write         (desc_write),
    .drop_count         (drop_count)
  );

  // ---------------------------------------------------------------------
  // Credit port registers

  logic              credit_return_valid_q;
  logic [PORT_W-1:0] credit_return_port_q;
  logic [8:0]        credit_return_count_q;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      credit_return_valid_q <= 1'b0;
    end else begin
      credit_return_valid_q <= crd_valid && crd_ready;
    end
  end

  always_ff @(posedge clk) begin
    credit_return_port_q  <= crd_port;
    credit_return_count_q <= crd_count;
  end

  // The ready flag clears one edge after the reset rises, at the edge at
  // which the credit counters reset. Gate it with the reset so that no
  // return is taken there.
  assign crd_ready = core_ready_q && !core_reset;

  // ---------------------------------------------------------------------
  // Tag status and ready finder

  logic [STATE_BANKS-1:0]         head_change_valid;
  logic [STATE_BANKS-1:0]         head_change_ready;
  head_change_t [STATE_BANKS-1:0] head_change;
  logic                           ts_peek_valid;
  logic [TAG_W-1:0]               ts_peek_tag;
  logic                           ts_peek_done;
  logic [1:0]                     ready_event_valid;
  ready_event_t [1:0]             ready_event;
  logic                           event_ready;

  ors_tag_status u_tag_status (
    .clk                (clk),
    .reset              (core_reset),
    .test_enable        (scan_en),
    .ts_clear_valid     (ts_clear_valid),
    .ts_clear_tag       (ts_clear_tag),
    .ts_lookup_valid    (ts_lookup_valid),
    .ts_lookup_tag      (ts_lookup_tag),
    .ts_lookup_done     (ts_lookup_done),
    .ts_complete_valid  (ts_complete_valid),
    .ts_complete_ready  (ts_complete_ready),
    .ts_complete_tag    (ts_complete_tag),
    .ts_complete_domain (ts_complete_domain),
    .head_change_valid  (head_change_valid),
    .head_change_ready  (head_change_ready),
    .head_change        (head_change),
    .ts_peek_valid      (ts_peek_valid),
    .ts_peek_tag        (ts_peek_tag),
    .ts_peek_done       (ts_peek_done),
    .ready_event_valid  (ready_event_valid),
    .ready_event        (ready_event),
    .event_ready        (event_ready)
  );

  logic [PORTS-1:0] port_open;
  logic [PORTS-1:0] pick;
  logic             visit_start_valid;
  logic             visit_start_ready;
  visit_start_t     visit_start;

  ors_ready_finder u_ready_finder (
    .clk               (clk),
    .reset             (core_reset),
    .test_enable       (scan_en),
    .ready_event_valid (ready_event_valid),
    .ready_event       (ready_event),
    .event_ready       (event_ready),
    .port_open         (port_open),
    .pick              (pick),
    .visit_start_valid (visit_start_valid),
    .visit_start_ready (visit_start_ready),
    .visit_start       (visit_start),
    .walk_done         (finder_walk_done)
  );

  // ---------------------------------------------------------------------
  // Release engine and credits

  logic [STATE_BANKS-1:0]                 engine_request_valid;
  logic [STATE_BANKS-1:0]                 engine_request_ready;
  state_request_t [STATE_BANKS-1:0]       engine_request;
  logic [STATE_BANKS-1:0]                 state_response_valid;
  state_response_t [STATE_BANKS-1:0]      state_response;
  logic [STATE_BANKS-1:0]                 commit_decision_valid;
  commit_decision_t [STATE_BANKS-1:0]     commit_decision;
  logic [STATE_BANKS-1:0][CTX_W-1:0]      commit_context;
  logic [DESC_BANKS-1:0]                  desc_read_valid;
  logic [DESC_BANKS-1:0]                  desc_read_ready;
  desc_request_t [DESC_BANKS-1:0]         desc_read;
  logic [DESC_BANKS-1:0]                  desc_response_valid;
  desc_response_t [DESC_BANKS-1:0]        desc_response;
  logic [LINK_BANKS-1:0]                  link_read_valid;
  logic [LINK_BANKS-1:0]                  link_read_ready;
  link_read_t [LINK_BANKS-1:0]            link_read;
  logic [LINK_BANKS-1:0]                  link_response_valid;
  link_response_t [LINK_BANKS-1:0]        link_response;
  logic                                   credit_request_valid;
  logic [PORT_W-1:0]                      credit_request_port;
  logic                                   credit_grant;
  logic                                   credit_take_valid;
  logic [PORT_W-1:0]                      credit_take_port;
  logic                                   reservation_drop_valid;
  logic [PORT_W-1:0]                      reservation_drop_port;

  ors_release_engine u_release_engine (
    .clk                    (clk),
    .reset                  (core_reset),
    .test_enable            (scan_en),
    .quantum                (quantum),
    .visit_start_valid      (visit_start_valid),
    .visit_start_ready      (visit_start_ready),
    .visit_start            (visit_start),
    .engine_request_valid   (engine_request_valid),
    .engine_request_ready   (engine_request_ready),
    .engine_request         (engine_request),
    .state_response_valid   (state_response_valid),
    .state_response         (state_response),
    .commit_decision_valid  (commit_decision_valid),
    .commit_decision        (commit_decision),
    .commit_context         (commit_context),
    .desc_read_valid        (desc_read_valid),
    .desc_read_ready        (desc_read_ready),
    .desc_read              (desc_read),
    .desc_response_valid    (desc_response_valid),
    .desc_response          (desc_response),
    .link_read_valid        (link_read_valid),
    .link_read_ready        (link_read_ready),
    .link_read              (link_read),
    .link_response_valid    (link_response_valid),
    .link_response          (link_response),
    .ts_peek_valid          (ts_peek_valid),
    .ts_peek_tag            (ts_peek_tag),
    .ts_peek_done           (ts_peek_done),
    .credit_request_valid   (credit_request_valid),
    .credit_request_port    (credit_request_port),
    .credit_grant           (credit_grant),
    .credit_take_valid      (credit_take_valid),
    .credit_take_port       (credit_take_port),
    .reservation_drop_valid (reservation_drop_valid),
    .reservation_drop_port  (reservation_drop_port),
    .rel_valid              (rel_valid),
    .rel_port               (rel_port),
    .rel_domain             (rel_domain),
    .rel_tag                (rel_tag),
    .rel_handle             (rel_handle),
    .rel_length             (rel_length)
  );

  ors_credit u_credit (
    .clk                    (clk),
    .reset                  (core_reset),
    .test_enable            (scan_en),
    .credit_return_valid    (credit_return_valid_q),
    .credit_return_port     (credit_return_port_q),
    .credit_return_count    (credit_return_count_q),
    .pick                   (pick),
    .port_open              (port_open),
    .credit_request_valid   (credit_request_valid),
    .credit_request_port    (credit_request_port),
    .credit_grant           (credit_grant),
    .credit_take_valid      (credit_take_valid),
    .credit_take_port       (credit_take_port),
    .reservation_drop_valid (reservation_drop_valid),
    .reservation_drop_port  (reservation_drop_port)
  );

  // ---------------------------------------------------------------------
  // Domain state

  logic [STATE_BANKS-1:0]                 state_bank_request_valid;
  logic [STATE_BANKS-1:0]                 state_bank_request_ready;
  state_request_t [STATE_BANKS-1:0]       state_bank_request;
  logic [STATE_BANKS-1:0]                 state_bank_response_valid;
  state_response_t [STATE_BANKS-1:0]      state_bank_response;
  logic [STATE_BANKS-1:0]                 state_bank_decision_valid;
  commit_decision_t [STATE_BANKS-1:0]     state_bank_decision;
  logic [STATE_BANKS-1:0][CTX_W-1:0]      state_bank_decision_context;
  logic [STATE_BANKS-1:0]                 link_write_valid;
  logic [STATE_BANKS-1:0]                 link_write_ready;
  link_write_t [STATE_BANKS-1:0]          link_write;

  ors_state_xbar u_state_xbar (
    .clk                   (clk),
    .reset                 (core_reset),
    .enqueue_valid         (enqueue_valid),
    .enqueue_ready         (enqueue_ready),
    .enqueue               (enqueue_request),
    .engine_valid          (engine_request_valid),
    .engine_ready          (engine_request_ready),
    .engine_request        (engine_request),
    .state_response_valid  (state_response_valid),
    .state_response        (state_response),
    .commit_decision_valid (commit_decision_valid),
    .commit_decision       (commit_decision),
    .commit_context        (commit_context),
    .bank_request_valid    (state_bank_request_valid),
    .bank_request_ready    (state_bank_request_ready),
    .bank_request          (state_bank_request),
    .bank_response_valid   (state_bank_response_valid),
    .bank_response         (state_bank_response),
    .bank_decision_valid   (state_bank_decision_valid),
    .bank_decision         (state_bank_decision),
    .bank_decision_context (state_bank_decision_context)
  );

  for (genvar b = 0; b < STATE_BANKS; b++) begin : g_state_bank
    ors_state_bank #(
      .BANK_QUEUE_DEPTH (BANK_QUEUE_DEPTH)
    ) u_state_bank (
      .clk               (clk),
      .reset             (core_reset),
      .request_valid     (state_bank_request_valid[b]),
      .request_ready     (state_bank_request_ready[b]),
      .request           (state_bank_request[b]),
      .response_valid    (state_bank_response_valid[b]),
      .response          (state_bank_response[b]),
      .decision_valid    (state_bank_decision_valid[b]),
      .decision          (state_bank_decision[b]),
      .decision_context  (state_bank_decision_context[b]),
      .link_write_valid  (link_write_valid[b]),
      .link_write_ready  (link_write_ready[b]),
      .link_write        (link_write[b]),
      .head_change_valid (head_change_valid[b]),
      .head_change_ready (head_change_ready[b]),
      .head_change       (head_change[b]),
      .walk_done         (state_walk_done[b])
    );
  end

  // ---------------------------------------------------------------------
  // Descriptors

  logic [DESC_BANKS-1:0]                  desc_bank_request_valid;
  logic [DESC_BANKS-1:0]                  desc_bank_request_ready;
  desc_request_t [DESC_BANKS-1:0]         desc_bank_request;
  logic [DESC_BANKS-1:0]                  desc_bank_response_valid;
  desc_response_t [DESC_BANKS-1:0]        desc_bank_response;

  ors_desc_xbar u_desc_xbar (
    .clk                 (clk),
    .reset               (core_reset),
    .desc_write_valid    (desc_write_valid),
    .desc_write_ready    (desc_write_ready),
    .desc_write          (desc_write),
    .desc_read_valid     (desc_read_valid),
    .desc_read_ready     (desc_read_ready),
    .desc_read           (desc_read),
    .desc_response_valid (desc_response_valid),
    .desc_response       (desc_response),
    .bank_request_valid  (desc_bank_request_valid),
    .bank_request_ready  (desc_bank_request_ready),
    .bank_request        (desc_bank_request),
    .bank_response_valid (desc_bank_response_valid),
    .bank_response       (desc_bank_response)
  );

  for (genvar b = 0; b < DESC_BANKS; b++) begin : g_desc_bank
    ors_desc_bank #(
      .BANK_QUEUE_DEPTH (BANK_QUEUE_DEPTH)
    ) u_desc_bank (
      .clk            (clk),
      .reset          (core_reset),
      .request_valid  (desc_bank_request_valid[b]),
      .request_ready  (desc_bank_request_ready[b]),
      .request        (desc_bank_request[b]),
      .response_valid (desc_bank_response_valid[b]),
      .response       (desc_bank_response[b])
    );
  end

  // ---------------------------------------------------------------------
  // Links

  logic [LINK_BANKS-1:0]                  link_bank_write_valid;
  logic [LINK_BANKS-1:0]                  link_bank_write_ready;
  link_write_t [LINK_BANKS-1:0]           link_bank_write;
  logic [LINK_BANKS-1:0]                  link_bank_read_valid;
  logic [LINK_BANKS-1:0]                  link_bank_read_ready;
  link_read_t [LINK_BANKS-1:0]            link_bank_read;
  logic [LINK_BANKS-1:0]                  link_bank_read_forward;
  logic [LINK_BANKS-1:0][TAG_W-1:0]       link_bank_read_forward_next;
  logic [LINK_BANKS-1:0]                  link_bank_response_valid;
  link_response_t [LINK_BANKS-1:0]        link_bank_response;

  ors_link_xbar u_link_xbar (
    .clk                    (clk),
    .reset                  (core_reset),
    .link_write_valid       (link_write_valid),
    .link_write_ready       (link_write_ready),
    .link_write             (link_write),
    .link_read_valid        (link_read_valid),
    .link_read_ready        (link_read_ready),
    .link_read              (link_read),
    .link_response_valid    (link_response_valid),
    .link_response          (link_response),
    .bank_write_valid       (link_bank_write_valid),
    .bank_write_ready       (link_bank_write_ready),
    .bank_write             (link_bank_write),
    .bank_read_valid        (link_bank_read_valid),
    .bank_read_ready        (link_bank_read_ready),
    .bank_read              (link_bank_read),
    .bank_read_forward      (link_bank_read_forward),
    .bank_read_forward_next (link_bank_read_forward_next),
    .bank_response_valid    (link_bank_response_valid),
    .bank_response          (link_bank_response)
  );

  for (genvar b = 0; b < LINK_BANKS; b++) begin : g_link_bank
    ors_link_bank #(
      .BANK_QUEUE_DEPTH (BANK_QUEUE_DEPTH)
    ) u_link_bank (
      .clk               (clk),
      .reset             (core_reset),
      .write_valid       (link_bank_write_valid[b]),
      .write_ready       (link_bank_write_ready[b]),
      .write             (link_bank_write[b]),
      .read_valid        (link_bank_read_valid[b]),
      .read_ready        (link_bank_read_ready[b]),
      .read              (link_bank_read[b]),
      .read_forward      (link_bank_read_forward[b]),
      .read_forward_next (link_bank_read_forward_next[b]),
      .response_valid    (link_bank_response_valid[b]),
      .response          (link_bank_response[b])
    );
  end

  // ---------------------------------------------------------------------
  // Protocol rule checks

  ors_rule_checks u_rule_checks (
    .clk                    (clk),
    .reset                  (core_reset),
    .engine_request_valid   (engine_request_valid),
    .engine_request_ready   (engine_request_ready),
    .engine_request         (engine_request),
    .state_response_valid   (state_response_valid),
    .state_response         (state_response),
    .commit_decision_valid  (commit_decision_valid),
    .commit_decision        (commit_decision),
    .commit_context         (commit_context),
    .desc_response_valid    (desc_response_valid),
    .desc_response          (desc_response),
    .link_read_valid        (link_read_valid),
    .link_read_ready        (link_read_ready),
    .link_read              (link_read),
    .link_response_valid    (link_response_valid),
    .link_response          (link_response),
    .link_bank_read_valid   (link_bank_read_valid),
    .link_bank_read_ready   (link_bank_read_ready),
    .link_bank_read_forward (link_bank_read_forward),
    .enqueue_valid          (enqueue_valid),
    .enqueue_ready          (enqueue_ready),
    .enqueue_request        (enqueue_request),
    .head_change_valid      (head_change_valid),
    .head_change_ready      (head_change_ready),
    .head_change            (head_change),
    .event_ready            (event_ready),
    .credit_return_valid    (credit_return_valid_q),
    .credit_return_port     (credit_return_port_q),
    .credit_return_count    (credit_return_count_q),
    .pick                   (pick),
    .credit_request_valid   (credit_request_valid),
    .credit_request_port    (credit_request_port),
    .credit_grant           (credit_grant),
    .credit_take_valid      (credit_take_valid),
    .credit_take_port       (credit_take_port),
    .reservation_drop_valid (reservation_drop_valid),
    .reservation_drop_port  (reservation_drop_port),
    .rel_valid              (rel_valid),
    .rel_domain             (rel_domain),
    .rel_tag                (rel_tag)
  );

  // ---------------------------------------------------------------------
  // Scan

  // Chains are stitched after synthesis, which drives scan_out then.
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in;
  assign scan_out       = 8'd0;

endmodule
