Hand-off views
==============

Run H1 builds the hand-off views of run M2's final database with
``make handoff HANDOFF_SIGNOFF=build/signoff/parasitics`` at commit 53a3cf7,
on one thread a session. The database files of run M2 (the flow of commit
d785730) are linked into ``build/flow``. The parasitics come from
``signoff run signoff/calabar_ors.toml -j 1 --only parasitics --out
build/signoff/parasitics`` on the same database (signoff 1.6d), which passed
its 3 items in 90 minutes, most of them in the timing sessions of the four
modes at three corners. The committed views in ``views/`` are this run's.
The block is not signed off, and the views carry run M2's misses, which are
on the pending list.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - Size
     - Time
     - Notes
   * - abstract, netlist, row fill
     - 56 kB, 25 MB
     - 49 s
     - 265 signal pins on M5 (163 south, 102 north), 39 VDD and 40 VSS
       straps on M9; the netlist equals the flow's ``6_final.v``
   * - timing models
     - 203 kB each
     - 584, 561, 495 and 549 s
     - ``func`` and ``func_aged`` at SS and FF, in that order
   * - GDS
     - 326 MB
     - 18 s
     - 685,438 fillers in the GDS and the database, no row with a gap, no
       fill datatype
   * - SPEF, SS, TT and FF
     - 397 MB each
     - copied
     - one set of RC rules, so the three are the same, and they equal the
       flow's ``6_final.spef`` but for its date line
   * - SDC, four modes
     - 119 to 120 kB
     - in the setup sessions
     - as the timer holds them
   * - timing reports
     - 140 to 264 kB
     - 178 to 200 s each
     - setup at SS and hold at FF in each mode

Timing
------

Each figure equals the worst slack in the sign-off command's own reports
of the same parasitics run.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup at SS, WNS and TNS (ps)
     - Failing endpoints
     - Hold at FF, WNS (ps)
   * - ``func``
     - -0.1, -0.1
     - 1
     - +15.2
   * - ``shift``
     - +4,798.1, 0
     - 0
     - +15.2
   * - ``func_aged``
     - -67.4, -15,720.2
     - 622
     - +9.2
   * - ``shift_aged``
     - +4,724.1, 0
     - 0
     - +9.2

The worst setup path of the aged view, from
``build/handoff/reports/aged/setup_func_aged_SS.rpt``::

    Startpoint: u_tag_status.lane_high_q[4]$_DFF_P_
    Endpoint: u_tag_status.ready_event[21]$_DFF_P_
                                1387.9   data arrival time
                          -30.0 1324.5   clock uncertainty
                           17.8 1342.3   clock reconvergence pessimism
                          -21.9 1320.4   library setup time
                                 -67.4   slack (VIOLATED)

The same path in the unaged view (``setup_func_SS.rpt``) arrives at 1315.7
ps against 1315.6, a slack of -0.1 ps. The worst hold path of both views
ends at a scan input of the release engine::

    Startpoint: u_release_engine.head_q[1][8]$_DFFE_PP_
    Endpoint: u_release_engine.head_q[1][17]$_DFFE_PP_
                                 231.9   data arrival time
                            8.0  228.6   clock uncertainty
                          -11.3  217.3   clock reconvergence pessimism
                            5.3  222.6   library hold time
                                   9.2   slack (MET)

That is ``hold_func_aged_FF.rpt``. In ``hold_func_FF.rpt`` the unaged
capture clock arrives 9.0 ps earlier, with 3.0 ps less pessimism removed,
and the slack is +15.2 ps. The shift
modes' worst setup path runs from ``apb_paddr[5]`` to the APB quantum
registers, and their hold paths are those of the functional modes. No
port path starts or ends at one of the 21 SRAMs in any mode.

Timing models
-------------

.. list-table:: Model figures (ps, outputs at 4 fF)
   :header-rows: 1

   * - Model
     - ``clk`` to output
     - ``pclk`` to output
     - Setup, ``clk`` / ``pclk``
     - Hold, ``clk`` / ``pclk``
     - ``clk`` insertion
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

``write_timing_model`` sets the SDC's derates aside while it works. In a
first pass its ``func`` and ``func_aged`` models were the same file but for
the library name, so neither the aging derate nor OCV reached them. The
model script now measures every arc in the same session with the mode's
derates and writes those values in. It also measures a quarter of the
constraints, all insertion delays and all outputs at unit derates, and
fails unless those constraints and insertion delays equal the tool's
within 0.5 ps. A full comparison of all 822 arcs agreed within 0.5 ps in a trial
without parasitics. With parasitics the tool's clock-to-output tables run
from 15.5 ps earlier to 11.2 ps later than the timer's arrivals at 4 fF
(7.4 and 5.2 ps at FF), so the outputs take the timer's values and keep the
tables' slope. The FF models take the earliest output arrivals, because
they serve hold.

With the SDC's BUFx4 driving cell on the clock ports, the finish stage's
model of ``func_aged`` at SS reads 9.9 to 10.0 ps more on the
clock-to-output and latest insertion delays than the same model written
without it (434.1 against 424.1 ps at ``rel_handle[14]``), and 8.2 ps more
on the earliest insertion delays. The SDC
now leaves the inputs undriven when ``::timing_model_view`` is set. The
tool also lists VDD and VSS as signal inputs, which the script declares as
supply pins.

Abstract and fill
-----------------

OpenROAD's abstract obstructs M1 to M9 and the threshold-voltage layers
across the core's width and the die's height, over the signal pins and the
M9 supply pins. The
abstract of ``make handoff`` obstructs M1 to M8 over the die, keeps M9 for
the supply pins, and leaves a notch at each pin on M5, one spacing (24 nm)
beside and beyond the pin. A script check found no M5 obstruction within
a spacing of any pin. M8 is obstructed because the grid's via stacks land
on it.

Every row is filled with filler cells and the GDS holds no metal fill,
because the kit's deck has no density rule. The clock wire report is that
of ``make checks``: 88.8% of the 19,741 um above the leaf level is on M6 and
M7, and the 35,457 um of leaf wire lies mostly on M2 and M3 (16,586 and
15,012 um).

Checks seen to fail
-------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - sign-off parasitics
     - no run folder; a run whose ``layout/final.odb`` is the routed
       database before fill; a run without ``FF.spef``
     - ``make`` stops with each cause named
   * - row fill
     - the routed database before fill (``6_route.odb``)
     - 2,609 of 2,609 rows with a gap, the GDS step stops
   * - GDS filler count
     - a fill report one filler short
     - "places 685438 fillers and the database 685437"
   * - ``rebuilt``
     - one arc of ``func_aged_SS`` 2% slower, and the LEF 0.25 um taller
     - FAIL, 3 of 5 items pass

A fresh clone of commit 6457efb, with the same database linked into its
``build/flow``, rebuilt the five committed views with ``make -j 2 views``
in 18 minutes, equal byte for byte to those of this run.

Not done
--------

No model of the shift modes or of TT is built. The models were read back
by OpenROAD, but no top has been timed with them, and no router has
reached the abstract's pins. ``make signoff`` with its new order has not
run end to end. The flow's own ``6_final.lef`` and
``6_final_func_aged_*.lib``, which the finish stage still writes, keep the
driving cell and leave the derates out, so the views of ``make handoff``
replace them.

Run H2, run M4's database
-------------------------

Run H2 builds the views of release 1.0 from run M4's final database, as
``make signoff`` does. ``make -j3 handoff_views`` in a fresh clone of
commit 19a2e3d wrote the abstract in 65 s and the four timing models in
767 to 849 s each, three side by side, each in a session with one corner
loaded. The models were committed (78ce5ce), and the abstract equals run
M2's, because the outline and the pins did not move. After the sign-off
run (*Closing run M4*), ``make handoff`` took 30 minutes for the
rest, from that run's parasitics. The sign-off ``rebuilt`` check passes 5
of 5 items on the committed views in the recorded run and in the release
run.

.. list-table::
   :header-rows: 1

   * - View
     - Size
     - Notes
   * - GDS
     - 313 MB
     - 752,592 fillers of 939,829 instances, none of 2,609 rows with a
       gap, no metal fill
   * - SPEF, SS, TT and FF
     - 373 MB each
     - the sign-off extraction; one set of RC rules, so the three are the
       same
   * - SDC, four modes
     - 122 kB each
     - as the timer holds them
   * - timing reports
     - 137 to 253 kB
     - setup at SS and hold at FF in each mode, 182 to 259 s each, under
       ``reports/unaged`` and ``reports/aged`` with the clock wire report

Every worst slack of the reports equals the sign-off run's:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup at SS, WNS (ps)
     - Hold at FF, WNS (ps)
     - Failing endpoints
   * - ``func``
     - +64.2
     - +5.9
     - 0
   * - ``shift``
     - +4,873.6
     - +5.9
     - 0
   * - ``func_aged``
     - +0.2
     - +0.3
     - 0
   * - ``shift_aged``
     - +4,802.4
     - +0.3
     - 0

The worst setup path of both views runs inside the tag status unit, from
``setup_func_aged_SS.rpt``::

    Startpoint: u_tag_status.lane_low_q[23]$_DFF_P_
    Endpoint: u_tag_status.queue_q[38]$_DFF_P_
                                1.3343   data arrival time
                       -0.0300  1.3312   clock uncertainty
                        0.0181  1.3493   clock reconvergence pessimism
                       -0.0148  1.3345   library setup time
                                0.0002   slack (MET)

The worst hold paths are in the release engine, from
``u_release_engine.g_context[13].remainder_r[8]`` to ``rel_length[0]``
(+0.3 ps, aged) and from ``g_context[15].length_r[7]`` to
``g_context[2].length_r[7]`` (+5.9 ps, unaged). No port path starts or
ends at an SRAM in any mode.

.. list-table:: Model figures of run H2 (ps, outputs at 4 fF)
   :header-rows: 1

   * - Model
     - ``clk`` to output
     - ``pclk`` to output
     - Worst setup, ``clk`` / ``pclk``
     - Worst hold, ``clk`` / ``pclk``
     - ``clk`` insertion, min to max
   * - ``func_SS``
     - 416.5 to 839.7
     - 601.4 to 1,047.7
     - 199.8 / 867.4
     - 187.6 / 67.6
     - 209.7 to 332.1
   * - ``func_aged_SS``
     - 438.5 to 886.3
     - 633.3 to 1,106.5
     - 223.5 / 926.9
     - 201.7 / 78.8
     - 209.7 to 348.4
   * - ``func_FF``
     - 228.4 to 443.8
     - 305.3 to 511.8
     - 69.7 / 428.2
     - 143.5 / 54.3
     - 144.2 to 226.4
   * - ``func_aged_FF``
     - 228.4 to 443.8
     - 305.3 to 511.8
     - 81.3 / 457.9
     - 152.1 / 60.9
     - 144.2 to 236.3

The longest outputs are the scan outputs (``scan_out[1]`` on ``clk`` and
``scan_out[7]`` on ``pclk``), whose chains end in the last flip-flop and
a port buffer, and the shortest ``rel_handle[15]``. The clock wire report
reads 88.5% of 18,989 um above the leaf level on M6 and M7 (M2 to M5
2,182.7 um), and 34,162.8 um of leaf wire, mostly on M2 and M3 (15,656.4
and 15,068.1 um).

No top has been timed with these models, and no router has reached the
abstract's pins. A clean clone rebuilt the views from the linked database
(run H2 itself); the byte-for-byte comparison with a second clone was not
repeated for run M4, and the sign-off ``rebuilt`` check stands for it.
