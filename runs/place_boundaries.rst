Placement of the rewritten units (runs R2 to R4)
================================================

Run R2 is the flow through detailed placement on commit 27d306b, which has
the rebuilt ready finder and state banks and the engine's registered peek.
Run R3 is the same on commit d83515b, which adds the rebuilt tag status,
completion and enqueue units. Run R4, on commit 43cbeca, adds crossbars
whose sources hand their requests to registered buffers and an engine that
sends every request from a register and registers the banks' answers. All
were run with ``make -f flow/flow.mk
place FLOW_DIR=build/flow_rN FLOW_CORES=6`` while other jobs shared the
machine.

.. list-table::
   :header-rows: 1

   * - Figure
     - C1 (66d2c53)
     - R2 (27d306b)
     - R3 (d83515b)
     - R4 (43cbeca)
   * - cells at synthesis
     - 176,674
     - 142,332
     - 126,500
     - 140,383
   * - core
     - 382.86 x 191.43 um
     - 359.64 x 179.82 um
     - 353.70 x 176.85 um
     - 362.34 x 181.17 um
   * - placed cells, registers
     - 211,610, 26,005
     - 174,029, 20,759
     - 156,061, 20,947
     - 170,650, 23,167
   * - SLVT share
     - 11.6%
     - 10.6%
     - 10.4%
     - 10.7%
   * - ``func`` WNS, TNS
     - -793 ps, -2,673 ns
     - -744 ps, -1,714 ns
     - -838 ps, -1,433 ns
     - -691 ps, -232 ns
   * - ``func_aged`` WNS, TNS
     - -899 ps, -3,719 ns
     - -849 ps, -2,311 ns
     - -948 ps, -1,787 ns
     - -790 ps, -358 ns

The cell count fell by 50,000, below the size limit of 150,000 at
synthesis, and the total negative slack nearly halved, but the worst slack
did not move. The paths that fail now are
nearly all paths between units. They were grouped by the unit of their start
and end point (``report`` lines below, worst slack in ps and path count
among paths worse than -100 ps):

.. code-block:: text

   u_ready_finder   -> g_state_bank[*]    -743.8  fifo_q -> queue
   g_state_bank[*]  -> u_release_engine   -724.8  response -> state_out_q
   u_completion     -> u_tag_status       -610.9  ts_complete_tag -> ready_event
   u_ready_finder   -> u_enqueue          -586.7  fifo_q -> buffer
   u_completion     -> u_release_engine   -520.1  ts_complete_tag -> desc_pending_q
   g_state_bank[*]  -> u_tag_status       -508.7  head_change -> pending_valid_q
   u_release_engine -> u_tag_status       -460.7  desc_out_q -> head_change_ready
   u_release_engine -> u_release_engine   -446.3  at_tail_q -> commit_decision
   u_release_engine -> u_completion       -369.0  desc_out_q -> buffer
   u_completion     -> g_desc_bank[*]     -230.3  ts_complete_tag -> oldest

The worst path shows the pattern. ``visit_start`` leaves the finder from a
flip-flop, crosses the block (about 450 ps of wire buffers), passes through
the engine's bank hash and request logic and the state crossbar's
arbitration, and crosses the block again (about 550 ps) into the bank's
queue. Two such crossings never fit in 1.111 ns. The descriptor crossbar
does the same between the completion unit and the engine: each side's
ready depends on the other side's valid, so readies chain from unit to unit.

Run R3 gives the same picture with the tag status paths shorter. Its
worst classes:

.. code-block:: text

   u_release_engine -> u_enqueue          -837.9  state_out_bank_q -> buffer
   g_state_bank[*]  -> u_release_engine   -815.1  response -> ts_peek_tag
   u_release_engine -> u_tag_status       -674.7  desc_out_q -> head_change_ready
   u_release_engine -> g_state_bank[*]    -662.3  state_out_bank_q -> queue
   u_release_engine -> u_release_engine   -433.1  at_tail_q -> commit_decision
   u_tag_status     -> u_tag_status       -407.4  lane_low_q -> queue_q
   g_desc_bank[*]   -> u_release_engine   -353.5  response -> remainder_r
   u_ready_finder   -> u_credit           -303.1  stage1_word_q -> port_open

The engine's requests now leave from registers, but the state crossbar
still arbitrates them against the enqueue unit's request, and its ready
reaches the enqueue unit's buffer in the same cycle. The pick path from the
finder into the credit unit is the one the architecture keeps in a single
cycle.

For the next runs, every stream between units must start and end at
flip-flops with only a few gates on either side: each crossbar source gets
a registered ready, and answers from the banks meet little logic before a
register. The idle
latency (18 cycles against 20) leaves two cycles for these registers.

Run R4 applies that fix. The total negative slack falls from 1,433 ns to
232 ns and the crossings between units no longer lead the list. What is
left lies mostly inside units:

.. code-block:: text

   u_tag_status     -> u_tag_status       -691.0  history_tag_q -> ready_event_valid
   u_ready_finder   -> u_credit           -527.9  stage1_word_q -> reserve_q
   u_release_engine -> u_release_engine   -360.0  desc_in_q -> commit_decision_valid
   u_state_xbar     -> u_state_xbar       -285.9  out_valid -> tail_data
   u_ready_finder   -> u_ready_finder     -282.9  stage1_word_q -> leaf raddr_in
   u_desc_xbar      -> u_desc_xbar        -197.8  out_data -> tail_data
   u_ready_finder   -> u_release_engine   -175.2  fifo_q -> quantum_r
   g_state_bank[*]  -> g_state_bank[*]    -171.7  link_sure -> spare

The tag status path runs from the completion history through the lane
checks into the event valid. The pick path into the credit unit stays in
one cycle by the architecture, so the credit unit must take the pick later
in its cycle. The crossbar buffers' own paths are long because their
entries are placed near their far ends. The idle latency is now 20 cycles,
at its limit, and the workload rate 848.

Commit 43cbeca was reverted before landing. Its RTL draws new mutants, and
the CI run from a clean clone caught only 25 of 30 and 13 of 20 in control
logic, below the bars of 26 and 14. Among the survivors are the release
grant's ``tail_open`` condition and the tail register of the crossbar
buffer, which need traffic that fills a buffer while its bank is busy. The
change returns with those tests.

Not measured in these runs: the clock tree, hold, routing and the early
sign-off. The analysis used a script of OpenSTA commands that grouped the
failing endpoints; it is not part of the flow.

Setup repair after placement (run R5)
-------------------------------------

Until run R4 the placement stage ran ``repair_design`` only, and setup was
first repaired after the clock tree, on the worst endpoint and for 50 moves.
The failing paths of R4 spend 300 to 500 ps in fanout trees of ``BUFx2``
to ``BUFx4`` cells and in wire repeaters, which sizing and Vt swaps can
shorten. A trial on R4's placed database (``repair_timing -setup`` on three
threads) gave:

.. list-table::
   :header-rows: 1

   * - Step
     - WNS (ps)
     - TNS (ns)
     - Time
   * - placed, R4
     - -691
     - -232
     -
   * - worst endpoint only (``-repair_tns 0``), legalized
     - -326
     - -56
     - 3 minutes
   * - then every failing endpoint (``-repair_tns 100``), legalized
     - -185
     - -1.1
     - 12 minutes

The placement stage now runs both steps before it legalizes. Run R5 is that
stage on the netlist of run R3 (``make -f flow/flow.mk place
FLOW_DIR=build/flow_r5``, 8 threads, 30 minutes for placement on a shared
machine):

.. list-table::
   :header-rows: 1

   * - Figure
     - R3
     - R5
   * - WNS, ``func`` at SS
     - -838 ps
     - -329 ps
   * - TNS, ``func`` at SS
     - -1,433 ns
     - -372 ns
   * - WNS, ``func_aged`` at SS
     - -948 ps
     - -406 ps
   * - placed cells
     - 156,061
     - 156,107
   * - SLVT share
     - 10.4%
     - 12.9%

Most moves were Vt swaps (4,311) and upsizing (1,262); 886 buffers were
removed and 922 added. The worst endpoint of R5 is the engine's
``ts_peek_tag`` register. The repair does not
replace the RTL work: the paths it cannot shorten still need the
registered boundaries.

Registered boundaries with setup repair (runs R6 and R7)
--------------------------------------------------------

Run R6 is the placement stage with setup repair on the registered crossbar
buffers and engine of commit 6e3c76e, before its last change to the tag
status. Run R7 is commit 6e3c76e itself, which also registers the decoded
selects of the tag status's newest lookup, so that the read of its
``waiting`` bit starts from one-hot lines. Both were made with ``make -f
flow/flow.mk place`` on 8 (R6) and 6 (R7) threads beside other jobs.

.. list-table::
   :header-rows: 1

   * - Figure
     - R6
     - R7
   * - cells at synthesis
     - 135,900
     - 137,205
   * - core
     - 360.18 x 180.09 um
     - 361.26 x 180.63 um
   * - placed cells, registers
     - 165,861, 23,232
     - 167,992, 23,272
   * - SLVT share
     - 9.4%
     - 10.0%
   * - WNS, TNS, ``func`` at SS
     - -121.4 ps, -0.6 ns
     - -4.1 ps, -0.04 ns
   * - WNS, TNS, ``func_aged`` at SS
     - -179.8 ps, -23.9 ns
     - -64.8 ps, -23.1 ns

The worst path of R6 ran from the newest lookup's tag through the decode,
the 2,048-bit read of ``waiting`` and the completion match into the event
count. With the decode registered, ``func`` fails at four endpoints by at
most 4.1 ps, in the descriptor banks' queues and a state bank's write word.
In ``func_aged`` the same paths fail by up to 64.8 ps, and the worst
endpoints spread over the descriptor and state banks, the tag status, the
engine's deficits and the credit counters (-65 to -43 ps). Setup repair had
read the ``func`` constraints only.

Setup repair in the aged view (run R8)
--------------------------------------

Run R8 is the netlist of run R7 placed by the stage of commit 521dbe0,
which repairs setup with the ``func_aged`` constraints read, since the aged
view slows every cell by a further 6% and so covers ``func``. The
synthesis, floorplan and grid of R7 were reused (their inputs are
unchanged), and placement ran on 6 threads in 18 minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - R7
     - R8
   * - WNS, TNS, ``func`` at SS
     - -4.1 ps, -0.04 ns
     - +49.8 ps, 0
   * - WNS, TNS, ``func_aged`` at SS
     - -64.8 ps, -23.1 ns
     - -6.3 ps, -0.12 ns
   * - placed cells
     - 167,992
     - 167,985
   * - SLVT share
     - 10.0%
     - 10.2%

The repair left ``func_aged`` at +0.1 ps, and legalization took it to
-6.3 ps at a few endpoints in the tag status's event queue, the engine's
peek, a state crossbar buffer and a credit counter. Both modes are within
the 56 ps (5% of the period) that placed timing may miss by.
