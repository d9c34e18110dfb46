# Calabar-ORS

Calabar-ORS (`calabar_ors`) is the ordered release scheduler of one router
slice. Packet engines finish packets out of order, and the block releases
their descriptors to egress in arrival order within each of 4,096 ordering
domains, serving the 32 egress ports by deficit round-robin under per-port
credits. It is one flat ASAP7 block clocked at 900 MHz, with 21 SRAM macros,
configured over APB3 on a clock of its own.

![Placed design](runs/placement.png)

The block is not signed off. The RTL is complete at full size and within
the specification's cell limit, and the flow runs through placement, the
clock tree and global routing. Placed timing still misses the period by
0.84 ns, and no netlist has been routed in detail yet. See [What is open](#what-is-open).

## Targets

Figures come from the run named in the last column; runs are described in
`runs/README.rst`. Runs T1 and R1 were made on the placement of run C1
(commit 66d2c53) with the stages of commit 19cc132.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sustained release rate (`release_permille`) | at least 1,000 | 881 | bench workload, d83515b |
| Idle completion to release | at most 20 cycles | 18 cycles | bench workload, d83515b |
| Bench runs passing | 12 of 12 | 12 of 12, and the 5 directed runs of `ors_case_tb` | sign-off bench, d83515b |
| Mutants caught | 26 of 30, and 14 of 20 in control | 26 of 30, and 16 of 20 in control | CI run, 19cc132 |
| Line and branch coverage | 90% each | 99.5% of lines, 99.1% of branches | coverage check, 19cc132 |
| Standard cells at synthesis | 150,000 at most (about 50,000 planned) | 126,500 (flat, buffers included) | R3, d83515b |
| Placed WNS, `func` at SS | no worse than -56 ps | -838 ps | R3, d83515b |
| Placed WNS, `func_aged` at SS | no worse than -56 ps | -948 ps | R3, d83515b |
| Starting utilization | 52% | 52.0% (59% placed) | R3, d83515b |
| Core outline, 2:1, long edge south | set at RTL freeze | 353.70 x 176.85 um (die 362.34 x 181.17 um) | R3, d83515b |
| Clock skew on `clk` | at most 80 ps | 77.6 ps | T1 |
| Clock insertion delay on `clk` | at most 350 ps | 239 to 317 ps | T1 |
| Clock slew at SS | at most 60 ps | 56.3 ps | T1, `make checks` on its tree |
| Clock wire above the leaves on M6 and M7 | at least 95% | 92.9% | R1 (global route) |
| Hold after the tree repair, `func_aged` at FF | no violation | +0.6 ps | T1 (placement parasitics) |
| SLVT share of cells | at most 28% | 10.4% placed, 14.0% after the tree repair | R3, T1 |
| Setup and hold on routed parasitics, IR drop, DRC, LVS | sign-off | not run | no detailed route yet |

## What is open

- Placed timing. Run R3 misses the period by 838 ps. After the unit
  rework nearly every failing path joins two units in one cycle: the
  crossbars arbitrate one unit's request against another's and return the
  ready in the same cycle, and the banks' answers meet the engine's
  per-context logic before any register (`runs/place_boundaries.rst`).
  Commit 43cbeca registered the crossbar sources and the engine's requests
  and answers. In run R4 that brought the total negative slack from
  1,433 ns to 232 ns and the worst slack to -691 ps, with the idle latency
  at its limit of 20 cycles. It was reverted because its new RTL drew
  mutants that the benches catch only 25 of 30 and 13 of 20 times, below
  the bars. It returns once those survivors have better tests.
- Size. The block synthesizes to 126,500 cells, within the limit of
  150,000 but 2.5 times the plan's estimate. The release engine (27,883
  cells in the unit estimate) is the largest unit, because each of its 16
  contexts captures every answer on its own.
- Rate. The workload run gives 881 releases per 1,000 cycles against 1,000.
  Contexts wait on visits in the state read pipeline, and a state bank's
  in-order queue stops behind a parked commit.
- Layout. The clock tree meets skew, insertion and slew on the placement of
  run C1, but its trunk has 92.9% of its wire on M6 and M7 against 95%.
  Global routing needed the `scan_en` net split first; detailed routing,
  antenna repair, the GDS from a routed design and the full sign-off run
  have not been made. `make checks` therefore has no final database to read.
- Verification. Eight mutants survive (listed in the verification
  document, section Mutants and coverage) and have not been answered with
  new tests yet. The rule assertions of `rtl/ors_rule_checks.sv` have not
  all been seen to fire (rule 3's other checks, rule 4's and rule 5's drop
  check), and the race of rule 2 is never reached because the link banks
  take every read at once. With the crossbar buffers of 43cbeca the race
  of rule 1 was no longer reached either. The gate-level and mutant simulations run without
  the assertions.
- Weaknesses found so far: the finder can pick one port at most once in 4
  cycles, which no run measures under a one-port load; the tag status
  unit assumes that a completion's tag is among its last three lookups,
  which no assertion checks; the channels are 41 um against the plan's 20
  to 28 um; the fanout limit of 16 that repair needs is set in the
  placement stage, not in the constraints; with SS and FF loaded together,
  28 RVT arcs at FF do not match their SS cells, so hold through them may be
  timed wrongly.
- The hand-off views exist as a stage but have only been written from an
  unrouted database, and RTL freeze has not been declared.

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
| `make -f flow/flow.mk synth floorplan pdn place cts route finish` | the flow stages, into `build/flow/` |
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
