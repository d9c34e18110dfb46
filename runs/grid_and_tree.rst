Grid, clock tree and router passes
==================================

Run M2 takes run M1's netlist and placement through a new grid, tree and
route. It was built with ``make -f flow/flow.mk finish`` in the working
folder at commit 000c1de with the changes below, which land as the next
commit, on the stage databases of run M1 up to the floorplan. Synthesis
and the floorplan have the same keys as in run M1, and placement gave the
same figures.

Changes and their causes
------------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Cause in run M1
   * - The macro grid has no M8 stripes. The macros' supply bars rise to
       the M9 straps through stacks only.
     - The M8 stripes of each supply stood in the way of the other
       supply's stacks, and pdngen dropped three stacks in four. The ready
       finder's 64x64 register file had 1 stack on VDD and 7 on VSS, and
       the sign-off IR check read 49.7% of drop at its supply node. Without
       the stripes it has 18 and 19, and each 256x128 has 218 and 220 in
       place of 50 and 36.
   * - The trunk rule doubles the spacing on M6 and M7 at the minimum
       width, in place of a double width.
     - The kit forbids widths that are even multiples of the minimum on
       M4 to M7 (1,061 and 100 DRC markers on M6 and M7) and bends (392),
       and the router left 1,624 rectangle-rule markers where the wide
       wires bent.
   * - Leaf buffers more than 10 um from the centre of their registers are
       moved there after the tree is built (64 of 2,696 leaf nets).
     - The tree builder left the leaf buffers of the release engine's
       gated branches up to 29 um away, and the clock slew reached 69.0 ps
       at TT and 70.2 ps at SS at their registers.
   * - Each macro's clock buffer stands beside the macro's clock pin, in
       place of halfway to the nearest leaf buffer.
     - 36 um of leaf wire from the buffer gave 76.5 ps of clock slew at
       state bank 1's pin at SS.
   * - The detailed router runs four passes, in place of two.
     - Two passes of about 21 minutes left 18,143 markers.

Stages
------

Times are wall-clock, with the sign-off run of run M1 and an ECO trial
sharing the machine.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures (run M1 in brackets)
   * - grid and placement
     - 3 and 8 min
     - WNS ``func`` +50.4 ps, ``func_aged`` -5.6 ps (the same)
   * - tree and its repair
     - 16 min
     - skew 66.1 ps (62.7), clock slew estimate 55.6 ps (74.9),
       ``func_aged`` -66.1 ps
   * - global route and repair
     - 59 min
     - no overflow, ``func`` -46.8 ps before repair (-39.9) and +9.8 ps
       after (-10.6), 26,404 hold buffers (26,442), trunk 92.4% on M6 and
       M7 (92.0%)
   * - detailed route
     - 95 min, 22.8 GB peak
     - markers after passes 0 to 3: 72,502, 15,794, 13,227 and 683
       (75,371 and 18,143 after passes 0 and 1)
   * - finishing and GDS
     - 18 min
     - 214,409 cells, 26,975 um2, 65% utilization; ``func`` -0.1 ps
       (-16.5), ``func_aged`` -67.4 ps (-85.5), hold +15.0 and +9.1 ps;
       skew 58.0 ps, clock slew estimate 55.6 ps

The fourth pass did most of the work. The router's last passes reroute
with higher costs on the markers that remain, and the 683 left are spread
over M1 to M6: end-of-line keep-outs on M2 to M5 (271), shorts on M2 to M6
(174), spacing (134) and cut spacing (34). No rectangle-rule marker is
left. The trunk is still 88.2% on M6 and M7 once routed: the router takes
parts of it to M3 to M5 (1,881 um) and reaches its pins on M2 (474 um).

The worst ``func_aged`` path at SS now runs inside the tag status unit,
from ``lane_high_q[4]`` to ``ready_event[21]``, the same endpoint as the
worst ``func`` path (-0.1 ps).
