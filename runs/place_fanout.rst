Buffer chains in placement repair
=================================

Run P1 placed the netlist of run S4 (183,180 cells) and repaired slew,
capacitance and fanout with ``repair_design`` before detailed placement.
Repair inserted 59,268 buffers in 9,512 nets, and setup at SS came out at
-3,098 ps. The worst path ran from the completion unit's tag register into
the tag status array through about 95 buffers in series::

   0.0 ^ u_completion.ts_complete_tag[1]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
   91.4 v wire49285/Y (BUFx2_ASAP7_75t_L)
   120.1 v load_slew49283/Y (BUFx2_ASAP7_75t_L)
   ...
   2777.5 v load_slew49077/Y (BUFx3_ASAP7_75t_L)
   3102.4 ^ wire10444/Y (BUFx3_ASAP7_75t_L)

The tag bits fan out to the comparators of all 2,048 tags. To meet the
100 ps slew limit, repair had split the net into a chain of small
buffers, each driving four or five loads and the next buffer.

Run P2 started from the same global placement and set a fanout limit of 16
for repair only (``set_max_fanout`` in ``place.tcl``, not in the SDC).
Repair then builds buffer trees on the wide nets.

.. list-table::
   :header-rows: 1

   * - Run
     - Buffers inserted
     - Cells
     - WNS (ps)
     - TNS (ns)
   * - P1, slew and capacitance only
     - 59,268
     - 230,025
     - -3,098
     - -10,605
   * - P2, fanout limit of 16
     - 45,564
     - 216,321
     - -1,368
     - -8,223

The worst path of P2 ran from the release engine's head register to the
completion unit's buffer, through more than 20 logic stages across units. The
remaining misses are long paths of the RTL and are reported by unit in
*Placement and trial clock tree*. Hold was not measured.
