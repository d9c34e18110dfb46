Calabar-ORS integration notes
=============================

``calabar_ors`` is placed as one hard block in each of the eight slices of
the router NPU, against the slice's ring stop on its south edge. These notes
tell you what you receive, how to connect and clock it, and what it expects
of the logic around it. The behaviour at the ports is specified in the
interface, and the block's structure and floorplan in the plan.

Hand-off views
--------------

The views of the routed block are built from its final database by
``make handoff``, which writes them under ``build/handoff/``. The abstract
and the timing models are also committed under ``views/``, and
``make views`` builds them again and copies them there. The figures below
come from run H1, on the database of run M2 (commit d785730), at commit
53a3cf7.

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - View
     - File
     - Contents
   * - GDS
     - ``gds/calabar_ors.gds``
     - the routed block as the flow streams it, with filler cells in
       every row and no metal fill. The 21 SRAMs are empty cells, because
       the kit's macros have no layout.
   * - LEF
     - ``views/calabar_ors.lef``
     - outline 369.90 x 184.95 um, 265 signal pins on M5 (163 on the south
       edge, 102 on the north edge), the VDD and VSS straps on M9 as supply
       pins, and obstructions on M1 to M8 over the whole outline
   * - Liberty
     - ``views/calabar_ors_func_SS.lib``, ``_func_FF``,
       ``_func_aged_SS``, ``_func_aged_FF``
     - timing models of the unaged and the aged view, one per corner
   * - netlist
     - ``netlist/calabar_ors.v``
     - the final netlist with scan stitched, without fillers, taps or
       supply ports
   * - SPEF
     - ``spef/calabar_ors_SS.spef``, ``_TT``, ``_FF``
     - the sign-off extraction of the routed block. The kit has one set
       of RC rules, so the three files hold the same parasitics.
   * - SDC
     - ``sdc/calabar_ors_func.sdc``, ``_shift``, ``_func_aged``,
       ``_shift_aged``
     - the block's constraints in each mode, as the timer holds them after
       reading the block's SDC
   * - timing reports
     - ``reports/unaged/``, ``reports/aged/``
     - setup at SS and hold at FF in each mode of the view, with the clock
       wire length by layer

The obstructions cover M8 as well, because the grid's via stacks land on
it between M2 and M9, so you must not route over the block below M9. At
each pin the M5 obstruction leaves a notch one spacing wide on each side
and one spacing deeper than the pin, so that your wire reaches the pin
without touching it.

Timing models
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Model
     - Mode
     - Corner
     - Use
   * - ``calabar_ors_func_SS``
     - ``func``
     - SS
     - setup, unaged
   * - ``calabar_ors_func_aged_SS``
     - ``func_aged``
     - SS
     - setup with the 6% aging derate on late cell delays
   * - ``calabar_ors_func_FF``
     - ``func``
     - FF
     - hold, unaged
   * - ``calabar_ors_func_aged_FF``
     - ``func_aged``
     - FF
     - hold with the aged capture clock

Time setup with the SS models and hold with the FF models. The clock-to-output
delays of an SS model are the latest arrivals and those of an FF model the
earliest, so an FF model is not meant for setup.

Each model was written in a session with one corner loaded, from the block's
SDC with the inputs undriven, so the driving cell you give your own SDC is
the only one counted. Every arc carries the block's derates as sign-off
applies them: 5% each way on cells and nets, 10% each way on the SRAMs,
and in the aged models 6% more on late cell delays. Do not derate the
block's instance again. If your SDC derates every cell, set the block
instance's cell derates back to 1.0. The flow's ``write_timing_model`` leaves
all derates out, so every arc is measured again in the same session with
the derates and replaced. At unit derates the measured setup and hold
constraints and clock insertion delays equal the tool's own within 0.5 ps.
The clock-to-output delays at the SDC's 4 fF load are taken from the
timer's arrivals, which run up to 15.5 ps from the tool's tables, and the
tables keep their slope against the load.

.. list-table:: Figures of the models (ps, outputs at 4 fF)
   :header-rows: 1

   * - Model
     - ``clk`` to output
     - ``pclk`` to output
     - Worst setup, ``clk`` / ``pclk``
     - Worst hold, ``clk`` / ``pclk``
     - ``clk`` insertion, min to max
   * - ``func_SS``
     - 435.2 to 765.4
     - 593.9 to 680.7
     - 314.2 / 939.3
     - 169.9 / 77.4
     - 207.7 to 324.7
   * - ``func_aged_SS``
     - 458.2 to 807.2
     - 625.2 to 713.9
     - 343.6 / 1,001.4
     - 184.0 / 88.8
     - 207.7 to 341.0
   * - ``func_FF``
     - 236.0 to 389.8
     - 302.4 to 373.0
     - 128.9 / 494.0
     - 128.0 / 60.9
     - 141.8 to 220.2
   * - ``func_aged_FF``
     - 236.0 to 389.8
     - 302.4 to 373.0
     - 143.4 / 526.1
     - 136.6 / 67.6
     - 141.8 to 229.7

The longest ``clk`` output is ``rel_port[1]`` and the shortest
``rel_handle[14]``. The largest setup requirement is at ``enq_valid`` and
the largest hold requirement at ``scan_in[1]`` (SS) and ``cpl_handle[4]``
(FF).

The models cover the functional modes. ``scan_en`` is held at 0 there, so
they have no arc at ``scan_en``, and no model of the shift modes is built.
To time scan shift at the top, use the netlist, the SPEF and the ``shift``
SDC.

Timing of the block
~~~~~~~~~~~~~~~~~~~

The reports time the block alone on the sign-off parasitics, with the
budgets of the interface at its ports. Each figure equals the sign-off
command's own.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup at SS, WNS (ps)
     - Failing endpoints
     - Hold at FF, WNS (ps)
   * - ``func``
     - -0.1
     - 1
     - +15.2
   * - ``shift``
     - +4,798.1
     - 0
     - +15.2
   * - ``func_aged``
     - -67.4
     - 622
     - +9.2
   * - ``shift_aged``
     - +4,724.1
     - 0
     - +9.2

Setup in ``func_aged`` misses by up to 67.4 ps inside the tag status unit,
state crossbar and release engine, and no port path is among the failing
ones. Until it is closed, the block does not run at 900 MHz at the end of
its aged life, whatever the models say at its ports.

Estimates
~~~~~~~~~

The SRAMs have only a typical Liberty view, which the block's timing reads
at every corner with 10% derates each way. Every figure of a path that
starts or ends at an SRAM is therefore an estimate, in the timing reports
and in the internal slack that the models do not show. No port path starts
or ends at an SRAM in any mode (the reports count them), so the models'
arcs run through standard cells alone and are not estimates for that
reason. Inside the block, hold at the SRAM inputs (17.7 ps at a descriptor
bank's address pin in ``func_aged`` at FF, for example) and setup on the
paths that read an SRAM are estimates. The SS and FF corners are the kit's,
and the aging derate is a flat 6% on late cell delays, not a measured
degradation.

Regenerating the views
~~~~~~~~~~~~~~~~~~~~~~

When a new final database is made, ``make views`` builds the abstract and
the four models again from ``build/flow`` and copies them into ``views/``,
to be committed. The rest of the hand-off needs the sign-off run of the new
database and comes with ``make handoff`` (``make signoff`` runs both). The
sign-off ``rebuilt`` check fails while the committed views differ from the
rebuilt ones.

Fill
~~~~

Every one of the 2,609 row segments is filled end to end (685,438 filler
cells), and the GDS holds the same filler count as the database. The GDS
has no metal fill, because the kit's DRC deck has no density rule and its
layer map no fill layer. If the process that you take the block to needs
metal fill, add it at the top, or in the finish stage with OpenROAD's
``density_fill`` and that process's rules file before the DEF is written
and streamed.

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
