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

Checks on run M2
----------------

``make checks`` ran in full on run M2's final database. Seven sign-off
checks ran beside it, each with ``signoff run signoff/calabar_ors.toml -j 3
--only CHECK --out build/signoff/m2_CHECK``, the last with ``clocks``,
``slack`` and ``electrical`` together. No full sign-off run was made, so
run M1's stays the last verdict.

.. list-table::
   :header-rows: 1

   * - Check
     - Run M2
     - Run M1
   * - ir
     - open, 1 of 2 items: VDD 2.76%, VSS 3.05% (21.3 mV), both at the
       ready finder's leaf macro
     - VDD 49.7%, VSS 9.6%
   * - lvs
     - open, 6 of 7 items: 59 shorts
     - 928 shorts
   * - routing
     - open, 4 of 30 items: 163 shorts, markers in 25 rules, no open net
     - 4 of 38 items, 2,208 shorts
   * - drc
     - open, 3 of 9 items: V6 spacing 5,443 in the grid's stacks; M4
       bends 12, spacing on M4, M5 and M6 12, 4 and 2, V4 spacing 2
     - 3 of 16 items, with the trunk's 1,161 width and 392 bend markers
   * - slack
     - open, 70 of 72 items: ``func`` -0.1 ps (1 endpoint), ``func_aged``
       -67.4 ps (622 endpoints, 15.7 ns), both at SS from the tag status
       unit's ``lane_high_q[4]`` to ``ready_event[21]``; hold met, worst
       +9.2 ps at FF in the aged modes
     - -16.5 and -85.5 ps, hold +11.9 ps
   * - electrical
     - open, 13 of 25 items: 444 pins over 100 ps at SS, 40 at TT and 21
       at FF, worst ``scan_out[1]`` at 306 ps
     - 465, 58 and 37 pins
   * - clocks
     - had not ended when this record was written
     - fail, 69.0 ps at TT
   * - project checks
     - clock slew pass (55.6 ps at SS, 52.3 ps at FF); clock wires fail
       (88.8%); skew 61.7 ps and insertion 294.8 ps pass; SLVT 11.5% of
       206,288 cells; scan and X check pass
     - clock slew fail (76.5 ps), clock wires 88.4%

The V6 markers are the grid's, and commit 0d4aca5 spaces the stacks' cuts
0.114 um apart, which the grid stage on run M1's floorplan showed to give
82 nm between V6 cuts with the same stacks on every macro. No routed run
has that grid yet. The worst transitions are the scan outputs, which the
last flops of chains 1 and 7 drive straight to the ports.
