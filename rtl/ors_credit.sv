// Port credits

module ors_credit
  import ors_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 test_enable,

  // credit returns from the port registers
  input  logic                 credit_return_valid,
  input  logic [PORT_W-1:0]    credit_return_port,
  input  logic [8:0]           credit_return_count,

  // ready finder
  input  logic [PORTS-1:0]     pick,
  output logic [PORTS-1:0]     port_open,

  // release engine
  input  logic                 credit_request_valid,
  input  logic [PORT_W-1:0]    credit_request_port,
  output logic                 credit_grant,
  input  logic                 credit_take_valid,
  input  logic [PORT_W-1:0]    credit_take_port,
  input  logic                 reservation_drop_valid,
  input  logic [PORT_W-1:0]    reservation_drop_port
);

  localparam int RESERVE_W = 5;

  logic [CREDIT_W-1:0]  credit_q  [PORTS];
  logic [RESERVE_W-1:0] reserve_q [PORTS];
  logic [PORTS-1:0]     open_q;
  logic [PORTS-1:0]     spare_q;

  // a grant takes a reservation only where two credits are free
  assign credit_grant = credit_request_valid & spare_q[credit_request_port];

  // decode the events of this cycle
  logic [PORTS-1:0] return_hit;
  logic [PORTS-1:0] take_hit;
  logic [PORTS-1:0] grant_hit;
  logic [PORTS-1:0] drop_hit;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      return_hit[p] = credit_return_valid & (credit_return_count != '0) & (credit_return_port == PORT_W'(p));
      take_hit[p] = credit_take_valid & (credit_take_port == PORT_W'(p));
      grant_hit[p] = credit_grant & (credit_request_port == PORT_W'(p));
      drop_hit[p] = reservation_drop_valid & (reservation_drop_port == PORT_W'(p));
    end
  end

  // A return and a take of one port in one cycle are summed before the
  // counter saturates at 4095, so the take always finds its credit. Both
  // sums are formed and the take only selects, to keep it off the carry.
  logic [CREDIT_W-1:0] return_base;
  logic [CREDIT_W:0]   return_sum;
  logic [CREDIT_W:0]   return_sum_less;
  logic                return_taken;
  logic [CREDIT_W-1:0] return_value;
  logic [CREDIT_W-1:0] take_value;

  always_comb begin
    return_base = credit_q[credit_return_port];
    return_sum = {1'b0, return_base} + (CREDIT_W+1)'(credit_return_count);
    return_sum_less = {1'b0, return_base} + (CREDIT_W+1)'(credit_return_count - 1'b1);
    return_taken = credit_take_valid & (credit_take_port == credit_return_port);
    if (return_taken) begin
      return_value = return_sum_less[CREDIT_W] ? '1 : return_sum_less[CREDIT_W-1:0];
    end else begin
      return_value = return_sum[CREDIT_W] ? '1 : return_sum[CREDIT_W-1:0];
    end
    take_value = credit_q[credit_take_port] - 1'b1;
  end

  // credit counters, one gated group per port
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic                port_clock;
    logic [CREDIT_W-1:0] credit_r;

    ors_clock_gate u_gate (
      .clk         (clk),
      .enable      (reset | return_hit[p] | take_hit[p]),
      .test_enable (test_enable),
      .gated_clk   (port_clock)
    );

    always_ff @(posedge port_clock) begin
      if (reset) begin
        credit_r <= '0;
      end else if (return_hit[p]) begin
        credit_r <= return_value;
      end else begin
        credit_r <= take_value;
      end
    end

    assign credit_q[p] = credit_r;
  end

  // reservations per port
  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (reset) begin
        reserve_q[p] <= '0;
      end else begin
        reserve_q[p] <= reserve_q[p] + RESERVE_W'(pick[p]) + RESERVE_W'(grant_hit[p]) - RESERVE_W'(take_hit[p]) - RESERVE_W'(drop_hit[p]);
      end
    end
  end

  // Free credits are counted from the registers and this cycle's new
  // reservations only, so returns and drops show one cycle later.
  logic [PORTS-1:0] at_least [1:4];
  logic [PORTS-1:0] open_next;
  logic [PORTS-1:0] spare_next;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      logic              high_credit;
      logic [RESERVE_W+1:0] free_low;
      high_credit = credit_q[p][CREDIT_W-1:6] != '0;
      free_low = {1'b0, credit_q[p][5:0]} - (RESERVE_W+2)'(reserve_q[p]);
      for (int k = 1; k <= 4; k++) begin
        at_least[k][p] = high_credit | (~free_low[RESERVE_W+1] & (free_low[RESERVE_W:0] >= (RESERVE_W+1)'(k)));
      end
      if (grant_hit[p]) begin
        open_next[p] = pick[p] ? at_least[3][p] : at_least[2][p];
        spare_next[p] = pick[p] ? at_least[4][p] : at_least[3][p];
      end else begin
        open_next[p] = pick[p] ? at_least[2][p] : at_least[1][p];
        spare_next[p] = pick[p] ? at_least[3][p] : at_least[2][p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      open_q <= '0;
      spare_q <= '0;
    end else begin
      open_q <= open_next;
      spare_q <= spare_next;
    end
  end

  assign port_open = open_q;

endmodule
