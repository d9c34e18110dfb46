// APB configuration registers

module ors_apb_regs
  import ors_pkg::*;
(
  input  logic                              pclk,
  input  logic                              reset,

  // APB3 slave
  input  logic                              apb_psel,
  input  logic                              apb_penable,
  input  logic                              apb_pwrite,
  input  logic [11:0]                       apb_paddr,
  input  logic [31:0]                       apb_pwdata,
  output logic [31:0]                       apb_prdata,
  output logic                              apb_pready,
  output logic                              apb_pslverr,

  // quantum table
  output logic [PORTS-1:0][QUANTUM_W-1:0]   quantum,
  output logic                              quantum_write,

  // status from the crossing
  input  logic                              status_ready,
  input  logic                              status_sync_busy,
  input  logic [15:0]                       status_drop_count
);

  localparam logic [31:0] ID_VALUE = 32'h4F52_5301;

  logic        pready_q;
  logic [31:0] prdata_q;
  logic        pslverr_q;
  logic        access;
  logic        aligned;
  logic        select_id;
  logic        select_status;
  logic        select_drop_count;
  logic        select_quantum;
  logic [PORT_W-1:0] port;
  logic        value_in_range;
  logic        access_error;
  logic [31:0] read_value;

  // Answer a transfer on the edge that opens its access phase. A transfer
  // whose access phase was stretched by reset is answered one edge later.
  assign access = apb_psel && !(apb_penable && pready_q) && !reset;

  // Decode the word address
  assign aligned           = apb_paddr[1:0] == 2'd0;
  assign select_id         = aligned && apb_paddr[11:2] == 10'h000;
  assign select_status     = aligned && apb_paddr[11:2] == 10'h001;
  assign select_drop_count = aligned && apb_paddr[11:2] == 10'h002;
  assign select_quantum    = aligned && apb_paddr[11:7] == 5'b00010;
  assign port              = apb_paddr[6:2];

  // Check the quantum value, the whole word counts
  assign value_in_range = apb_pwdata != 32'd0 && apb_pwdata <= 32'(QUANTUM_MAX);

  assign access_error = apb_pwrite ? !(select_quantum && value_in_range)
                                   : !(select_id || select_status || select_drop_count || select_quantum);

  // Select the read value
  always_comb begin
    read_value = 32'd0;
    if (select_id) begin
      read_value = ID_VALUE;
    end
    if (select_status) begin
      read_value[1:0] = {status_sync_busy, status_ready};
    end
    if (select_drop_count) begin
      read_value[15:0] = status_drop_count;
    end
    if (select_quantum) begin
      read_value[QUANTUM_W-1:0] = quantum[port];
    end
  end

  // Register the response
  always_ff @(posedge pclk) begin
    if (reset) begin
      pready_q  <= 1'b0;
      prdata_q  <= 32'd0;
      pslverr_q <= 1'b0;
    end else begin
      pready_q <= 1'b1;
      if (access) begin
        prdata_q  <= (apb_pwrite || access_error) ? 32'd0 : read_value;
        pslverr_q <= access_error;
      end
    end
  end

  // The response register clears one edge after the reset rises, at the edge
  // at which the registers reset. Gate it with the reset so that no access
  // completes there.
  assign apb_pready  = pready_q && !reset;
  assign apb_prdata  = prdata_q;
  assign apb_pslverr = pslverr_q;

  // Write the quantum table
  assign quantum_write = access && apb_pwrite && !access_error;

  always_ff @(posedge pclk) begin
    if (reset) begin
      for (int p = 0; p < PORTS; p++) begin
        quantum[p] <= QUANTUM_RESET;
      end
    end else if (quantum_write) begin
      quantum[port] <= apb_pwdata[QUANTUM_W-1:0];
    end
  end

endmodule
