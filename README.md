# Calabar-ORS

Calabar-ORS (`calabar_ors`) is the ordered release scheduler of one router
slice. Packet engines finish packets out of order, and the block releases
their descriptors to egress in arrival order within each of 4,096 ordering
domains, serving the 32 egress ports by deficit round-robin under per-port
credits. It is one flat ASAP7 block clocked at 900 MHz, with 21 SRAM macros,
configured over APB3 on a clock of its own.

![Routed design, M2 to M7](runs/layout.png)

The block is not signed off. The RTL is complete at full size, within the
specification's cell limit, and frozen at commit 6e3c76e. Its netlist has
been routed and finished to a GDS (run D1), but the detailed route was cut
after three passes with 48,121 router markers, setup misses by 64 ps in
`func` and 136 ps in `func_aged` on routed parasitics, and the clock slew
and trunk layer targets are missed. The full sign-off run on that database
(run S1) and the project's checks list every miss in `signoff/pending`.
S1 had not ended its routing, IR, clock, constraint and goal checks when
this was written, so it has no verdict and `runs/signoff.csv` is not yet
written; routing and IR were run on their own on the same files. See
[What is open](#what-is-open).

## Targets

Figures come from the run named in the last column; runs are described in
`runs/README.rst`. Run D1 took the global route of run T2 (the R8
placement through the tree and global routing stages of commit 521dbe0)
through detailed routing and finishing at commit 878c736. Run S1 is the
full sign-off run and `make checks` on its final database.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sustained release rate (`release_permille`) | at least 1,000 | 848 | bench workload, 6e3c76e |
| Idle completion to release | at most 20 cycles | 20 cycles | bench workload, 6e3c76e |
| Bench runs passing | 12 of 12 | 12 of 12, and the 5 directed runs of `ors_case_tb`; all 12 on both netlists from 3 random starts and all ones | S1 bench and gatesim |
| Mutants caught | 26 of 30, and 14 of 20 in control | 27 of 30, and 16 of 20 in control | S1 mutants |
| Line and branch coverage | 90% each | 99.6% of lines, 99.1% of branches | S1 coverage |
| Standard cells at synthesis | 150,000 at most (about 50,000 planned) | 137,205 (flat, buffers included) | R7, 6e3c76e |
| Placed WNS, `func` at SS | no worse than -56 ps | +49.8 ps | R8, 521dbe0 |
| Placed WNS, `func_aged` at SS | no worse than -56 ps | -6.3 ps | R8, 521dbe0 |
| Routed WNS, `func` and `func_aged` at SS | 0 | -64.3 ps and -135.6 ps | S1 on D1 |
| Routed hold at FF | 0 | -5.0 ps in `func`, -11.0 ps in `func_aged` and `shift_aged` | S1 on D1 |
| Max transition on data nets at SS | 100 ps | 18,422 pins over, worst 952 ps at `apb_prdata[12]` | S1 on D1 |
| Starting utilization | 52% | 51.9% (59% placed, 61.2% final) | R7, 6e3c76e; D1 |
| Core outline, 2:1, long edge south | set at RTL freeze | 361.26 x 180.63 um (die 369.90 x 184.95 um, 68,413 um2) | R7, 6e3c76e |
| Clock skew on `clk` | at most 80 ps | 65.7 ps, `func` at SS | D1, `make checks` |
| Clock insertion delay on `clk` | at most 350 ps | 239.0 to 304.7 ps | D1, `make checks` |
| Clock slew, every corner and mode | at most 60 ps | 76.7 ps at one macro's clock pin at SS, 9 pins over | D1, `make checks` |
| Clock wire above the leaves on M6 and M7 | at least 95% | 88.7% | D1, `make checks` |
| SLVT share of cells | at most 28% | 13.1% | D1, `make checks` |
| Scan chains and shift | 8 chains, every one shifts | 7 of 3,151 flops and 1 of 943, all shift | D1, `make checks` |
| Control outputs after reset, four-state | none unknown | none unknown | D1, `make checks` |
| Router markers after detailed routing | 0 | 48,121 after three passes | D1 |
| LVS (metal traced to cell pins) | clean | 964 shorts | S1 |
| DRC, kit deck | clean beyond a stock block's classes | 19 of 22 items fail | S1 |
| Static IR drop per rail | at most 3% | VDD 49.7%, VSS 9.6%, at register-file macros' supply nodes; cells at most 1.8% | S1, `ir` run on its own |

## What is open

- Layout. Run D1 routed the frozen netlist in three passes of the
  detailed router, about 50 minutes each on 12 threads, and stopped with
  48,121 markers (`runs/full_pass.rst`). Most of them (30,460) break the
  rectangle rule on M4 and M5, on 212 clock nets that the tree stage gives
  the trunk's double-width rule although the router puts them on the lower
  layers. The rest lie where cells are densest, south of the middle. The
  sign-off LVS traces 964 shorts in the GDS, one of them between VDD and
  VSS at a V8 via that the database does not have.
- DRC and IR drop. The sign-off DRC finds the trunk rule's double-width
  wires on M4 and M5, which the kit's even-width and bend rules forbid,
  and spacing faults where the route stopped. With the specification's
  macro power, the static drop is 49.7% at the supply node of the ready
  finder's leaf macro, with the grid fed at its M9 pins rather than at
  bump points, while no standard cell drops more than 1.8%.
- Timing. On routed parasitics `func` misses setup by 64.3 ps and
  `func_aged` by 135.6 ps at SS, and hold misses by up to 11.0 ps at FF. The tree
  stage still repairs setup in `func` only, and no repair runs after the
  global route's hold repair. 18,422 pins exceed the 100 ps transition
  limit at SS, the worst at the APB read data ports. An ECO stage on the routed database is not
  written yet.
- Clock tree. Skew (65.7 ps) and insertion (304.7 ps) meet their limits in `func` at SS, but
  the clock slew reaches 76.7 ps at state bank 1's macro clock pin at SS
  (9 pins over 60 ps), and the trunk has 88.7% of its routed wire on M6 and
  M7 against 95%.
- Logic. The sign-off `rtl` check fails: 649 registers of the RTL have no
  partner among the netlist's flip-flops, 302 of which carry names that
  synthesis made up, so the next states of 6,396 registers are not
  matched. The final netlist is proved equal to the synthesized one, and
  the bench passes on both netlists from three random starts and from all
  ones. Synthesis must keep the register names for the proof to close.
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

`build/` holds every result and is rebuilt from the committed files; a
stage is redone when the content of its inputs changes. The detailed route
stage peaks at about 48 GB on its 12 threads, so give a machine of 48 GB a
swap file, and each of its passes takes about 50 minutes.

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
