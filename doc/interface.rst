Calabar-ORS interface
=====================

``calabar_ors`` releases packet descriptors to egress in arrival order within
each of 4,096 ordering domains. Packet engines dispatch a tag to a domain on
the enqueue stream and report each finished packet (buffer handle and length)
on the completion stream, in any order. The block sends a tag's descriptor on
the release stream once the tag and every tag enqueued before it in its domain
are complete. It serves the domains of each egress port by deficit round-robin
(DRR) and spends one of the port's credits on each descriptor, and the egress
queue manager returns credits on the credit stream. The DRR quanta are
programmed over APB3 on a clock of their own.

There are 32 egress ports, and port ``p`` owns the 128 domains ``p*128`` to
``p*128+127``. A tag is one of 2,048 and names one packet from its enqueue to
its release. Every value of every stream field is legal.

Normal operation
----------------

A tag goes through these steps:

1. An enqueue of tag T to domain D appends T to D's list.
2. A completion of T gives its handle and length. T is now complete.
3. When T is at the head of D's list and complete, D is ready. A visit of D
   releases T when D's deficit covers T's length and the port has credit
   (section Deficit round-robin).
4. After T has left on the release port you may enqueue it again, from the
   next cycle on.

You must keep three rules when you drive the block:

- Present a tag's completion only in a cycle after its enqueue was accepted.
- Give the completion the domain of the enqueue.
- Enqueue a tag again only in a cycle after it has left on the release port.

Section Protocol violations gives the outcome when one of them is broken.

Ports
-----

An input budget is the delay outside the block from the clock edge to the pin,
and an output budget is the delay outside the block from the pin to the next
clock edge. The figures in the table are maximum values in the functional
modes (``func`` and ``func_aged``), and the minimum is 0 each way. Ports
marked 40%, and every port in the shift modes (``shift`` and ``shift_aged``),
have 40% of the period of the clock that samples or launches them each way.
Inputs are timed as driven by ``BUFx4_ASAP7_75t_R`` and outputs as loaded by
4 fF.

Every input is registered in the cycle it arrives and every output comes from
a flip-flop. The four ready outputs pass one gate more, which holds them at 0
while the synchronized reset of their side is active. No combinational path
therefore runs through the block, and no ready output depends on a valid
input of the same cycle.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 8 6 10 46

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - N
     -
     - core clock, 900 MHz (period 1.111 ns) in the functional modes and 100 MHz in the shift modes
   * - ``rst_n``
     - in
     - 1
     - async
     - N
     - 40%
     - core reset, active low
   * - ``pclk``
     - in
     - 1
     -
     - N
     -
     - APB clock, 100 MHz in every mode, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - N
     - 40%
     - APB reset, active low
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - N
     - 40%
     - scan shift enable and the test enable of the clock gates, held at 0 in functional operation
   * - ``scan_in``
     - in
     - 8
     - ``clk``, ``pclk``
     - N
     - 40%
     - chain inputs (chains 0 to 6 on ``clk``, chain 7 on ``pclk``), held at 0 in functional operation
   * - ``scan_out``
     - out
     - 8
     - ``clk``, ``pclk``
     - N
     - 40%
     - chain outputs, tied to 0 in the RTL and connected when the chains are stitched after synthesis
   * - ``apb_psel``
     - in
     - 1
     - ``pclk``
     - N
     - 4.0 ns
     - APB3 select
   * - ``apb_penable``
     - in
     - 1
     - ``pclk``
     - N
     - 4.0 ns
     - APB3 enable
   * - ``apb_pwrite``
     - in
     - 1
     - ``pclk``
     - N
     - 4.0 ns
     - APB3 write
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - N
     - 4.0 ns
     - byte address (section Registers)
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - N
     - 4.0 ns
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - N
     - 4.0 ns
     - read data
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - N
     - 4.0 ns
     - 1 in every access phase, 0 while the APB side is in reset
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - N
     - 4.0 ns
     - error response
   * - ``enq_valid``
     - in
     - 1
     - ``clk``
     - S
     - 0.400 ns
     - enqueue request
   * - ``enq_ready``
     - out
     - 1
     - ``clk``
     - S
     - 0.450 ns
     - enqueue accepted when ``enq_valid`` is also 1
   * - ``enq_domain``
     - in
     - 12
     - ``clk``
     - S
     - 0.400 ns
     - domain the tag joins
   * - ``enq_tag``
     - in
     - 11
     - ``clk``
     - S
     - 0.400 ns
     - tag
   * - ``cpl_valid``
     - in
     - 1
     - ``clk``
     - S
     - 0.450 ns
     - completion request
   * - ``cpl_ready``
     - out
     - 1
     - ``clk``
     - S
     - 0.450 ns
     - completion accepted when ``cpl_valid`` is also 1
   * - ``cpl_tag``
     - in
     - 11
     - ``clk``
     - S
     - 0.450 ns
     - tag
   * - ``cpl_domain``
     - in
     - 12
     - ``clk``
     - S
     - 0.450 ns
     - the tag's domain, as enqueued
   * - ``cpl_handle``
     - in
     - 20
     - ``clk``
     - S
     - 0.450 ns
     - buffer handle, returned unchanged on release
   * - ``cpl_length``
     - in
     - 14
     - ``clk``
     - S
     - 0.450 ns
     - packet length in bytes, 0 to 16,383
   * - ``rel_valid``
     - out
     - 1
     - ``clk``
     - S
     - 0.450 ns
     - one descriptor in this cycle
   * - ``rel_port``
     - out
     - 5
     - ``clk``
     - S
     - 0.450 ns
     - egress port, equal to ``rel_domain[11:7]``
   * - ``rel_domain``
     - out
     - 12
     - ``clk``
     - S
     - 0.450 ns
     - domain of the enqueue
   * - ``rel_tag``
     - out
     - 11
     - ``clk``
     - S
     - 0.450 ns
     - tag
   * - ``rel_handle``
     - out
     - 20
     - ``clk``
     - S
     - 0.450 ns
     - handle of the tag's completion
   * - ``rel_length``
     - out
     - 14
     - ``clk``
     - S
     - 0.450 ns
     - length of the tag's completion
   * - ``crd_valid``
     - in
     - 1
     - ``clk``
     - S
     - 0.500 ns
     - credit return
   * - ``crd_ready``
     - out
     - 1
     - ``clk``
     - S
     - 0.450 ns
     - credit return accepted when ``crd_valid`` is also 1
   * - ``crd_port``
     - in
     - 5
     - ``clk``
     - S
     - 0.500 ns
     - port the credits belong to
   * - ``crd_count``
     - in
     - 9
     - ``clk``
     - S
     - 0.500 ns
     - credits returned, in descriptors, 0 to 511

Pin order
---------

The stream pins form one contiguous band on the south edge. From west to
east it holds the enqueue, completion, release and credit streams. Each stream
starts with its valid pin and then its ready pin, followed by its payload
fields in the order of the port table, each field LSB first. Position 0 is the
westernmost pin. All other pins are on the north edge, in the order that the
floorplan gives them (the plan, section Floorplan).

.. list-table::
   :header-rows: 1

   * - Positions
     - Pins, west to east
   * - 0 to 1
     - ``enq_valid``, ``enq_ready``
   * - 2 to 13
     - ``enq_domain[0]`` to ``enq_domain[11]``
   * - 14 to 24
     - ``enq_tag[0]`` to ``enq_tag[10]``
   * - 25 to 26
     - ``cpl_valid``, ``cpl_ready``
   * - 27 to 37
     - ``cpl_tag[0]`` to ``cpl_tag[10]``
   * - 38 to 49
     - ``cpl_domain[0]`` to ``cpl_domain[11]``
   * - 50 to 69
     - ``cpl_handle[0]`` to ``cpl_handle[19]``
   * - 70 to 83
     - ``cpl_length[0]`` to ``cpl_length[13]``
   * - 84
     - ``rel_valid``
   * - 85 to 89
     - ``rel_port[0]`` to ``rel_port[4]``
   * - 90 to 101
     - ``rel_domain[0]`` to ``rel_domain[11]``
   * - 102 to 112
     - ``rel_tag[0]`` to ``rel_tag[10]``
   * - 113 to 132
     - ``rel_handle[0]`` to ``rel_handle[19]``
   * - 133 to 146
     - ``rel_length[0]`` to ``rel_length[13]``
   * - 147 to 148
     - ``crd_valid``, ``crd_ready``
   * - 149 to 153
     - ``crd_port[0]`` to ``crd_port[4]``
   * - 154 to 162
     - ``crd_count[0]`` to ``crd_count[8]``

Transfers
---------

The enqueue, completion and credit streams are valid and ready pairs on
``clk``. A transfer happens at each rising edge of ``clk`` at which valid and
ready are both 1, and the block samples the payload only then. A cycle in
which either is 0 is not a transfer, whatever the other pins do. Hold valid
and the payload until the transfer, as usual for such streams (the testbench
does). Each stream carries at most one transfer per cycle.

``enq_ready`` and ``cpl_ready`` can fall in any cycle for back-pressure.
How long back-pressure lasts is free. ``crd_ready`` is 1 whenever the core
is ready, so one credit return is accepted every cycle.

The core is ready when it is out of reset, its clearing walk has ended and
the quantum table sent after the core reset has arrived (section Resets).
While the core is not ready, ``enq_ready``, ``cpl_ready`` and ``crd_ready``
are 0 and ``rel_valid`` is 0.

The release stream has no ready. ``rel_valid`` is 1 for one cycle for each
descriptor, and the egress side must take the descriptor in that cycle. At
most one descriptor leaves per cycle. The other ``rel_`` outputs have no
meaning while ``rel_valid`` is 0.

Release rules
-------------

- Within each domain, tags leave in the order in which their enqueues were
  accepted. Releases of different domains interleave in an order that is
  free.
- A tag leaves once for each enqueue, after its completion was accepted and
  after every tag enqueued before it in its domain has left.
- ``rel_tag`` and ``rel_domain`` are those of the enqueue. ``rel_handle`` and
  ``rel_length`` are those of the completion that was accepted for this use of
  the tag (section Requests that meet covers a duplicate).
- ``rel_port`` equals ``rel_domain[11:7]``.
- Each release uses one credit of ``rel_port``, and no descriptor is released
  to a port whose credit is 0.
- A domain whose head is complete is served as long as its port gets
  credit, because visits go round-robin over the ready domains of the port.

Credits
-------

Each port has a credit counter of 12 bits, which counts descriptors. Every
counter is 0 after a core reset. A credit return adds ``crd_count`` to the
counter of ``crd_port`` (a count of 0 is legal and changes nothing), and each
release subtracts one. A counter saturates at 4,095, and any credit beyond
that is lost. When a return and a release of one port fall in the same cycle,
both count, and the counter becomes the smaller of 4,095 and the old value
plus ``crd_count`` minus one. An APB reset does not change the credits.

Deficit round-robin
-------------------

Each port ``p`` has a quantum in bytes, ``QUANTUM[p]``, and each domain has a
deficit in bytes, which is 0 after a core reset. The block visits the ready
domains of each port round-robin, and a domain is in at most one visit at a
time. A visit of domain D on port ``p`` goes as follows:

1. If D's deficit does not cover the length of its head, the quantum of ``p``
   is added to it. No visit adds more than one quantum.
2. While the head is complete, the deficit covers its length and ``p`` has
   credit, the head is released and its length is subtracted from the
   deficit.
3. The visit ends. If the list is empty or its head is not complete, the
   deficit is cleared. If the deficit or the credit ran out, it is kept.

A deficit therefore never exceeds the quantum plus 16,383 bytes. Visits of
different domains overlap, so their releases interleave and the start and end
of a visit cannot be seen at the ports. What you can check is the following:

- The order and credit rules of section Release rules hold.
- A domain that stays backlogged keeps being served while its port has
  credit.
- When credit does not limit a port, the domains of that port that stay
  backlogged release equal numbers of bytes over a long run: the bytes that
  two of them released since both became backlogged differ by at most two
  quanta plus twice the longest of their packets. Each backlogged domain is
  visited once a round, each visit adds one quantum of the same size, and a
  visit keeps a deficit only while it is below the head's length.

A visit that adds the quantum to a deficit still below the head's length
ends without a release and keeps the deficit, so a head longer than the
quantum leaves after several visits.

Latency and rate
----------------

.. list-table::
   :header-rows: 1
   :widths: 20 60 20

   * - Target
     - Conditions and measurement
     - Value
   * - Idle latency
     - From the cycle of a completion transfer that makes an idle domain's
       head complete to the cycle in which ``rel_valid`` carries that tag.
       Idle means that the core is ready, the tag is the head of its domain,
       its enqueue and every other transfer were accepted at least 20 core
       cycles earlier, no release is outstanding, the port has credit, the
       length is at most the port's quantum, and no other transfer is
       accepted until the release. The latency is the difference of the two
       cycle numbers. The testbench prints it as
       ``FIGURE ready_latency_cycles``.
     - at most 20 core cycles
   * - Sustained rate
     - Releases per 1,000 core cycles over the measured window of the
       sustained workload, rounded to the nearest integer, when the traffic
       spans 64 or more domains. Enqueues and completions are offered every
       cycle, and credit and quanta do not limit the ports. The workload
       includes 64 domains, two in each port, with in-order completions. The
       testbench prints it as ``FIGURE release_permille``.
     - at least 1,000

Registers
---------

The APB3 slave runs on ``pclk`` with no wait states. ``apb_pready`` is 1 in
every access phase, so each access completes in its first access phase,
except while the APB side is in reset (section Resets), when it is 0.
``apb_paddr`` is a byte address and every register is a 32-bit word. Bits
that the table does not name read 0.

.. list-table::
   :header-rows: 1
   :widths: 16 14 8 12 50

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - 0x4F525301
     - identification
   * - 0x004
     - ``STATUS``
     - RO
     - 0
     - bit 0 ``READY``: the core is ready (section Transfers), as last
       reported across the crossing. Bit 1 ``SYNC_BUSY``: 1 while an
       accepted write, or the resend after a reset, has not yet been
       acknowledged by the core.
   * - 0x008
     - ``DROP_COUNT``
     - RO
     - 0
     - bits 15:0, completions dropped because the tag's done bit was already
       set. It saturates at 65,535 and is cleared by the core reset.
   * - 0x100 + 4*p (p = 0 to 31)
     - ``QUANTUM[p]``
     - RW
     - 2048
     - bits 13:0, quantum of port ``p`` in bytes, 1 to 9,216

Access rules:

- A write to ``QUANTUM[p]`` takes the whole 32-bit ``apb_pwdata`` as the
  value. A value outside 1 to 9,216 completes with ``apb_pslverr`` set and
  leaves the register unchanged. An accepted write is read back at once,
  before it reaches the core.
- An access to an unmapped address, or a write to ``ID``, ``STATUS`` or
  ``DROP_COUNT``, completes with ``apb_pslverr`` set, has no effect and reads
  0. Addresses whose two low bits are not 0 are unmapped.
- Other accesses complete with ``apb_pslverr`` at 0.

The whole quantum table (32 values of 14 bits) crosses from ``pclk`` to
``clk`` in one request and acknowledge handshake through two-flop
synchronizers, and the data is held stable until the acknowledge. An
accepted write marks the table changed and starts a transfer, or queues one
behind the transfer in flight, so several writes can reach the core together.
A refused write starts none. The core changes all 32 quanta at once and never
holds a table that mixes two transfers. ``READY`` and ``DROP_COUNT`` cross
back to ``pclk`` the same way and lag the core by at most 14 ``pclk`` cycles
at the rated clocks. When ``SYNC_BUSY`` reads 0 after a write, the core
holds the written value.

Resets
------

``rst_n`` resets the core and ``presetn`` the APB side. Both are asynchronous
at the pin. ``rst_n`` is synchronized on ``clk`` by two stages, and on
``pclk`` by two stages so that the APB side sees a core reset and sends the
quanta again. ``presetn`` is synchronized on ``pclk``. Every flip-flop has a
synchronous reset or none, so a reset takes effect only while its clock runs.

.. list-table::
   :header-rows: 1
   :widths: 16 28 56

   * - Reset
     - Minimum length
     - What it clears
   * - ``rst_n`` alone
     - 4 ``clk`` periods and 4 ``pclk`` periods (40 ns at the nominal
       clocks)
     - Every domain list is emptied and every deficit and ready bit cleared.
       Every tag is free with its done bit at 0. Every credit is 0. All
       transfers accepted and not yet released are lost. The core's
       count of dropped completions is 0. The APB registers keep their
       values, and the table is sent again.
   * - ``presetn`` alone
     - 4 ``pclk`` periods
     - Every ``QUANTUM[p]`` returns to 2048, the ``pclk`` copies of
       ``READY`` and ``DROP_COUNT`` are 0, and any transfer across the
       crossing is cut. The core keeps running with the quanta it holds
       until the reset values arrive.
   * - both
     - as for each alone
     - both of the above

Count the rising edges of ``clk`` from the first one after ``rst_n`` falls.
The core enters reset at the third edge, or at the fourth if the first
synchronizer stage resolves late. From that edge until the core is ready,
``enq_ready``, ``cpl_ready`` and ``crd_ready`` are 0, so no enqueue,
completion or credit return is accepted. A transfer accepted at an earlier
edge is taken in and then cleared by the reset like any other state.
``rel_valid`` is 0 from one edge later (the fourth, or the fifth), so a
descriptor decided before the reset can still leave at the edge at which the
core enters reset.

After ``rst_n`` rises, the core clears its state and leaf memories by walking
their addresses (the microarchitecture, section Reset and start-up) and then
waits for the quantum table. With ``pclk`` running and ``presetn`` high,
the ready outputs rise within 400 ``clk`` cycles of ``rst_n`` rising. When
both resets are applied, the 400 cycles count from the later of the two to
rise, because the table is sent only when the APB side is out of reset. No
visit starts before the core is ready.

Each clock may run at any frequency up to its rated one. The 400 cycles need
a ``pclk`` period of at most 90 ``clk`` periods, because the table arrives
about 4 ``pclk`` cycles and 6 ``clk`` cycles after ``rst_n`` rises.

The APB side enters reset at the third rising edge of ``pclk`` after
``presetn`` falls, or at the fourth if the first synchronizer stage resolves
late. While the APB side is in reset, ``apb_pready`` is 0, so no access
completes from that edge on and an access waits. An access that completed at
an earlier edge is cleared by the reset like any other state, so a
``QUANTUM`` write completed there returns to 2048. ``apb_pready`` stays 0
for at most 4 ``pclk`` cycles after ``presetn`` rises, which covers the two
synchronizer stages, one cycle of metastability and the output register.
After an APB reset alone the streams carry on unchanged, ``SYNC_BUSY`` reads
1 until the reset values have reached the core, and ``READY`` and
``DROP_COUNT`` read the core's state again after the first status transfer.

After a core reset, ``READY`` reads 0 and ``SYNC_BUSY`` reads 1 within 4
``pclk`` cycles of ``rst_n`` falling (if ``presetn`` is high), and
``SYNC_BUSY`` reads 1 until the table sent again has been acknowledged.
``READY`` reads 1 once the core is ready and that has been reported across
the crossing. ``DROP_COUNT`` reads 0 no later than ``READY`` reads 1.

The first access after each reset behaves as follows:

- A valid presented on the enqueue, completion or credit stream in the first
  cycle after ``rst_n`` rises waits for its ready and is accepted when the
  core is ready. Credits returned at once after a core reset are therefore
  not lost.
- An APB access started in the first ``pclk`` cycle after ``presetn`` rises
  waits on ``apb_pready`` and then completes against the reset values.
- An APB access in any cycle of a core reset, including the cycle in which
  it ends, completes with no wait state. A quantum write in that time
  reaches the core through the table that is sent again, or through the
  transfer that follows it.

A reset of either side that cuts a quantum or status transfer restarts it
cleanly. Whatever the cycle in which a reset starts or ends, the core only
loads whole tables, and once both sides are out of reset and ``SYNC_BUSY``
reads 0 the core holds the values of the ``QUANTUM`` registers.

Requests that meet
------------------

Where two requests can meet on one domain, tag, port or register, the
outcome is as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Enqueue to domain D in the cycle in which a visit of D starts
     - The tag joins D behind every earlier tag. Whether this visit or a
       later one releases it is free.
   * - Enqueue to D while a visit of D releases what was its last tag
     - The tag joins D and leaves in order, with no tag lost or released
       twice. Whether this visit or a later one releases it is free.
   * - Enqueues to one domain in consecutive cycles
     - The tags leave in enqueue order.
   * - Completion of a tag in the cycle in which it becomes its domain's head
       (by an enqueue to an empty domain, or by the end of a visit that
       stopped at it)
     - Handled as if the completion came first. The domain becomes ready and
       the tag leaves as usual.
   * - Completion of a tag in the cycle after its enqueue was accepted
     - Legal. The completion is taken for this use of the tag.
   * - Two completions of one tag after one enqueue
     - The first completion accepted stands. The second is accepted,
       dropped and counted in ``DROP_COUNT``, and changes nothing else. The
       release carries the first completion's handle and length. A
       completion between a tag's release and its next enqueue is dropped
       and counted in the same way.
   * - Enqueue of a tag in the cycle after its release
     - Legal. The tag's done bit is cleared and it joins its new domain. The
       domain it left is not affected.
   * - Credit return in the cycle in which a release uses that port's last
       credit
     - Both count (section Credits). If the result is above 0 the port is
       served again.
   * - Several ready domains of one port with less credit than they could
       use
     - The releases never exceed the credit. Which domain gets the last
       credit is free.
   * - Releases ready on several ports in one cycle
     - One leaves per cycle. The order between ports is free.
   * - ``QUANTUM[p]`` write while visits of port ``p`` run
     - Deficits are not changed by the write. A visit that adds the quantum
       before the new table reaches the core adds the old value, and one
       that adds it later adds the new value. Which of the visits in flight
       see which value is free, but every addition made after ``SYNC_BUSY``
       reads 0 uses the new value.
   * - Several ``QUANTUM`` writes before the first is acknowledged
     - The last value written to each register reaches the core, in the
       transfer in flight or the one queued behind it.
   * - APB access in the cycle in which an APB reset ends
     - It waits on ``apb_pready`` and completes against the reset values
       (section Resets).
   * - APB access in the cycle in which a core reset ends
     - It completes with no wait state (section Resets).
   * - Stream transfer at the first or second rising edge of ``clk`` after
       ``rst_n`` falls (or the third, if the first synchronizer stage
       resolves late)
     - Accepted, then cleared by the core reset like any other state. No
       transfer is accepted at a later edge of the reset (section Resets).
   * - APB access that completes at the first or second rising edge of
       ``pclk`` after ``presetn`` falls (or the third, if the first
       synchronizer stage resolves late)
     - It completes, and the APB reset then clears what it wrote. An access
       still in its access phase at a later edge waits on ``apb_pready`` and
       completes against the reset values (section Resets).

Protocol violations
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Violation
     - Outcome
   * - Completion of a tag that has not been enqueued since reset (its done
       bit is 0)
     - The descriptor is written and the done bit set, and nothing is
       released. The next enqueue of the tag clears the done bit, so that
       use of the tag waits for a completion of its own.
   * - Completion in the same cycle as its tag's enqueue
     - The order is free. The completion is either taken for this use of the
       tag, or handled as if it came before the enqueue (as in the row above
       when the done bit was 0, and dropped and counted when it was 1).
   * - Completion whose ``cpl_domain`` differs from the domain of the tag's
       enqueue
     - The outcome for the named domain and for the tag's own domain is
       undefined, and either may stall. The block keeps serving the other
       ports.
   * - Enqueue of a tag that is still in use (enqueued and not yet released,
       including a tag released in the same cycle)
     - The lists of the domains concerned are undefined.
   * - A reset shorter than its minimum length
     - Undefined. Apply the reset again at its full length.
   * - ``scan_en`` or ``scan_in`` not 0 in functional operation
     - Undefined.
   * - ``pclk`` stopped after a core reset
     - Not a violation, but the table cannot cross, so the core does not
       become ready until ``pclk`` runs.
   * - ``clk`` stopped while ``pclk`` runs
     - Not a violation. APB accesses complete with no wait state, and
       ``SYNC_BUSY``, once it reads 1, reads 1 until ``clk`` runs and the
       table has arrived.
   * - APB access to an unmapped address, write to a read-only register,
       or ``QUANTUM`` value out of range
     - ``apb_pslverr`` and no effect (section Registers).
