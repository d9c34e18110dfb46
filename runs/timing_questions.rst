Hold and exception questions on run M2
======================================

This record answers three questions about the routed database of run M2
(commit d785730), which is ``build/flow/6_final.odb`` with its netlist and
constraints and the ``6_final.spef`` that the finishing stage extracted.
Nothing was built or changed. Every figure comes from OpenROAD sessions that read that database
with ``flow/scripts/settings.tcl`` and the committed constraints, one session
at a time on 2 threads. The sessions are:

.. list-table::
   :header-rows: 1

   * - Session
     - Commands
     - Time, memory
   * - FF alone
     - ``open_stage 6_final FF``, ``read_constraints func_aged``,
       ``estimate_parasitics -placement``, then ``read_spef``, modes
       ``shift_aged`` and ``func_aged`` by ``switch_constraints``
     - 6.6 min, 4.4 GB
   * - SS and FF together
     - ``open_stage_corners 6_final {SS FF}``, ``read_spef`` as the
       finishing stage reads it, the same two modes, paths taken with
       ``-corner FF``
     - 4.6 min, 4.8 GB
   * - SS and FF, each annotated
     - as above, with ``read_spef -corner SS`` and ``read_spef -corner FF``
     - 6.6 min, 5.9 GB
   * - exceptions
     - ``open_stage 6_final SS`` without parasitics, the four modes in turn
     - 8.7 min, 2.7 GB

Hold paths were listed with ``find_timing_paths -path_delay min
-endpoint_path_count 1`` for every endpoint under 150 ps of slack, and single
endpoints with ``report_checks -path_delay min -to PIN -format
full_clock_expanded``. Slacks are at FF unless a table says otherwise. Each
session ran as ``FLOW_BUILD=build/flow FLOW_SDC=flow/sdc/calabar_ors.sdc
openroad -no_init -threads 2 -exit SCRIPT`` from the repository's root, and
the scripts live in the build folder and are not committed.

Unmatched FF arcs
-----------------

The RVT SIMPLE library for FF is dated 250407 (the 211120 name is a link to
it), while SS is dated 211120. The FF library adds an unconditional
``non_unate`` timing group beside the two conditional groups (``when``) of
each input of the exclusive-OR cells and of the half adder's sum. When both
corners are loaded, OpenSTA builds the timing graph from the SS cells and
finds no SS partner for these groups, so it warns (STA-1111) and drops them
at FF. The warnings name 14 arcs in 7 cells, and each is printed twice, which
makes the 28 lines of the finishing stage's log.

.. list-table::
   :header-rows: 1

   * - Cell (RVT)
     - Arcs without an SS partner
     - Instances in the final netlist
   * - ``XNOR2x2``
     - A to Y, B to Y
     - 2,952
   * - ``XOR2x2``
     - A to Y, B to Y
     - 1,265
   * - ``XNOR2x1``, ``XNOR2xp5``, ``XOR2x1``, ``XOR2xp5``
     - A to Y, B to Y each
     - 0
   * - ``HAxp5``
     - A to SN, B to SN
     - 0

The unconditional group copies the tables of one of the two conditional
groups but applies them to both edges. With FF alone loaded, OpenSTA keeps
all three groups and takes the fastest for hold, so a transition that only
the slower conditional group describes is timed with the faster tables (for
``XOR2x1`` A to Y, 9.1 ps in place of 14.3 ps at the first table point). The
FF-alone view is therefore the pessimistic one for hold, and it is the view
of the sign-off command, which times one corner per session. The flow's
route and finishing stages time hold with both corners loaded.

Of the 4,217 instances, 1,102 lie on the worst hold path of some endpoint
with less than 150 ps of slack, and 120 on the worst path of one of the 76
endpoints with less than 30 ps (FF alone, ``func_aged`` or ``shift_aged``,
which give the same paths). All 76 are D pins, 74 in the release engine's
deficit and remainder registers and 2 in the credit unit.

A plain ``read_spef`` in a session with both corners leaves the FF corner
short of the SPEF's wires. FF then carries less wire capacitance than the
SPEF gives (0.76 to 0.95 fF in place of 1.72 fF on one leaf clock net, and
none on the ``clk`` port's net), and every FF delay comes out a few percent
short. The
comparison was therefore made twice: once as the finishing stage reads the
parasitics, and once with ``read_spef -corner SS`` and ``read_spef -corner
FF``, which gives FF the same parasitics as the FF-alone session.

.. list-table:: Hold at FF, ``func_aged``
   :header-rows: 1

   * - Figure
     - FF alone
     - SS and FF, plain ``read_spef``
     - SS and FF, each corner annotated
   * - Worst slack
     - +9.23 ps
     - +9.15 ps
     - +9.23 ps
   * - Failing endpoints
     - 0
     - 0
     - 0
   * - Endpoints under 30 ps
     - 10,103
     - 15,100
     - 10,082
   * - Of them, worst path through the 14 arcs
     - 76 (120 instances)
     - 73 (104 instances)
     - 56 (76 instances)
   * - Endpoints under 150 ps whose worst path passes the arcs
     - 931
     - 929
     - 930

With each corner annotated, the two views agree on every endpoint whose
worst path avoids the 14 arcs (within 0.11 ps in ``func_aged``). Of the 931
endpoints through the arcs, 413 read more slack with both corners loaded,
290 of them by more than 1 ps and at most by 5.78 ps (the state banks'
``walk_address`` counters), and none reads less. Of the 76 endpoints under
30 ps, 51 gain up to 3.26 ps (median 1.30 ps). ``shift_aged`` gives the same
figures for these endpoints. With the plain ``read_spef``, every endpoint
moves instead (median -1.69 ps, from -8.81 to +1.84 ps), which hides the
effect of the arcs.

.. list-table:: The 20 lowest endpoints through the arcs, ``func_aged`` (ps)
   :header-rows: 1

   * - Endpoint (release engine)
     - FF alone
     - SS and FF, each annotated
     - Difference
     - Arcs on the path
   * - ``g_context[6].remainder_r[0]/D``
     - 20.89
     - 23.33
     - +2.44
     - XNOR2x2 B to Y
   * - ``g_context[0].deficit_plus_r[6]/D``
     - 23.44
     - 25.64
     - +2.20
     - XOR2x2 A to Y, XNOR2x2 B to Y
   * - ``g_context[12].deficit_plus_r[5]/D``
     - 23.57
     - 25.25
     - +1.68
     - XOR2x2 A to Y, XNOR2x2 B to Y
   * - ``g_context[10].deficit_plus_r[1]/D``
     - 23.66
     - 23.66
     - +0.00
     - XNOR2x2 A to Y
   * - ``g_context[0].deficit_plus_r[12]/D``
     - 24.01
     - 26.26
     - +2.25
     - XOR2x2 A to Y, XNOR2x2 B to Y
   * - ``g_context[0].deficit_plus_r[7]/D``
     - 24.12
     - 24.12
     - +0.00
     - XNOR2x2 A to Y
   * - ``g_context[12].deficit_plus_r[11]/D``
     - 24.59
     - 26.56
     - +1.97
     - XOR2x2 A to Y, XNOR2x2 B to Y
   * - ``g_context[12].deficit_plus_r[6]/D``
     - 24.90
     - 27.15
     - +2.25
     - XOR2x2 A to Y, XNOR2x2 B to Y
   * - ``g_context[11].deficit_plus_r[1]/D``
     - 25.07
     - 28.02
     - +2.94
     - XNOR2x2 A to Y
   * - ``g_context[15].deficit_plus_r[11]/D``
     - 25.15
     - 26.71
     - +1.56
     - XOR2x2 A to Y, XNOR2x2 B to Y
   * - ``g_context[0].deficit_plus_r[11]/D``
     - 25.19
     - 27.33
     - +2.14
     - XOR2x2 A to Y, XNOR2x2 B to Y
   * - ``g_context[4].deficit_plus_r[13]/D``
     - 25.23
     - 25.23
     - +0.00
     - XOR2x2 A to Y
   * - ``g_context[12].deficit_plus_r[2]/D``
     - 25.33
     - 27.29
     - +1.96
     - XOR2x2 A to Y, XNOR2x2 B to Y
   * - ``g_context[3].deficit_plus_r[1]/D``
     - 25.39
     - 25.39
     - +0.00
     - XNOR2x2 A to Y
   * - ``g_context[10].deficit_plus_r[13]/D``
     - 25.61
     - 25.61
     - +0.00
     - XOR2x2 A to Y
   * - ``g_context[9].remainder_r[14]/D``
     - 25.67
     - 25.67
     - +0.00
     - XOR2x2 A to Y
   * - ``g_context[12].deficit_plus_r[10]/D``
     - 25.71
     - 27.92
     - +2.20
     - XOR2x2 A to Y, XNOR2x2 B to Y
   * - ``g_context[12].deficit_plus_r[1]/D``
     - 25.81
     - 27.81
     - +2.00
     - XOR2x2 A to Y, XNOR2x2 B to Y
   * - ``g_context[0].deficit_plus_r[5]/D``
     - 25.82
     - 28.36
     - +2.54
     - XOR2x2 A to Y, XNOR2x2 B to Y
   * - ``g_context[0].deficit_plus_r[3]/D``
     - 25.82
     - 28.45
     - +2.63
     - XOR2x2 A to Y, XNOR2x2 B to Y

Hold through these cells is therefore timed pessimistically in the
one-corner view and up to 5.8 ps more optimistically when SS is loaded
beside FF, because the two-corner view keeps only the conditional groups.
Both views meet hold here, the lowest such endpoint by 20.89 ps, so no
endpoint depends on which view is taken. Note that the flow's global route
stage repairs hold in the two-corner view (on placement estimates), so an endpoint through these
arcs could pass there and fail in the sign-off command's view, by up to
about 6 ps. The finishing stage's FF hold reports
(``6_final_hold_*.rpt``, +9.1 ps) were made after a plain ``read_spef`` and
read about 1.7 ps low. When you time a routed database with both corners
loaded, read the SPEF once for each corner with ``-corner``.

Excepted endpoints
------------------

The constraints hold eight exceptions: the case analysis that holds
``scan_en`` at 0 in ``func`` and ``func_aged``, the two ``set_max_delay``
bounds between ``clk`` and ``pclk``, the two ``set_false_path -hold``
between them, the ``set_max_delay`` bounds from ``rst_n`` and from
``presetn``, and the ``set_false_path -hold`` from both reset pins. The
exceptions check of run M1 recorded 96,872 excepted endpoints beside
238,424 timed endpoints.

Each mode was timed at SS without parasitics, which changes no path's
topology. An endpoint counts as timed when ``find_timing_paths`` returns a
setup or a hold path to it. The four modes time 47,970, 71,242, 47,970 and
71,242 endpoints, 238,424 in all, which is exactly run M1's figure, so the
sign-off command counts each mode once at one corner. The endpoints of each
exception were counted as follows:

- The case analysis was removed with ``unset_case_analysis``, and the
  endpoints that only then had a path, and those reached from ``scan_en``,
  were counted. Both are the same 23,272 SE pins (23,000 flip-flops and
  272 clock gates).
- Each ``set_max_delay`` bound counts the endpoints of the paths that it
  constrains (``find_timing_paths -from [get_clocks clk] -to [get_clocks
  pclk]``, ``-from [get_ports rst_n]`` and so on).
- Each ``set_false_path -hold`` was removed in turn with
  ``unset_path_exceptions -hold``, the endpoints of the hold paths that
  appeared were counted, and the exception was set again.

.. list-table:: Endpoints covered by each exception
   :header-rows: 1

   * - Exception
     - ``func``, ``func_aged``
     - ``shift``, ``shift_aged``
   * - ``set_case_analysis 0`` on ``scan_en``
     - 23,272 SE pins
     - not set
   * - ``set_max_delay`` from ``clk`` to ``pclk``
     - 20 D pins
     - 963 (20 D pins, and the SE pins of the 943 ``pclk`` flip-flops)
   * - ``set_false_path -hold`` from ``clk`` to ``pclk``
     - 19
     - 962
   * - ``set_max_delay`` from ``pclk`` to ``clk``
     - 450 D pins
     - 22,779 (450 D pins, and 22,329 SE pins of the ``clk`` registers)
   * - ``set_false_path -hold`` from ``pclk`` to ``clk``
     - 450
     - 22,779
   * - ``set_max_delay`` from ``rst_n``
     - 2 (the first stages of both core reset synchronizers)
     - 2
   * - ``set_max_delay`` from ``presetn``
     - 1 (the first stage of the APB reset synchronizer)
     - 1
   * - ``set_false_path -hold`` from ``rst_n`` and ``presetn``
     - 2
     - 2
   * - Endpoints covered by any
     - 23,744
     - 23,744

In the shift modes ``scan_en`` is free and has an input delay on each
clock, so the SE pins reach the bounds between the clocks in place of the
case analysis. Every mode therefore excepts the same 23,744 endpoints: the
23,272 SE pins, 450 and 20 D pins on the crossings, and 2 reset
synchronizer stages that no crossing covers. The total is 94,976, which is
1,896 (2.0%) under run M1's 96,872, and the cause of the gap was not
found. The registers and ports of run M1 are those of run M2, and the
timed endpoints agree exactly, so the gap most likely lies in how the
sign-off command counts, for instance an endpoint counted once for each
exception or each clock that reaches it in some of the modes, and not in
the design.

What a hold requirement is made of
----------------------------------

After global route, the hold repair on placement estimates with 25 ps of
margin inserted 24,305 buffers for ``func_aged`` and 2,099 for
``shift_aged``. The final netlist has 31,414 hold buffers: the 5,010 of the
clock tree stage (``hold42752`` to ``hold47761``) and the 26,404 of the
global route stage. The latter drive 23,795 pins, of which 20,544 are
endpoints and 3,251 are inputs of logic gates.

.. list-table:: Pins driven by the hold buffers of the global route stage
   :header-rows: 1

   * - Pin
     - Count
   * - SI of a scan flip-flop (scan link)
     - 20,394
   * - D of a flip-flop
     - 63
   * - Macro input
     - 87
   * - Input of a logic gate
     - 3,251

The launching flip-flop of each SI link was found by tracing back through
buffers and inverters, and each flip-flop's branch by its leaf clock driver
and the clock gate above it.

.. list-table:: The 20,394 repaired scan links by clock branch
   :header-rows: 1

   * - Launch and capture
     - Links
   * - Same leaf buffer
     - 4,186
   * - Different leaf buffers under the same gate, or both ungated
     - 11,283
   * - Different clock gates
     - 3,713
   * - One gated and one ungated branch
     - 1,211
   * - No launching flip-flop found
     - 1

So 16,207 of the repaired links (79%) cross between clock branches. The
netlist has 22,992 scan links from one flip-flop to the next (8 more start
at the ``scan_in`` ports), and the same trace over all of them finds 4,923 on
one leaf buffer and 18,069 across branches. The repair took 85% of the
former and 90% of the latter, so it buffered nearly every link, whatever its
branches.

A sample of 200 endpoints was drawn at random (Tcl ``srand(20261226)``)
among the 20,544, and gave 198 SI pins, 1 D pin and 1 macro pin. Each was
timed at FF alone in both aged modes, and the mode with the lower routed
slack was kept (``func_aged`` for all 200, with ties going to it). The
requirement is the capture clock's arrival less the launch clock's arrival,
with the common path's pessimism removed, plus uncertainty and the library
hold time. The clock skew is that difference with the clock derates set to
1.0 (``set_timing_derate -clock``), and the derate part is the rest. The
estimate error is the slack on ``estimate_parasitics -placement`` less the
slack on the routed SPEF, both on the final placement.

.. list-table:: Parts of the hold requirement, 200 repaired endpoints (ps)
   :header-rows: 1

   * - Part
     - Median
     - 90th percentile
     - Range
   * - Clock uncertainty
     - 8.00
     - 8.00
     - 8.00
   * - Derate on the clock path not shared
     - 3.38
     - 12.73
     - 0.02 to 22.39
   * - Library hold time
     - 5.11
     - 5.28
     - 4.39 to 50.00 (the macro)
   * - Clock skew
     - 1.25
     - 5.73
     - -9.29 to 20.41
   * - Requirement, the sum
     - 18.00
     - 30.32
     - 12.49 to 76.77
   * - Estimate error (estimate less routed)
     - -0.10
     - 1.17 (2.39 as a magnitude)
     - -6.03 to +7.25
   * - Routed slack
     - 32.41
     - 37.92 (10th percentile 27.13)
     - 23.47 to 42.94

The clock derate weighs most where the two flip-flops share little of the
tree (22 ps at most, and a correlation of -0.97 with the pessimism removed
on the common path). OpenSTA carries separate early and late slews, so
the derate-free run still has about 6 ps of pessimism on the common path in
the median. That part is removed with the rest of the common path, and the
same spread on the paths not shared stays in the skew. The data path's own
early derate (0.95) is not part of the requirement.

Taking out the delay of the global route stage's hold buffers on each
sample's path gives a slack of 14.4 ps in the median (10th percentile
7.8 ps, least +0.6 ps) without them. This ignores the change of load on the
driver, so it is an estimate. By it, none of the 200 would fail on the routed
wires without repair, and all 200 were under the 25 ps margin. Since the
placement estimate is within 2.4 ps of the routed slack for nine endpoints in
ten, the margin and not the estimate made the repair insert its buffers.
It asked for 25 ps of slack above a requirement that is itself 18 ps in the
median, and without the buffers the sampled links had 14 ps of slack in the
median.

What was not checked
--------------------

- Run M1's database is gone, so the exception count was made on run M2's
  final database, whose registers and ports are those of run M1.
- ``signoff run signoff/calabar_ors.toml --only exceptions -j 1`` was started
  on run M2's database to see whether it records 96,872 there too. It was
  stopped after 85 minutes, in its second mode of four, so the gap of 1,896
  endpoints is not settled.
- The clock skew part keeps the early and late slew spread and any remaining
  pessimism of the common path. No typical-corner or
  single-slew skew was measured.
- The hold slack before repair was estimated by removing buffer delays, not
  by timing the database of the global route stage before repair, which was
  not saved.
- The endpoints behind the 3,251 logic-gate inputs were not traced, and the
  sample was drawn among the 20,544 pins that are endpoints themselves.
- 4,238 drivers have no parasitics in the SPEF in both sessions. The one
  checked, an inverter in the tag status unit, drives no load.
- Whether a plain ``read_spef`` annotates SS in full was not checked, only
  that ``read_spef -corner FF`` restores FF. The setup figures of the
  finishing stage at SS may be affected in the same way.
- In ``shift_aged``, 4,883 SE pins reached from ``scan_en`` differ by up to
  2.5 ps between the FF-alone session and the annotated two-corner session,
  and 329 more are listed under 150 ps in the latter. The FF-alone session
  read the ``shift_aged`` constraints on placement estimates, before the
  SPEF, and the port budgets take their reference from the clock arrivals at
  the time the constraints are read, which is the likely cause. Only these
  port paths are affected, and none of them passes the 14 arcs.
