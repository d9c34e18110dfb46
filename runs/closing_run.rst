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

Sign-off run
------------

The hand-off views and the sign-off run were made in a fresh clone of
commit 19a2e3d, whose flow inputs equal those of f7e19e6, with run M4's
build folder linked in. ``make handoff_views`` rebuilt the abstract in 65
s and the four timing models, one corner a session and three side by
side, in 767 to 849 s each. Their models were committed (78ce5ce) and the
clone brought to that commit, and ``make signoff JOBS=7`` then took every
flow stage and view by its key and ran the sign-off command with
``--record`` and ``make checks`` beside it. The command (signoff 1.6d)
took 2 h 59 min, side by side with the release run below on 6 threads,
and ended with::

    SIGNOFF FAIL calabar_ors (not signed off): 23 passed; failed: routing,
    drc, slack; open: rtl, electrical, goals; not applicable: frozen,
    antenna, levels, faults, record

The three failed checks failed on their pending rows alone. Each passed
every other item and reported "nothing fails under the pending row",
so the rows of ``routing``, ``drc`` and ``slack`` are removed. With the
pending list as it now stands, the same results give SIGNOFF OPEN, with
``rtl``, ``electrical`` and ``goals`` open. Once the ``drc`` row was gone
(commit a93b484), ``signoff run --only drc -j 1`` on the same database
passed all 3 of its items in 1 h 48 min, beside the two full runs. The
``routing`` and ``slack`` checks were not run again.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, rebuilt, size, design, structure, equiv, bench, coverage,
       gatesim, mutants
     - pass; the committed LEF and models equal the rebuilt ones, the
       final netlist is proved equal to the synthesized one (100 outputs,
       22,964 registers, 2,200 macro inputs), bench 16 of 16, gatesim 24
       of 24, coverage 99.6% of lines and 99.3% of branches, mutants 27 of
       30 and 16 of 20 in control
   * - placement, grid, crossings, parasitics, corners, power, lvs, macros,
       exceptions, constrained, clocks, sdc, ir
     - pass; LVS finds no short and none of 178,857 nets open, the clock
       slew at the registers is 36.6 ps at TT, IR drop 2.08% on VDD and
       2.47% on VSS, 181.0 mW at TT on the workload
   * - slack
     - 72 of 73 items pass, every setup and hold item in four modes at
       three corners; the pending row is stale
   * - drc
     - 3 of 4 items pass; the deck ran 258 rules on 141 of the die's 703
       windows and found no marker outside the 16 rules that stock blocks
       break too (80,527 markers there); the pending row is stale
   * - routing
     - 6 of 7 items pass; the pending row is stale
   * - rtl
     - open: 12 of 100 outputs and 727 of 23,493 registers' next states
       not matched, behind registers that synthesis merged
   * - electrical
     - open: 73 pins over the 100 ps transition limit at SS, 22 at TT and
       17 at FF, worst ``_175726_/A1`` at 241.2 ps; capacitance and fanout
       pass
   * - goals
     - open: 848 releases per 1,000 cycles against 1,000; the idle latency
       (20 cycles) and the die area pass

Worst slack in the sign-off reports (ps):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - ``func``
     - +64.2
     - +230.8
     - +306.2
     - +20.1
     - +10.4
     - +5.9
   * - ``func_aged``
     - +0.2
     - +208.0
     - +292.2
     - +17.1
     - +7.5
     - +0.3
   * - ``shift``
     - +4,873.6
     - +5,208.7
     - +5,385.7
     - +20.1
     - +10.4
     - +5.9
   * - ``shift_aged``
     - +4,802.4
     - +5,159.7
     - +5,358.3
     - +17.1
     - +7.5
     - +0.3

These equal the flow's final reports to the tenth of a picosecond (+64.2
and +0.2 ps setup, +5.9 and +0.3 ps hold), because the finishing stage
reads the extraction at each corner in a session of its own. The worst
aged setup path, from ``setup.rpt`` of ``func_aged`` at SS::

    Startpoint: u_tag_status.lane_low_q[23]$_DFF_P_
    Endpoint: u_tag_status.queue_q[38]$_DFF_P_
                                1.3343   data arrival time
                       -0.0300  1.3312   clock uncertainty
                        0.0181  1.3493   clock reconvergence pessimism
                       -0.0148  1.3345   library setup time
                                0.0002   slack (MET)

Its three neighbours, from the same lane register into the tag status's
event queue, follow within 1.0 ps.

The 73 slew pins lie on data nets: 44 logic inputs, 21 ``wire``
repeaters, 4 ``load_slew`` buffers, a fanout and a hold buffer, a scan
enable branch buffer and one flip-flop of the tag status. The ECO's repair
had left 19 pins over on its estimates, and its incremental route
rerouted those nets. ``runs/signoff.csv`` holds the 16 figures that the
run recorded.

Project checks
--------------

``make checks`` ran beside the command on the final database and took
61 min:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock slew
     - fail, 8 of 12 runs: 61.1 ps at SS (5 of 31,921 clock pins over 60
       ps) and 60.3 ps at FF (2 pins) at ``clkbuf_leaf_895_clk_regs/A``
       in every mode; 58.9 ps at TT
   * - clock wires
     - fail: 88.5% of 18,989 um above the leaf level on M6 and M7, against
       95%; every clock net routed
   * - clock skew
     - pass: ``clk`` skew 67.2 ps, insertion 302.8 ps; ``pclk`` 4.3 ps
       and 217.6 ps
   * - cells
     - pass: SLVT 14.0% of 179,095 cells, utilization 61.8%
   * - scan
     - pass: 8 chains of 3,145, 3,146 (six) and 943 flops, each shifts its
       length
   * - X check
     - pass: no control output unknown after reset

The slew miss is one trunk net. Its driver, the level-7 buffer
``clkbuf_7_118__f_clk_regs``, stands 45 um from its 18 leaf buffers. Run
K1 (*Clock tree stage*) pulls such buffers towards their loads at the
tree and takes the estimate to 58.2 ps, and is kept on a side branch.

Release run
-----------

``signoff run signoff/calabar_ors.toml --release -j 6 --out
build/signoff/release`` ran on the same database in a clean clone of
commit 78ce5ce, side by side with the recorded run, and took 2 h 56 min::

    SIGNOFF FAIL calabar_ors (not signed off): 23 passed; failed: rtl,
    routing, drc, slack, electrical, goals, record; not applicable:
    frozen, antenna, levels, faults

A release lets nothing stay open, so ``rtl``, ``electrical`` and
``goals`` fail with the misses above. ``routing``, ``drc`` and ``slack``
failed on their stale rows, as in the recorded run. The ``record`` check
compared the run with the record then committed, which was run M1's,
because the two runs went side by side. Six of its 18 items failed for
that reason (setup slack +0.2 ps against -85.5 ps, cell area 24,753 um2
against 26,769, power 181.0 mW against 185.4, wire length, bench cycles
and excepted endpoints), and each figure equals the one that the recorded
run wrote into ``runs/signoff.csv``. The release bars left open are
therefore the release rate, the ``rtl`` check and the data net
transitions.

Hand-off
--------

``make handoff`` then wrote the views and reports from the sign-off run's
parasitics (run H2, *Hand-off views*).

Second repair round, trial (run X2)
-----------------------------------

The 73 transition pins of the sign-off run come from the ECO: its repair
left 19 pins over on the extracted wires of the first route and the new
cells' estimates, and its incremental route rerouted those nets. Run X2
tries a second round of the same steps on run M4's final database, taken
without its fillers as ``6_route.odb`` in a scratch build folder, with
``flow/scripts/eco.tcl`` of commit 78ce5ce (6 threads, not part of the
flow):

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - extraction of the final database
     - 73 pins over the transition limit, worst by 141.2 ps; ``func_aged``
       +0.2 ps, hold +0.3 ps in ``shift_aged``, as in the sign-off run
   * - repair on those wires
     - 45 cells added, 36 resized, 20 threshold swaps, 149 nets to route
       again; on estimates 22 pins over, worst by 41.7 ps, ``func_aged``
       +10.1 ps, hold +5.0 ps
   * - incremental detailed route
     - not finished: its first pass (25 min, 41 min after the step
       started) left 1,319 markers (run M4's ECO route: 11,675), and the run was
       stopped during its second pass, so the routed slew was not measured

The repair of the second round touches 149 nets where the first touched
1,968, and leaves 22 pins over on its estimates where the first left 19,
so one round does not reach the limit even before routing.
