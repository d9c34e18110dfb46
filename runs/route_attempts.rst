Routing attempts
================

Run R1 took the repaired tree of run T1 into ``flow/scripts/route.tcl``.
Run F1, at the end of this record, took the netlist of run R3 through a
new tree and global route into detailed routing, which was stopped in its
first pass. No routed database, GDS from a routed design or hand-off view
has been made.

Pin access
----------

Pin access for the detailed router runs before the global route, so that
the global router sees the same access points. On 6 threads it took a
quarter of an hour for 221,239 instances::

   #stdCellPinCnt         = 742907
   #stdCellPinNoAp        = 0
   [INFO DRT-0267] cpu time = 01:26:05, elapsed time = 00:15:35, memory = 2974.54 (MB), peak = 3153.12 (MB)

Every cell pin and all 2,279 macro access points were found.

Global route
------------

Two global routes of the full stage were stopped by hand in the router's
extra iterations, which remove overflow:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Layer adjustment
     - M2 capacity left
     - Where it was stopped
   * - first
     - 0.25, M2 0.40
     - 1,207,902 of 2,150,045
     - 17 minutes in extra iteration 12 of 100
   * - second
     - 0.25
     - 1,547,330 of 2,150,043
     - 6 minutes in extra iteration 15 of 50
   * - third, ``scan_en`` net skipped
     - 0.25
     - 1,547,330 of 2,150,043
     - finished after extra iteration 18, in 11 minutes

Both stopped logs name one net::

   [WARNING GRT-0281] Net scan_en_buffered227 has a large fanout of 26006 terminals.
   [INFO GRT-0002] Maximum degree: 26006

``scan_en`` drives the SE pin of every scan flop and clock gate. It is held
at 0 by case analysis in ``func``, so placement repair never buffered it.
A ``repair_design`` in ``shift`` before the second attempt did not split it
either, because every mode was read into one session with ``read_sdc``,
which adds to the constraints already loaded, so ``scan_en`` kept its 0
from ``func``. The stages now take the case analysis off before ``shift``
is read (``switch_constraints`` in ``settings.tcl``), and the tree stage
splits the net by hand (*Clock tree stage*).

The third attempt ran the stage's global route on the database of the
second, with ``-skip_large_fanout_nets 1000``, which leaves out only the
scan enable. It ended without overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1547330        683596           44.18%             0 /  0 /  0
   M3             2142496       1057441           49.36%             0 /  0 /  0
   M4             1637002        494538           30.21%             0 /  0 /  0
   M5             1798986        322005           17.90%             0 /  0 /  0
   M6             1407234        245465           17.44%             0 /  0 /  0
   M7             1384849         78261            5.65%             0 /  0 /  0
   Total          9917897       2881306           29.05%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 2044411 um

Results at global route
-----------------------

Figures are from the third attempt, on global route parasitics, setup at SS
and hold at FF, before the hold repair of the route stage.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - overflow
     - none
     - none
   * - ``func`` WNS, TNS
     - -889.5 ps, -4,407 ns
     - -56 ps
   * - ``func`` hold at FF
     - -4.8 ps, 10 endpoints
     - 0
   * - clock trunk wire
     - 24,017 um, 92.9% on M6 and M7 (M2 1,672, M6 11,220, M7 11,096)
     - 95%
   * - clock leaf wire
     - 52,119 um, on M2 to M6
     -

The trunk misses its share of M6 and M7 by 2.1 points. Its 1,672 um on M2
were not traced to nets. A likely cause is trunk nets that the router takes
for leaf nets, such as nets that drive the tree builder's dummy loads, so
they route on the signal layers. Setup is 262 ps worse than the placement
estimate of run T1.

Finishing on the unrouted tree
------------------------------

The finishing stage was run once through ``make finish`` in a scratch
build folder, on a copy of the tree stage's database in place of the routed
one, with extraction replaced by placement estimates. It placed 879,179
fillers and wrote the final database, DEF, netlist, SDC, LEF abstract, both
Liberty models of ``func_aged`` (SS and FF, each in a session of its own)
and a GDS of 96 MB. KLayout streamed it with the four macros left empty and
one warning, which the platform's own flow also gives::

   Warning: DEF UNITS does not match reader DBU (DEF UNITS is 1000 and corresponds to a DBU of 0.001, but reader DBU is set to 0.00025)

That database also showed hold misses in ``func_aged`` at FF (-7.4 ps at
201 endpoints), because hold had been repaired in ``func`` and ``shift``
only. Both stages now repair hold in ``func_aged`` and ``shift_aged``.

Not run
-------

Detailed routing, the antenna check, the DRC count, the routed clock
wire count, the layer check on M8 and M9, extraction and the SPEF were not
run on this design, because pin access and global route alone take about
half an hour and detailed routing of 226,000 cells would not have ended in
the time left. The hold repair at global route and the overflow stop were
not exercised either. No routed picture was drawn.

Run F1: the R3 netlist into detailed routing
--------------------------------------------

Run F1 is ``make signoff`` in ``build/flow`` on the netlist and placement of
run R3 (commit ae0ab37, placement without the setup repair of run R5), with
the tree stage of commit 19cc132 and the routing stages of commit 405448a.
The layout stages ran on 6 threads beside other jobs.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - tree, ``clk``
     - 19,780 sinks, insertion 244.4 to 335.5 ps, skew 91.1 ps (limit 80)
   * - tree, ``pclk``
     - 943 sinks, insertion 202.8 to 207.4 ps, skew 4.6 ps
   * - clock slew at SS
     - worst 66.9 ps at the input of a macro's clock buffer (limit 60)
   * - ``scan_en``
     - 637 leaf buffers and 29 branch buffers, 30 pins left on the top net
   * - tree repair
     - 5,678 hold buffers; 170,705 cells, SLVT 13.2%
   * - after the tree repair
     - ``clk`` insertion 234.8 to 321.0 ps, skew 86.2 ps, slew 55.7 ps;
       ``func`` WNS -661.6 ps, TNS -1,285 ns; ``func_aged`` WNS -766.8 ps;
       hold +5.5 ps in ``func`` and +2.0 ps in ``func_aged``
   * - global route
     - no overflow, 1,591,349 um
   * - clock wires, global route
     - trunk 19,024 um, 92.8% on M6 and M7 (M2 1,368); leaves 41,957 um
   * - timing at global route
     - ``func`` WNS -770.6 ps; hold -59.5 ps at 10 endpoints in
       ``func_aged`` before repair, +5.0 ps after 123 hold buffers
   * - detailed route
     - stopped in the first pass, see below

The earliest sinks of ``clk`` are registers of the tag status arrays (235
ps) and the latest are in the release engine (321 ps); most lie between 270
and 300 ps.

The first global route, with a quarter of every layer held back, was
stopped in its extra iterations after 20 minutes. A route of the same
database limited to three extra iterations left 717 overflows, 558 of them
on M6 in the middle of the core, where the trunk's double-width rule runs,
while M7 was 4% used. With M6 and M7 held back by a tenth instead, the same
trial left 33, and the stage's full route ended without overflow. The route
stage now sets M6 and M7 apart.

The first detailed route stopped at once on an error of this OpenROAD
(DRT-0509), which no longer takes the layer flags of ``detailed_route``.
Routing is now two stages, ``route`` for the global route and its hold
repair and ``detail_route`` from the saved global route, so that the second
was restarted without repeating the first. The saved global route of the
first attempt was reused, because the split left its commands unchanged.

The second detailed route found every access point in 9 minutes and then
ran its first pass for 51 minutes, to 80% of the design, with 75,803
violations and 44 GB of memory on 6 threads. That is nearly all of the
machine's memory, so it was stopped there, and no routed database exists.
The next attempt needs the machine to itself, and the violations of its
first pass must be located (``-drc_report_iter_step 1``) before it goes on.
