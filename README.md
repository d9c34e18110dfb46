# Calabar-ORS

Calabar-ORS (`calabar_ors`) is the ordered release scheduler of one router
slice. Packet engines finish packets out of order, and the block releases
their descriptors to egress in arrival order within each of 4,096 ordering
domains, serving the 32 egress ports by deficit round-robin under per-port
credits. It is one flat ASAP7 block clocked at 900 MHz, with 21 SRAM macros,
configured over APB3 on a clock of its own.

![Routed design, M2 to M7](runs/layout.png)

The block is not signed off. The RTL is complete at full size, within the
specification's cell limit, and frozen at commit 6e3c76e. `make signoff`
has run from a fresh clone (run M1, `runs/clean_run.rst`): every stage to
the GDS, the full sign-off run and the project's checks. The sign-off
command ended with SIGNOFF FAIL: 19 checks pass, and the `clocks` check
failed on a miss that was not yet listed. Its other misses, in rtl,
routing, ir, drc, lvs, slack, electrical and goals, are open on the
pending list, which now lists the `clocks` miss too, and the run's figures
are in `runs/signoff.csv`.

Run M2 (`runs/grid_and_tree.rst`) then took run M1's placement through a
new grid, clock tree and route at commit d785730. It meets setup in
`func` within 0.1 ps and misses `func_aged` by 67.4 ps, leaves 683 router
markers after four passes, passes the project's clock slew check, and
brings the IR drop from 49.7% to 3.05%. It ran only the sign-off checks
that its changes touch, so run M1 stays the last full sign-off run. Every
miss of both runs is listed in `signoff/pending`. See
[What is open](#what-is-open).

## Targets

Figures come from the run named in the last column; runs are described in
`runs/README.rst`. Run M1 is `make signoff` in a fresh clone of commit
20873c6: the flow from synthesis to the GDS, the full sign-off run on its
final database (signoff 1.6d) and `make checks` beside it
(`runs/clean_run.rst`). Run M2 is the flow of commit d785730 from run
M1's floorplan to the GDS, with `make checks` and the sign-off checks ir,
drc, lvs, routing, clocks, slack and electrical, each run on its own
(`runs/grid_and_tree.rst`).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sustained release rate (`release_permille`) | at least 1,000 | 848 | bench workload, 6e3c76e |
| Idle completion to release | at most 20 cycles | 20 cycles | bench workload, 6e3c76e |
| Bench runs passing | 12 of 12 | 12 of 12, and the 5 directed runs of `ors_case_tb`; all 12 on the synthesized and the final netlist from 3 random starts and all ones | M1, 20873c6 |
| Mutants caught | 26 of 30, and 14 of 20 in control | 27 of 30, and 16 of 20 in control (15 by the design's own bench alone) | M1, 20873c6 |
| Line and branch coverage | 90% each | 99.6% of lines, 99.1% of branches | M1, 20873c6 |
| Standard cells at synthesis | 150,000 at most (about 50,000 planned) | 137,205 (flat, buffers included) | M1, 20873c6 |
| Placed WNS, `func` at SS | no worse than -56 ps | +50.4 ps | M1, 20873c6 |
| Placed WNS, `func_aged` at SS | no worse than -56 ps | -5.6 ps | M1, 20873c6 |
| Routed WNS, `func` and `func_aged` at SS | 0 | -0.1 ps (1 endpoint) and -67.4 ps (622 endpoints) | M2, d785730 |
| Routed hold at FF | 0 | met in every mode and corner, worst +9.2 ps in the aged modes | M2, d785730 |
| Max transition on data nets at SS | 100 ps | 444 pins over, worst 306 ps at `scan_out[1]` (40 at TT, 21 at FF) | M2, d785730 |
| Starting utilization | 52% | 51.9% (65% final) | M2, d785730 |
| Core outline, 2:1, long edge south | set at RTL freeze | 361.26 x 180.63 um (die 369.90 x 184.95 um, 68,413 um2) | M1, 20873c6 |
| Clock skew on `clk` | at most 80 ps | 61.7 ps, `func` at SS | M2, `make checks` |
| Clock insertion delay on `clk` | at most 350 ps | 294.8 ps at most | M2, `make checks` |
| Clock slew, every corner and mode | at most 60 ps | 55.6 ps at SS, at a macro's clock buffer | M2, `make checks` |
| Clock wire above the leaves on M6 and M7 | at least 95% | 88.8% | M2, `make checks` |
| SLVT share of cells | at most 28% | 11.5% of 206,288 cells | M2, `make checks` |
| Scan chains and shift | 8 chains, every one shifts | 7 of 3,151 flops and 1 of 943, all shift | M2, `make checks` |
| Control outputs after reset, four-state | none unknown | none unknown | M2, `make checks` |
| Router markers after detailed routing | 0 | 683 after four passes | M2, d785730 |
| LVS (metal traced to cell pins) | clean | 59 shorts, two of them joining a supply to signal nets | M2, d785730 |
| DRC, kit deck | clean beyond a stock block's classes | 6 of 9 judged items fail: 5,443 V6 cuts too close in the grid's via stacks (spaced in 0d4aca5, not yet routed), and 2 to 12 spacing and bend markers each where the router left its own | M2, d785730 |
| Static IR drop per rail | at most 3% | VDD 2.76%, VSS 3.05%, both at the ready finder's macro, fed at the M9 pins | M2, d785730 |
| Clock slew, sign-off `clocks` check | at most 60 ps | 69.0 ps at TT at 7 registers of one gated branch (run M2's check had not ended when this was written) | M1, 20873c6 |

## What is open

- Layout. Run M2 routed in four passes of the detailed router (25, 27, 24
  and 11 minutes on 12 threads) and stopped with 683 markers, against
  18,143 after the two passes of run M1. The sign-off routing check finds
  163 shorts and markers in 25 rules, end-of-line keep-outs on M2 to M5
  (274), shorts on M2 to M6 (176) and spacing on M1 to M7 (133) among them,
  and no open net. The sign-off LVS traces 59 shorts (928 in run M1), two
  of them joining VDD and VSS each to signal nets. More passes, or an ECO
  stage's router run, should take most of the rest. No ECO stage runs on
  the routed database yet. A trial one on run M1's database repaired
  `func_aged` to -0.7 ps and left 44 slew misses on estimates, but its
  detailed route did not finish, so it is not in the flow.
- DRC. In run M1 the sign-off DRC found 5,265 V6 cuts closer than the
  kit's 45 nm in the grid's via stacks, and the trunk's double-width wires
  on M6 and M7 (1,161 width and 392 bend markers). Run M2 has the trunk at
  single width with double spacing, and commit 0d4aca5 spaces the stacks'
  cuts 0.114 um apart, which no routed run has yet. Run M2's DRC passes 3
  of 9 items: the V6 cuts (5,443) remain, and spacing and bend markers on
  M4 to M6 and V4 (2 to 12 each) lie where the router left its own. No
  width or bend marker of the trunk is left.
- IR drop. With the specification's macro power, run M2 reads 2.76% on VDD
  and 3.05% on VSS, both at the ready finder's leaf macro, against 49.7%
  and 9.6% in run M1, whose macro grid's M8 stripes had blocked three
  stacks in four onto the macros. The drop is fed at the M9 pins. The plan
  feeds the grid at bump points, and the sign-off run does not do so yet,
  because without straps across the rows only the M9 straps under a pad
  would be fed.
- Timing. On run M2's routed parasitics the sign-off slack check reads
  -0.1 ps in `func` (1 endpoint) and -67.4 ps in `func_aged` (622
  endpoints) at SS, both worst inside the tag status unit, and hold is met
  in every mode and corner (worst +9.2 ps). 444 pins exceed the 100 ps
  transition limit at SS, worst the `scan_out[1]` and `scan_out[7]`
  ports (306 and 259 ps), which their chains' last flops drive unbuffered.
  The global route stage repairs slew, setup in
  `func_aged` and hold on placement estimates with margins, because on
  the global route's own parasitics each inserted buffer reroutes its nets
  at once, which did not end in reasonable time. The hold margin of 25 ps
  took 26,404 hold buffers, 4.8% of the cell area, mostly on the scan
  chains' links.
- Clock tree. Skew, insertion and the project's clock slew check pass in
  run M2 (61.7 ps, 294.8 ps and 55.6 ps), but the trunk has 88.8% of its
  routed wire on M6 and M7 against 95%. The router takes parts of it down
  to M3 to M5 and reaches its pins on M2. The trunk rule is double spacing
  at single width, because the kit forbids the plan's double width.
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
  cases of the same merges pass. The new netlist has not been laid out, so
  the check on a final database is still run E1's. The floorplan holds the
  frozen outline for it. In run M1
  the final netlist was proved equal to the synthesized one, and the bench
  passed on both netlists from three random starts and from all ones.
- Rate. The workload run gives 848 releases per 1,000 cycles against 1,000,
  and the idle latency is at its limit of 20 cycles. The engine's single
  peek port is busy about 98% of the time in the workload's window, so a
  higher rate needs a second peek port or a peek that answers for two
  tags, which the interfaces between units do not have now.
- Size. The block synthesizes to 137,205 cells, within the limit of
  150,000 but 2.7 times the plan's estimate.
- Verification. Seven mutants survive; each is listed with its reason in
  the verification document, section Mutants and coverage, and the
  all-modules draw is caught with one mutant to spare. The rule assertions
  of `rtl/ors_rule_checks.sv` have not all been seen to fire (rule 3's
  other checks, rule 4's and rule 5's drop check). The races of rules 1 and
  2 are not reached, because the crossbar buffers and the link banks take
  every request at once, and the race counts were not measured again on
  the new benches. The gate-level and mutant simulations run without the
  assertions.
- Weaknesses found so far: the finder can pick one port at most once in 4
  cycles, which no run measures under a one-port load; the tag status
  unit assumes that a completion's tag is among its last three lookups,
  which no assertion checks; the channels are 42 um against the plan's 20
  to 28 um; the fanout limit of 16 that repair needs is set in the
  placement stage, not in the constraints; with SS and FF loaded together,
  28 RVT arcs at FF do not match their SS cells, so hold through them may be
  timed wrongly; the release engine leaves reset one edge after the other
  units (only `rel_valid` keeps the direct reset), which relies on nothing
  arriving in the first cycle after reset; the credit-spend check skips
  ports with more than 64 credits left.
- Placed timing swings by up to 300 ps between near-identical netlists in
  the paths that cross units, so the margin of run R8 may not hold for the
  next change. Reset fans out from one synchronizer to the whole block, and
  in some trial placements paths from it failed by up to 145 ps.
- Duplication. The descriptor and link read lanes of the release engine
  repeat one shape, and `duplicates` lists them. They are not folded.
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
| `make -f flow/flow.mk synth floorplan pdn place cts groute route finish` | the flow stages, into `build/flow/` |
| `make checks` | the project's own checks on `build/flow/6_final.odb` |
| `make picture`, `make route_picture` | the placed and the routed layout pictures, `runs/placement.png` and `runs/layout.png` |
| `make signoff` | every stage to the GDS, the full sign-off run and `make checks` (hours) |
| `scripts/unit_timing.sh UNIT` | one unit mapped and timed on its own, for RTL work |

`build/` holds every result and is rebuilt from the committed files. A
stage is redone when the content of its inputs changes. The detailed route
stage peaked at 26 GB on its 12 threads in run M1 and at 46 GB in run D1,
so give a machine of 48 GB a swap file. Each router pass took about 21
minutes in run M1. There `make signoff` reached the sign-off command
3 h 37 min after it first started, two stops of its route stage included,
and the command then took 2 h 51 min with `JOBS=8`.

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
