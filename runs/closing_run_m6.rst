Closing run M6
==============

Run M6 takes one fix into the ECO, aimed at run M5's setup miss in
``func_aged`` (the record *Closing run M5*): the repair runs again on the
extracted wires of every net whose pins it left unchanged (commit
376566b). The probes that found the cause ran on run M5's databases and
are described first.

Sign-off command on run M5's database
-------------------------------------

``signoff run`` (6 jobs, its own output folder, not recorded) judged run
M5's final database at commit f298b5c. It was stopped after 2 h 28 min,
when run M6's own sign-off run began, with ``clocks``, ``ir``,
``routing`` and the remaining layout checks not yet run:

- passed: size, design, structure, equiv, bench, coverage, gatesim, drc,
  placement, mutants, power, lvs, grid, crossings, parasitics, corners;
- ``rebuilt`` stopped with an error, since no views of run M5 were built;
- open on their pending rows: ``rtl`` as before; ``electrical`` with 23
  pins over at SS (worst ``wire33145/A``, 162.3 ps), 16 at TT and 15 at FF
  (worst ``_175726_/A1``, 143.9 and 140.3 ps) in every mode; ``slack``
  with ``func_aged`` at SS -38.1 ps, four of 47,798 endpoints, -60.2 ps in
  all, the flow's figures to the tenth of a picosecond.

Cause of run M5's setup miss (probes on run M5's databases)
-----------------------------------------------------------

Run M5's ECO repair read +10.0 ps in ``func_aged`` and its route -46.9
ps. The worst path, ``g_context[15].length_r[7]`` to
``commit_decision_valid[2]`` in the release engine, read -50.7 ps on the
first route's extracted wires, before the ECO. The probes ran in scratch
sessions on 4 threads, with the flow's settings and constraints:

.. list-table::
   :header-rows: 1

   * - Probe
     - Finding
   * - cells placed again by the repair: positions in ``6_route.odb``
       against ``6_eco_repair.odb``
     - 79 cells resized, 43 moved, none by more than 3.5 um: the repair's
       legalisation lengthens no net
   * - capacitance of each net in the ECO route's extraction against the
       first route's, 175,780 nets
     - 8,497 nets changed, by -0.05 fF at the median; 3 nets grew by more
       than 5 fF, among them ``net901`` on the worst path (16.1 to 25.4 fF)
       and ``net11662`` (8.9 to 23.4 fF). Both lie between ``wire``
       buffers of the placement's repair whose load the ECO resized
   * - the repair's netlist timed with the first route's extraction for
       every net whose pins are unchanged, and placement estimates for the
       940 nets whose pins changed (the ECO's merge of the two, below)
     - ``func_aged`` -7.9 ps at ``commit_decision_valid[2]``, against the
       +10.0 ps that the repair read. The repair's resizer estimates every
       net of a cell that it resizes: ``net901`` read 8.9 fF there against
       16.1 fF extracted
   * - placement estimates against the first route's extraction, 85,382
       nets whose pins are unchanged, by total capacitance
     - the ratio of extracted to estimated is 1.00 to 1.09 at the median in
       every bucket up to 20 fF, and 1.6 at the 90th percentile of the
       nets of 10 to 20 fF
   * - ``read_spef`` after ``estimate_parasitics -placement``
     - the estimates are dropped for every net that the file does not
       name, which left those nets with no wire in a first probe

So the estimates are fair on the whole, but the resizer picks the cells
whose nets gain most from being estimated again: those whose routes are
longer than placement predicts. The repair then stops early on paths that
the routed wires find slow.

The fix (commit 376566b)
------------------------

After its first round of setup repair, the ECO writes the resizer's
placement estimate of every net (``estimate_parasitics -placement
-spef_file``), and ``flow/scripts/spef_merge.py`` merges it with the first
route's extraction: each net whose pins changed takes its estimate, every
other net its extracted wire. The merged file is read at both corners and
the repair runs again on it, with its slew repair, in up to two more rounds
that stop once setup is met by 5 ps and no pin is over its limit. Hold is
repaired last, on the merged wires. The merge stops with an error when a
listed net has no estimate (seen once on a list with an unknown net).

Run M6
------

Run M6 is the flow of commit 376566b (``make -f flow/flow.mk finish``) in a
fresh clone whose build folder took every stage up to the detailed route
from run M5 by its key, since their inputs are unchanged. The ECO and
finishing ran anew, on 12 threads for the ECO and 6 for finishing, beside
a sign-off run on run M5's database on 6.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
     - Run M5
   * - extraction before the ECO
     - 2.5 min
     - as run M5: ``func_aged`` -50.7 ps; 256 pins over the transition
       limit, worst by 74.7 ps
     - the same database
   * - ECO repair, first round, on the resizer's estimates
     - 35 min in all
     - 578 buffers in 339 nets for slew; 148 flops to SLVT; setup repair
       sized 42 cells up, swapped 67 thresholds and inserted 18 buffers;
       ``func_aged`` +10.0 ps on its figures
     - the whole of run M5's repair
   * - second round, merged wires of 940 estimated nets
     -
     - ``func_aged`` -5.7 ps, 5 pins over by 2.5 ps at most; repair: 2
       slew buffers, 9 cells sized up, 61 threshold swaps, 8 buffers;
       +4.6 ps on its figures
     -
   * - third round, 958 estimated nets
     -
     - ``func_aged`` +4.6 ps, no pin over; repair: 2 cells resized;
       on the merged wires afterwards +7.7 ps, no pin over
     -
   * - hold repair, on the merged wires
     -
     - 44 hold buffers; +5.0 ps in ``shift_aged``; 932 cells added, 88
       resized, 268 threshold swaps, 1,836 nets to route again
     - 44 hold buffers; 922 cells added, 79 resized, 1,799 nets
   * - ECO route
     - 45 min
     - no marker after 7 passes (10,499 after the first), detailed route
       38 min, peak 24.8 GB; on its extracted wires 33 pins over the
       transition limit, worst by 65.6 ps, and ``func_aged`` -46.3 ps
       (TNS -338.3 ps); trunk 87.3% of 18,845 um on M6 and M7
     - 9 passes; 30 pins over, worst by 75.7 ps; -46.9 ps (TNS -487.6
       ps)
   * - swap step
     - 16 min
     - 7 flops to SLVT, 78 threshold swaps kept; 19 nets over the
       transition limit, 13 drivers swapped; 28 pins over, worst by 55.4
       ps; ``func_aged`` -11.7 ps (TNS -13.7 ps), ``func`` +53.4 ps, hold
       +2.6 ps in ``shift_aged``
     - 23 pins over, worst by 62.3 ps; -38.1 ps (TNS -60.2 ps), ``func``
       +28.3 ps
   * - finishing
     - 10 min
     - 91 threshold swaps put on the routed wires; 187,052 cells, 24,994
       um2, SLVT 13.3%; ``func`` +53.4 ps, ``func_aged`` -11.7 ps, hold
       +5.5 ps in ``func`` and ``shift``, +2.6 ps in ``func_aged``; GDS
       written
     - ``func_aged`` -38.1 ps

The merged wires take the swap step's miss from -38.1 to -11.7 ps and its
failing endpoints from four to two, but the ECO's route still costs 54 ps
on the repair's figures. The worst path ends as in run M5, through the
same ``net901``, again 25.4 fF after the route, from
``6_final_timing_func_aged.rpt`` of the finishing stage (SS, ps)::

    Startpoint: u_release_engine.g_context[15].length_r[7]$_DFF_P_
    Endpoint: u_release_engine.commit_decision_valid[2]$_SDFF_PN0_
    Fanout  Cap  Slew  Delay   Time
                16.9    2.1   303.2 ^ ...g_context[15].length_r[7]$_DFF_P_/CLK
         5  6.5  19.7   31.8 1130.1 v wire914/Y (BUFx4f_ASAP7_75t_SL)
         1 25.4  58.4   33.7 1163.8 v wire913/Y (BUFx4f_ASAP7_75t_SL)
         3  7.0  21.9   80.5 1244.4 v wire912/Y (BUFx6f_ASAP7_75t_SL)
         1 12.4  70.9   33.5 1319.6 ^ _176736_/Y (NOR2x2_ASAP7_75t_SL)
                              1330.0   data arrival time
                17.5    0.2  1364.6 ^ ...commit_decision_valid[2]$_SDFF_PN0_/CLK
                       -30.0  1334.6   clock uncertainty
                        10.0  1344.6   clock reconvergence pessimism
                       -26.4  1318.2   library setup time
                              -11.7    slack (VIOLATED)

Two causes remain on this path:

- The ECO resizes ``wire912`` (BUFx4f to BUFx6f) in both runs, so it routes
  ``net901`` again, and the route makes it 25.4 fF where the first route
  made it 16.1 fF. ``net11662``, on the ECO route's worst path, grows from
  8.9 to 22.1 fF in the same way. The merge gives the repair the first
  route's wire for such a net, and the ECO's route then lays a longer one.
  The detour is the ECO's global route's: in ``6_eco_repair.odb`` the guides
  of ``net901``, whose pins lie at (188, 104) and (234, 105) um, run north
  to y = 150 um and back, and those of ``net11662`` south to y = 47 um,
  where the first route's guides run straight. Of the 1,599 nets that the
  ECO's global route gave new guides, 46 exceed their half-perimeter by
  more than 20 um, 31 by more than 40 um and 12 by more than 80 um; on the
  first route 55 of 172,059 nets exceed it by more than 40 um. Most of the
  detoured nets are new nets of the ECO's own buffers.
- The same detours make the transition misses. Each of the 31 pins in the
  swap step's list of misses before its driver swaps (``6_eco_slew.rpt``)
  lies on one of 19 nets whose guides from the ECO's global route exceed
  their half-perimeter by 49 to 115 um.
- The launching register sits on a gated branch of a context, whose clock
  arrives at 303.2 ps, 49.6 ps after the capturing register's at 253.6 ps.

Next attempts, in order of cost: keep the ECO from resizing the cells of
long nets (threshold swaps and buffers leave the wire in place), or
route such nets on the first route's guides; and balance the gated
context branches against the register tree at the tree stage.

Global route trials of the ECO (run X4)
---------------------------------------

Run X4 repeats run M6's ECO repair step on run M6's databases, in scratch
build folders on 4 threads, with the incremental global route set in other
ways, and compares the guides of the 1,599 nets that the step routes again
with their half-perimeters. The repair itself came out the same in every
trial: 932 cells added, 88 resized, 1,836 nets to route again.

.. list-table::
   :header-rows: 1

   * - Global route of the repair step
     - Nets over their half-perimeter by more than 10, 20, 40 and 80 um
     - Guides in all
     - ``net901``, half-perimeter 46.5 um
   * - as in run M6
     - 101, 46, 31, 12
     - 21,490 um
     - 137.9 um
   * - ``-infinite_cap`` or ``-allow_congestion -congestion_iterations 1``
       given when the route ends
     - 101, 46, 31, 12: the router takes its settings when it starts
     - 21,490 um
     - 137.9 um
   * - ``-allow_congestion -congestion_iterations 1`` given when it starts
     - 78, 15, 0, 0; the route ends with congestion (``GRT-0115``)
     - 18,984 um
     - 68.4 um
   * - ``-infinite_cap`` given when it starts
     - 17, 0, 0, 0
     - 17,616 um
     - 46.7 um

The flow now starts the ECO's incremental global route with
``-infinite_cap``. The guide lengths above are figures of each net's guide
boxes, the long side less the short side summed over the routing layers,
and they serve to compare the trials; they are not wire lengths.

Routed in a trial (run X4, continued), the repair step with ``-infinite_cap``
at the start of its global route went through the ECO's route step on 8
threads, beside run M6's sign-off run, and then through the swap step:

.. list-table::
   :header-rows: 1

   * - Step
     - Run X4
     - Run M6
   * - ECO route
     - markers after each pass: 13,197, 1,802, 1,359, 218, 58, 11, 7, 7,
       2, 2, 2, 1, 1, 1, 1; one left after 15 passes, an M6 spacing
       between ``VDD`` and ``net52406`` at (221.0, 89.0) um
     - 10,499 after the first pass, none after the seventh
   * - the routed wires extracted, at the start of the swap step
     - no pin over the transition limit; ``func_aged`` +4.3 ps, TNS 0
     - 33 pins over, worst by 65.6 ps; ``func_aged`` -46.3 ps, TNS -338.3 ps
   * - swap step
     - 1 threshold swap kept, no driver to swap; no pin over the
       transition limit; ``func_aged`` +6.0 ps, ``func`` +67.9 ps, hold
       +3.1 ps in ``shift_aged``
     - 28 pins over, worst by 55.4 ps; ``func_aged`` -11.7 ps, ``func``
       +53.4 ps, hold +2.6 ps

Finishing was not run, so run X4 has no final database, and the one
marker is not yet cleared. A flow run with the change (the ECO stages of
run M6's build again) and its sign-off run are the next step.

Sign-off run of run M6
----------------------

``make signoff`` ran in a fresh clone at commit d1e2540, which holds run
M6's views and pending rows, with run M6's build folder. Every flow stage
was taken by its key, the views were those of ``make views`` (40 s for
the abstract and 11 min for the four models, side by side), and the
sign-off command (signoff 1.6d, 8 jobs, ``--record``) took 2 h 57 min with
``make checks`` beside it::

    SIGNOFF OPEN calabar_ors (not signed off): 25 passed; open: rtl,
    slack, electrical, goals; not applicable: frozen, antenna, levels,
    faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Run M6
     - Run M4
   * - slack
     - open: ``func_aged`` at SS -11.7 ps, 2 of 47,798 endpoints, -13.7 ps
       in all; ``func`` +53.4 ps; hold at FF +5.5 ps in ``func`` and +2.6
       ps in ``func_aged``
     - +0.2 ps; hold +0.3 ps
   * - electrical
     - open: 28 pins over at SS (worst ``wire23418/A``, 155.4 ps), 14 at
       TT, 13 at FF, in every mode
     - 73, 22 and 17 pins, worst 241.2 ps
   * - rtl, goals
     - open, as in run M4
     - open
   * - routing, drc, lvs, ir, clocks and the other checks
     - pass; IR drop VDD 2.08%, VSS 2.47% (17.3 mV); clock slew at the
       registers 36.7 ps at TT; power 180.9 mW at TT
     - routing, drc and slack failed on stale rows, the rest passed

``runs/signoff.csv`` now holds run M6's figures; run M4's are at commit
78ce5ce. The project's checks beside it: clock slew passes in 12 of 12
runs (55.1 ps at SS), skew 66.5 ps and insertion 302.9 ps, cells (SLVT
13.9% of 178,931, utilization 61.8%), scan and the X check pass; clock
wires fail at 88.0% of 18,696 um.
