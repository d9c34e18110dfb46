Closing run M8
==============

Run M8 lays out the mended RTL of commit 11c5b86 with the flow of commit
8d3970b, which later commits leave unchanged. The RTL differs from that of
every earlier layout in four places:

- the ready finder takes the pick after a pick of a port's domain 127 as a
  new round;
- the release engine releases the first head of a visit that is not its
  ``tail0`` at the edge after its descriptor and link answers are
  registered;
- ``enq_ready``, ``cpl_ready``, ``crd_ready`` and ``apb_pready`` are each
  their flop gated by the synchronized reset of the logic behind them;
- the rule checks, which synthesize to nothing, keep ``tail0`` by domain.

The run is ``make -f flow/flow.mk finish`` in a clone of commit 2539b2f
with an empty build folder, on the flow's own thread counts: 8 for
synthesis and placement, 6 for the tree and the global route, and 12 for
the detailed route and the ECO. A CI run (up to 8 threads) and the source
checks (up to 4) ran beside its first stages and its detailed route.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Run M8
     - Run M4 or M5, the same stage
   * - synthesis
     - 6 min
     - 137,533 instances, 33,597 um2 with the macros
     - 136,404 cells as the sign-off command counts them (run M4)
   * - floorplan, grid and placement
     - 15 min
     - 168,673 cells, 23,269 registers, 22,758 um2, 59% utilization, SLVT
       9.2%; ``func`` +35.3 ps, ``func_aged`` -6.6 ps (TNS -240.0 ps)
     - ``func`` +34.7 ps, ``func_aged`` -5.2 ps (TNS -39.2 ps) (run M4)
   * - clock tree and its repair
     - 23 min
     - 27 trunk buffers pulled; 182,919 cells, 4,571 hold buffers;
       ``func`` +34.0 ps, ``func_aged`` -2.8 ps (TNS -22.5 ps), hold +4.5
       ps in ``func_aged``; ``clk`` 22,054 sinks, insertion 242.3 to
       296.8 ps, skew 54.5 ps, clock slew 55.6 ps on estimates
     - 38 trunk buffers pulled; 180,509 cells, 4,553 hold buffers;
       ``func_aged`` -1.6 ps (TNS -2.3 ps); skew 70.7 ps, insertion 240.2
       to 310.9 ps, clock slew 58.2 ps (run M5)
   * - global route and its repair
     - 42 min
     - no overflow; ``func`` +53.7 ps, ``func_aged`` -10.2 ps (TNS -25.4
       ps), hold -0.9 ps at 4 endpoints in ``func_aged`` and
       ``shift_aged``; trunk 92.4% of 20,750 um on M6 and M7
     - no overflow; ``func`` +37.6 ps, ``func_aged`` -30.5 ps (TNS -79.4
       ps), hold +0.1 ps; trunk 92.2% (run M5)
   * - detailed route
     - 1 h 55 min
     - no marker after 13 passes (71,074 after the first, then 16,435,
       14,248, 738, 196 and down to 0), peak 24.8 GB; trunk 88.2% of
       19,706 um on M6 and M7
     - no marker after 15 passes (68,680 after the first), peak 24.7 GB;
       trunk 87.4% of 18,844 um (run M5)
   * - extracted wires, before the ECO
     - 2 min
     - ``func`` +41.9 ps, ``func_aged`` -24.3 ps (TNS -523.8 ps), hold
       -1.6 ps at 19 endpoints in ``shift_aged``; 334 pins over the
       transition limit, worst by 32.9 ps
     - ``func`` +17.4 ps, ``func_aged`` -50.7 ps (TNS -1.24 ns), hold
       -1.8 ps at 5 endpoints; 256 pins over, worst by 74.7 ps (run M5)
   * - ECO repair
     - 30 min
     - no pin over the transition or capacitance limit on the estimates;
       121 flops of failing paths to SLVT; ``func_aged`` +10.0 ps on the
       resizer's estimates, -3.9 ps then +8.1 ps in the second and third
       rounds on the merged wires; hold +5.0 ps in ``shift_aged``; 931
       cells added, 44 resized, 165 threshold swaps, 189,224 cells, SLVT
       12.3%; 1,715 nets to route again
     - 932 cells added, 88 resized, 268 threshold swaps, 1,836 nets to
       route again; ``func_aged`` +9.2 ps in the third round (run M7)

Reset to the ready outputs
--------------------------

The gated ready outputs add paths from the core reset synchronizer, whose
output fans out to about 22,000 flops, to three pins on the south edge.
A probe on the saved databases timed them in ``func_aged`` at SS on
placement estimates. At placement, with ideal clocks, ``enq_ready`` had
+2.1 ps and ``crd_ready`` +19.3 ps, through ten ``wire`` buffers from the
synchronizer to the gate and five more to the pin. After the tree, with
the clocks propagated and the output budget taken from the registers' mean
clock arrival, the worst of the three is ``crd_ready`` at +11.0 ps. These
paths are among the closest to failing in the block, and the routed
figures must show them again.

Where the run stands
--------------------

The ECO's detailed route had just started when this record was written,
so run M8 has no routed ECO, no swap step, no final database and no GDS
yet. Every stage up to the ECO's repair is saved in the build folder under
its key, and ``make -f flow/flow.mk finish`` goes on from the ECO's route.
Its sign-off run, ``make checks``, the views and the release are still to
come, and nothing in this record has been judged by the sign-off command.
The detailed route converged in fewer passes than run M5's, and the
extracted wires before the ECO miss by less (``func_aged`` -24.3 ps
against -50.7 ps), so the ECO starts from a better point than it did in
runs M5 to M7.
