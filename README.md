# lookup_engine

`lookup_engine` is the remote key lookup engine of a client RDMA NIC. The host posts a 256-bit key, and the engine
hashes it with CRC-64, reads the bucket of a hash table in remote memory with an RDMA READ, follows the fingerprint
match or the overflow chain, reads the item, checks its CRC-32C, version and key, and returns the item on a 512-bit
completion link. Up to 512 lookups are in flight at once, one in each context. The block is flat, in ASAP7 at
1.0625 GHz (941 ps), with about 56,500 standard cells as placed (64,468 instances as routed in release 1.5, with the clock tree,
hold buffers and 672 spare cells) and 24 SRAM macros, built with OpenROAD-flow-scripts and our own Tcl hooks.

![Routed layout](doc/layout.png)

The picture shows the floorplan of the routed block of release 1.5 (runs/064). The macros are filled by type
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

Release 1.5 is commit 0f14b8c, the design and flow of runs/064. Its clean run passes sign-off with the release bars and
every one of our own checks, so the block is signed off in our terms. The figures in this README come from runs/064
unless a row names another run. Release 1.5 against release 1.4:

- Function: the ring node's counter handshake and its copies of the counters take no part in the ring reset, and a
  core reset clears the copies through `core_quiet`, a core register that is high from the reset until its quiet
  period ends and is synchronized into `ring_clk` (doc/plan.rst, Ring node), so that a counter read meets the rule of
  a value held within the previous 16 `ring_clk` cycles during and after either reset. A copy cleared from a non-zero
  value sets its status bit. Three new parts of the `ring_reset` and `core_reset` runs check the rule in a 30-cycle
  ring reset in traffic, a core reset of 170 `clk` cycles, and both resets with a response counted between them; they
  fail on release 1.4's ring node (doc/testbench.rst). Other timings of the resets rest on the design's
  reasoning in doc/plan.rst, not on a run.
- Specification: a write served less than 16 `ring_clk` cycles before a ring reset may not take effect (Interface,
  Ring reset).
- Layout: laid out anew from synthesis with release 1.4's flow, outline and pins. The worst setup at SS rose from
  +5.5 to +13.6 ps and the worst hold at FF from +1.1 to +3.0 ps, with every macro input at +5.1 ps or more at FF
  (table below).

Release 1.4 stays at commit e0eb424 (runs/063) and release 1.3 at commit 0b94c0e (runs/060). Before release 1.4's
layout, its fingerprint change was made in metal on release 1.3's database (commit a537a6e, runs/062) and not signed
off. Its patches and scripts stay in `eco/`, with `signoff/lookup_engine_eco1.toml`, `scripts/check_equiv_rest.sh`
and `tests/cases/equiv_rest_bad`, and they run at that commit only: neither `make signoff` nor CI runs them now.

### Releases

Each release is the commit that its clean run built: `git checkout COMMIT`, link `build/` to an empty folder and run
`make signoff`. The repository holds no release tags, so a clone finds a release by its commit. A checkout of a
release before 1.4 lacks the locked limits of `signoff/lookup_engine_eco1.limits.toml`, so its sign-off fails the lock
check where the newer lock is present; everything else of it runs as it did.

| release | commit | clean run | verdict of the clean run |
|---|---|---|---|
| 1.0 | 44cd05b | runs/051 | `SIGNOFF PASS` (27 passed; 29 with `--release`); own checks pass but correlation (6 of 200 paths over 5%), so not signed off in our terms |
| 1.1 | 19af202 | runs/055 | `SIGNOFF PASS` (28 passed; 29 with `--release`); own checks pass but correlation (15 of 200), not signed off in our terms |
| 1.2 | 0609937 | runs/058 | `SIGNOFF PASS` (28 passed; 29 with `--release`); own checks pass but correlation (2 of 200), not signed off in our terms |
| 1.3 candidate, not released | 2b9b0b8 | runs/059 | `SIGNOFF PASS` (28 passed; 29 with `--release`); correlation passes, clock tree check fails (skew 95.8 ps extracted at SS, limit 80 ps) |
| 1.3 | 0b94c0e | runs/060 | `SIGNOFF PASS` (28 passed; 29 with `--release`); every own check passes (0 of 200 paths over 5%, skew 42.4 ps extracted at SS) |
| 1.4 in metal, not released | a537a6e | runs/062 | release 1.3's configuration `SIGNOFF PASS`; the fix's configuration `SIGNOFF OPEN` (26 passed; open: equiv, routing, drc), `SIGNOFF FAIL` with `--release` |
| 1.4 | e0eb424 | runs/063 | `SIGNOFF PASS` (27 passed, lock not applicable in the clone; 29 with `--release` and the lock); every own check passes (0 of 200 paths over 5%, skew 48.5 ps extracted at SS, no cell of the don't-use list but the scan flops and clock gates) |
| 1.5 | 0f14b8c | runs/064 | `SIGNOFF PASS` (28 passed; 29 with `--release`); every own check passes (0 of 200 paths over 5%, skew 53.0 ps extracted at SS, no cell of the don't-use list but the scan flops and clock gates) |

- runs/064 ran `make signoff SIGNOFF_FLAGS=--record` from a clean clone of 0f14b8c, `build/` on an empty folder, at 12
  threads, in 2 h 12 min. The sign-off run ended
  `SIGNOFF PASS lookup_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`, and
  `signoff run signoff/lookup_engine.toml --release --out build/signoff-release` on the same database and clone ended
  `SIGNOFF PASS lookup_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`. `make signoff` ended `signoff: no sign-off run and no own check failed`.
- Our own checks of that run: the clock tree passes on `4_cts.odb` (293.1 ps, 32.5 ps at SS) and on `6_final.odb`
  (297.8 ps, 53.0 ps at SS; 199.9 ps, 43.4 ps at FF), SLVT is 4.16% of 64,468 instances, the correlation passes, the
  floorplan (frozen outline), pin sides, chains and spare groups pass, every logic cell is within 44.3 um of a spare
  group, all 16 chains shift on the final netlist, and the final netlist holds no cell of the don't-use list but the
  scan flops and clock gates.
- `make views` on the same database built every view and read each back: no port of any corner's model reads better
  than flat timing by more than 2 ps (0.0 ps at the constraints' load, at most +0.2 ps at 1 and 20 fF), and
  `doc/pins.csv` from its abstract LEF lists every pin where release 1.4 put it. `make pictures` drew the two pictures
  from it.
- The commits after 0f14b8c change documents, the pictures, the pin table, the run record and `runs/signoff.csv` only.
- `.ci/run` on a clean clone of 0f14b8c with an empty HOME passed (`ci: 9 passed, 0 failed`) in 9 min 30 s, niced
  beside the clean run's first stages, and on a clean clone of 215a891 (release documents) in 10 min 3 s on an idle
  machine.
- The clean runs of earlier releases are in their records (runs/051 to runs/063).

The table gives the figures of runs/064 (commit 0f14b8c), with release 1.4's (runs/063) where they differ.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup after extraction, SS | 941 ps, slack >= 0 | +13.6 ps (func, `u_context_store.lookup_outstanding` into `u_context_store.banks[0].fields[5]` `wd_in[47]`; release 1.4 +5.5); +137.9 ps at TT, +197.9 ps at FF | runs/064 |
| hold after extraction, both modes | slack >= 0 | +3.0 ps at FF (`u_context_store.queues[1].queue.entries[225]` to the scan input of `queues[0].queue.entries[400]`; release 1.4 +1.1 into a macro), +11.4 ps at TT, +19.8 ps at SS; every macro input +5.1 ps or more at FF | runs/064 |
| shift mode setup, SS, 10 ns | slack >= 0 | +4.95 ns | runs/064 |
| insertion delay, skew (own check, every sink) | 350 ps, 80 ps | 293.1 ps, 32.5 ps at SS after the tree; 297.8 ps, 53.0 ps at SS and 199.9 ps, 43.4 ps at FF extracted (release 1.4: 291.2 ps, 48.5 ps at SS) | runs/064 |
| skew aim (plan) | 60 ps | 53.0 ps extracted at SS, met | runs/064 |
| clock pin slew at TT (signoff) | 60 ps (flow's aim 54) | 45.0 ps (release 1.4 47.2 ps) | runs/064 |
| port registers from mean arrival (signoff) | 47 ps | all within (25.2 ps) | runs/064 |
| slew and capacitance | limits of the cells, 320 ps at SS | no pin over (electrical check passes) | runs/064 |
| lookup interval, workload run (3,000 first-bucket hits, two READs each, first beat 2,000 cycles after its READ) | at most 8.0 cycles | 7.882 cycles; the mixed workload of release 1.3's figure (1.9 READs a lookup) reads 7.850 in the `fairness` run | runs/064 |
| contexts | 512 | 512 | RTL |
| cells at synthesis | about 56,500 as placed | 54,107 (release 1.4 53,469) | runs/064 |
| cells as routed | about 67,000 with the tree and hold buffers | 64,468 placed instances, 11,837 registers (48 of them spare flops); 5,655 hold cells in `6_final.odb` (release 1.4 5,686); 672 spare cells in 48 groups, 48 of them delay cells | runs/064 |
| cells of the don't-use list (own check) | none but the scan flops and clock gates | none; 12,433 scan flops and clock gates | runs/064 |
| spare cells within reach (plan) | every logic cell within 50 um of a group | 44.3 um at most | runs/064 |
| outline (locked) | die area 48,070 to 48,071 um2 | core 266.112 x 166.320 um, die 274.752 x 174.960 um (48,070.6 um2), from `FLOORPLAN_OUTLINE` | runs/064 |
| SLVT share | at most 28% of instances | 4.16% | runs/064 |
| DRC (router and deck), LVS | clean | 0 router violations, 0 deck violations beyond a stock block's, LVS passes | runs/064 |
| static IR drop, workload activity | 3% per rail | 1.14% (7.98 mV) | runs/064 |
| power, workload | | 179.0 mW, 157.9 mW of it in the macros | runs/064 |
| mutants | 85% of 30, 70% of 20 | 29 of 30, 18 of 20; the three survivors are in doc/testbench.rst | runs/064 |
| coverage | 90% lines and branches | 100% lines, 99.3% branches | runs/064, CI |
| scan chains | 16, chain 15 on ring_clk | 16 chains hold all 11,789 registers, a buffer at each of the 32 ports; all 16 shift on the final netlist | runs/064 |
| RC fit and correlation | 5% per layer and on 200 paths, 25 ps WNS | layers within 5%; 0 of 200 paths over 5% (largest 3.97%, mean -0.91%); WNS +32.8 ps estimated against +13.6 ps at sign-off | runs/064 |
| timing models against flat timing | no port better by more than 2 ps | 0.0 ps worst at SS, TT and FF at the constraints' load, at most +0.2 ps at 1 and 20 fF | runs/064 |
| port hold, own reading one corner a session | at or above 3 ps | inputs 28.2, 16.0 and 3.4 ps at SS, TT and FF (`scan_in[8]` at FF), outputs 43.9 ps at FF | runs/064 |

The placed design holds more cells than the first estimate of about 48,000, before the tree and hold buffers. About
8,000 of them are inverters that restore the polarity of flops, because every ASAP7 flop with a scan twin has only a QN
output. doc/plan.rst gives the measured size, with the breakdown by unit of runs/001. Nothing was cut or added to move
the figure.

What is closed: the specification and review table, the reference model and the two Murphi models, the full-size RTL,
the testbench with its throughput figure on the stated workload, mutants and coverage (both in CI), the constraints of
both modes, the flow from RTL to GDS with the repair on the routed database as a stage of its own, the kit's don't-use
list in every session that chooses cells with a check of the netlist, the frozen outline in the flow's configuration,
the clock tree of our own (insertion and skew within their limits and the 60 ps aim, extracted, and the clock pin slew
at TT), setup and hold after extraction at every corner in both modes, slew and capacitance, the 16 scan chains with
buffered ports, the four-state reset simulation, the static IR drop, DRC and LVS, the per-layer RC fit and the
correlation of estimate and extraction, the hand-off views with timing models read back at SS, TT and FF, pins by data
flow, spare cells within reach with delay cells, the reset synchronizers at their pins, stage sessions that read their
wires before the constraints, the planned fanout and driver sizes before routing, port hold read one corner a session
in the final stage, and releases 1.0 to 1.5 with their sign-off runs.

What is open:

- Setup at SS has 13.6 ps to spare, against 5.5 in release 1.4 and 23.5 in release 1.3, with the same flow and about
  the same number of hold cells as release 1.4. The differences between the three layouts have not been traced path
  by path. The correlation WNS estimate reads +32.8 ps, 19.2 ps above sign-off, within the 25 ps bar.
- Review F1's same-pointer case (a resume slot claimed again with the failed item's pointer) has no directed run.
- The tree stage's estimate puts every clock net on M5, so it reads the leaf nets of the clock gates, which route on
  M2 to M4, low. Extraction added 20.5 ps of skew at SS in runs/064; estimating the clock nets from their global routes
  is not built (review T1).
- The balance and the touch-up aim at SS only (review T2), and the touch-up slows branches above macro buffers as well
  (review T3).
- One run did not repeat: runs/050, from a commit whose flow is release 1.0's, on an earlier machine with other jobs
  beside it; none of its files survive, so its cause is not known (runs/053). Every later clean run up to runs/063
  repeated its predecessor; runs/064 was the only run of release 1.5 and has not been repeated.
- The counter copy rule is checked in three reset cases and after power-on; other lengths and phases of the resets
  rest on the reasoning in doc/plan.rst (Ring node), with no run or proof (runs/064).

RTL changes after the freeze (36ff547) need a reason from a report, a review or a failing test. Release 1.4 has two:
the reserved fingerprint (specification) and the ring node's counter copies (two directed runs that fail on release
1.3's ring node). Release 1.5 has one: the counter copies through either reset (three testbench parts that fail on
release 1.4's ring node). The outline is in the locked limits and in `flow/config.mk`.

The block is flat, so flat timing across a hierarchy does not apply.

## Building and testing

The test command is `.ci/run`. It installs the Debian packages it needs and runs `make ci`:

- `/usr/bin/python3 -m pytest tests/test_model.py tests/test_views_arcs.py tests/test_pin_table.py` (the reference model, the model writer and the pin table writer),
- `signoff run signoff/lookup_engine.toml --only lock,design,bench,mutants,coverage`,
- the flow from synthesis through detailed placement (`make place`), which stops on an unconstrained endpoint, a
  constraint that matches nothing, an illegal macro or an unconnected supply,
- `scripts/check_floorplan.tcl` on the placed database (the frozen outline among its items), and its bad input in
  `tests/cases/floorplan_bad`,
- `scripts/check_dont_use.tcl` on the placed database, and its bad input in `tests/cases/dont_use_bad`,
- `signoff run --early` on the placed database,
- `scripts/sim_reset_x.sh`, the four-state reset simulation in Icarus.

The function checks and the reset simulation run beside the flow, and `signoff run --early` beside the other checks of
the placed design, each into a log of its own under `build/ci` that is printed when it ends. Every step runs whatever
the others gave, and the last line is `ci: 9 passed, 0 failed` or names the steps that failed. On a scratch clone of
7a36895 with a model test that fails and a synthesis hook that stops, it ended `ci: failed: pytest place
check-floorplan early floorplan-bad` after the function checks and the reset simulation had run, and make failed.

`make signoff` rebuilds every result from a clean start: the flow stages `synth`, `floorplan`, `place`, `cts`, `grt`,
`route`, `fill`, `eco` (the repair on the routed database, with extraction in a session of its own) and `final`, each
rerunning only when the content of its inputs changes. It then runs `signoff run signoff/lookup_engine.toml` and our own
checks on the final database (`make signoff-base`), and its last step fails if any of them failed, naming them.
`make signoff-run` runs them without rebuilding. The own checks are: the clock tree over every
sink on `4_cts.odb` and `6_final.odb`, the SLVT share, the correlation of estimate and extraction, the floorplan and pin
sides, the reach of the spare cells (`scripts/check_spare_reach.tcl`, every logic cell within 50 um of a group), the
scan shift simulation through every chain, and the cells of the don't-use list (`scripts/check_dont_use.tcl`). The `final` stage reads port hold on the final database one corner a
session (SS, TT, FF), as sign-off picks its reference register, and stops when a reading is under the repair stage's
3 ps margin. `make signoff-run SIGNOFF_FLAGS=--record` renews
`runs/signoff.csv`.

The metal fix of commit a537a6e (`eco/`) ran as `make eco1-final` at that commit: `eco/fingerprint_zero.tcl` wired the
fingerprint change into spare cells of release 1.3's `6_final.odb`, `eco/route_touched.py` routed the changed nets in a
scratch copy that held every other wire, and `signoff/lookup_engine_eco1.toml` signed it off. The Makefile of later
commits has no such targets, and the patches of `eco/` no longer apply, because the RTL carries the change.

At 12 threads on a machine of 15 cores and 47 GB, runs/064 took 17 minutes to the tree, 6 minutes
of global routing and its repair, 35 minutes of detailed routing (30.4 GB), 26 and 22 minutes for the two rounds of the
repair stage, 6 minutes for the final stage and 20 minutes for the sign-off run and our own checks, 2 h 12 min in all
(runs/063 2 h 18 min, runs/060 1 h 52 min, when the repair stage's second round found nothing to repair). The machine of runs/055, which took 3 h 8 min for the same stages,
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
| `eco/` | the metal fix of commit a537a6e on release 1.3's database (patches of RTL, model and testbench, the edit and its router); runs at that commit only |
| `scripts/` | our own checks and simulations |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, integration notes, review table, verification |
| `runs/` | table of runs and a record of each run that decided something |
