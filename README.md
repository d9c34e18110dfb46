# Calabar-ORS

Calabar-ORS (`calabar_ors`) is the ordered release scheduler of one router
slice. Packet engines finish packets out of order, and the block releases
their descriptors to egress in arrival order within each of 4,096 ordering
domains, serving the 32 egress ports by deficit round-robin under per-port
credits. It is one flat ASAP7 block clocked at 900 MHz, with 21 SRAM macros,
configured over APB3 on a clock of its own.

![Placed design](runs/placement.png)

The block is not signed off. The RTL is complete at full size and the flow
runs through placement and a trial clock tree, but placed timing misses the
period by far and the design is three to four times the planned cell count.
See [What is open](#what-is-open).

## Targets

Figures come from the run named in the last column; runs are described in
`runs/README.rst`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sustained release rate (`release_permille`) | at least 1,000 | 928 | bench workload, 66d2c53 |
| Idle completion to release | at most 20 cycles | 18 cycles | bench workload, 66d2c53 |
| Bench runs passing | 12 of 12 | 11 of 12 (`drr` fails) | sign-off bench, 66d2c53 |
| Standard cells at synthesis | about 50,000 planned; 150,000 at most | 176,674 (flat, buffers included) | flow synth, 66d2c53 |
| Placed WNS, `func` at SS | no worse than -56 ps | -793 ps | flow place, 66d2c53 |
| Placed WNS, `func_aged` at SS | no worse than -56 ps | -899 ps | flow place, 66d2c53 |
| Starting utilization | 52% | 51.9% | flow floorplan, 66d2c53 |
| Core outline, 2:1, long edge south | set at RTL freeze | 382.86 x 191.43 um (die 391.50 x 195.75 um) | flow floorplan, 66d2c53 |
| Trial tree skew on `clk` | at most 80 ps | 85.0 ps | flow cts_trial, 66d2c53 |
| Trial tree insertion delay on `clk` | at most 350 ps | 335.2 ps (latest sink) | flow cts_trial, 66d2c53 |
| Clock slew at SS | at most 60 ps | 66.2 ps | flow cts_trial, 66d2c53 |
| Clock wire above the leaves on M6 and M7 | at least 95% | 100% of 13,914 um | flow cts_trial (global route estimate), 66d2c53 |
| SLVT share of cells | at most 28% | 11.6% | flow place, 66d2c53 |
| Setup and hold in every mode, IR drop, DRC, LVS | sign-off | not run | routing and GDS are not built yet |

## What is open

- Placed timing: the worst endpoints lie in the tag status unit (the
  head-change lanes into the 2,048-entry arrays), the release engine and the
  state banks' queue and park logic (`runs/place_trial_tree.rst`). They are
  to be fixed in the RTL, not in the flow.
- Size: the first synthesis gave far more cells than the plan's estimate,
  mostly pipeline registers of the state banks, the finder's pending slots
  and the tag status read ports. `BANK_QUEUE_DEPTH` stays at 4 until the
  count is brought down, because at 2 the release rate drops further.
- Function: the `drr` run fails on the visit order inside a port, and the
  workload run measures a release rate below one per cycle. Both stand in
  `signoff/pending` with their causes.
- The protocol models found five cases that the first contract left open
  (the protocol models document, section Counterexamples). Their rules are
  now in the microarchitecture, but the RTL has not been checked against
  them and the directed tests that they call for are not written yet.
- Weaknesses found so far: a scan chain may pass through a synchronizer's
  first stage in mid-chain (only chain ends avoid it), and no shift
  simulation has run; the outline grew with the cell count, so the channels
  are 46 um against the plan's 20 to 28 um; the fanout limit of 16 that
  repair needs is set in the placement stage, not in the constraints; hold,
  IR drop and congestion with the signal nets are not measured.
- Not built yet: the final clock tree, routing, GDS, the
  hand-off views, the full sign-off run, coverage and mutants in CI.

## Running

The test command, which CI runs through `.ci/run`:

    make ci

It lints the RTL, runs `signoff run signoff/calabar_ors.toml --only
lock,design,bench`, then builds the flow through placement and checks the
constraints of every mode, the floorplan and scan targets and the early
sign-off. Other targets:

| Target | What it does |
|---|---|
| `make lint` | Verilator lint of the RTL |
| `make bench` | lock, design and bench by the sign-off command |
| `make model` | the two Murphi models of the ordering protocol (outside CI) |
| `make -f flow/flow.mk synth floorplan pdn place cts_trial` | the flow stages, into `build/flow/` |

`build/` holds every result and is rebuilt from the committed files; a
stage is redone when the content of its inputs changes.

## Tools

The project needs these tools as installed on the build machine: the
`signoff` command (the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`),
Yosys with `read_slang`, Verilator 5, and, for `make model`, rumur (Debian
package `rumur`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, and the macros' behavioural models in `rtl/models/` |
| `tb/` | the testbench and its transaction-level reference model |
| `model/` | Murphi models of the ordering protocol |
| `flow/` | synthesis settings, constraints by mode, and the Tcl stages |
| `scripts/` | the project's own checks of the placed design and the CI flow |
| `signoff/` | the sign-off configuration, the specification's limits and the pending list |
| `doc/` | the plan, the microarchitecture, the interface, verification, the design review and the integration notes |
| `runs/` | the run table and the records of runs that decided something |
| `tests/cases/` | inputs written for the project's own checks |
