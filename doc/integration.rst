Calabar-ORS integration notes
=============================

``calabar_ors`` is placed as one hard block in each of the eight slices of
the router NPU, against the slice's ring stop on its south edge. These notes
tell you what you receive, how to connect and clock it, and what it expects
of the logic around it. The behaviour at the ports is specified in the
interface, and the block's structure and floorplan in the plan.

Hand-off views
--------------

``make views`` builds every view from a clean checkout with the installed
tools and writes it under ``build/``. The target name will change when the
Makefile's targets are settled, and these notes will follow.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Contents
   * - GDS
     - the routed block, macros included
   * - LEF
     - abstract with the outline, pins, and obstructions on every layer up to
       M9
   * - Liberty
     - timing model of the aged view (``func_aged``) at the SS corner
   * - netlist
     - the final Verilog netlist with scan stitched
   * - SPEF
     - parasitics extracted from the routed block
   * - SDC
     - the block's constraints, one file for each of ``func``,
       ``func_aged``, ``shift`` and ``shift_aged``
   * - timing reports
     - setup and hold in the unaged and aged views, with the clock wire
       length by layer

The macros have only typical models, so the Liberty view and every timing
figure that depends on them are estimates.

Clocks
------

``clk`` is the slice's core clock and ``pclk`` the configuration bus clock.
The two are asynchronous and need no phase relation, because the block
synchronizes everything that crosses between them. Their frequencies in each
mode are in the interface, section Ports. In scan shift you drive both from
the tester at the shift period. Each clock enters at the north edge, and the
block's own tree, with its insertion delay and skew limits, is described in
the plan, section Clock tree. The Liberty view carries the insertion delay,
so you balance your tree against it.

``pclk`` must run whenever you release the core reset, because the quanta
cross on it and the block accepts no traffic until they have arrived.

Resets
------

``rst_n`` and ``presetn`` are asynchronous at the pins and synchronized
inside, so you may assert and release them at any time. Hold each low for at
least its minimum length (the interface, section Resets). The two are
independent, and a reset of one side alone leaves the other running. After a
core reset the ready outputs stay low until the block is ready, so your logic
holds its valid and payload until they rise. The egress side may return
credits at once after a reset, and none is lost.

Pin order
---------

Every stream pin is in one contiguous band on the south edge, matching the
ring stop's order. From west to east, each bus LSB first:

``enq_valid``, ``enq_ready``, ``enq_domain[0:11]``, ``enq_tag[0:10]``,
``cpl_valid``, ``cpl_ready``, ``cpl_tag[0:10]``, ``cpl_domain[0:11]``,
``cpl_handle[0:19]``, ``cpl_length[0:13]``, ``rel_valid``, ``rel_port[0:4]``,
``rel_domain[0:11]``, ``rel_tag[0:10]``, ``rel_handle[0:19]``,
``rel_length[0:13]``, ``crd_valid``, ``crd_ready``, ``crd_port[0:4]``,
``crd_count[0:8]``.

The position of each pin is in the interface, section Pin order. APB, clocks,
resets and scan pins are on the north edge, and the LEF view gives their
positions.

Port budgets
------------

The budgets in the interface, section Ports, are the share of each cycle that
belongs to your logic. An input budget is the latest time after the clock
edge at which your logic may change an input at the block's pin, and an
output budget is the time your logic may take from the block's output pin to
its capturing flip-flop, setup included. The minimum of both is 0, so the
block meets hold for an input that changes at the clock edge, and your logic
must meet hold for an output that changes at it. Drive each input at least as
strongly, and load each output no more heavily, than the driver and load
that the interface assumes in the same section, or retime the budgets. Keep
the transition at each pin within the data limit of the plan, section Timing
budgets. No path runs through the block from an input to an output.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, on its M9 straps, which
are its supply pins: 1.6 um wide and 9.18 um apart for each supply, over the
full height of the core. Connect your grid to every strap. The block's
static IR drop is held to the specification's limit of 3% per rail within
the block alone, fed at those pins, with the macro power of the plan,
section Power grid. Your chip-level drop above the pins adds to it, so it
needs a budget of its own. The block uses every layer up to M9, so you route
no signal over it.

Scan
----

The eight chains come out on ``scan_out`` and enter on ``scan_in``, chains 0
to 6 on ``clk`` and chain 7 on ``pclk``. The chains invert (the plan, section
Scan), so your patterns must account for it. Hold ``scan_en`` and ``scan_in``
at 0 in functional operation, because ``scan_en`` also enables every clock
gate.

Status
------

The RTL is frozen at commit 6e3c76e. Its die is 369.90 x 184.95 um
(68,413 um2), with the core 361.26 x 180.63 um, and the stream pins keep the
order above. Sign-off has not been run yet, because no netlist has been
routed in detail, and no view has been built from a routed database. Every
figure in these notes that depends on the layout is an estimate.
