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

  // A grant takes a reservation only where two credits are free. It is a
  // same-cycle answer, so it only selects a flop by port.
  assign credit_grant = credit_request_valid & spare_q[credit_request_port];

  // register returns, takes, drops and grants
  // A take lowers credit and reservations together, so its delay leaves the
  // free count unchanged. Returns and drops only raise it, so their delay
  // opens a port one cycle later at most. Takes wait as long as returns, so
  // a return still meets the take of the same cycle in one update.
  logic [PORTS-1:0]    return_hit_q;
  logic [8:0]          return_count_q;
  logic [PORTS-1:0]    take_hit_q;
  logic                drop_valid_q;
  logic [PORT_W-1:0]   drop_port_q;
  logic                grant_valid_q;
  logic [PORT_W-1:0]   grant_port_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      return_hit_q <= '0;
      take_hit_q <= '0;
      drop_valid_q <= 1'b0;
      grant_valid_q <= 1'b0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        return_hit_q[p] <= credit_return_valid & (credit_return_count != '0) & (credit_return_port == PORT_W'(p));
        take_hit_q[p] <= credit_take_valid & (credit_take_port == PORT_W'(p));
      end
      drop_valid_q <= reservation_drop_valid;
      grant_valid_q <= credit_grant;
    end
    return_count_q <= credit_return_count;
    drop_port_q <= reservation_drop_port;
    grant_port_q <= credit_request_port;
  end

  // decode the events of this cycle
  logic [PORTS-1:0] grant_hit;
  logic [PORTS-1:0] drop_hit;
  logic [PORTS-1:0] granted_hit;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      drop_hit[p] = drop_valid_q & (drop_port_q == PORT_W'(p));
      granted_hit[p] = grant_valid_q & (grant_port_q == PORT_W'(p));
      grant_hit[p] = credit_grant & (credit_request_port == PORT_W'(p));
    end
  end

  // A return and a take of one port in one cycle are summed before the
  // counter saturates at 4095, so the take always finds its credit.
  logic [CREDIT_W-1:0] return_base;
  logic [CREDIT_W-1:0] take_base;
  logic [CREDIT_W:0]   return_sum;
  logic [CREDIT_W-1:0] return_value;
  logic [CREDIT_W-1:0] take_value;

  always_comb begin
    return_base = '0;
    take_base = '0;
    for (int p = 0; p < PORTS; p++) begin
      return_base = return_base | (credit_q[p] & {CREDIT_W{return_hit_q[p]}});
      take_base = take_base | (credit_q[p] & {CREDIT_W{take_hit_q[p]}});
    end
    return_sum = {1'b0, return_base} + (CREDIT_W+1)'(return_count_q);
    if ((take_hit_q & return_hit_q) != '0) begin
      return_sum = return_sum - 1'b1;
    end
    return_value = return_sum[CREDIT_W] ? '1 : return_sum[CREDIT_W-1:0];
    take_value = take_base - 1'b1;
  end

  // credit counters, one gated group per port
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic                port_clock;
    logic [CREDIT_W-1:0] credit_r;

    ors_clock_gate u_gate (
      .clk         (clk),
      .enable      (reset | return_hit_q[p] | take_hit_q[p]),
      .test_enable (test_enable),
      .gated_clk   (port_clock)
    );

    always_ff @(posedge port_clock) begin
      if (reset) begin
        credit_r <= '0;
      end else if (return_hit_q[p]) begin
        credit_r <= return_value;
      end else begin
        credit_r <= take_value;
      end
    end

    assign credit_q[p] = credit_r;
  end

  // Reservations per port count a grant one cycle late, so the grant stays
  // off the adder. Until then the free count takes it off on its own.
  logic [RESERVE_W-1:0] reserve_base [PORTS];

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      reserve_base[p] = reserve_q[p] + RESERVE_W'(granted_hit[p]) - RESERVE_W'(take_hit_q[p]) - RESERVE_W'(drop_hit[p]);
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (reset) begin
        reserve_q[p] <= '0;
      end else begin
        reserve_q[p] <= reserve_base[p] + RESERVE_W'(pick[p]);
      end
    end
  end

  // Free credits are counted from the registers, and the late pick and grant
  // of this cycle only select among the thresholds.
  logic [PORTS-1:0] at_least [1:4];
  logic [PORTS-1:0] open_next;
  logic [PORTS-1:0] spare_next;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      logic                 high_credit;
      logic [RESERVE_W+1:0] free_low;
      high_credit = credit_q[p][CREDIT_W-1:6] != '0;
      free_low = {1'b0, credit_q[p][5:0]} - (RESERVE_W+2)'(reserve_q[p]) - (RESERVE_W+2)'(granted_hit[p]);
      for (int k = 1; k <= 4; k++) begin
        at_least[k][p] = high_credit | (~free_low[RESERVE_W+1] & (free_low[RESERVE_W:0] >= (RESERVE_W+1)'(k)));
      end
      case ({pick[p], grant_hit[p]})
        2'b00: begin
          open_next[p] = at_least[1][p];
          spare_next[p] = at_least[2][p];
        end
        2'b11: begin
          open_next[p] = at_least[3][p];
          spare_next[p] = at_least[4][p];
        end
        default: begin
          open_next[p] = at_least[2][p];
          spare_next[p] = at_least[3][p];
        end
      endcase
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
