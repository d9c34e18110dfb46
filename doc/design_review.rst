Calabar-ORS design review
=========================

Before design work the plan of ``calabar_ors`` was reviewed by readers who
had only the requirements and the plan. They worked concrete cases through
it, recomputed its budgets and reported only faults that they could show
with a failing case. A second review of the revised plan added findings 13
to 16. Every fix below is in the plan or in the microarchitecture, and later
work that changes the architecture is reviewed the same way.

A critical finding loses or corrupts data or stops the block, a major one
misses a target of the specification, and a minor one leaves a budget or a
corner case open. Bench runs are selected with ``+test=NAME``, and the two
Murphi models (the message model and the pipeline model) run with
``make model``. The status names the bench runs and models that passed at commit 66d2c53, or at the commit that a row names, and what is still open or not yet run.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 30 18 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
     - Status
   * - 1
     - Domain D holds only tag T1, complete. A visit reads head and tail T1.
       An enqueue of T2 then writes ``link[T1]`` and moves the tail. The
       visit releases T1, which is enqueued at once to domain F with a tag
       behind it, so ``link[T1]`` is rewritten before D's fix-up reads it.
       D's list is lost and a tag of F leaves twice.
     - critical
     - The tag that was the tail at the visit read leaves only after the
       commit and after the fix-up's link read. The commit overlaps the
       descriptor read to keep the idle latency (the microarchitecture,
       section Ordering rules).
     - message model (tag reused in the cycle after its release),
       ``+test=tag_reuse`` with the tag pool kept nearly empty
     - passed: ``tag_reuse``, message model
   * - 2
     - D holds T1. The enqueue's write of ``link[T1]`` waits in a busy link
       write queue while a visit's read of ``link[T1]`` is served first and
       returns a stale next tag.
     - critical
     - Each link bank serves the reads and writes of one address in order,
       and a read that matches a queued write is answered from the newest
       one.
     - pipeline model, ``+test=one_domain`` (enqueue to a one-tag list in
       the cycle its visit starts), ``+test=traffic``
     - passed: ``one_domain``, pipeline model
   * - 3
     - 64 domains, one in each leaf word, complete in order. Each release
       costs a set and a clear of a leaf bit through the one write port of
       the leaf macro, so the rate settles near 0.5 per cycle.
     - critical
     - Sets wait as domain numbers in pending entries that the finder's
       reads see, and the pick of a pending domain cancels its set, so a
       domain picked within the hold never reaches the macro. The tag
       status unit sends up to two events a cycle (the microarchitecture,
       section Ready finder).
     - ``+test=workload``, whose release rate must reach the target of the
       interface, section Latency and rate
     - open: ``workload`` gives 849 of 1,000 at ab0ef17, and its rate windows
       439 at worst
   * - 4
     - After ``rst_n`` rises, the egress side returns port 4's credits one
       edge before the block's reset synchronizer releases. The credit port
       had no ready, so the credits were dropped and port 4 was never served
       again.
     - critical
     - ``crd_ready`` is 0 during reset and the clearing walk (the interface,
       section Resets).
     - ``+test=reset_core`` and ``+test=reset_both``, which return credits
       in the first cycle after each reset and check that none is lost
     - passed: reset runs
   * - 5
     - A port gets one credit at a time. Each visit added the quantum,
       released one packet and kept the rest, so the deficit passed the DRR
       bound after three visits and kept growing.
     - major
     - The quantum is added only when the kept deficit does not cover the
       head, and a visit starts on a port only while its credit exceeds its
       visits in flight. The deficit is then bounded (the plan, section
       Budgets).
     - ``+test=drr``, which returns credits one at a time and checks each
       domain's share and the deficit bound
     - fixed: ``drr`` passes
   * - 6
     - 32 ports carry two domains each, ``p*128`` and ``p*128+1``. Banked on
       the low domain bits, all 64 fall in state banks 0 and 1, which give
       at most 0.4 packets a cycle.
     - major
     - The state bank is ``domain[2:0] ^ domain[9:7]``.
     - ``+test=workload``
     - open: ``workload`` gives 928 of 1,000
   * - 7
     - Macro power alone is 1.37 W/mm2 and the block about 1.8 W/mm2. With
       one feed point for each bump at 50 um pitch, measured ASAP7 figures
       scale to about 3.2% drop, over the specification's limit of 3%.
     - major
     - Each bump is modelled as a set of points on the M9 straps under its
       pad, and the grid is sized for the block's full power (the plan,
       section Power grid).
     - static IR check of the sign-off run, with that source model
     - open: run S1 fed the grid at its 39 M9 pin shapes, not by bump
       points, and read 49.7% at the ready finder's leaf macro, with no
       standard cell over 1.8%
   * - 8
     - A hand-built M6 and M7 trunk with the tree builder below it leaves
       gated branches unbalanced. On ASAP7 that gave 84 ps of skew with 72
       gates, over the skew limit of the plan, section Clock tree.
     - major
     - The tree builder builds the whole tree, and its upper levels are
       steered onto M6 and M7 by layer assignment and a double-width rule. A
       trial tree measures skew at the first placement.
     - the project's skew and clock-layer scripts, on the trial tree and
       on every routed run
     - trial tree only: 76.9 ps
   * - 9
     - Tag 5 is released, then a duplicate completion sets ``done[5]``. When
       tag 5 is enqueued to an empty domain it is found done and released
       before its packet is processed.
     - minor
     - A completion may follow only an accepted enqueue, the enqueue clears
       ``done`` and ``waiting``, and a completion that finds ``done`` set is
       dropped and counted in ``DROP_COUNT``.
     - ``+test=errors``
     - passed: ``errors``
   * - 10
     - About five hold buffers at each macro input and about 3,300 on scan
       paths add some 14,000 cells to the synthesized count, and the plan
       had no room for them.
     - minor
     - The plan counts them and leaves room beside each macro pin edge
       (the plan, section Floorplan).
     - utilization after hold repair, in the run record of the first full
       pass
     - not run: no hold repair yet
   * - 11
     - The aged derate of 1.05 times 1.06 gave the typical-only macros less
       than their own 10% plus the 6% of aging.
     - minor
     - Macros take their own derate times the aging factor in the aged
       modes (the plan, section Clocks, resets and modes).
     - the derates that the sign-off run reads in ``func_aged`` and
       ``shift_aged``
     - in the constraints; full sign-off not run
   * - 12
     - With eight ready domains and visits of ten cycles, all eight are
       masked and only 0.8 visits start a cycle.
     - minor
     - The plan states one visit a cycle only while enough ready domains
       are outside visits (the plan, section Budgets), and the rate target
       is set for 64 domains.
     - ``+test=workload``
     - open: ``workload`` gives 928 of 1,000
   * - 13
     - A domain holds only tag A, complete, of 9,000 bytes, with a quantum
       of 1,500 and a kept deficit of 0. The commit issued with A's
       descriptor read writes an empty list. The length then turns out not
       to be covered, so A is not released and has left the list.
     - critical
     - The commit reads early and parks. Its write waits for the context's
       decision, which follows the descriptor and the credit check (the
       microarchitecture, section Ordering rules).
     - pipeline model, ``+test=one_domain`` (one long tag under a small
       quantum), ``+test=drr``
     - passed: ``one_domain``, both models
   * - 14
     - A domain's leaf bit is 1 when a second set arrives for it during its
       visit. The visit then ends on an empty list, and its clear cancels
       against the repeated set in the pending slot, so the macro keeps the
       bit and an empty domain stays marked ready.
     - major
     - A domain in a visit never gets a set. The end of its visit gives an
       unmask or a clear, so every set is a real change from 0 to 1 (the
       microarchitecture, section Tag status).
     - pipeline model, ``+test=out_of_order``
     - passed: ``out_of_order``, pipeline model
   * - 15
     - After an egress pause many domains are ready at once. When credit
       returns, sets and clears are written to the leaf macro one at a
       time, and its write port holds the block at half rate.
     - major
     - A pending set is cancelled by the pick of its domain, so after a
       pause only the domains that wait longer than the hold cost a set and
       a clear on the write port, and the others cost nothing.
     - ``+test=workload`` with a credit pause before its measured window
     - open: ``workload`` gives 849 of 1,000 at ab0ef17, and its rate windows
       439 at worst
   * - 16
     - A core reset alone loses the programmed quanta, and nothing sends
       them again, so the core schedules with quanta that were never
       programmed.
     - critical
     - After every core reset and every APB reset the whole quantum table is
       sent again, and no visit starts until it has arrived. ``QUANTUM`` has
       a nonzero reset value and refuses a write of 0 or above its range
       with ``apb_pslverr`` (the interface, section Registers).
     - ``+test=reset_core``, ``+test=reset_apb``, ``+test=reset_both``,
       ``+test=reset_crossing``, ``+test=apb``
     - passed: reset runs, ``apb``
