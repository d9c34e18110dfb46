Calabar-ORS microarchitecture
=============================

This document fixes the units of ``calabar_ors``, the signals between them
and the rules that keep each domain's list in order. Types and widths are in
``rtl/ors_pkg.sv``. Every internal stream is a valid and ready pair in which
the payload is held while valid is high and ready is low. No ready depends
combinationally on its own valid, so that no loop forms across units. Streams
marked *no ready* are accepted in every cycle they are valid.

All logic runs on ``clk`` except ``ors_apb_regs`` and the APB half of
``ors_config_sync``, which run on ``pclk``. Every flip-flop has a synchronous
reset or none. ``core_reset`` is the synchronized, active-high core reset.

Units and their connections
---------------------------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Stream
     - Payload
     - Notes
   * - ``ors_enqueue``
     - ``ors_tag_status``
     - ``ts_clear``
     - tag
     - no ready; in the cycle an enqueue is accepted, clears ``done`` and ``waiting``
   * - ``ors_enqueue``
     - ``ors_state_xbar``
     - ``enq_request``
     - ``state_request_t`` (op ``STATE_ENQUEUE``)
     - one a cycle
   * - ``ors_completion``
     - ``ors_tag_status``
     - ``ts_lookup``
     - tag
     - no ready; ``ts_lookup_done`` returns ``done[tag]`` one cycle later, including every clear and set of the lookup cycle
   * - ``ors_completion``
     - ``ors_tag_status``
     - ``ts_complete``
     - tag, domain
     - sets ``done`` and tests ``waiting``; fires in the same cycle as ``desc_write``
   * - ``ors_completion``
     - ``ors_desc_xbar``
     - ``desc_write``
     - ``desc_request_t`` (write)
     - bank ``tag[2:0]``
   * - ``ors_release_engine``
     - ``ors_desc_xbar``
     - ``desc_read[8]``
     - ``desc_request_t`` (read)
     - one port per bank
   * - ``ors_desc_xbar``
     - ``ors_release_engine``
     - ``desc_response[8]``
     - ``desc_response_t``
     - no ready
   * - ``ors_release_engine``
     - ``ors_state_xbar``
     - ``engine_request[8]``
     - ``state_request_t``
     - one port per bank
   * - ``ors_state_xbar``
     - ``ors_release_engine``
     - ``state_response[8]``
     - ``state_response_t``
     - no ready; for ``STATE_VISIT`` and ``STATE_COMMIT``
   * - ``ors_release_engine``
     - ``ors_state_xbar``
     - ``commit_decision[8]``
     - ``commit_decision_t``
     - no ready; one per parked commit, to the bank that holds it
   * - ``ors_state_bank``
     - ``ors_link_xbar``
     - ``link_write[8]``
     - ``link_write_t``
     - bank ``tag[1:0]``, word ``tag[10:4]``, lane ``tag[3:2]``
   * - ``ors_release_engine``
     - ``ors_link_xbar``
     - ``link_read[4]``
     - ``link_read_t``
     - one port per link bank
   * - ``ors_link_xbar``
     - ``ors_release_engine``
     - ``link_response[4]``
     - ``link_response_t``
     - no ready
   * - ``ors_state_bank``
     - ``ors_tag_status``
     - ``head_change[8]``
     - ``head_change_t``
     - one port per bank
   * - ``ors_tag_status``
     - ``ors_ready_finder``
     - ``ready_event[2]``
     - ``ready_event_t``
     - ``event_ready`` is one registered signal for both lanes
   * - ``ors_release_engine``
     - ``ors_tag_status``
     - ``ts_peek``
     - tag
     - no ready; ``ts_peek_done`` one cycle later, no state change
   * - ``ors_ready_finder``
     - ``ors_credit``
     - ``pick``
     - port
     - no ready; a summary pick, which reserves one credit of the port
   * - ``ors_credit``
     - ``ors_ready_finder``
     - ``port_open[32]``
     - bit per port
     - registered; credit exceeds reservations, after this cycle's pick
   * - ``ors_ready_finder``
     - ``ors_release_engine``
     - ``visit_start``
     - ``visit_start_t``
     - ready when a context is free
   * - ``ors_release_engine``
     - ``ors_credit``
     - ``credit_take``
     - port, reserved
     - ``credit_grant`` in the same cycle; a visit's first release uses its reservation
   * - ``ors_release_engine``
     - ``ors_credit``
     - ``reservation_drop``
     - port
     - no ready; a visit ended without using its reservation
   * - ``ors_config_sync``
     - engine
     - ``quantum[32]``
     - 14 bits each
     - flip-flops on ``clk``, loaded by the crossing

Memories and wrappers
---------------------

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Macro
     - Pins of the wrapper
   * - ``ors_sram_state``
     - ``fakeram_256x128``
     - ``clk``, ``enable``, ``write``, ``address[7:0]``, ``write_data[127:0]``, ``read_data[127:0]``
   * - ``ors_sram_desc``
     - ``fakeram7_256x34``
     - ``clk``, ``enable``, ``write``, ``address[7:0]``, ``write_data[33:0]``, ``read_data[33:0]``
   * - ``ors_sram_link``
     - ``fakeregfile_128x64``
     - ``clk``, ``read_enable``, ``read_address[6:0]``, ``read_data[63:0]``, ``write_enable``, ``write_address[6:0]``, ``write_data[63:0]``, ``write_mask[63:0]``
   * - ``ors_sram_leaf``
     - ``fakeregfile_64x64``
     - as ``ors_sram_link`` with 6 address bits

Read data leaves the macro one cycle after the read and is registered in the
unit before any logic uses it. A read and a write of the same address in one
cycle are never issued to a two-port macro.

Ordering rules
--------------

State banks
  A bank takes one request a cycle and serves its queue in order. An operation
  that writes reads its word first, and results are forwarded between
  operations on one word that are in flight together. The two domains of a
  word share it, so a word is the unit of forwarding. The queue holds
  ``BANK_QUEUE_DEPTH`` waiting requests and the two in the read stages, which
  keep their entries until they reach the modify stage. An operation that
  cannot leave the modify stage is read again together with the one behind
  it. The head change of a write leaves with the write and never before it.

Enqueue
  The bank reads the word. If the domain is empty it writes head and tail to
  the tag, sets ``nonempty`` and sends ``HEAD_ENQUEUE``. Otherwise it sends
  ``link_write`` (old tail to the new tag), waits until the link xbar has
  accepted it, and only then writes the new tail. The deficit is unchanged.

Visit read
  The bank reads the word and returns the domain's half to the context.

Commit
  A context issues ``STATE_COMMIT`` together with the descriptor read of the
  tag that was the tail at its visit read (``tail0``). The bank reads the
  word, returns the domain's half to the context and parks the operation in
  one of two slots. A later operation on a parked word waits at the head of
  the queue, and the requests behind it wait too. The context sends
  ``commit_decision`` once the descriptor and the credit check are known,
  and the bank then reads the word again, which nothing can have changed,
  and writes:

  - ``COMMIT_KEEP``: head stays ``tail0``, the new deficit, tail kept; sends
    ``HEAD_VISIT_END`` with ``tail0``.
  - ``COMMIT_EMPTY``: only when the tail read by the commit equals ``tail0``;
    clears ``nonempty`` and the deficit; sends ``HEAD_EMPTY``.
  - ``COMMIT_MOVED``: the tail moved; head stays ``tail0``, deficit kept, and
    no head change is sent. The context reads ``link[tail0]`` and issues
    ``STATE_FIXUP``.

  ``tail0`` leaves on the release port only after the bank has accepted the
  decision and, for ``COMMIT_MOVED``, after the link read has returned,
  because once it leaves the tag may be enqueued again and its link
  rewritten.

Update and fix-up
  ``STATE_UPDATE`` ends a visit that stopped before ``tail0``: it writes
  head and deficit, keeps the tail and sends ``HEAD_VISIT_END``.
  ``STATE_FIXUP`` does the same after ``COMMIT_MOVED``. Both are ordinary
  read-modify-write operations.

Crossbars
  Every source of a crossbar hands its request to a two-entry buffer whose
  ready comes from a flip-flop, and the banks take requests from these
  buffers, so no ready crosses the block in the cycle of its valid. A state
  bank alternates between the enqueue buffer and the engine's.

Descriptors
  A completion's descriptor write is accepted by the crossbar's write buffer
  in the same cycle that ``done`` is set. A read of the tag can only be
  issued after ``done`` was seen, and a read waits while any write to its
  bank is held in the crossbar, where writes go first, so every read of a
  tag is served after its write.

Links
  A link bank serves reads and writes of one address in order. A read whose
  address matches a queued write is answered from the newest such write.
  ``link_write_ready`` is a register of the link crossbar that stays high
  until the crossbar takes a write. A state bank that sees it high in a cycle
  in which it presents no link write knows that its next link write is taken
  at once, and writes the new tail in that same cycle. Reads wait in a
  two-entry buffer per link bank and are matched against queued writes when
  they leave it. No later write of the same tag can pass a held read,
  because a head is released only after its link answer has returned.

Tag status
----------

``done`` and ``waiting`` are 2,048 flip-flops each.

.. list-table::
   :header-rows: 1

   * - Input
     - Action
     - Event
   * - ``ts_clear`` (enqueue)
     - clear ``done`` and ``waiting``
     - none
   * - ``ts_complete``
     - set ``done``
     - ``EVENT_SET`` if ``waiting`` is set
   * - ``HEAD_ENQUEUE``
     - set ``waiting``
     - ``EVENT_SET`` if ``done``
   * - ``HEAD_VISIT_END``
     - set ``waiting``
     - ``EVENT_UNMASK`` if ``done``, else ``EVENT_CLEAR``
   * - ``HEAD_EMPTY``
     - none
     - ``EVENT_CLEAR``

``waiting`` is set whether or not the tag is done. A second completion of a
done tag is dropped by the completion unit and never reaches this unit, so a
``waiting`` bit on a done tag is never read, and the next enqueue of the tag
clears both bits.

A completion and a head change of one tag in one cycle are settled as if the
completion came first. Events leave in the order their causes were accepted,
at most two a cycle. When the finder cannot take events, the unit stops
taking completions and head changes. A domain in a visit never gets
``EVENT_SET``: the visit's end decides its bit, so every set marks a real
change from 0 to 1.

Clears and completions are registered and reach the arrays one cycle after
they are accepted. Head changes are registered in two lanes before they read
``done``. Lane 0 takes the head changes of even tags and lane 1 those of odd
tags, so that each lane reads and sets only its half of the arrays. The
lookup, the peek and the lanes forward the writes in flight.

A completion does not read ``waiting`` from the array. The newest lookup's
``waiting`` bit is read in the cycle after the lookup, from row and column
selects that were decoded and registered with its tag. The unit keeps the
``waiting`` bits of the last three lookups up to date, and the completion
unit fires or drops each completion before three later lookups, because it
holds at most three looked-up completions. ``ts_lookup_done`` and
``ts_peek_done`` are loaded in every cycle and are valid in the cycle after
their request.

Ready finder
------------

Each leaf word holds 64 domains, and port ``p`` owns words ``2p`` and
``2p+1``. A leaf bit is 1 while its domain is ready and not in a visit. For
each word the finder keeps a ready bit in a flip-flop, which is 1 while the
word may hold such a domain.

.. list-table::
   :header-rows: 1

   * - Event or action
     - Leaf bit
     - Word ready bit
   * - ``EVENT_SET``
     - 1, held as a pending set
     - set
   * - ``EVENT_UNMASK``
     - 1, held as a pending set
     - set
   * - ``EVENT_CLEAR``
     - unchanged, already 0
     - unchanged
   * - domain chosen by a pick
     - 0
     - cleared when the read shows no other ready domain in the word

Accepted events are registered on entry. From the ready bits, the port
pointers and the visits in flight, the finder registers one cycle ahead the
word that each port would read. In the pick cycle only ``port_open`` and a
round-robin search over these words, starting above the last grant, lie
before ``pick``, and the same search gives the leaf read address. The
finder then reads the word, overlays the pending sets and chooses the first
ready domain at or after the port's pointer, or the lowest one when none is
left after it. The pointer moves past the chosen domain, and from domain 127
it wraps to 0. A port reads its pointer's word while that word may hold a
ready domain at or after the pointer, and its other word otherwise, which
keeps the order over all 128 domains of the port.

A port is not picked again until the read of its last pick has ended, so a
port can be picked at most once in 4 cycles. Its ready bits are then exact
when it is picked, and every pick finds a domain. A port starts a new round
only when none of its visits is running. A new round is a pick below the
pointer, or any pick while the pointer is 0. The pointer is 0 only after a
reset or a pick of domain 127, and the next pick then opens the following
round even though no domain lies below the pointer. A set at or after the
pointer makes a busy port eligible at once, because its pick cannot wrap,
but a set while the pointer is 0 waits for the port to be idle like any
other new round. An event makes an idle port eligible in the next cycle,
so ``visit_start_valid`` rises 4 cycles after the event is accepted.

Sets and unmasks are held as domain numbers in 12 pending entries, which
every leaf read overlays. The pick of a pending domain removes its entry,
so a set followed by the pick of its domain never reaches the macro. An
entry is written after it has been held 25 to 36 cycles, or earlier once
fewer than 4 entries would be free, one entry for each write, and events
are accepted only while 2 more entries are free. The port whose word is
written is not picked in the write cycle. The clear of a pick whose set
has already been written goes to the macro in the cycle after the domain
choice and takes the write port from an entry, which then stays pending.
The port is not picked again before that clear has landed, so a read never
sees the stale bit.

Release engine
--------------

Sixteen contexts run visits. A visit reads the state once, then walks the
list. Each step reads ``desc[head]`` and, unless the head is ``tail0``,
``link[head]``; the next head's ``done`` is peeked before its step. The head
is released while it is done, the deficit covers its length and a credit is
granted. The quantum is added once, at the first step, and only if the kept
deficit does not cover the head's length. The peek port is busy in nearly
every cycle under load, so the next head is peeked only once the current
head's length is known to be covered. The visit ends:

- on a head that is not done, or when the deficit or the credit runs out,
  with ``STATE_UPDATE`` (or ``COMMIT_KEEP`` at ``tail0``);
- after releasing ``tail0``, with ``COMMIT_EMPTY`` or ``COMMIT_MOVED`` and
  its fix-up.

The deficit is cleared when the visit ends on an empty list or on a head that
is not done, and kept otherwise. It never exceeds the quantum plus 16,383.

The release choice is registered. In the next cycle the chosen head's
payload, and its commit decision when it is ``tail0``, are selected from
that register into the output registers. Two watched contexts bypass the
choice, so that the head of an idle domain meets the idle latency:

- A ``tail0`` whose commit answer arrives while its descriptor is in hand
  leaves at the edge that registers the answer.
- The first head of a visit, if it is not ``tail0``, leaves at the edge
  after the later of its descriptor and link answers is registered, if its
  length is covered and it holds a reservation. Later heads are left to the
  release choice, because releasing them early as well lowered the
  workload's release rate slightly.

One context of each kind is watched at a time, chosen a cycle ahead. The
release choice has the output registers first, then the ``tail0`` watch
while its context waits for the commit answer with its descriptor and
reservation, and the head watch only when neither uses them. A head or
``tail0`` that misses its watch waits for the release choice, two or three
cycles later. The context takes its release steps a cycle after a bypass, as
after a choice, and is not eligible for the choice in that cycle.

The engine's state takes the core reset a cycle late from a register of
its own. Only ``rel_valid`` takes ``core_reset`` directly, so that it falls
within four edges of ``rst_n``.

Credits
-------

``ors_credit`` keeps 32 credit counters of 12 bits, which saturate, and the
count of reservations per port. A summary pick reserves one credit; the
visit's first release uses the reservation, and further releases need a
credit above the reservations. ``port_open[p]`` is registered and tells
whether the credit exceeds the reservations, counting the picks and grants
of the current cycle. Returns, takes and drops are registered where they
enter the unit and reach the counters in the next cycle. A return therefore
opens a port two cycles after it reaches the unit at the earliest. A take
lowers the credit and the reservations together and leaves ``port_open``
unchanged.

Reset and start-up
------------------

After ``core_reset`` falls, each state bank writes zero to its 256 words and
the finder zeros the 64 leaf words; the tag status, counters and queues are
reset. The configuration crossing then loads all 32 quanta from the APB
registers. ``enq_ready``, ``cpl_ready`` and ``crd_ready`` rise only when the
walk has ended and the quanta have arrived. Each of them, and ``apb_pready``
on the APB side, is its register gated by the reset of the unit behind it.
The register clears only at the edge at which the unit resets, so without
the gate the pin would accept a transfer at that very edge.

Rules added by the protocol models
----------------------------------

The protocol models (the protocol models document, section Counterexamples)
found five cases that the rules above left open. These rules close them, and
each case is to become a directed test of the testbench.

1. A context sends ``commit_decision`` only after the commit's
   ``state_response`` has returned, so that the bank has the commit parked.
2. A head leaves on the release port only after its step's link read has
   been accepted by the link bank. Issuing the descriptor and link reads of
   a step in one cycle meets this.
3. A bank holds a decision in its park register until its write port and its
   ``head_change`` output are free. The word stays parked until then.
4. After ``COMMIT_EMPTY``, ``tail0`` takes the release port in the cycle the
   decision is sent, before any later visit of the domain can release. After
   ``COMMIT_MOVED``, the fix-up is sent only after ``tail0`` has left.
5. A credit take without a reservation needs credit above the reservations
   plus this cycle's summary pick of the same port.
