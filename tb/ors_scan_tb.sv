// Scan shift testbench

`timescale 1ns/1ps

module ors_scan_tb;

  localparam int CHAINS = 8;
  localparam int MARGIN = 64;
  localparam int MAX_CYCLES = 16384;
  localparam real SHIFT_PERIOD = 10.0;

  logic              clk = 1'b0;
  logic              pclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  wire  [31:0]       apb_prdata;
  wire               apb_pready;
  wire               apb_pslverr;
  wire               enq_ready;
  wire               cpl_ready;
  wire               rel_valid;
  wire  [4:0]        rel_port;
  wire  [11:0]       rel_domain;
  wire  [10:0]       rel_tag;
  wire  [19:0]       rel_handle;
  wire  [13:0]       rel_length;
  wire               crd_ready;

  // Every functional input is held at 0 and scan_en at 1, which also opens
  // every clock gate.
  calabar_ors dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .pclk        (pclk),
    .presetn     (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .enq_valid   (1'b0),
    .enq_ready   (enq_ready),
    .enq_domain  (12'd0),
    .enq_tag     (11'd0),
    .cpl_valid   (1'b0),
    .cpl_ready   (cpl_ready),
    .cpl_tag     (11'd0),
    .cpl_domain  (12'd0),
    .cpl_handle  (20'd0),
    .cpl_length  (14'd0),
    .rel_valid   (rel_valid),
    .rel_port    (rel_port),
    .rel_domain  (rel_domain),
    .rel_tag     (rel_tag),
    .rel_handle  (rel_handle),
    .rel_length  (rel_length),
    .crd_valid   (1'b0),
    .crd_ready   (crd_ready),
    .crd_port    (5'd0),
    .crd_count   (9'd0)
  );

  int                expected_length [CHAINS];
  logic [CHAINS-1:0] driven [0:MAX_CYCLES-1];
  logic [CHAINS-1:0] captured [0:MAX_CYCLES-1];
  int                cycles;
  int                longest;
  int                failures;
  int                seed;
  int                delay;
  int                length;
  bit                inverted;
  bit                matched;
  string             found;
  string             expected;

  initial begin
    // read the traced chain lengths
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length)) begin
        $display("FAIL scan_shift: no +length_%0d given", chain);
        $finish;
      end
      expected_length[chain] = length;
      if (expected_length[chain] > longest) longest = expected_length[chain];
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    cycles = longest + 2 * MARGIN;
    if (cycles > MAX_CYCLES) begin
      $display("FAIL scan_shift: a chain of %0d flops is longer than the testbench holds", longest);
      $finish;
    end
    $display("scan_shift: %0d shift cycles on every chain at %0.1f ns", cycles, SHIFT_PERIOD);
    $fflush();

    // shift a random stream through every chain
    // The output is sampled before each rising edge, so a bit driven in
    // cycle k leaves a chain of n flops in cycle k + n.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      driven[cycle] = $random(seed);
      scan_in = driven[cycle];
      #(SHIFT_PERIOD / 2);
      captured[cycle] = scan_out;
      clk = 1'b1;
      pclk = 1'b1;
      #(SHIFT_PERIOD / 2);
      clk = 1'b0;
      pclk = 1'b0;
      if (cycle % 500 == 499) begin
        $display("scan_shift: cycle %0d of %0d", cycle + 1, cycles);
        $fflush();
      end
    end

    // compare each chain's delay and inversion with its length
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      // find the first delay at which the output repeats the input stream
      delay = -1;
      inverted = 1'b0;
      for (int trial = 0; trial + MARGIN <= cycles && delay < 0; trial++) begin
        for (int polarity = 0; polarity < 2 && delay < 0; polarity++) begin
          matched = 1'b1;
          for (int index = 0; index + trial < cycles && matched; index++) begin
            if (captured[index + trial][chain] !== (driven[index][chain] ^ polarity[0])) matched = 1'b0;
          end
          if (matched) begin
            delay = trial;
            inverted = polarity[0];
          end
        end
      end
      found = inverted ? "inverted" : "upright";
      expected = expected_length[chain] % 2 == 1 ? "inverted" : "upright";
      if (delay < 0) begin
        failures++;
        $display("chain %0d: %0d flops traced, stream never out: FAIL", chain, expected_length[chain]);
      end else if (delay != expected_length[chain] || inverted != (expected_length[chain] % 2 == 1)) begin
        failures++;
        $display("chain %0d: %0d flops traced, stream out after %0d cycles, %s, expected %s: FAIL", chain,
                 expected_length[chain], delay, found, expected);
      end else begin
        $display("chain %0d: %0d flops traced, stream out after %0d cycles, %s: PASS", chain,
                 expected_length[chain], delay, found);
      end
    end
    if (failures) begin
      $display("FAIL scan_shift: %0d of %0d chains do not shift as traced", failures, CHAINS);
    end else begin
      $display("PASS scan_shift: every chain shifts its length with the inversion of its flops");
    end
    $finish;
  end

endmodule
