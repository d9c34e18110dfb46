Placement and trial clock tree
==============================

Run P3 took the netlist of its time (177,916 cells) through the floorplan,
the grid, placement with the fanout limit of run P2 and the trial tree of
``flow/scripts/cts_trial.tcl``. Scan was swapped (25,726 ``SDFHx1``) and
stitched into eight chains of 3,540 or 3,541 flops on ``clk`` and 943 on
``pclk``, and ``scripts/check_floorplan.tcl`` passed on the placed database.

Placed design
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die, core
     - 391.50 x 195.75 um, 382.86 x 191.43 um
   * - standard cells, registers
     - 213,303, 25,966 (with 240 clock gates)
   * - standard-cell area, utilization with macros
     - 27,724 um2, 59.1%
   * - flavours
     - LVT 35.6%, RVT 53.3%, SLVT 11.1%
   * - ``func`` at SS, WNS and TNS
     - -800.2 ps, -2,920 ns
   * - ``func_aged`` at SS, WNS and TNS
     - -905.2 ps, -3,964 ns

Setup misses the limit of -56 ps by far in both views. The worst endpoint of
each unit, among the 2,000 worst, in ``func``:

.. list-table::
   :header-rows: 1

   * - Unit
     - Slack (ps)
     - Endpoint
   * - ``u_tag_status``
     - -800.2
     - ``pending_valid_q[0]``
   * - ``u_completion``
     - -670.8
     - ``desc_write[29]``
   * - ``g_state_bank[1]``
     - -666.8
     - ``slot_tag[1][4]``
   * - ``g_state_bank[6]``
     - -621.3
     - ``slot_decided[0]``
   * - ``g_state_bank[2]``
     - -562.2
     - ``queue[19]``
   * - ``u_release_engine``
     - -551.0
     - ``state_out_q[37]``
   * - ``g_state_bank[0]``, ``[7]``, ``[3]``, ``[5]``, ``[4]``
     - -506 to -425
     - queue and slot registers
   * - ``u_ready_finder``
     - -432.6
     - ``g_slot[6].mask_r[14]``

The worst path starts at a state bank's ``head_change`` register and ends in
the tag status unit, through 15 logic cells and 31 buffers. These are
long paths of the RTL, which are fixed there, not in the flow.

Trial tree
----------

The tree builder builds the whole tree, gated branches included, from SLVT
buffers. Before it runs, the 26 macro clock pins are lifted off their nets
and the 240 clock gates become ``ICGx3``. Afterwards each macro gets a
buffer fed from the net above its nearest leaf buffer, each clock port a
strong buffer at its pin, and wires over 70 um get repeaters. Insertion,
skew and slew are taken at SS on placement parasitics, skew over the
registers' midpoint latencies.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``clk``
     - ``pclk``
     - Limit
   * - sinks
     - 24,783
     - 943
     -
   * - insertion
     - 255.5 to 335.1 ps
     - 232.8 to 237.8 ps
     - 350 ps
   * - skew
     - 79.6 ps
     - 5.0 ps
     - 80 ps
   * - worst clock slew
     - 56.2 ps, both clocks
     -
     - 60 ps

The clock wires were routed globally on their own: the 865 trunk nets on
M6 and M7 at double width and spacing, 13,820 um (M6 7,004, M7 6,817), and
the 2,971 leaf nets on M2 to M5, 35,677 um (M2 20,130, M3 15,474). Routed
without the signal nets, the trunk's share of M6 and M7 holds by
construction. Whether it holds under the signal nets' congestion shows only
in the real global route.

The tree's settings came from trials on the placement of the netlist
before, whose setup WNS was -818 ps:

.. list-table::
   :header-rows: 1

   * - Buffers, gates, repeater limit
     - Insertion (ps)
     - Skew (ps)
     - Worst slew (ps)
   * - LVT buffers, ICGx1, 80 um
     - 317 to 394
     - 76.9
     - 77.7
   * - SLVT buffers, ICGx1, 80 um
     - 277 to 346
     - 69.7
     - 75.7
   * - SLVT buffers, ICGx1, 60 um
     - 275 to 358
     - 82.8
     - 67.9
   * - SLVT buffers, ICGx3, 80 um
     - 257 to 324
     - 67.3
     - 69.5
   * - SLVT buffers, ICGx3, 70 um, macro buffers halfway
     - 261 to 329
     - 67.3
     - 69.5

Run P3, on a later netlist, met all three limits, with skew only 0.4 ps
inside its limit.

Run P4
------

Run P4 repeated the flow on the RTL after commit 66d2c53 (176,674 cells at
synthesis, 211,610 placed). Setup was much the same, and the trial tree,
unchanged, missed two limits by a few picoseconds.

.. list-table::
   :header-rows: 1

   * - Figure
     - P3
     - P4
     - Limit
   * - ``func`` WNS, TNS
     - -800.2 ps, -2,920 ns
     - -793.4 ps, -2,673 ns
     - -56 ps
   * - ``func_aged`` WNS, TNS
     - -905.2 ps, -3,964 ns
     - -899.1 ps, -3,719 ns
     - -56 ps
   * - ``clk`` insertion
     - 255.5 to 335.1 ps
     - 250.2 to 335.2 ps
     - 350 ps
   * - ``clk`` skew
     - 79.6 ps
     - 85.0 ps
     - 80 ps
   * - worst clock slew
     - 56.2 ps
     - 66.2 ps, at a leaf buffer's input
     - 60 ps
   * - trunk and leaf wire
     - 13,820 and 35,677 um
     - 13,914 and 36,161 um
     -
   * - SLVT share after the tree
     - 13.6%
     - 14.0%
     - 28%

The worst endpoints of P4 by unit: ``u_tag_status`` -793.4 ps
(``ts_peek_done``), ``u_release_engine`` -696.5 ps (``commit_pending_q[0]``),
the state banks -599 to -390 ps, ``u_ready_finder`` -386.7 ps and
``u_enqueue`` -376.1 ps. The trial tree's settings leave no margin on skew
and slew, so the tree stage proper must tune them on the frozen RTL. Hold,
the tree's effect on setup, and the macros' own latency were not measured.
