// Unknown-state testbench for the control outputs

`timescale 1ns/1ps

module ors_x_tb;

  localparam real CLK_PERIOD = 1.111;
  localparam real PCLK_PERIOD = 10.0;
  // Four pclk periods are the minimum of presetn and cover the four clk
  // periods that rst_n needs as well.
  localparam real RESET_LENGTH = 4 * PCLK_PERIOD;
  localparam int  RUN_CYCLES = 600;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  wire  [7:0]  scan_out;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         enq_ready;
  wire         cpl_ready;
  wire         rel_valid;
  wire  [4:0]  rel_port;
  wire  [11:0] rel_domain;
  wire  [10:0] rel_tag;
  wire  [19:0] rel_handle;
  wire  [13:0] rel_length;
  wire         crd_ready;

  calabar_ors dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .scan_en     (1'b0),
    .scan_in     (8'd0),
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

  // clocks
  // The rising edges fall half a period in, so that no edge meets the
  // release of a reset.
  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(PCLK_PERIOD / 2) pclk = ~pclk;

  bit checking = 1'b0;
  int clk_cycles = 0;
  int pclk_cycles = 0;
  int unknown [6];
  int first_unknown [6];
  int first_high [6];
  string names [6] = '{"enq_ready", "cpl_ready", "crd_ready", "rel_valid", "apb_pready", "apb_pslverr"};

  // Record an output sample of one control output.
  task automatic sample(input int index, input logic value, input int cycle);
    if ($isunknown(value)) begin
      if (unknown[index] == 0) first_unknown[index] = cycle;
      unknown[index]++;
    end else if (value === 1'b1 && first_high[index] < 0) begin
      first_high[index] = cycle;
    end
  endtask

  // sample in mid-cycle from the release of the resets on
  always @(negedge clk) begin
    if (checking) begin
      clk_cycles++;
      sample(0, enq_ready, clk_cycles);
      sample(1, cpl_ready, clk_cycles);
      sample(2, crd_ready, clk_cycles);
      sample(3, rel_valid, clk_cycles);
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      pclk_cycles++;
      sample(4, apb_pready, pclk_cycles);
      sample(5, apb_pslverr, pclk_cycles);
    end
  end

  initial begin
    int failures;
    for (int index = 0; index < 6; index++) begin
      unknown[index] = 0;
      first_unknown[index] = -1;
      first_high[index] = -1;
    end

    // apply both resets at their minimum length, then release them
    $display("x_check: rst_n and presetn low for %0.1f ns with every other input at 0", RESET_LENGTH);
    #(RESET_LENGTH);
    rst_n = 1'b1;
    presetn = 1'b1;
    checking = 1'b1;
    $display("x_check: resets released at %0.3f ns, sampling for %0d clk cycles", $realtime, RUN_CYCLES);
    $fflush();
    for (int cycle = 1; cycle <= RUN_CYCLES; cycle++) begin
      @(posedge clk);
      if (cycle % 100 == 0) begin
        $display("x_check: cycle %0d of %0d", cycle, RUN_CYCLES);
        $fflush();
      end
    end
    checking = 1'b0;

    // report each output
    failures = 0;
    for (int index = 0; index < 6; index++) begin
      if (unknown[index]) begin
        failures++;
        $display("%-12s unknown in %0d samples, first in cycle %0d: FAIL", names[index], unknown[index],
                 first_unknown[index]);
      end else if (first_high[index] >= 0) begin
        $display("%-12s known throughout, first 1 in cycle %0d: PASS", names[index], first_high[index]);
      end else begin
        $display("%-12s known throughout, 0 all the time: PASS", names[index]);
      end
    end
    if (failures) begin
      $display("FAIL x_check: %0d of 6 control outputs are unknown after reset", failures);
    end else begin
      $display("PASS x_check: no control output is unknown in %0d clk and %0d pclk cycles after reset",
               clk_cycles, pclk_cycles);
    end
    $finish;
  end

endmodule
