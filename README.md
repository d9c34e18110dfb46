# Calabar-ORS

Calabar-ORS (`calabar_ors`) is the ordered release scheduler of one router
slice. Packet engines finish packets out of order, and the block releases
their descriptors to egress in arrival order within each of 4,096 ordering
domains, serving the 32 egress ports by deficit round-robin under per-port
credits. It is one flat ASAP7 block clocked at 900 MHz, with 21 SRAM macros,
configured over APB3 on a clock of its own.

![Routed design of run M7, M2 to M7](runs/layout.png)

The block is not signed off, and its RTL as it stands has not been laid
out. The RTL mends four faults of the RTL of commit 1b8bfdf, from which
every layout so far was built:

- a port started a new DRR round after a pick of its domain 127 while
  visits of the last round were still running, so that domain released up
  to 19% more bytes than others of its port;
- a head with incomplete tags behind it reached `rel_valid` 22 cycles after
  the completion that readied it, against 20;
- at reset entry each ready output and `apb_pready` was still 1 at the edge
  at which the logic behind it entered reset;
- the rule 4 fix-up assertion fired on legal traffic.

Each has a check in the testbench that fails on the RTL of 1b8bfdf and
passes now (the verification document, sections Test plan and Protocol case
runs). Run M8, the flow from synthesis on the mended RTL, had reached the
ECO's repair when this was written: no overflow at global route, no router
marker after the detailed route's 13 passes, and `func_aged` +8.1 ps and
hold +5.0 ps on the repair's own figures. Its ECO route, finishing,
sign-off run and views are still to come (the record *Closing run M8*).

Release 1.0 is the routed database of run M4, one `make signoff` from a
fresh clone with an empty build folder (flow of commit f7e19e6, sign-off at
commit 78ce5ce, the record *Closing run M4*), with the views committed at
78ce5ce. Its sign-off run ended with SIGNOFF FAIL: 23 checks passed, and
`routing`, `drc` and `slack` failed only on pending rows that had gone
stale and have since been removed. The release rate, 73 data pins over the
100 ps transition limit at SS and the `rtl` check stayed open.

Run M7 (the record *Closing run M7*) is the latest layout, and `views/`
holds its abstract and timing models (commit 57b74bf). It is the flow of
commit 2a0801b in a fresh clone whose build folder took every stage up to
the detailed route from run M6 by its key, and its ECO starts the
incremental global route without capacities. Its sign-off run, `make
signoff` in a fresh clone at commit 57b74bf (signoff 1.6d on 12 jobs, 1 h
51 min), ended with SIGNOFF OPEN: 26 checks passed and none failed, and
`rtl`, `routing` and `goals` are open on their pending rows. Setup holds
by 6.0 ps in `func_aged` at SS, hold by 3.1 ps at FF, and no pin is over
the transition limit at SS, TT or FF (worst 93.8 ps at SS). The ECO route
ends with one router marker, an M6 spacing of 0.069 um where the
technology LEF asks 0.072 um, between a signal wire and the pad of a VDD
via stack, which three routes of the net again left in place.

## Targets

The rows of the rate, the latency, the bench, the mutants and the coverage
are of the mended RTL, from `signoff run signoff/calabar_ors.toml --only
lock,design,bench,mutants,coverage` on the sources of commit ab0ef17 ("sources")
and from the rate sweep of run Q5. The other rows describe layouts of the
RTL of commit 1b8bfdf. Their figures are from run M7 unless the cell names another run; run M4's,
release 1.0's, and run M6's follow where they differ. "Flow" marks the
flow's own reports, "sign-off" the sign-off run of run M7 (signoff 1.6d,
`runs/signoff.csv`; run M6's record is at commit 2a0801b and run M4's at
commit 78ce5ce), and "checks" the project's checks (`make checks`) beside
it, all on the final database. Synthesis, placement and the tree are run
M4's and run M5's by key, and the detailed route run M5's, so their rows
hold for run M7.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sustained release rate (`release_permille`) | at least 1,000 | 849 (run M7's sign-off: 848; 955 in run Q3, not in the design) | sources, bench workload |
| Sustained release rate over other traffic of 64 or more domains (`rate_permille`, a project goal) | at least 1,000 | 439 at worst in the workload run's six rate windows (1,024 domains in turn); 473 at worst over the 57 spreads of run Q5 (1,024 domains in turn after an egress pause), 498 to 528 over all 4,096 domains at random | sources, bench workload; run Q5 |
| Idle completion to release | at most 20 cycles | 20 cycles, with or without incomplete tags behind the head (22 with tags behind on the RTL of 1b8bfdf) | sources, bench workload |
| Bench runs passing | 12 of 12 | 16 of 16 items; run M7's gatesim 24 of 24 on the RTL and bench of 1b8bfdf | sources; sign-off gatesim |
| Mutants caught | 26 of 30, and 14 of 20 in control | 27 of 30, and 17 of 20 in control | sources, mutants |
| Line and branch coverage | 90% each | 99.6% of lines, 99.3% of branches by the design's own bench | sources, coverage |
| Standard cells at synthesis | 150,000 at most (about 50,000 planned) | 136,404 as the sign-off command counts them (run M4: 136,425 flat with buffers, 120,320 without buffers and ties) | sign-off size; run M4: flow |
| Placed WNS, `func` at SS | no worse than -56 ps | +34.7 ps (run M4) | flow |
| Placed WNS, `func_aged` at SS | no worse than -56 ps | -5.2 ps (run M4) | flow |
| Routed WNS, `func` and `func_aged` at SS | 0 | +67.5 ps and +6.0 ps (run M6: +53.4 ps and -11.7 ps; run M4: +64.2 ps and +0.2 ps) | sign-off slack |
| Routed hold at FF | 0 | +5.5 ps in `func`, +3.1 ps in `func_aged` (run M6: +5.5 and +2.6 ps; run M4: +5.9 and +0.3 ps) | sign-off slack |
| Max transition on data nets | 100 ps | no pin over at SS, TT or FF, worst 93.8 ps at SS (run M6: 28 pins over at SS, worst 155.4 ps; run M4: 73, worst 241.2 ps) | sign-off electrical |
| Starting and final utilization | 52% to start | 51.9% to start, 61.8% final | flow; checks |
| Core outline, 2:1, long edge south | set at RTL freeze | 361.26 x 180.63 um (die 369.90 x 184.95 um, 68,413 um2) | sign-off goals |
| Clock skew on `clk` | at most 80 ps | 66.8 ps (run M4: 67.2 ps) | checks |
| Clock insertion delay on `clk` | at most 350 ps | 302.4 ps | checks |
| Clock slew, every corner and mode | at most 60 ps | 12 of 12 runs pass: 55.1 ps at SS, 47.1 ps at TT, 48.0 ps at FF; run M4: 8 of 12 fail, 61.1 ps at SS | checks |
| Clock slew at the registers, sign-off `clocks` | at most 60 ps | 35.8 ps at TT, and every clock item passes | sign-off clocks |
| Clock wire above the leaves on M6 and M7 | at least 95% | 88.0% of 18,694 um (run M4: 88.5%) | checks |
| SLVT share of cells | at most 28% | 13.8% of 178,931 cells | checks |
| Scan chains and shift | 8 chains, every one shifts | 7 of 3,145 or 3,146 flops and 1 of 943, all shift | checks |
| Control outputs after reset, four-state | none unknown | none unknown | checks |
| Router markers | 0 | none after 15 passes; one after the ECO's 15, an M6 spacing to a VDD via stack's pad, which sign-off `routing` reports (run M6: none after the ECO's 7) | flow; sign-off routing |
| LVS (metal traced to cell pins) | clean | clean, 7 of 7 items (run M4: no short, none of 178,857 nets open) | sign-off lvs |
| DRC, kit deck | clean beyond a stock block's classes | clean on the 141 of 703 windows that the deck drew | sign-off drc |
| Static IR drop per rail | at most 3% | VDD 2.08%, VSS 2.47% (17.3 mV), at the ready finder's macro, fed at the M9 pins | sign-off ir |
| Power at TT on the workload | recorded | 180.9 mW | sign-off power |

## Release 1.0

Release 1.0 delivers run M4's block to chip integration. It contains:

- the RTL, the testbench and the reference model, the constraints of the
  four modes and the flow that built the database;
- the abstract and the four timing models of the unaged and the aged
  view, in `views/` at commit 78ce5ce, which the sign-off `rebuilt` check
  proves equal to the ones that the flow builds;
- the integration notes, the plan as built and the records of the runs.

`make handoff` writes the rest of the hand-off into `build/handoff/` from
the final database and the sign-off run's parasitics: the GDS with every
row filled, the netlist, SPEF at SS, TT and FF, an SDC for each mode, and
setup and hold reports of every mode with the clock wire length by layer.
GDS, netlists and SPEF are not committed.

To rebuild it, run `make signoff` in a clean clone checked out at commit
78ce5ce. Later commits change the flow and the RTL, and `make signoff` at
the head of the tree builds the mended RTL instead. On this machine (15
cores, 47 GB), run M4 took:

| Step | Time |
|---|---|
| Synthesis to GDS (`make -f flow/flow.mk finish`) | 4 h 35 min, of which detailed route 1 h 46 min and the ECO 1 h 16 min |
| Abstract and timing models (`make handoff_views`) | 65 s and 13 to 14 min each, one corner a session |
| Sign-off run (`signoff run ... --record`, 7 jobs) | 2 h 59 min |
| Project checks (`make checks`, beside it) | 61 min |
| Timing reports and hand-off (`make handoff`) | 30 min, eight timing sessions of 3 to 4.5 min each |

`signoff run signoff/calabar_ors.toml --release` on the same database
took 2 h 56 min and ended in SIGNOFF FAIL. It leaves open the release rate,
the `rtl` check and the transitions, fails the three stale rows as above,
and fails six items of the `record` check, because it ran beside the run
that recorded run M4's figures and compared itself with run M1's record.
Each of those six figures equals run M4's recorded one
(the record *Closing run M4*, section Release run).

## What is open

- Layout of the mended RTL. No layout, sign-off run or project check has
  run on it yet, so every layout figure above is of the RTL of 1b8bfdf, and
  `views/` does not describe the mended RTL. The new paths from the core
  reset to `enq_ready`, `cpl_ready` and `crd_ready` run from a net that
  fans out to about 22,000 flops, and have not been timed after the tree.
- Release rate. The workload run gives 849 releases per 1,000 cycles
  against 1,000. Other traffic that the target covers gives far less: 439
  at worst in the workload run's rate windows and 473 at worst over the 57
  spreads of run Q5, both with 1,024 domains enqueued in turn, and 498 to
  528 over all 4,096 domains at random. Both rate figures are open goals of
  the sign-off run. Under load a visit holds its engine context 34 cycles,
  so the 16 contexts start 0.47 visits a cycle, and where most visits
  release one head the rate follows them. Every context of the release
  engine is busy nearly every cycle, mostly waiting for descriptor reads.
  Two peek ports gave 858 on the workload (run Q1), enqueue-first state
  banks with twenty contexts 952 (run Q2), and reads ahead with nineteen
  contexts 955 at 147,475 cells (run Q3); twenty contexts gave 966 at
  151,901 cells, over the cell limit. The three are kept on side branches
  (the record *Release rate attempts*). Reaching 1,000 over many domains
  needs about one visit a cycle, so cheaper contexts in larger numbers or a
  much shorter hold.
- Router marker. Run M7's ECO route leaves one M6 spacing marker: the
  wire of `net52406` passes 0.069 um from the 0.054 um high M6 pad of a
  VDD via stack under an M9 strap, where the technology LEF's spacing
  table asks 0.072 um; the kit's deck asks 0.032 um and does not see it.
  Routed again from the same guides, from guides one cell wider, and with
  three times the M6 spacing as a non-default rule, the net came back to
  the same pad each time. With the spot blocked for it, the router put two
  other nets as close to the neighbouring pads of the same stack column,
  so it does not keep the wide-metal spacing to those pads. Keep-outs over
  all 24,132 such pads crowded the layer (22,699 markers after two
  passes), so the next attempt needs fewer (the record *Closing run M7*).
- Transitions and setup are met in run M7's sign-off run, which run M6
  missed (28 pins over the transition limit at SS, `func_aged` -11.7 ps),
  now that the ECO's global route starts without capacities. Setup in
  `func_aged` holds by 6.0 ps, and hold in `func_aged` at FF by 3.1 ps.
- `rtl` check. 12 outputs and 727 of 23,493 next states are not matched,
  behind registers that synthesis merged with equal ones (such as
  `rel_port` with bits of `rel_domain`), which small cases of the same
  merges pass. Keeping every register through synthesis made ABC run for
  hours without ending (the record *Register names and the RTL check*). In the same sign-off run
  the final netlist is proved equal to the synthesized one, and the bench
  passes on both netlists.
- Clock slew in release 1.0. The project's check, which reads every clock
  pin at every corner, finds 61.1 ps at SS and 60.3 ps at FF in run M4 at
  the inputs of leaf buffers on one trunk net, whose driver stands 45 um
  from its 18 loads. The tree stage now pulls such drivers towards their
  loads (run K1), and runs M5 and M6 pass the check in all 12 runs, at
  55.1 ps at SS, 47.1 ps at TT and 48.0 ps at FF.
- Clock wires. 88.0% of the trunk is on M6 and M7 against 95% in run M7
  (run M4: 88.5%). The wire
  below M6 is the access at about 3,300 trunk sink pins, not detours, and
  larger leaf clusters were estimated at 91.7% at best
  (the record *Clock tree stage*).
- Release run. It ran beside the recorded run, so it compared its figures
  with run M1's record, and it failed three pending rows that the recorded
  run showed to be stale. It has not been run again with the present
  record and pending list.
- Verification. Six mutants survive, each listed with its reason in the
  verification document, section Mutants and coverage. Every rule
  assertion of `rtl/ors_rule_checks.sv` fires first on a broken copy of its
  own, but for rule 2, whose fault the reference model catches first. A
  check asserts that a completion's tag is among the tag status's last
  three lookups, and it has not fired in any run. Under a one-port load
  the block releases 815 per 1,000 cycles over 64 domains and 254 over 4
  (case bench, commit ab0ef17). The gate-level and mutant simulations run
  without the assertions. The case run of fix-ups on full state banks
  fires the old rule 4 check at each of seeds 1 to 12, at seed 4 only
  after 5,629 cycles, so a change of the RTL's timing could hide it at
  some seeds. A head that is not the first of its
  visit still leaves through the release choice, 22 cycles after its
  completion, which the interface allows outside the idle conditions.
- Weaknesses found so far: the channels are 42 um against the plan's 20 to
  28 um; the fanout limit of 16 that repair needs is set in the placement
  stage, not in the constraints; the release engine leaves reset one edge
  after the other units (only `rel_valid` keeps the direct reset), which
  relies on nothing arriving in the first cycle after reset. With SS and
  FF loaded together, the 14 arcs of the XOR2, XNOR2 and HAxp5 RVT cells
  that the FF library adds read up to 5.8 ps more hold slack than with FF
  alone, so the flow's hold repair is that much optimistic through them
  (the record *Hold and exception questions on run M2*); run M4's hold is read by the sign-off
  command with FF alone. The SRAMs have only a typical view, so every path
  at an SRAM and the macros' power are estimates. The DRC deck ran on 141
  of the die's 703 windows.
- Placed timing swings by up to 300 ps between near-identical netlists in
  the paths that cross units. Reset fans out from one synchronizer to the
  whole block, and in some trial placements paths from it failed by up to
  145 ps. In run M4 the five worst `func_aged` paths of the sign-off report lie inside the tag status, and none starts at the synchronizer.
- Duplication. The descriptor and link read lanes of the release engine
  repeat one shape, as do its early head release and its tail watch, the
  three phases of the case bench's latency run and the session openings of
  the routing and ECO scripts, and `duplicates` lists them. They are not
  folded, and the RTL's would change the netlist that run M8 lays out.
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
| `tests/rate_sweep.sh` | the release rate over 57 spreads of 64 to 4,096 domains, by hand, with the worst row (about 5 minutes on 2 threads) |

`build/` holds every result and is rebuilt from the committed files. A
stage is redone when the content of its inputs changes. The detailed route
stage peaked at 24.6 GB on its 12 threads in run M4 and at 46 GB in run D1,
so give a machine of 48 GB a swap file. The ECO's incremental route took 45
minutes in run M4, because its first pass reroutes the whole design. The
times of a full run are in the release section above.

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
| `views/` | the abstract and the four timing models of release 1.0, generated by `make views` |
| `tests/cases/` | bad inputs written for the project's own checks |
| `tests/protocol_cases/` | scripts that count the protocol-model races in the directed runs and break the RTL on purpose to see each rule assertion fire |
