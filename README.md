# lookup_engine

`lookup_engine` is the remote key lookup engine of a client RDMA NIC. The host posts a 256-bit key, and the engine
hashes it with CRC-64, reads the bucket of a hash table in remote memory with an RDMA READ, follows the fingerprint
match or the overflow chain, reads the item, checks its CRC-32C, version and key, and returns the item on a 512-bit
completion link. Up to 512 lookups are in flight at once, one in each context. The block is flat, in ASAP7 at
1.0625 GHz (941 ps), with about 56,500 standard cells as placed (62,518 instances as routed in release 1.0, with the clock tree and
hold buffers) and 24 SRAM macros, built with OpenROAD-flow-scripts and our own Tcl hooks.

![Routed layout](doc/layout.png)

The picture shows the floorplan of the routed block of release 1.0 (runs/051). The macros are filled by type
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

Release 1.0 is commit 44cd05b (tag `v1.0`), the design and flow of runs/051. The design is not signed off: the sign-off run passes,
but one of our own targets, the correlation of estimate and extraction, is missed (below).

- runs/051 ran `make signoff SIGNOFF_FLAGS=--record` from a clean clone of 44cd05b, `build/` on an empty folder, at 12
  threads. The sign-off run ended
  `SIGNOFF PASS lookup_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record`
  (the clone lay where the locked limits are not found). `signoff run signoff/lookup_engine.toml --release` on the same
  database, from a clone of 44cd05b where they are found, ended
  `SIGNOFF PASS lookup_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`.
- Our own checks of that run: the clock tree passes on `4_cts.odb` (304.3 ps, 72.9 ps) and on `6_final.odb` (303.2 ps,
  78.6 ps), SLVT is 4.00% of 62,518 instances, the floorplan, pin
  sides and chains pass, and all 16 chains shift on the final netlist; the correlation check fails (6 of the 200 worst
  setup paths over 5%), so `make signoff` ended with `signoff: failed: check_correlation.tcl`.
- `make views` on its final database built every view and read each back (runs/051), and the pictures are drawn from it.
- Commit b945945, after the release, added routing obstructions in the strips between the core and the die edge,
  against the cause of the correlation miss. runs/052 took it from a clean clone through the detailed route, which did
  not converge (241 violations after the 19th iteration, every one at the port pins in the strips or at the core edge),
  and was stopped. The obstructions are out of the flow again.
- Main's flow is no longer that of release 1.0. Since d839002's parents it places the link pins in the order of their
  logic with each port buffer beside its pin, carries 52 groups of spare cells (676 instances), builds the clock tree
  with leaf groups and the macro clock buffers in the balance, and writes timing models that carry the derates. None
  of this has run through sign-off yet, so the figures below stay those of release 1.0, and the next release run is
  `make signoff` of main. What has run (runs/054): the pin change alone through the detailed route, where 1 of the 200
  worst setup paths is over 5% before the repair stage (largest 5.11%) against 4 for runs/051 at the same step, and the
  whole flow from a clean clone of 96e80b1 at 12 threads through the detailed route (global route +10.5 ps setup,
  +5.1 ps hold, estimated; skew 51.8 ps at SS and 40.4 ps at FF on the tree database; 0 router violations; 15 of the
  200 paths over 5% before the repair stage). The new models were made and read back on
  the final database of runs/051: release 1.0's models read up to 51.2 ps better than flat timing on inputs and
  191.8 ps on output hold, and the new ones read flat at every port and corner.
- `.ci/run` on a clean clone of 90033db (main's flow with pins, spares and leaf groups) with an empty HOME passed
  (`ci: 7 passed, 0 failed`, the floorplan check now counting the 676 spares) in 25 min 43 s, with the detailed route
  of runs/054 beside it at 12 threads. Before, on clean clones: of 7885fcc in 21 min 17 s, with
  runs/052 beside it, and of 7d6b5b2, whose flow and checks are those of the commits after it, in 20 min 42 s, with a
  detailed route beside it (29 minutes before, when its steps ran one after another).

The table gives the figures of runs/051 (commit 44cd05b).

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup after extraction, SS | 941 ps, slack >= 0 | +6.2 ps (func); +146.4 ps at TT, +205.9 ps at FF | runs/051 |
| hold after extraction, both modes | slack >= 0 | +2.5 ps at FF, +10.7 ps at TT, +15.3 ps at SS | runs/051 |
| shift mode setup, SS, 10 ns | slack >= 0 | +5.02 ns | runs/051 |
| insertion delay, skew (own check, every sink) | 350 ps, 80 ps | 304.3 ps, 72.9 ps at SS after the tree; 303.2 ps, 78.6 ps at SS and 207.5 ps, 64.8 ps at FF extracted | runs/051 |
| clock pin slew at TT (signoff) | 60 ps | 47.1 ps, no pin over | runs/051 |
| port registers from mean arrival (signoff) | 47 ps | all within (33.4 ps) | runs/051 |
| slew and capacitance | limits of the cells, 320 ps at SS | no pin over (electrical check passes) | runs/051 |
| lookup interval, workload run | at most 8.0 cycles | 7.646 cycles | runs/051 |
| contexts | 512 | 512 | RTL |
| cells at synthesis | about 56,500 as placed | 54,383 | runs/051 |
| cells as routed | about 67,000 with the tree and hold buffers | 62,518 placed instances, 11,784 registers; 4,299 hold cells in `6_final.odb` (3,623 from the tree stage, 641 from the global route, the rest from the repair stage, counted in the databases) | runs/051 |
| outline (locked) | die area 48,070 to 48,071 um2 | core 266.112 x 166.320 um, die 274.752 x 174.960 um (48,070.6 um2) | runs/051 |
| SLVT share | at most 28% of instances | 4.00% | runs/051 |
| DRC (router and deck), LVS | clean | 0 router violations, 0 deck violations beyond a stock block's, LVS passes | runs/051 |
| static IR drop, workload activity | 3% per rail | 1.15% (8.05 mV) | runs/051 |
| power, workload | | 181.0 mW, 158.0 mW of it in the macros | runs/051 |
| mutants | 85% of 30, 70% of 20 | 29 of 30, 18 of 20; the three survivors are in doc/testbench.rst | runs/051 |
| coverage | 90% lines and branches | 100% lines, 99.3% branches | runs/051, CI |
| scan chains | 16, chain 15 on ring_clk | 15 x 758/759 on clk, 413 on ring_clk, a buffer at each of the 32 ports; all 16 shift on the final netlist | runs/051 |
| RC fit and correlation | 5% per layer and on 200 paths, 25 ps WNS | per layer +0.3% to +1.9% with the fit of runs/045; 6 of 200 paths over 5% (largest 5.44%, mean +0.99%, missed); WNS +12.9 ps estimated against +6.2 ps at sign-off | runs/051 |

The placed design holds 18% more cells than the first estimate of about 48,000, before the tree and hold buffers.
About 8,000 of them are inverters that restore the polarity of flops, because every ASAP7 flop with a scan twin has only a
QN output. doc/plan.rst gives the measured size, with the breakdown by unit of runs/001. Nothing was cut or added to move
the figure.

What is closed: the specification and review table, the reference model and the two Murphi models, the full-size RTL
(frozen), the testbench with its throughput figure, mutants and coverage (both in CI), the constraints of both modes,
the flow from RTL to GDS with the repair on the routed database as a stage of its own, the clock tree of our own
(insertion and skew within their limits on the tree and extracted, and the clock pin slew at TT), setup and hold after
extraction at every corner in both modes, slew and capacitance, the 16 scan chains with buffered ports, the
four-state reset simulation, the static IR drop, DRC and LVS, the per-layer RC fit, the hand-off views (`make views`,
read back on the release database), release 1.0 with its sign-off run, and timing models that read every port's flat
slack with the derates at SS, TT and FF (a late and an early model a corner, read back port by port on the database of
runs/051, where release 1.0's models fail). Built into main's flow and run through the detailed route, not through
sign-off: pins by data flow, spare cells and the clock tree's leaf groups (runs/054).

What is open:

- Correlation, our own target, missed in every full run (runs/045, 047, 048, 049 and 051): 6 of the 200 worst setup paths differ by more
  than 5% between the estimate and extraction in runs/051 (largest 5.44%, the estimate pessimistic), all into
  `u_intake.request_mask`, as in runs/048 (5.45%) and 049. Per-layer capacitance (+0.3% to +1.9%) and WNS (+12.9 ps
  against +6.2 ps) meet their limits.
  On runs/047 these paths were traced to the input port `hreq_valid`, whose 64 um port net runs along the die edge,
  where extraction finds 0.107 fF/um against the estimate's 0.186. The attempts so far: the per-layer fit of
  `flow/layer_rc.tcl` (from runs/045), the clock routed on its own layers with its own estimate (runs/047), a wire RC of
  its own for port nets, which took the paths of runs/047 to none over 5% (largest 4.36%) on that database outside the
  flow but cannot enter it, since the global route stage's repair estimates inside ORFS with no hook between its
  estimate and its repair, and the edge strips (runs/052), obstructions that kept signal wires off the edge tracks but
  also covered the access to the port pins, so that the detailed route did not converge. A probe that left a band of
  0.5 um along the die edge open routed to one violation, but the long wires moved into the band and 25 of the 200
  paths were over 5% on its routed database, against 4 on that of runs/051. The fifth attempt is in main's flow: pins in
  the order of their logic and port buffers beside their pins, which took the port net of `hreq_valid` from 64.3 um to
  4.4 um and left 1 of the 200 paths over 5% (5.11%, into `u_intake.request_mask[12]`) on a routed database before the
  repair stage (runs/054, the pin change alone). With the spares and the tree's leaf groups as well, main's whole flow
  left 15 of 200 over 5% at that step (largest 10.44%, at a clock gate clone's enable, per layer within -0.8% to +2.4%),
  for a cause not yet traced, so the target is further off on main than in release 1.0 at the same step. The item is in
  `signoff/pending` with these figures and cause.
- The skew aim of 60 ps is missed in release 1.0 (78.6 ps extracted at SS in runs/051, limit 80). Main's tree puts the
  macro clock buffers in the balance (review C1) and reads 51.8 ps at SS on the tree database of runs/054; extracted,
  it has not been read.
- The views handed over with release 1.0 carry its old models, which read better than flat timing (above). Main's
  `make views` writes the new ones; they reach a parent with the next release.
- One run did not repeat. runs/050 left 24,434 violations after the first iteration of its detailed route where
  runs/051 left 24,099, and its first repair round read other figures. A clean run of eaf2a66 at 12 threads repeated
  runs/051 exactly, from the stage hashes through the tree to the violations of each routing iteration and the figures
  of the first repair round, and runs/049 at 6 threads had read the same repair figures, so neither the detailed router
  at 12 threads nor the thread count is the cause. runs/050 ran from a commit whose flow is release 1.0's, on an
  earlier machine with other jobs beside it, and none of its files survive, so its cause is not known (runs/053).
- Hold at FF rests on the route of one clock net. Five of the six worst hold endpoints of runs/051 at FF (+2.7 to +3.0
  ps, the worst being +2.5 ps) are paths from the response port into `port_data` registers below
  `clkbuf_3_5_0_clk_root`. That net's wire to leaf 59 read 38 to 63 ps at FF across three global routes of the same
  tree and 50 ps extracted, which is why the global route stage inserted 642, 26 and 745 hold buffers in runs/051,
  runs/052 and the probe of runs/052, whatever its 5 ps margin (runs/053).
- The review of the pins, spares and tree (doc/design_review.rst, P1 to P8) leaves port hold, the shift hop that the
  tree experiment missed, the parent's view of the moved pins and the spares' reach into the context store's channels
  open until a full run of main's flow.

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
`runs/signoff.csv`. At 12 threads on a machine of 15 cores and 47 GB, runs/051 took 29 minutes to the tree, 18 minutes of
global routing, 1 h 22 min of detailed routing (28.8 GB), 49 and 53 minutes for the two rounds of the repair stage
(33.6 GB, most of each in its detailed route), 7 minutes for the final stage, 38 minutes for the sign-off run (with `make views`
and the release run beside it) and 11 minutes for our own checks, 4 h 48 min in all. A machine for the block needs at least 40 GB.
`tests/cases/targets_bad/run.sh` shows each own check failing on a bad input; it needs the routed database.
`scripts/fit_rc.tcl` fits `flow/layer_rc.tcl` to a routed database.

Other targets: `make model` runs the two Murphi models (needs Debian's `rumur`), `make cases` regenerates the test
vectors, `tb/run.sh all` runs the twelve bench runs directly, and `scripts/scan_shift_sim.sh` and
`scripts/sim_reset_x.sh` run the scan shift and the four-state reset simulations.

`make views` writes the hand-off views of the final database into `build/views` (GDS, abstract LEF, late and early
timing models at SS, TT and FF written by `scripts/views_arcs.py` from flat timing, each corner in a session of its own, netlists with and without physical cells, SPEF and the SDC of both
modes) and reads each back; the read-back fails when a model reads a port better than flat timing by more than 2 ps.
doc/flow.rst and doc/integration.rst describe them. On the database of runs/051 it took 14 min 39 s to 16 min 33 s
at 3 threads. `make views-readback VIEWS_MODELS=DIR` times other models against the last flat slack.
`make pin-targets PIN_TARGETS_ODB=FILE PIN_TARGETS_RUN=NAME` writes `flow/pin_targets.tcl` from a placed database.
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
