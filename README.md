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
pending list, which now lists the `clocks` miss too. The detailed route
stopped after two passes with 18,143 router markers, setup misses by
16.5 ps in `func` and 85.5 ps in `func_aged` on routed parasitics, hold is
met in every mode, and the clock slew, trunk layer and IR drop targets are
missed. Every miss of the sign-off run and the project's checks is listed
in `signoff/pending`, and the run's figures are in `runs/signoff.csv`. See
[What is open](#what-is-open).

## Targets

Figures come from the run named in the last column; runs are described in
`runs/README.rst`. Run M1 is `make signoff` in a fresh clone of commit
20873c6: the flow from synthesis to the GDS, the full sign-off run on its
final database (signoff 1.6d) and `make checks` beside it
(`runs/clean_run.rst`).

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
| Routed WNS, `func` and `func_aged` at SS | 0 | -16.5 ps (10 endpoints) and -85.5 ps (557 endpoints) | M1, 20873c6 |
| Routed hold at FF | 0 | met in every mode and corner, worst +11.9 ps in `func_aged` | M1, 20873c6 |
| Max transition on data nets at SS | 100 ps | 465 pins over, worst 246 ps (58 at TT, 37 at FF) | M1, 20873c6 |
| Starting utilization | 52% | 51.9% (65% final) | M1, 20873c6 |
| Core outline, 2:1, long edge south | set at RTL freeze | 361.26 x 180.63 um (die 369.90 x 184.95 um, 68,413 um2) | M1, 20873c6 |
| Clock skew on `clk` | at most 80 ps | 66.6 ps, `func` at SS | M1, `make checks` |
| Clock insertion delay on `clk` | at most 350 ps | 303.3 ps at most | M1, `make checks` |
| Clock slew, every corner and mode | at most 60 ps | 76.5 ps at one macro's clock pin at SS, 10 pins over | M1, `make checks` |
| Clock wire above the leaves on M6 and M7 | at least 95% | 88.4% | M1, `make checks` |
| SLVT share of cells | at most 28% | 11.5% of 206,718 cells | M1, `make checks` |
| Scan chains and shift | 8 chains, every one shifts | 7 of 3,151 flops and 1 of 943, all shift | M1, `make checks` |
| Control outputs after reset, four-state | none unknown | none unknown | M1, `make checks` |
| Router markers after detailed routing | 0 | 18,143 after two passes | M1, 20873c6 |
| LVS (metal traced to cell pins) | clean | 928 shorts, one of them VDD to VSS through two signal nets | M1, 20873c6 |
| DRC, kit deck | clean beyond a stock block's classes | 13 of 16 judged items fail: 5,265 V6 cuts too close in the grid's via stacks, even-multiple widths and bends of the trunk on M6 and M7, spacing where the router left markers | M1, 20873c6 |
| Static IR drop per rail | at most 3% | VDD 49.7% at the ready finder's macro, VSS 9.6% at link bank 2's, fed at the M9 pins | M1, 20873c6 |
| Clock slew, sign-off `clocks` check | at most 60 ps | 69.0 ps at TT at 7 registers of one gated branch | M1, 20873c6 |

## What is open

- Layout. Run M1 routed in two passes of the detailed router, about 21
  minutes each on 12 threads, and stopped with 18,143 markers
  (`runs/clean_run.rst`). The sign-off routing check finds 2,208 shorts
  and markers in 33 rules, most of them end-of-line keep-outs and spacing
  on M2 to M4 where the cells are densest, and 1,624 rectangle-rule
  markers on M6 and M7 where the trunk's double-width wires bend. No
  signal net is open. The sign-off LVS traces 928 shorts in the GDS, and
  the one between VDD and VSS runs through two signal nets. No ECO stage
  runs on the routed database yet.
- DRC. The sign-off DRC finds 5,265 V6 cuts closer than the kit's 45 nm in
  the grid's via stacks, where pdngen puts the two cuts of each V6 34 nm
  apart. It also finds the trunk's double-width wires on M6 and M7, whose
  widths the kit forbids as even multiples of the minimum (1,061 and 100
  markers), and their bends (392), and spacing markers on M4 to M6 where
  the router left its own, most of them beside state bank 4's pins.
- IR drop. With the specification's macro power, the static drop is 49.7%
  (348 mV) on VDD at the ready finder's leaf macro and 9.6% on VSS at link
  bank 2's, with the grid fed at its M9 pins. The macro grid's M8 stripes
  of each supply blocked the other supply's via stacks onto the macros'
  bars, so that macro had one stack on VDD. The sign-off run does not yet
  feed the grid at bump points as the plan sets out, because without
  straps across the rows only the M9 straps under a pad would be fed.
- Timing. On routed parasitics `func` misses setup by 16.5 ps and
  `func_aged` by 85.5 ps at SS; hold is met in every mode. The global
  route stage now repairs slew, setup in `func_aged` and hold on placement
  estimates with margins, because on the global route's own parasitics
  each inserted buffer reroutes its nets at once, which did not end in
  reasonable time. The routed wires took more than the 40 ps setup margin
  on the worst paths. The hold margin of 25 ps took 26,442 hold buffers,
  4.8% of the cell area, mostly on the scan chains' links. 465 pins exceed
  the 100 ps transition limit at SS, against 18,422 in run S1.
- Clock tree. Skew and insertion meet their limits, but the clock slew
  reaches 76.5 ps at state bank 1's macro clock pin at SS and 69.0 ps at
  the registers of one gated branch in the sign-off `clocks` check, and the trunk
  has 88.4% of its routed wire on M6 and M7 against 95%: the router takes
  parts of it down to M2 to M5, and its pins' stubs are on M2.
- Logic. The sign-off `rtl` check fails: 652 registers of the RTL have no
  partner among the netlist's flip-flops, and 305 flip-flops have none in
  the RTL, so the next states of 6,396 registers are not matched. Many
  names, such as the banks' `queue_count` and `queue_tail`, stand on both
  sides of that list, so the pairing fails on more than names. The final
  netlist is proved equal to the synthesized one, and the bench passes on
  both netlists from three random starts and from all ones. The renaming
  step that the sign-off's help advises left the flip-flop names unchanged
  in a synthesis trial (run Y1).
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
