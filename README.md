# lookup_engine

`lookup_engine` is the remote key lookup engine of a client RDMA NIC. The host posts a 256-bit key, and the engine
hashes it with CRC-64, reads the bucket of a hash table in remote memory with an RDMA READ, follows the fingerprint
match or the overflow chain, reads the item, checks its CRC-32C, version and key, and returns the item on a 512-bit
completion link. Up to 512 lookups are in flight at once, one in each context. The block is flat, in ASAP7 at
1.0625 GHz (941 ps), with about 56,500 standard cells as placed (62,091 instances as routed in release 1.1, with the clock tree,
hold buffers and 676 spare cells) and 24 SRAM macros, built with OpenROAD-flow-scripts and our own Tcl hooks.

![Routed layout](doc/layout.png)

The picture shows the floorplan of the routed block of release 1.1 (runs/055). The macros are filled by type
(fakeram_256x64 yellow, fakeregfile_128x64 blue, fakeram7_64x256 green), the standard-cell rows are beige, and the
signal wires of every layer are pale grey. The clock nets are drawn over them in the colour of their layer (M2 orange,
M3 purple, M4 brown, M5 red, M6 blue, M7 green) and widened to 0.4 um, so that they show at this scale. The legend gives
the clock wire length on each layer: the trunk is on M5 and M6, and the short leaf nets from the clock gates and
cluster drivers to their registers are on M2 and M3, because the global router keeps the clock layer range only for
clock nets that drive no register. The supply mesh on
M8 and M9 is left out. `make pictures` draws it from `6_final.odb` with
`scripts/layout_shapes.tcl` and `scripts/layout_image.py`, together with the clock tree picture of doc/plan.rst. The
placed design of the CI run on commit 60e5f37 is in `doc/placement.png` (`scripts/placement_boxes.tcl`,
`scripts/placement_image.py`).

## Status

Release 1.1 is commit 19af202 (tag `v1.1`), the design and flow of runs/055. The design is not signed off: the
sign-off run passes with the release bars, but one of our own targets, the correlation of estimate and extraction, is
missed (below). Release 1.0 (commit 44cd05b, tag `v1.0`, runs/051) stays buildable from its tag. The figures in this
README come from runs/055 unless a row names another run.

- runs/055 ran `make signoff SIGNOFF_FLAGS=--record` from a clean clone of 19af202, `build/` on an empty folder, at 12
  threads, in 3 h 8 min. It repeated the stage databases of runs/054's run B (commit 96e80b1, the same flow) bit for
  bit through the detailed route. The sign-off run ended
  `SIGNOFF PASS lookup_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`, and
  `signoff run signoff/lookup_engine.toml --release` on the same database and clone ended
  `SIGNOFF PASS lookup_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`.
- Our own checks of that run: the clock tree passes on `4_cts.odb` (294.6 ps, 51.8 ps at SS) and on `6_final.odb`
  (283.2 ps, 56.9 ps at SS; 190.5 ps, 44.8 ps at FF), SLVT is 3.86% of 62,091 instances, the floorplan, pin sides and
  chains pass, and all 16 chains shift on the final netlist; the correlation check fails (15 of the 200 worst setup
  paths over 5%), so `make signoff` ended with `signoff: failed: check_correlation.tcl`.
- `make views` on its final database built every view and read each back: no port of any corner's late or early model
  reads better than flat timing by more than 2 ps (worst 0.0 ps at the constraints' load, +0.2 ps at 1 fF and 20 fF).
  `doc/pins.csv` is the pin table of its abstract LEF, and the pictures are drawn from it.
- Since release 1.0 the flow places the link pins in the order of their logic with each port buffer beside its pin,
  carries 52 groups of spare cells (676 instances), builds the clock tree with leaf groups and the macro clock buffers
  in the balance, and writes timing models that carry the derates. The integration notes say what changed for a
  parent.
- `.ci/run` on a clean clone of 9f0e9db with an empty HOME passed (`ci: 7 passed, 0 failed`) in 19 min 22 s with
  nothing beside it, and on one of 16b0019 in 23 min 53 s with the release run's detailed route beside it; the commits
  after 9f0e9db change documents only.

The table gives the figures of runs/055 (commit 19af202), with release 1.0's (runs/051) where they differ.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup after extraction, SS | 941 ps, slack >= 0 | +7.2 ps (func; release 1.0 +6.2); +137.2 ps at TT, +191.8 ps at FF | runs/055 |
| hold after extraction, both modes | slack >= 0 | +0.8 ps at FF (release 1.0 +2.5), +5.4 ps at TT, +11.4 ps at SS | runs/055 |
| shift mode setup, SS, 10 ns | slack >= 0 | +4.98 ns | runs/055 |
| insertion delay, skew (own check, every sink) | 350 ps, 80 ps | 294.6 ps, 51.8 ps at SS after the tree; 283.2 ps, 56.9 ps at SS and 190.5 ps, 44.8 ps at FF extracted (release 1.0: 303.2 ps, 78.6 ps at SS) | runs/055 |
| skew aim (plan) | 60 ps | 56.9 ps extracted at SS, met | runs/055 |
| clock pin slew at TT (signoff) | 60 ps | 59.5 ps, no pin over (release 1.0 47.1 ps) | runs/055 |
| port registers from mean arrival (signoff) | 47 ps | all within (18.7 ps) | runs/055 |
| slew and capacitance | limits of the cells, 320 ps at SS | no pin over (electrical check passes) | runs/055 |
| lookup interval, workload run | at most 8.0 cycles | 7.646 cycles | runs/055 |
| contexts | 512 | 512 | RTL |
| cells at synthesis | about 56,500 as placed | 54,383 | runs/055 |
| cells as routed | about 67,000 with the tree and hold buffers | 62,091 placed instances, 11,836 registers (52 of them spare flops); 3,158 hold cells in `6_final.odb` (3,113 from the tree stage, 33 from the global route, 12 from the repair stage, counted in the databases; release 1.0 4,299); 676 spare cells | runs/055 |
| outline (locked) | die area 48,070 to 48,071 um2 | core 266.112 x 166.320 um, die 274.752 x 174.960 um (48,070.6 um2) | runs/055 |
| SLVT share | at most 28% of instances | 3.86% | runs/055 |
| DRC (router and deck), LVS | clean | 0 router violations, 0 deck violations beyond a stock block's, LVS passes | runs/055 |
| static IR drop, workload activity | 3% per rail | 1.15% (8.05 mV) | runs/055 |
| power, workload | | 180.8 mW, 158.0 mW of it in the macros | runs/055 |
| mutants | 85% of 30, 70% of 20 | 29 of 30, 18 of 20; the three survivors are in doc/testbench.rst | runs/055 |
| coverage | 90% lines and branches | 100% lines, 99.3% branches | runs/055, CI |
| scan chains | 16, chain 15 on ring_clk | 15 x 758/759 on clk, 413 on ring_clk, a buffer at each of the 32 ports; all 16 shift on the final netlist | runs/055 |
| RC fit and correlation | 5% per layer and on 200 paths, 25 ps WNS | per layer -0.0% to +3.0%; 15 of 200 paths over 5% (largest 10.48%, mean -0.29%, missed; release 1.0 6 of 200, largest 5.44%); WNS +10.5 ps estimated against +7.2 ps at sign-off | runs/055 |
| timing models against flat timing | no port better by more than 2 ps | 0.0 ps worst at SS, TT and FF, +0.2 ps at 1 and 20 fF (release 1.0's models: up to +191.8 ps) | runs/055, runs/051 |

The placed design holds 18% more cells than the first estimate of about 48,000, before the tree and hold buffers.
About 8,000 of them are inverters that restore the polarity of flops, because every ASAP7 flop with a scan twin has only a
QN output. doc/plan.rst gives the measured size, with the breakdown by unit of runs/001. Nothing was cut or added to move
the figure.

What is closed: the specification and review table, the reference model and the two Murphi models, the full-size RTL
(frozen), the testbench with its throughput figure, mutants and coverage (both in CI), the constraints of both modes,
the flow from RTL to GDS with the repair on the routed database as a stage of its own, the clock tree of our own
(insertion and skew within their limits and the 60 ps aim, extracted, with the macro clock buffers in the balance, and
the clock pin slew at TT), setup and hold after extraction at every corner in both modes, slew and capacitance, the 16
scan chains with buffered ports, the four-state reset simulation, the static IR drop, DRC and LVS, the per-layer RC
fit, the hand-off views with timing models that read every port's flat slack with the derates (read back at SS, TT
and FF), pins by data flow, spare cells, and releases 1.0 and 1.1 with their sign-off runs.

What is open:

- Correlation, our own target, missed in every full run (runs/045, 047, 048, 049, 051 and 055). In release 1.1, 15 of
  the 200 worst setup paths differ by more than 5% between the estimate and extraction (largest 10.48%, into a clock
  gate clone's enable in `u_completion`; then `u_context_store.item_kind[510]` and thirteen `u_intake.hash_state`
  registers). Per-layer capacitance (-0.0% to +3.0%) and WNS (+10.5 ps against +7.2 ps) meet their limits. Release
  1.0's misses (6, all into `u_intake.request_mask`, from the port net of `hreq_valid` along the die edge) are gone with
  the pins by data flow, but the placement that came with the spares and leaf groups brought new ones: data nets whose
  stored global routes overstate the routed wire by 13 to 34% on weakly driven paths, and two high-fanout nets after
  `hreq_valid` (70 and 47 loads) whose resistance the estimate understates (runs/054, runs/055). Five attempts are in
  `signoff/pending` with their figures. Release 1.0's figure (6 of 200, largest 5.44%) is still the best.
- Thin margins in release 1.1: hold at FF is +0.8 ps (`rsp_tid[4]` into `u_response_ingress.port_context[4]`, below the
  repair stage's 3 ps margin as the flow reads it), input setup at SS is +7.2 ps (`hreq_valid` into
  `u_intake.hash_chunk`, against 21.7 ps of input port slack in release 1.0), and the clock pin slew at TT is 59.5 ps
  against the limit of 60. Sign-off passes all three.
- The flow's stage sessions read the constraints before their wires, so the register that the port budgets count from
  is picked without wires, where sign-off picks it with them; on the final database of runs/051 that read input hold
  at FF 1.6 ps worse than sign-off (`scripts/port_slack.tcl`, runs/054).
- 18 of the 24 macros are clocked after their feeders' mean arrival (up to 14.2 ps extracted at SS); the macro buffers
  aim at the mean of all clusters, not at their feeders (review P4). Hold into the macros passes.
- Spare cells do not reach the context store's channels (95 um from the nearest group), and no group holds a hold or
  delay cell (review P5).
- One run did not repeat: runs/050, from a commit whose flow is release 1.0's, on an earlier machine with other jobs
  beside it; none of its files survive, so its cause is not known (runs/053). Every later clean run repeated its
  predecessor: eaf2a66 repeated runs/051, and runs/055 repeated runs/054's run B through the detailed route.

RTL freeze: the RTL is frozen at commit 36ff547, and the outline is in the locked limits. From here on an RTL change needs a
reason from a report, a review or a failing test.

The block is flat, so flat timing across a hierarchy does not apply.

## Building and testing

The test command is `.ci/run`. It installs the Debian packages it needs and runs `make ci`:

- `/usr/bin/python3 -m pytest tests/test_model.py tests/test_views_arcs.py tests/test_pin_table.py` (the reference model, the model writer and the pin table writer),
- `signoff run signoff/lookup_engine.toml --only lock,design,bench,mutants,coverage`,
- the flow from synthesis through detailed placement (`make place`), which stops on an unconstrained endpoint, a
  constraint that matches nothing, an illegal macro or an unconnected supply,
- `scripts/check_floorplan.tcl` on the placed database, and its bad input in `tests/cases/floorplan_bad`,
- `signoff run --early` on the placed database,
- `scripts/sim_reset_x.sh`, the four-state reset simulation in Icarus.

The function checks and the reset simulation run beside the flow, and `signoff run --early` beside the floorplan
checks, each into a log of its own under `build/ci` that is printed when it ends. Every step runs whatever the others
gave, and the last line is `ci: 7 passed, 0 failed` or names the steps that failed. On a scratch clone of 7a36895 with
a model test that fails and a synthesis hook that stops, it ended `ci: failed: pytest place check-floorplan early
floorplan-bad` after the function checks and the reset simulation had run, and make failed.

`make signoff` rebuilds every result from a clean start: the flow stages `synth`, `floorplan`, `place`, `cts`, `grt`,
`route`, `fill`, `eco` (the repair on the routed database, with extraction in a session of its own) and `final`, each
rerunning only when the content of its inputs changes, then `make signoff-run`, which runs
`signoff run signoff/lookup_engine.toml` in full and our own checks on the routed database: the clock tree over every
sink on `4_cts.odb` and `6_final.odb`, the SLVT share, the correlation of estimate and extraction, the floorplan and pin
sides, and the scan shift simulation through every chain. `make signoff-run SIGNOFF_FLAGS=--record` renews
`runs/signoff.csv`. At 12 threads on a machine of 15 cores and 47 GB, runs/055 took 23 minutes to the tree, 11 minutes of
global routing, 1 h 5 min of detailed routing (30.0 GB), 41 and 4 minutes for the two rounds of the repair stage (the
second found nothing to repair), 6 minutes for the final stage, 25 minutes for the sign-off run (with `make views`
and the release run beside it) and 13 minutes for our own checks, 3 h 8 min in all; runs/051, whose repair needed two
full rounds, took 4 h 48 min. A machine for the block needs at least 40 GB.
`tests/cases/targets_bad/run.sh` shows each own check failing on a bad input; it needs the routed database.
`scripts/fit_rc.tcl` fits `flow/layer_rc.tcl` to a routed database.

Other targets: `make model` runs the two Murphi models (needs Debian's `rumur`), `make cases` regenerates the test
vectors, `tb/run.sh all` runs the twelve bench runs directly, and `scripts/scan_shift_sim.sh` and
`scripts/sim_reset_x.sh` run the scan shift and the four-state reset simulations.

`make views` writes the hand-off views of the final database into `build/views` (GDS, abstract LEF, late and early
timing models at SS, TT and FF written by `scripts/views_arcs.py` from flat timing, each corner in a session of its own, netlists with and without physical cells, SPEF and the SDC of both
modes) and reads each back; the read-back fails when a model reads a port better than flat timing by more than 2 ps.
doc/flow.rst and doc/integration.rst describe them. On the database of runs/055 it took 19 minutes
at 3 threads. `make views-readback VIEWS_MODELS=DIR` times other models against the last flat slack.
`make pin-targets PIN_TARGETS_ODB=FILE PIN_TARGETS_RUN=NAME` writes `flow/pin_targets.tcl` from a placed database.
`make pin-table PIN_TABLE_RUN=NAME` writes `doc/pins.csv` from the last views' abstract LEF.
`make port-slack` reads the worst port slack, setup at SS and hold at SS and FF, on the tree, global route and final
databases (`scripts/port_slack.tcl`; the first two with the constraints that their stage wrote, the last with its
extraction as sign-off reads it), and `make cell-counts` counts the instances, registers, clock, hold and spare cells
of the same three databases (`scripts/cell_counts.tcl`); both only measure.

`make pictures` redraws `doc/layout.png` and `doc/clock_tree.png` from the routed and tree databases in about a
minute at 2 threads. `make pictures PICTURES_RESULTS=DIR` draws another run's results, which it only reads, and
`PICTURES_DOC=DIR` writes the two pictures elsewhere. The pictures are committed with the README and plan text that
names their run.

Tools the project needs: the machine's `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the
ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys with read_slang, Verilator 5, Icarus Verilog, KLayout, Python 3 with
pytest, and rumur for the models.

## Where things are

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `models/` | simulation models of the three SRAM macros |
| `tb/` | self-checking testbench |
| `model/` | Python reference model, vector generator, Murphi models |
| `tests/` | model tests, generated vectors and bad inputs for our own checks |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | ORFS configuration, platform set-up and hooks |
| `scripts/` | our own checks and simulations |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, integration notes, review table, verification |
| `runs/` | table of runs and a record of each run that decided something |
