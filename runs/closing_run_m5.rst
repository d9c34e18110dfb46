Closing run M5
===============

Run M5 takes two fixes into the flow, each aimed at a miss of run M4's
sign-off run (*Closing run M4*):

- the clock slew miss at one trunk net, by run K1's pull of trunk buffers
  towards their loads at the tree (commit 88f9556);
- the 73 data pins over the transition limit, by estimating the ECO
  repair's own nets and swapping the drivers of the nets left over to SLVT
  (commit 25b5e1f), after the trials of run X3 below.

ECO trials on run M4's databases (run X3)
-----------------------------------------

The 73 pins over the limit in run M4's sign-off run lie on 27 nets.
A probe of run M4's ECO route database with its extracted wires, at SS,
found the nets' drivers:

.. list-table::
   :header-rows: 1

   * - Driver of the net
     - Nets
     - Worst pin
   * - a ``wire`` or ``load_slew`` buffer that the ECO's repair inserted,
       mostly BUFx2, over 17 to 70 um of half-perimeter
     - 19
     - ``_175726_/A1``, 241.2 ps, on a BUFx2 driving 5 loads over 48 um
   * - a logic cell or a ``wire`` buffer of the first route, over 15 to
       36 um
     - 8
     - ``wire52290/A``, 155.0 ps, on an AO31x2

The ECO's repair log shows the cause: each repair step warned ``EST-0027
no estimated parasitics. Using wire load models.`` The repair read the
extracted wires of the routed nets, and the nets that it made itself had no
wire at all, so it sized its own buffers as if they drove their loads'
pins alone.

The trials ran on run M4's databases in scratch build folders, on 2 to 4
threads, with the ECO script of the flow at commit 25b5e1f or its draft:

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - repair step as in run M4, on the first route's extracted wires
     - 472 buffers inserted in 346 nets for slew, 19 pins over on its
       figures; 886 cells added in all, 1,968 nets to route again (run M4)
   * - placement estimates read first, then the extracted wires over them
     - the extracted wires stand (281 pins over, as before); the resizer
       estimates its own nets and no longer warns: 502 buffers in 345 nets,
       4 pins over, worst by 12.8 ps
   * - as above, with 20% slew and capacitance margins in place of 10%
     - 3,458 buffers in 1,833 nets: the margin reaches the routed nets too,
       and the trial was stopped
   * - as above, 10% margins, signal wire of the estimate times 1.1
     - 591 buffers in 346 nets, 4 pins over; after setup and hold repair
       1,025 cells added, 97 resized, 327 threshold swaps, 2,052 nets to
       route again; ``func_aged`` +9.1 ps, hold +5.0 ps in ``shift_aged``,
       with 216 hold buffers where run M4's repair placed 407
   * - swap step on run M4's ECO route, with the drivers of the nets over
       the limit swapped to SLVT
     - 27 nets over, 18 drivers swapped (the other 9 were SLVT already),
       73 pins to 42, worst unchanged at 141.2 ps; ``func_aged`` +0.2 ps,
       and no hold miss, so no swap was undone

The factor 1.1 is measured: on run M4's first route, 1,714 sampled nets of
2 to 8 pins carry 1.10 times the wire capacitance that placement estimates
for them (median 1.06, 10% under 0.73 and 10% over 1.33 times). Wider
margins reach every routed net, since the extracted nets of the first
route are then repaired to the tighter limit too.

The trials were not routed: routing a repair takes about 25 GB, like the
detailed route of run M5 that ran beside them. The routed effect is run
M5's to show.

Run M5
------

Run M5 is the flow of commit 0552b75 (``make -f flow/flow.mk route`` and
then ``finish``), in a fresh clone whose build folder took synthesis, the
floorplan, the grid and the placement of run M4 by their keys, since their
inputs are unchanged. The tree and every later stage ran anew. Times are
on 6 threads for the tree and the global route and 12 for detailed routing
and the ECO, with the trials above beside the tree and the global route
and the first passes of the detailed route.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
     - Run M4
   * - clock tree and its repair
     - 27 min
     - 38 trunk buffers pulled; 180,509 cells, 4,553 hold buffers;
       ``func`` +39.7 ps, ``func_aged`` -1.6 ps (TNS -2.3 ps); skew 70.7
       ps, insertion 240.2 to 310.9 ps, clock slew 58.2 ps on estimates
     - ``func_aged`` -1.7 ps; skew 72.5 ps; clock slew 61.8 ps
   * - global route and its repair
     - 42 min
     - no overflow; ``func_aged`` -30.5 ps (TNS -79.4 ps), ``func`` +37.6
       ps, hold +0.1 ps; trunk 92.2% on M6 and M7
     - ``func_aged`` -19.8 ps (TNS -168.4 ps), hold -5.6 ps; trunk 92.3%
   * - detailed route
     - 2 h 8 min
     - no marker after 15 passes (68,680 after the first), peak 24.7 GB;
       trunk 87.4% of 18,844 um on M6 and M7
     - 4 markers after 16 passes; trunk 87.9%
   * - extracted wires, before the ECO
     - 4 min
     - ``func`` +17.4 ps, ``func_aged`` -50.7 ps (TNS -1.24 ns), hold
       -1.8 ps at 5 endpoints in ``shift_aged``; 256 pins over the
       transition limit, worst by 74.7 ps
     - ``func_aged`` -52.6 ps (TNS -2.85 ns); 281 pins over, worst by
       114.6 ps
   * - ECO repair
     - 19 min
     - 578 buffers in 339 nets for slew, with no ``EST-0027`` warning;
       148 flops of failing paths to SLVT; 922 cells added, 79 resized,
       212 threshold swaps, 1,799 nets to route again, 44 of the added
       cells hold buffers; on estimates no pin over the transition limit,
       ``func_aged`` +10.0 ps, hold +5.0 ps
     - 886 cells added, 407 of them hold buffers, 1,968 nets; 19 pins
       over on estimates
   * - ECO detailed route
     - 1 h 0 min
     - no marker after 9 passes in 51 min (9,865 after the first), peak 24.8 GB;
       on the extracted wires 30 pins over the transition limit, worst by
       75.7 ps, and ``func_aged`` -46.9 ps (TNS -487.6 ps); trunk 87.4%
     - 73 pins over, worst by 141.2 ps; ``func_aged`` -4.4 ps (TNS
       -22.5 ps)
   * - swap step
     - 17 min
     - 17 flops of failing paths to SLVT, 90 threshold swaps kept; 18 nets
       still over the transition limit, whose 13 drivers that were not
       SLVT yet are swapped and kept; 23 pins over, worst by 62.3 ps;
       ``func_aged`` -38.1 ps (TNS -60.2 ps), hold +2.7 ps in
       ``shift_aged``
     - 73 pins over; ``func_aged`` +0.2 ps, hold +0.3 ps
   * - finishing
     - 11 min
     - 103 threshold swaps put on the ECO route's wires; 187,042 cells,
       24,993 um2, SLVT 13.2%; ``func`` +28.3 ps, ``func_aged`` -38.1 ps
       (TNS -60.2 ps), hold +5.5 ps in ``func`` and +2.7 ps in
       ``func_aged``; ``clk`` skew 62.9 ps, insertion 236.4 to 299.3 ps,
       clock slew 55.1 ps; GDS written
     - ``func_aged`` +0.2 ps

The ECO's estimates take the transition misses from 73 pins to 23 and the
worst from 241.2 to 162.3 ps, and they cut the ECO's hold buffers from 407
to 44. They cost setup: the aged view fell from +10.0 ps on the repair's
figures to -46.9 ps on the routed wires, where run M4 fell to -4.4 ps.
The worst path after the swap step, ``g_context[15].length_r[7]`` to
``commit_decision_valid[2]`` in the release engine, runs through a chain of
``wire`` and ``load_slew`` buffers of the placement's repair. Its end, from
``6_final_timing_func_aged.rpt`` of the finishing stage (SS, ps)::

    Startpoint: u_release_engine.g_context[15].length_r[7]$_DFF_P_
    Endpoint: u_release_engine.commit_decision_valid[2]$_SDFF_PN0_
    Fanout  Cap  Slew  Delay   Time
         5  6.5  19.7   31.8 1150.2 v wire914/Y (BUFx4f_ASAP7_75t_SL)
         1 26.6  60.9   33.9 1184.1 v wire913/Y (BUFx4f_ASAP7_75t_SL)
         4  8.9  25.1   83.3 1267.4 v wire912/Y (BUFx6f_ASAP7_75t_SL)
         1 12.3  70.8   33.5 1346.0 ^ _176736_/Y (NOR2x2_ASAP7_75t_SL)
                              1356.4   data arrival time
                       -30.0  1334.6   clock uncertainty
                        10.0  1344.6   clock reconvergence pessimism
                       -26.4  1318.2   library setup time
                              -38.1    slack (VIOLATED)

On the path
of the same endpoint after the ECO route, the net of ``wire913`` carries
25.4 fF where it carried 16.1 fF on the first route's extracted wires, so
the ECO's route gave it a longer wire. A likely cause, not yet shown: a
net whose driver or load the resizer changes loses its extracted wire to a
placement estimate, which is optimistic for the longer routed nets (1.33
times or more for one net in ten), so the repair stopped early on paths
that the route then found slow. Only the four endpoints of the
``commit_decision_valid`` bits miss (-38.1, -8.8, -8.2 and -5.1 ps), and
the next endpoint has +5.4 ps.

These findings point to the next attempt: keep the
extracted wires of every net that the repair only resizes, estimate just
the nets that it makes, and check each repaired path again on the
extraction of the ECO's route before the swap step.

Project checks
--------------

The six targets of ``make checks`` ran on the final database, side by side
(``make -k -j6 -f scripts/checks.mk`` with ``CHECK_JOBS=8``), in 33 min,
the scan shift the longest.
The clock checks had run before on the ECO route's database, whose clock
wires are the final ones, with the same clock figures.

.. list-table::
   :header-rows: 1

   * - Check
     - Run M5
     - Run M4, final database
   * - clock slew
     - pass, 12 of 12 runs: 55.1 ps at SS at ``clkbuf_macro_11/Y``, 47.1
       ps at TT and 48.0 ps at FF at ``clkbuf_macro_7/A``; none of 31,917
       clock pins over 60 ps
     - fail, 8 of 12 runs: 61.1 ps at SS, 60.3 ps at FF
   * - clock skew
     - pass: ``clk`` skew 66.5 ps, insertion 302.9 ps; ``pclk`` 5.2 ps
       and 217.7 ps
     - pass: 67.2 ps, 302.8 ps
   * - cells
     - pass: SLVT 13.9% of 178,921 cells, utilization 61.8%
     - pass: 14.0%, 61.8%
   * - scan
     - pass: 8 chains of 3,145, 3,146 (six) and 943 flops, each shifts
       its length
     - pass
   * - X check
     - pass: no control output unknown in 600 ``clk`` and 67 ``pclk``
       cycles after reset
     - pass
   * - clock wires
     - fail: 88.0% of 18,694 um above the leaf level on M6 and M7, against
       95%; every clock net routed
     - fail: 88.5% of 18,989 um
