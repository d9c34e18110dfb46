Release rate with two peek ports
================================

Neither attempt below is in the design. Their specification, model and RTL
commits are kept on a side branch of the history, joined by merge be60ca5
without their changes, so the design, the microarchitecture document and
the benches on the main line stay at the microarchitecture of 6e3c76e. A
third attempt is needed before the rate is listed as missed for good.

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
