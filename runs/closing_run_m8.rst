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
the detailed route and the ECO. A CI run and the source checks ran beside
it on up to 6 threads.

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
