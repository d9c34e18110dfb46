// Configuration and status crossing

module ors_config_sync
  import ors_pkg::*;
(
  // APB side
  input  logic                              pclk,
  input  logic                              apb_reset,
  input  logic                              core_reset_pclk,
  input  logic [PORTS-1:0][QUANTUM_W-1:0]   quantum_table,
  input  logic                              quantum_write,
  output logic                              sync_busy,
  output logic                              status_ready,
  output logic [15:0]                       status_drop_count,

  // core side
  input  logic                              clk,
  input  logic                              core_reset,
  output logic [PORTS-1:0][QUANTUM_W-1:0]   quantum,
  output logic                              quanta_loaded,
  input  logic                              core_ready,
  input  logic [15:0]                       drop_count
);

  // Every flop that takes part in a handshake on the APB side restarts on a
  // core reset as well, so the table is sent again once the core is back.
  // A reset that cuts a handshake must outlast the far side's view of the
  // old request, which the minimum reset lengths of four periods cover.
  logic link_reset_pclk;

  assign link_reset_pclk = apb_reset || core_reset_pclk;

  // ---------------------------------------------------------------------
  // Quantum table, APB to core

  logic                             table_pending_q;
  logic                             table_request_q;
  logic                             table_start;
  logic [PORTS-1:0][QUANTUM_W-1:0]  table_hold_q;
  logic                             table_request_sync;
  logic                             table_acknowledge_q;
  logic                             table_acknowledge_sync;
  logic                             table_capture;

  // Start a transfer once the previous handshake is back to idle
  assign table_start = table_pending_q && !table_request_q && !table_acknowledge_sync;

  always_ff @(posedge pclk) begin
    if (link_reset_pclk) begin
      table_pending_q <= 1'b1;
      table_request_q <= 1'b0;
    end else begin
      table_pending_q <= quantum_write || (table_pending_q && !table_start);
      if (table_start) begin
        table_request_q <= 1'b1;
      end else if (table_acknowledge_sync) begin
        table_request_q <= 1'b0;
      end
    end
  end

  // The hold register has no reset, so a handshake cut by a reset never
  // shows the other side changing data.
  always_ff @(posedge pclk) begin
    if (table_start) begin
      table_hold_q <= quantum_table;
    end
  end

  assign sync_busy = table_pending_q || table_request_q;

  ors_sync u_table_request_sync (
    .clk      (clk),
    .async_in (table_request_q),
    .sync_out (table_request_sync)
  );

  // Capture the table on the core side
  assign table_capture = table_request_sync && !table_acknowledge_q;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      table_acknowledge_q <= 1'b0;
      quanta_loaded       <= 1'b0;
    end else if (table_capture) begin
      table_acknowledge_q <= 1'b1;
      quanta_loaded       <= 1'b1;
    end else if (!table_request_sync) begin
      table_acknowledge_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (table_capture) begin
      quantum <= table_hold_q;
    end
  end

  ors_sync u_table_acknowledge_sync (
    .clk      (pclk),
    .async_in (table_acknowledge_q),
    .sync_out (table_acknowledge_sync)
  );

  // ---------------------------------------------------------------------
  // Status, core to APB

  logic        status_request_q;
  logic        status_start;
  logic        status_hold_ready_q;
  logic [15:0] status_hold_drop_count_q;
  logic        status_request_sync;
  logic        status_acknowledge_q;
  logic        status_acknowledge_sync;
  logic        status_capture;

  // Send the status again whenever the handshake is idle. The APB side
  // therefore recovers from its own reset without a request from it.
  assign status_start = !core_reset && !status_request_q && !status_acknowledge_sync;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      status_request_q <= 1'b0;
    end else if (status_start) begin
      status_request_q <= 1'b1;
    end else if (status_acknowledge_sync) begin
      status_request_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (status_start) begin
      status_hold_ready_q      <= core_ready;
      status_hold_drop_count_q <= drop_count;
    end
  end

  ors_sync u_status_request_sync (
    .clk      (pclk),
    .async_in (status_request_q),
    .sync_out (status_request_sync)
  );

  // Capture the status on the APB side
  assign status_capture = status_request_sync && !status_acknowledge_q;

  always_ff @(posedge pclk) begin
    if (link_reset_pclk) begin
      status_acknowledge_q <= 1'b0;
      status_ready         <= 1'b0;
      status_drop_count    <= 16'd0;
    end else if (status_capture) begin
      status_acknowledge_q <= 1'b1;
      status_ready         <= status_hold_ready_q;
      status_drop_count    <= status_hold_drop_count_q;
    end else if (!status_request_sync) begin
      status_acknowledge_q <= 1'b0;
    end
  end

  ors_sync u_status_acknowledge_sync (
    .clk      (clk),
    .async_in (status_acknowledge_q),
    .sync_out (status_acknowledge_sync)
  );

endmodule
