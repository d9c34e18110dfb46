Clock tree stage
================

Run T1 built the clock tree of ``flow/scripts/cts.tcl`` on the placed
database of run C1's flow (211,610 cells, RTL between commits 66d2c53 and
645cc70), then repaired setup and hold on it. The tree is the trial tree of
the record *Placement and trial clock tree* with two changes: the trunk rule is assigned after
timing repair, and the tree is built and repaired in two sessions.

Trial tree measured without its rule
------------------------------------

The trial tree of run P4 seemed to miss skew (85.0 ps) and clock slew
(66.2 ps at ``clkbuf_leaf_1210_clk_regs/A``). Those figures were estimated
before the trunk nets got their double-width rule, so the trunk was timed
at single width. Estimated with the rule in place, the same tree meets both
limits:

.. list-table::
   :header-rows: 1

   * - Estimate of the same tree
     - ``clk`` insertion (ps)
     - ``clk`` skew (ps)
     - Worst clock slew (ps)
   * - trunk at single width (run P4)
     - 250.2 to 335.2
     - 85.0
     - 66.2
   * - trunk with ``clock_trunk`` (double width and spacing)
     - 239.3 to 317.0
     - 77.6
     - 56.3

The latest sinks (``g_desc_bank[*].u_desc_bank.response``,
``u_release_engine.deficit_q[0]``) hang on six leaf buffers south of the
release engine. Their feed net (``net46058``) is a piece of a trunk net
that ``repair_clock_nets`` split at 70 um, so they see one repeater more
than the rest of the tree.

Settings tried
--------------

Each setting was tried on this placement with the SS views alone, measured
as in run P4, at single width. None did better than the trial settings, so
they stay.

.. list-table::
   :header-rows: 1

   * - Setting
     - Skew (ps)
     - Worst clock slew (ps)
   * - trial settings
     - 85.0
     - 66.2
   * - cluster diameter 30 um, cluster size 16
     - 87.7
     - 58.5
   * - cluster diameter 40 um, buffers every 60 um, repeaters at 60 um
     - 97.6
     - 75.9
   * - macro buffer beside its leaf buffer instead of halfway
     - 85.0
     - 88.8, at a state bank's ``clk`` pin
   * - tree builder's own net repair, repeaters at 70 um
     - 85.0
     - 66.2
   * - tree builder's own net repair, repeaters at 150 um
     - 68.5
     - 110.0, on a level-7 net spanning 90 um
   * - port buffers inserted before the tree
     - stopped
     - the builder buffered the port nets with 395 buffers

Two sessions
------------

With SS and FF loaded together the tree builder stops::

   [ERROR CTS-0118] No phyiscal master cell found for dummy cell INVx5_ASAP7_75t_L.

The stage therefore builds the tree with the SS views alone and saves
``5_1_tree.odb``. A second session (``FLOW_CTS_REPAIR=1``) reads SS and FF,
reads the constraints again with propagated clocks, repairs setup in
``func``, then hold in ``func_aged`` and ``shift_aged``, and assigns the
trunk rule.

Before setup repair the session builds a tree for ``scan_en``. It is held
at 0 in ``func``, so placement repair had left it one net of 26,006 pins
(``scan_en_buffered227``), and the global route of run R1 stalled on it.
``repair_design`` in ``shift`` had not finished that net after 21 minutes,
so the stage splits it by hand: one ``BUFx4`` for the loads in each 8 um
square (811 buffers) and one ``BUFx8`` for those in each 48 um square (36),
which leaves 37 pins on the top net. ``repair_design`` in ``shift`` then
took two minutes::

   [INFO RSZ-0034] Found 1318 slew violations.
   [INFO RSZ-0035] Found 674 fanout violations.
   [INFO RSZ-0038] Inserted 4165 buffers in 1379 nets.

Most fanout violations are the 8 um squares, which hold about 32 loads on
average against the limit of 16. The slew violations in ``shift`` were not
examined one by one. After the repair one port still fails in ``shift``:
``apb_prdata[30]``, 799 ps against 100 ps.

Setup repair works on the worst endpoint and stops after 50 moves. A first
try on the same tree with the default effort made 40 moves in six minutes
for 111 ps, with 14,613 endpoints failing, so a full repair was not run.

Results
-------

Timing is on placement parasitics, setup at SS and hold at FF.

.. list-table::
   :header-rows: 1

   * - Figure
     - Built tree
     - After repair
     - Limit
   * - ``func`` WNS, TNS
     - -813.1 ps, -3,150 ns
     - -627.0 ps, -2,936 ns
     - -56 ps
   * - ``func_aged`` WNS, TNS
     - not measured
     - -726.3 ps, -4,154 ns
     - -56 ps
   * - ``func_aged`` hold at FF
     - 4,100 endpoints
     - +0.6 ps, none failing
     - 0
   * - ``func`` hold at FF
     - 2,621 endpoints, about -74 ps
     - +5.5 ps, none failing
     - 0
   * - ``shift_aged`` hold at FF, after ``func_aged``
     - none failing
     - +5.0 ps
     - 0
   * - ``clk`` insertion, skew
     - 250.2 to 335.2 ps, 85.0 ps
     - 239.3 to 317.0 ps, 77.6 ps
     - 350 ps, 80 ps
   * - ``pclk`` insertion, skew
     - 235.6 to 239.5 ps, 4.0 ps
     - 226.3 to 229.0 ps, 2.8 ps
     -
   * - worst clock slew
     - 66.2 ps
     - 56.3 ps at ``clkbuf_macro_11/Y``
     - 60 ps
   * - standard cells, area
     - 211,610 placed
     - 228,548, 29,676 um2 (5,979 hold buffers)
     -
   * - SLVT share
     - 11.6% placed
     - 14.0%
     - 28%

The built-tree column is estimated without the trunk rule, the repaired one
with it. Hold was repaired in the aged modes, which cover the unaged ones,
before the rule, and the final margin of 0.6 ps in ``func_aged`` (against
the 5 ps asked) comes from the faster clock that the rule gives. A run that
repaired hold in ``func`` and ``shift`` only (3,651 buffers) left
``func_aged`` at -7.4 ps on 201 endpoints.

Weaknesses
----------

- With two corners loaded, 28 arcs of the RVT FF library's XOR, XNOR and
  half adder cells do not match the SS cells (``STA-1111``), so hold repair
  at FF may time those arcs wrongly. Sign-off times one corner a session.
- The ``scan_en`` tree is built and placed by the clock tree stage, after
  placement, and the squares are a fixed size, not sized to the flops'
  density.
- Setup repair saw the clock without the trunk rule.

Tree on the placement of run R5
-------------------------------

The first session of the tree stage (tree, port buffers and macro clocks,
before repair) was run on the placement of run R5, which has the setup
repair, on 4 threads. Figures at SS on placement parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - R3 placement (run F1)
     - R5 placement
   * - ``clk`` insertion
     - 244.4 to 335.5 ps
     - 259.6 to 323.8 ps
   * - ``clk`` skew
     - 91.1 ps
     - 64.2 ps
   * - ``pclk`` skew
     - 4.6 ps
     - 4.8 ps
   * - worst clock slew
     - 66.9 ps
     - 55.9 ps

A second build with ``-balance_levels`` gave the same tree to the tenth of
a picosecond, so the option was not taken. Both trees were built with the same
settings, so the lower skew on R5 comes with its placement. The repair session
was not run on this tree.

Tree and global route of the frozen RTL (run T2)
------------------------------------------------

Run T2 took the placement of run R8 (commit 6e3c76e) through ``make -f
flow/flow.mk cts`` and the global route stage, on 6 threads. The route
stage was started by hand on the tree's database, because the placement
stage had changed since R8 only by a ``global_connect``. Figures at SS on
placement parasitics, and on global route parasitics for the last rows:

.. list-table::
   :header-rows: 1

   * - Figure
     - T2
   * - ``clk`` sinks, insertion, skew
     - 22,057; 229.0 to 289.0 ps; 60.0 ps
   * - ``pclk`` insertion, skew
     - 224.4 to 226.8 ps; 2.4 ps
   * - worst clock slew
     - 74.9 ps at the clock pin of state bank 1's macro (limit 60)
   * - hold buffers at the tree, at global route
     - 5,413; 265
   * - cells, SLVT share after the tree
     - 183,143; 12.5%
   * - after the tree repair
     - ``func`` WNS +5.0 ps; ``func_aged`` WNS -62.4 ps; hold +6.0 ps in
       ``func`` and +1.9 ps in ``func_aged``
   * - global route
     - no overflow
   * - clock wires, global route
     - trunk 19,905 um, 92.0% on M6 and M7 (M2 1,598); leaves 43,372 um
   * - after the hold repair at global route
     - ``func`` WNS -43.3 ps, TNS -6.1 ns; hold +5.0 ps in ``func_aged``
       and ``shift_aged``, +6.0 ps in ``func``

Skew and insertion meet their limits. The slew miss is on the wire from a
macro's own clock buffer, which stands halfway between the leaf buffer and
the macro's pin, to the pin. The tree repair still repairs setup in
``func`` only, so ``func_aged`` is left 62.4 ps short. Detailed routing was
not started.

Larger leaf clusters, probed at the tree
----------------------------------------

In run M3's routed database the trunk (every clock net that drives no
register or macro) has 842 nets and 3,566 input pins, and 2,309 of its
19,726 um lie below M6, 0.65 um for each input pin. The wire below M6 is
the access at those pins, so the share on M6 and M7 rises only with fewer
trunk pins for each um of trunk. The tree session of ``flow/scripts/cts.tcl``
was run again on run M3's placement, in scratch copies, with larger leaf
clusters. The routed share is estimated from the counts: 0.65 um below M6
for each trunk input pin, and the trunk's routed length scaled from its
half-perimeter by run M3's ratio of 1.236.

.. list-table::
   :header-rows: 1

   * - Tree
     - Trunk nets
     - Trunk input pins
     - Leaf nets
     - Trunk half-perimeter (um)
     - Estimated share on M6 and M7
   * - run M3 (default clusters), routed
     - 842
     - 3,566
     - 2,628
     - 15,964
     - 88.3% (routed)
   * - clusters of 30, 60 um across
     - 773
     - 2,193
     - 1,390
     - 13,811
     - 91.7%
   * - clusters of 40, 80 um across
     - 706
     - 1,984
     - 1,252
     - 12,350
     - 91.5%

Neither setting reaches 95% in the estimate, because the trunk's length
falls with its pin count. The 256 gated clock nets, of 11 to 34 registers
each, keep at least one leaf net of their own whatever the cluster size.
The settings were not taken into the flow, and neither tree was timed,
routed or checked for clock slew.

Trunk buffers pulled towards their loads (run K1)
-------------------------------------------------

Run M4's routed tree misses the project's clock slew limit of 60 ps at SS
and FF (61.1 ps at SS on 5 pins) at the inputs of leaf buffers
``clkbuf_leaf_895_clk_regs`` and ``clkbuf_leaf_898_clk_regs``. Both hang
on ``clknet_7_118__leaf_clk_regs``, whose driver, the level-7 buffer
``clkbuf_7_118__f_clk_regs`` (``BUFx16f``), stands at (269.8, 131.2) um
with the tree builder's dummy load ``clkload88`` beside it, while its 18
leaf buffers lie between x = 310 and 324 um, about 45 um away. The slew
is a wire of 40 um and more on the net with the most loads of the branch,
and no larger buffer exists.

Branch ``tree-trunk-pull`` (commit f6d9ee4) adds a step to the tree
session, after the leaf buffers are pulled onto their registers: every
trunk buffer whose loads' centre lies more than 20 um away (Manhattan) is
moved along the line to that centre until it is 20 um away, with its dummy
loads. The nets are taken from the leaves upwards, so that each parent
sees where its children went, and the long wire moves to the input net,
which has two to four loads. Run K1 ran the tree session of that branch on
run M4's placement (4 threads) and measured both trees the same way, at
SS and FF on placement estimates, before timing repair:

.. list-table::
   :header-rows: 1

   * - Tree
     - ``clk`` insertion (ps)
     - ``clk`` skew (ps)
     - Worst clock slew (ps)
     - Clock pins over 50, 55 and 60 ps
   * - run M4's tree session
     - 240.0 to 312.5
     - 72.5
     - 61.7 at ``clkbuf_leaf_898_clk_regs/A``
     - 77, 59, 12
   * - run K1, 38 trunk buffers pulled
     - 240.2 to 310.9
     - 70.7
     - 58.2 at ``clkbuf_macro_12/A``
     - 27, 20, 0

The estimate at the tree stage read 61.7 ps where run M4's routed tree
read 61.1 ps, so it predicts the routed slew to within a picosecond here.

Run K1 then ran the tree's repair session and the global route stage of
the same branch (6 threads each, as in run M4):

.. list-table::
   :header-rows: 1

   * - Stage
     - Run M4
     - Run K1
   * - tree repair
     - 180,741 cells; ``func`` +38.5 ps, ``func_aged`` -1.7 ps (TNS
       -4.7 ps); hold +4.6 ps
     - 180,509 cells, 4,553 hold buffers; ``func`` +39.7 ps,
       ``func_aged`` -1.6 ps (TNS -2.3 ps); hold +4.6 ps; clock slew
       58.2 ps
   * - global route, before repair
     - no overflow; ``func`` +3.1 ps; hold -5.6 ps at 10 endpoints in
       ``func_aged``
     - no overflow; ``func`` +16.7 ps; hold +0.1 ps
   * - global route, after repair
     - ``func_aged`` -19.8 ps (TNS -168.4 ps), ``func`` +45.4 ps, hold
       -5.6 ps at 10 endpoints
     - ``func_aged`` -30.5 ps (TNS -79.4 ps), ``func`` +37.6 ps, hold
       met (+0.1 ps)
   * - trunk at global route
     - 20,210 um, 92.3% on M6 and M7
     - 19,889 um, 92.2% on M6 and M7

At global route the pulled tree has half the total negative slack of run
M4's and no hold miss, but a worst ``func_aged`` path 10.7 ps further out,
which the ECO stage after the detailed route is there to recover. The
trunk's share on M6 and M7 does not change. The step is not in the flow
of run M4, and release 1.0 is built without it, because taking it in
reruns every stage from the tree (about 4 hours) and the sign-off run
after it. Run K1 was not routed in detail.
