// Reset synchronizer

module ors_reset_sync (
  input  logic clk,
  input  logic reset_n_async,
  output logic reset
);

  logic reset_n_sync;

  // Both edges of the pin are synchronized, so the reset asserts and releases
  // on the clock. The pin must stay low for more than two clock periods.
  ors_sync u_sync (
    .clk      (clk),
    .async_in (reset_n_async),
    .sync_out (reset_n_sync)
  );

  assign reset = ~reset_n_sync;

endmodule
