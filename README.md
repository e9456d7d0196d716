# lookup_engine

`lookup_engine` is the remote key lookup engine of a client RDMA NIC. The host posts a 256-bit key, and the engine
hashes it with CRC-64, reads the bucket of a hash table in remote memory with an RDMA READ, follows the fingerprint
match or the overflow chain, reads the item, checks its CRC-32C, version and key, and returns the item on a 512-bit
completion link. Up to 512 lookups are in flight at once, one in each context. The block is flat, in ASAP7 at
1.0625 GHz (941 ps), with about 56,500 standard cells as placed (62,016 instances as routed in release 1.3, with the clock tree,
hold buffers and 672 spare cells) and 24 SRAM macros, built with OpenROAD-flow-scripts and our own Tcl hooks.

![Routed layout](doc/layout.png)

The picture shows the floorplan of the routed block of release 1.3 (runs/060). The macros are filled by type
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

Release 1.3 is commit 0b94c0e, the design and flow of runs/060. Its clean run passes sign-off with the release bars
and every one of our own checks, the correlation of estimate and extraction among them, so the block is signed off in
our terms. The figures in this README come from runs/060 unless a row names another run.

Release 1.4 is commit a537a6e (runs/062), and it is not signed off. It is release 1.3's database with one functional
change in metal: fingerprint 0 is kept for slots that the host's table writer has claimed but not finished, so the key's
fingerprint is 1 where hash bits 63:50 are 0 (doc/interface.rst). The fix takes 12 spare cells (six NAND2, two AOI22
used as NAND2, three NOR2 and an AO22) of the groups `spare_31`, `spare_47` and `spare_23`, 9.1 to 22.0 um from the
context write register, and routes 29 nets again on M2 to M4. No cell was added, removed, moved or resized, and M7, the
supply mesh on M8 and M9 and the vias from V6 up are as release 1.3 drew them. M1 to M6 and V1 to V5 changed, because
the register outputs that the fix taps are routed again whole and their old wires reached M6. In its clean run (runs/062), release 1.3's configuration passes on the rebuilt
database, and the fix's configuration ends `SIGNOFF OPEN` with three rows of `signoff/pending` open: one corner-spacing
marker that the fix's router left (routing and DRC), and 22 registers that `equiv` leaves undecided (below). Timing,
the clock tree, power and every other figure of the fixed database equal release 1.3's; the new paths have +397.3 ps
of setup at SS, and hold from the register into the store at FF rose from +8.3 to +13.7 ps.

Release 1.3 against release 1.2: spare cells within 44.8 um of every logic cell, with a delay cell in each of the 48
groups; `rst_n` above the item buffer with both stages of its synchronizer beside its port buffer; scan chains in
east-west bands; a clock tree whose balance slows the early branches and moves late macro buffers onto earlier leaves
(42.4 ps of skew at SS extracted, 4 of 24 macros after their feeders' mean by up to 4.3 ps); 5 ps of hold into the
macros in the repair stage; the driver rule at 130 ps; and port hold read one corner a session in the final stage.

### Releases

Each release is the commit that its clean run built: `git checkout COMMIT`, link `build/` to an empty folder and run
`make signoff`. The repository holds no release tags, so a clone finds a release by its commit. Release 1.3 still
builds from 0b94c0e, whose flow is the base of every later commit. Its checkout lacks the locked limits of the fix's
configuration (`signoff/lookup_engine_eco1.limits.toml`), so its sign-off fails the lock check where the newer lock is
present; everything else of it runs as it did.

| release | commit | clean run | verdict of the clean run |
|---|---|---|---|
| 1.0 | 44cd05b | runs/051 | `SIGNOFF PASS` (27 passed; 29 with `--release`); own checks pass but correlation (6 of 200 paths over 5%), so not signed off in our terms |
| 1.1 | 19af202 | runs/055 | `SIGNOFF PASS` (28 passed; 29 with `--release`); own checks pass but correlation (15 of 200), not signed off in our terms |
| 1.2 | 0609937 | runs/058 | `SIGNOFF PASS` (28 passed; 29 with `--release`); own checks pass but correlation (2 of 200), not signed off in our terms |
| 1.3 candidate, not released | 2b9b0b8 | runs/059 | `SIGNOFF PASS` (28 passed; 29 with `--release`); correlation passes, clock tree check fails (skew 95.8 ps extracted at SS, limit 80 ps) |
| 1.3 | 0b94c0e | runs/060 | `SIGNOFF PASS` (28 passed; 29 with `--release`); every own check passes (0 of 200 paths over 5%, skew 42.4 ps extracted at SS) |
| 1.4, not signed off | a537a6e | runs/062 | release 1.3's configuration `SIGNOFF PASS` on the rebuilt database (28 passed; 29 with `--release`); the fix's configuration `SIGNOFF OPEN` (26 passed; open: equiv, routing, drc), and `SIGNOFF FAIL` with `--release` (27 passed; failed: equiv, routing, drc) |

- runs/060 ran `make signoff SIGNOFF_FLAGS=--record` from a clean clone of 0b94c0e, `build/` on an empty folder, at 12
  threads, in 1 h 52 min. The sign-off run ended
  `SIGNOFF PASS lookup_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`, and
  `signoff run signoff/lookup_engine.toml --release --out build/signoff-release` on the same database and clone ended
  `SIGNOFF PASS lookup_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`. `make signoff`
  ended `signoff: the sign-off run and every own check passed`.
- Our own checks of that run: the clock tree passes on `4_cts.odb` (292.7 ps, 31.3 ps at SS) and on `6_final.odb`
  (286.0 ps, 42.4 ps at SS; 188.4 ps, 30.4 ps at FF), SLVT is 4.04% of 62,016 instances, the correlation passes, the
  floorplan, pin sides, chains and spare groups pass, every logic cell is within 44.8 um of a spare group, and all 16
  chains shift on the final netlist.
- `make views` on its final database built every view and read each back: no port of any corner's late or early model
  reads better than flat timing by more than 2 ps (0.0 ps at the constraints' load, at most +0.2 ps at 1 fF and 20 fF).
  `doc/pins.csv` is written from its abstract LEF. Five pins on the east edge moved for `rst_n` (integration notes).
- The commits after 0b94c0e change documents, the run record and `runs/signoff.csv` only; the flow, the RTL, the
  constraints and the scripts are those of 0b94c0e.
- runs/062 ran `make signoff SIGNOFF_FLAGS=--record` from a clean clone of 7f89963, advanced to a537a6e during global
  routing (only the fix's router, its configuration and open items changed; record 062), in 2 h 49 min. Release 1.3's
  stages repeated runs/060. `.ci/run` on a clean clone of a537a6e with an empty HOME passed (`ci: 9 passed, 0
  failed`) in 16 min 56 s, niced beside that run; the commits after it change documents, `runs/signoff.csv` and the
  last message of `make signoff`, and a clean clone of 7ed0676 passed as well (`ci: 9 passed, 0 failed`, 13 min 15 s).
- `.ci/run` on a clean clone of c24fec7 (the flow of 0b94c0e) with an empty HOME passed (`ci: 7 passed, 0 failed`) in
  10 min 50 s, niced beside runs/060's global route and detailed route. Earlier, a clean clone of ec19e6c passed in
  11 min 54 s on an idle machine.

The table gives the figures of runs/060 (commit 0b94c0e), with release 1.2's (runs/058) where they differ.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup after extraction, SS | 941 ps, slack >= 0 | +23.5 ps (func; release 1.2 +12.1); +177.4 ps at TT, +225.5 ps at FF | runs/060 |
| hold after extraction, both modes | slack >= 0 | +4.2 ps at FF (inside the ring node; release 1.2 +3.1 into a macro), +13.7 ps at TT, +19.3 ps at SS; hold into every macro at FF at least +5.4 ps (the SRAMs have a typical view only, derated) | runs/060 |
| shift mode setup, SS, 10 ns | slack >= 0 | +4.95 ns | runs/060 |
| insertion delay, skew (own check, every sink) | 350 ps, 80 ps | 292.7 ps, 31.3 ps at SS after the tree; 286.0 ps, 42.4 ps at SS and 188.4 ps, 30.4 ps at FF extracted (release 1.2: 284.5 ps, 50.8 ps at SS) | runs/060 |
| skew aim (plan) | 60 ps | 42.4 ps extracted at SS, met | runs/060 |
| macros after their feeders' mean (plan) | none, or named | 4 of 24, up to 4.3 ps at SS extracted, named in record 060 (release 1.2: 12 of 24, up to 9.6 ps) | runs/060 |
| clock pin slew at TT (signoff) | 60 ps (flow's aim 54) | 45.2 ps (release 1.2 48.5 ps) | runs/060 |
| port registers from mean arrival (signoff) | 47 ps | all within (16.1 ps) | runs/060 |
| slew and capacitance | limits of the cells, 320 ps at SS | no pin over (electrical check passes) | runs/060 |
| lookup interval, workload run | at most 8.0 cycles | 7.646 cycles | runs/060 |
| contexts | 512 | 512 | RTL |
| cells at synthesis | about 56,500 as placed | 54,383 | runs/060 |
| cells as routed | about 67,000 with the tree and hold buffers | 62,016 placed instances, 11,832 registers (48 of them spare flops); 3,100 hold cells in `6_final.odb` (3,094 from the tree stage, 4 from the global route, 2 from the repair stage, counted in the databases; release 1.2 3,169); 672 spare cells in 48 groups, 48 of them delay cells | runs/060 |
| spare cells within reach (plan) | every logic cell within 50 um of a group | 44.8 um at most (release 1.2 91.3 um) | runs/060 |
| outline (locked) | die area 48,070 to 48,071 um2 | core 266.112 x 166.320 um, die 274.752 x 174.960 um (48,070.6 um2) | runs/060 |
| SLVT share | at most 28% of instances | 4.04% | runs/060 |
| DRC (router and deck), LVS | clean | 0 router violations, 0 deck violations beyond a stock block's, LVS passes | runs/060 |
| static IR drop, workload activity | 3% per rail | 1.15% (8.05 mV) | runs/060 |
| power, workload | | 181.2 mW, 158.0 mW of it in the macros | runs/060 |
| mutants | 85% of 30, 70% of 20 | 29 of 30, 18 of 20; the three survivors are in doc/testbench.rst | runs/060 |
| coverage | 90% lines and branches | 100% lines, 99.3% branches | runs/060, CI |
| scan chains | 16, chain 15 on ring_clk | 15 chains on clk and one of 413 on ring_clk, a buffer at each of the 32 ports; all 16 shift on the final netlist | runs/060 |
| RC fit and correlation | 5% per layer and on 200 paths, 25 ps WNS | per layer -1.1% to +2.8%; 0 of 200 paths over 5% (6 over 4%, largest 4.59%, mean +0.11%; release 1.2 2 of 200); WNS +21.9 ps estimated against +23.5 ps at sign-off | runs/060 |
| timing models against flat timing | no port better by more than 2 ps | 0.0 ps worst at SS, TT and FF, +0.2 ps at 1 and 20 fF | runs/060 |
| port slack, own reading against sign-off | within 0.5 ps | `make port-slack` reads input hold at 19.3, 13.7 and 5.0 ps at SS, TT and FF on the final database, one corner a session, as the final stage does; sign-off's worst hold at SS and TT is the same port path at the same slack | runs/060 |

The placed design holds 18% more cells than the first estimate of about 48,000, before the tree and hold buffers.
About 8,000 of them are inverters that restore the polarity of flops, because every ASAP7 flop with a scan twin has only a
QN output. doc/plan.rst gives the measured size, with the breakdown by unit of runs/001. Nothing was cut or added to move
the figure.

What is closed: the specification and review table, the reference model and the two Murphi models, the full-size RTL
(frozen), the testbench with its throughput figure, mutants and coverage (both in CI), the constraints of both modes,
the flow from RTL to GDS with the repair on the routed database as a stage of its own, the clock tree of our own
(insertion and skew within their limits and the 60 ps aim, extracted, with the macro clock buffers aimed at their
feeders, and the clock pin slew at TT), setup and hold after extraction at every corner in both modes, hold into the
macros with 5 ps at FF, slew and capacitance, the 16 scan chains with buffered ports, the four-state reset simulation,
the static IR drop, DRC and LVS, the per-layer RC fit and the correlation of estimate and extraction, the hand-off
views with timing models that read every port's flat slack with the derates (read back at SS, TT and FF), pins by data
flow, spare cells within reach with delay cells, the reset synchronizers at their pins, stage sessions that read their
wires before the constraints, the planned fanout and driver sizes before routing, port hold read one corner a session
in the final stage, and releases 1.0 to 1.3 with their sign-off runs. For release 1.4: the rule in the
specification, model and testbench as patches with four directed runs that fail on release 1.3's RTL, the metal fix in
spare cells with no cell added, moved or resized and 29 nets routed again, its plan and review (F1 to F5), and a
sign-off configuration that passes everything but the three open items below.

What is open:

- Release 1.4 is not signed off. One corner-spacing marker on M3 (18.1 nm against 20 nm) at (152.84, 80.25) um,
  between a via of bit 2's rerouted register output and a via of a held net, fails the routing check and the deck's
  M3.S.6. The fix's router holds new wires to the spacing of the held wires but not to their corner spacing, and its
  keep-out rounds cleared seven of eight such markers (record 061, `signoff/pending`).
- `equiv` of release 1.4 leaves 22 registers of the CRC-32C data term undecided at its fixed effort, because the
  patched RTL's synthesis maps their XOR trees differently from release 1.3's. `scripts/check_equiv_rest.sh` proves
  the miter that it leaves with BDDs, and the item stands as a limit of the tool (`signoff/pending`).
- The fix routes the 14 register outputs that it taps again whole, so M5, M6, V4 and V5 changed too. Routing only a
  branch onto each old wire left the nets open in the router (record 061).
- Review F1's same-pointer case (a resume slot claimed again with the failed item's pointer) has no directed run.
- Two paths outside the 200 of the correlation check read high: `u_completion.halves[0].memory.macro/addr_in[0]`
  (+9.69%) and `u_completion.port.entries[1].entry_gate.gate_clone_17/ENA` (+6.02%). Both run through the cone of
  `u_completion.queue.count[0]`, where the estimate reads the nets of weak drivers 17 to 36% above extraction, and
  both are outside the 200 only by their slack. A change of slack can bring them back (record 060).
- Four macros are still clocked after their feeders' mean, by up to 4.3 ps at SS extracted (`u_completion.halves[1]`,
  `u_item_buffer.lanes[0]` and `[1]`, `u_context_store.banks[0].fields[5]`), because their buffers are at the top of
  their ladder and no earlier leaf is within reach. Hold into them is held by the repair stage's margin.
- The tree stage's estimate puts every clock net on M5, so it reads the leaf nets of the clock gates, which route on
  M2 to M4, low. Extraction added 11.1 ps of skew at SS in runs/060 and 35.8 ps in runs/059; estimating the clock
  nets from their global routes is not built (review T1).
- The balance and the touch-up aim at SS only (review T2), and the touch-up slows branches above macro buffers as well
  (review T3). Neither acted on runs/060's routed tree.
- One run did not repeat: runs/050, from a commit whose flow is release 1.0's, on an earlier machine with other jobs
  beside it; none of its files survive, so its cause is not known (runs/053). Every later clean run repeated its
  predecessor, and on the present machine a clean run of release 1.1's flow repeated runs/055's databases through the
  repair stage (runs/056).

RTL freeze: the RTL is frozen at commit 36ff547, and the outline is in the locked limits. From here on an RTL change needs a
reason from a report, a review or a failing test.

The block is flat, so flat timing across a hierarchy does not apply.

## Building and testing

The test command is `.ci/run`. It installs the Debian packages it needs and runs `make ci`:

- `/usr/bin/python3 -m pytest tests/test_model.py tests/test_views_arcs.py tests/test_pin_table.py` (the reference model, the model writer and the pin table writer),
- `scripts/check_equiv_rest.sh` on its bad input in `tests/cases/equiv_rest_bad`,
- `signoff run signoff/lookup_engine.toml --only lock,design,bench,mutants,coverage`,
- the same for release 1.4 (`make eco1-function`): the patches of `eco/` applied to a copy in `build/eco1/src` and
  `signoff run signoff/lookup_engine_eco1.toml --only lock,design,bench,mutants,coverage` on it,
- the flow from synthesis through detailed placement (`make place`), which stops on an unconstrained endpoint, a
  constraint that matches nothing, an illegal macro or an unconnected supply,
- `scripts/check_floorplan.tcl` on the placed database, and its bad input in `tests/cases/floorplan_bad`,
- `signoff run --early` on the placed database,
- `scripts/sim_reset_x.sh`, the four-state reset simulation in Icarus.

The function checks of both releases and the reset simulation run beside the flow, and `signoff run --early` beside
the floorplan checks, each into a log of its own under `build/ci` that is printed when it ends. Every step runs
whatever the others gave, and the last line is `ci: 9 passed, 0 failed` or names the steps that failed. On a scratch clone of 7a36895 with
a model test that fails and a synthesis hook that stops, it ended `ci: failed: pytest place check-floorplan early
floorplan-bad` after the function checks and the reset simulation had run, and make failed.

`make signoff` rebuilds every result from a clean start: the patched RTL's synthesis (`eco1-synth`), the flow stages
`synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `fill`, `eco` (the repair on the routed database, with extraction
in a session of its own) and `final`, which give release 1.3's database, each rerunning only when the content of its
inputs changes, and the fix on that database (`eco1-final`, below). It then signs off both:
`signoff run signoff/lookup_engine.toml` and our own checks on release 1.3's database (`make signoff-base`, beside the
fix's stage), and `signoff run signoff/lookup_engine_eco1.toml` and the same checks on the fixed database
(`make signoff-eco1`, with `scripts/check_equiv_rest.sh` for the equivalence points that sign-off leaves undecided).
`make signoff-run` runs both without rebuilding. The own checks are: the clock tree over every
sink on `4_cts.odb` and `6_final.odb`, the SLVT share, the correlation of estimate and extraction, the floorplan and pin
sides, the reach of the spare cells (`scripts/check_spare_reach.tcl`, every logic cell within 50 um of a group), and
the scan shift simulation through every chain. The `final` stage reads port hold on the final database one corner a
session (SS, TT, FF), as sign-off picks its reference register, and stops when a reading is under the repair stage's
3 ps margin. `make signoff-run SIGNOFF_FLAGS=--record` renews
`runs/signoff.csv` for both configurations.

The fix of release 1.4 is `make eco1-final`: `eco/fingerprint_zero.tcl` wires it into spare cells of release 1.3's
`6_final.odb` and writes its change list (`fingerprint_zero_changes.txt` in the fix's reports), `eco/route_touched.py`
routes the changed nets in a scratch copy that holds every other wire and copies them back, and the flow's own final
stage makes the final database, its extraction and GDS under `build/orfs/results/asap7/lookup_engine/eco1`. Its
sources are release 1.3's with the patches of `eco/` (`make eco1-source` writes them to `build/eco1/src`), and
`make eco1-frozen-bench` runs the patched testbench on release 1.3's RTL. At 12 threads on a machine of 15 cores and 47 GB, runs/060 took 17 minutes to the tree, 7 minutes
of global routing and its repair, 30 minutes of detailed routing (29.6 GB), 23 and 2 minutes for the two rounds of the
repair stage (the second found nothing to repair), 7 minutes for the final stage, 15 minutes for the sign-off run and
11 minutes for our own checks, 1 h 52 min in all (runs/058 the same). The machine of runs/055, which took 3 h 8 min for the same stages,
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
| `eco/` | release 1.4's fix: the patches of RTL, model and testbench, the script that builds the patched copy, and the metal fix and its router on release 1.3's database |
| `scripts/` | our own checks and simulations |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, integration notes, review table, verification |
| `runs/` | table of runs and a record of each run that decided something |
