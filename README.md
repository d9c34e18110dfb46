# Calabar-ORS

Calabar-ORS (`calabar_ors`) is the ordered release scheduler of one router
slice. Packet engines finish packets out of order, and the block releases
their descriptors to egress in arrival order within each of 4,096 ordering
domains, serving the 32 egress ports by deficit round-robin under per-port
credits. It is one flat ASAP7 block clocked at 900 MHz, with 21 SRAM macros,
configured over APB3 on a clock of its own.

![Routed design of run M8, M2 to M7](runs/layout.png)

The block is not signed off. Release 1.1 is the routed database of run M8
(the record *Closing run M8*), which `make signoff` rebuilds from a clean
clone of the commit tagged `release-1.1`. Its sign-off run ended with
SIGNOFF OPEN: 27 checks passed and none failed, and `rtl` and `goals`
(the release rate) are open on their pending rows. Setup holds by 0.8 ps
in `func_aged` and by 62.0 ps in `func` at SS, hold by 2.5 ps at FF, no
pin is over the transition limit, and LVS, DRC, routing, IR and the
sign-off `clocks` check pass. Of the project's own checks, only the clock
wire's share on M6 and M7 misses its target (section What is open).
`views/` holds release 1.1's abstract and timing models.

## Targets

Every figure is of release 1.1 unless the cell names another run. "Sign-off"
marks run M8's sign-off run (`make signoff` at commit a68e991, signoff 1.6d,
`runs/signoff.csv`), "checks" the project's checks (`make checks`) beside
it, and "flow" the flow's own reports of run M8, all on the final database
but for the placement rows. The rate sweep is run Q5 on the same RTL. Run
M7's figures, of the RTL of commit 1b8bfdf, follow where they help.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sustained release rate (`release_permille`) | at least 1,000 | 849 (955 in run Q3, not in the design) | sign-off goals, bench workload |
| Sustained release rate over other traffic of 64 or more domains (`rate_permille`, a project goal) | at least 1,000 | 439 at worst in the workload run's six rate windows (1,024 domains in turn); 473 at worst over the 57 spreads of run Q5 (1,024 domains in turn after an egress pause), 498 to 528 over all 4,096 domains at random | sign-off goals; run Q5 |
| Idle completion to release | at most 20 cycles | 20 cycles, with or without incomplete tags behind the head | sign-off goals, bench workload |
| Bench runs passing | 12 of 12 | 16 of 16 items; gatesim 24 of 24 | sign-off bench and gatesim |
| Mutants caught | 26 of 30, and 14 of 20 in control | 27 of 30, and 17 of 20 in control | sign-off mutants |
| Line and branch coverage | 90% each | 99.6% of lines, 99.3% of branches by the design's own bench | sign-off coverage |
| Standard cells at synthesis | 150,000 at most (about 50,000 planned) | 137,512 as the sign-off command counts them (121,346 without buffers and ties) | sign-off size |
| Placed WNS, `func` at SS | no worse than -56 ps | +35.3 ps | flow |
| Placed WNS, `func_aged` at SS | no worse than -56 ps | -6.6 ps | flow |
| Routed WNS, `func` and `func_aged` at SS | 0 | +62.0 ps and +0.8 ps (run M7: +67.5 ps and +6.0 ps) | sign-off slack |
| Routed hold at FF | 0 | +6.2 ps in `func` and `shift`, +2.5 ps in `func_aged` and `shift_aged` (run M7: +5.5 and +3.1 ps) | sign-off slack |
| Max transition on data nets | 100 ps | no pin over at SS, TT or FF, worst 94.9 ps at SS, 84.1 ps at TT and FF | sign-off electrical |
| Starting and final utilization | 52% to start | 51.9% to start, 62.1% final | flow; checks |
| Core outline, 2:1, long edge south | set at RTL freeze | 361.26 x 180.63 um (die 369.90 x 184.95 um, 68,413 um2) | sign-off goals |
| Clock skew on `clk` | at most 80 ps | 53.3 ps (run M7: 66.8 ps) | checks |
| Clock insertion delay on `clk` | at most 350 ps | 290.5 ps | checks |
| Clock slew, every corner and mode | at most 60 ps | 12 of 12 runs pass: 55.3 ps at SS, 48.7 ps at TT, 49.2 ps at FF | checks |
| Clock slew at the registers, sign-off `clocks` | at most 60 ps | 34.4 ps at TT, and every clock item passes (32 of 32); port registers of `clk` within 12.0 ps of their mean arrival at SS, against 55.6 ps | sign-off clocks |
| Clock wire above the leaves on M6 and M7 | at least 95% | 88.8% of 19,555 um (run M7: 88.0%) | checks |
| SLVT share of cells | at most 28% | 12.8% of 181,103 cells | checks |
| Scan chains and shift | 8 chains, every one shifts | 7 of 3,150 or 3,151 flops and 1 of 943, all shift | checks |
| Control outputs after reset, four-state | none unknown | none unknown | checks |
| Router markers | 0 | none after the detailed route's 13 passes and none after the ECO's 13 (run M7: one M6 spacing marker after the ECO); sign-off routing: no rule violation, open or short | flow; sign-off routing |
| LVS (metal traced to cell pins) | clean | clean, 7 of 7 items | sign-off lvs |
| DRC, kit deck | clean beyond a stock block's classes | 3 of 3 items pass on the 141 of 703 windows that the deck drew; its 78,731 markers lie in the 16 rules that stock blocks break too | sign-off drc |
| Static IR drop per rail | at most 3% | VDD 2.08%, VSS 2.47% (17.3 mV), at the ready finder's macro, fed at the M9 pins | sign-off ir |
| Power at TT on the workload | recorded | 184.5 mW | sign-off power |

## Release 1.1

Release 1.1 delivers run M8's block to chip integration. It contains:

- the RTL, the testbench and the reference model, the constraints of the
  four modes and the flow that built the database;
- the abstract and the four timing models of the unaged and the aged
  view, in `views/`, which the sign-off `rebuilt` check proves equal to the
  ones that the flow builds (5 of 5 items);
- the integration notes, the plan and the records of the runs.

`make handoff` writes the rest of the hand-off into `build/handoff/` from
the final database and the sign-off run's parasitics: the GDS with every
row filled, the netlist, SPEF at SS, TT and FF, an SDC for each mode, and
setup and hold reports of every mode with the clock wire length by layer.
GDS, netlists and SPEF are not committed.

To rebuild it, run `make signoff` in a clean clone of the commit tagged
`release-1.1`. Its RTL is that of commit 11c5b86 and its flow that of
commit 8d3970b, which later commits up to the tag leave unchanged. On this
machine (15 cores, 47 GB), run M8 took:

| Step | Time |
|---|---|
| Synthesis to GDS (`make -f flow/flow.mk finish`) | 5 h 18 min summed over its stages, of which detailed route 1 h 55 min and the ECO 1 h 48 min |
| Abstract and timing models (`make handoff_views`, 5 jobs) | 42 s, and 7 to 8 min for each model, one corner a session, the four side by side |
| Sign-off run (`signoff run ... --record`, 12 jobs) | 2 h 36 min, with `make checks` and eight hand-off timing sessions beside it |
| Project checks (`make checks`, beside it) | about 65 min |
| Timing reports and hand-off (`make handoff`) | 27 min, eight timing sessions of 3.0 to 3.8 min each, one after another |

Release 1.0, run M4's database of the RTL of commit 1b8bfdf, is rebuilt by
`make signoff` in a clean clone of commit 78ce5ce, with its views
committed there. Its RTL has the four faults that commits fc69e28,
11c5b86, b6c8c13 and 9231dea mend, so it is superseded. The flow's
marker-clearing step for the ECO route, which run M7 tried and the flow
no longer runs, is at commit 35259c3.

## What is open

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
- Timing margins. In run M8's sign-off run setup in `func_aged` at SS
  holds by 0.8 ps (inside the tag status) and hold in the aged modes at FF
  by 2.5 ps (at a descriptor bank's write data pin, an estimate since the
  SRAMs have only a typical view), so any change to the layout must be
  timed again. The paths from the core reset synchronizer, which fans out
  to about 22,000 flops, through the gates of `enq_ready` and `crd_ready`
  have +63.9 and +64.7 ps in `func_aged` at SS on the flow's extraction.
- `rtl` check. 12 outputs and 722 of 23,541 next states are not matched
  in run M8's sign-off run,
  behind registers that synthesis merged with equal ones (such as
  `rel_port` with bits of `rel_domain`), which small cases of the same
  merges pass. Keeping every register through synthesis made ABC run for
  hours without ending (the record *Register names and the RTL check*). In the same sign-off run
  the final netlist is proved equal to the synthesized one, and the bench
  passes on both netlists.
- Clock wires. 88.8% of the trunk is on M6 and M7 against 95% in run M8
  (`make checks`; run M7: 88.0%). The wire
  below M6 is the access at about 3,300 trunk sink pins, not detours, and
  larger leaf clusters were estimated at 91.7% at best
  (the record *Clock tree stage*).
- Release run. `signoff run signoff/calabar_ors.toml --release` has not
  been run on run M8's database.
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
  (the record *Hold and exception questions on run M2*); run M8's hold is read by the sign-off
  command with FF alone. The SRAMs have only a typical view, so every path
  at an SRAM and the macros' power are estimates. The DRC deck ran on 141
  of the die's 703 windows.
- Placed timing swings by up to 300 ps between near-identical netlists in
  the paths that cross units. Reset fans out from one synchronizer to the
  whole block, and in some trial placements paths from it failed by up to
  145 ps. In run M8 the worst `func_aged` paths of the sign-off report lie inside the tag status and the release engine, and none starts at the synchronizer.
- Duplication. The descriptor and link read lanes of the release engine
  repeat one shape, as do its early head release and its tail watch, the
  three phases of the case bench's latency run and the session openings of
  the routing and ECO scripts, and `duplicates` lists them. They are not
  folded, and the RTL's would change the netlist of release 1.1.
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
so give a machine of 48 GB a swap file. The ECO's incremental route took 1 h
5 min in run M8, because its first pass reroutes the whole design. The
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
| `views/` | the abstract and the four timing models of release 1.1, generated by `make views` |
| `tests/cases/` | bad inputs written for the project's own checks |
| `tests/protocol_cases/` | scripts that count the protocol-model races in the directed runs and break the RTL on purpose to see each rule assertion fire |
