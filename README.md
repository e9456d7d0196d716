# lookup_engine

`lookup_engine` is the remote key lookup engine of a client RDMA NIC. The host posts a 256-bit key, and the engine
hashes it with CRC-64, reads the bucket of a hash table in remote memory with an RDMA READ, follows the fingerprint
match or the overflow chain, reads the item, checks its CRC-32C, version and key, and returns the item on a 512-bit
completion link. Up to 512 lookups are in flight at once, one in each context. The block is flat, in ASAP7 at
1.0625 GHz (941 ps), with about 56,500 standard cells as placed (62,271 instances as routed in release 1.2, with the clock tree,
hold buffers and 676 spare cells) and 24 SRAM macros, built with OpenROAD-flow-scripts and our own Tcl hooks.

![Routed layout](doc/layout.png)

The picture shows the floorplan of the routed block of release 1.2 (runs/058). The macros are filled by type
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

Release 1.2 is commit 0609937, the design and flow of runs/058, and it is still the current release. The design is not
signed off: the sign-off run passes with the release bars, but one of our own targets, the correlation of estimate and
extraction, is missed (below). The figures in this README come from runs/058 unless a row names another run.

The flow of commit 2b9b0b8 is the candidate for release 1.3 (spare cells within reach of every
logic cell with a delay cell in each group, `rst_n` and its synchronizer, scan chains in east-west bands, macro clock
buffers aimed at their feeders with 5 ps of hold into the macros, the driver rule at 130 ps, and port hold read one
corner a session in the final stage). Its clean run, runs/059, passes sign-off and, for the first time, the correlation
target (no path of the 200 over 5%), but our clock tree check fails on its final database: 95.8 ps of skew at SS,
over the 80 ps limit. Release 1.3 is therefore not cut, and release 1.4's metal-only fix, which must start from release
1.3's base layers, cannot start yet. Record 059 gives the run and the two causes in the tree.

### Releases

Each release is the commit that its clean run built: `git checkout COMMIT`, link `build/` to an empty folder and run
`make signoff`. The repository holds no release tags, so a clone finds a release by its commit.

| release | commit | clean run | verdict of the clean run |
|---|---|---|---|
| 1.0 | 44cd05b | runs/051 | `SIGNOFF PASS` (27 passed; 29 with `--release`); own checks pass but correlation (6 of 200 paths over 5%), so not signed off in our terms |
| 1.1 | 19af202 | runs/055 | `SIGNOFF PASS` (28 passed; 29 with `--release`); own checks pass but correlation (15 of 200), not signed off in our terms |
| 1.2 | 0609937 | runs/058 | `SIGNOFF PASS` (28 passed; 29 with `--release`); own checks pass but correlation (2 of 200), not signed off in our terms |
| 1.3 candidate, not released | 2b9b0b8 | runs/059 | `SIGNOFF PASS` (28 passed; 29 with `--release`); correlation passes (0 of 200), clock tree check fails (skew 95.8 ps extracted at SS, limit 80 ps) |


- runs/058 ran `make signoff SIGNOFF_FLAGS=--record` from a clean clone of 0609937, `build/` on an empty folder, at 12
  threads, in 1 h 52 min. The sign-off run ended
  `SIGNOFF PASS lookup_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`, and
  `signoff run signoff/lookup_engine.toml --release` on the same database and clone ended
  `SIGNOFF PASS lookup_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`.
- Our own checks of that run: the clock tree passes on `4_cts.odb` (290.4 ps, 41.4 ps at SS) and on `6_final.odb`
  (284.5 ps, 50.8 ps at SS; 191.1 ps, 42.5 ps at FF), SLVT is 3.87% of 62,271 instances, the floorplan, pin sides and
  chains pass, and all 16 chains shift on the final netlist; the correlation check fails (2 of the 200 worst setup
  paths over 5%), so `make signoff` ended with `signoff: failed: check_correlation.tcl`.
- `make views` on its final database built every view and read each back: no port of any corner's late or early model
  reads better than flat timing by more than 2 ps (0.0 ps at the constraints' load, at most +0.2 ps at 1 fF and 20 fF).
  The pins are those of release 1.1 (`doc/pins.csv`, from its abstract LEF).
- Since release 1.1 every stage session reads its wires before the constraints, so the port budgets count from the
  register that sign-off picks (runs/056 showed that the order of the reads was the whole gap at FF: +3.0 ps read
  constraints first, +0.8 ps as sign-off reads). The tree stage builds a planned tree on near-critical nets of more
  than 40 loads and sizes the drivers of slow nets before routing, splits every clock cluster that spreads over 20 um,
  and reads the clock pin slew at TT; the repair stage holds the clock pins to 63 ps at SS. The integration notes say
  what changed for a parent.
- runs/057, the first full run of these changes, passed sign-off too but took 5,529 hold cells, because its tree
  repair had the platform's don't-use list set and so no delay cells; release 1.2 takes them again (3,169).
- runs/059 (commit 2b9b0b8, the release 1.3 candidate) against runs/058: setup +13.4 ps at SS, hold +22.7, +13.4 and
  +3.2 ps at SS, TT and FF, hold into every macro at FF at least +5.6 ps, 48 spare groups (672 cells, 48 of them delay
  cells) with every logic cell within 44.8 um of one, correlation 0 of 200 paths over 5% (largest 3.62%), 3,421 hold
  cells, SLVT 4.01% of 62,324 instances, but skew 60.0 ps on the tree database and 95.8 ps extracted at SS. Its views
  were built and read back. The commits after 2b9b0b8 change documents, tests and `tests/cases`, and one the flow: the
  tree's balance moves a cluster driver hung above the leaves onto a leaf net (`flow/clock_balance.tcl`), which no full
  run has had yet.
- `.ci/run` on a clean clone of ec19e6c with an empty HOME passed (`ci: 7 passed, 0 failed`) in 11 min 54 s on an
  idle machine, one of d8c335d (the flow of 2b9b0b8) in 12 min 5 s, and one of adfc73d in 41 min, niced beside
  runs/059's detailed route and an experiment. The commits after ec19e6c change documents.

The table gives the figures of runs/058 (commit 0609937), with release 1.1's (runs/055) where they differ.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup after extraction, SS | 941 ps, slack >= 0 | +12.1 ps (func; release 1.1 +7.2); +154.0 ps at TT, +205.5 ps at FF | runs/058 |
| hold after extraction, both modes | slack >= 0 | +3.1 ps at FF, into a macro, so an estimate (the SRAMs have a typical view only; release 1.1 +0.8 on a port path), +11.5 ps at TT, +22.9 ps at SS | runs/058 |
| shift mode setup, SS, 10 ns | slack >= 0 | +4.96 ns | runs/058 |
| insertion delay, skew (own check, every sink) | 350 ps, 80 ps | 290.4 ps, 41.4 ps at SS after the tree; 284.5 ps, 50.8 ps at SS and 191.1 ps, 42.5 ps at FF extracted (release 1.1: 283.2 ps, 56.9 ps at SS) | runs/058 |
| skew aim (plan) | 60 ps | 50.8 ps extracted at SS, met | runs/058 |
| clock pin slew at TT (signoff) | 60 ps (flow's aim 54) | 48.5 ps (release 1.1 59.5 ps) | runs/058 |
| port registers from mean arrival (signoff) | 47 ps | all within (20.3 ps) | runs/058 |
| slew and capacitance | limits of the cells, 320 ps at SS | no pin over (electrical check passes) | runs/058 |
| lookup interval, workload run | at most 8.0 cycles | 7.646 cycles | runs/058 |
| contexts | 512 | 512 | RTL |
| cells at synthesis | about 56,500 as placed | 54,383 | runs/058 |
| cells as routed | about 67,000 with the tree and hold buffers | 62,271 placed instances, 11,836 registers (52 of them spare flops); 3,169 hold cells in `6_final.odb` (3,162 from the tree stage, 3 from the global route, 4 from the repair stage, counted in the databases; release 1.1 3,158); 676 spare cells | runs/058 |
| outline (locked) | die area 48,070 to 48,071 um2 | core 266.112 x 166.320 um, die 274.752 x 174.960 um (48,070.6 um2) | runs/058 |
| SLVT share | at most 28% of instances | 3.87% | runs/058 |
| DRC (router and deck), LVS | clean | 0 router violations, 0 deck violations beyond a stock block's, LVS passes | runs/058 |
| static IR drop, workload activity | 3% per rail | 1.15% (8.05 mV) | runs/058 |
| power, workload | | 181.1 mW, 158.0 mW of it in the macros | runs/058 |
| mutants | 85% of 30, 70% of 20 | 29 of 30, 18 of 20; the three survivors are in doc/testbench.rst | runs/058 |
| coverage | 90% lines and branches | 100% lines, 99.3% branches | runs/058, CI |
| scan chains | 16, chain 15 on ring_clk | 15 x 758/759 on clk, 413 on ring_clk, a buffer at each of the 32 ports; all 16 shift on the final netlist | runs/058 |
| RC fit and correlation | 5% per layer and on 200 paths, 25 ps WNS | per layer -0.4% to +3.4%; 2 of 200 paths over 5% (largest 12.65%, mean -0.28%, missed; release 1.1 15 of 200, release 1.0 6 of 200); WNS +27.3 ps estimated against +12.1 ps at sign-off | runs/058 |
| timing models against flat timing | no port better by more than 2 ps | 0.0 ps worst at SS, TT and FF, +0.2 ps at 1 and 20 fF | runs/058 |
| port slack, own reading against sign-off | within 0.5 ps | `make port-slack` picks sign-off's reference registers at SS, TT and FF and reads the same slack on every port path that sign-off's reports list (0.1 ps) | runs/058 |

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
and FF), pins by data flow, spare cells, stage sessions that read their wires before the constraints, the planned
fanout and driver sizes before routing, the clock pin slew at the flow's 54 ps aim, and releases 1.0, 1.1 and 1.2 with
their sign-off runs.

What is open:

- Release 1.3. Its candidate (2b9b0b8, runs/059) fails our clock tree check on the final database: 95.8 ps of skew at
  SS extracted (74.5 ps at FF), over the 80 ps limit, and 60.0 ps on the tree database, where release 1.2 had 50.8 and
  41.4 ps. The earliest sinks are three registers whose cluster driver the tree builder hung on a group buffer, one
  level above the leaves (219.3 ps, 20.6 ps before the next sink), and the latest sit behind an H-tree buffer with five
  children whose leaf nets route long on M2 and M3 (315.1 ps). An experiment with release 1.2's spare grid on the same
  flow gave 64.2 ps on its balanced tree, so the new spare groups are not the cause. The fixes (that driver onto the
  nearest leaf net, and the repair stage's clock touch-up on the extracted leaf nets) need another full run. The
  first is in the flow since the commit after d8c335d: on runs/059's tree builder database it moved the one such
  driver and took the balanced tree's skew at SS from 58.4 to 50.2 ps (an experiment, record 059); no full run has it.
- Correlation, our own target, missed in every release (runs/051, 055 and 058; release 1.2 2 of 200 paths over 5%).
  The candidate's run meets it (0 of 200 over 5% or 4%, largest 3.62%, per layer -0.9% to +2.4%, WNS estimated +11.2 ps
  against +13.4 ps at sign-off), but it is in no release yet, so `signoff/pending` keeps the row.
- Macro clock aims (review P4, S2): aimed at their feeders by size, 8 of 24 macros are still after their feeders' mean
  in runs/059, up to 38.4 ps extracted at SS (the lower item buffer lanes, behind the slow branch). Hold into the
  macros is held by the repair stage's 5 ps margin (+5.6 ps at FF at worst).
- The second stages of the reset synchronizers sit 39.3 um (core) and 22.0 um (ring) from their first stages in
  runs/059 (review S4).
- One run did not repeat: runs/050, from a commit whose flow is release 1.0's, on an earlier machine with other jobs
  beside it; none of its files survive, so its cause is not known (runs/053). Every later clean run repeated its
  predecessor, and on the present machine a clean run of release 1.1's flow repeated runs/055's databases through the
  repair stage (runs/056).
- The tree stage's estimate puts every clock net on M5, so it reads the leaf nets of the clock gates, which route on
  M2 to M4, up to 15 ps low; in runs/059 this is one of the two causes of the skew above.

Closed since release 1.2, in the candidate's flow and run (runs/059) but in no release yet: spare groups within 50 um
of every logic cell with a delay cell in each (review P5), the final stage's port hold read as sign-off picks (review
Q1), the driver rule's window (review Q7), and releases named by commit in the table above.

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
sides, the reach of the spare cells (`scripts/check_spare_reach.tcl`, every logic cell within 50 um of a group), and
the scan shift simulation through every chain. The `final` stage reads port hold on the final database one corner a
session (SS, TT, FF), as sign-off picks its reference register, and stops when a reading is under the repair stage's
3 ps margin. `make signoff-run SIGNOFF_FLAGS=--record` renews
`runs/signoff.csv`. At 12 threads on a machine of 15 cores and 47 GB, runs/058 took 17 minutes to the tree, 7 minutes
of global routing and its repair, 32 minutes of detailed routing (30.2 GB), 23 and 2 minutes for the two rounds of the
repair stage (the second found nothing to repair), 5 minutes for the final stage, 15 minutes for the sign-off run and
10 minutes for our own checks, 1 h 52 min in all. The machine of runs/055, which took 3 h 8 min for the same stages,
was about half as fast. A machine for the block needs at least 40 GB.
`tests/cases/targets_bad/run.sh` shows each own check failing on a bad input; it needs the routed database.
`scripts/fit_rc.tcl` fits `flow/layer_rc.tcl` to a routed database.

Other targets: `make model` runs the two Murphi models (needs Debian's `rumur`), `make cases` regenerates the test
vectors, `tb/run.sh all` runs the twelve bench runs directly, and `scripts/scan_shift_sim.sh` and
`scripts/sim_reset_x.sh` run the scan shift and the four-state reset simulations.

`make views` writes the hand-off views of the final database into `build/views` (GDS, abstract LEF, late and early
timing models at SS, TT and FF written by `scripts/views_arcs.py` from flat timing, each corner in a session of its own, netlists with and without physical cells, SPEF and the SDC of both
modes) and reads each back; the read-back fails when a model reads a port better than flat timing by more than 2 ps.
doc/flow.rst and doc/integration.rst describe them. On the database of runs/058 it took 9 minutes
at 3 threads, beside the sign-off run. `make views-readback VIEWS_MODELS=DIR` times other models against the last flat slack.
`make pin-targets PIN_TARGETS_ODB=FILE PIN_TARGETS_RUN=NAME` writes `flow/pin_targets.tcl` from a placed database.
`make pin-table PIN_TABLE_RUN=NAME` writes `doc/pins.csv` from the last views' abstract LEF.
`make port-slack` reads the worst port slack, setup and hold, on the tree and global route databases with the
constraints that their stage wrote, and on the final database with its extraction read before the constraints, one
corner a session (SS, TT, FF), as sign-off reads it (`scripts/port_slack.tcl`), and `make cell-counts` counts the instances, registers, clock, hold and spare cells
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
