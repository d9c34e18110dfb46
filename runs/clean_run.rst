Full run from a clean checkout
==============================

Run M1 is ``make signoff JOBS=14`` in a fresh clone of the repository,
with its own empty ``build/`` folder: every stage from synthesis to the
GDS, then the sign-off command (``signoff run signoff/calabar_ors.toml
-j 14 --record``) with the project's checks (``make checks``) beside it.
The block is not signed off. This record gives what each step found.

Inputs and history
------------------

The clone started at commit f53e5ba. Its route stage was stopped twice and
changed, and the clone was brought to the new commit each time and the same
command started again. The stages up to the clock tree have the same content
keys at all three commits, so they ran once; the global route stage and all
that follows ran at commit 20873c6.

.. list-table::
   :header-rows: 1

   * - Commit
     - What happened in the route stage
   * - f53e5ba
     - slew repair on the global route's parasitics after the global
       route; stopped after 13 minutes in the repair of the ``shift`` mode,
       because each buffer that ``repair_design`` inserts reroutes its
       nets at once (a stack trace showed ``updateDirtyRoutes`` under
       ``makeRepeater``)
   * - c70d8fb
     - slew and setup repair on placement estimates, hold on the global
       route; stopped after 3 minutes in the hold repair, which had found
       8,336 endpoints within its 15 ps margin and reroutes after each
       buffer in the same way
   * - 20873c6
     - hold on placement estimates too, with 25 ps of margin, and two
       passes of the detailed router in place of three

Each stage's lines below come from its log in ``build/flow``. Times are
wall-clock on this machine, with nothing else running beside the flow but
the short synthesis trial described at the end.

Synthesis to the clock tree
---------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - synthesis
     - 8 min
     - 137,205 cells (Yosys count, buffers included), 33,552 um2 with
       macros: the same as run R7
   * - floorplan and grid
     - 3 min
     - core 361.26 x 180.63 um, die 369.90 x 184.95 um, 51.9%: the outline
       of the RTL freeze
   * - placement
     - 12 min
     - 23,000 flops swapped to ``SDFHx1`` and stitched into chains of 3,151
       (7 on ``clk``) and 943 (``pclk``); 239 port buffers moved to their
       pins; 168,116 cells, 22,703 um2; ``func`` WNS +50.4 ps,
       ``func_aged`` -5.6 ps
   * - clock tree and its repair
     - 19 min
     - ``clk`` 22,057 sinks, insertion 240.0 to 302.7 ps, skew 62.7 ps;
       ``pclk`` 943 sinks, skew 2.5 ps; worst clock slew 74.9 ps at the
       clock pin of state bank 1's macro; 183,241 cells, 24,580 um2, SLVT
       12.5%; ``func`` WNS +0.4 ps, ``func_aged`` -66.1 ps, hold +5.8 ps
       and +3.1 ps, on placement estimates

Global route and its repair
---------------------------

The global route ended without overflow in 3 minutes. The trunk's new rule
doubles width and spacing on M6 and M7 only; the trunk's 19,905 um of wire
lie 92.0% on M6 and M7 (M2 1,598 um, M6 9,712, M7 8,595), and the leaf
nets' 43,367 um lie on M2 to M5. Usage was 41.7% of M2, 45.3% of M3,
27.1% of M4, 13.5% of M5, 15.1% of M6 and 2.7% of M7.

On the global route's parasitics ``func`` read WNS -39.9 ps (TNS -1,650
ps), and hold -6.1 ps in ``func`` (69 endpoints) and -9.2 ps in
``func_aged`` (110). The repairs that followed, all on placement
estimates:

.. list-table::
   :header-rows: 1

   * - Repair
     - Result
   * - slew, capacitance and fanout, ``shift``, 20% margin
     - 5,195 slew violations found; 3,394 cells resized and 5,146 buffers
       inserted in 2,410 nets (+1.2% area)
   * - the same, ``func``
     - 5 violations left; 4 buffers
   * - setup, ``func_aged``, 40 ps margin, worst endpoints
     - 1,662 endpoints found, WNS -86.8 ps with the margin; after 100
       passes -29.2 ps with the margin, 455 endpoints; 736 cells resized
       (542 of them to a faster Vt), 6 buffers
   * - hold, ``func_aged``, 25 ps margin
     - 22,858 endpoints found; 24,361 hold buffers (+4.4% area), WNS
       +8.8 ps with the margin
   * - hold, ``shift_aged``, 25 ps margin
     - 2,060 endpoints found; 2,081 hold buffers (+0.4% area)

The detailed placement moved 206,718 cells by 0.2 um on average and 21 um
at most. Routed again incrementally, without overflow, the global route's
parasitics gave ``func`` WNS -10.6 ps (TNS -10.6 ps) and hold +13.9 ps in
``func`` and +10.5 ps in ``func_aged`` and ``shift_aged``, with no failing
endpoint.

Nearly every register needed hold buffers with a margin of 25 ps: the
worst endpoints are scan inputs, where each flop's output feeds the next
flop of its chain with little wire between them, and the write data inputs
of the state bank macros. The 26,442 buffers cost 4.8% of cell area.

Detailed route
--------------

The router ran passes 0 and 1 on 12 threads with jemalloc. Each pass took
less than half the time of run D1's, and its memory peaked at 26 GB,
against 46 GB.

.. list-table::
   :header-rows: 1

   * - Step
     - Time on 12 threads
     - Violations after it
   * - pin access
     - 4 min 24 s
     - n/a
   * - pass 0
     - 20 min 1 s
     - 75,371
   * - pass 1
     - 21 min 32 s
     - 18,143

The routed wire is 1,357,049 um, with 2,258,825 vias. The markers of the
last pass, by type and layer::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Corner Spacing       0      0      0      0      0      1      0      0      0      0      0      0
   CutSpcTbl            0      0      0      0    389      0    179      0     31      0     36      0
   EOL                  0    977      0    365      0    335      0     40      0      0      0      0
   Metal Spacing      879    317      0    823      0    210      0     55      0    797      0     93
   NS Metal             0      0      0      0      0      0      0      0      0     22      0      8
   Recheck             13    426      0    330      0     52      0      3      0      0      0      0
   Rect Only            0      0      0      0      0      0      0      0      0   1458      0    172
   Short                0    845     42   1328      7    318      2     15      0     31      0      0
   eolKeepOut           0   4611      0   1184      0   1545      0    184      0     20      0      0

With the trunk's rule on M6 and M7 alone, no rectangle-rule marker is left
on M2 to M5, where run D1 had 28,700 of them; 1,630 remain on M6 and M7,
where the trunk's double-width wires bend. The rest, end-of-line
keep-outs, spacing and shorts on M2 to M4, are as many as in run D1 and
lie where the cells are densest. The stage found no antenna violation and
no signal wire on M8 or M9. The trunk's routed wire is 18,936 um, 87.8% of
it on M6 and M7 (M2 455 um, M3 676, M4 665, M5 517, M6 8,849, M7 7,775);
the leaf nets' 36,119 um lie 0.6% on M6.

Finishing
---------

The finishing stage filled the rows, extracted the routed wires with the
kit's rules, wrote the views and the GDS (323 MB) in 11 minutes. Its
figures, from ``build/flow/6_final.log``, with routed parasitics at SS for
setup and FF for hold, beside run D1's:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run M1
     - Run D1
     - Limit
   * - standard cells
     - 214,839, 23,272 of them registers, 27,006 um2
     - 183,408, 24,565 um2
     -
   * - design area
     - 42,600 um2, 65% of the core
     - 40,159 um2, 62%
     -
   * - SLVT share
     - 11.0%
     - 12.5%
     - 28%
   * - ``clk`` tree
     - 22,057 sinks, insertion 236.7 to 289.2 ps, skew 52.6 ps
     - 239.0 to 290.5 ps, 51.6 ps
     - 350 ps, 80 ps
   * - ``pclk`` tree
     - 943 sinks, insertion 215.8 to 220.3 ps, skew 4.5 ps
     - 210.0 to 215.0 ps, 5.0 ps
     - 350 ps, 80 ps
   * - worst clock slew
     - 76.5 ps at the clock pin of state bank 1's macro
     - 76.7 ps, the same pin
     - 60 ps
   * - ``func`` setup
     - WNS -16.5 ps, TNS -71.9 ps
     - -64.3 ps, -12,854 ps
     - 0
   * - ``func_aged`` setup
     - WNS -85.5 ps, TNS -15,396 ps
     - -135.6 ps, -78,612 ps
     - 0
   * - hold, ``func`` and ``shift``
     - WNS +13.1 ps, no failing endpoint
     - -5.0 ps, 9 endpoints
     - 0
   * - hold, ``func_aged``
     - WNS +8.3 ps, no failing endpoint
     - -10.7 ps, 44 endpoints
     - 0
   * - router markers
     - 18,143 after two passes
     - 48,121 after three
     - 0

The worst ``func_aged`` paths run from the completion unit's lookup tag
register into the tag status unit's ``ts_lookup_done`` (-85.5 ps) and,
inside the release engine, from ``tail_fired_bit_q`` to
``tail_watch_tag_q`` (-82.5 ps, and -16.5 ps in ``func``). The setup repair
after global route worked on placement estimates in ``func_aged``, and the
routed wires took 40 ps and more from its margin on these paths.

Sign-off run
------------

``signoff run signoff/calabar_ors.toml -j 14 --record --out
build/signoff/full`` started on the final database, GDS and synthesized
netlist at 21:01 UTC, 3 h 37 min after ``make signoff`` first started, the
two stops included. The session ended before it did. The same clone was
then brought to commit 7c4d67c, which changes only the record, the README
and the pending list, and ``make signoff JOBS=8`` was run again there. Its
flow stages had the same content keys and did nothing, so the sign-off
command (version 1.6d) and the project's checks ran in full on run M1's
database. The command took 2 h 51 min and ended with this line::

    SIGNOFF FAIL calabar_ors (not signed off): 19 passed; failed: clocks;
    open: rtl, routing, ir, drc, lvs, slack, electrical, goals; not
    applicable: frozen, antenna, rebuilt, levels, faults, record

The ``clocks`` check failed because its miss was not yet on the pending
list, which now has it. ``runs/signoff.csv`` holds the figures that the
run recorded, among them 185.4 mW of power, 26,769 um2 of cell area and
1.35 m of wire.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, structure, design, equiv, bench, gatesim, coverage,
       mutants
     - pass; bench 16 of 16 items, gatesim 24 of 24 (the 12 bench runs on
       the synthesized and the final netlist, each from three random starts
       and from all ones), coverage 99.6% of lines and 99.1% of branches,
       mutants 27 of 30 and 16 of 20 in control logic (90.0% and 75.0% by
       the design's own bench alone)
   * - grid, power, placement
     - pass
   * - drc
     - open (on the pending list), 3 of 16 items pass, on 141 of the die's
       703 windows: 5,265 V6 cuts closer than 45 nm in the grid's via
       stacks, M6 and M7 widths that are even multiples of the minimum
       (1,061 and 100), M6 and M7 bends (351 and 41), M4 bends (88), spacing
       on M4 to M6 (30 to 270 each) and V3 to V5 (2 to 30); 93,941 markers
       lie in 19 rules that stock blocks break too and are not judged
   * - rtl
     - open, 3 of 6 items pass: 12 of 100 outputs, 6,396 of 22,821
       registers' next states and 17 of 2,200 macro inputs differ from the
       RTL; 652 registers of the RTL and 305 of the netlist have no partner
   * - lvs
     - open, 6 of 7 items pass: 928 shorts; the one that joins VDD and VSS
       runs through the signal nets ``_000000_`` and ``_000051_``, and the
       V8 via that it names at (280.652, 160.224) um is in the VSS grid's
       via stack onto state bank 5, which the database has as a block via
   * - antenna, rebuilt, frozen
     - not applicable: the kit has no antenna rules, and the configuration
       lists no rebuilt view and freezes nothing
   * - parasitics, corners, crossings, macros
     - pass
   * - slack
     - open, 70 of 72 items pass: setup -16.5 ps in ``func`` at SS (10 of
       47,870 endpoints, 72 ps in all) and -85.5 ps in ``func_aged`` at SS
       (557 endpoints, 15.4 ns in all); ``shift`` and ``shift_aged`` meet
       setup by 4.7 ns and more, and hold is met in every mode and corner,
       worst +11.9 ps (``func_aged`` at FF)
   * - electrical
     - open, 13 of 25 items pass: the 12 slew items fail, with 465 pins
       over the 100 ps limit at SS (worst 246 ps at an unnamed gate's
       input), 58 at TT and 37 at FF (worst the ``scan_out[1]`` port, 201
       and 198 ps), where run S1 had 18,422, 367 and 167; capacitance and
       fanout pass

   * - exceptions, constrained, sdc
     - pass
   * - clocks
     - fail, 28 of 32 items pass: the clock slew is 69.0 ps at TT in every
       mode, against 60 ps, at ``deficit_plus_r[14]`` of the release
       engine's context 15 (7 of 23,000 pins over)
   * - routing
     - open, 4 of 38 items pass: 2,208 shorts, and markers in 33 rules,
       among them 7,526 end-of-line keep-outs on M2 to M5, spacing on M1
       to M7 (3,167), shorts on M2 to M6 (2,540) and 1,624 rectangle-rule
       markers on M6 and M7; no signal net is open
   * - ir
     - open, 0 of 2 items pass: 49.7% (348 mV) on VDD at the ready
       finder's leaf macro and 9.6% on VSS at link bank 2's, fed at the
       M9 pin shapes
   * - goals
     - open: 848 releases per 1,000 cycles against 1,000
   * - levels, faults, record
     - not applicable; the record wrote 16 figures

The V6 markers come from the grid's via stacks. pdngen puts the two V6
cuts of each stack 34 nm apart, where the deck asks for 45 nm, and the
grid has one stack at each crossing of a rail with an M9 strap.

The ``rtl`` check's ``points.txt`` lists 652 registers only in the RTL
and 305 only in the final netlist. 216 names stand on both sides, such as
the banks' ``queue_count`` and ``queue_tail`` and the release engine's
``link_lane_above_q``, so the pairing fails there on more than names. Of
the RTL's other 436, the ready finder's ``in_visit_q`` and the credit
unit's ``reserve_q`` (150 each) have no flip-flop of that name at all,
which points to registers that synthesis merged or found constant. 36 of
the netlist's names were made up by synthesis. The cause is not found yet.

The project's checks (``make checks``), run beside the command on one
thread, took 60 minutes the first time and gave the same results the
second:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock slew
     - fail in all 12 corner and mode runs: 76.5 ps at state bank 1's
       macro clock pin at SS (10 of 32,030 pins over 60 ps), 72.5 ps at TT
       and 70.3 ps at FF at the same pin
   * - clock wires
     - fail: 88.4% of 18,786 um above the leaf level on M6 and M7, every
       clock net routed
   * - skew and insertion
     - pass: ``clk`` 66.6 ps and 303.3 ps, ``pclk`` 4.5 ps and 220.3 ps,
       ``func`` at SS
   * - cells
     - pass: SLVT 11.5% of 206,718 cells, utilization 64.9%
   * - scan
     - pass: chains of 3,151 flops (7) and 943 (1), 23,000 in all, each
       shifting its length with the inversion of its flops
   * - X check
     - pass: no control output is unknown in 600 ``clk`` and 67 ``pclk``
       cycles after reset

The clock slew miss is at the same pins as in run D1. At SS, state bank
1's macro clock pin, which the tree stage hangs on the register tree, sees
76.5 ps, and state bank 6's 63.7 ps; the other eight pins over the limit
are the clock pins of one leaf net's registers, ``deficit_plus_r[7]`` to
``[14]`` of the release engine's context 15, at 60.8 to 70.2 ps. The trunk's share of M6 and M7 fell from 92.0%
at global route to 88.4%, as in run D1, because the router takes parts of
the trunk down to M2 to M5 and the trunk's pins are reached on M2.

Register names in synthesis, a trial
------------------------------------

Run S1's ``rtl`` check could not pair 649 registers of the RTL with the
netlist's flip-flops. The sign-off's help advises ``splitnets`` and
``rename -wire`` on the flip-flop cells before they are mapped, where the
flow's synthesis script renames every cell after the wire it drives
without splitting nets first. A trial in a working tree beside run M1
wrapped the flow's script so that its rename step became those two
commands, and ran synthesis and the floorplan (run Y1; not committed).

- The 23,000 flip-flops kept the same names as in run M1's netlist, with
  the same 44 names that synthesis made up (such as ``_227905_``), so the
  advice does not change the names that the check could not pair.
- The netlist had 135,800 cells, against 137,205, and the floorplan stage
  sized a core of 360.18 x 180.09 um from it, against the frozen
  361.26 x 180.63 um.

So the wrapper was not taken. The 302 private names that run S1 read in
the final netlist are more than the 44 of synthesis, so the rest come
from the layout stages' repairs, and the unpaired registers need a look at
the check's ``points.txt`` of the new run.
