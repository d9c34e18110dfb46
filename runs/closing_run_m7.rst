Closing run M7
==============

Run M7 takes into the flow the fix that run X4 found for run M6's setup and
transition misses (the record *Closing run M6*): the ECO's incremental
global route starts without capacities (commit f66d777), so that the nets
which the repair changes keep guides near their half-perimeter instead of
detours round the crowded middle of the core. Everything else is run M6's
flow.

Run M7
------

Run M7 is the flow of commit 2a0801b (``make -f flow/flow.mk finish``) in a
fresh clone whose build folder took every stage up to the detailed route
from run M6 by its key, since their inputs are unchanged, and the first
route's extraction from run M6, which the same script wrote from the same
database. The ECO ran anew on 12 threads, its route beside a probe on 8 and
then 6 threads (below); finishing ran on 6.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Run M7
     - Run M6
   * - ECO repair
     - 22 min
     - the same as run M6's in every figure: ``func_aged`` +10.0 ps on
       the resizer's estimates, -5.7 then +4.6 ps in the second round and
       +9.2 ps in the third on the merged wires, +7.7 ps once restored;
       578 slew buffers, 148 flops to SLVT, 932 cells added, 88 resized,
       268 threshold swaps; hold +5.0 ps in ``shift_aged``; 1,836 nets
       to route again
     - 35 min
   * - ECO route
     - 41 min
     - markers after each pass: 13,197, 1,802, 1,359, 218, 58, 11, 7, 7,
       2, 2, 2, 1, 1, 1, 1, as run X4; one left after 15 passes (below);
       detailed route 35 min, peak 24.8 GB; trunk 87.4% of 18,844 um on
       M6 and M7
     - none after 7 passes; trunk 87.3% of 18,845 um
   * - swap step
     - 11 min
     - on the routed wires, extracted: no pin over the transition or
       capacitance limit, ``func_aged`` +4.3 ps; no flop or driver to
       swap, 1 threshold swap kept; after it ``func_aged`` +6.0 ps,
       ``func`` +67.9 ps, hold +3.1 ps in ``shift_aged``
     - 33 pins over, worst by 65.6 ps, and -46.3 ps before the step; 28
       pins over and -11.7 ps (TNS -13.7 ps) after it
   * - finishing
     - 6 min and the GDS
     - 1 threshold swap put on the routed wires; 187,052 cells, 24,994
       um2, SLVT 13.2%, 62% utilization; ``func`` +67.9 ps, ``func_aged``
       +6.0 ps, hold at FF +5.5 ps in ``func`` and ``shift``, +3.1 ps in
       ``func_aged``; no endpoint within 150 ps of failing in ``func`` is
       less critical in ``func_aged`` (2,113 compared); ``clk`` 22,021
       sinks, insertion 235.7 to 298.8 ps, skew 63.2 ps, clock slew 55.1
       ps at ``clkbuf_macro_11/Y``
     - ``func`` +53.4 ps, ``func_aged`` -11.7 ps, hold +5.5 and +2.6 ps

The worst setup path of the final database in ``func_aged`` now runs
inside the tag status, ``u_tag_status.lane_low_q[10]`` to
``u_tag_status.queue_q[70]``, +6.0 ps at SS; the release engine's
``commit_decision_valid`` paths that failed in runs M5 and M6 are no
longer the worst. The worst hold path in ``func_aged`` ends at a
descriptor bank's macro, +3.1 ps at FF.

The last marker
---------------

The one marker is an M6 spacing between ``net52406``, a two-pin net from
``wire52417/Y`` at (231.8, 88.6) um to ``wire20350/A`` at (211.7, 79.7)
um, and ``VDD``. The net's M6 wire runs on the track at y = 89.104 um from
x = 217.5 to 221.4 um, under an M9 strap at x = 220.25 to 221.85 um whose
via stacks reach down to M4 every 0.768 um. The stack's M6 pad at
(220.966, 88.965) to (221.134, 89.019) um is 0.054 um high, and the wire's
edge lies 0.069 um above it. The technology LEF's spacing table for M6
asks 0.072 um next to a shape wider than 0.033 um, and the router's own
check flags it; the kit's deck asks 0.032 um between M6 shapes, so the
``drc`` check does not see it.

Besides the ECO route's own later passes, three attempts to clear it ran
the detailed router on the whole design again, on a database with the
marker and with the wires of the marker's net destroyed. A finishing step
held them, in its last form at commit 35259c3: it read the ECO route's
marker report, destroyed the wires of the signal nets in its markers and
routed again. Its report reader was seen to stop on an unparsed line, on
a marker box without a layer and on a marker between supply nets alone,
and read run X4's last report as one marker on ``net52406``.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Where
     - Markers after each pass
     - Result
   * - the ECO route's own later passes, which work only round the
       markers
     - runs X4 and M7
     - one from pass 11 to pass 15
     - the same marker
   * - the net's wires destroyed and routed again from the same guides
     - run X4's database, 8 threads, 29 min
     - 12, 2, 2, 2, 1, 1, 1, 1, 1, 1
     - the same marker, 0.069 um
   * - the same, with the net's guides one global routing cell (0.57 um)
       wider on every side
     - run X4's database, 6 threads, 36 min
     - 12, 2, 1, 1, 1, 1, 1, 1
     - a marker at the same pad, now 0.005 um high
       (89.019 to 89.024 um)
   * - wider guides and a non-default rule of three times the M6 spacing
       (0.096 um) on the net
     - run M7's finishing at commit 35259c3, 12 threads, about 30 min
     - 45, 7, 11, 5, 5, 1, 1, 1, 1, 1, 1
     - the same marker as the attempt before; the stage stopped, as it
       was written to

The router places the wire by the pad in every attempt, whatever the
guides and the spacing that the net is given, and its check then finds
it. The step changed nothing and cost half an hour of finishing, so it is
taken out again (commit 8d3970b), and ``routing`` is on the pending list
with the three attempts. Run M7's final database is the ECO route's, with
its one marker.

Two probes on run M7's routed database, in scratch sessions beside its
sign-off run, looked for the cause:

- The segment moved by hand. The net's M6 segment, with the vias at its
  ends and the M5 wires that meet them, was moved one to four tracks up
  and four to six tracks down, each position in a session of its own
  (the router's check keeps the design that it first read, so a second
  check in one session sees the first position). The router's own check
  in a box around it found a short with another net's M6 wire at every
  position: the tracks round the pad are full, so no single move clears
  the marker.
- The spot blocked. A routing obstruction on M6 over the wire's place by
  the pad, the net's wires destroyed and the design routed again (8
  threads, 15 passes), took the net to the next track down, 0.005 um from
  the pad. An obstruction over the pad's whole keep-out, the pad bloated
  by 0.040 um with an effective width of 0.032 um (so that 0.032 um of
  spacing to it is the pad's 0.072 um), cleared ``net52406``, but left two
  markers of the same kind on other nets, ``net20386`` and ``net38334``,
  at the pads above and below in the same stack column (0.005 and 0.069
  um).

So the router does not keep the spacing table's wide-metal value to these
0.054 um pads, and its check does. A third probe put a keep-out of that
kind over every M6 pad of the grid's via stacks (24,132 pads, 0.168 or
0.396 um by 0.054 um) and ran the ECO's detailed route on run M7's repair
(12 threads). Its first two passes left 34,131 and 22,699 markers,
against 13,197 and 1,802 without the keep-outs (10,000 of them M6
spacing and 5,021 end-of-line keep-out), and its third pass stopped with
``DRT-1231``, a scan input pin without an access point. So that many
keep-outs crowd the layer, and the next attempt needs fewer: only the
pads beside the tracks that the ECO's nets use, or pads of the grid's vias
no higher than 0.033 um on M6.

Sign-off run of run M7
----------------------

``make signoff`` ran in a fresh clone at commit 57b74bf, which holds run
M7's views and pending rows, with run M7's build folder. Every flow stage
was taken by its key and the views were those of ``make views`` (33 s for
the abstract, 6 min for the four models side by side). The sign-off
command (signoff 1.6d, 12 jobs, ``--record``) took 1 h 51 min with ``make
checks`` beside it::

    SIGNOFF OPEN calabar_ors (not signed off): 26 passed; open: rtl,
    routing, goals; not applicable: frozen, antenna, levels, faults,
    record

.. list-table::
   :header-rows: 1

   * - Check
     - Run M7
     - Run M6
   * - slack
     - pass: setup at SS +6.0 ps in ``func_aged`` (``lane_low_q[10]`` to
       ``queue_q[70]`` in the tag status) and +67.5 ps in ``func``; hold
       at FF +5.5 ps in ``func`` and +3.1 ps in ``func_aged``
       (``g_desc_bank[7]``'s ``oldest[45]`` to its macro's ``addr_in[4]``)
     - open: ``func_aged`` -11.7 ps; hold +5.5 and +2.6 ps
   * - electrical
     - pass: no pin over the transition or capacitance limit in any mode;
       worst transition 93.8 ps at SS (``wire10665/A``), 80.0 ps at TT and
       76.4 ps at FF
     - open: 28 pins over at SS, 14 at TT, 13 at FF
   * - routing
     - open: one M6 spacing marker, ``VDD`` and ``net52406`` at (221.050,
       89.053) um; no open, no short
     - pass
   * - rtl, goals
     - open, as before
     - open
   * - drc, lvs, ir, clocks and the other checks
     - pass; the deck ran 258 rules on 141 of 703 windows and found
       nothing beyond the stock classes; IR drop VDD 2.08%, VSS 2.47% (17.3
       mV); clock slew at the registers 35.8 ps at TT; power 180.9 mW at
       TT
     - pass

``runs/signoff.csv`` now holds run M7's figures; run M6's are at commit
2a0801b. The project's checks beside it: clock slew passes in 12 of 12
runs (55.1 ps at SS, 47.1 ps at TT, 48.0 ps at FF), skew 66.8 ps and
insertion 302.4 ps, cells (SLVT 13.8% of 178,931, utilization 61.8%), scan
and the X check pass; clock wires fail at 88.0% of 18,694 um.
