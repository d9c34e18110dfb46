# Calabar-ORS

Calabar-ORS (`calabar_ors`) is the ordered release scheduler of one router
slice. Packet engines finish packets out of order, and the block releases
their descriptors to egress in arrival order within each of 4,096 ordering
domains, serving the 32 egress ports by deficit round-robin under per-port
credits. It is one flat ASAP7 block clocked at 900 MHz, with 21 SRAM macros,
configured over APB3 on a clock of its own.

![Placed design](runs/placement.png)

The block is not signed off. The RTL is complete at full size, within the
specification's cell limit, and frozen at commit 6e3c76e. Placed timing
meets the allowance of 5% of the period in `func` and `func_aged` at SS
(run R8), and the frozen netlist has gone through the clock tree and global
routing without overflow (run T2). No netlist has been routed in detail
yet, so there is no GDS of a routed design and no full sign-off run. See
[What is open](#what-is-open).

## Targets

Figures come from the run named in the last column; runs are described in
`runs/README.rst`. Run T2 took the placement of run R8 through the tree and
global routing stages of commit 521dbe0.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sustained release rate (`release_permille`) | at least 1,000 | 848 | bench workload, 6e3c76e |
| Idle completion to release | at most 20 cycles | 20 cycles | bench workload, 6e3c76e |
| Bench runs passing | 12 of 12 | 12 of 12, and the 5 directed runs of `ors_case_tb` | sign-off bench, 421ab21 |
| Mutants caught | 26 of 30, and 14 of 20 in control | 27 of 30, and 16 of 20 in control | sign-off mutants, 421ab21 |
| Line and branch coverage | 90% each | 99.6% of lines, 99.3% of branches | coverage check, 421ab21 |
| Standard cells at synthesis | 150,000 at most (about 50,000 planned) | 137,205 (flat, buffers included) | R7, 6e3c76e |
| Placed WNS, `func` at SS | no worse than -56 ps | +49.8 ps | R8, 521dbe0 |
| Placed WNS, `func_aged` at SS | no worse than -56 ps | -6.3 ps | R8, 521dbe0 |
| Starting utilization | 52% | 51.9% (59% placed) | R7, 6e3c76e |
| Core outline, 2:1, long edge south | set at RTL freeze | 361.26 x 180.63 um (die 369.90 x 184.95 um, 68,413 um2) | R7, 6e3c76e |
| Clock skew on `clk` | at most 80 ps | 60.0 ps after the tree repair | T2, 6e3c76e |
| Clock insertion delay on `clk` | at most 350 ps | 229.0 to 289.0 ps | T2 |
| Clock slew at SS | at most 60 ps | 74.9 ps at one macro's clock pin, placement parasitics | T2 |
| Clock wire above the leaves on M6 and M7 | at least 95% | 92.0% | T2, global route |
| Hold after repair, `func_aged` at FF | no violation | +5.0 ps | T2, global route |
| SLVT share of cells | at most 28% | 10.2% placed, 12.5% after the tree repair | R8; T2 |
| Setup and hold on routed parasitics, IR drop, DRC, LVS | sign-off | not run | no detailed route yet |

## What is open

- Layout. Run F1 took the R3 netlist through the tree and global routing
  without overflow, once M6 and M7 were given more room. Its detailed route
  needed 44 GB of memory on 6 threads and was stopped in its first pass, at
  80% with 75,803 violations (`runs/route_attempts.rst`). So there is no
  routed database, antenna check, routed extraction, GDS of a routed
  design, hand-off view from a routed database or full sign-off run, and
  `make checks` has no final database to read. The frozen RTL has gone
  through the tree and global routing (run T2) but not further.
- Clock tree. On the frozen RTL (run T2) skew and insertion meet their
  limits, but the clock slew at one macro's clock pin is 74.9 ps against
  60 ps, and the trunk has 92.0% of its global-route wire on M6 and M7
  against 95%. The tree repair still repairs setup in `func` only, which
  leaves `func_aged` at -62.4 ps after the tree. The project's own clock
  checks have not been run on these databases.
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
| `make signoff` | every stage to the GDS, the full sign-off run and `make checks` (hours) |
| `scripts/unit_timing.sh UNIT` | one unit mapped and timed on its own, for RTL work |

`build/` holds every result and is rebuilt from the committed files; a
stage is redone when the content of its inputs changes.

## Tools

The project needs these tools as installed on the build machine: the
`signoff` command (the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`),
Yosys with `read_slang`, Verilator 5, Icarus Verilog (scan shift and
X-check simulations), KLayout (GDS), and, for `make model`, rumur (Debian
package `rumur`).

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
