Calabar-ORS runs
================

Each row is one run of the flow in ``flow/flow.mk`` on the netlist of its
time. Timing is setup at SS in the ``func`` mode with OCV and uncertainty,
on placement parasitics and ideal clocks. Area is the placed standard-cell
area and, in brackets, the design area with macros and its utilization of
the core. Hold, global route overflow and DRC markers are not measured
before routing. From run T1 the clocks are propagated through the built
tree, and hold is timed at FF. Runs S2 to P3 were made on a working tree before the first
commit. P4 ran on the tree after commit 66d2c53, with the release engine
edited since.

.. list-table::
   :header-rows: 1

   * - Run
     - Id
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - Synthesis at depth 2
     - S2
     - working tree
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 170,301 cells
   * - Synthesis at depth 3
     - S3
     - working tree
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 176,166 cells
   * - Synthesis at depth 4
     - S4
     - working tree
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 183,180 cells
   * - First placement
     - P1
     - working tree
     - detailed placement
     - -3,098
     - -10,605
     - n/a
     - n/a
     - n/a
     - 28,717 (44,311, 61%)
   * - Placement with a fanout limit
     - P2
     - working tree
     - detailed placement
     - -1,368
     - -8,223
     - n/a
     - n/a
     - n/a
     - 27,564
   * - Placement and trial tree
     - P3
     - working tree
     - trial clock tree
     - -800
     - -2,920
     - n/a
     - n/a
     - n/a
     - 27,724 (43,318, 59%)
   * - Placement and trial tree, later RTL
     - P4
     - after 66d2c53
     - trial clock tree
     - -793
     - -2,673
     - n/a
     - n/a
     - n/a
     - 27,555 (43,149, 59%)
   * - CI flow and trial tree from a clean clone
     - C1
     - 66d2c53
     - trial clock tree
     - -793
     - -2,673
     - n/a
     - n/a
     - n/a
     - 27,555 (43,149, 59%)
   * - Clock tree stage and its timing repair
     - T1
     - C1 placement, stages of 19cc132
     - clock tree
     - -627
     - -2,936
     - +0.6 ps at FF, ``func_aged``
     - n/a
     - n/a
     - 29,676
   * - Global route of run T1
     - R1
     - C1 placement, stages of 19cc132
     - global route
     - -890
     - -4,407
     - -4.8 ps at FF
     - 0, ``scan_en`` left out
     - n/a
     - n/a
   * - Placement after the finder and bank rewrite
     - R2
     - 27d306b
     - detailed placement
     - -744
     - -1,714
     - n/a
     - n/a
     - n/a
     - 22,422 (38,016, 59%)
   * - Placement after the tag status rewrite
     - R3
     - d83515b
     - detailed placement
     - -838
     - -1,433
     - n/a
     - n/a
     - n/a
     - 21,037 (36,631, 59%)
   * - Placement with registered crossbars and engine, reverted
     - R4
     - 43cbeca
     - detailed placement
     - -691
     - -232
     - n/a
     - n/a
     - n/a
     - 22,898 (38,492, 59%)
   * - R3 netlist with setup repair after placement
     - R5
     - d83515b netlist, stages of 73b6286
     - detailed placement
     - -329
     - -372
     - n/a
     - n/a
     - n/a
     - 21,077 (36,671, 59%)
   * - R3 netlist into detailed routing, stopped
     - F1
     - R3 placement, stages of 405448a
     - first pass of detailed route, stopped at 80%
     - -788 at global route
     - -1,521
     - +5.0 ps at FF, ``func_aged``
     - 0
     - 75,803 violations when stopped
     - n/a
   * - Registered boundaries, repair in ``func``
     - R6
     - 6e3c76e without the tag status's registered selects
     - detailed placement
     - -121
     - -0.6
     - n/a
     - n/a
     - n/a
     - 22,490 (38,084, 59%)
   * - Registered boundaries and selects, repair in ``func``
     - R7
     - 6e3c76e
     - detailed placement
     - -4.1 (``func_aged`` -64.8)
     - -0.04
     - n/a
     - n/a
     - n/a
     - 22,663 (38,257, 59%)
   * - Repair in ``func_aged``
     - R8
     - 6e3c76e netlist, stages of 521dbe0
     - detailed placement
     - +49.8 (``func_aged`` -6.3)
     - 0
     - n/a
     - n/a
     - n/a
     - 22,665 (38,259, 59%)
   * - Tree and global route of the frozen RTL
     - T2
     - R8 placement, stages of 521dbe0
     - global route
     - -43.3
     - -6.1
     - +5.0 ps at FF, ``func_aged``
     - 0
     - n/a
     - 24,546 after the tree
   * - Detailed route, three passes, and finishing
     - D1
     - T2 global route, stages of 878c736
     - GDS and full sign-off run (S1)
     - -64.3 (``func_aged`` -135.6)
     - -12.9
     - -10.7 ps at FF, ``func_aged``, 44 endpoints
     - 0
     - 48,121 markers
     - 24,565 (40,159, 62%)
   * - Full run from a clean clone, ``make signoff``
     - M1
     - 20873c6, stages to the tree built at f53e5ba with the same keys
     - GDS and full sign-off run, SIGNOFF FAIL (``clocks`` not yet listed)
     - -16.5 (``func_aged`` -85.5)
     - -0.07
     - +8.3 ps at FF, ``func_aged``; +11.9 in sign-off
     - 0
     - 18,143 markers after two passes
     - 27,006 (42,600, 65%)
   * - Grid without macro M8, trunk spacing rule, leaf and macro clock
       buffers moved, four router passes
     - M2
     - 000c1de and the changes of the next commit, stages to the
       floorplan of M1
     - GDS, with the sign-off checks that its changes touch
     - -0.1 (``func_aged`` -67.4)
     - -0.0001
     - +9.1 ps at FF, ``func_aged``
     - 0
     - 683 markers after four passes
     - 26,975 (42,569, 65%)
   * - Routed ECO on run M2's routed database: repair on the extracted
       wires, route of the changed nets, threshold swaps
     - X1
     - 8ae107e and fd5585c (the swap step), finished as d5ac8bc does
     - GDS, with the sign-off checks lvs, ir, routing, clocks, slack and
       electrical, and ``make checks``
     - +57.1 (``func_aged`` -5.2)
     - -0.019 in ``func_aged``
     - +10.0 ps at FF, ``func_aged``
     - 0
     - 21 markers after 16 passes
     - 27,028 (42,623, 65%)
   * - Hold repair after global route at 5 ps of margin, scan outputs
       buffered at their pins, wider stacks at the 64x64 register file
     - M3
     - 45438c7 with the grid of 46d3e47, stages to the floorplan of M2
     - detailed route and finishing without the ECO stage, with the
       sign-off checks lvs, routing and drc
     - -4.5 (``func_aged`` -69.1)
     - -14.3 in ``func_aged``
     - -7.6 ps at FF, ``func_aged``, 22 endpoints
     - 0
     - 2 markers after 16 passes
     - 25,068 (40,662, 62%)
   * - Closing run: setup repaired in ``func_aged`` at the tree, four-cut
       stacks at the 64x64 register file, arrays mapped before synthesis
     - M4
     - bbeb299 (synthesis and floorplan at 45e2df9, same inputs), finished
       at f7e19e6
     - GDS, hand-off views, full sign-off run (SIGNOFF FAIL on three stale
       pending rows; open: rtl, electrical, goals) and release run
     - +64.2 (``func_aged`` +0.2), sign-off
     - 0
     - met, +0.3 ps at FF in ``func_aged``, sign-off
     - 0
     - 4 markers after 16 passes, none after the ECO's 9; sign-off DRC,
       routing and LVS clean
     - 24,753 (40,584, 62%)
   * - Trunk buffers pulled within 20 um of their loads at the tree, on run
       M4's placement
     - K1
     - f6d9ee4 (side branch ``tree-trunk-pull``)
     - global route
     - +37.6 (``func_aged`` -30.5, TNS -79.4 ps)
     - 0
     - met, +0.1 ps in ``func_aged``
     - 0
     - not routed
     - 24,366 at the tree
   * - ECO repair trials on run M4's databases: estimates for the repair's
       own nets, driver swaps for slew
     - X3
     - 25b5e1f and its drafts
     - ECO repair and swap step, not routed
     - ``func_aged`` +9.1 after the repair, on its figures
     - n/a
     - +5.0 ps in ``shift_aged``
     - n/a
     - n/a
     - 1,025 cells added
   * - Run K1's trunk pull in the flow, ECO with estimates for its own nets
       and driver swaps to SLVT, on run M4's placement
     - M5
     - 0552b75
     - finishing; a sign-off run, stopped after 2 h 28 min and not
       recorded
     - +28.3 (``func_aged`` -38.1, TNS -60.2 ps), flow and sign-off
     - 0
     - met, +2.7 ps in ``shift_aged``
     - 0
     - none after 15 passes, none after the ECO's 9
     - 24,993 at the swap step
   * - ECO repaired again on the extracted wires of the nets whose pins are
       unchanged, on run M5's detailed route
     - M6
     - 376566b (sign-off at d1e2540)
     - ``make signoff``, SIGNOFF OPEN: 25 passed, none failed; open rtl, slack, electrical, goals
     - +53.4 (``func_aged`` -11.7, TNS -13.7 ps), flow and sign-off
     - 0
     - met, +2.6 ps in ``func_aged``
     - 0
     - none after the ECO's 7 passes
     - 24,994 (187,052 cells)
   * - ECO's incremental global route started without capacities, on run
       M6's databases
     - X4
     - 376566b and a draft
     - ECO repair, route and swap step, on 4 and 8 threads; no finishing
     - +67.9 (``func_aged`` +6.0), swap step; no pin over the transition limit
     - 0
     - met, +3.1 ps in ``shift_aged``
     - guides of 1,599 nets within 20 um of their half-perimeter
     - 1 after the ECO's 15 passes (M6 spacing to VDD)
     - 932 cells added
   * - Run X4's ECO in the flow, on run M6's detailed route
     - M7
     - 2a0801b (finishing 8d3970b's, the same; sign-off at 57b74bf)
     - ``make signoff``, SIGNOFF OPEN: 26 passed, none failed; open rtl, routing, goals
     - +67.5 (``func_aged`` +6.0), sign-off; no pin over the transition limit
     - 0
     - met, +3.1 ps in ``func_aged`` and +5.5 ps in ``func`` at FF
     - n/a: the ECO's global route counts no capacities
     - 1 after the ECO's 15 passes (M6 spacing to VDD), kept through three
       routes of the net again
     - 24,994 (187,052 cells)
   * - The mended RTL from synthesis, with run M7's flow
     - M8
     - 2539b2f and d1d5772 (RTL of 11c5b86, flow of 8d3970b; sign-off at
       a68e991)
     - ``make signoff``, SIGNOFF OPEN: 27 passed, none failed; open rtl, goals
     - +62.0 (``func_aged`` +0.8), sign-off; no pin over the transition
       limit
     - 0
     - met, +2.5 ps in ``func_aged`` and +6.2 ps in ``func`` at FF
     - 0 at global route
     - none after 13 passes, none after the ECO's 13
     - 25,190 (189,224 cells)

Records
-------

- ``sizing.rst``: cell counts by bank queue depth and the outline at 52%.
- ``grid.rst``: how the power grid reaches every rail and macro.
- ``place_fanout.rst``: runs P1 and P2, buffer chains from repair and the
  fanout limit that replaced them.
- ``place_trial_tree.rst``: runs P3 and P4, placed timing by unit and the
  trial clock tree.
- ``placement.png``: run R8 after detailed placement, drawn by the
  commands of ``make picture`` on its build folder.
- ``place_boundaries.rst``: runs R2 to R8, the rewritten units placed, the
  failing paths grouped by the units they join, and the setup repair after
  placement.
- ``clock_tree.rst``: run T1, the final tree, the settings tried and the
  timing repair after it; the tree on the placement of run R5; run T2, the
  tree and global route of the frozen RTL; the larger leaf clusters probed;
  run K1, trunk buffers pulled towards their loads.
- ``route_attempts.rst``: run R1, global routes that stalled on the scan
  enable, and the one that ended without overflow; run F1, the R3 netlist
  through a new tree and global route into a detailed route that was
  stopped in its first pass.
- ``full_pass.rst``: run D1, the detailed route and finishing of the frozen
  netlist, and sign-off run S1 with the project's checks on its final
  database.
- ``clean_run.rst``: run M1, ``make signoff`` from a fresh clone, with the
  repairs after global route, its full sign-off run and the synthesis
  trial Y1 on register names.
- ``signoff.csv``: the figures that run M8's sign-off run recorded.
- ``grid_and_tree.rst``: run M2, the grid's macro stacks, the trunk's
  spacing rule, the moved clock buffers and four router passes.
- ``rtl_check.rst``: runs E1 to E4 and Y2, the sign-off ``rtl`` check's
  unpaired registers by cause, and the register arrays mapped before
  synthesis.
- ``handoff_views.rst``: runs H1 and H2, the hand-off views and timing
  reports of runs M2 and M4.
- ``routed_eco.rst``: run X1, the routed ECO on run M2's database, and run
  M3, the hold margin after global route.
- ``timing_questions.rst``: hold with FF alone against SS and FF together,
  and the timing exceptions, on run M2's routed database.
- ``closing_run.rst``: run M4, ``make signoff`` from a fresh clone with
  the flow's repairs in ``func_aged`` at every stage, its sign-off run,
  project checks and release run.
- ``closing_run_m5.rst``: run X3, ECO trials on run M4's databases, and
  run M5, the flow with run K1's trunk pull and the ECO's estimates for
  its own nets.
- ``closing_run_m6.rst``: the sign-off of run M5's database, the probes
  that found the cause of its setup miss, run M6 with the ECO repaired on
  the extracted wires, and run X4, the ECO's global route without
  capacities.
- ``closing_run_m7.rst``: run M7, the ECO's global route without
  capacities in the flow, its last router marker and the attempts to
  clear it, and its sign-off run.
- ``closing_run_m8.rst``: run M8, the mended RTL laid out from synthesis
  with run M7's flow, its views and its sign-off run; release 1.1.
- ``release_rate.rst``: runs Q1 to Q3, attempts at the release rate on
  side branches, and runs Q4 and Q5, the rate over the spreads of domains
  that the target covers, before and after the RTL's four mends.
- ``layout.png``: run M8's final database, drawn by ``make
  route_picture``.

Commands
--------

The stages are make targets of ``flow/flow.mk``, which the top Makefile
includes. The trial tree of runs P3 to C1 was a stage of its own until the
full tree stage replaced it. Each writes to ``build/flow`` and is redone only when the content
of its inputs changes.

.. code-block:: sh

   make synth floorplan pdn place
   make cts groute route finish        # tree, global and detailed routing, GDS and views
   make check_floorplan                # on build/flow/4_place.odb
   make ci_flow                        # what CI runs, about 25 minutes

The picture is drawn by ``make picture``, which dumps the placed instances
with ``scripts/layout_picture.tcl`` and draws them with KLayout's Python
module in ``scripts/layout_picture.py``.

Run at commit 66d2c53
---------------------

Run C1 is ``make ci`` from a fresh clone of commit 66d2c53, followed by
``make -f flow/flow.mk cts_trial``, on 8 threads while other jobs shared the
machine. It took 1,585 s for CI (lint, the source checks and the flow
through placement with its checks and the early sign-off).

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - synthesis
     - 176,674 cells (Yosys count, buffers included), 37,728 um2 with macros
   * - floorplan
     - core 382.86 x 191.43 um, die 391.50 x 195.75 um, 51.9% utilization
   * - placement
     - 211,610 cells, 26,005 registers, 27,555 um2; LVT 35.5%, RVT 52.9%, SLVT 11.6%
   * - ``func`` at SS
     - WNS -793.4 ps, TNS -2,673 ns; worst endpoints in ``u_tag_status``, then ``u_release_engine``
   * - ``func_aged`` at SS
     - WNS -899.1 ps, TNS -3,719 ns
   * - constraint check, every mode
     - clean, unconstrained endpoints included
   * - early sign-off
     - SIGNOFF PARTIAL: lock, placement (taps), exceptions, constrained and sdc passed
   * - trial tree, ``clk``
     - 24,822 sinks, insertion 250.2 to 335.2 ps, skew 85.0 ps (limit 80)
   * - trial tree, ``pclk``
     - 943 sinks, insertion 235.6 to 239.5 ps, skew 4.0 ps
   * - clock slew
     - worst 66.2 ps (limit 60) at a leaf buffer's input
   * - clock wires, global route estimate
     - trunk 13,914 um, 100% on M6 and M7; leaves 36,161 um on M2 to M5

The floorplan check passed on the placed design: 58.9% utilization with
the macros, every register an ``SDFHx1``, eight chains of 3,546 flops on
``clk`` and 943 on ``pclk``, the south band in order, every supply pin on
its net. On the bad input in ``tests/cases`` it failed, as it must.
``placement.png`` now shows run R8 (cells grey, registers blue, macros
green), drawn by the same commands on ``build/flow_r8``.
