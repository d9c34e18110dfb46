Routed ECO and the hold margin
==============================

Run M2 ended its detailed route with 683 markers and was timed on its
extracted wires at -67.4 ps in ``func_aged``, with 444 pins over the
100 ps transition limit at SS. Nothing repaired the design after routing,
because every repair ran on placement estimates. Run X1 adds the routed
ECO stage on run M2's database, and run M3 takes the grid, placement and
global route of the same netlist through the flow changes that followed
from it.

Routed ECO (run X1)
-------------------

The stage (``flow/scripts/eco.tcl``, ``make -f flow/flow.mk eco``) runs in
four sessions, each saving its result:

1. extraction of the routed wires into ``6_eco_route.spef``;
2. repair on those parasitics, read at SS and FF: slew and capacitance in
   ``shift`` and ``func``, the flops of failing paths swapped to SLVT,
   setup in ``func_aged``, hold in ``func_aged`` and ``shift_aged``, the
   new and resized cells placed with every other cell locked, the wires of
   each changed net removed and the incremental global route, saved as
   ``6_eco_repair.odb``;
3. the detailed route, saved as ``6_eco_routed.odb``;
4. extraction once more and threshold swaps alone on the routed wires,
   saved as ``6_eco.odb``, which finishing reads.

Extraction and routing are kept apart because the router reads the wires
as broken after an extraction in its own session. In a trial on run M1's
database its first pass showed 2,981,245 markers at 30%.

Run X1 ran the steps by hand on run M2's ``6_route.odb``, with the script
of commit 8ae107e for the first three and of commit fd5585c for the swaps,
the router on 8 threads while run M3 and other jobs shared the machine.
Finishing then ran as ``flow/scripts/finish.tcl`` of commit d5ac8bc does.

The routed result of step 3 missed setup again: -58.0 ps in ``func_aged``,
TNS -4.07 ns, against +6.5 ps on estimates after repair. The router's
first pass reroutes the whole design around the removed wires, and the
repair had timed its 518 new buffers on placement estimates. The worst
path went through one of them, a BUFx3 that drove 7 loads at 80.8 ps of
slew. Step 4 was added for that cause: a threshold swap keeps the cell's
layout and pins, so it needs no routing. A first trial let the resizer
also size 12 cells up, which then overlapped their neighbours and failed
the final placement check. The step now undoes every change that is not
a threshold swap.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run M2, routed
     - Run X1
   * - ``func`` at SS, WNS, final
     - -0.1 ps
     - +57.1 ps
   * - ``func_aged`` at SS, WNS
     - -67.4 ps, 622 endpoints, TNS -15.7 ns
     - +6.5 ps after repair on estimates, -58.0 ps routed (TNS -4.07 ns),
       -5.2 ps final after 230 threshold swaps (TNS -19 ps)
   * - hold at FF, final
     - +9.1 ps (``func_aged``)
     - +10.0 ps (``func_aged``), +15.9 ps (``shift``)
   * - pins over the transition limit
     - 444, worst 306 ps
     - 33 after repair, worst 306 ps at ``scan_out[1]``
   * - hold, ``shift_aged`` at FF
     - +9.2 ps
     - +9.2 ps, no buffer needed
   * - cells added, resized, swapped to another threshold
     - n/a
     - 518, 294, 1,069 (680 of them flops of failing paths)
   * - nets routed again
     - n/a
     - 1,605
   * - router markers
     - 683 after 4 passes
     - 21 after 16 passes
   * - standard cells, area
     - 214,409, 26,975 um2
     - 214,927, 27,028 um2, SLVT 11.8%
   * - clock skew and insertion at SS, clock slew
     - 61.7 ps, up to 294.8 ps, 55.6 ps
     - 59.1 ps, up to 292.2 ps, 55.7 ps
   * - trunk wire on M6 and M7
     - 88.8%
     - 88.1% (19,894 um)

Every endpoint within 150 ps of failing in ``func`` is as close or closer
to failing in ``func_aged`` (the finishing report, 2,323 endpoints), which
is what repairing setup in ``func_aged`` alone relies on.

The router's first pass reroutes the whole design around the removed
wires, so the stage costs about as much as a full route. Its passes left
23,119, 3,096, 2,271, 749, 462, 365, 351, 351, 350, 349, 346, 253, 197, 83,
43, 29 and 21 markers, in 2 h 0 min on 8 threads with a peak of 25.0 GB.
The 21 left are 15 spacing, 5 end-of-line keep-out and 1 short marker.

Repair did not mend the three unbuffered scan outputs. Their chains' last
flops drive them through a BUFx16f that placement repair left 150 um from
the pin, and ``repair_design`` does not split a net that ends at a port.
Run M3 buffers each scan output at its pin when the chains are stitched.

Hold margin (run M3)
--------------------

In run M2 the hold repair after global route, on placement estimates with
a margin of 25 ps, inserted 24,305 buffers for 22,782 endpoints of
``func_aged`` and 2,099 for 2,074 more of ``shift_aged``, 4.8% of the cell
area. Before that repair the global route's own parasitics showed 34
failing endpoints in ``func_aged``, worst -9.0 ps. The margin, not the
design, made the buffers.

``shift_aged`` leaves ``scan_en`` free, so it times the D and the SI paths
together, and its aged late derate delays the capturing clock, so its hold
checks cover those of every mode. Repair still takes ``func_aged`` first,
because only there does it see the D paths' setup at the functional period
and keep its buffers off critical paths. Run M3 repairs with 5 ps of
margin, and leaves what the estimates miss to the routed ECO.

.. list-table::
   :header-rows: 1

   * - Figure, after global route
     - Run M2 (margin 25 ps)
     - Run M3 (margin 5 ps)
   * - endpoints sent to hold repair
     - 22,782 and 2,074
     - 193 and 0
   * - hold buffers
     - 26,404
     - 208
   * - ``func`` at SS on the global route, after repair
     - +9.8 ps
     - +1.3 ps
   * - hold at FF on the global route, after repair
     - +9.7 ps (``shift_aged``)
     - -5.5 ps at 11 endpoints (``shift_aged`` and ``func_aged``)

Run M3 was built with ``make -f flow/flow.mk groute route`` in
``build/m3`` at commit 45438c7, from run M2's synthesis and floorplan with
their keys. The grid, placement and tree are the same as run M2's but for
the 64x64 register file's eight-cut stacks and the scan output buffers.

The detailed route of run M3, at commit 45438c7 with the grid of commit
46d3e47 (wider stacks at the 64x64 register file, taken back since), ran
on 8 threads beside run X1's ECO and sign-off checks. Its passes left
71,453, 16,867, 14,542, 681, 100, 17, 15, 15, 3, 3, 3, 2, 2, 2 and 2
markers, in 2 h 11 min with a peak of 24.4 GB, and it ended with 2 markers
after the router's limit of 16 passes. Run M2 had 72,502, 15,794, 13,227
and 683 after its four passes on the same placement with 26,196 more hold
buffers. Run M3 was then finished without the ECO stage (its database
linked in its place), to read its routed figures.

.. list-table::
   :header-rows: 1

   * - Figure, routed and finished
     - Run M2
     - Run M3
   * - router markers
     - 683 after 4 passes
     - 2 after 16 passes
   * - standard cells, area, utilization
     - 214,409, 26,975 um2, 65%
     - 188,259, 25,068 um2, 62%
   * - ``func`` and ``func_aged`` at SS, WNS
     - -0.1 and -67.4 ps
     - -4.5 and -69.1 ps (TNS -14.3 ns)
   * - hold at FF, ``func_aged``
     - +9.1 ps
     - -7.6 ps at 22 endpoints, left for the ECO
   * - clock skew, slew at SS
     - 61.7 ps, 55.6 ps
     - 59.4 ps, 55.6 ps
   * - trunk wire on M6 and M7
     - 88.8%
     - 87.7% (19,878 um)

Run M3's setup and hold misses are what the routed ECO is for, and its ECO
was not run in this session. Neither was ``make checks`` on it.

Sign-off checks
---------------

Each check ran with ``signoff run signoff/calabar_ors.toml --only ...`` in
a clone whose ``build/flow`` linked the run's final files, beside the other
runs of the session.

.. list-table::
   :header-rows: 1

   * - Check
     - Run X1
     - Run M3
   * - lvs
     - 6 of 7 items: 1 short, VSS to ``_052534_`` at a V8 of run M2's
       grid at (23.612, 92.340) um (run M2: 59 shorts)
     - passes
   * - routing
     - had not ended at landing
     - 5 of 6 items: 2 spacing markers on M6, a supply stack and a signal
       net at (221.050, 72.126) and (216.460, 78.578) um (run M2: 163
       markers in 25 rules)
   * - ir
     - 1 of 2 items: VSS 3.05%, VDD 2.76%, the same as run M2
     - not run
   * - slack and electrical
     - had not ended at landing; their reports for ``func``,
       ``func_aged`` and ``shift`` at every corner read setup +57.1 ps
       (``func``) and -5.2 ps on 5 paths (``func_aged``, TNS -19 ps) at SS,
       hold +15.9 and +10.0 ps at FF, and 45 pins over the transition limit
       at SS (11 at TT, 8 at FF), worst ``scan_out[1]`` at 306 ps
     - not run
   * - clocks
     - had not ended at landing
     - 32 of 33 items, every clock item passes: clock slew 29.0 ps at TT
       in every mode, skew of the port registers 22.0 ps against 55.6 ps in
       ``func`` at SS; the one failure is the pending row, which finds
       nothing left to fail
   * - drc
     - had not ended at landing
     - 3 of 4 items on 141 of 703 windows: 2 M6.S.1 markers at
       (221.05, 72.12) um where the router left its own, no V6 marker

Run M3's ``clocks`` check ran later, on 2 threads beside the next
session's runs, and took 7,133 s. It is the first run of that check to its
end since run M1, whose 69.0 ps came from a leaf buffer left 26 um from
its registers. The flow has moved such buffers onto their registers since
run M2, and the worst clock pin of run M3 is at a register of the release
engine's context 1.

A DRC run on run M3's grid alone, streamed to GDS from the grid stage,
found no V6 marker in the 141 of 703 windows that the deck drew, with the
stacks' cuts 0.114 um apart, where run M2's DRC had found 5,443. It found
six M7.W.2 markers (the 640 nm width limit) at the wider stacks of the
64x64 register file, which commit 07181d9 takes back.

``make checks`` on run X1's final database passed every check but the
clock wires: clock slew within 60 ps in all 12 corner and mode runs, skew
62.8 ps and insertion 295.8 ps, SLVT 12.2%, the eight chains shift, and no
control output is unknown after reset. 88.7% of the trunk's 19,746 um is on
M6 and M7.
