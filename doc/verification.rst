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

Running the testbench
---------------------

``make bench`` runs the twelve runs through the sign-off command, together
with its lock and design checks. To run one of them by hand, build the bench
with Verilator from the project's root:

.. code-block:: sh

   verilator --binary --timing -Wno-fatal --top-module ors_tb -Irtl \
     rtl/ors_pkg.sv rtl/*.sv rtl/models/*.v \
     $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
     tb/ors_ref_model.sv tb/ors_tb.sv
   obj_dir/Vors_tb +test=drr +seed=4

The kit's sequential cell models supply ``ICGx1_ASAP7_75t_R``, the one cell
that the RTL instantiates. The sign-off command takes its cells from Liberty
instead.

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

The bench checks the resets at the ports as well. From the fourth rising
edge of ``clk`` after ``rst_n`` falls, the three ready outputs and
``rel_valid`` must be 0, and the model is reset at the fifth edge, so that a
release in the first edges is still checked against the old state. The ready
outputs must rise within 400 cycles of the later of the two resets to rise,
and ``crd_ready`` must then stay at 1 until the next core reset. An APB access
may wait only while ``presetn`` is low and for 4 ``pclk`` cycles after it
rises, and ``apb_pready`` must be 0 from the fourth rising edge of ``pclk``
after ``presetn`` falls.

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
       4,095 and then serve 40 packets.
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
     - Serial visits of four domains (64, 1,500, 6,000 and 2,500 bytes,
       ``Q`` = 1,500) with credit one at a time; a deficit pumped by three
       one-credit visits at ``Q`` = 9,216 and probed at ``Q`` = 1; heads
       longer than the quantum with enqueues joining; last, long-run shares
       of 64-byte and 1,500-byte domains with plenty of credit.
     - Deficit round-robin; the plan, section Ordering
     - 5, 13
   * - tag_reuse
     - ``+test=tag_reuse +seed=5``
     - Four tags over twelve domains, each reused in the cycle after its
       release; a released tail reused at once in another domain while a
       tag joins behind it, swept over 24 offsets; two tags in one domain.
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
     - ``rst_n`` alone in mid-traffic three times (minimum length, a random
       length, 3 us with APB accesses during it); enqueue and credit offered
       in the first cycle; ``STATUS``, ``DROP_COUNT`` cleared; the
       ``QUANTUM`` 1 probe after each reset.
     - Resets, Registers
     - 4, 16
   * - reset_apb
     - ``+test=reset_apb +seed=8``
     - ``presetn`` alone in mid-traffic three times; releases go on during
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
       cycles; a random mix over 256 domains; idle latency on eight ports.
     - Latency and rate
     - 3, 6, 12, 15

Findings 7, 8, 10 and 11 of the design review concern the power grid, the
clock tree, hold repair and derates, which the sign-off checks and the
project's layout scripts cover rather than the bench.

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
   * - ``ready_latency_cycles``
     - The largest of eight idle latencies: cycle of the release less the
       cycle of the completion transfer, on a quiet block, 30 cycles after
       the enqueue and with credit in place. The target is at most 20.
   * - ``cycles``
     - Core cycles of the run.

The bench fails only on functional errors, and prints both figures whatever
their values.

What is not checked
-------------------

- ``DROP_COUNT`` saturation at 65,535, which takes 65,535 drops.
- The exact credit limit of 4,095. The bench shows that a counter does not
  wrap, not that it stops at 4,095 rather than above.
- The outcome of the protocol violations that the interface leaves
  undefined: a completion in its enqueue's cycle or with another domain, an
  enqueue of a tag in use, resets below their minimum length.
- The ``rel_`` payload while ``rel_valid`` is 0, which has no meaning.
- Byte shares while credit limits a port, beyond the serial case.
- Scan, which has its own shift simulation.
