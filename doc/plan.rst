Calabar-ORS plan
================

``calabar_ors`` is the ordered release scheduler of one router slice. Packet
engines finish packets out of order, and the block releases their descriptors
to egress in arrival order within each of 4,096 ordering domains, at up to one
descriptor per core cycle. It is one flat ASAP7 block with 21 SRAM macros,
written in SystemVerilog and implemented with OpenROAD-flow-scripts through
synthesis and the project's own Tcl stages after it. Everything seen at its
ports and registers is specified in the interface. This plan adds the
structure, the budgets, the clocking and the floorplan.

Operation
---------

An enqueue appends its tag to the domain's linked list. The list lives in
two memories: a domain-state word holds the head, the tail, the DRR deficit
and a nonempty bit, and a link memory holds each tag's successor. A completion
writes the tag's descriptor (handle and length) and sets the tag's done bit.
When a tag is both done and the head of its list, the tag status unit raises
the domain's ready bit.

The ready finder keeps the 4,096 ready bits in a leaf memory of 64 words, two
words for each port, and a summary bit per word in flip-flops. Each cycle it
picks a port round-robin among those with credit and ready domains, reads the
port's leaf word and picks a domain round-robin. The domain is masked and
handed to one of the release engine's visit contexts. The context reads the
domain-state word once and walks the list, reading each head's descriptor and
link together, and releases heads by the DRR rule of the interface, section
Deficit round-robin. It writes the state word once at the end of the visit.

A core reset clears the state and leaf memories by walking their addresses,
and the quanta are then loaded from the APB side across the clock crossing
before the block accepts traffic.

Units
-----

The RTL is one module per file, each with the prefix ``ors_``. The cell
counts are the plan's estimates, and the first synthesis replaces them.
``BANK_QUEUE_DEPTH`` sizes the bank request queues and moves the cell count
most. It may lie between 2 and 8, with 4 planned, and at 2 the sustained rate
drops to about 0.8 releases a cycle. Its value is set by the first synthesis;
see the run records.

.. list-table::
   :header-rows: 1
   :widths: 30 55 15

   * - Unit
     - Job
     - Cells (estimate)
   * - ``ors_enqueue``
     - enqueue ingress, appends the tag to its domain's list
     - 1,000
   * - ``ors_completion``
     - completion ingress, writes the descriptor and the done bit
     - 1,000
   * - ``ors_tag_status``
     - done and waiting bits for 2,048 tags in flip-flops, ready events
     - 13,000
   * - ``ors_state_bank`` (8)
     - request queue and read-modify-write pipeline of one state macro
     - 8,800
   * - ``ors_desc_bank`` (8)
     - request queue of one descriptor macro
     - 3,600
   * - ``ors_link_bank`` (4)
     - read and write queues of one link macro
     - 1,600
   * - ``ors_state_xbar``, ``ors_desc_xbar``, ``ors_link_xbar``
     - crossbars between the sources and the banks
     - 5,300
   * - ``ors_ready_finder``
     - summary counts, port pick, leaf reads, pending leaf updates
     - 5,500
   * - ``ors_release_engine``
     - 16 visit contexts, DRR and the release port
     - 6,000
   * - ``ors_credit``
     - 32 credit counters and reservations
     - 1,200
   * - ``ors_apb_regs``, ``ors_config_sync``
     - APB3 registers and the clock crossing
     - 3,000
   * - wrappers
     - ``ors_sram_*``, ``ors_sync``, ``ors_reset_sync``, ``ors_clock_gate``
     - 500
   * - total
     - set by the first synthesis; see the run records
     - 50,500 planned

Hold repair after the clock tree adds cells on top of the synthesized count
(section Budgets). The specification's ceiling is 100,000 cells.

Memories
--------

Every macro sits behind its wrapper (the microarchitecture, section Memories
and wrappers). Read data is registered before any logic uses it, so no path
runs from one macro to another.

.. list-table::
   :header-rows: 1
   :widths: 26 22 8 44

   * - Store
     - Macro
     - Count
     - Address
   * - descriptor (handle and length, 34 bits)
     - ``fakeram7_256x34``
     - 8
     - bank ``tag[2:0]``, word ``tag[10:3]``
   * - next-tag link (16-bit lanes, four to a word)
     - ``fakeregfile_128x64``
     - 4
     - bank ``tag[1:0]``, word ``tag[10:4]``, lane ``tag[3:2]``
   * - domain state (head, tail, deficit, nonempty, 64 bits per domain)
     - ``fakeram_256x128``
     - 8
     - bank ``domain[2:0] ^ domain[9:7]``, word ``domain[10:3]``, half
       ``domain[11]``
   * - leaf ready bits
     - ``fakeregfile_64x64``
     - 1
     - word ``domain[11:6]``, bit ``domain[5:0]``

The state bank is chosen by a hash so that the few domains of one port still
spread over all eight banks. Because bits 7 to 9 are part of the word
address, the bank, word and half together still name one domain. The two-port
macros write through their bit mask, so a link or a leaf bit is written
without a read. The state macro has no mask, so every write of a domain is a
read-modify-write of the word it shares with its pair.

The macros have only a typical view, so their instances take an extra derate
(section Clocks, resets and modes) and every figure that depends on them is
an estimate.

Ordering
--------

The domain-state word is the only record of a domain's list. Each state bank
serves its queue in order and forwards results between operations on one word
that are in flight together. An enqueue writes the link of the old tail
before it moves the tail. A visit's commit is read early and parked, and its
write waits for the context's decision, which follows the descriptor and the
credit check. The tag that was the tail at the visit read leaves only after
that commit and any fix-up link read, because once it leaves it may be
enqueued again and its link rewritten. A domain in a visit gets no ready set,
and the visit's end gives an unmask or a clear. The full contract between the
units is in the microarchitecture, section Ordering rules.

The protocol is model-checked in Murphi before its RTL is written, once as
messages and once as the cycle-level pipeline with its queues and bypasses.
``make model`` runs both outside CI.

Budgets
-------

At one release a cycle, with one packet per visit as the worst ordinary case,
the memories and the finder are loaded as follows.

.. list-table::
   :header-rows: 1

   * - Resource
     - Accesses per packet
     - Capacity per cycle
     - Load
   * - state banks
     - enqueue 2, visit read 1, commit 2
     - 8
     - 63%
   * - descriptor banks
     - write 1, read 1
     - 8
     - 25%
   * - link banks
     - write 1, read 1
     - 4 writes, 4 reads
     - 25% each
   * - leaf macro
     - read 1, updates up to 2
     - 1 read, 1 write
     - reads 100%, writes 200% before pending updates cancel
   * - finder
     - one pick
     - 1
     - 100%

A visit whose tail moved needs a fix-up, which is one more read-modify-write
and brings the state banks to 7 accesses in 8, or 88%, in the worst case.

The main sizes follow from these loads and from the targets of the
interface, section Latency and rate.

Idle latency
  The path from a completion to its release is budgeted stage by stage.
  The 18 cycles leave 2 of the 20 that the interface allows. A macro read
  counts as two cycles (the read and the register after it), and each
  crossbar adds one cycle each way.

  .. list-table::
     :header-rows: 1

     * - Stage
       - Cycles
     * - completion input register
       - 1
     * - done lookup in the tag status
       - 1
     * - done set, waiting tested, ready event registered
       - 1
     * - event counted in the finder, summary bit set
       - 1
     * - summary pick with the credit mask
       - 1
     * - leaf read and its register
       - 2
     * - domain pick, visit handed to a context
       - 1
     * - state request through the crossbar
       - 1
     * - state read, its register and the response
       - 3
     * - descriptor read and commit issued
       - 1
     * - descriptor read, its register and the response
       - 3
     * - length and credit checked, commit decision sent
       - 1
     * - decision accepted, release output register
       - 1
     * - total
       - 18

  The registered crossbar sources and engine requests of commit 6e3c76e
  spend the two spare cycles, so the bench measures 20.

Visit contexts
  A visit holds its context from the visit start to the commit decision,
  10 cycles in the table above, and 14 when the tail moved and a link read
  and a fix-up follow. At one visit a cycle, 14 contexts are busy, so 16 are
  provided, which also gives a 4-bit context number. The finder then starts
  a visit every cycle while at least 16 ready domains are outside visits.

Deficit width
  Before the quantum is added the kept deficit is below the head's length,
  at most 16,382 bytes. With the largest quantum of 9,216 bytes a deficit
  reaches at most 25,598, and a visit that adds nothing only lowers it, so
  15 bits hold it.

Pending leaf updates
  Sets and unmasks wait as domain numbers in 12 pending entries, which every
  leaf read overlays. The pick of a pending domain removes its entry, so a
  set followed by the pick of its domain never reaches the macro, and a
  domain picked within its hold costs no leaf write at all. An entry is
  written after 25 to 36 cycles, or earlier once fewer than 4 entries would
  be free. Only a domain that waits longer than that costs two writes, its
  set and the clear at its pick. Up to two events arrive a cycle, so the
  12 entries cover six cycles of events at the highest rate, and the early
  write keeps 4 free for them. The workload run measures the rate with
  these sizes.

Cells and hold repair
  Hold repair after the clock tree adds about five buffers at each of the
  2,174 signal inputs of the macros (clock pins not counted, from their LEF
  views) and about 3,300 on scan paths, some 14,000 cells. At the average
  synthesized cell area of the estimate (8,500 um2 for 50,500 cells) that is
  about 2,400 um2, placed beside the macro pin edges.

Pins
  The south band carries the four streams: enqueue 25 pins (valid, ready,
  12 of domain, 11 of tag), completion 59 (valid, ready, 11, 12, 20, 14),
  release 63 (valid, 5, 12, 11, 20, 14) and credit 16 (valid, ready, 5, 9),
  163 in all. The north edge carries the clocks and resets (4), scan (17),
  APB inputs (47) and APB outputs (34), 102 in all. The order is in the
  interface, section Pin order.

Clocks, resets and modes
------------------------

``clk`` and ``pclk`` are asynchronous, at the frequencies of the interface,
section Ports. Only the quantum table crosses from ``pclk`` to ``clk`` and
only the status crosses back, each by a request and acknowledge handshake
through two-flop synchronizers with the data held until the acknowledge. The
synchronizers sit behind ``ors_sync``, and each reset is synchronized in its
own domain by ``ors_reset_sync``. Every flip-flop has a synchronous reset or
none. The reset behaviour seen at the ports is in the interface, section
Resets.

Sign-off uses four modes with these names. The aged modes read the same
constraints as the others, with a variable that adds the aging derate. Late
derates apply to setup and to the capture clock in hold, and early derates
are 0.95 in every mode. Every mode is timed at the kit's SS, TT and FF
corners, SS being 0.63 V and 100 C.

.. list-table::
   :header-rows: 1

   * - Mode
     - Use
     - Late derate, cells
     - Late derate, macros
   * - ``func``
     - functional
     - 1.05
     - 1.10
   * - ``func_aged``
     - functional, aged view
     - 1.05 x 1.06
     - 1.10 x 1.06
   * - ``shift``
     - scan shift
     - 1.05
     - 1.10
   * - ``shift_aged``
     - scan shift, aged view
     - 1.05 x 1.06
     - 1.10 x 1.06

The 1.05 is the 5% on-chip variation, the 1.06 the aging of the long-life
grade, and the 1.10 on macros covers their typical-only model.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
   * - core clock period
     - 1,111 ps in ``func``, 10 ns in ``shift``
   * - APB clock period
     - 10 ns
   * - clock uncertainty
     - 30 ps setup, 8 ps hold
   * - maximum transition at SS
     - 100 ps on data nets, 60 ps on clock nets
   * - macro read, clock to registered data
     - about 240 ps with its derate
   * - port budgets
     - the interface, section Ports

At SS in ``func_aged`` a register-to-register path has 1,081 ps after the
setup uncertainty. Every cell delay carries 1.113, so the path must fit
about 971 ps of underated delay. A macro read leaves no room for logic, so a
macro output meets only a flip-flop in the same cycle. Long paths are fixed
in the RTL before the first full pass.

The port budgets leave the following inside the block after the 30 ps of
uncertainty: 681 ps from an enqueue pin to its register, 631 ps from a
completion pin, 581 ps from a credit pin and 631 ps from a clock edge to an
output pin. The outputs are the tightest because the clock insertion delay
(section Clock tree) counts against them, which leaves under 300 ps for the
clock-to-output delay and the wire. Every port register is therefore placed
in the south strip under its pin. The APB ports keep almost 6 ns of their
10 ns period.

Floorplan
---------

The outline is a 2:1 rectangle with its long edge south. Its area is the
macro area plus the cell area, over the 52% starting utilization. The 21
macros take 15,594 um2 from their LEF views (8 of 16.72 by 84 um, 8 of 8.93
by 42 um, 4 of 8.36 by 33.6 um and one of 8.36 by 28 um). With the estimated
8,500 um2 of cells the core is about 46,300 um2, near 304 by 152 um. The
outline is set by the first synthesis; see the run records. It is fixed at
RTL freeze.

Macro columns
  The macros stand in ten columns from the north edge. Eight columns each
  hold one state bank above one descriptor bank, 126 um tall. Two narrow
  columns hold the four link banks and the leaf macro, two link banks in
  each and the leaf macro below one pair, beside the release engine and the
  finder. Macros are only mirrored (N or FN), never rotated.

Channels
  Every macro has its signal pins on M4 along its west long edge, so a
  macro placed FN faces east. Columns stand back to back in pairs, so each channel serves two pin edges, and the two
  outermost columns face inward. Five channels of 20 to 28 um and 150.5 um
  of macro width fit the 304 um width with margin. Each bank's queue and
  registers sit in its channel beside its pins, with the room for hold
  repair.

South strip
  A strip about 25 um tall under the columns holds the port registers, the
  ingress and egress units, the tag status array and the horizontal
  crossbar spine. The 126 um columns and the strip fill the 152 um height.

Pin band
  The stream pins form one contiguous band on the south edge, centred on
  the crossbar spine, on the kit's vertical pin layer M5. APB, clocks,
  resets and scan pins are on the north edge, the clocks near its centre.
  The pin placement script finds the ports by name and places them in the
  order of the interface, section Pin order.

Power grid
----------

The power mesh has vertical straps on M9, with standard-cell rails on M1 and
M2 and only via stacks between, so that M6 and M7 stay free for the clock
trunks and the long buses. The macros' M4 supply bars are reached by via
stacks from the M9 straps, one at each bar that a strap of the same supply
crosses. M8 carries no straps. Over the rows an M8 strap would cut off the
rails of the other supply beneath it, and over the macros the M8 straps of
run M1 blocked three stacks in four. Signals and clocks route on M1 to M7.

The straps of each supply stand 9.18 um apart, 1.6 um wide, so every macro's
8.2 um of supply bars meets one strap of each supply. Each stack is two cuts
wide. Its cuts stand 0.114 um apart, because the default arrays put the two
V6 cuts of a stack 34 nm apart against the 45 nm of the layout rules. The
64x64 register file has a bar every 1.536 um, half the density of the other
macros for its power, and in run M2 its VSS node read 21.3 mV against
10.6 mV at the link banks in the same column. Wider stacks there are not an
answer: pdngen then fills the whole strap width, and the 1.6 um pads break
the 640 nm width limit of M7.

The block is fed from the chip's grid at its M9 supply pins, which are the
straps themselves, and the static IR check of the sign-off run feeds it
there. The grid is sized for 110 mW: the macros take 63.5 mW (4.5 mW for
each 256x128, 2.0 for each 256x34, 2.5 for each 128x64 and 1.5 for the
64x64) and the logic and clock about 45 mW. The block is flat, so the whole
IR budget of 3% per rail (the specification's limit) belongs to its own
grid. The drop of the chip's grid above the pins comes on top of it and
needs a budget of its own.

Clock tree
----------

Each clock enters at the north edge. The tree builder builds the whole tree
of each clock, gated branches included, so that they are balanced. Its levels
above the leaves are routed on M6 and M7 by layer assignment and a rule of
double spacing at the minimum width. ASAP7 allows no wire width that is an
even multiple of the minimum and no bend on M4 to M7, so the double-width
rule of the first plan broke the GDS rules 1,553 times in run M1. The macros' clock pins, both of them on a two-port macro,
hang on the register tree. Clock gates are ASAP7 ICG cells behind
``ors_clock_gate``.

.. list-table::
   :header-rows: 1

   * - Limit
     - Value
   * - skew
     - 80 ps
   * - insertion delay
     - 350 ps
   * - clock slew at SS
     - the clock-net transition of section Timing budgets
   * - wire length above the leaf level on M6 and M7
     - at least 95%

A trial tree at the first placement measures skew before RTL freeze. The
project's own scripts measure skew, insertion delay, clock slew at SS and the
clock wire length by layer on every routed run.

Scan
----

Scan is full, with eight chains: chains 0 to 6 on ``clk`` and chain 7 on
``pclk``. No chain mixes clocks, so no lockup latch is needed. After
synthesis every flip-flop is swapped to ``SDFHx1`` and the chains are stitched
by location. ``SDFHx1`` has only a QN output, so each chain inverts between
its flip-flops and a shift pattern must account for it. ``scan_en`` drives
the test enable of every clock gate, so that all clocks run during shift.
Shift runs at the shift period of section Timing budgets. The chain lengths follow from the
flip-flop count, which is set by the first synthesis; see the run records.
A scan shift simulation through every chain checks the stitching.

Threshold voltage
-----------------

SLVT cells are held to at most 28% of the cells and LVT is not limited. The
project's own script counts the share on every routed run.

RTL freeze
----------

The RTL is frozen at commit 6e3c76e, with ``BANK_QUEUE_DEPTH`` at 4. Its
placement met the allowed setup miss in ``func`` and ``func_aged`` at SS
(run R8), its benches pass and its mutant and coverage checks meet their
bars. After the freeze an RTL change needs a reason from a report, a review
or a failing test, and its commit names that reason.

The floorplan stage sizes the core from the netlist's cell area, so the
frozen netlist fixes the outline:

.. list-table::
   :header-rows: 1

   * - Item
     - Value at freeze
   * - core
     - 361.26 x 180.63 um
   * - die
     - 369.90 x 184.95 um (68,413 um2)
   * - starting utilization
     - 51.9%
   * - south pin band
     - the order of the interface, section Pin order

A later RTL change that would move the outline must set this one in the
floorplan stage instead.
