Calabar-ORS integration notes
=============================

``calabar_ors`` is placed as one hard block in each of the eight slices of
the router NPU, against the slice's ring stop on its south edge. It is a
flat ASAP7 block of 369.90 x 184.95 um with 21 SRAM macros, clocked by
``clk`` at 900 MHz and configured over APB3 on ``pclk``. These notes tell
you how to connect, clock, reset and test it, what you receive, and what is
still open. The behaviour at the ports is specified in the interface, and
the floorplan, grid and clock tree are derived in the plan.

Release 1.1 is the final database of run M8, which ``make signoff``
rebuilds from a clean clone of the commit tagged ``release-1.1`` (RTL of
commit 11c5b86, flow of commit 8d3970b). The block is not signed off. The
full sign-off run on that database (signoff 1.6d, at commit a68e991) ended
with SIGNOFF OPEN: 27 checks passed and none failed, and ``rtl`` and
``goals`` (the release rate) are open on their pending rows. Setup and
hold are met in every mode at every corner, no pin is over the transition
limit, and LVS, DRC, routing, IR and the sign-off ``clocks`` check pass.
Of the project's own checks, only the clock wire's share on M6 and M7
misses its target (section Open misses). The committed views are release 1.1's.
Layout figures in these notes are run M8's unless another run is named.

Pins
----

Every signal pin is on M5, 0.024 um wide and 0.084 um deep from the die
edge, on a pitch of 1.344 um (28 M5 tracks). The positions below are pin
centres in the committed LEF view, measured from the die's south-west
corner.

The four streams form one contiguous band of 163 pins on the south edge,
in the ring stop's order. The band runs from x = 76.092 to 293.820 um and
is centred on the die. Each bus is placed LSB first, west to east.

.. list-table:: South edge, west to east
   :header-rows: 1

   * - Positions
     - Pins
     - x of the first and last pin (um)
   * - 0 to 1
     - ``enq_valid``, ``enq_ready``
     - 76.092, 77.436
   * - 2 to 13
     - ``enq_domain[0]`` to ``enq_domain[11]``
     - 78.780 to 93.564
   * - 14 to 24
     - ``enq_tag[0]`` to ``enq_tag[10]``
     - 94.908 to 108.348
   * - 25 to 26
     - ``cpl_valid``, ``cpl_ready``
     - 109.692, 111.036
   * - 27 to 37
     - ``cpl_tag[0]`` to ``cpl_tag[10]``
     - 112.380 to 125.820
   * - 38 to 49
     - ``cpl_domain[0]`` to ``cpl_domain[11]``
     - 127.164 to 141.948
   * - 50 to 69
     - ``cpl_handle[0]`` to ``cpl_handle[19]``
     - 143.292 to 168.828
   * - 70 to 83
     - ``cpl_length[0]`` to ``cpl_length[13]``
     - 170.172 to 187.644
   * - 84
     - ``rel_valid``
     - 188.988
   * - 85 to 89
     - ``rel_port[0]`` to ``rel_port[4]``
     - 190.332 to 195.708
   * - 90 to 101
     - ``rel_domain[0]`` to ``rel_domain[11]``
     - 197.052 to 211.836
   * - 102 to 112
     - ``rel_tag[0]`` to ``rel_tag[10]``
     - 213.180 to 226.620
   * - 113 to 132
     - ``rel_handle[0]`` to ``rel_handle[19]``
     - 227.964 to 253.500
   * - 133 to 146
     - ``rel_length[0]`` to ``rel_length[13]``
     - 254.844 to 272.316
   * - 147 to 148
     - ``crd_valid``, ``crd_ready``
     - 273.660, 275.004
   * - 149 to 153
     - ``crd_port[0]`` to ``crd_port[4]``
     - 276.348 to 281.724
   * - 154 to 162
     - ``crd_count[0]`` to ``crd_count[8]``
     - 283.068 to 293.820

The other 102 signal pins are on the north edge at the same pitch, from
x = 107.004 to 242.748 um. ``clk`` is at the centre, with the APB inputs,
``presetn`` and ``pclk`` to its west and ``rst_n`` and the APB outputs to
its east. The scan pins take the two ends.

.. list-table:: North edge, west to east
   :header-rows: 1

   * - Positions
     - Pins
     - x of the first and last pin (um)
   * - 0 to 7
     - ``scan_in[0]`` to ``scan_in[7]``
     - 107.004 to 116.412
   * - 8 to 11
     - ``scan_en``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - 117.756 to 121.788
   * - 12 to 23
     - ``apb_paddr[0]`` to ``apb_paddr[11]``
     - 123.132 to 137.916
   * - 24 to 55
     - ``apb_pwdata[0]`` to ``apb_pwdata[31]``
     - 139.260 to 180.924
   * - 56 to 58
     - ``presetn``, ``pclk``, ``clk``
     - 182.268, 183.612, 184.956
   * - 59 to 61
     - ``rst_n``, ``apb_pready``, ``apb_pslverr``
     - 186.300 to 188.988
   * - 62 to 93
     - ``apb_prdata[0]`` to ``apb_prdata[31]``
     - 190.332 to 231.996
   * - 94 to 101
     - ``scan_out[0]`` to ``scan_out[7]``
     - 233.340 to 242.748

The supply pins are the M9 straps (section Power). Each input pin drives
one buffer placed at the pin inside the core, and each output pin,
``scan_out`` included, is driven by one.

Port timing
-----------

The budgets are the share of each cycle that belongs to your logic. An input
budget is the latest time after the clock edge at which your logic may
change an input at the block's pin, and an output budget is the time your
logic may take from the block's output pin to its capturing flip-flop,
setup included. The minimum is 0 for every port in every mode, so the block
meets hold for an input that changes at the clock edge, and your logic must
meet hold for an output that changes at it. The block's constraints count
each budget from the mean arrival of the clock at the block's registers, so
the block's insertion delay is not part of your share.

.. list-table:: Latest arrival or required time outside the block (ns)
   :header-rows: 1
   :widths: 40 10 18 18

   * - Ports
     - Clock
     - ``func``, ``func_aged``
     - ``shift``, ``shift_aged``
   * - ``enq_valid``, ``enq_domain``, ``enq_tag``
     - ``clk``
     - 0.400
     - 4.0
   * - ``cpl_valid``, ``cpl_tag``, ``cpl_domain``, ``cpl_handle``,
       ``cpl_length``
     - ``clk``
     - 0.450
     - 4.0
   * - ``crd_valid``, ``crd_port``, ``crd_count``
     - ``clk``
     - 0.500
     - 4.0
   * - ``enq_ready``, ``cpl_ready``, ``crd_ready``, every ``rel_`` output
     - ``clk``
     - 0.450
     - 4.0
   * - APB inputs and outputs
     - ``pclk``
     - 4.0
     - 4.0
   * - ``scan_in[0]`` to ``[6]``, ``scan_out[0]`` to ``[6]``
     - ``clk``
     - 0.444
     - 4.0
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``pclk``
     - 4.0
     - 4.0
   * - ``scan_en``
     - ``clk`` and ``pclk``
     - held at 0
     - 4.0 on each clock
   * - ``rst_n``
     - ``clk``
     - 0.444, and at most 1.111 to the first synchronizer stage
     - 4.0, and at most 10
   * - ``presetn``
     - ``pclk``
     - 4.0, and at most 10 to the first synchronizer stage
     - 4.0, and at most 10

In every mode each input is timed as driven by ``BUFx4_ASAP7_75t_R`` and
each output as loaded by 4 fF. Drive each input at least as strongly, and
load each output no more heavily, or time the port again with your own
driver and load. Keep the transition at each pin within 100 ps at SS on
data and 60 ps on the clocks, the limits of the block's constraints. In the
shift modes every port has 40% of the period of its clock each way, which
is 4.0 ns at the shift period of 10 ns.

Inside the block, after the 30 ps of setup uncertainty, the budgets leave
681 ps from an enqueue pin to its register, 631 ps from a completion pin,
581 ps from a credit pin and 631 ps from the clock to an output pin. The
APB ports keep about 6 ns of their 10 ns period. No path runs through the
block from an input to an output.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in ``func``, ``func_aged``
     - Period in ``shift``, ``shift_aged``
     - Sinks
     - Skew and insertion at SS
   * - ``clk``
     - 1.111 ns (900 MHz)
     - 10 ns
     - 22,054 flip-flops and the 21 SRAMs
     - 53.3 ps and 290.5 ps at most (run M8, ``make checks``)
   * - ``pclk``
     - 10 ns
     - 10 ns
     - 943 flip-flops
     - 6.7 ps and 219.5 ps at most (run M8, ``make checks``)

``clk`` and ``pclk`` are asynchronous and need no phase relation. Only the
quantum table crosses from ``pclk`` to ``clk`` and only the status crosses
back, each by a request and acknowledge handshake through two-flop
synchronizers with the data held until the acknowledge. The block's
constraints bound every path between the clocks to one ``clk`` period and
drop hold between them. Both clocks carry 30 ps of setup and 8 ps of hold
uncertainty in every mode. At SS the clock reaches every port register of
``clk`` within 12.0 ps of its mean arrival, against the 55.6 ps that the
sign-off ``clocks`` check allows (run M8).

Each clock pin drives a strong buffer 3 um inside the pin, and the block's
own tree takes the clock from there (the plan, section Clock tree). The
timing models carry the insertion delay, 211.3 to 320.1 ps on ``clk`` at SS
in the ``func`` model, so you balance your tree against the block's clock
pin with that latency.

``pclk`` must run whenever you release the core reset, because the quanta
cross on it and the block accepts no traffic until they have arrived.

In scan shift you drive both clocks from the tester at the shift period of
10 ns. No chain mixes the clocks, so you may pulse them together, as the
shift simulation does. ``scan_en`` enables every clock gate, so every
register sees every pulse while it is high.

Resets and start-up
-------------------

``rst_n`` resets the core and ``presetn`` the APB side. Both are
asynchronous at the pins and active low. ``rst_n`` is synchronized by two
stages on ``clk`` and by two more on ``pclk``, so that the APB side sees a
core reset and sends the quanta again. ``presetn`` is synchronized by two
stages on ``pclk``. Every flip-flop has a synchronous reset or none, so a
reset takes effect only while its clock runs.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
   * - ``rst_n``
     - 4 ``clk`` periods and 4 ``pclk`` periods, 40 ns at the nominal
       clocks
   * - ``presetn``
     - 4 ``pclk`` periods
   * - both
     - as for each alone

The two are independent, and a reset of one side alone leaves the other
running. The core enters reset at the third rising edge of ``clk`` after
``rst_n`` falls, or at the fourth if the first synchronizer stage resolves
late. From that edge until the core is ready, ``enq_ready``, ``cpl_ready``
and ``crd_ready`` are 0, so no transfer is accepted, and ``rel_valid`` is 0
from the next edge. In the same way the APB side enters reset at the third
rising edge of ``pclk`` after ``presetn`` falls, or at the fourth, and from
that edge ``apb_pready`` is 0 until at most 4 ``pclk`` cycles after
``presetn`` rises, so an access waits. A transfer or access accepted at an
earlier edge is cleared by the reset like any other state.

After ``rst_n`` rises, with ``pclk`` running and ``presetn`` high, the
block comes up in the steps below. The counts are taken from the RTL of
commit 6e3c76e (the microarchitecture, section Reset and start-up).

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Step
     - ``clk`` cycles
   * - ``rst_n`` passes the two synchronizer stages on ``clk``
     - 2, or 3 when the first stage resolves late
   * - each state bank writes zero to its 256 words, one a cycle, while the
       ready finder clears its 64 leaf words
     - 256
   * - in parallel, ``rst_n`` passes the two stages on ``pclk``, the table
       request is raised on the next ``pclk`` edge, passes two stages on
       ``clk`` and is captured on the next edge
     - about 21 to 40 at the nominal clocks, hidden by the walk
   * - the core's ready flag is registered, and ``crd_ready`` follows it
     - 1
   * - ``enq_ready`` and ``cpl_ready`` are registered from that flag
     - 1
   * - total from ``rst_n`` rising to ``enq_ready`` and ``cpl_ready``
     - 260, or 261
   * - limit of the interface, section Resets
     - 400

When both resets are applied, the count starts at the later of the two to
rise, because the table is sent only once the APB side is out of reset.
The quanta take the longer path only if ``pclk`` runs slower than about
70 ns a period, when the walk no longer hides them. ``STATUS.READY`` reads
1 at most 14 ``pclk`` cycles at the rated clocks after the ready outputs
rise, once the status has crossed back.

Your logic holds its valid and payload until a ready output rises. Credits
returned at once after a core reset wait on ``crd_ready`` and are not lost.

Scan
----

Every flip-flop is a scan flip-flop (``SDFHx1``) in one of eight chains.
Each chain is clocked by one clock alone.

.. list-table:: Chains of run M8 (``make checks``)
   :header-rows: 1

   * - Chain
     - Clock
     - Flip-flops
     - Input and output pins
     - ``scan_out`` against ``scan_in``
   * - 0, 2 and 4
     - ``clk``
     - 3,150 each
     - ``scan_in[0]``, ``[2]``, ``[4]`` and the same ``scan_out`` bits
     - upright
   * - 1, 3, 5 and 6
     - ``clk``
     - 3,151 each
     - ``scan_in[1]``, ``[3]``, ``[5]``, ``[6]`` and the same ``scan_out``
       bits
     - inverted
   * - 7
     - ``pclk``
     - 943
     - ``scan_in[7]``, ``scan_out[7]``
     - inverted

``SDFHx1`` has only an inverted output, and each flip-flop's scan input is
fed from the previous flip-flop's ``QN``. The chains therefore invert at
every flip-flop. A bit driven on ``scan_in`` at cycle k leaves ``scan_out``
at cycle k + n for a chain of n flip-flops, inverted when n is odd and
upright when n is even. The value held by the flip-flop at position i (1
next to ``scan_in``) is the bit that entered inverted i - 1 times, so your
patterns must apply that inversion.

To shift, do the following:

1. Hold ``rst_n`` and ``presetn`` high and every functional input at a
   constant level.
2. Set ``scan_en`` to 1. It selects the scan input of every flip-flop and
   enables every clock gate.
3. Drive ``scan_in`` and pulse ``clk`` and ``pclk`` together at 10 ns for
   3,151 cycles, the length of the longest chains. Chains 0, 2 and 4 need
   3,150 of them and chain 7 needs 943.
4. Set ``scan_en`` to 0 for the capture pulse and back to 1 to unload,
   shifting the next pattern in at the same time.

The shift modes time shift and capture together at the 10 ns period, so
capture at 900 MHz is not constrained. The chain order follows the
placement and changes with every layout, so take it from the delivered
netlist, which holds the stitched chains. No chain description file is
delivered. No test patterns and no fault coverage have been made. Only the
shift has been simulated, through every chain of the final netlist, by
``make checks``. Hold ``scan_en`` and every ``scan_in`` at 0 in functional
operation.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. Its supply pins are
the M9 straps, which run the full height of the core, and you connect your
grid to every one of them.

.. list-table:: Supply pins of the committed LEF view
   :header-rows: 1

   * - Net
     - Straps on M9
     - Width
     - x of the first and last strap (um)
     - y extent (um)
   * - ``VSS``
     - 40
     - 1.6 um
     - 4.52 to 364.14
     - 2.12 to 182.80
   * - ``VDD``
     - 39
     - 1.6 um
     - 9.11 to 359.55
     - 2.15 to 182.83

The straps of each supply stand 9.18 um apart, and the two supplies
alternate 4.59 um apart. Inside, the standard-cell rails are on M1 and M2,
and via stacks two cuts wide rise from them to the straps. The macros' M4
supply bars reach the straps through stacks of their own. M8 carries no
stripe, and M3 to M7 carry no supply wire between the stacks. The LEF
obstructs M1 to M8 over the whole block, so you route no signal over it.

The block's static IR drop is held to the specification's 3% per rail
within the block alone, fed at its M9 pins. Your chip-level drop above the
pins adds to it, so it needs a budget of its own.

.. list-table:: Static IR drop, fed at the M9 pins
   :header-rows: 1

   * - Rail
     - Drop
     - Worst node
     - Run
   * - ``VDD``
     - 2.08% (14.6 mV)
     - the ready finder's 64x64 register file, at (210.19, 100.32) um
     - M8, sign-off ``ir`` (run X1: 2.76%)
   * - ``VSS``
     - 2.47% (17.3 mV)
     - the same node
     - M8, sign-off ``ir`` (run X1: 3.05%)

The IR run feeds the grid with ideal supplies over the 39 ``VDD`` and 40
``VSS`` pin shapes on M9. The grid was sized for the specification's macro
power estimates, and the sign-off power of each macro is higher. The
sign-off figures below are those that the IR run assumed. The whole block
draws 184.5 mW at TT in run M8's sign-off run (workload seed 12,
``func``).

.. list-table:: Macro power (mW per instance)
   :header-rows: 1

   * - Macro
     - Count
     - Estimate of the plan, section Power grid
     - Sign-off
   * - ``fakeram_256x128`` (state bank)
     - 8
     - 4.5
     - 7.06
   * - ``fakeram7_256x34`` (descriptor bank)
     - 8
     - 2.0
     - 4.57
   * - ``fakeregfile_128x64`` (link bank)
     - 4
     - 2.5
     - 7.48
   * - ``fakeregfile_64x64`` (ready finder)
     - 1
     - 1.5
     - 6.48

The 64x64 register file has a supply bar every 1.536 um, half the density
of the other macros for its power, so its node reads twice the drop of the
link banks in the same column. Since commit 45e2df9 its stacks are four
cuts wide, which takes each stack from about 29 to 20 ohm, and the drop at
its node fell from 3.05% to 2.47% on ``VSS`` and from 2.76% to 2.08% on
``VDD``. The change moves no M9 strap, so the supply pins stay as they
are.

Hand-off views
--------------

The views of the routed block are built from its final database by
``make handoff``, which writes them under ``build/handoff/``. The abstract
and the timing models are also committed under ``views/``, and
``make views`` builds them again and copies them there. The committed views
are those of run M8's final database, release 1.1, committed at a68e991.
The LEF is the same file as run M2's, because the outline, the pins and
the grid did not change. The sign-off ``rebuilt`` check passes all 5 of
its items in run M8's sign-off run, so the views equal those that its final
database gives. The other views are not committed. ``make handoff`` writes them
after the sign-off run, whose extraction gives the SPEF.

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
   * - summary
     - ``summary.rpt``
     - the worst path of each timing report and the figures of each model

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

Each model was written by an OpenROAD process with one corner loaded, from
the block's SDC with the inputs undriven, so the driving cell you give your
own SDC is the only one counted. Every arc carries the block's derates as
sign-off applies them: 5% each way on cells and nets, 10% each way on the
SRAMs, and in the aged models 6% more on late cell delays. Do not derate the
block's instance again. If your SDC derates every cell, set the block
instance's cell derates back to 1.0. The flow's ``write_timing_model``
leaves all derates out, so every arc is measured again in the same process
with the derates and replaced. At unit derates the measured setup and hold
constraints and clock insertion delays equal the tool's own within 0.5 ps.
The clock-to-output delays at the SDC's 4 fF load are taken from the timer's
arrivals, which differ from the tool's tables by 2.0 to 11.1 ps in release 1.1,
and the tables keep their slope against the load.

.. list-table:: Figures of the models of release 1.1 (ps, outputs at 4 fF)
   :header-rows: 1

   * - Model
     - ``clk`` to output
     - ``pclk`` to output
     - Worst setup, ``clk`` / ``pclk``
     - Worst hold, ``clk`` / ``pclk``
     - ``clk`` insertion, min to max
   * - ``func_SS``
     - 428.2 to 840.5
     - 581.7 to 1,032.8
     - 303.2 / 829.6
     - 194.0 / 54.2
     - 211.3 to 320.1
   * - ``func_aged_SS``
     - 451.1 to 887.4
     - 612.6 to 1,091.1
     - 331.6 / 885.1
     - 208.2 / 65.4
     - 211.3 to 336.6
   * - ``func_FF``
     - 231.6 to 439.2
     - 298.4 to 503.8
     - 133.4 / 434.9
     - 143.0 / 48.9
     - 144.6 to 210.6
   * - ``func_aged_FF``
     - 231.6 to 439.2
     - 298.4 to 503.8
     - 147.9 / 463.3
     - 151.9 / 55.5
     - 144.6 to 220.0

The figures are those of the hand-off summary of release 1.1, with the
timing reports on run M8's sign-off parasitics. The longest ``clk``
output is ``scan_out[1]`` and the shortest ``rel_handle[12]``, and on
``pclk`` they are ``scan_out[7]`` and ``apb_prdata[3]``. The largest setup
requirement is at ``enq_valid`` on ``clk`` and at ``apb_pwdata[6]`` on
``pclk``. The largest hold requirement on ``clk`` is at ``scan_in[1]`` in
every model, and on ``pclk`` at ``apb_pwrite`` in the SS models and at
``scan_in[7]`` in the FF models.

The models cover the functional modes. ``scan_en`` is held at 0 there, so
they have no arc at ``scan_en``, and no model of the shift modes or of TT
is built. To time scan shift at the top, use the netlist, the SPEF and the
``shift`` SDC. The models were read back by OpenROAD, but no top has been
timed with them, and no router has reached the abstract's pins.

Timing of the block
~~~~~~~~~~~~~~~~~~~

The sign-off ``slack`` check of run M8 times the block alone on the
sign-off parasitics, with the budgets of the interface at its ports, in
every mode at SS, TT and FF. Every setup and hold item is met. The reports
of ``make handoff`` time setup at SS and hold at FF on the same parasitics
and read the same worst slack in every mode.

.. list-table:: Worst slack of run M8 (ps)
   :header-rows: 1

   * - Mode
     - Setup at SS
     - Setup at TT
     - Setup at FF
     - Hold at SS
     - Hold at TT
     - Hold at FF
   * - ``func``
     - +62.0
     - +231.4
     - +302.0
     - +23.7
     - +12.8
     - +6.2
   * - ``func_aged``
     - +0.8
     - +209.6
     - +287.2
     - +20.5
     - +10.2
     - +2.5
   * - ``shift``
     - +4,903.0
     - +5,210.2
     - +5,383.5
     - +23.7
     - +12.8
     - +6.2
   * - ``shift_aged``
     - +4,835.5
     - +5,163.1
     - +5,348.2
     - +20.5
     - +10.2
     - +2.5

The worst setup path in ``func`` and ``func_aged`` at SS lies inside the
tag status unit, and the worst hold path in the aged modes at FF ends at a
descriptor bank's macro input. Setup in ``func_aged`` at SS and hold in the
aged modes at FF are met by 0.8 and 2.5 ps, so any change to the layout
must be timed again.

Estimates
~~~~~~~~~

The SRAMs have only a typical Liberty view, which the block's timing reads
at every corner with 10% derates each way. Every figure of a path that
starts or ends at an SRAM is therefore an estimate, in the timing reports
and in the internal slack that the models do not show. No port path starts
or ends at an SRAM in any mode (the reports count them), so the models'
arcs run through standard cells alone and are not estimates for that
reason. Inside the block, hold at the SRAM inputs (2.5 ps at a descriptor
bank's write data pin ``wd_in[12]`` in ``func_aged`` at FF in run M8, for
example) and setup on the paths that read an SRAM are estimates. The SRAMs' power in
the IR run is an estimate for the same reason. The SS and FF corners are
the kit's, and the aging derate is a flat 6% on late cell delays, not a
measured degradation.

Regenerating the views
~~~~~~~~~~~~~~~~~~~~~~

When a new final database is made, ``make views`` builds the abstract and
the four models again from ``build/flow`` and copies them into ``views/``,
to be committed. Each model is written by an OpenROAD process of its own,
which took 7 to 8 minutes in run M8 with the four side by side, and the
abstract under a minute.
The rest of the hand-off needs the sign-off run of the new database and
comes with ``make handoff`` (``make signoff`` runs both). The sign-off
``rebuilt`` check fails while the committed views differ from the rebuilt
ones.

Fill
~~~~

Every one of the 2,609 row segments is filled end to end (745,779 filler
cells in run M8), and the GDS holds the same filler count as the database. The GDS
has no metal fill, because the kit's DRC deck has no density rule and its
layer map no fill layer. If the process that you take the block to needs
metal fill, add it at the top, or in the finish stage with OpenROAD's
``density_fill`` and that process's rules file before the DEF is written
and streamed.

Open misses
-----------

Every miss below is open on the project's pending list. The release rate
is the mended RTL's, and the other rows come from run M8's final database,
release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 22 14 40 24

   * - Item
     - Limit
     - Figure
     - Run
   * - Sustained release rate
     - at least 1,000
     - 849 releases per 1,000 cycles in the workload run's window (64
       domains, two in each port), and 439 at worst in its six rate
       windows at ``QUANTUM`` 9216 (1,024 domains enqueued in turn). Over 57
       spreads of 64 to 4,096 domains the worst is 473, for 1,024 domains in
       turn just after an egress pause, with 498 to 528 for all 4,096
       domains at random and 877 to 932 for 64 or 128 domains spread evenly
       over the ports. Three attempts on side branches gave 858, 952 and 955
       on the workload and are not in the design.
     - M8, sign-off ``goals``; run Q5, ``tests/rate_sweep.sh``
   * - Sign-off ``rtl`` check
     - every output and next state matched
     - 12 of 100 outputs, among them 7 bits of ``apb_prdata``, and the
       next states of 722 of 23,541 registers not matched
     - M8, sign-off ``rtl``
   * - Clock wire above the leaves on M6 and M7
     - at least 95%
     - 88.8% of 19,555 um, every clock net routed
     - M8, ``make checks``

Setup, hold, transitions, DRC, LVS, routing, IR and the sign-off
``clocks`` check pass on run M8, and the project's clock slew check passes
at every corner and mode (55.3 ps at SS at most).

The ``rtl`` misses come from registers that synthesis merged with equal
ones, such as ``rel_port`` with bits of ``rel_domain``. The final netlist
is proved equal to the synthesized one (6 of 6 items of the sign-off
``equiv`` check), and the bench passes on both netlists (24 of 24 items of
the sign-off ``gatesim`` check).

The clock wire below M6 lies mostly in short jogs at the trunk's sink
pins, and no net detours (run X1).

Note also the following weaknesses:

- With SS and FF loaded together, as the flow's hold repair times them, 14
  arcs of the XOR2, XNOR2 and HAxp5 RVT cells read up to 5.8 ps more hold
  slack than with FF alone, so the flow's hold margin is that much
  optimistic through them. The sign-off hold figures above are not
  affected.
- The release engine leaves reset one ``clk`` edge after the other units.
  This relies on nothing arriving in the first cycle after reset, which the
  ready outputs guarantee at the ports, since they stay low for about 260
  cycles.
- Reset fans out from one synchronizer to the whole block. Paths from it
  have failed by up to 145 ps in trial placements, and placed timing swings
  by up to 300 ps between near-identical netlists. The same reset gates
  ``enq_ready``, ``cpl_ready`` and ``crd_ready``, so it must also reach
  those pins within the 631 ps that their output budget leaves. In run M8
  these paths have +63.9 ps (``enq_ready``), +64.7 ps (``crd_ready``) and
  +259.2 ps (``cpl_ready``) in ``func_aged`` at SS, on the flow's
  extraction.
- The sign-off DRC deck runs on 141 of the die's 703 windows, and the
  78,731 markers of run M8 in the 16 rules that stock blocks break too are
  not judged.
- The power of the sign-off run comes from a simulation without cell
  delays, so glitch power is left out, and the SRAMs' power is an estimate
  (section Estimates).
- The ``rtl`` and ``equiv`` checks compare the netlists with ``scan_en``
  at 0 and leave the scan outputs out. The scan path is checked only by the
  shift simulation of ``make checks``.
