First full pass
===============

Run D1 took the global route of run T2 (the frozen netlist of 6e3c76e,
placed by run R8) through detailed routing and finishing to the GDS. The
sign-off command and the project's checks then ran on its final database
(sign-off run S1). The design is not signed off. This record gives what
each step found, so that every remaining miss is known.

Inputs
------

The global route database came from run T2, whose placement stage predates
commit b4bed78. That commit only adds a ``global_connect`` after setup
repair, and the tree stage connects the same supply pins, so the database
is the one that the current stages would give up to the key of the place
stage. Detailed routing ran the stage script of commit 878c736 on 12
threads with jemalloc, through ``make -f flow/flow.mk finish
FLOW_ROUTE_ITERATIONS=2`` with the earlier keys held (``make -o``).
Finishing, the views and the GDS are the stage of that commit.

Detailed routing
----------------

A first attempt with the stage's 64 passes was stopped in its second pass.
Its first pass had taken 45 minutes, so a converged route would not have
ended in the time the session had left. The stage was started again with
``FLOW_ROUTE_ITERATIONS=2``, which the router takes as its last pass, so
it ran passes 0, 1 and 2 and saved a database with its markers.

.. list-table::
   :header-rows: 1

   * - Step
     - Time on 12 threads
     - Violations after it
   * - pin access
     - 4 min 17 s
     - n/a
   * - pass 0
     - 44 min 54 s
     - 107,364
   * - pass 1
     - 59 min 35 s
     - 49,951
   * - pass 2
     - 50 min 54 s
     - 48,121

The router's memory rises and falls between batches of each pass. It
peaked at 46 GB of the machine's 47, with 2 GB in a swap file. The router's
own figure, which counts address space that jemalloc has released, peaked
at 47.8 GB. The routed wire is 1,327,213 um, with 2,120,540 vias.

The markers of the last pass, by type and layer::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    347      0    184      0     27      0     51      0
   EOL                  0    949      0    353      0    302      0     44      0      7      0      0
   Metal Spacing      888    445      0   1213      0    779      0    487      0    840      0     74
   Rect Only            0   1982      0   1179      0   7118      0  18421      0   1554      0    206
   Short                0    874     29   1365      7    321      2     31      0     33      0      1
   eolKeepOut           0   4394      0   1179      0   1484      0    198      0     36      0      1

``Rect Only`` makes up 30,460 of the 48,121 markers, 25,539 of them on M4
and M5. The marker file lists 5,881 of the M5 ones, and 5,788 of those name
a clock net of the form ``clknet_7_40__leaf_clk_regs``. The tree stage
gives its double-width rule to every clock net that drives no register or
macro clock pin. That takes in 212 nets that the tree builder named as
leaf nets, which drive clock gates, buffers and inverters only (49 drive
only clock gates, 47 only ``BUFx8``). The router puts those nets on M2 to
M5, and their wide wires and vias there break the rectangle rule. The fix
for the next route is to give the rule only to the nets that route on M6
and M7. The rest of the markers, mostly end-of-line keep-outs and shorts on
M2 and M3, lie where the cells are densest. In 10 um bins outside the
macros, most of the placed area is 60 to 70% full of cells, and the
fullest bins, 80 to 91%, lie south of the middle, between the stream pins
and the state banks.

Finishing
---------

The finishing stage filled the rows, extracted the routed wires with the
kit's rules and wrote the views. Its figures, from ``build/flow/6_final.log``,
with routed parasitics at SS for setup and FF for hold:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - standard cells
     - 183,408, 23,272 of them registers, 24,565 um2
     -
   * - design area
     - 40,159 um2, 62% of the core
     -
   * - SLVT share
     - 12.5%
     - 28%
   * - ``clk`` tree
     - 22,057 sinks, insertion 239.0 to 290.5 ps, skew 51.6 ps
     - 350 ps, 80 ps
   * - ``pclk`` tree
     - 943 sinks, insertion 210.0 to 215.0 ps, skew 5.0 ps
     - 350 ps, 80 ps
   * - worst clock slew
     - 76.7 ps at the clock pin of state bank 1's macro
     - 60 ps
   * - ``func`` setup
     - WNS -64.3 ps, TNS -12,854 ps
     - 0
   * - ``func_aged`` setup
     - WNS -135.6 ps, TNS -78,612 ps
     - 0
   * - hold, ``func`` and ``shift``
     - WNS -5.0 ps, 9 endpoints
     - 0
   * - hold, ``func_aged``
     - WNS -10.7 ps, 44 endpoints
     - 0
   * - clock wire above the leaves
     - 19,172 um, 88.1% on M6 and M7 (M2 475, M3 725, M4 581, M5 501,
       M6 9,003, M7 7,887)
     - 95%
   * - GDS
     - 313 MB, the four macro masters empty
     -

Setup in ``func`` is 21 ps worse than at global route (-43.3 ps in run
T2), and ``func_aged`` was -62.4 ps after the tree, whose repair still
works in ``func`` only. The trunk's share of M6 and M7 fell from 92.0% at
global route to 88.1%, because the router took parts of the trunk down to
M2 to M5.

Sign-off run S1
---------------

``signoff run signoff/calabar_ors.toml -j 8 --record`` ran on the final
database, GDS and synthesized netlist of run D1, with the crossing and
constant-output entries of commit 758c5cb. The macro power estimates for
the IR analysis were added to the configuration after S1 had started, so
``ir`` was run again on its own with them. ``make checks`` ran beside it.
The ``drc`` and ``lvs`` checks and the layout checks were also started as
runs of their own (``--only``, each with its own ``--out``) on the same
files, so that their results came in while the timing of S1 ran.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, bench, coverage, mutants, gatesim
     - pass; bench 16 of 16 items, coverage 99.6% of lines and 99.1% of
       branches, gatesim 24 of 24 items (the 12 bench runs on the
       synthesized and the final netlist, each from three random starts
       and from all ones)
   * - size, structure, crossings, equiv, placement, grid
     - pass
   * - rtl
     - fail: 649 registers of the RTL have no partner in the netlist, and
       302 of its flip-flops have names that synthesis made up (such as
       ``_230892_``), so 6,396 of 22,823 next states and 12 outputs are
       not matched
   * - lvs
     - fail: 964 shorts, one of them VDD to VSS at a V8 via at
       (280.652, 160.224) um that the database does not have
   * - routing
     - fail (``--only`` run): 4 of 48 items pass; its counts by rule and
       layer equal the router's markers, such as 4,394 end-of-line
       keep-outs on M2 and 347 cut spacing markers on V3
   * - macros
     - pass
   * - drc
     - fail (``--only`` run), 3 of 22 items pass, on the 141 windows of 703
       that the deck draws: M5 may not bend (3,945), M4 may not bend
       (1,661), M4 and M5 widths that are even multiples of the minimum
       (1,519 and 820), M6 bends (314), and spacing on M3 to M6 (28 to 214
       each); 96,705 more markers lie in rules that stock blocks break too
   * - ir
     - fail (``--only`` run with the specification's macro power
       estimates, 0.184 W in all): 49.7% on VDD at the supply node of the
       ready finder's leaf macro and 9.6% on VSS at link bank 2's; 6 macro
       nodes on VDD and 10 on VSS are over 3%, and no standard cell drops
       more than 1.2% on VDD or 1.8% on VSS. Without the estimates the
       drop was 38.2% and 6.4%. The grid is fed at its 39 and 40 M9 pin
       shapes, not at bump points. The register-file macros' supply bars
       reach M9 through few vias (``add_pdn_connect -max_columns 2``), the
       first place to look.
   * - power
     - pass; 0.121 W on VDD from the workload's activity, 0.184 W with
       the macro power estimates
   * - slack
     - fail, 8 of 72 items: setup -64.3 ps in ``func`` (496 endpoints)
       and -135.6 ps in ``func_aged`` (1,471 endpoints) at SS; hold -5.0
       ps in ``func`` and ``shift`` and -11.0 ps in the aged modes at FF
       (38 endpoints), on scan inputs of the release engine's head
       registers
   * - parasitics, corners
     - pass
   * - electrical
     - fail, 12 of 25 items: 18,422 pins over the 100 ps transition limit
       at SS, 367 at TT and 167 at FF, in every mode, worst 952 ps at the
       ``apb_prdata[12]`` port and about 690 ps at the scan enable's branch
       inputs
   * - antenna
     - not applicable: the kit has no antenna rules

S1 had not ended when this record was written, 100 minutes after it
started. By then 24 checks had given a verdict (those above, and lock,
size, placement, macros, parasitics and corners, which pass, with
``frozen`` and ``rebuilt`` not applicable). Its own ``routing``, ``ir``,
``clocks``, ``sdc``, ``constrained``, ``exceptions``, ``goals`` and
``record`` had not, so S1 has no verdict line and ``runs/signoff.csv`` was
not written. The ``routing`` and ``ir`` rows above come from the runs of
their own on the same files. ``sdc``, ``constrained`` and ``exceptions``
passed in CI's early sign-off on the placed database, and ``clocks`` (port
skew and clock edges) has no result on this layout.

The width and bend markers confirm the cause found in the router's
markers. The trunk rule doubles the wire width, and on M4 and M5 the kit
forbids widths that are even multiples of the minimum, so the trunk rule
is only legal on layers without that rule. The next tree stage must give
the rule an odd multiple of the width, or keep its nets on M6 and M7.

The worst ``func_aged`` path starts at ``_230892_``, one of the flip-flops
without a name, and ends in the port buffer of the state crossbar's port 2.

The project's checks (``make checks``) on the same database:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock slew
     - fail in all 12 corner and mode runs: 76.7 ps at state bank 1's
       macro clock pin at SS (9 of 32,030 pins over 60 ps), 72.6 ps at FF
       on the release engine's ``deficit_plus_r`` registers of context 15
   * - clock wires
     - fail: 88.7% of 19,033 um above the leaf level on M6 and M7
   * - skew and insertion
     - pass: ``clk`` 65.7 ps and 304.7 ps, ``pclk`` 5.0 ps and 215.0 ps,
       ``func`` at SS
   * - cells
     - pass: SLVT 13.1% of 175,287 cells, utilization 61.2%
   * - scan
     - pass: chains of 3,151 flops (7) and 943 (1), 23,000 in all, each
       shifting its length with the inversion of its flops
   * - X check
     - pass: no control output is unknown in 600 ``clk`` and 67 ``pclk``
       cycles after reset
