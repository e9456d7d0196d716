# lookup_engine

`lookup_engine` is the remote key lookup engine of a client RDMA NIC. The host posts a 256-bit key, and the engine
hashes it with CRC-64, reads the bucket of a hash table in remote memory with an RDMA READ, follows the fingerprint
match or the overflow chain, reads the item, checks its CRC-32C, version and key, and returns the item on a 512-bit
completion link. Up to 512 lookups are in flight at once, one in each context. The block is flat, in ASAP7 at
1.0625 GHz (941 ps), with about 56,500 standard cells as placed (62,510 instances as routed, with the clock tree and
hold buffers) and 24 SRAM macros, built with OpenROAD-flow-scripts and our own Tcl hooks.

![Routed layout](doc/layout.png)

The picture shows the floorplan of the routed block in runs/048 (second pass). The macros are filled by type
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

The design is not signed off, and release 1.0 is not made.

- runs/049 gave the repair stage a second round, which times the first round's buffers on their extraction (commits
  e9f2cf2 and 4b15937). `make signoff` from a clean clone of 4b15937 ended
  `SIGNOFF PASS lookup_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record`, and
  our own checks passed but for the correlation check (6 of the 200 worst setup paths over 5%). The machine that ran
  it was replaced before its files were copied, so its reports, its `runs/signoff.csv` and most of its figures are
  lost, and the release run and the views were not made on it. runs/049 gives what was read off its log.
- runs/050 sets the flow to 12 threads (commit f9426f8), because at 6 a clean run would take about 7 hours on the
  slower machine that replaced it, and runs `make signoff` from a clean clone of that commit. Its detailed route took 1 h 18 min and 30.6 GB, ending with
  no violation, and its first repair round read -30.1 ps of setup, -4.7 ps of hold and 112 slew violations before and
  +6.3 ps and +3.1 ps after. It was stopped in the repair stage, so it has no sign-off result.
- The figures below are those of runs/048 (second pass, commit a006f44), the latest run whose reports are kept. Its
  sign-off failed on one hold endpoint at FF, 1.2 ps short, which the second repair round of runs/049 addresses.

runs/048 ran `make signoff` without a stop from an empty `build/` at commit f885efa (first pass). Its sign-off failed on
setup, slew and the clock pin slew, all traced to the repair stage, which was changed and run again in the same clone:
the global and detailed routes and fill at 0a4e2c2 (they repeat the first pass exactly), and the repair stage, the
final stage and the sign-off run with `--record` at a006f44 (second pass).

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup after extraction, SS | 941 ps, slack >= 0 | +6.4 ps (func); +146.8 ps at TT, +206.0 ps at FF | runs/048 |
| hold after extraction, both modes | slack >= 0 | -1.2 ps at FF on one endpoint (missed); +10.5 ps at TT, +16.0 ps at SS. Passed in the sign-off of runs/049, whose figure is lost | runs/048, runs/049 |
| shift mode setup, SS, 10 ns | slack >= 0 | +5.02 ns | runs/048 |
| insertion delay, skew (own check, every sink) | 350 ps, 80 ps | 304.3 ps, 72.9 ps at SS after the tree; 303.1 ps, 78.7 ps at SS and 207.4 ps, 64.9 ps at FF extracted | runs/048 |
| clock pin slew at TT (signoff) | 60 ps | 47.1 ps, no pin over | runs/048 |
| port registers from mean arrival (signoff) | 47 ps | all 2,184 within (33.4 ps at SS) | runs/048 |
| slew, SS | 320 ps | no pin over, worst 264.6 ps | runs/048 |
| lookup interval, workload run | at most 8.0 cycles | 7.646 cycles | runs/048 |
| contexts | 512 | 512 | RTL |
| cells at synthesis | about 56,500 as placed | 54,383 | runs/048 |
| cells as routed | about 67,000 with the tree and hold buffers | 62,510 placed instances (1,086 hold buffers from the tree and global route stages, 33 from the repair stage) | runs/048 |
| outline (locked) | die area 48,070 to 48,071 um2 | core 266.112 x 166.320 um, die 274.752 x 174.960 um | runs/048 |
| SLVT share | at most 28% of instances | 4.00% | runs/048 |
| DRC (router and deck), LVS | clean | 0 router violations, 0 deck violations beyond a stock block's, LVS passes | runs/048 |
| static IR drop, workload activity | 3% per rail | 1.15% (8.05 mV) | runs/048 |
| power, workload | | 181.0 mW, 158.0 mW of it in the macros | runs/048 |
| mutants | 85% of 30, 70% of 20 | 29 of 30, 18 of 20; the three survivors are in doc/testbench.rst | runs/048 |
| coverage | 90% lines and branches | 100% lines, 99.3% branches | runs/048, CI |
| scan chains | 16, chain 15 on ring_clk | 15 x 758/759 on clk, 413 on ring_clk, a buffer at each of the 32 ports; all 16 shift on the final netlist | runs/048 |
| RC fit and correlation | 5% per layer and on 200 paths, 25 ps WNS | per layer within 1.9% with the fit of runs/045; 6 of 200 paths over 5% (largest 5.45%, missed); WNS +12.9 ps estimated against +6.4 ps | runs/048 |

The placed design holds 18% more cells than the first estimate of about 48,000, before the tree and hold buffers.
About 8,000 of them are inverters that restore the polarity of flops, because every ASAP7 flop with a scan twin has only a
QN output. doc/plan.rst gives the measured size, with the breakdown by unit of runs/001. Nothing was cut or added to move
the figure.

What is closed: the specification and review table, the reference model and the two Murphi models, the full-size RTL
(frozen), the testbench with its throughput figure, mutants and coverage (both in CI), the constraints of both modes,
the flow from RTL to GDS with the repair on the routed database as a stage of its own, the clock tree of our own
(insertion and skew within their limits on the tree and extracted, and the clock pin slew at TT, runs/048), setup after
extraction, slew and capacitance, the 16 scan chains with buffered ports, the four-state reset simulation, the static
IR drop, DRC and LVS, the per-layer RC fit, and the hand-off views (`make views`, read back on the final database of
runs/047).

What is open:

- A clean `make signoff` whose reports are kept. runs/049 passed sign-off but lost its files; runs/050 repeats the run
  at 12 threads. Until a run's reports are committed in part and its figures are in the table, the hold miss of
  runs/048 (`scan_in[12]` to `u_response_ingress.port_data[312]/SI`, 1.2 ps short at FF in both modes) stands as the
  latest kept result. Its cause was found in runs/049: the repair stage timed two new nets of 70 and 80 um from the
  placement estimate, 21 ps slower than their extraction, and read that path at +21.4 ps.
- Correlation, our own target, missed in every full run so far (runs/045, 047, 048 and 049): 6 of the 200 worst setup paths
  differ by more than 5% between the estimate and extraction (largest 5.45% in runs/048, the estimate pessimistic), all
  into `u_intake.request_mask`, and runs/049 again counted 6. On runs/047 these paths were traced to the input port
  `hreq_valid`, whose 64 um port net runs along the die edge, where extraction finds 0.107 fF/um against the estimate's
  0.186. A wire RC of its own for port nets took the paths of runs/047 to none over 5% (largest 4.36%) when tried on
  that database outside the flow. It is not in the flow, because the global route stage's repair estimates inside ORFS
  with no hook between its estimate and its repair, so the check would judge an estimate that the flow did not use.
  Per-layer capacitance (within 1.9%) and WNS (+12.9 ps against +6.4 ps) meet their limits in runs/048. The item is in
  `signoff/pending` with this figure and cause.
- The skew aim of 60 ps is missed (78.7 ps extracted at SS in runs/048 and 78.6 ps in runs/049, limit 80), and the
  macro clock buffers are not balanced with the clusters (review C1).
- Release 1.0 is not made. It follows a clean run whose sign-off passes and whose reports are kept, and the correlation
  miss above keeps the design from being signed off even then. `signoff run --release` on the final database of
  runs/047 ended `SIGNOFF FAIL lookup_engine (not signed off): 26 passed; failed: clocks, electrical; not applicable:
  lock, frozen, antenna, rebuilt, levels, faults`. It was not run on runs/048 or 049.
- The timing models read the inputs up to 52 ps better for setup and 28 ps for hold than flat timing, because
  `write_timing_model` leaves out the derates of the constraints (a probe on the tree database of runs/050). The
  integration notes give the margin a parent must keep; the models themselves still carry no derate.

RTL freeze: the RTL is frozen at commit 36ff547, and the outline is in the locked limits. From here on an RTL change needs a
reason from a report, a review or a failing test.

The block is flat, so flat timing across a hierarchy does not apply.

## Building and testing

The test command is `.ci/run`. It installs the Debian packages it needs and runs `make ci`:

- `/usr/bin/python3 -m pytest tests/test_model.py` (the reference model),
- `signoff run signoff/lookup_engine.toml --only lock,design,bench,mutants,coverage`,
- the flow from synthesis through detailed placement (`make place`), which stops on an unconstrained endpoint, a
  constraint that matches nothing, an illegal macro or an unconnected supply,
- `scripts/check_floorplan.tcl` on the placed database, and its bad input in `tests/cases/floorplan_bad`,
- `signoff run --early` on the placed database,
- `scripts/sim_reset_x.sh`, the four-state reset simulation in Icarus.

`make signoff` rebuilds every result from a clean start: the flow stages `synth`, `floorplan`, `place`, `cts`, `grt`,
`route`, `fill`, `eco` (the repair on the routed database, with extraction in a session of its own) and `final`, each
rerunning only when the content of its inputs changes, then `make signoff-run`, which runs
`signoff run signoff/lookup_engine.toml` in full and our own checks on the routed database: the clock tree over every
sink on `4_cts.odb` and `6_final.odb`, the SLVT share, the correlation of estimate and extraction, the floorplan and pin
sides, and the scan shift simulation through every chain. `make signoff-run SIGNOFF_FLAGS=--record` renews
`runs/signoff.csv`. At 6 threads runs/048 took about 15 minutes to the tree, 10 minutes of global routing, 50 to 54
minutes of detailed routing (28 GB), about 35 minutes for the repair stage (25 minutes and 31 GB of it rerouting),
4 minutes for the final stage, 14 minutes for the sign-off run and 15 for our own checks. The flow now runs at 12 threads, and
runs/050 took 16 minutes of global routing and 1 h 18 min of detailed routing (30.6 GB) on a slower machine, where 6
threads had needed 46 minutes for the first iteration of the detailed route alone.
`tests/cases/targets_bad/run.sh` shows each own check failing on a bad input; it needs the routed database.
`scripts/fit_rc.tcl` fits `flow/layer_rc.tcl` to a routed database.

Other targets: `make model` runs the two Murphi models (needs Debian's `rumur`), `make cases` regenerates the test
vectors, `tb/run.sh all` runs the twelve bench runs directly, and `scripts/scan_shift_sim.sh` and
`scripts/sim_reset_x.sh` run the scan shift and the four-state reset simulations.

`make views` writes the hand-off views of the final database into `build/views` (GDS, abstract LEF, timing models at
SS, TT and FF, each written in a session of its own, netlists with and without physical cells, SPEF and the SDC of both
modes) and reads each back; doc/flow.rst and doc/integration.rst describe them. On runs/047 it took about 7 minutes at
3 threads.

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
