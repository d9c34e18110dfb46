# Calabar-ORS

Calabar-ORS (`calabar_ors`) is the ordered release scheduler of one router
slice. Packet engines finish packets out of order, and the block releases
their descriptors to egress in arrival order within each of 4,096 ordering
domains, serving the 32 egress ports by deficit round-robin under per-port
credits. It is one flat ASAP7 block clocked at 900 MHz, with 21 SRAM macros,
configured over APB3 on a clock of its own.

![Routed design of run M4, M2 to M7](runs/layout.png)

The block is not signed off. The RTL is complete at full size, within the
specification's cell limit, and frozen at commit 6e3c76e. `make signoff`
has run from a fresh clone once (run M1, `runs/clean_run.rst`): every
stage to the GDS, the full sign-off run and the project's checks, which
ended with SIGNOFF FAIL. Every miss of that run went on the pending list,
and its figures are in `runs/signoff.csv`. The rows of the clocks, IR and
LVS checks have since been removed, because runs M3 and M4 pass those
checks. No full sign-off run has been made since, so run M1's is the last
full verdict.

Two runs have since taken the same netlist further, and each ran only the
sign-off checks that its changes touch (`runs/routed_eco.rst`):

- Run X1 is the routed ECO stage, now part of the flow, on run M2's routed
  database (`runs/grid_and_tree.rst`). It repairs slew, setup and hold on
  the extracted wires, routes the changed nets and then swaps thresholds on
  the routed wires. It took `func_aged` from -67.4 ps to -5.2 ps and the
  router's markers from 683 to 21, and the sign-off LVS from 59 shorts to 1.
- Run M3 repairs hold after global route with 5 ps of margin in place of
  25, which took the hold buffers from 26,404 to 208 and the cells from
  214,409 to 188,259, and buffers each scan output at its pin. Its router
  left 2 markers, and the sign-off LVS passes on it. Its ECO stage has not
  been run, so it still misses setup and hold.

A closing run (run M4, `runs/closing_run.rst`) of the present flow began
as `make signoff` in a fresh clone with an empty build folder. It repairs
setup in `func_aged` at every stage, which left the tree at -1.7 ps where
run M3 had -66.1 ps. Its router left 4 markers and the ECO's router none,
and the flow's final reports read +64.2 ps in `func` and +0.2 ps in
`func_aged`, with hold met (+0.3 ps in `func_aged` at FF). Its sign-off IR
and LVS checks pass, with 2.47% on VSS. The full sign-off run had not been
made when these figures were written.

The sustained release rate stays at 848 per 1,000 cycles against 1,000.
Three attempts (858, 952 and 955) are recorded in `runs/release_rate.rst`
and are not in the design. See [What is open](#what-is-open).

## Targets

Figures come from the run named in the last column; runs are described in
`runs/README.rst`. Run M1 is `make signoff` in a fresh clone of commit
20873c6: the flow from synthesis to the GDS, the full sign-off run on its
final database (signoff 1.6d) and `make checks` beside it
(`runs/clean_run.rst`). Run M2 is the flow of commit d785730 from run
M1's floorplan to the GDS (`runs/grid_and_tree.rst`). Run X1 is the ECO
stage of commit fd5585c on run M2's routed database, finished as commit
d5ac8bc finishes, and run M3 the flow of commit 45438c7 from run M2's
floorplan through detailed routing, finished without the ECO stage
(`runs/routed_eco.rst`). Runs M2, X1 and M3 ran `make checks` or the
sign-off checks that their changes touch, each with `--only`, as the last
column says. Run X1's timing figures are read from the reports of its
sign-off slack and electrical checks, whose run had timed `func`,
`func_aged` and `shift` at every corner but had not ended at landing. Run
M4 is `make signoff` in a fresh clone of commit bbeb299, finished again at
f7e19e6 (`runs/closing_run.rst`). Its figures come from the flow's reports,
from the sign-off `ir` and `lvs` checks run with `--only`, and from the
clock slew runs of `make checks`, because its full sign-off run had not
been made.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sustained release rate (`release_permille`) | at least 1,000 | 848 (955 in run Q3, not in the design) | bench workload, 6e3c76e |
| Idle completion to release | at most 20 cycles | 20 cycles | bench workload, 6e3c76e |
| Bench runs passing | 12 of 12 | 12 of 12, and the 11 directed runs of `ors_case_tb`; all 12 on the synthesized and the final netlist from 3 random starts and all ones in run M1 | sign-off bench, e22eb32 |
| Mutants caught | 26 of 30, and 14 of 20 in control | 27 of 30, and 16 of 20 in control | sign-off mutants, 6e3c76e with the benches of e22eb32 |
| Line and branch coverage | 90% each | 99.6% of lines, 99.3% of branches | M1, 20873c6 |
| Standard cells at synthesis | 150,000 at most (about 50,000 planned) | 136,425 (flat, buffers included), register arrays mapped before synthesis (run M1: 137,205) | M4, bbeb299 |
| Placed WNS, `func` at SS | no worse than -56 ps | +34.7 ps | M4, bbeb299 |
| Placed WNS, `func_aged` at SS | no worse than -56 ps | -5.2 ps | M4, bbeb299 |
| Routed WNS, `func` and `func_aged` at SS | 0 | +64.2 ps and +0.2 ps in the flow's final reports (M4); +57.1 ps and -5.2 ps in sign-off's (X1) | M4, f7e19e6; X1, sign-off slack reports |
| Routed hold at FF | 0 | met, +0.3 ps in `func_aged` and +5.9 ps in `func`, in the flow's final reports (M4); met, +10.0 ps in `func_aged`, in sign-off's (X1) | M4, f7e19e6; X1, sign-off slack reports |
| Max transition on data nets at SS | 100 ps | 45 pins over (11 at TT, 8 at FF), worst 306 ps at `scan_out[1]` (run M2: 444) | X1, sign-off slack reports |
| Starting utilization | 52% | 51.9% (62% final in run M3, 65% in run X1) | M3, 45438c7 |
| Core outline, 2:1, long edge south | set at RTL freeze | 361.26 x 180.63 um (die 369.90 x 184.95 um, 68,413 um2) | M3, 45438c7 |
| Clock skew on `clk` | at most 80 ps | 62.8 ps, `func` at SS | X1, `make checks` |
| Clock insertion delay on `clk` | at most 350 ps | 295.8 ps at most | X1, `make checks` |
| Clock slew, every corner and mode | at most 60 ps | 8 of 12 runs fail: 61.1 ps at SS (5 pins over) and 60.3 ps at FF (2 pins) at the input of one leaf buffer; 58.9 ps at TT (run X1: within 60 ps in all 12 runs) | M4, `make checks` |
| Clock wire above the leaves on M6 and M7 | at least 95% | 88.5% of 18,989 um (run X1: 88.7%) | M4, `make checks` |
| SLVT share of cells | at most 28% | 12.2% of 206,806 cells | X1, `make checks` |
| Scan chains and shift | 8 chains, every one shifts | 7 of 3,151 flops and 1 of 943, all shift | X1, `make checks` |
| Control outputs after reset, four-state | none unknown | none unknown | X1, `make checks` |
| Router markers after detailed routing | 0 | none after the ECO's 9 passes (M4, 4 before the ECO), 2 (M3), 21 after the ECO (X1); sign-off routing check on run M3: 2 spacing markers on M6 | M4, bbeb299; M3, 45438c7; X1, fd5585c |
| LVS (metal traced to cell pins) | clean | clean (run X1: 1 short at a grid stack of run M2's grid) | M4, f7e19e6, sign-off lvs |
| DRC, kit deck | clean beyond a stock block's classes | run M3: 3 of 4 items, 2 M6 spacing markers where the router left its own, no V6 marker (run M2: 5,443 V6 cuts too close in the grid's stacks) | M3, sign-off drc |
| Static IR drop per rail | at most 3% | VDD 2.08%, VSS 2.47% (17.3 mV), both at the ready finder's macro, fed at the M9 pins (run X1: 2.76% and 3.05%) | M4, sign-off ir |
| Clock slew, sign-off `clocks` check | at most 60 ps | 29.0 ps at TT in every mode, and every other clock item passes (run M1: 69.0 ps) | M3, sign-off clocks |

## What is open

- Sign-off. No full sign-off run has been made since run M1. The closing
  run M4 took 4 h 35 min from synthesis to the GDS, of which the detailed
  route took 1 h 46 min and the ECO stage 1 h 16 min. Its hand-off views
  and about 3 hours of sign-off remain, and the next `make signoff` with
  the same flow inputs takes every stage to the GDS by its key. Its first
  final database had 183 nets without wires, lost by the ECO's swap step,
  which the sign-off LVS found open. Finishing now puts the swap step's
  thresholds on the routed wires instead (commit f7e19e6).
- Layout. Run M4's ECO router left no marker, and its sign-off LVS passes.
  Run X1's router left 21 markers after 16 passes of its ECO route
  (683 in run M2), and the sign-off LVS traces one short, VSS to a signal
  net at a grid stack at (23.612, 92.340) um of run M2's grid. Run M3's
  router left 2 markers after 16 passes, where 26,196 fewer hold buffers
  crowd the logic, and its LVS passes. Its sign-off routing check passes 5
  of 6 items and finds 2 spacing markers on M6, between the supplies'
  stacks and signal nets at (221.050, 72.126) and (216.460, 78.578) um,
  against 163 markers in 25 rules in run M2.
- DRC. The sign-off DRC of run M2 found 5,443 V6 cuts too close in the
  grid's stacks. A DRC run on run M3's grid alone, streamed from the grid
  stage, found no V6 marker in the 141 windows that the deck drew, with
  the cuts 0.114 um apart. It found six M7 markers of the 640 nm width
  limit at the 64x64 register file, whose stacks that grid had widened,
  and that change is taken back. The DRC of run M3's routed design passes
  3 of 4 items: it finds no V6 marker, and 2 M6 spacing markers at
  (221.05, 72.12) um, where the router left its own. Its deck ran on 141
  of the die's 703 windows.
- IR drop, met. Runs M2 and X1 read 2.76% on VDD and 3.05% on VSS, both at
  the ready finder's 64x64 register file, fed at the M9 pins. That macro
  has half the supply bars of the others for its power, and each bar meets
  one strap of each supply. Eight-cut stacks there broke M7's width limit.
  Since commit 45e2df9 its stacks are four cuts wide, with a 0.374 um M7
  landing, which takes a stack from about 29 to 20 ohm in the sign-off
  resistances. The sign-off IR check of run M4 reads 2.08% on VDD and
  2.47% on VSS, at the same macro, and its pending row is removed.
- Timing. On run X1's final database the sign-off timing reports read
  +57.1 ps in `func` and -5.2 ps in `func_aged` at SS (5 paths, TNS
  -19 ps), and hold is met at FF (+10.0 ps in `func_aged`). 45 pins exceed
  the 100 ps transition limit at SS, 11 at TT and 8 at FF. The ECO's router reroutes the whole design in its first
  pass, so the buffers that its repair times on estimates come out slower
  than estimated. The swaps on the routed wires then recover most of it,
  and a second round of the ECO would be needed for the rest. Every
  endpoint near failing in `func` is as close or closer in `func_aged`, so
  setup is repaired in `func_aged` alone. Hold is repaired in `func_aged`
  and then `shift_aged`, which times the D and SI paths together with the
  aged capture clock. The ECO's repair leaves the three scan outputs that
  run M2 drove unbuffered (306 ps at `scan_out[1]`), which run M3 buffers
  at their pins. Since commit 45e2df9 the tree repairs setup in
  `func_aged` as placement does, where run M3 repaired `func` alone, and in
  run M4 that took the tree from -66.1 ps to -1.7 ps and the extracted
  routed design from -69.1 ps (TNS -14.3 ns) to -52.6 ps (TNS -2.85 ns)
  ahead of the ECO. The ECO's swap step now also swaps the launching flops
  of failing paths to SLVT, which on run X1's database took the flow's
  `func_aged` from -5.2 ps to -0.5 ps.
- Clock tree. Skew, insertion and clock slew pass the project's checks in
  run X1 (59.1 ps, 292.2 ps and 55.7 ps at SS), but 88.7% of the trunk's
  wire is on M6 and M7 against 95%. The wire below M6 lies at the trunk's
  sink pins: jogs of 0.5 to 0.8 um on M2 to M5 at each of about 3,300
  pins, and links of 1 to 2.5 um between leaf buffers that stand close to
  their driver. No net detours. A probe of larger leaf clusters at the tree
  cut the trunk's pins from 3,566 to 2,193 and 1,984, for an estimated
  91.7% and 91.5%, because the trunk shortens with its pins, so it was not
  taken into the flow (`runs/clock_tree.rst`). Run M4's routed trunk is
  87.9% on M6 and M7. The sign-off `clocks` check passes every clock item
  on run M3, with 29.0 ps of clock slew at TT.
- Logic. The sign-off `rtl` check fails on run M2's final database: 652
  registers of the RTL have no partner among the netlist's flip-flops and
  305 flip-flops have none in the RTL, so the next states of 6,396
  registers are not matched (run E1, `runs/rtl_check.rst`). Synthesis had
  renamed the words and bits of register arrays and given 44 flip-flops
  made-up names, and the check then gave up registers with the right names
  that read them. Since commit 7ecf053 the arrays are mapped to flip-flops
  before synthesis. That netlist (run Y2) keeps the RTL's names and passes
  the bench from three random starts and from all ones, and the check on
  it leaves 63 and 48 registers without a partner and 722 of 23,478 next
  states (run E3). These come from registers that synthesis merged with
  equal ones, such as `rel_port` with bits of `rel_domain`, which small
  cases of the same merges pass. A `keep` attribute on every register, to
  stop the merges, made synthesis run for hours without ending, with ABC's
  input grown to 3,058,785 gates. Run M4 lays out the new netlist, and the
  check on a final database of it is still to come. The floorplan holds the
  frozen outline for it. In run M1
  the final netlist was proved equal to the synthesized one, and the bench
  passed on both netlists from three random starts and from all ones.
- Rate. The workload run gives 848 releases per 1,000 cycles against
  1,000, and the idle latency is at its limit of 20 cycles. The peek port
  is not the limit: every context of the release engine is busy nearly
  every cycle, a visit holding its context about 45 cycles for 2.4
  releases, and the state crossbar turns enqueues away. Two peek ports
  gave 858 (run Q1), enqueue-first state banks with queues of 6 and twenty
  contexts 952 (run Q2), and reads ahead, where a context issues its next
  head's descriptor and link reads while its current head waits for the
  release port, 955 with nineteen contexts and queues of 5 at 147,475 cells
  (run Q3). With twenty contexts the reads ahead gave 966 at 151,901 cells,
  over the limit. The three are kept on side branches and recorded in
  `runs/release_rate.rst`, and the miss stays on the pending list. Reaching
  1,000 needs cheaper contexts, so that more of them fit the cell limit.
- Size. The block synthesizes to 137,205 cells, within the limit of
  150,000 but 2.7 times the plan's estimate.
- Verification. Seven mutants survive, each listed with its reason in the
  verification document, section Mutants and coverage. Every rule
  assertion of `rtl/ors_rule_checks.sv` now fires first on a broken copy
  of its own, but for rule 2, whose fault the reference model catches
  first. A check asserts that a completion's tag is among the tag status's
  last three lookups, and it has not fired in any run. The credit spend at
  the end of every run now covers every port. Under a one-port load the
  block releases 826 per 1,000 cycles over 64 domains and 258 over 4, far
  below what the finder's one pick in 4 cycles allows, so the finder is not
  what limits it. The gate-level and mutant simulations run without the
  assertions.
- Weaknesses found so far: the channels are 42 um against the plan's 20 to
  28 um; the fanout limit of 16 that repair needs is set in the placement
  stage, not in the constraints; the release engine leaves reset one edge
  after the other units (only `rel_valid` keeps the direct reset), which
  relies on nothing arriving in the first cycle after reset. With SS and
  FF loaded together, the 14 arcs of the XOR2, XNOR2 and HAxp5 RVT cells
  that the FF library adds read up to 5.8 ps more hold slack than with FF
  alone, as the sign-off command times it, so the flow's hold repair is
  that much optimistic through them (`runs/timing_questions.rst`).
- Placed timing swings by up to 300 ps between near-identical netlists in
  the paths that cross units, so the margin of run R8 may not hold for the
  next change. Reset fans out from one synchronizer to the whole block, and
  in some trial placements paths from it failed by up to 145 ps.
- Duplication. The descriptor and link read lanes of the release engine
  repeat one shape, as do the two phases of the case bench's latency run
  and the session openings of the routing and ECO scripts, and
  `duplicates` lists them. They are not folded.
- A rework of the tag status and ready finder (registered pick, one-hot
  event queue) was tried and not taken: before setup repair its placed
  runs ranged from -292 to -640 ps, and it had not been through the mutant
  check.

## Running

The test command, which CI runs through `.ci/run`:

    make ci

It lints the RTL, runs `signoff run signoff/calabar_ors.toml --only
lock,design,bench,mutants,coverage`, runs the project's checks on their bad inputs,
then builds the flow through placement and checks the constraints of every
mode, the floorplan and scan targets and the early sign-off. Other targets:

| Target | What it does |
|---|---|
| `make lint` | Verilator lint of the RTL |
| `make bench` | lock, design and bench by the sign-off command |
| `make model` | the two Murphi models of the ordering protocol (outside CI) |
| `make -f flow/flow.mk synth floorplan pdn place cts groute route eco finish` | the flow stages, into `build/flow/` |
| `make handoff` | the hand-off views and timing reports of the final database, into `build/handoff/`, after a sign-off run |
| `make views` | the abstract and the timing models, copied into `views/` to be committed |
| `make checks` | the project's own checks on `build/flow/6_final.odb` |
| `make picture`, `make route_picture` | the placed and the routed layout pictures, `runs/placement.png` and `runs/layout.png` |
| `make signoff` | every stage to the GDS, the full sign-off run, `make checks` and `make handoff` (hours) |
| `scripts/unit_timing.sh UNIT` | one unit mapped and timed on its own, for RTL work |

`build/` holds every result and is rebuilt from the committed files. A
stage is redone when the content of its inputs changes. The detailed route
stage peaked at 26 GB on its 12 threads in run M1 and at 46 GB in run D1,
so give a machine of 48 GB a swap file. Each router pass took about 21
minutes in run M1. There `make signoff` reached the sign-off command
3 h 37 min after it first started, two stops of its route stage included,
and the command then took 2 h 51 min with `JOBS=8`. The ECO stage added
since costs about as much as the detailed route again, because its
router's first pass reroutes the whole design (2 h 0 min on 8 threads in
run X1, 25 GB at its peak).

## Tools

The project needs these tools as installed on the build machine: the
`signoff` command (the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`),
Yosys with `read_slang`, Verilator 5, Icarus Verilog (scan shift and
X-check simulations), KLayout (GDS and pictures), jemalloc (Debian package
`libjemalloc2`, loaded by the detailed route stage), and, for `make model`,
rumur (Debian package `rumur`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, and the macros' behavioural models in `rtl/models/` |
| `tb/` | the testbench, its transaction-level reference model, the directed bench of the protocol-model cases, and the simulation tops of the scan and X checks |
| `model/` | Murphi models of the ordering protocol |
| `flow/` | synthesis settings, constraints by mode, and the Tcl stages |
| `scripts/` | the project's own checks, the unit timing estimate and the CI flow |
| `signoff/` | the sign-off configuration, the specification's limits and the pending list |
| `doc/` | the plan, the microarchitecture, the interface, verification, the design review and the integration notes |
| `runs/` | the run table and the records of runs that decided something |
| `tests/cases/` | bad inputs written for the project's own checks |
| `tests/protocol_cases/` | scripts that count the protocol-model races in the directed runs and break the RTL on purpose to see each rule assertion fire |
