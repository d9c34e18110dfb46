Sizing at first synthesis
=========================

``calabar_ors`` is synthesized flat with ORFS at the slow corner (WC
Liberty, LVT first with RVT and SLVT), with no adder map and with
``SYNTH_ARGS = -noabc``, so that ABC's speed script maps the whole netlist.
The count below is Yosys's, buffers and ties included, from
``build/flow/orfs/reports/asap7/calabar_ors/base/synth_stat.txt``. Area
includes the 21 macros.

Bank queue depth
----------------

.. list-table::
   :header-rows: 1

   * - ``BANK_QUEUE_DEPTH``
     - Cells
     - Area (um2)
     - Flip-flops
   * - 2
     - 170,301
     - 36,209
     - not counted
   * - 3
     - 176,166
     - 37,005
     - not counted
   * - 4
     - 183,180
     - 37,827
     - 25,065

Each step of depth adds about 6,000 cells, so no depth from 2 to 8 comes
near the planned 50,000. The workload run of the testbench (``+test=workload
+seed=12``) was repeated with the depth's default changed in a scratch copy
of the RTL at commit 66d2c53:

.. list-table::
   :header-rows: 1

   * - ``BANK_QUEUE_DEPTH``
     - ``release_permille``
   * - 2
     - 782
   * - 4
     - 928
   * - 8
     - 924

Depth 2, the nearest to the planned size, loses 16% of the release rate and
saves only 13,000 cells of 183,000, and depth 8 gains nothing, so the RTL
keeps the planned depth of 4. The rate short of 1,000 is set elsewhere than
in the queues.

The size is set by the units, not by the queues. At depth 4 the flip-flops
fall as follows: state banks 8,648, tag status 4,274, release engine 3,300,
ready finder 3,280, descriptor banks 1,880, link banks 1,096, configuration
crossing 944, credit 608, APB registers 467, completion 252, link crossbar
196, enqueue 74. Buffers from ABC (19,609 ``BUFx2``) are about a tenth of
the cells.

The RTL was still being written while these runs were made, so the counts
of later runs in the runs table differ by a few thousand cells (177,916 in
run P3).

Outline at 52%
--------------

The floorplan stage computes the outline from the netlist it reads. You get
the standard-cell area from the cells' LEF sizes and the macro area from the
macros, and the core is the 2:1 rectangle whose area holds both at 52%.
For the netlist of run P3:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - standard-cell area
     - 22,560 um2
   * - macro area (8 x 256x128, 8 x 256x34, 4 x 128x64, 1 x 64x64)
     - 15,594 um2
   * - core area at 52%
     - 73,373 um2
   * - core height, sqrt(area / 2) rounded to whole rows of 0.27 um
     - 191.43 um
   * - core width, twice the height
     - 382.86 um
   * - die, with margins of 4.32 um east and west and 2.16 um north and south
     - 391.50 x 195.75 um
   * - macro columns from the north edge
     - 126 um tall, south strip 62.64 um
   * - five channels, sharing the width the columns leave
     - 46.44 um each, the middle one 46.62 um

The plan assumed 8,500 um2 of cells and a core near 304 x 152 um with
channels of 20 to 28 um. With 2.6 times that cell area the outline grows
to 383 x 191 um, and the floorplan gives the extra width to the channels
and the extra height to the south strip.

Rework of the largest units
---------------------------

The finder, the state banks and the tag status unit were rebuilt at commits
1b67742, c9d6e94 and d83515b, each measured first on its own with
``scripts/unit_timing.sh`` (LVT cells at SS, ideal wires).

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells before
     - Cells after
     - Flip-flops after
   * - ``ors_ready_finder``
     - 25,572
     - 9,195
     - 1,090
   * - ``ors_state_bank`` (one of eight)
     - 5,408
     - 3,104
     - 729
   * - ``ors_tag_status``
     - 27,286
     - 18,359
     - 4,444
   * - ``ors_release_engine``
     - 28,524
     - 27,883
     - 3,530

The whole block then synthesizes to 126,500 cells (run R3, commit d83515b),
within the limit of 150,000 at synthesis but still 2.5 times the plan's
estimate. The release engine is now the largest unit, because each of its
16 contexts captures the state, descriptor and link answers on its own. At
52% the outline becomes 353.70 x 176.85 um. ``BANK_QUEUE_DEPTH`` stays at 4;
the state bank's ring holds two entries more than the depth.
