Calabar-ORS runs
================

Each row is one run of the flow in ``flow/flow.mk`` on the netlist of its
time. Timing is setup at SS in the ``func`` mode with OCV and uncertainty,
on placement parasitics and ideal clocks. Area is the placed standard-cell
area and, in brackets, the design area with macros and its utilization of
the core. Hold, global route overflow and DRC markers are not measured
before routing. None of these runs was committed, so the commit column
names the working tree.

.. list-table::
   :header-rows: 1

   * - Run
     - Id
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - Synthesis at depth 2
     - S2
     - working tree
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 170,301 cells
   * - Synthesis at depth 3
     - S3
     - working tree
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 176,166 cells
   * - Synthesis at depth 4
     - S4
     - working tree
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 183,180 cells
   * - First placement
     - P1
     - working tree
     - detailed placement
     - -3,098
     - -10,605
     - n/a
     - n/a
     - n/a
     - 28,717 (44,311, 61%)
   * - Placement with a fanout limit
     - P2
     - working tree
     - detailed placement
     - -1,368
     - -8,223
     - n/a
     - n/a
     - n/a
     - 27,564
   * - Placement and trial tree
     - P3
     - working tree
     - trial clock tree
     - -800
     - -2,920
     - n/a
     - n/a
     - n/a
     - 27,724 (43,318, 59%)

Records
-------

- ``sizing.rst``: cell counts by bank queue depth and the outline at 52%.
- ``grid.rst``: how the power grid reaches every rail and macro.
- ``place_fanout.rst``: runs P1 and P2, buffer chains from repair and the
  fanout limit that replaced them.
- ``place_trial_tree.rst``: run P3, placed timing by unit and the trial
  clock tree.
- ``placement.png``: run P3 after detailed placement, with the supply
  straps hidden.

Commands
--------

The stages are make targets of ``flow/flow.mk``, which the top Makefile
includes. Each writes to ``build/flow`` and is redone only when the content
of its inputs changes.

.. code-block:: sh

   make synth floorplan pdn place cts_trial
   make check_floorplan                # on build/flow/4_place.odb
   make ci_flow                        # what CI runs, about 40 minutes

The picture was made with ``save_image`` in ``openroad -gui`` (with
``QT_QPA_PLATFORM=offscreen``), power and ground nets hidden.
