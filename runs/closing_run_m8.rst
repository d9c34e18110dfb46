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
   * - ECO route
     - 1 h 5 min
     - the incremental global route, then 13 detailed passes (13,449
       markers after the first, then 2,203, 1,483, 303 and down to 0),
       peak 25.0 GB; trunk 88.2% of 19,709 um on M6 and M7
     - one M6 spacing marker after 15 passes, kept through three routes of
       the net again (run M7)
   * - extracted wires after the ECO, and the swap step
     - 11 min
     - no pin over the transition or capacitance limit; ``func_aged`` -8.8
       ps at 29 endpoints (TNS -47.0 ps), then +0.8 ps after 4 threshold
       swaps and one flop to SLVT; ``func`` +62.0 ps; hold +2.5 ps in
       ``shift_aged``
     - ``func_aged`` +6.0 ps after the swap step, hold +3.1 ps (run M7)
   * - finishing and GDS
     - 9 min
     - 189,224 cells, 25,190 um2, 62% utilization, SLVT 12.3%; 745,779
       fillers; ``clk`` insertion 237.2 to 290.5 ps, skew 53.3 ps, clock
       slew 55.3 ps; ``func`` +62.0 ps, ``func_aged`` +0.8 ps, hold +6.2 ps
       in ``func`` and +2.5 ps in ``func_aged``
     - 187,052 cells, SLVT 13.8% (run M7)

The ECO's route and the later stages ran in a clone of commit d1d5772,
whose flow and RTL are those of 2539b2f, on the same build folder, which
took every stage up to the ECO's repair by its key. The figures of the
table are the flow's own, on its extraction. No router marker is left, so
the M6 spacing marker of runs X4 and M7 is not met again in this layout.

Reset to the ready outputs
--------------------------

The gated ready outputs add paths from the core reset synchronizer, whose
output fans out to about 22,000 flops, to three pins on the south edge.
A probe on the saved databases timed them in ``func_aged`` at SS on
placement estimates. At placement, with ideal clocks, ``enq_ready`` had
+2.1 ps and ``crd_ready`` +19.3 ps, through ten ``wire`` buffers from the
synchronizer to the gate and five more to the pin. After the tree, with
the clocks propagated and the output budget taken from the registers' mean
clock arrival, the worst of the three is ``crd_ready`` at +11.0 ps. On the
final database with the flow's extraction, the same probe reads
``enq_ready`` +63.9 ps, ``crd_ready`` +64.7 ps and ``cpl_ready`` +259.2
ps: the repairs after the tree shortened the buffer chain from the
synchronizer, and ``enq_ready``'s path now takes 876.5 ps to the pin
against a required time of 940.4 ps.

Views
-----

``make handoff_views`` on 5 jobs wrote the abstract in 42 s and the four
timing models side by side in 7 to 8 minutes each, one corner a session.
The abstract equals run M7's, since the outline, the pins and the grid did
not change, and the four models were committed at a68e991 with ``make
views``. Against run M4's models (run H2), the largest
``clk`` setup requirement rose from 199.8 to 303.2 ps at ``enq_valid`` in
``func_SS``, and the ``clk`` insertion in that model is 211.3 to 320.1 ps.

Sign-off run of run M8
----------------------

``make signoff`` ran in the main working tree at commit a68e991, which
holds run M8's views and pending rows, on the same build folder. Every
flow stage was taken by its key and the views were up to date. The
sign-off command (signoff 1.6d, 12 jobs, ``--record``) took 2 h 36 min
with ``make checks`` beside it::

    SIGNOFF OPEN calabar_ors (not signed off): 27 passed; open: rtl,
    goals; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Run M8
     - Run M7
   * - slack
     - pass, 72 of 72 items: setup at SS +0.8 ps in ``func_aged``
       (``waiting_low_q[13]`` to ``ready_event_valid[1]`` in the tag
       status) and +62.0 ps in ``func``; hold at FF +6.2 ps in ``func``
       and +2.5 ps in ``func_aged`` (``g_desc_bank[7]``'s ``oldest[12]``
       to its macro's ``wd_in[12]``)
     - setup +6.0 and +67.5 ps, hold +5.5 and +3.1 ps
   * - electrical
     - pass, 25 of 25 items: no pin over the transition or capacitance
       limit; worst transition 94.9 ps at SS (``wire11167/A``), 84.1 ps at
       TT and FF
     - worst 93.8 ps at SS
   * - routing
     - pass, 6 of 6 items: no rule violation, none of 180,913 signal
       nets open, no short; 1,322,546 um of wire
     - open: one M6 spacing marker
   * - rtl
     - open, 4 of 6 items: 12 of 100 outputs and 722 of 23,541 registers'
       next states not matched, 63 RTL and 48 netlist registers without a
       partner; equiv passes 6 of 6
     - open: 12 of 100 and 727 of 23,493
   * - goals
     - open, 2 of 4 items: ``bench_release_permille`` 849 and
       ``bench_rate_permille`` 439; ``bench_ready_latency_cycles`` 20
       passes
     - open
   * - drc, lvs, ir, clocks and the other checks
     - pass; the deck ran 258 rules on 141 of 703 windows and found
       nothing beyond the stock classes (78,731 markers); IR drop VDD
       2.08%, VSS 2.47% (17.3 mV); clock slew at the registers 34.4 ps at
       TT; power 184.5 mW at TT; mutants 27 of 30 and 17 of 20; bench 16 of
       16 and gatesim 24 of 24; equiv proves 100 outputs, 22,997 registers
       and 2,200 macro inputs; synthesis 137,512 cells
     - pass

``runs/signoff.csv`` now holds run M8's figures; run M7's are at commit
d1d5772. The project's checks beside it: clock slew passes in 12 of 12
runs (55.3 ps at SS, 48.7 ps at TT, 49.2 ps at FF), skew 53.3 ps and
insertion 290.5 ps on ``clk``, 6.7 ps and 219.5 ps on ``pclk``; cells
pass (SLVT 12.8% of 181,103, utilization 62.1%); the eight chains (3,150
or 3,151 flops, and 943) shift; the X check passes; clock wires fail at
88.8% of 19,555 um above the leaf level on M6 and M7.

The sign-off timing on the extracted wires equals the flow's final figures
(``func_aged`` +0.8 ps, hold +2.5 ps), so the flow's extraction and the
sign-off command's agree on this database as they did on run M7's.

Release 1.1
-----------

Run M8's final database is release 1.1. The commit tagged ``release-1.1``
holds its views, pending rows, figures and this record, with the RTL and
flow that built it, and ``make signoff`` in a clean clone of it rebuilds the
database. ``signoff run signoff/calabar_ors.toml --release`` has not been
run on it.
