Closing run M4
===============

Run M4 is ``make signoff JOBS=8`` in a fresh clone with an empty build
folder, on the netlist whose register arrays are mapped before synthesis
(136,425 cells, the netlist of run Y2). It started at commit 45e2df9 and
was restarted at commit bbeb299 during the grid stage, after the global
route's repair and the ECO's swap step had changed. Synthesis and the
floorplan, whose inputs the two commits share, were taken by their keys.
The later stages ran at bbeb299.

The flow changes that it is the first run of:

- Setup is repaired in ``func_aged`` at the tree, as at placement, where
  run M3 repaired ``func`` alone and left ``func_aged`` at -66.1 ps.
- The global route stage repairs every ``func_aged`` endpoint within 20 ps
  after the worst ones.
- The 64x64 register file's grid stacks are four cuts wide.
- The ECO's swap step swaps the launching flops of failing paths to SLVT.
- Each ECO step has a key of its own, so a stopped stage resumes.

Stages
------

Times are on 8 threads for synthesis and placement, 6 for the tree and the
global route, and 12 for detailed routing and the ECO. Timing is setup at
SS and hold at FF, on the estimates of each stage, and on the extracted
wires after detailed routing.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
     - Run M3
   * - synthesis
     - 8 min
     - 136,425 cells, 33,504 um2 with the macros
     - 137,205 cells
   * - floorplan, grid, placement
     - 15 min
     - 166,283 cells, 58% of the core; ``func`` +34.7 ps, ``func_aged``
       -5.2 ps (TNS -39.2 ps)
     - ``func`` +44.5 ps, ``func_aged`` -5.6 ps
   * - clock tree and its repair
     - 20 min
     - 180,741 cells, 4,787 hold buffers; ``func`` +38.5 ps,
       ``func_aged`` -1.7 ps (TNS -4.7 ps); skew 72.5 ps, insertion 240.0
       to 312.5 ps, clock slew 61.8 ps on estimates
     - ``func`` +0.4 ps, ``func_aged`` -66.1 ps (TNS -16.2 ns)
   * - global route and its repair
     - 32 min
     - no overflow; ``func_aged`` -19.8 ps (TNS -168.4 ps), ``func``
       +45.4 ps, hold -5.6 ps at 10 endpoints; trunk 92.3% on M6 and M7
     - ``func`` +1.3 ps, ``func_aged`` not reported
   * - detailed route
     - 1 h 46 min
     - 4 markers after 16 passes (69,129 after the first), peak 24.6 GB;
       trunk 87.9% of 19,141 um on M6 and M7
     - 2 markers after 16 passes
   * - extracted wires, before the ECO
     - 2 min
     - 186,330 cells; ``func`` +13.2 ps, ``func_aged`` -52.6 ps (TNS
       -2.85 ns), hold -3.3 ps at 21 endpoints in ``shift_aged``; 281
       pins over the transition limit
     - ``func`` -4.5 ps, ``func_aged`` -69.1 ps (TNS -14.3 ns), hold
       -7.6 ps
   * - ECO repair
     - 15 min
     - 264 flops of failing paths to SLVT, 886 cells added, 135 resized,
       359 threshold swaps, 1,968 nets to route again; on estimates
       ``func_aged`` +10.0 ps, hold +5.0 ps, 19 pins over the transition
       limit
     - not run
   * - ECO detailed route
     - 45 min
     - no marker after 9 passes (11,675 after the first); ``func_aged``
       -4.4 ps (TNS -22.5 ps) on the extracted wires, 73 pins over the
       transition limit at some corner, worst by 141.2 ps
     - not run
   * - ECO threshold swaps
     - 14 min
     - 3 launching flops and 60 other cells to SLVT, none undone for hold;
       ``func_aged`` +0.2 ps, ``func`` +64.2 ps, hold +0.3 ps in
       ``shift_aged``; 187,216 cells, SLVT 13.4%
     - not run
   * - finishing, commit f7e19e6
     - 12 min
     - the swap step's 63 swaps on the ECO route's wires; with the
       extraction read at each corner: ``func`` +64.2 ps, ``func_aged``
       +0.2 ps, hold +5.9 ps in ``func`` and ``shift`` and +0.3 ps in
       ``func_aged``
     - ``func`` -4.5 ps, ``func_aged`` -69.1 ps, hold -7.6 ps
   * - sign-off ``ir``, first final database
     - 26 min
     - VSS 2.47% (17.3 mV), VDD 2.08%, at the 64x64 register file; both
       pass
     - run X1: 3.05% and 2.76%

The repair at the tree in ``func_aged`` took the aged view from -66.1 ps to
-1.7 ps on the same estimates, so the routed design missed by 52.6 ps
instead of 69.1 ps, with a fifth of the total negative slack. The global
route stage still lost 18 ps against the tree on its own parasitics, and
the extraction 33 ps more. The worst extracted paths run in the release
engine, from ``ending_q[2]`` to ``tail_watch_tag_q``, where run M3's ran in
the tag status unit.

The first finishing, on the swap step's database, had read +0.4 ps in
``func_aged`` and hold short by 1.5 ps at 3 endpoints of the release
engine, on the estimates of its 183 unrouted nets (next section).

The ECO's route fell 14.4 ps short of the repair's estimate (+10.0 ps to
-4.4 ps), where run X1's fell 64.5 ps short with a similar count of nets
to route again (1,605). The cause of the difference was not studied. The
flop swaps of the swap step then closed setup in the flow's timing. The finishing stage reads the
extraction at each corner, and there three hold endpoints of the release
engine miss by up to 1.5 ps in ``func_aged`` at FF, which the swap step's
timing had shown at +0.3 ps.

Nets lost by the swap step
--------------------------

The sign-off LVS, run with ``--only ir,lvs`` on the first final database
beside the hand-off views, passed 5 of 7 items. It found 183 of 178,857
nets open and 24 wires of the database missing from the GDS::

    fail opens: 183 of 178857 nets open: _098778_ (_140026_/Y on M1 at
    191.171 34.866 um does not reach wire14644/A), ...

The 183 nets had no wire in the swap step's database and every wire in the
ECO route's. They are the nets of the 63 cells that the swap step changed:
180 signal nets and the leaf clock nets of the 3 flops. The resizer's swaps
under the incremental global route, which the step opens to keep the
router's callbacks from crashing, destroy the wires of the swapped cells'
nets, and the step then saves the database without them. The router had
reported no marker, because a net without wires breaks no rule. ``make
checks`` on that database failed the clock slew in 8 of 12 runs and found
3 clock nets unrouted.

Commit f7e19e6 finishes on the ECO route's database instead and puts the
swap step's masters on it, which left no net unrouted in a trial on run
M4's databases. The finishing stage was run again at that commit, its
other stages taken by their keys, and the sign-off LVS of the second final
database passes every item (``--only lvs``, 414 s). Its pending row would
now fail the check, which finds nothing under it, and is removed.

Project checks
--------------

``make checks`` on the second final database had run the clock slew and
the clock wires when these results were recorded. The clock slew fails 8
of its 12 runs, at SS and FF in every mode: at SS 5 of 31,921 clock pins
exceed 60 ps, worst 61.1 ps at the input of ``clkbuf_leaf_895_clk_regs``,
and at FF 2 pins, worst 60.3 ps at the same pin. The tree stage's
estimate had read 61.8 ps at its neighbour ``clkbuf_leaf_898_clk_regs``.
At TT the worst is 58.9 ps, and every mode passes. The trunk net that
drives these leaf buffers needs a stronger driver or a split. The clock
wire check reads 88.5% of 18,989 um on M6 and M7, with every clock net
routed. The skew, cell, scan and X checks had not run.

Not done
--------

The hand-off views were being built, and the sign-off command and ``make
checks`` had not run, when the results above were recorded. Their results
are not part of run M4 yet. The next ``make signoff`` in a clone of a
commit with the same flow inputs takes every stage to the GDS by its key
and goes on from the views. No sign-off figure of this run exists yet.
