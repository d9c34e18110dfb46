Protocol models
===============

The ordering protocol of ``calabar_ors`` is checked by two Murphi models in
``model/``, run with Rumur. ``ors_messages.m`` treats each unit as an agent that
exchanges messages, and any message can be delayed for any time that the
ordering rules allow. ``ors_pipeline.m`` runs the same protocol cycle by cycle,
with the queues, pipeline stages, registers and bypasses of the
microarchitecture specification (Calabar-ORS microarchitecture, sections
Ordering rules, Tag status, Ready finder, Release engine and Credits). Both
models are written at the smallest size at which requests meet on one word,
one tag, one port and one leaf word. The plan, section Ordering, asks for them
before the RTL.

Running the models
------------------

You need Rumur from the Debian package ``rumur``. The top Makefile includes
``model/model.mk``, and ``make model`` generates, compiles and runs both
verifiers in ``build/model/``, with four threads and ``-O2 -mcx16``. The
target fails when a verifier reports an error, including a cover property that
was never hit. Each log is kept as ``build/model/<model>.log``, or as
``<model>.log.run`` after a failure, with the counterexample trace at its end.
The models are not run in CI.

Size of the models
------------------

Both models place two domains in one state word of one state bank and in one
port, so that the domains share forwarding, the parked commit and the credits.
In the real mapping the two halves of a state word belong to different ports.
The protocol rules do not depend on the mapping, so the shared port only adds
collisions.

.. list-table::
   :header-rows: 1

   * - Item
     - Design
     - ``ors_messages``
     - ``ors_pipeline``
   * - domains, ports
     - 4,096, 32
     - 2, 1
     - 2, 1
   * - tags
     - 2,048
     - 3
     - 3
   * - contexts
     - 16
     - 2
     - 2
   * - credit of the port
     - 0 to 4,095
     - 0 to 2
     - 0 to 2
   * - lengths, quantum
     - 1 to 16,383, up to 9,216
     - 1 or 3, 2
     - 1 or 3, 2
   * - state, descriptor and link banks
     - 8, 8, 4
     - 1, 1, 1
     - 1, 1, 1
   * - state bank queue
     - ``BANK_QUEUE_DEPTH``
     - 2
     - 2
   * - descriptor queue, link read and write queues
     - per bank
     - none (reads answered on acceptance)
     - 2, 1, 1
   * - head change and event queues
     - per bank, 2 lanes
     - 2, 2
     - direct, 2 lanes
   * - leaf words, pending slots, drain level, hold time
     - 64, 16, 12, 24 cycles
     - none (leaf bit and mask per domain)
     - 2, 3, 2, 1 cycle

The quantum of 2 with lengths 1 and 3 lets a visit release two heads, and lets
a visit end short of a long head so that the deficit is carried over. The
deficit therefore runs from 0 to 4, which is the quantum plus the longest
length less one.

In ``ors_pipeline`` each domain has its own leaf word. The finder keeps one
pending slot per word, and ``event_ready`` is low while two slots are in use,
which is the scaled form of the 16 slots and the drain level of 12.

Message model
-------------

``ors_messages.m`` has one rule for each step of each unit: the enqueue port,
the completion port, the credit port, the state bank (enqueue to an empty
domain, enqueue behind a tail, link write accepted, visit read, commit read and
park, commit write, update and fix-up), the tag status, the finder events and
pick, and the steps of a context (visit read, step, commit, descriptor and link
reads, release, stop, decision, fix-up). A bank serves its queue in order and a
parked commit holds every later request, because the model has one word. A
descriptor or link read returns the value that it would see after every
earlier write to its address. Any message that arrives in a state that does not
expect it is an error, for example a response to a context that did not ask, a
decision without a parked commit, ``EVENT_SET`` of a ready or visited domain,
or ``EVENT_CLEAR`` of a domain outside a visit.

Pipeline model
--------------

``ors_pipeline.m`` has one rule per clock cycle, in which every unit advances
together. The cycle is parameterized by its inputs: at most one enqueue or one
completion, a credit return, and in a cycle without these, another state bank
holding the link write port (up to three cycles in a row). Internal behaviour
is deterministic, with the lower context first at the state bank, the
descriptor and link queues, ``credit_take`` and the release port. The enqueue
port has priority over the contexts at the state bank queue, and the
completion's descriptor write has priority over the contexts' reads.

.. list-table::
   :header-rows: 1

   * - Path
     - Cycle N
     - Cycle N+1
     - Cycle N+2
   * - state bank
     - read of the queue head
     - data registered
     - logic, write, response, head change
   * - descriptor and link banks
     - queue head served
     - data registered
     - context uses the data
   * - ready finder
     - summary pick and leaf read
     - data registered
     - overlay of the slots, leaf pick, mask, ``visit_start``
   * - ``ts_peek``
     - issued
     - answer used
     -
   * - completion
     - accepted
     - ``ts_complete`` with the descriptor write
     -
   * - ready events
     - made by the tag status
     - applied by the finder
     -

The state bank uses one port a cycle. The logic stage writes first, then a
decided parked commit, then a new read. Forwarding is modelled by its result,
which is that the logic stage computes on the word as written by every older
request.

Properties
----------

.. list-table::
   :header-rows: 1

   * - Property
     - How it is checked
     - Models
   * - ownership
     - a release is of a tag owned by the visited domain, and a released tag is
       free for an enqueue in the next cycle
     - both
   * - data
     - a release carries the length of its own completion, and a read of a
       reused tag's old descriptor or link is an undefined read
     - both
   * - order
     - a release is the oldest open tag of its domain, and a domain with
       nothing in flight holds exactly its open tags, linked in arrival order
     - both
   * - ready bit
     - a domain with nothing in flight is ready exactly when its head is done,
       and an empty domain has no set leaf bit
     - both
   * - finder count
     - the count of a word plus its picks in flight equals its ready unmasked
       domains
     - pipeline
   * - credits
     - reservations never exceed the credit
     - both
   * - deficit
     - the deficit stays within the quantum plus the longest length less one
     - both
   * - deadlock
     - in the message model, Rumur liveness shows that all open tags can be
       released from every state. In the pipeline model, a drain from every
       state (no enqueues, the oldest open tag completes and a credit returns
       each cycle) completes or releases a tag at least every 40 cycles
     - both

Cover properties show that the interesting cases are reached: each commit
outcome, a release beyond the reserved credit, a visit that stops on its
deficit, a kept deficit, an enqueue held behind a parked commit, a decision
held back by a full head change queue, a link read answered from a queued
write, an enqueue waiting for the link queue, a set and clear cancelled in a
slot, a slot written early by the drain level, ``event_ready`` low, and a
completion and a head change of one tag in one cycle.

The cases of the design review that concern ordering are checked as follows.
The early commit that removed the last tag before its length was known is now
the parked commit, and both models exercise every outcome of it. The set that a
clear cancelled, leaving an empty domain ready, would show as ``EVENT_SET`` of a
domain in a visit, which is an error in both models, and as a set leaf bit of
an idle empty domain. The leaf write port at half rate is replaced by the
pending slots, whose toggle masks, hold time and early drain the pipeline model
runs against the finder count. The core reset that lost credits is not part of
the protocol and is left out.

Results
-------

Both runs used Rumur v2025.02.02-1 with four threads on the shared 15-core
machine. The times are those of the verifier runs alone.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``ors_messages``
     - 5,532,231
     - 23,327,889
     - 179 s (44 s search, the rest liveness)
     - no error, every cover hit
   * - ``ors_pipeline``
     - 9,944,343
     - 40,400,497
     - 159 s
     - no error, every cover hit

Each check was seen to fail on a model with a known fault: the counterexamples
below, a reservation that is never dropped (the liveness and drain checks), a
slot written while a leaf read of its word is in flight (``leaf pick found no
ready domain``), and a request issued behind a commit in flight (``second
parked commit on one word``).

Rules decided while writing the models
--------------------------------------

These rules are not stated by the specification. The models assume them, and
the RTL must follow them.

1. ``STATE_COMMIT`` carries ``tail0`` in its tag field, which the bank writes
   as the head for ``COMMIT_KEEP`` and ``COMMIT_MOVED``.
2. A bank issues no request while an older ``STATE_COMMIT`` to the same word is
   in its pipeline or parked. Without this a later request of the word is
   already in the pipeline when the commit parks.
3. The state bank port is given to the logic stage, then to a decided parked
   commit, then to a new read. One head change leaves a bank in a cycle.
4. A visit whose peek finds ``tail0`` not done ends with ``STATE_UPDATE`` at
   ``tail0`` with the deficit cleared. ``STATE_COMMIT`` is issued only when the
   step of ``tail0`` is taken.
5. The first head of a visit is not peeked, because it is done by the event
   that made the domain ready. The models assert it.
6. ``ts_peek_done`` includes every set and clear of the peek cycle, as
   ``ts_lookup_done`` does.
7. ``STATE_FIXUP`` writes the deficit left after ``tail0``, which is kept.
8. ``COMMIT_MOVED`` takes the credit with the decision. ``tail0`` leaves later,
   once its link read has returned.
9. A context ends only after every read that it issued has returned, so that no
   response reaches a context that has started another visit.
10. A link read takes its value when it is accepted, from the newest queued
    write to its address or else from the macro. A queued write is not written
    while an older read of its address that was not forwarded waits. A read and
    a write accepted in one cycle count the write as older.
11. The finder makes a summary pick only while more contexts are free than
    picks are in flight, so that ``visit_start`` never holds a leaf pick.
12. A leaf read is in flight from the cycle it is issued until its data is
    registered. The overlay in the next cycle uses the slots as they were at the
    start of that cycle.
13. An event for a word whose slot is written in the same cycle goes into that
    slot after the write. A slot whose toggle mask has returned to zero stays
    allocated until it is written. The oldest eligible slot is written first.
14. ``event_ready`` is registered high when the slots in use, the new slots
    needed by the events already in the lanes, and two more fit in the slots.
15. The event of a completion goes in the lane ahead of the event of a head
    change of the same cycle.
16. Up to one ``credit_take`` and one release are made in a cycle.

Counterexamples
---------------

Each counterexample below was found against the contract as written. The
contract was judged wrong in each case, and the models now carry the fix. The
microarchitecture specification must take the fix, and the top-level testbench
must carry the test. Each trace was taken from a run of the model with its fix
removed.

Commit decision before the commit is parked
  Found by ``ors_messages``. A domain holds one done tag whose length exceeds
  its deficit and the quantum. The visit sends ``STATE_COMMIT`` and the
  descriptor read of ``tail0``, and the commit waits in the bank queue behind
  another request. The descriptor returns first, ``COMMIT_KEEP`` is known from
  the length alone, and the context sends the decision, which reaches a bank
  with nothing parked. The contract says the decision is sent once the
  descriptor and the credit check are known.

  Fix: a context sends ``commit_decision`` only after the commit's
  ``state_response`` has also returned.

  Test: program the quantum of port 0 to 64, enqueue tag 5 to domain 0 and
  complete it with length 200, while enqueues to domain 2048 (the other half of
  the state word) arrive in every cycle, so that each commit of domain 0 waits
  in the bank queue. Tag 5 must be released on the fourth visit, and every tag
  of domain 2048 must leave in order.

Head released before its link read is accepted
  Found by ``ors_messages``. Domain 1 holds T1 and T2, both done. The visit
  issues the descriptor and link reads of T1, the descriptor read is accepted
  and returns, and T1 is released while the link read still waits at the link
  xbar. T1 is enqueued again to empty domain 0 and T0 is appended behind it,
  which writes ``link[T1] = T0``. The link read of the visit then returns T0,
  and the visit walks into domain 0.

  Fix: a head leaves on the release port only after the link read of its step
  has been accepted by the link bank. Issuing the two reads of a step in one
  cycle, only when both are ready, meets this.

  Test: enqueue tags 8 and 9 to domain 1 and complete both. Keep link bank 0
  busy with appends behind tails whose ``tag[1:0]`` is 0 in other domains.
  Enqueue tag 8 to domain 3 in the cycle after it leaves, then tag 12 to domain
  3. Domain 1 must release 9 next, and domain 3 must release 8 then 12.

Commit decision while head changes are stalled
  Found by ``ors_messages``. ``commit_decision`` has no ready, and the commit
  write of ``COMMIT_KEEP`` or ``COMMIT_EMPTY`` sends a head change. When the
  finder cannot take events, the tag status takes no head changes, so a bank
  that writes on the decision has nowhere to put its head change.

  Fix: the bank holds the decision in its park register until the port is free
  and the head change can be sent. The word stays parked until then.

  Test: fill the finder's pending slots by completing the heads of domains in
  16 different leaf words in consecutive cycles (domains 0, 64, 128 and so on),
  while single-tag visits in other words end with ``COMMIT_EMPTY``. Every tag
  must be released once, in order, and no domain may stay ready or unready by
  mistake.

Old tail released after a later visit's release
  Found by ``ors_messages``. Domain 0 holds T2 alone. The visit decides
  ``COMMIT_EMPTY`` and the bank empties the domain, but T2 has not yet left the
  release port. T0 is enqueued to domain 0 and completed, a new visit starts,
  and it releases T0 before T2 leaves. The same happens for ``COMMIT_MOVED``
  when the fix-up is sent before ``tail0`` leaves. The contract only requires
  that ``tail0`` leaves after the bank accepts the decision.

  Fix: for ``COMMIT_EMPTY`` the context takes the release port in the cycle it
  sends the decision, and ``tail0`` leaves then. For ``COMMIT_MOVED`` the
  fix-up is sent only after ``tail0`` has left. Every release of a visit leaves
  before the request that ends the visit.

  Test: enqueue tag 2 to domain 0 and complete it. Enqueue tag 0 to domain 0
  and complete it in the next cycle, at an offset of 1 to 20 cycles after the
  completion of tag 2, one run for each offset, while 15 other ready domains on
  ports with credit keep the release port busy. The release port must show tag
  2 before tag 0 in every run.

Credit taken beside a pick of the same port
  Found by ``ors_pipeline``. Port 0 has credit 1 and no reservations, so
  ``port_open`` is high. In one cycle a visit that has used its reservation
  takes a credit for ``tail0``, and the summary pick of another domain on the
  port reserves one. Both saw credit above reservations, so the credit drops to
  0 with one reservation left, and the new visit releases without a credit.

  Fix: a take without a reservation needs credit above the reservations plus
  the reservation made by the summary pick in the same cycle.

  Test: set the quantum of port 0 to 4,096, enqueue two tags of length 64 to
  domain 0 and one to domain 1, and complete them. Return two credits, then one
  more at an offset of 0 to 20 cycles after the first release, one run for each
  offset. The number of releases on port 0 must never exceed the credits
  returned, and all three tags must leave.

What the models leave out
-------------------------

- Stray and duplicate completions, ``ts_lookup`` and the drop counter. These
  are left to the error-injection testbench run.
- Resets, the APB registers and the quantum crossing. The quantum is a
  constant.
- More than one bank of each kind, and the crossbars between eight state banks
  and four link banks. The pipeline model shows the other banks only as up to
  three cycles of link write port taken in cycles without inputs.
- Sixteen contexts, 32 ports and the round-robin pointer across ports, and two
  picks in flight on one leaf word, because each domain has its own word and
  the count of a word is 0 or 1.
- The buffer handle, credit counts above one per return, and the 12-bit
  saturation of the credit counter.
- In ``ors_pipeline``, an enqueue and a completion in the same cycle, and link
  stalls in cycles with inputs. Both were cut to keep the run under five
  minutes. The drain checks one fixed order of inputs, so it shows that the
  block can drain, and the message model's liveness covers every order.
