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
drops to about 0.69 releases a cycle for 64 domains, two in each port (0.92 at
4), and stays about 0.5 for spreads over 1,024 or more domains, as at 4 (run
Q6, in the record *Release rate attempts*). The frozen RTL keeps it at 4, where
the block synthesizes to 136,425 cells in run M4, with the register arrays
mapped to flip-flops before synthesis (137,205 in run M1).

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
     - 136,425 at synthesis (run M4)
     - 50,500 planned

Hold repair after the clock tree adds cells on top of the synthesized count
(section Budgets). The specification sets a size of 100,000 cells, and
sign-off allows synthesis 1.5 times that, 150,000 cells. The frozen RTL
synthesizes to 2.7 times the planned total.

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
  crossbar adds one cycle each way. The visit read shows whether the head
  is ``tail0``, and the path splits there. For ``tail0`` the engine issues
  the commit with the descriptor read, and the commit answer returns in the
  cycle in which the descriptor is registered. For any other head, which
  has tags behind it, the engine issues the link read with the descriptor
  read, and both answers are registered in the same cycle. Either head
  leaves at the next edge, so both paths take the same number of cycles.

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
     * - descriptor read issued, with the commit (``tail0``) or the link
         read (other heads)
       - 1
     * - descriptor read, its register and the response, and the same for
         the commit or the link read
       - 3
     * - answers registered, length and credit checked, and for ``tail0``
         the commit decision sent
       - 1
     * - release output register
       - 1
     * - total
       - 18

  The registered crossbar sources and engine requests of commit 6e3c76e
  spend the two spare cycles, so the bench measures 20 on both paths.
  Neither path has room for the registered release choice, which takes two
  cycles more. Each path is therefore served by one watched context that
  bypasses the choice (the microarchitecture, section Release engine). A
  head that misses its watch, because another visit holds the watch or the
  output register, leaves through the choice. That can only happen while
  other visits run, outside the idle conditions. The later heads of a visit
  always leave through the choice, but the head that an idle completion
  readies is the first of a new visit.

Visit contexts
  A visit holds its context from the visit start to its decision. On a
  quiet path that takes 10 cycles in the table above, and 14 when the tail
  moved and a link read and a fix-up follow. Under load the state,
  descriptor and link reads of a context wait in the bank queues and the
  crossbars behind those of the other contexts. Over 4,000 cycles of
  traffic to 1,024 or 4,096 domains, the RTL of commit ab0ef17 holds a
  context 33 cycles on average from the visit start to the decision (14
  to 97) and 34 cycles until the context is free. The 16 contexts then
  carry 16 / 34 = 0.47 visits a cycle, which is the rate at which the finder
  was seen to start them, so traffic whose visits release about one head
  each runs near 500 releases per 1,000 cycles. One visit a cycle at this
  hold time would need 34 contexts. A lone domain whose visits release one
  head each is visited every 65 cycles on a quiet block: 39 cycles in its
  context, because the visit reads the next head's descriptor before it
  decides, and 26 from the decision to the next visit start. The 16 contexts
  give a 4-bit context number.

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
  about 2,400 um2, placed beside the macro pin edges. As built, the hold
  repair after global route added 26,404 buffers at 25 ps of margin (run
  M2) and 208 at 5 ps (run M3), as section Timing repair describes.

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
are 0.95 on cells and nets in every mode, 0.90 on the macros. Every mode is
timed at the kit's SS, TT and FF corners, SS being 0.63 V and 100 C.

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
grade, and the 1.10 on macros covers their typical-only model. Nets take
1.05 late in every mode.

Both clocks carry 30 ps of setup and 8 ps of hold uncertainty in every
mode. The functional modes hold ``scan_en`` at 0 by case analysis. The shift
modes leave it free, because the timer passes no clock edge through a clock
gate whose test enable is held at 1, so they time the shift and capture
paths together at the shift period. Paths between the clocks are bounded to
one ``clk`` period without clock latency, and their hold checks are
dropped. Each reset pin is bounded to one period of the clock that first
synchronizes it, and hold from the reset pins is dropped.

The fanout limit of 16 that repair needs is set in the placement stage and
not in the constraints, so the constraints that sign-off reads carry no
fanout limit.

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
   * - port drive and load
     - ``BUFx4_ASAP7_75t_R`` on every input, 4 fF on every output

At SS in ``func_aged`` a register-to-register path has 1,081 ps after the
setup uncertainty. Every cell delay carries 1.113, so the path must fit
about 971 ps of underated delay. A macro read leaves no room for logic, so a
macro output meets only a flip-flop in the same cycle. Long paths were fixed
in the RTL before the freeze (run R8).

The port budgets count from the mean arrival of the clock at the block's
registers, as sign-off takes them, so the clock insertion delay does not
count against them. After the 30 ps of uncertainty they leave 681 ps from an
enqueue pin to its register, 631 ps from a completion pin, 581 ps from a
credit pin and 631 ps from the clock to an output pin, less the skew of the
port register against the mean. Each port's buffer is moved to its pin
after global placement, so that repair buffers the wire to the port
register on the logic's side, where the limits of every pin apply. The APB
ports keep almost 6 ns of their 10 ns period.

Floorplan
---------

.. figure:: ../runs/layout.png
   :width: 100%

   Routed design of run M4's final database (flow of commit f7e19e6),
   wires on M2 to M7, with the macros outlined

The outline is a 2:1 rectangle with its long edge south, fixed at the RTL
freeze. The core is 669 rows of 0.27 um, so 180.63 um tall and 361.26 um
wide, which the frozen netlist's cells and macros filled to 51.9%, against
the 52% starting utilization. Margins of 2.16 um north and south and
4.32 um east and west, whole rows and M4 tracks, give a die of
369.90 x 184.95 um (68,413 um2), also 2:1. The first estimate of 8,500 um2
of cells gave a core near 304 x 152 um. The frozen netlist has 2.7 times
the estimated cell count. The netlist of run M4 fills the core to 61.8%
after routing (``make checks``). The 21 macros take 15,594 um2 from their
LEF views (8 of 16.72 by 84 um, 8 of 8.93 by 42 um, 4 of 8.36 by 33.6 um
and one of 8.36 by 28 um).

Macro columns
  The macros stand in ten columns from the north edge. From west to east
  they are banks 0 to 3, two narrow columns and banks 4 to 7. Each bank's
  column holds its state bank above its descriptor bank, 126 um tall. The
  first narrow column holds link banks 0 and 1, and the second link banks 2
  and 3 above the leaf macro. Macros stand on a 2.16 um grid in y so that
  their M4 pins lie on M4 tracks, which puts the state banks at 97.2 to
  181.2 um and the descriptor banks at 54.0 to 96.0 um. The macros of a
  column share its back edge, so the space beside a narrower macro opens
  into the channel, where the grid reaches it. Macros are only mirrored (N
  or FN), never rotated, and a halo of 2.16 um keeps rows and taps away from
  them. Taps stand every 25 um.

Channels
  Every macro has its signal pins on M4 along its west long edge, so a
  macro placed FN faces east. The even columns are placed FN and the odd
  ones N, so columns stand back to back in pairs, each channel serves two
  pin edges, and the two outermost columns face inward. The five channels
  share the width that the columns leave, (361.26 - 150.48) / 5 = 42.16 um,
  rounded down to the 0.054 um site, and the middle channel takes the
  rounding, so each is about 42.1 um wide. That is more than the 20 to
  28 um first planned, because the core was sized for the real cell area.
  The floorplan stage stops if a channel would be narrower than 20 um.

South strip
  The bank columns end at 54.0 um and the narrow columns at 86.4 um, so the
  south strip under them is 51.84 um tall, against about 25 um first
  planned. It holds standard cells only, and no region binds a unit to it,
  so the timing-driven placer decides where the port logic, the tag status
  array and the crossbar spine go.

Pin band
  The 163 stream pins stand on the kit's vertical pin layer M5, on tracks
  at 0.012 + k x 0.048 um. Their pitch of 1.344 um (28 tracks) is the
  largest whole-track pitch that keeps the band within 60% of the die's
  width. The band runs from 76.09 to 293.82 um, 217.7 um centred on the
  die, in the order of the interface, section Pin order. The 102 north pins
  take the same pitch from 107.00 to 242.75 um. From west to east they hold
  ``scan_in`` and ``scan_en``, the APB inputs, ``presetn``, ``pclk``, then
  ``clk`` at the centre, and ``rst_n``, the APB outputs and ``scan_out``.
  The pin placement script finds the ports by name and stops if a port is
  left unplaced.

Power grid
----------

The power mesh has straps on M9 and standard-cell rails on M1 and M2, joined
by via stacks alone, so that M3 to M7 stay free for the signals, the clock
trunk and the long buses. Signals and clocks route on M2 to M7.

.. list-table::
   :header-rows: 1

   * - Item
     - As built
   * - rails
     - M1 and M2, 0.018 um wide, along every row
   * - straps
     - M9, 1.6 um wide and 2.99 um apart, 9.18 um pitch for each supply,
       40 of ``VSS`` and 39 of ``VDD``
   * - stacks at the rails
     - M2 to M9, two cuts wide, cuts 0.114 um apart
   * - stacks at the macros
     - M4 supply bars to M9, at every bar that a strap of the same supply
       crosses, two cuts wide, and four at the 64x64 register file since
       commit 45e2df9
   * - M8
     - no stripe

A macro's supply bars span 8.2 um, and a strap 1.6 um wide on a 9.18 um
pitch overlaps any window of 8.2 um by at least 8.2 + 1.6 - 9.18 =
0.62 um, so every macro meets one strap of each supply wherever it stands.

The stacks' cuts are spaced 0.114 um apart, because the default arrays put
the two V6 cuts of a stack 34 nm apart, against the 45 nm of the layout
rules (5,265 markers in run M1's sign-off DRC, 5,443 in run M2's). At
0.114 um they stand 82 nm apart. The sign-off DRC of run M4 ran 258 rules
on the 141 of 703 windows that the deck drew and found no marker outside
the 16 rules that stock blocks break too.

M8 carries no stripe. Over the rows an M8 strap cuts off the rails of the
other supply beneath it, because their stacks must pass through M8 where
the strap lies, and pdngen stops with PDN-0179. Over the macros, in run M1,
the M8 stripes of each supply stood in the way of the other supply's
stacks, and pdngen dropped three stacks in four. The 64x64 register file
then had 1 stack on ``VDD`` and 7 on ``VSS`` and read 49.7% of drop.
Without the stripes it has 18 and 19. The macro grids have no halo, because
pdngen takes a neighbour's halo as an obstruction and drops the stacks near
the shared edge of columns that stand back to back.

The 64x64 register file has a supply bar every 1.536 um, half the density of
the other macros for its power, and each bar meets one strap of each supply.
Since commit 45e2df9 its stacks are four cuts wide, which takes a stack from
about 29 to 20 ohm (V5 stays a single cut) with an M7 landing 0.374 um wide,
within the 0.64 um width limit of M7. Stacks of eight cuts (commit 46d3e47)
filled the whole strap width and broke that limit six times in a DRC run on
run M3's grid, and were taken back. An OpenROAD drop estimate on the grid
alone, with the macros' power only, lowered the register file's node by 19%
at commit 45e2df9, and the sign-off IR check of run M4 passes on that
grid (figures below).

The block is fed from the chip's grid at its M9 supply pins, which are the
straps themselves, and the static IR check of the sign-off run feeds it
there. The grid was sized for 110 mW: the specification's macro estimates
of 63.5 mW (4.5 mW for each 256x128, 2.0 for each 256x34, 2.5 for each
128x64 and 1.5 for the 64x64) and about 45 mW of logic and clock. The
sign-off power is higher. Run M4's sign-off run reads 181.0 mW for the
block at TT (workload seed 12, ``func``), and its IR check takes
7.06 mW for each 256x128, 4.57 for each 256x34, 7.48 for each 128x64 and
6.48 for the 64x64, 129.4 mW for the 21 macros. The 64x64 register file's
power is 4.3 times its estimate. With two-cut stacks there, run X1 read
2.76% on ``VDD`` and 3.05% (21.3 mV) on ``VSS``. With four-cut stacks, run
M4 reads 2.08% (14.6 mV) and 2.47% (17.3 mV), both at that macro, fed over
the 39 ``VDD`` and 40 ``VSS`` pin shapes on M9. The block is flat, so the
whole IR budget of 3% per rail (the specification's limit) belongs to its
own grid. The drop of the chip's grid above the pins comes on top of it and
needs a budget of its own.

Clock tree
----------

Each clock enters at the north edge, where an SLVT ``BUFx16f`` port buffer
stands 3 um inside the pin and drives the wire to the root. The tree builder
builds the whole tree of each clock at once, gated branches included, so
that they are balanced. It uses SLVT buffers (``BUFx4``, ``BUFx8`` and
``BUFx12f``) and a ``BUFx16f`` root, which keep the insertion under 350 ps,
and it clusters the sinks. Wires over 70 um then get repeaters to hold the
clock slew under 60 ps at SS. A shorter limit splits trunk nets inside
the tree and costs skew. Clock gates are ASAP7 ICG cells behind
``ors_clock_gate``, swapped from ``ICGx1`` to SLVT ``ICGx3`` before the
tree, because ``ICGx1`` drives a gated branch's root wire at over 60 ps of
slew.

The macros' clock pins, both of them on a two-port macro, are taken off
before the tree is built, because the builder would give them a tree of
their own clocked well before the registers. Afterwards each macro gets an
SLVT ``BUFx12f`` fed from the net that feeds the nearest leaf buffer of its
branch, so that it sits at the registers' depth and its 25 fF of clock pins
stay off the registers' leaf nets. The buffer stands 2 um beside the
macro's clock pin, so that the long wire is on its input. In run M1 it
stood halfway, and 36 um of leaf wire from it reached 76.5 ps of slew at
the pin.

Each leaf buffer that the builder leaves more than 10 um from the centre of
its registers is then moved to that centre, so that the long wire is on the
branch above (64 of 2,696 leaf nets in run M1's tree, up to 29 um away on
the release engine's gated branches). After timing repair the nets above
the leaf level get a rule of double spacing on M6 and M7 at the kit's
single width, and the global router takes them on M6 and M7 alone. The leaf
nets route as signals. ASAP7 allows no wire width that is an even multiple
of the minimum and no bend on M4 to M7, so the double-width rule first
planned broke the GDS rules 1,553 times in run M1. The rule is assigned
after repair, because repair on a tree with rules stops with ODB-0445.

.. list-table:: ``clk`` tree of run M4 (``make checks``)
   :header-rows: 1

   * - Limit
     - Value
     - Measured
   * - skew
     - 80 ps
     - 67.2 ps, ``func`` at SS
   * - insertion delay
     - 350 ps
     - 302.8 ps at most
   * - clock slew
     - 60 ps at every corner and mode
     - 61.1 ps at SS (5 of 31,921 clock pins over) and 60.3 ps at FF
       (2 pins), 58.9 ps at TT, so 8 of 12 runs fail
   * - wire above the leaf level on M6 and M7
     - at least 95%
     - 88.5% of 18,989 um, every clock net routed

The tree keeps 47 ps of the insertion limit and 13 ps of the skew limit.
The ``pclk`` tree has 4.3 ps of skew and 217.6 ps of insertion.

The clock slew misses at one leaf buffer's input
(``clkbuf_leaf_895_clk_regs/A``). The trunk net that feeds it is driven by
a ``BUFx16f`` that stands 45 um from its 18 leaf buffers. Pulling each
trunk buffer within 20 um of its loads at the tree took the estimated slew
at SS from 61.7 to 58.2 ps (run K1), but that change is kept on a side
branch and is not in the flow of run M4.

The trunk misses its layer share at its sink pins. In run X1 the router
reached each of about 3,300 of them with a jog of 0.5 to 0.8 um on M2 to
M5, some 1,650 to 2,640 um. In run M4 the trunk has 2,183 um on M2 to M5,
11.5% of its wire. A probe of larger leaf clusters at the tree cut the
trunk's pins to 2,193 and 1,984, for an estimated 91.7% and 91.5%, so
fewer pins alone do not reach 95% (the run record Clock tree stage,
section Larger leaf clusters, probed at the tree).

The sign-off ``clocks`` check passes all 32 of its items on run M4. It
reads 36.6 ps of clock slew at the register pins at TT (run M1 read 69.0 ps
before the leaf buffers were moved) and 13.4 ps of skew among the port
registers of ``clk`` at SS, against 55.6 ps. It does not time the leaf
buffers' inputs, where the project's check finds the miss above.

Scan
----

Scan is full, with eight chains: chains 0 to 6 on ``clk`` and chain 7 on
``pclk``. No chain mixes clocks, so no lockup latch is needed. At placement
every flip-flop that synthesis left (``DFFHQNx``, with D, CLK and QN) is
rebuilt in place as an ``SDFHx1`` of the same threshold, with SE on
``scan_en``, and the stage stops if any other register is left. After
global placement the chains are stitched by location. The ``clk``
flip-flops are ordered in a serpentine through bands 10 um tall, south to
north, and cut into seven equal parts, and the ``pclk`` flip-flops form
chain 7 the same way. No chain ends on a synchronizer's first stage, which
would give that stage a second load at ``scan_out``. In run M4 the 22,021
``clk`` flip-flops make one chain of 3,145 and six of 3,146, and the 943
``pclk`` flip-flops chain 7 (``make checks``).

``SDFHx1`` has only a QN output, so each chain inverts between its
flip-flops and a shift pattern must account for it. A chain of odd length
returns its input inverted and one of even length returns it upright, so in
run M4 chains 0 and 7 invert and chains 1 to 6 do not. ``scan_en`` drives
the test enable of every clock gate, so that all clocks run during shift.
Shift runs at the 10 ns period of section Timing budgets, and the longest
chain takes 3,146 cycles, 31.5 us a load. The ECO stage swaps flip-flops to
SLVT but keeps them ``SDFHx1``.

Each scan output gets an LVT ``BUFx4`` at its pin when the chains are
stitched (since commit 45438c7, run M3), because the port buffering leaves
out the outputs that the RTL ties low. In run M2 the last flip-flops drove
them through a ``BUFx16f`` 150 um from the pin, which gave 306 ps of slew at
``scan_out[1]``.

The port buffer of ``scan_en`` is inserted by hand, because the port
buffering leaves out a port under case analysis. Held at 0 in ``func``,
``scan_en`` is left by placement repair as one net of 26,006 pins, which
stalls the global router. The tree stage therefore builds its tree, a
``BUFx4`` for the loads in each 8 um square and a ``BUFx8`` for those
buffers in each 48 um square, and repairs the top net in ``shift``.

A scan shift simulation of ``make checks`` shifts a random stream through
every chain of the final netlist and checks each chain's length and
inversion.

Threshold voltage
-----------------

SLVT cells are held to at most 28% of the cells and LVT is not limited. The
clock tree and clock gates are SLVT, and timing repair swaps thresholds. The
project's own script counts the share on every routed run, 14.0% of 179,095
cells in run M4.

Timing repair
-------------

Setup is repaired in ``func_aged`` alone, whose late derate of 1.113 covers
``func`` on every path. On run X1's final database every endpoint within
150 ps of failing in ``func`` is as close or closer to failing in
``func_aged`` (2,323 endpoints). Hold is repaired in ``func_aged`` first,
where repair sees the D paths' setup at the functional period and keeps its
buffers off critical paths, and then in ``shift_aged``. That mode leaves
``scan_en`` free, so it times the D and SI paths together, and its aged
derate delays the capture clock, so its hold checks cover those of every
mode.

.. list-table::
   :header-rows: 1
   :widths: 18 24 34 24

   * - Stage
     - Slew, capacitance, fanout
     - Setup in ``func_aged``
     - Hold, ``func_aged`` then ``shift_aged``
   * - placement
     - fanout limit 16
     - worst endpoints, then every failing one
     - none
   * - clock tree
     - the ``scan_en`` tree in ``shift``
     - as at placement, since commit 45e2df9
     - 5 ps of margin
   * - after global route, on placement estimates
     - ``shift`` then ``func``, 20% margin
     - the worst endpoints at 40 ps of margin, then every endpoint within
       20 ps (since commit bbeb299)
     - 5 ps of margin
   * - routed ECO, on the extracted wires
     - ``shift`` then ``func``, 10% margin
     - flip-flops of failing paths to SLVT, repair at 10 ps of margin, and
       after the ECO's route threshold swaps alone at 5 ps
     - 5 ps of margin

Repair after global route works on placement estimates, because on the
global route's parasitics every new buffer reroutes its nets at once, and
the shift repair of run M1 had not ended after 12 minutes there. Its hold
margin is 5 ps. In run M2 a margin of 25 ps sent 22,782 endpoints of
``func_aged`` and 2,074 of ``shift_aged`` to repair, for 26,404 buffers,
where the global route's own parasitics showed 34 failing endpoints. With
5 ps, run M3 added 208.

The routed ECO stage repairs what the estimates miss (run X1 in the run
records). It extracts the routed wires in an OpenROAD process of its own,
repairs on them, routes the changed nets and then swaps thresholds alone on
the extracted wires of the new route. A swap keeps the cell's layout and
pins, so it needs no routing. The stage undoes every other change of its
last step, and every flip-flop swap that launches a hold miss, since it can
add no buffer there. In run X1 it took ``func_aged`` on run M2's routed
database from -67.4 ps to -5.2 ps.

Run M4 is the first run of the changes of commits 45e2df9 and bbeb299. Its
tree left ``func_aged`` at -1.7 ps on estimates, and its routed design read
-52.6 ps on the extracted wires ahead of the ECO. After the ECO and the
finishing of commit f7e19e6, the sign-off ``slack`` check (signoff 1.6d,
at commit 78ce5ce) meets every setup and hold item in the four modes at the
three corners.

.. list-table:: Sign-off timing of run M4, WNS (ps)
   :header-rows: 1

   * - Mode
     - Setup at SS
     - Setup at TT
     - Setup at FF
     - Hold at SS
     - Hold at TT
     - Hold at FF
   * - ``func``
     - +64.2
     - +230.8
     - +306.2
     - +20.1
     - +10.4
     - +5.9
   * - ``func_aged``
     - +0.2
     - +208.0
     - +292.2
     - +17.1
     - +7.5
     - +0.3
   * - ``shift``
     - +4,873.6
     - +5,208.7
     - +5,385.7
     - +20.1
     - +10.4
     - +5.9
   * - ``shift_aged``
     - +4,802.4
     - +5,159.7
     - +5,358.3
     - +17.1
     - +7.5
     - +0.3

The repair still leaves 73 pins over the 100 ps transition limit at SS
(22 at TT and 17 at FF), worst 241.2 ps at ``_175726_/A1``. The ECO's
repair is timed on estimates, where it left 19 pins over, and its detailed
route then reroutes the nets. A second repair round on the extracted wires
would be needed for the rest, and it is not in the flow.

RTL freeze
----------

The RTL is frozen at commit 6e3c76e, with ``BANK_QUEUE_DEPTH`` at 4. Its
placement met the allowed setup miss in ``func`` and ``func_aged`` at SS
(run R8), its benches pass and its mutant and coverage checks meet their
bars. After the freeze an RTL change needs a reason from a report, a review
or a failing test, and its commit names that reason.

The floorplan stage sized the core from the frozen netlist's cell area,
which fixed the outline:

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

Later netlists keep this outline, which the floorplan stage now sets as 669
rows, and report their own utilization.
