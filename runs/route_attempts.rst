Routing attempts
================

Run R1 took the repaired tree of run T1 into ``flow/scripts/route.tcl``.
No attempt reached detailed routing, so no routed database, GDS or
hand-off view was made, and ``flow/scripts/finish.tcl`` has not run.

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
splits the net by hand (``clock_tree.rst``).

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
