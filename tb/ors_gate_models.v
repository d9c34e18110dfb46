// Gate-level simulation cells

`timescale 1ns/10ps

// The kit's scan flop switches QN in zero time, and the clock tree in front
// of each flop is zero-delay too, so a flop deeper in the tree would capture
// its neighbour's new value. QN is delayed by 100 ps here to keep every
// capture ahead of every change, as on silicon.
module ors_delayed_scan_flop (
  output QN,
  input  D,
  input  SE,
  input  SI,
  input  CLK
);

  wire flop_qn;

  SDFHx1_ASAP7_75t_R flop (
    .QN  (flop_qn),
    .D   (D),
    .SE  (SE),
    .SI  (SI),
    .CLK (CLK)
  );

  assign #0.1 QN = flop_qn;

endmodule
