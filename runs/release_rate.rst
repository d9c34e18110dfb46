Release rate attempts
=====================

Runs Q1, Q2 and Q3 were made on side branches of the history and joined
to the main line by merges that take none of their changes (be60ca5 for Q1
and Q2, 460f90d for Q3). The design, the microarchitecture document and the
benches on the main line stay at the microarchitecture of 6e3c76e. None of
the three reached the specification's rate, and the best, run Q3, gives
955.

The workload run of the testbench (``+test=workload +seed=12``) gave 848
releases per 1,000 cycles at commit fe629db against the specification's
1,000. The release engine peeked each next head through the single peek
port of the tag status unit, and a probe of the engine's signals in a
scratch bench counted 6,871 peeks in the 8,000 cycles of the measured
window, so the port was busy in 86% of them.

Run Q1, at commit f5ac4ae, split the peek port in two by tag bit 0
(Calabar-ORS microarchitecture, sections Tag status and Release engine).
Port 0 answers even tags and port 1 odd tags, each from its half of
``done``, so the read logic stays that of one port. The engine chooses a peek for each port in
every cycle, round robin among the contexts that wait for it. The rate rose
to 858, short of the target, because the peek port was not what held the
rate.

Results
-------

The bench figures come from ``signoff run signoff/calabar_ors.toml -j 3
--only lock,design,bench --out build/signoff/bench``, which ran the 12 runs
of ``ors_tb`` in 140 s. That command does not run the extra bench, so the 5
directed runs of ``ors_case_tb`` were built with the same Verilator
options and run with their plusargs by hand, and each ended with BENCH
PASS. The cells come from ``make -f flow/flow.mk synth FLOW_DIR=build/flow
FLOW_CORES=3``, read from ``build/flow/1_synth.log``. The synthesized area rose from 33,552 to
33,618 um2 with the macros.

.. list-table::
   :header-rows: 1

   * - Figure
     - fe629db
     - Run Q1
   * - ``release_permille``
     - 848
     - 858
   * - idle completion to release (cycles)
     - 20
     - 20
   * - bench runs passing
     - 12 of 12, 5 of 5 directed
     - 12 of 12, 5 of 5 directed
   * - peeks in the window
     - 6,871 (86% of cycles)
     - 6,826 (43% of each port's cycles, two in 1,021 cycles)
   * - cells after synthesis
     - 137,205
     - 137,318

Unit timing
-----------

``scripts/unit_timing.sh`` maps one unit on its own at SS with ideal wires.
The engine's worst path in that estimate starts at its reset register,
which drives 451 loads unbuffered before the change and more after it. The
figure beside it leaves that register out. The last two rows time the peek
itself on each side.

.. list-table::
   :header-rows: 1

   * - Unit, path group
     - fe629db (ps)
     - Run Q1 (ps)
   * - ``ors_tag_status``, register to register
     - +200.6
     - +227.7
   * - ``ors_tag_status``, from inputs
     - +17.0 (``event_ready``)
     - +9.1 (``event_ready``)
   * - ``ors_tag_status``, cells
     - 18,419
     - 18,630
   * - ``ors_release_engine``, register to register
     - -765.6 (reset), +156.5 without it
     - -919.9 (reset), +165.8 without it
   * - ``ors_release_engine``, from inputs
     - +106.1 (``state_response``)
     - +77.4 (``state_response``)
   * - ``ors_release_engine``, cells
     - 30,599
     - 31,514
   * - ``ors_tag_status``, from ``ts_peek_tag``
     - +50.7
     - +72.2
   * - ``ors_release_engine``, from ``ts_peek_done``
     - +217.6
     - +197.7

Each half of the peek reads 8 columns instead of 16, which gains 21.5 ps
in the tag status. The ``event_ready`` path and the engine's
``state_response`` path pass no logic that changed, and their losses of
7.9 and 28.7 ps come from a different mapping of the same logic. The
completion tag now feeds the forwarding of two peek tags, and its input
path lost 21.7 ps to +119.7 ps. The engine's peek answer passes one more
select before the context logic and lost 19.9 ps.

The pipeline protocol model now lets the input hold a context's peek for a
cycle, as if its port were taken by another context. ``make model
MODEL_THREADS=3`` found no error in 53,020,383 states and 259,600,281 rules
in 2,048 s, and the new cover (peek waits for its port) was hit with every
other cover. The message model did not change and passed again in 207 s.
No faulty variant of the new input was run to see the model fail.

What holds the rate
-------------------

A probe in a scratch copy of the bench counted the engine's states in each
cycle of the measured window of run Q1. All 16 contexts were busy in almost
every cycle, and 2,826 visits made 6,867 releases, so a visit held its
context for 45 cycles and released 2.4 heads. On average 3.0 contexts
waited for their visit read, 6.7 for a descriptor and 6.2 for a link, and
the release port was idle in 1,133 cycles. In a trace of one context a step
waited 4 to 5 cycles for its descriptor and 6 for its link, and the peek of
the next head added 2. The contexts and the latency of the state,
descriptor and link banks set the rate, and a second peek port removes
only the waits for the port.

The enqueue stream also falls short of one a cycle. In run Q1 enqueues
were taken in 7,514 of the window's 8,000 cycles, and the enqueue buffer of
the state crossbar was refused in the other 486. In 413 of them the bank it
waited for served a context request, because a bank alternates between the
two sources. The credit pause adds at most 160 tags to the backlog, one
for each of its cycles. Once the release side is faster than the enqueues,
it drains that backlog, and a rate of 1,000 over the 8,000 cycles of the
window then needs the enqueue stream to keep up within that margin.

Trials in scratch copies of the RTL, none of them committed, gave these
rates. Enqueue priority means that a state bank always takes a waiting
enqueue first.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``release_permille``
     - Enqueues taken in the window
     - Backlog at the window's end
   * - fe629db
     - 848
     - 7,556
     - 1,029
   * - run Q1
     - 858
     - 7,514
     - 912
   * - run Q1, peek from the link answer without waiting for cover
     - 854, then a functional error of the trial's own logic
     - 7,502
     - 921
   * - run Q1, next step's reads loaded at the release
     - 860
     - 7,462
     - 823
   * - run Q1, 20 contexts
     - 849
     - 6,749
     - 131
   * - fe629db, enqueue priority
     - 851
     - 7,971
     - 1,469
   * - run Q1, enqueue priority
     - 860
     - 7,965
     - 1,370
   * - run Q1, enqueue priority, 20 contexts
     - 941
     - 7,708
     - 385
   * - run Q1, enqueue priority, 24 contexts
     - 804
     - 6,337
     - 69

With 20 contexts alone the enqueue stream fell to 6,749 and drained the
backlog, so the rate followed the enqueues. With enqueue priority 20
contexts reached 941, but 24 contexts fell to 804, because more visits
found short lists and ended in commits. A parked commit holds its bank's
queue, and the enqueue buffer waited on full banks in 1,665 cycles.

Checks of the sources
---------------------

``signoff run signoff/calabar_ors.toml -j 3 --only
lock,design,bench,mutants,coverage --out build/signoff/ci_function`` on
commit f5ac4ae passed every check in 21 minutes. The mutants were caught
26 of 30 in the draw over all modules, exactly the bar and one fewer than
in run M1, and 16 of 20 in control logic. Survivor 29 is new and lies in
the new logic. It holds row select 50 of the odd peek port at 0, so the
odd tags 801 to 815 always peek as not done. Such a visit ends on that head with its deficit cleared,
and the next visit releases it in order, so no run sees the change. A test
of the deficit carried past such a head would catch it. Coverage reached
99.5% of lines and 99.1% of branches. One branch is newly unreached, a
reservation granted to a context that is already ending
(``ors_release_engine.sv`` line 1304).

Not done
--------

The rate of 1,000 is not met. The state crossbar's arbitration lies
outside the release engine and the tag status, and more contexts would add
to an engine of 31,514 cells for 16 contexts (unit estimate) and would need
the commit parking to hold the banks for less time. Neither was changed,
and the cells of a larger engine were not counted. The trials above ran
only the workload run, with the seed of the bench, and their figures come
from the probe, not from the sign-off command.

Run Q2: enqueues first, deeper state queues, twenty contexts
============================================================

Run Q2 starts from run Q1's RTL and keeps its two peek ports, which gained
10 releases per 1,000 cycles for 113 cells and have been through the
pipeline model. A probe in a scratch copy of the bench timed each visit of
run Q1 in the measured window. A visit held its context for 44.1 cycles:
8.5 until its state read returned, 11.3 more to its first release, 10.9
between releases and 9.8 from its last release until the context was free,
mostly waiting for the descriptor that showed the next head to be too long.
The release port was idle in 1,136 cycles, and no context was eligible in
1,165. The enqueue buffer of the state crossbar was refused in 486 cycles,
413 of them because its bank served a context request in its turn.

Run Q2, at commit eb489d9, makes three changes (Calabar-ORS
microarchitecture, sections Ordering rules and Release engine):

- A state bank takes a waiting enqueue before the engine's request, and an
  engine request goes next after losing three transfers in a row. A
  refused enqueue stalls the whole stream, while a refused context request
  delays only its bank.
- A state bank queues ``BANK_QUEUE_DEPTH + 2`` (6) requests. Once the
  release side is faster, lists are shorter, more visits end in commits,
  and an operation on a parked word stops its bank's queue. With 4 entries
  the queue filled behind such an operation and refused the enqueue stream.
- The engine runs 20 contexts instead of 16, which covers the read
  latencies of more visits at once.

The engine's pipeline and the tag status are unchanged, so the pipeline
model was not changed or run again. Its bank input already takes the
enqueue of a cycle before any context request, which is the new rule
without the bound on the engine's wait.

Results
-------

The bench figures come from ``signoff run signoff/calabar_ors.toml -j 3
--only lock,design,bench --out build/signoff/bench`` on commit eb489d9,
which passed its 16 items in 116 s. The 5 directed runs of
``ors_case_tb`` were built with the same Verilator options and run with
their plusargs by hand, and each ended with BENCH PASS. The cells come from
``make -f flow/flow.mk synth FLOW_DIR=build/flow FLOW_CORES=2``, read from
``build/flow/1_synth.log``. The synthesized area with the macros rose from
33,618 to 35,117 um2.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run Q1
     - Run Q2
   * - ``release_permille``
     - 858
     - 952
   * - idle completion to release (cycles)
     - 20
     - 20
   * - bench runs passing
     - 12 of 12, 5 of 5 directed
     - 12 of 12, 5 of 5 directed
   * - enqueues taken in the window
     - 7,514
     - 7,914
   * - release port idle in the window (cycles)
     - 1,136
     - 387
   * - cells after synthesis
     - 137,318
     - 148,785

The workload run with seeds 1 to 5 instead of 12 gave 950, 950, 958, 954
and 952 (run Q1: 862, 862, 854, 863 and 861), each with an idle latency of
20 cycles.

Unit timing
-----------

``scripts/unit_timing.sh`` maps one unit on its own at SS with ideal wires.
The state bank is timed with its queue depth set to 6 in a scratch copy,
because the top sets it and the unit's own default stays 4. As in run Q1,
the engine's figure beside the reset path leaves out its reset register.
The top, whose only change is the state bank's depth, was not timed on its
own.

.. list-table::
   :header-rows: 1

   * - Unit, path group
     - fe629db (ps)
     - Run Q2 (ps)
   * - ``ors_state_xbar``, register to register
     - +338.3
     - +599.8
   * - ``ors_state_xbar``, from inputs
     - +320.0
     - +320.0
   * - ``ors_state_xbar``, to outputs
     - +113.9
     - +320.0
   * - ``ors_state_xbar``, cells
     - 4,682
     - 4,811
   * - ``ors_state_bank``, register to register
     - +305.8
     - +306.0
   * - ``ors_state_bank``, from inputs
     - +249.5
     - +259.9
   * - ``ors_state_bank``, cells
     - 3,074
     - 3,414
   * - ``ors_release_engine``, register to register
     - -765.6 (reset), +156.5 without it
     - -1,321.3 (reset), +18.1 without it
   * - ``ors_release_engine``, from inputs
     - +106.1 (``state_response``)
     - +61.3 (``state_response_valid``)
   * - ``ors_release_engine``, cells
     - 30,599
     - 37,845

The engine's worst path without the reset now runs from a context register
with a fanout of 60 through a chain of OR gates of a round-robin choice over
the 20 contexts, and keeps 18.1 ps, far below the 250 ps that the unit
estimate should keep for wires. The 20-context engine has not been placed.

Attempts
--------

Each trial ran only the workload run with seed 12 in a scratch copy of the
RTL with the probe, and none of them was committed except the last row.
Enqueue priority means that a state bank always takes a waiting enqueue
first. The release buffer lets a context hand a chosen head, other than a
tail, to a buffer of 4 or 6 entries that feeds the release port, with two
such heads chosen in a cycle, so that the context goes on with its next
step while the port is taken.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``release_permille``
     - Enqueues taken in the window
     - Port idle (cycles)
     - Backlog at the window's end
   * - run Q1, enqueue priority, 20 contexts, state queues of 8
     - 957
     - 7,997
     - 345
     - 586
   * - the same with tails first in the release choice
     - 958
     - 7,995
     - 339
     - 565
   * - run Q1, enqueue priority, 24 contexts, state queues of 8
     - 987
     - 7,947
     - 101
     - 254
   * - run Q1, enqueue priority, release buffer of 4, 16 contexts
     - 880
     - 7,979
     - 962
     - 1,223
   * - run Q1, enqueue priority, release buffer of 4, 20 contexts, state queues of 8
     - 969
     - 8,000
     - 250
     - 467
   * - the same with state queues of 6
     - 972
     - 7,990
     - 224
     - 432
   * - the same with state queues of 4
     - 957
     - 7,785
     - 346
     - 309
   * - the same with a release buffer of 6 and state queues of 6
     - 971
     - 7,958
     - 230
     - 393
   * - buffer of 4, queues of 6, next head peeked before its current head is covered
     - 977
     - 7,965
     - 182
     - 350
   * - buffer of 4, queues of 6, visit reads issued past a parked word
     - 976
     - 7,967
     - 191
     - 383
   * - both of the last two
     - 968
     - 7,998
     - 258
     - 477
   * - run Q2 (enqueues first with the bound, queues of 6, 20 contexts)
     - 952
     - 7,914
     - 387
     - 532

The 24-context engine is the only trial that came near the target, and it
estimates at 44,499 cells as a unit, 13,000 above run Q1's, which with the
deeper queues would take the block beyond the specification's 150,000
cells. The release buffer gained about 20. It was not synthesized, but its
4 entries of 66 bits alone are 264 flip-flops against the 1,215 cells left
in run Q2, and it changes the engine's pipeline, which the pipeline model
would have had to follow and be run again on. The peek and parked-word changes are within the spread of the
seeds.

What holds the rate now
-----------------------

In run Q2 a visit holds its context 48.0 cycles for 2.3 releases: 9.7
cycles for the state read, 13.7 to the first release, 12.4 between
releases and 9.5 after the last release. The contexts are busy in 19.5 of
20 on average, and 404 cycles of the window have no eligible context. A
context waits for its descriptor and link reads for about 6 cycles a step
and for the peek of the next head for 2 to 3 more, and the next step's
reads are issued only once the current head has been released, because a
context holds the data of one head. A rate of 1,000 needs the release port
busy in at least 7,996 of the window's 8,000 cycles, so the engine needs a
clear margin over one release a cycle, not just an average of one. That
margin needs either more contexts than the cell limit allows, or a context
that overlaps its next step with its release, which needs a second set of
head data per context and a change of the pipeline model.

Checks of the sources
---------------------

On commit eb489d9, ``signoff run signoff/calabar_ors.toml -j 3 --only
mutants --out build/signoff/mutants`` passed in 1,200 s, and ``--only
coverage --out build/signoff/coverage`` passed in 349 s. The draw over all
modules caught 26 of 30 mutants (23 failed a run and 3 hung), exactly the
bar, and the control draw 16 of 20, both as in run Q1 and by the design's
own bench alone. The survivors are the kinds that the verification
document lists, under new numbers: 17, 19 and 26 of the earlier draws, the
odd peek port's row select 50 held at 0 (29 in run Q1, 28 now), and in
control the lane pointer (91), the link bank's ``write_blocked`` match
(101), ``tail_open`` where it loads the payload (104) and ``nonempty`` of a
state answer stuck at 1 (106). None lies in the changed logic.

Coverage reached 99.6% of lines (2,265 of 2,275) and 99.3% of branches (693
of 698) with no exclusion. The unreached branches are the link crossbar's
refused write (``ors_link_xbar.sv`` line 79), the finder's stage-two match
(``ors_ready_finder.sv`` line 280), a visit read of an empty domain
(``ors_release_engine.sv`` line 1229), a release whose next peek is still
pending or out (line 1390) and one condition of the rule checks. The bound
on the engine's wait at the state banks is a condition and not a branch, so
coverage does not show that a run reaches it, and no run checks that a
stream of enqueues to one bank lets its context requests through.

Not done
--------

The rate of 1,000 is not met. The cells are 1,215 below the limit, so
there is no room for more contexts or the release buffer without taking
cells out elsewhere. The trials ran only the workload run with seed 12,
and their figures come from the probe, not from the sign-off command. The
pipeline model was not run, because the engine's pipeline did not change.

Run Q3: reads ahead
===================

Where the idle cycles come from
-------------------------------

A probe in a scratch copy of the bench recorded, in each cycle of the
measured window, what each context of run Q2's RTL waited for (commit
6da14fc, seed 12). The release port was idle in 387 cycles. In 185 of them
all twenty contexts were busy, and in the other 202 a context had just been
freed and took the finder's visit in that cycle. No cycle had a free
context and no visit on offer, so the finder does not idle the port. The
contexts' cycles in the window were spent as follows.

.. list-table::
   :header-rows: 1

   * - Context state
     - Context-cycles in the window
     - In the 387 idle cycles
   * - visit read
     - 31,347
     - 2,034
   * - descriptor read
     - 65,924
     - 3,384
   * - ready, waiting for the release port
     - 24,292
     - 403
   * - releasing
     - 7,613
     - 0
   * - ``tail0`` and its commit
     - 10,262
     - 576
   * - ending
     - 8,415
     - 588
   * - peek
     - 4,958
     - 299
   * - link read
     - 3,269
     - 200
   * - free
     - 3,902
     - 256

The descriptor reads take the largest share. In the 3,268 visits of the
window, 2,561 ended on a head whose descriptor showed it longer than the
deficit, and a visit learned that only from the descriptor of the head
after its last release, which it read after that release. The next head
was known to be done only 1.9 cycles before the current head left, on
average over 3,379 steps, because the early peek waited until the current
head's length was known to be covered. Consecutive releases of a visit were
12.4 cycles apart. A visit read took 1.6 cycles to reach its bank and 8.0
to 8.2 more to return, and a descriptor read 1.5 cycles in the pending set
and 4.1 from its lane to its answer (probes of the trials below). The
enqueue stream was taken in 7,914 of the 8,000 cycles (run Q2's record),
so the contexts, and the reads they wait for, hold the rate.

The change
----------

In run Q3 (Calabar-ORS microarchitecture, sections State banks and Release
engine) a context reads its next step ahead while its current head waits
for the release port. Once the current head's descriptor shows its length
covered and the peek shows the next head done, and the next head is not
``tail0``, the context issues the next head's descriptor and link reads.
The context keeps the data of one head, so an answer read ahead is taken
only if it returns in the cycle that releases the current head or later.
An earlier answer is dropped, and the read is issued again once its head is
current. The next head is also peeked as soon as its tag arrives, without
waiting for the current head's coverage.

Run Q3 starts from run Q2's RTL rather than from the main line's, because
run Q2's enqueue-first state banks are what let the enqueue stream keep up
(7,914 enqueues in the window against 7,514 in run Q1), and without that no
change of the engine alone can reach 1,000. Its two peek ports had already
been through the pipeline model.

With twenty contexts and state queues of 6 (commit 048175d) the workload
gave 966 and the block synthesized to 151,901 cells, 1,901 over the limit.
Run Q2 was not synthesized again, but the engine of 048175d maps to 1,647
cells more than run Q2's as a unit, so run Q2 would be about 150,250
cells on the present synthesis, which maps the register arrays before
synthesis, and not the 148,785 of its record. Commit 9335e8d therefore runs nineteen
contexts and state queues of 5, which synthesize to 147,475 cells.

Results
-------

The bench figures come from ``signoff run signoff/calabar_ors.toml -j 1
--only lock,design,bench --out build/signoff/bench``, which also runs the
11 directed runs of ``ors_case_tb``. The seeds other than 12 were run with
the bench built as the sign-off command builds it. The cells and the area
with the macros come from ``make -f flow/flow.mk synth FLOW_DIR=build/flow
FLOW_CORES=3``, read from its log. The enqueues taken, the port idle
cycles and the backlog come from the probe. Commit 048175d ran its bench
with ``-j 3``, and run Q2's bench was run again at commit 6da14fc. Run
Q2's seeds 1 to 5 are those of its record.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run Q2
     - 048175d
     - Run Q3, 9335e8d
   * - contexts, state queue depth
     - 20, 6
     - 20, 6
     - 19, 5
   * - ``release_permille``, seed 12
     - 952
     - 966
     - 955
   * - seeds 1 to 5
     - 950, 950, 958, 954, 952
     - 974, 962, 963, 960, 970
     - 950, 950, 952, 954, 955
   * - idle completion to release (cycles)
     - 20
     - 20
     - 20 for every seed
   * - bench items passing
     - 16 of 16 (at 6da14fc)
     - 16 of 16
     - 16 of 16
   * - enqueues taken in the window
     - 7,914
     - not counted
     - 7,888
   * - release port idle in the window (cycles)
     - 387
     - 275
     - 361
   * - backlog at the window's end
     - 532
     - 430
     - 478
   * - cells after synthesis
     - 148,785 on the older synthesis
     - 151,901
     - 147,475
   * - area with the macros (um2)
     - 35,117 on the older synthesis
     - 35,465
     - 34,826

In run Q3's window, 4,832 steps were read ahead and 4,830 of their heads
became current. At that point the descriptor read ahead was still out in
2,672 of them and had not yet left the pending set in 1,812, because the
current head is often chosen for release within a cycle or two of the
peek. 346 descriptor answers and 403 link answers came back before their
head was current and were dropped.

Trials
------

Each trial ran only the workload run with seed 12, in a scratch copy of the
RTL with the probe, and none was committed except 048175d and 9335e8d.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``release_permille``
   * - run Q2, 20 contexts, queues of 6
     - 952
   * - reads ahead into a second set of head data (length, handle, next tag) per context
     - 969
   * - the same, next head peeked as its tag arrives
     - 973 (engine 44,120 cells as a unit)
   * - the same, the step read ahead asks for its credit early
     - 970
   * - the same with 18 contexts
     - 945
   * - the same with 16 contexts
     - 893
   * - reads ahead without a second set, early answers dropped (048175d)
     - 966 (engine 39,492 cells)
   * - 048175d, release choice favouring contexts with reads ahead
     - 931
   * - 048175d, release choice favouring contexts without
     - 967
   * - 048175d, queues of 5
     - 949
   * - 048175d, 20 contexts, queues of 4
     - 920
   * - 048175d, 18 contexts, queues of 6
     - 941
   * - 048175d, 19 contexts, queues of 5 (9335e8d)
     - 955

The second set of head data kept the early answers and gained 7 more, but
its engine is about 4,600 cells larger than 048175d's. At a given cell
count, contexts and state queue entries gain as much as the reads ahead, so
the reads ahead pay only because they are cheap. Asking for the credit of
the step read ahead changed nothing, and the release choice is not what
idles the port either.

Unit timing
-----------

``scripts/unit_timing.sh`` maps one unit on its own at SS with ideal wires.
The state bank is timed with its queue depth set to 5 in a scratch copy,
because the top sets it and the unit's default stays 4. The engine's worst
path starts at its reset register, which drives 654 loads unbuffered, and
the figure beside it was taken with that register left out, by the same
timing setup on the same netlist. The tag status and the state crossbar did
not change after run Q2, whose figures stand, and the top was not timed on
its own.

.. list-table::
   :header-rows: 1

   * - Unit, path group
     - Run Q2 (ps)
     - Run Q3 (ps)
   * - ``ors_release_engine``, register to register
     - -1,321.3 (reset), +18.1 without it
     - -1,458.2 (reset), +105.9 without it
   * - ``ors_release_engine``, from inputs
     - +61.3 (``state_response_valid``)
     - +48.0 (``state_response_valid``)
   * - ``ors_release_engine``, to outputs
     - not recorded
     - +399.2 (``desc_read``)
   * - ``ors_release_engine``, cells
     - 37,845
     - 37,986
   * - ``ors_state_bank``, register to register
     - +306.0
     - +320.3
   * - ``ors_state_bank``, from inputs
     - +259.9
     - +241.7
   * - ``ors_state_bank``, cells
     - 3,414
     - 3,271

With one context fewer, the engine's worst path without the reset (a
context register with a fanout of 36 into the lane choices) keeps 105.9 ps,
still below the 250 ps that the unit estimate should keep for wires. The
reads ahead add the choice between a context's head and its next tag to
each request lane's entry, and five flags to each context, for about 1,650
cells at twenty contexts (39,492 against 37,845). The engine of run Q3 has
not been placed.

Pipeline model
--------------

The pipeline model now reads ahead as the engine does. A context whose head
could leave, whose next head is done and is not ``tail0``, issues the next
head's descriptor and link reads when its release is held. An answer that
returns before the release is dropped, the head that becomes current takes
the reads still out as its own and asks again for a dropped one, and a
visit that ends with reads ahead out keeps its context until they return.
The model has two contexts and releases a head in the cycle it is ready, so
its release could not be held with three tags, where a list long enough to
read ahead holds every tag. The first run ended with the five new covers
unhit and the state count of run Q1, and the input that held a peek for a
cycle (now ``port_loser``) may now also hold the release of a context that
could read ahead, as if another context of the design had the port.

``make model MODEL_THREADS=2`` on commit 04d123c, given two threads so
that the coverage and mutant checks could run beside it, found no error of
the ordering protocol in 53,030,325 states and 259,667,595 rules in 3,245
s, against 53,020,383 states before the change. The new covers were hit:

.. list-table::
   :header-rows: 1

   * - Cover
     - Hits
   * - step read ahead
     - 1,536
   * - release waits for the port
     - 3,312
   * - read ahead still out at the release
     - 4,256
   * - descriptor read ahead dropped
     - 1,056
   * - link read ahead dropped
     - 1,056

The run still failed, on one cover that was not hit, a visit that ends with
reads ahead out. With three tags all of them are in the list being read
ahead, so no other release can take the credit that the visit would stop
on, and the model cannot reach that state. Commit d745244 takes the cover
out and keeps the handling. The model was not run again after that,
because a cover changes no state, so a rerun would explore the same
states. A visit that ends with reads ahead out is therefore left to the
benches, and no check shows that a bench run reaches it. The message model
did not change and passed again in 210 s.

A copy of the model that reads ahead without the peek, taking the next
head's descriptor before it is done, failed after 103,679 states in 3 s,
on the read of a descriptor that no completion had written.

Checks of the sources
---------------------

``signoff run signoff/calabar_ors.toml -j 1 --only coverage --out
build/signoff/coverage`` on commit 72448dd passed in 736 s with 99.6% of
lines (2,324 of 2,334) and 99.3% of branches (711 of 716), and 99.2% of
branches by the design's own bench alone. The unreached branches are those
of run Q2 but one: the link crossbar's refused write (``ors_link_xbar.sv``
line 79), the finder's stage-two match (``ors_ready_finder.sv`` line 280),
a visit read of an empty domain (``ors_release_engine.sv`` line 1257) and
one condition of the rule checks. Run Q2's unreached release whose next
peek is still pending or out is now reached, and its other arm (line 1453),
a release whose next head was never peeked, is not. Since the next head is
peeked as soon as its tag arrives, and a head leaves only with its link
answer in hand, that arm can no longer be reached.

``signoff run signoff/calabar_ors.toml -j 3 --only mutants --out
build/signoff/mutants`` on commit e590831, whose RTL is that of 72448dd,
passed in 1,310 s. A first run stopped on a full disk, shared with other
work on the machine, while writing its table, and gave no verdict. The
draw over all modules caught 26 of 30 mutants, exactly the bar, and the
control draw 16 of 20, both as in run Q2. The survivors are the kinds that
run Q2 left, under its numbers or the next ones: 17 (the enqueue buffer's
``pop``), 19 (the leaf macro's read enable held at 1), 26 (a bit of
``first_link_fired`` in the first watch) and 28 (the odd peek port's row
select 50 held at 0), and in control the state lane's round-robin pointer
(92), the link bank's ``write_blocked`` match (102), ``tail_open`` where it
loads the payload (105) and ``nonempty`` of a state answer stuck at 1
(107). None lies in the logic of the reads ahead.

Not done
--------

The rate of 1,000 is not met. Run Q3 gives 955, three more than run Q2,
with 1,310 fewer cells than run Q2's record and about 2,800 fewer than run
Q2 would map to on the present synthesis. At twenty contexts and queues of
6 the reads ahead gained 14 for about 1,650 cells of the engine, and the
sixth state queue entry gained 17 for about 1,150 cells (143 a bank as a
unit). One context and one queue entry together came to 4,426 cells of
the synthesized block (151,901 against 147,475). Reaching 1,000 needs
cheaper contexts, so that more than twenty fit within the limit (24
contexts with queues of 8 gave 987 in run Q2's trials), or a second set of
head data much cheaper than the 4,600 cells of the trial above. Neither
was tried.

Run Q2's configuration and the trials were not synthesized on the present
flow, and their cells are unit estimates. The trials ran only the workload
run with seed 12. The 19-context engine has not been placed. No rule
assertion of ``rtl/ors_rule_checks.sv`` looks at the reads ahead, so a
dropped answer that were used would show only as a wrong release in the
reference model of the bench. The benches needed no change.

These weaknesses remain. The engine's worst path without its reset keeps
105.9 ps in the unit estimate, below the 250 ps it should keep for wires,
and its reset register drives 654 loads. The reads ahead spend lane and
bank bandwidth on answers that are dropped, 749 in run Q3's window. A
visit that ends with reads ahead out holds its context until they return.
The pipeline model reaches the reads ahead only through an input that
holds a release, and it has two contexts and three tags, so it does not
show a read ahead that waits many cycles behind other contexts. The
``else`` arm at line 1453 of ``ors_release_engine.sv`` is now unreachable
and was left in, so that the synthesized RTL stays that of 9335e8d.

Run Q4: the rate over the traffic that the target covers
========================================================

The workload run measures its rate on 64 domains, two in each port, with
the reset ``QUANTUM`` of 2048. The specification's sustained rate covers
any traffic over 64 or more domains with enqueues and completions offered
in every cycle and with credit and quanta that do not limit the ports. Run
Q4 measures the RTL of commit 1b8bfdf over many such spreads of domains,
and times how long a visit holds its engine context.

What was run
------------

``tests/rate_sweep.sh`` builds the case bench and runs its ``rate`` case
once for each spread, two runs at a time, and prints a table with the
worst. Every run sets ``QUANTUM`` 9216 on every port, tops up the credit of
every port of the traffic (no window had a port-cycle without credit),
offers an enqueue in every cycle while a tag is free, and completes each tag
one cycle after its enqueue, in order, or up to 32 cycles later where the
table says so. Lengths are 64 to 1,518 bytes unless the table says
otherwise. A window of 4,000 cycles follows 160 cycles without credit and a
warm-up of 600 cycles. The rows after a pause measure 2,000 cycles that
start 40 cycles after 200 or 400 cycles without credit, once every port
has had its first credit. The steady rows warm up for 12,000 cycles, by
which time every tag is queued and enqueues wait for releases. Each run
also prints the lowest and highest count of its 1,000-cycle slices, and
each ended with ``BENCH PASS``.

The hold times come from a probe bound into the release engine in a
scratch build that was not committed. It timed every visit that started in
the window from the cycle in which the finder's visit took a context to the
cycle in which the context decided to end the visit, and to the cycle in
which the context became free.

Results
-------

Each figure is the rate in releases per 1,000 cycles of one run, or the
range over the runs of that row, at ``BANK_QUEUE_DEPTH`` 4.

.. list-table::
   :header-rows: 1
   :widths: 52 12 16 20

   * - Traffic
     - Runs
     - Rate
     - Slices
   * - 64 domains, two in each port, indices 0 and 1 (the workload's)
     - 1
     - 883
     - 855 to 908
   * - the same, enqueued in turn
     - 1
     - 931
     - 916 to 942
   * - 64 domains, two in each port, 12 other pairs of indices
     - 12
     - 879 to 915
     - 849 to 935
   * - 64 domains, two in each port at random indices
     - 6
     - 863 to 918
     - 818 to 939
   * - 64 domains, two in each port, 0 to 63 bytes
     - 1
     - 889
     - 871 to 918
   * - 64 domains on ports 0 to 7
     - 1
     - 904
     - 890 to 930
   * - 128 domains, four in each port
     - 2
     - 900 to 932
     - 884 to 950
   * - 128 domains, completions 1 to 32 cycles late
     - 3
     - 895 to 924
     - 870 to 942
   * - 256 domains at random
     - 1
     - 900
     - 855 to 937
   * - 256 domains in turn, eight in each port
     - 1
     - 610
     - 608 to 612
   * - 256 domains in turn
     - 1
     - 696
     - 682 to 723
   * - 512 domains at random
     - 1
     - 701
     - 688 to 711
   * - 512 domains in turn
     - 1
     - 583
     - 517 to 628
   * - 1,024 domains at random
     - 1
     - 605
     - 588 to 623
   * - 1,024 domains in turn (one run with lengths of 64 to 128 bytes)
     - 5
     - 477 to 496
     - 426 to 568
   * - 1,024 domains in turn, completions 1 to 32 cycles late
     - 1
     - 472
     - 447 to 517
   * - 1,024 domains in turn, after a pause of 200 cycles
     - 3
     - 471 to 487
     - 424 to 565
   * - 1,024 domains in turn, after a pause of 400 cycles
     - 1
     - 522
     - 415 to 570
   * - all 4,096 domains at random (one run with lengths of 64 to 128
       bytes)
     - 4
     - 506 to 518
     - 481 to 535
   * - all 4,096 domains at random, at most 512 tags queued
     - 1
     - 526
     - 479 to 553
   * - all 4,096 domains at random, after a pause of 400 cycles
     - 1
     - 530
     - 501 to 548
   * - steady, all 4,096 domains at random
     - 1
     - 594
     - 588 to 605
   * - steady, 1,024 domains at random
     - 1
     - 709
     - 705 to 714
   * - steady, 256, 512 and 1,024 domains in turn (one run with
       completions 1 to 32 cycles late)
     - 5
     - 691 to 696
     - 685 to 700
   * - steady, 64 domains, two in each port
     - 1
     - 890
     - 848 to 925

The worst figure of the sweep is 471, with 1,024 domains enqueued in turn
in the 2,000 cycles that start 40 cycles after an egress pause of 200
cycles (seed 3). The lowest 1,000-cycle slice is 415, in the first
thousand cycles after a pause of 400. No traffic reached 1,000. The spread
sets the rate through the number of heads that a visit can release. With
two or four domains in each port the backlog stays at 100 to 250 tags
spread over few domains, so a visit releases several heads, and the rate
lies between 863 and 932. Spread over 1,024 or 4,096 domains, the 2,048
tags leave about one head to a domain, so nearly every visit releases one
head, and the rate falls to the rate of visits. Enqueues in turn reach
every domain before any gets a second tag, which is why they run slower
than random picks over the same domains. Once every tag is queued, the
domains hold two or more tags each and the rate rises to about 700, and to
594 over all 4,096 domains.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Probe, window of 4,000 cycles
     - Visits a cycle
     - Contexts busy
     - Start to decision (cycles)
     - Start to free (cycles)
   * - all 4,096 domains at random
     - 0.469
     - 15.49
     - 32.9 (14 to 100)
     - 34.0
   * - 1,024 domains in turn
     - 0.462
     - 15.50
     - 33.4 (14 to 111)
     - 34.4
   * - 64 domains, two in each port
     - 0.298
     - 15.67
     - 52.0 (14 to 152)
     - 53.6
   * - one domain, ``QUANTUM`` 128 and 128-byte heads
     - 0.015
     - 0.59
     - 37
     - 39

All 16 contexts are busy in nearly every cycle under each of the loaded
traffics. At 34 cycles from the visit start to a free context, 16 contexts
carry 16 / 34 = 0.47 visits a cycle, which is what the probe counted, so
the hold time alone explains the rate of about 500 when a visit releases
one head. The 14-cycle shortest hold is the plan's quiet path with a
fix-up. A lone domain whose visits release one head each is visited every
65.0 cycles: 39 cycles in its context, because the visit reads the next
head's descriptor before it decides, and 26 from the decision to its next
visit. The plan's visit-context budget now gives these hold times in place
of the 10 and 14 cycles from which it had derived one visit a cycle.

The probe was run again with the same traffic and seeds on the RTL of
commit ab0ef17, which adds the ready finder's new round after domain 127
and the early release of a visit's first head that is not ``tail0``. Over
all 4,096 domains at random the finder started 0.474 visits a cycle, and a
visit held its context 32.5 cycles to its decision (14 to 92) and 33.5
until it was free. Over 1,024 domains in turn the figures were 0.461, 33.4
(14 to 97) and 34.5. With 64 domains, two in each port, a visit released
3.3 heads instead of 3.0 and held its context longer, 55.9 cycles to its
decision (16 to 166) and 57.6 until free, so the visits fell from 0.298 to
0.275 a cycle while the rate of that run rose from 883 to 918. The lone
domain was visited every 65.0 cycles as before, with 37 cycles to the
decision and 39 in its context. The rates of the two runs over many domains
rose from 511 to 515 and from 486 to 491.

Queue depth
-----------

``tests/rate_sweep.sh -q -d 2`` and ``-d 8`` ran the rows of the workload's
rate windows on a copy of the top with another ``BANK_QUEUE_DEPTH``, as
side figures. The block keeps its depth of 4.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Traffic (4,000 cycles, or 2,000 after the pause)
     - Depth 2
     - Depth 4
     - Depth 8
   * - 64 domains, two in each port, indices 0 and 1
     - 719
     - 883
     - 940
   * - 128 domains, four in each port
     - 837
     - 932
     - 936
   * - 64 domains, two in each port, 0 to 63 bytes
     - 713
     - 889
     - 953
   * - 64 domains on ports 0 to 7
     - 867
     - 904
     - 951
   * - all 4,096 domains at random
     - 520
     - 511
     - 512
   * - 1,024 domains in turn
     - 494
     - 486
     - 544
   * - 1,024 domains in turn, after a pause of 200 cycles
     - 478
     - 477
     - 512

Deeper queues help the spreads of few domains to a port, whose visits
release several heads, and change little where a visit releases one. At
depth 8 the slices of 1,024 domains in turn ran from 385 to 645, so the
windows of that row are less stable there.

Rate windows in the workload run
--------------------------------

The main bench has twelve runs, the most that the sign-off command allows,
and a run that fails with no mutant inserted stops the mutant check, so the
rate case cannot be judged as a run of its own. The workload run now ends
its random mix with six rate windows of 2,000 cycles at ``QUANTUM`` 9216
on every port, each after a warm-up of 600 cycles (40 after the pause in
the last), and prints the lowest as ``FIGURE rate_permille``. Three windows
carry the traffic of the former rate case and three the slowest spreads of
the sweep. The windows' credit comes on top of what the random mix left,
so their pause holds back only new credit. The generator picks its domains
at random, so the windows over 1,024 domains in turn are fed by a task of
their own beside it. ``FIGURE rate_windows_start_ns`` marks where the
windows begin, and the power analysis takes the workload run's activity up
to it, so the activity of the original part of the run is measured as
before, except for its idle latency and final drain. The quanta return to
2048 before the idle latency. The run's own ``release_permille`` is
measured as before and stays at 848.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Window (``+test=workload +seed=12``)
     - Rate
   * - 128 domains, four in each port
     - 905
   * - 64 domains, two in each port, 0 to 63 bytes
     - 826
   * - 64 domains on ports 0 to 7
     - 894
   * - all 4,096 domains at random
     - 473
   * - 1,024 domains in turn
     - 436
   * - 1,024 domains in turn, 40 cycles after a pause of 200
     - 438

The windows are shorter than the sweep's, and they follow the random mix
rather than a reset, so their figures lie below the sweep's for the same
spreads. ``signoff/calabar_ors.toml`` holds the figure, read as
``bench_rate_permille``, to at least 1,000 in a project goal, and its
pending row gives the figures above.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Workload run (``+test=workload +seed=12``)
     - Before (1b8bfdf)
     - After
   * - core cycles (``FIGURE cycles``)
     - 31,078
     - 45,595
   * - run time in the sign-off command's bench check
     - 3.00 s
     - 3.74 s and 5.32 s
   * - twelve runs together in that check
     - 29.7 s
     - 31.4 s and 34.8 s
   * - five runs back to back on the same binaries
     - 2.7 to 4.2 s
     - 3.7 to 5.8 s

The machine was shared with other work, so the times vary by a second or
more from run to run. The bench check of 1b8bfdf was run once, from a copy
of that commit with ``--only bench``, and the check after the change twice,
in the two sign-off runs below.

Sign-off
--------

``signoff run signoff/calabar_ors.toml -j 2 --only lock,design,bench,goals
--out build/signoff/h6`` passed design (14 of 14 items) and bench (16 of
16 items, the twelve runs ending with ``BENCH PASS``). The lock check was
not applicable in this working copy, which has no locked copy beside it,
so it compared nothing. The first run, before the pending row of the new
goal was added, failed the goals check on ``bench_rate_permille``. The
second, with the row, printed:

.. code-block:: text

   ERROR goals        1 of 4 items passed, 0 s
           error die_area_um2: this run measured no figure die_area_um2; ...
           fail bench_release_permille: 848 (at least 1000) [open: ...]
           fail bench_rate_permille: 436 (at least 1000) [open: ...]
   figures: bench_cycles=45595 bench_release_permille=848
   bench_rate_windows_start_ns=19821 bench_rate_permille=436
   bench_ready_latency_cycles=20

Both rates are listed as open. ``die_area_um2`` comes from the layout,
which a run on the sources does not read, and it makes the goals check an
error there.

Open items
----------

The rate of 1,000 is not met on any traffic of more than a few domains to
a port, and the worst figure, 436 in the workload run and 471 in the
sweep, lies at about half of it. A rate near 1,000 over 1,024 domains or
more needs one visit a cycle, which at the present hold time of 34 cycles
needs about 34 contexts, or a hold time near 16 cycles with the present
16.

These weaknesses remain. The sweep's windows of 4,000 cycles after a
warm-up of 600 measure a backlog that is still growing, and the rate rises
to about 700 once every tag is queued, so the figure depends on the window
as well as on the spread. The slices of a window of 1,024 domains in turn
vary from 415 to 570. The sweep used one seed for most spreads. The probe
is a scratch build, and its hold times were not measured at depths 2 and
8. The workload's windows ran with the credit that the random mix left, so
their pause is not a true egress pause, and the idle latency and final
drain of the workload run no longer add to the power analysis's activity.
The power check and the gate-level runs, which repeat the workload run
with its longer windows, were not run.

Run Q5: the sweep on the mended RTL
===================================

Run Q5 repeats run Q4's sweep on the RTL of commit ab0ef17, which ends a
DRR round after a pick of a port's domain 127 and releases the first head
of a visit that is not its ``tail0`` two cycles earlier. The command is the
same, ``tests/rate_sweep.sh -j 2`` at ``BANK_QUEUE_DEPTH`` 4, with the same
57 rows and seeds. It took 4 min 12 s, and every run ended with
``BENCH PASS``.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Traffic
     - Run Q4 (1b8bfdf)
     - Run Q5 (ab0ef17)
   * - 64 domains, two in each port, indices 0 and 1 (the workload's)
     - 883
     - 918
   * - 64 domains, two in each port, other and random pairs, and in turn
     - 863 to 931
     - 877 to 918
   * - 64 domains, 0 to 63 bytes; 64 domains on ports 0 to 7
     - 889; 904
     - 890; 932
   * - 128 domains, four in each port, and with completions up to 32
       cycles late
     - 895 to 932
     - 893 to 919
   * - 256 domains at random
     - 900
     - 781
   * - 256 domains in turn, and eight in each port in turn
     - 610 to 696
     - 605 to 689
   * - 512 domains at random; in turn
     - 701; 583
     - 703; 588
   * - 1,024 domains at random
     - 605
     - 638
   * - 1,024 domains in turn, also with completions up to 32 cycles late
     - 472 to 496
     - 484 to 497
   * - 1,024 domains in turn, after a pause of 200 cycles; of 400
     - 471 to 487; 522
     - 473 to 480; 528
   * - all 4,096 domains at random, also with a limited backlog and after a
       pause of 400
     - 506 to 530
     - 498 to 528
   * - steady, all 4,096 domains at random
     - 594
     - 579
   * - steady, 256 to 1,024 domains at random or in turn
     - 691 to 709
     - 694 to 706
   * - steady, the workload's 64 domains
     - 890
     - 873

The worst is 473, for 1,024 domains in turn in 2,000 cycles that start 40
cycles after a pause of 200 (seed 1), and its lowest 1,000-cycle slice is
429. Among all rows the lowest slice is 415, after a pause of 400. The
spreads of two to four domains to a port gain from the earlier head
release. The 256 domains at random lose 119. A likely cause, not shown
by a probe, is that a port whose domain 127 was backlogged used to start
its next round before the visits of the last one had ended, so that its
domains had more visits than a round allows. The workload run's six rate windows give 439 at worst on this RTL
(1,024 domains in turn), and its own window 849.
