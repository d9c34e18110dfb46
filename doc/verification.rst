Calabar-ORS verification
========================

The testbench ``ors_tb`` drives ``calabar_ors`` through its ports alone and
checks every release against a transaction-level reference model, the class
``ors_ref_model`` in package ``ors_ref_pkg``. Both were written from the
interface document and the plan, not from the RTL, so that a misreading in
the RTL is not repeated in its checks. The bench has twelve runs, each chosen
with a plusarg. A run prints a line for each of its phases and ends with
``BENCH PASS``, or stops at the first error with ``BENCH FAIL`` and the cycle
and cause.

A second testbench, ``ors_case_tb``, uses the same model and port checks.
Five of its runs build the traffic of the counterexamples of the protocol
models, and eight more aim at the release engine and the tag status, which
carry the release rate (sections Protocol case runs and Release-rate case
runs). The RTL carries assertions of the rules that close the protocol
cases, and of the lookup window of the tag status, which read only the
streams between units (section Rule checks).

Running the testbench
---------------------

``make bench`` runs the twelve runs through the sign-off command, together
with its lock and design checks. To run one of them by hand, build the bench
with Verilator from the project's root:

.. code-block:: sh

   verilator --binary --timing -Wno-fatal --top-module ors_tb -Irtl -Itb \
     rtl/ors_pkg.sv rtl/*.sv rtl/models/*.v \
     $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
     tb/ors_ref_model.sv tb/ors_tb.sv
   obj_dir/Vors_tb +test=drr +seed=4

The kit's sequential cell models supply ``ICGx1_ASAP7_75t_R``, the one cell
that the RTL instantiates. The sign-off command takes its cells from Liberty
instead.

The case bench is an extra bench of the same top in
``signoff/calabar_ors.toml``, so the sign-off command runs twelve of its
runs in its mutant and coverage checks but not in the bench check. The
thirteenth, rate, measures the release rate over one traffic chosen with
plusargs and is run by hand (section Release-rate case runs). To run the
case bench by hand, build it
the same way with ``--top-module ors_case_tb`` and ``tb/ors_case_tb.sv`` in
place of ``tb/ors_tb.sv``, and choose the run with ``+case=NAME``:

.. code-block:: sh

   obj_dir/Vors_case_tb +case=commit_wait +seed=1

``+seed``, ``+period_ns`` and ``+verbose`` work as in the main bench.
Three scripts go with the case bench:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Command
     - What it does
   * - ``tests/protocol_cases/race_counts.sh [case|main]``
     - builds the case bench (or the main bench) with Verilator's user
       coverage and prints, for each run, how often each racing cycle of
       section Racing cycles reached occurred
   * - ``tests/protocol_cases/broken_rtl.sh [FAULT...]``
     - copies ``rtl/`` to ``build/broken_rtl/``, puts one fault in the
       copy, runs the run that builds its traffic and fails unless the
       check aimed at is the first failure (section Rule checks);
       ``BUILD_JOBS`` sets the compile threads, 3 by default
   * - ``tests/rate_sweep.sh [-j JOBS] [-d DEPTH] [-w WINDOW] [-q] [-n]``
     - builds the case bench in ``build/rate_sweep/``, runs the rate case
       over the spreads of domains of section Release-rate case runs and
       prints a table of their rates and the worst; ``-d`` builds a copy
       of the top with another ``BANK_QUEUE_DEPTH``, ``-q`` runs only the
       spreads of the workload run's rate windows

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Plusarg
     - Default
     - Meaning
   * - ``+test=NAME``
     - none
     - the run, one of the twelve in section Test plan
   * - ``+seed=N``
     - 1
     - seed of the traffic, the tag order and the ``pclk`` phase
   * - ``+period_ns=P``
     - 1.111
     - period of ``clk`` in ns (the sign-off command adds it last)
   * - ``+verbose``
     - off
     - print every transfer and release with its cycle

A failing run gives the cycle of the failure, which is the number of rising
edges of ``clk`` since time 0. To see how it came about, rerun with the same
plusargs and ``+verbose``, and follow the tag and domain that the failure
names.

Testbench structure
-------------------

``clk`` runs at the period of ``+period_ns``. ``pclk`` runs at 10 ns plus
3 to 37 ps chosen by the seed, from a random phase, so that the ratio of the
clocks is never an integer and their phase drifts through the run. Both
resets are driven at arbitrary times, not on clock edges.

The bench drives every input at the falling edge of its clock and samples at
the rising edge, so that a transfer is seen exactly when the block takes it.
Each stream holds its valid and payload until the transfer. Directed items,
which the runs queue themselves, go before the traffic generator. The
generator picks domains from a list, tags from a pool (in FIFO or LIFO order,
with a limit on the tags in use), completion order (oldest, newest or
random, with a minimum lag after the enqueue), lengths, credit returns and
injected errors. Credit comes in one of five modes: none, plenty (a refill
when a port runs low), random counts including 0, one credit at a time after
a quiet period, or only where completed tags wait.

The APB master does one access at a time, or back to back when several are
queued, and checks every response against the register map. A watchdog stops
a run after 250,000 core cycles. ``scan_en`` and ``scan_in`` are held at 0.
The bench overrides no parameter, reads no internal signal and writes no
file.

Reference model
---------------

The model keeps the state of the block as the ports show it: each domain's
list in enqueue order, the state of each tag (free, enqueued or complete) and
its done bit, the descriptors, the credit of each port, the expected
``DROP_COUNT``, and the ``QUANTUM`` registers with the largest quantum the
core may be using. The bench gives it every transfer and every release in the
order of the clock edges, and it checks each release as it arrives.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Check
     - Rule
   * - Port
     - ``rel_port`` equals ``rel_domain[11:7]``
   * - Tag state
     - the tag is enqueued and complete, so a tag released twice, never
       enqueued or not yet complete fails
   * - Domain and order
     - the tag was enqueued to ``rel_domain`` and is the head of that
       domain's list
   * - Descriptor
     - handle and length are those of the first completion accepted after
       the enqueue
   * - Credit
     - the port's credit is above 0, and each release takes one
   * - Deficit budget
     - no domain releases more bytes than the DRR rules can grant (below)
   * - Serial visits
     - round-robin order and byte shares while credit comes one at a time
       (below)
   * - Long-run shares
     - backlogged domains of a port without credit limits get equal bytes
       (below)
   * - Drops
     - a completion of a tag whose done bit is set adds one to
       ``DROP_COUNT`` (saturating at 65,535) and changes nothing else
   * - Drain
     - everything completed and credited leaves within a time limit, and at
       the end of each run every list is empty

The model counts a credit return when it is accepted and a release when it is
seen, so its credit is never below the block's own. A return that could
saturate a counter while a release of that port may be on its way would make
the result depend on their order, and the model stops the run with a bench
error instead.

The bench checks the resets at the ports as well. Counted from the first
rising edge of ``clk`` after ``rst_n`` falls, the three ready outputs must
be 0 in the cycle that ends at the third edge and in every later cycle of
the reset, and ``rel_valid`` from the fifth edge. The model is reset at the
fifth edge, so that a release in the first edges is still checked against
the old state. The ready outputs must rise within 400 cycles of the later of
the two resets to rise, and ``crd_ready`` must then stay at 1 until the next
core reset. ``apb_pready`` must be 0 in the ``pclk`` cycle that ends at the
third rising edge after ``presetn`` falls and in every later cycle of the
reset, and an access may wait only then and for 4 ``pclk`` cycles after
``presetn`` rises.

Deficit budget
~~~~~~~~~~~~~~

The start and end of a visit cannot be seen at the ports, so the model bounds
the deficit from what can be seen. A domain's deficit only grows when a visit
starts, by at most one quantum, and a visit starts only while the domain's
head is complete, so in each cycle with a complete head it grows by at most
the quantum in use. A visit adds the quantum only while the deficit is below
the head's length, so the deficit never exceeds the largest quantum in use
since the core reset plus the domain's longest length less one. A release
reaches the port within 32 cycles of the step that decided it, because the
idle latency of 20 cycles includes that path, so bytes on their way add at
most 32 quanta.

The model keeps a budget for each domain that starts at 0 after a core reset,
grows by the quantum in every cycle with a complete head up to that cap, and
loses the length of each release. A release that takes the budget below 0
fails. With ``QUANTUM`` at 1 the bound is tight: a head of ``L`` bytes whose
domain has a deficit of 0 cannot leave within ``L`` cycles of completing.
Several runs use this probe to show which quantum the core holds.

Serial visits
~~~~~~~~~~~~~

When a port gets its credit one at a time, only after the model credit is 0
and the port has been quiet for 40 cycles, visits of that port run one at a
time, because a visit starts only while the credit exceeds the visits in
flight (the plan, section Ordering), and each releases at most one packet.
With every domain of the port backlogged and starting from a deficit of 0,
round-robin then gives these counts between two releases of domain ``Y``,
for every other domain ``X`` whose lengths are within the quantum ``Q``:

- if ``Y``'s length is within ``Q``, exactly one release of ``X``;
- if ``Y``'s length ``L`` is above ``Q``, between ``floor(L/Q)`` and
  ``ceil(L/Q)`` releases of ``X``, because each visit of ``Y`` adds one
  quantum and less than one quantum is left after each of its releases.

Long-run shares
~~~~~~~~~~~~~~~

With plenty of credit a visit of a backlogged domain ends only when its
deficit runs out, so each visit adds one quantum. Two backlogged domains of
one port that get one visit each per round then differ by at most
``Q + (Q + La - 1) + (Q + Lb - 1)`` bytes over any run, where ``La`` and
``Lb`` are their lengths (the interface, section Deficit round-robin).

Test plan
---------

Every run starts with both resets, in a random order, and ends by completing
every tag, returning credit where tags wait, checking that every list
empties, and reading ``DROP_COUNT`` and ``STATUS``. Sections named below are
those of the interface document unless another document is named.

.. list-table::
   :header-rows: 1
   :widths: 13 14 45 14 14

   * - Run
     - Plusargs
     - What it checks
     - Specification
     - Review findings
   * - traffic
     - ``+test=traffic +seed=1``
     - Random domains, tags, lengths (0 to 16,383) and credits (counts 0
       to 12) over 150 domains, credit starvation then a burst, back-to-back
       transfers. First, 4,116 credits on an idle port must saturate at
       4,095 and then serve 40 packets, and the credit spend at the end
       must use exactly the 4,055 left.
     - Release rules, Credits, Transfers
     - 2
   * - out_of_order
     - ``+test=out_of_order +seed=2``
     - Deep lists in 24 ports completed in reverse order; heads completed
       last; the next tag's completion swept over 26 cycles across the
       visit of the first; random and newest-first completion orders.
     - Release rules, Requests that meet
     - 14
   * - one_domain
     - ``+test=one_domain +seed=3``
     - All traffic in one domain; a second enqueue to a one-element list
       swept over 28 cycles after the first completes and over 24 cycles
       after the credit that starts the visit arrives; a lone 9,000-byte
       tag under a 1,500-byte quantum; bursts of enqueues in consecutive
       cycles.
     - Requests that meet, Deficit round-robin
     - 2, 13
   * - drr
     - ``+test=drr +seed=4``
     - First, on every port, a domain of two tags with three credits and
       two more domains whose heads complete 7 to 16 cycles after the
       credit, so that their picks meet its second reservation (rule 5 of
       the protocol models). Serial visits of four domains (64, 1,500,
       6,000 and 2,500 bytes, ``Q`` = 1,500) with credit one at a time; a
       deficit pumped by three
       one-credit visits at ``Q`` = 9,216 and probed at ``Q`` = 1; heads
       longer than the quantum with enqueues joining; long-run shares
       of 64-byte and 1,500-byte domains with plenty of credit. Last,
       offsets 93, 110 and 127 of port 27 under ``QUANTUM`` 300, each kept
       at 12 complete tags of 0 to 600 bytes for 3,000 cycles with plenty
       of credit. At every release the bytes of any two of them since the
       start must differ by at most two quanta plus twice the longest
       packet (1,800 bytes).
     - Deficit round-robin; the plan, section Ordering
     - 5, 13
   * - tag_reuse
     - ``+test=tag_reuse +seed=5``
     - Four tags over twelve domains, each reused in the cycle after its
       release; a released tail reused at once in another domain while a
       tag joins behind it, swept over 24 offsets; two tags in one domain;
       last, 3,000 cycles of appends to 16 domains with tags whose
       ``tag[1:0]`` is 2, so that the link read of a moved tail can meet its
       own write in the link crossbar (rule 2 of the protocol models).
     - Requests that meet
     - 1, 2
   * - errors
     - ``+test=errors +seed=6``
     - Completions of tags never enqueued (no count, the next enqueue waits
       for its own completion), strays between release and reuse,
       duplicates with other handles and lengths, random injection;
       ``DROP_COUNT`` read after each phase.
     - Protocol violations, Requests that meet, Registers
     - 9
   * - reset_core
     - ``+test=reset_core +seed=7``
     - First, ``rst_n`` falls at eight phases of the ``clk`` period while
       an enqueue and a credit return are offered in every cycle, and
       ``enq_ready``, ``cpl_ready`` and ``crd_ready`` must be 0 from the
       third rising edge of ``clk`` after the fall. Then ``rst_n`` alone in
       mid-traffic three times (minimum length, a random
       length, 3 us with APB accesses during it); enqueue and credit offered
       in the first cycle; ``STATUS``, ``DROP_COUNT`` cleared; the
       ``QUANTUM`` 1 probe after each reset.
     - Resets, Registers
     - 4, 16
   * - reset_apb
     - ``+test=reset_apb +seed=8``
     - First, ``presetn`` falls at eight phases of the ``pclk`` period with
       a read of ``STATUS`` or a write of ``QUANTUM[15]`` whose access phase
       ends at the third rising edge of ``pclk`` after the fall, where
       ``apb_pready`` must be 0. Then ``presetn`` alone in mid-traffic
       three times; releases go on during
       it; an access started in the reset and one in the first ``pclk``
       cycle after it; every ``QUANTUM`` reads 2048 and a 9,000-byte head on
       a port that had ``QUANTUM`` 1 leaves within a few visits.
     - Resets, Registers
     - 16
   * - reset_both
     - ``+test=reset_both +seed=9``
     - Both resets at minimum length from random traffic, three times;
       enqueue, credit and a completion of a tag never enqueued in the first
       cycle, and an APB access in the first ``pclk`` cycle; then a core
       reset inside a long APB reset.
     - Resets, Protocol violations
     - 4, 16
   * - reset_crossing
     - ``+test=reset_crossing +seed=10``
     - ``rst_n`` at ten offsets over one ``pclk`` period after a quantum
       write, each followed by the ``QUANTUM`` 1 probe; ``presetn`` at
       sixteen offsets over four ``pclk`` periods, each followed by an APB
       write in the first cycle and a check that ``QUANTUM`` 2048 reached
       the core.
     - Resets, Registers
     - 4, 16
   * - apb
     - ``+test=apb +seed=11``
     - Every register; reads after writes back to back; ``SYNC_BUSY`` at 1
       right after a write; out-of-range values, writes to read-only
       registers, unmapped and unaligned addresses; the ``QUANTUM`` 1 probe
       after a sync; six writes before the acknowledge.
     - Registers
     - 16
   * - workload
     - ``+test=workload +seed=12``
     - 64 domains (``p*128`` and ``p*128+1``), one enqueue a cycle,
       in-order completions, 160 cycles of egress pause, then 8,000 measured
       cycles; a random mix over 256 domains; six rate windows of 2,000
       cycles at ``QUANTUM`` 9216 (section Figures); idle latency on twelve
       ports, the last four heads with one to three incomplete tags behind
       them.
     - Latency and rate
     - 3, 6, 12, 15

Findings 7, 8, 10 and 11 of the design review concern the power grid, the
clock tree, hold repair and derates, which the sign-off checks and the
project's layout scripts cover rather than the bench.

Protocol case runs
------------------

The protocol models found five cases that the first contract left open (the
protocol models document, section Counterexamples), and the
microarchitecture now has a rule for each (section Rules added by the
protocol models). The case bench has one run for each case. It drives the
block from its ports and reads no internal signal, so it does not depend on
how a unit is built. Visits, commits and link reads cannot be seen at the
ports, so each run builds the traffic in which its case arises and lets the
reference model judge the releases. Every run ends with the final drain of
the main bench and a check of ``DROP_COUNT``.

.. list-table::
   :header-rows: 1
   :widths: 12 15 49 24

   * - Run
     - Plusargs
     - Traffic
     - Passes when
   * - commit_wait (rule 1)
     - ``+case=commit_wait +seed=1``
     - ``QUANTUM`` 64 on port 0. Domains D and D + 8 of one state bank
       (D = 0 to 7, three rounds each) hold one tag of 64 to 255 bytes, so
       their visits end on ``COMMIT_KEEP`` until the deficit covers it.
       Enqueues to D + 2048 and D + 2056, the other halves of the same
       state words, arrive in every cycle, then in 30% and in 50% of the
       cycles.
     - both tags leave, and every tag of the busy domains leaves in order
       with its own descriptor
   * - link_read (rule 2)
     - ``+case=link_read +seed=2``
     - Round r holds tags 8 + 16r and 9 + 16r in domain 1 + 4r while
       appends behind tails of link bank 0 (two of them in the link word
       of the first tag) run in port 9. The first tag is enqueued to domain
       3 + 4r in the cycle after it leaves, with 12 + 16r behind it. Last,
       3,000 cycles of appends to 16 domains over all state banks with tags
       whose ``tag[1:0]`` is 2, so that every link write goes to link bank
       2.
     - domain 1 + 4r releases 9 + 16r next and domain 3 + 4r releases
       8 + 16r then 12 + 16r; at least one reuse falls in the cycle after
       the release
   * - head_stall (rule 3)
     - ``+case=head_stall +seed=3``
     - Fourteen rounds. Single tags in 16 domains of leaf words 48 to 63
       complete in consecutive cycles, and 0 to 13 cycles later so do the
       heads of domains 0, 64 and so on to 960 (16 words of ports 0 to 7,
       which get no credit until the singles have left). Each round ends
       with a new head in all 32 domains that stays incomplete for 80
       cycles.
     - every tag leaves once and in order, and no head leaves before its
       completion, which a domain left ready by mistake would do
   * - tail_order (rule 4)
     - ``+case=tail_order +seed=4``
     - Tag 2 alone in domain 0. Tag 0 is enqueued to domain 0 from 0 to 39
       cycles after tag 2 completes and is completed in the next cycle,
       while 15 backlogged domains of ports 1 to 15 keep the release port
       busy.
     - tag 2 leaves before tag 0 at every offset
   * - credit_pick (rule 5)
     - ``+case=credit_pick +seed=5``
     - ``QUANTUM`` 4096. Two 64-byte tags in domain 0 and one in domain 1,
       two credits, and a third 0 to 31 cycles after the first release.
       Then on each port in turn, a domain with two tags and three credits
       and two more domains whose heads complete 7 to 16 cycles after the
       credit. Last, 3,000 cycles in which three backlogged domains on
       every port get credit one to three at a time.
     - no port releases more than the credit it got, and every tag leaves

All five runs pass, at their own seeds and at seeds 1 to 6, and no case
run is a miss. The protocol models' tests name exact tags and domains. The
runs keep them
in their first round (tags 5, 8, 9, 12, 2 and 0, domains 0, 1, 3 and 2048)
and vary them in the others, and they sweep the offsets in one run each
instead of one run per offset, because the sign-off command allows a bench
twelve runs. The sweep of tail_order covers 0 to 39 cycles rather than 1 to
20, because with the release port busy, tag 2 leaves 18 to 34 cycles after
its completion (seed 4), and the enqueue of tag 0 must also fall after it.

Racing cycles reached
~~~~~~~~~~~~~~~~~~~~~

Whether a run reaches the cycle in which its case races cannot be seen at
the ports, so ``rtl/ors_rule_checks.sv`` has cover points on the streams
between units, and ``tests/protocol_cases/race_counts.sh`` counts them. The
table gives the counts of each run in its own case.

.. list-table::
   :header-rows: 1
   :widths: 30 40 15 15

   * - Run
     - Racing cycle (cover point)
     - Own run
     - Main bench, 12 runs
   * - commit_wait
     - a keep visit's descriptor returns while its commit waits for the
       bank's answer (``cover_case1_descriptor_before_commit_response``)
     - 215
     - 8,862
   * - commit_wait
     - a commit held at the state crossbar (``cover_case1_commit_waits``)
     - 98
     - 707
   * - link_read
     - a link read refused while its descriptor is back
       (``cover_case2_link_read_waits_after_descriptor``)
     - 0
     - 0
   * - link_read
     - a link answer after the descriptor of its step
       (``cover_case2_link_response_after_descriptor``)
     - 1,547
     - 16,398
   * - link_read
     - a link read answered from a write held in the link crossbar
       (``cover_case2_link_read_forwarded_in_crossbar``)
     - 4
     - 3
   * - head_stall
     - a keep or empty decision while ``event_ready`` is 0
       (``cover_case3_decision_while_events_stalled``)
     - 27
     - 2,793
   * - head_stall
     - a keep or empty decision while its bank's head change waits
       (``cover_case3_decision_beside_waiting_head_change``)
     - 45
     - 1,938
   * - tail_order
     - an enqueue of a domain whose commit is open
       (``cover_case4_enqueue_during_commit``)
     - 479
     - 405
   * - tail_order
     - a ``COMMIT_MOVED`` decision (``cover_case4_moved_decision``)
     - 348
     - 308
   * - credit_pick
     - an extra reservation asked beside a pick of its port
       (``cover_case5_request_beside_pick``)
     - 76
     - 174
   * - credit_pick
     - the same, refused (``cover_case5_request_refused_beside_pick``)
     - 39
     - 32

Every case but one reaches its racing cycle in its own run. The link read
of rule 2 is never refused, because a link bank takes a read whenever its
read queue has room and no run fills it, so the cycle in which the message
model released a head before its link read was accepted does not arise in
this RTL. The main bench reaches the racing cycles of rules 1, 3 and 5 more
often than the case runs, through its random traffic, while the case runs
reach them at known tags and check a stated outcome. The head_stall run
reaches the stall only because its 16 words get no credit; with credit,
each visit cancels its word's set in the pending slot before the slots
fill.

Release-rate case runs
----------------------

The release engine and the tag status set the release rate, and their
races meet on one tag or one domain: a completion that arrives while the
engine peeks the tag or the completion unit looks it up, several heads of
one domain that become complete together, and a domain picked again as its
visit ends. The case bench has a run for each, together with a core reset
swept across a visit, the idle latency over every bank and lane, the
rate under a one-port load, and a rate run that measures any spread of
domains by hand. Like the protocol case runs, they drive the
ports alone and let the reference model judge every release, and each ends
with the final drain and the credit spend.

.. list-table::
   :header-rows: 1
   :widths: 13 15 48 24

   * - Run
     - Plusargs
     - Traffic
     - Passes when
   * - peek_race
     - ``+case=peek_race +seed=6``
     - Domains of port 0 hold three tags. The second completes 0 to 39
       cycles after the first, with a duplicate of the first at one offset
       in four, and the third at another offset, first on a quiet block and
       then beside 15 backlogged ports that load the peek. Then seven tags
       of a domain complete in consecutive cycles, 0 to 15 cycles after its
       head, and last eight tags complete newest first, the head last. The
       tags alternate between even and odd, so both lanes of the tag
       status are used.
     - every tag leaves in order, and the duplicates are counted
   * - repick
     - ``+case=repick +seed=7``
     - Eight domains of port 2 under ``QUANTUM`` 64 hold twelve tags of 1
       to 128 bytes, so that visits end on the deficit with the next head
       complete. Four backlogged domains of port 3 get one or two credits
       at a time, 0 to 23 cycles after each release, so that visits end on
       the credit. Last, the second tag of a domain completes 0 to 29
       cycles after the first leaves, across the end of its visit.
     - every tag leaves in order, within the deficit budget
   * - reset_visit
     - ``+case=reset_visit +seed=8``
     - A domain of port 4 holds ten tags, the last nine complete. Its head
       completes and ``rst_n`` falls 0 to 46 cycles later, in steps of 2,
       while four other ports stay busy. An enqueue of one of the ten tags
       and one credit wait from the reset on.
     - after the reset the domain holds only that tag, which leaves once
       it is completed
   * - latency
     - ``+case=latency +seed=9``
     - 64 heads of empty domains, 32 heads left by a visit that stopped
       on them, and 48 heads with one to three incomplete tags enqueued
       behind them under ``QUANTUM`` 9216, on tags of every residue modulo
       16 (every descriptor bank, link bank and lane) and domains of every
       port and state bank, each measured on a quiet block as the interface
       document defines idle latency.
     - no idle latency is above 20 cycles
   * - one_port
     - ``+case=one_port +seed=10``
     - All traffic on port 6 under ``QUANTUM`` 9216, one enqueue a cycle
       with at most 512 tags waiting: to 64 domains with lengths of 64 to
       1,518 bytes, then to 4 domains, then to 64 domains with lengths of 0
       to 63 bytes. Each window follows 160 cycles of egress pause and a
       warm-up of 600 cycles.
     - every tag leaves; the rates are printed and not judged
   * - lookup_window
     - ``+case=lookup_window +seed=11``
     - 1,600 tags enqueued to empty domains and completed in the next
       cycle, with no credit and a duplicate of a recent tag in one cycle
       of five. Then 256 domains of three tags under ``QUANTUM`` 64 with
       credit trickled to every port, so that visits end on the deficit in
       both lanes, and a completion or a duplicate in nearly every cycle.
     - every tag leaves, and the lookup window check holds
   * - fixup_busy
     - ``+case=fixup_busy +seed=12``
     - ``QUANTUM`` 9216 and plenty of credit on every port. Eight rounds of
       1,200 cycles, with an enqueue in nine cycles of ten, lengths of 0 to
       1,500 bytes, completions 1 to 6 cycles after their enqueues and a
       duplicate of one completion in ten. Round ``n`` sends half of the
       enqueues to both halves of 12 random words of state bank ``n`` (24
       domains), which fill the bank behind parked commits, and the other
       half to 64 domains in the four banks of the other request lane.
       Lists grow while their visits walk them, so visits end on
       ``COMMIT_MOVED``, and a fix-up waits in its lane behind a request
       to the full bank while its context starts a visit in the other lane
       and has that visit's commit taken. A rule check that keeps
       ``tail0`` by context fires on this traffic at each of seeds 1 to 12,
       between cycles 1,500 and 5,700.
     - every tag leaves once and in order, and no rule check fires
   * - rate
     - ``+case=rate +seed=12`` and the plusargs below
     - One traffic under the conditions of the sustained rate: ``QUANTUM``
       9216 on every port, credit topped up on every port of the traffic,
       an enqueue offered in every cycle while a tag is free, and in-order
       completions. By default 64 domains, two in each port, with lengths
       of 64 to 1,518 bytes. The window of 4,000 cycles follows 160 cycles
       of egress pause and a warm-up of 600 cycles.
     - every tag leaves; the rate is printed and not judged

The one-port rate is a figure only, because the specification sets the
sustained rate for traffic over 64 or more domains and none for one port.
The ready finder picks a port at most once in 4 cycles, and the case shows
what that costs.

The rate case measures the sustained rate over a spread of domains chosen
with these plusargs, and ``tests/rate_sweep.sh`` runs it over about sixty
spreads and prints a table with the worst. The record *Release rate
attempts* (run Q4) gives the figures. The run judges no rate and stays out
of the sign-off configuration, because a run that fails with no mutant
inserted stops the mutant check. The workload run measures the slowest
spreads instead, in its rate windows (section Figures).

.. list-table::
   :header-rows: 1
   :widths: 28 16 56

   * - Plusarg
     - Default
     - Meaning
   * - ``+rate_spread=``
     - ``per_port``
     - ``per_port``: the same number of domains in each port;
       ``random``: distinct domains drawn at random over the ports
   * - ``+rate_domains=N``
     - 64
     - domains of the traffic
   * - ``+rate_ports=N``
     - 32
     - traffic on ports 0 to N-1 only
   * - ``+rate_first=N``, ``+rate_step=N``
     - 0, 1
     - with ``per_port``, the domain indices in each port are N, N + step
       and so on; ``+rate_first=random`` draws them in each port
   * - ``+rate_order=``
     - ``random``
     - ``random``: each enqueue picks a domain at random; ``turn``: the
       domains are enqueued in a fixed turn
   * - ``+rate_length_min=N``, ``+rate_length_max=N``
     - 64, 1518
     - completion lengths, drawn evenly
   * - ``+rate_lag=N``
     - 1
     - each completion comes 1 to N cycles after its enqueue, in order
   * - ``+rate_quantum=N``
     - 9216
     - ``QUANTUM`` of every port
   * - ``+rate_backlog=N``
     - 2048
     - enqueues wait while N tags are queued
   * - ``+rate_pause=N``, ``+rate_warmup=N``, ``+rate_window=N``
     - 160, 600, 4000
     - cycles of egress pause, of warm-up with credit and of the window

Rule checks
-----------

``rtl/ors_rule_checks.sv`` is instantiated in ``calabar_ors`` and reads only
the top-level streams between units (``engine_request``, ``state_response``,
``commit_decision``, ``link_read``, ``head_change``, ``pick``, the credit
streams and the release port), so it does not depend on the signal names
inside a unit. It keeps its own records of each context's commit, of each
domain's ``tail0`` and its release, of link reads by tag, of head changes
owed by decisions, of closed visits by domain and of each port's credit and
reservations, and it checks them with concurrent assertions. Any failure
stops the simulation with the rule's number, which fails the run.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Rule
     - Assertions
   * - 1
     - A ``commit_decision`` goes to the bank that answered the context's
       ``STATE_COMMIT``, in a later cycle than that ``state_response``.
   * - 2
     - A released tag had a link read accepted since its last release,
       unless it is ``tail0`` leaving with its ``COMMIT_EMPTY`` decision.
   * - 3
     - A waiting ``head_change`` is held unchanged. Every ``COMMIT_KEEP``
       and ``COMMIT_EMPTY`` gets its own head change (``HEAD_VISIT_END``
       with ``tail0``, or ``HEAD_EMPTY``), no ``HEAD_EMPTY`` comes without
       a decision, a domain is not decided again before that head change,
       and a bank that owes one sends a head change within 1,000 cycles.
   * - 4
     - A ``COMMIT_EMPTY`` decision is sent in the cycle its ``tail0`` is on
       the release port. A ``STATE_FIXUP`` is presented only after
       ``tail0`` has left. No release of a domain follows the request or
       decision that ended its visit, until its next ``STATE_VISIT``.
   * - 5
     - Counted from ``pick``, ``credit_grant``, ``credit_take``,
       ``reservation_drop`` and the credit returns, the reservations of a
       port never exceed its credit, every take has a credit and a
       reservation, and every drop has a reservation.
   * - lookup window
     - Every completion that the tag status takes (``ts_complete`` valid
       and ready) names a tag among the last three ``ts_lookup`` tags
       before its cycle, which is where the tag status keeps the
       ``waiting`` bits that the completion reads (the microarchitecture
       document, section Tag status).

The lookup window check is the module ``ors_lookup_checks`` in the same
file, bound to every instance of ``ors_completion`` by a ``bind``
statement, because the lookup and completion streams do not reach
``ors_rule_checks``. It reads only the ports of ``ors_completion``, and its
cover point ``cover_lookup_oldest`` counts completions whose tag is only
the oldest of the three.

A context is freed once its update or fix-up has entered the engine's
request lane, so it may start its next visit, and have that visit's commit
taken, while the request that ended its last visit still waits for its
bank. The checks therefore take a context's domain from its
``STATE_VISIT``, and they keep ``tail0`` and its release by domain, because
a domain is in one visit at a time. A fix-up is checked against the record
of the domain it names in every cycle it is presented. A context sends its
decision before it is freed, so the decision checks read the context's own
records.

The module has no outputs. The flow reads the RTL with
``--ignore-assertions``, after which nothing of it is left: Yosys
(``read_slang --ignore-assertions``, ``proc``, ``flatten``, ``opt -purge``)
gives 45,991 generic cells for the top with and without the module. Read
with its assertions, the RTL still elaborates (``read_slang``,
``hierarchy -top calabar_ors``, ``proc``), and ``make lint`` is clean. Note
that ``scripts/unit_timing.sh`` reads the RTL without
``--ignore-assertions``, so a run on ``calabar_ors`` itself would keep the
checks' logic and write their assertions into its netlist. Runs on single
units are not affected. The
mutants of the sign-off command are drawn from the RTL without assertions,
so the checks do not catch mutants, and they cost simulation time: the
twelve runs of the main bench took 14.1 s of simulation against 10.1 s
without them (14.7 s with the two phases added for the mutants).

``tests/protocol_cases/broken_rtl.sh`` shows each check firing on a broken
copy of the RTL. Each fault is named on the command line, and the script
fails unless the check it aims at gives the first failure of its run. The
faults below are written for the RTL of commit 6e3c76e, and the table gives
the first failure of each on that RTL.

.. list-table::
   :header-rows: 1
   :widths: 9 45 13 33

   * - Fault
     - Change in the copy
     - Run
     - First failure
   * - 1
     - ``ors_release_engine`` chooses a keep decision without waiting for
       the commit's answer
     - commit_wait
     - rule 1: bank 0 got a decision of context 0 before the commit's state
       response
   * - 2
     - ``ors_release_engine`` releases a head without its link answer, and
       ``ors_link_xbar`` refuses reads while a write waits for the bank
     - link_read
     - none of rule 2 (see below)
   * - 3
     - ``ors_state_bank`` loads a new head change over one that waits
     - head_stall
     - rule 3: bank 0 dropped or changed a head change that was waiting
   * - 3empty
     - ``ors_state_bank`` sends ``HEAD_EMPTY`` for every visit end
     - commit_wait
     - rule 3: bank 0 sent HEAD_EMPTY of domain 0x000 without an empty
       decision
   * - 3again
     - ``ors_release_engine`` keeps a keep decision valid after sending it,
       so it is sent again
     - commit_wait
     - rule 3: domain 0x000 decided again before the head change of its
       last decision left
   * - 3limit
     - ``ors_state_bank`` drops every ``HEAD_EMPTY``, and every head change
       after the first of them
     - tail_order
     - rule 3: bank 0 owes 1 head changes of decisions and sent none for
       1000 cycles
   * - 4
     - ``ors_release_engine`` drives the release port, and with it the
       credit take, one cycle after the decisions
     - tail_order
     - rule 4: empty decision of context 4 without its tail0 on the release
       port
   * - 4fixup
     - ``ors_release_engine`` sends the fix-up as soon as the commit's
       answer shows the tail moved
     - tail_order
     - rule 4: fix-up of context 0 before tail0 of domain 0x08a left
   * - 4after
     - ``ors_release_engine`` sends ``STATE_UPDATE`` at every release of a
       head that is not ``tail0``, and walks on
     - peek_race
     - rule 4: tag 1 of domain 0x000 released after its visit ended
   * - 5
     - ``ors_credit`` grants an extra reservation with one free credit
       instead of two
     - credit_pick
     - rule 5: port 0 holds 3 reservations against 2 credits
   * - 5drop
     - ``ors_release_engine`` sends each reservation drop to the next port
     - commit_wait
     - rule 5: reservation drop on port 1 that holds none
   * - lookup
     - ``ors_completion`` holds four looked-up completions instead of three
     - lookup_window
     - lookup window: completion of tag 1717 is not among the last three
       lookups (1726, 1723, 1720)
   * - spend
     - ``ors_credit`` ignores every ``reservation_drop`` (built without
       assertions)
     - traffic (main bench)
     - credit spent to 0: tag 743 not released after 2000 cycles
   * - probe
     - ``ors_credit`` loses a take that meets a return of the same port
       (built without assertions)
     - traffic (main bench)
     - release of tag 1367 domain 0x07f port 0: port has no credit

Every rule assertion but rule 2's has now been seen to fire first on a
fault of its own. The rule 2 fault of the earlier RTL no longer applies,
and on this RTL a head released before its link answer leaves the context
without a next head, so the engine releases a stale tag and the reference
model stops the run first (tag 1080 of domain 0x482 released twice, cycle
630). Rule 2 did fire in one trial, a copy that sent releases and decisions
4 cycles late, but on the exemption of an empty ``tail0`` whose context had
begun its next visit before the late decision, not on a link read, so that
trial is not kept as its fault. A fault that releases the right head
before its link read is accepted needs a second change in the engine's
step, which was not written. The faults of the release engine name its
lines and must be written again when the engine changes.

Mutants and coverage
--------------------

The sign-off command draws 30 mutants over all modules and 20 more in
control logic, and a run that fails or hangs catches a mutant. The first
three rows below are for the RTL with registered crossbar buffers and engine
requests as first written, from ``signoff run signoff/calabar_ors.toml -j 3
--only design,bench,mutants,coverage`` on three cores. The fourth row is the
RTL of commit 6e3c76e with the benches of commit 421ab21, from the same
command on six cores, and the last the sources of commit 2539b2f, whose RTL
and benches carry the four mends and their checks, on four cores. The
survivors are the same in both of the last two rows.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Benches
     - All (26 of 30 needed)
     - Control (14 of 20 needed)
     - Time of the mutant check
   * - before the three checks below
     - 25 (fail)
     - 13 (fail)
     - 1,170 s
   * - with the credit spend and ``SYNC_BUSY`` checks
     - 25 (fail)
     - 15 (14 by the main bench)
     - 1,190 s
   * - with the credit bound sweep as well
     - 26
     - 15 (14 by the main bench)
     - 1,179 s
   * - commit 6e3c76e, all three checks
     - 27
     - 16
     - 654 s
   * - commit 2539b2f
     - 27
     - 17
     - 950 s
   * - commit f214850, with the stronger fix-up case run
     - 27, one of them by a hang
     - 17, two of them by hangs
     - 1,415 s on three cores

Both benches include ``tb/ors_harness.svh``, which holds the ports, the
clocks, the resets and their checks, the stream drivers, the APB master and
the steps that the runs share. These checks were added for this draw:

- Every run of both benches ends by spending all the credit that each port
  has left, with one short tag for each credit over 16 domains of the
  port, in batches of at most 1,024 tags, and fails unless every tag
  leaves. A visit that never gave back its reservation would leave the
  last credit of its port unused. The step then offers one tag on every
  port, which now has no credit, and waits 200 cycles before it returns one
  credit to each, so a counter that holds more than the model releases a
  tag without credit, which the model rejects. A copy of the RTL in which
  ``ors_credit`` ignores every ``reservation_drop`` passes the traffic run
  up to this step and fails there, and a copy that loses a take in the
  cycle of a return to the same port fails on the tags offered without
  credit (faults spend and probe of ``broken_rtl.sh``, built without
  assertions, because the rule 5 check would stop the second first). The
  step caught mutant 93 of the draw of commit 6e3c76e in the tail_order
  case run. It once skipped ports
  with more than 64 credits, to keep the runs short. Spending everything
  adds about 52,000 cycles to the twelve runs of the main bench, 21% more
  than before, and the traffic run, which ends with 4,055 credits on one
  port, grows the most.
- The apb run writes a lone ``QUANTUM`` eight times and reads ``STATUS``
  four times back to back after each write. ``SYNC_BUSY`` must read 1 first
  and 0 last. One handshake, with two flops on ``clk`` for the request and
  two on ``pclk`` for the acknowledge, ends within 6 ``pclk`` cycles, and
  the fourth read comes 8 ``pclk`` cycles after the write. A write that
  also queued a second transfer holds ``SYNC_BUSY`` at 1 through the fifth
  read, which is how mutant 105 (the APB access term stuck at 1) fails.
- The traffic run sweeps every port but the saturated one with the credit
  bound round. Domains A and B hold two 64-byte tags each and C one, and
  the port gets four credits, so A and B are picked with two credits free.
  Sixteen completions to the descriptor bank of A's and B's heads then
  hold both descriptor reads, which leave together, so that both visits ask
  for their second reservation in consecutive cycles. C completes 3 to 7
  cycles after the stream, so that its pick meets the second grant. No port
  may release more than its four credits. This catches mutant 8 (the
  free-credit threshold of 3 lowered to 2 on port 19) at the offset of 5
  cycles, at seeds 1 to 6.

The survivors of commit 2539b2f are those of commit 6e3c76e but one, and
cannot be caught at the ports, or only through traffic that no run
reaches. The earlier draws left the same kinds.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Mutant
     - Change, and why it survives
   * - 17
     - ``ors_enqueue``, ``pop`` inverted in the write of buffer entry 1. It
       matters only for a push into a full buffer, which ``enq_ready``
       forbids.
   * - 19
     - Leaf macro read enable stuck at 1. The finder uses leaf data only in
       the cycle after a read of its own pick, so the extra reads reach no
       output.
   * - 26
     - ``ors_release_engine``, context 11 never taken as the first watch,
       so its visits issue their first requests the ordinary way. Only the
       release rate can change, which is a figure and not a pass condition.
   * - 91 (control)
     - ``ors_release_engine``, the load of state lane 1 inverted where it
       moves the lane's round-robin pointer. It changes only which waiting
       context the lane serves first. Not analysed further.
   * - 101 (control)
     - ``ors_release_engine``, ``nonempty`` of a state answer stuck at 1. It
       is read only for a visit read that finds its domain empty, which
       does not occur because a visit starts only on a ready domain. The
       branch is not covered either.
   * - 102 (control)
     - ``ors_link_bank``, the address match of ``write_blocked`` stuck at 0.
       It matters only for a write queued behind an unanswered read of the
       same tag. A tag's link is written again only after its release,
       which waits for the link answer, so no legal traffic gives that
       order.

Mutant 94 (``stop[3]`` inverted where it sets ``keep_pending``) is caught
by the main bench's one_domain run, so it counts at a release as well.

Coverage
~~~~~~~~

The coverage check of the run on commit 2539b2f gives 99.6% of the lines
(2,294 of 2,304) and 99.3% of the branches (705 of 710), with no exclusion,
in 436 s. The main bench alone reaches 99.6% and 99.3%. These branches are
not reached:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Place
     - Not reached
   * - ``ors_link_xbar.sv`` 79 (else)
     - a link bank that refuses a write
   * - ``ors_ready_finder.sv`` 288
     - a leaf pick that finds no ready domain in its word
   * - ``ors_release_engine.sv`` 1277 (else)
     - a visit read that finds its domain empty
   * - ``ors_release_engine.sv`` 1438 (else)
     - a release while the peek of the next head is pending or waiting
   * - ``ors_rule_checks.sv`` 470
     - the refused link read of rule 2 (section Racing cycles reached)

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Figure
     - Measurement
   * - ``release_permille``
     - Releases per 1,000 core cycles over the 8,000-cycle window of the
       workload run, rounded to the nearest integer. The credit pause before
       the window leaves a backlog of complete tags, so that the figure
       measures the release side and not the enqueue rate. The target is at
       least 1,000.
   * - ``rate_permille``
     - The lowest rate of the workload run's six rate windows, each 2,000
       cycles at ``QUANTUM`` 9216 on every port with one enqueue and one
       in-order completion offered a cycle: 128 domains, four in each port;
       64 domains, two in each port, with lengths of 0 to 63 bytes; 64
       domains on ports 0 to 7; all 4,096 domains at random; 1,024 domains
       in turn; and 1,024 domains in turn 40 cycles after a pause of 200.
       The first five windows follow 160 cycles without new credit and a
       warm-up of 600. The sign-off command reads it as
       ``bench_rate_permille``, which the project's goal holds to at least
       1,000.
   * - ``rate_windows_start_ns``
     - Time at which the rate windows begin. The power analysis takes the
       workload run's activity up to it.
   * - ``ready_latency_cycles``
     - The largest of twelve idle latencies: cycle of the release less the
       cycle of the completion transfer, on a quiet block, 30 cycles after
       the enqueue and with credit in place. Four of the heads have one to
       three incomplete tags behind them. The target is at most 20.
   * - ``cycles``
     - Core cycles of the run.

The bench fails only on functional errors, and prints its figures whatever
their values. The sign-off command judges them against the specification's
goals. The case bench prints these figures, which the sign-off command does
not read:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure (run)
     - Measurement
   * - ``idle_latency_worst_cycles`` (latency)
     - The largest of the run's 144 idle latencies. The run fails above 20.
   * - ``one_port_release_permille``, ``one_port_4_domains_release_permille``,
       ``one_port_short_release_permille`` (one_port)
     - Releases per 1,000 cycles on port 6 alone, over 4,000, 2,000 and
       2,000 cycles, with 64, 4 and 64 domains.
   * - ``rate_release_permille`` (rate)
     - Releases per 1,000 cycles over the window of the chosen traffic.
       The run also prints the lowest and highest count of each 1,000
       cycles, and the port-cycles without credit, which should be 0.

What is not checked
-------------------

- ``DROP_COUNT`` saturation at 65,535, which takes 65,535 drops.
- The outcome of the protocol violations that the interface leaves
  undefined: a completion in its enqueue's cycle or with another domain, an
  enqueue of a tag in use, resets below their minimum length.
- The ``rel_`` payload while ``rel_valid`` is 0, which has no meaning.
- Byte shares while credit limits a port, beyond the serial case.
- Scan, which has its own shift simulation.
- Visits, which the ports do not show. The protocol models' test of rule 1
  asks for tag 5 to leave on its fourth visit; commit_wait checks only that
  it leaves, in order and within the deficit budget.
- The racing cycle of rule 2 as the message model has it, a head released
  while its link read waits at the link crossbar. The link banks take every
  read in the cycle it is presented, so no run reaches it; link_read
  reaches a link answer that arrives after the descriptor, and a read
  answered from a write still held in the crossbar.
- The rule checks in gate-level runs and in mutants, which are simulated
  without assertions.
