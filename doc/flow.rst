Implementation flow
===================

The lookup engine goes from RTL to GDS through OpenROAD-flow-scripts (ORFS) on the ASAP7 platform. Our Makefile runs
each ORFS stage as a target of its own, and our Tcl hooks make the decisions that ORFS leaves open: the outline, the
macro and pin placement, the power grid, the scan chains, the clock tree below the tree builder, the repair on the
routed database and the margins of each repair.
A next block can take the flow over by writing its own ``flow/config.mk`` and hooks, and keeping the Makefile and the
platform set-up. Each figure names its run: runs/045 is the first pass of this block through every stage, with the
stock clock tree and no ``eco`` stage, and runs/047 the first with the current flow.

Stages
------

Each stage reruns only when the content of its inputs changes. The Makefile hashes the files that a stage reads into
``build/stamps/STAGE.hash`` and rewrites the hash only when it differs, so a file that is checked out again or touched
without a change leaves its stage alone. ``make signoff`` starts from a clean build and runs every stage, then
``signoff-run``.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - target
     - result (``build/orfs/results/asap7/lookup_engine/base``)
     - work
   * - ``platform``
     - ``build/platform/asap7``
     - run-time copy of the ASAP7 platform with our cell lists and limits (``flow/setup_platform.sh``)
   * - ``synth``
     - ``1_2_yosys.v``, ``1_synth.odb``
     - flat synthesis at the slow corner and the real clock, then the constraint check and the scan flop swap
   * - ``floorplan``
     - ``2_floorplan.odb``
     - outline, macros, pins, taps, power grid, timing repair to zero setup slack
   * - ``place``
     - ``3_place.odb``
     - spare cell groups, global placement, scan stitching into 16 chains and the spare flops, repair of slew and
       capacitance, detailed placement
   * - ``cts``
     - ``4_cts.odb``
     - root buffer at the ``clk`` pin, clock gates cloned and registers clustered behind drivers, the tree builder
       above the drivers, macro clock pins beside their drivers, then the drivers balanced in a session of its own,
       which writes its estimate as SPEF, the repair in another that reads those wires before the constraints
       (planned fanout and driver sizes first), and the clock pin slew read at TT alone
   * - ``grt``
     - ``5_1_grt.odb``
     - global routing without repair (``5_1_1_grt_routes.odb``, its estimate as SPEF), then the repair in a session of
       its own that reads those wires before the constraints
   * - ``route``
     - ``5_2_route.odb``
     - detailed routing, no repair
   * - ``fill``
     - ``5_3_fillcell.odb``
     - filler and decap cells of all three flavours
   * - ``eco``
     - ``5_4_eco.odb``, then ``5_route.odb``, ``5_route.sdc``
     - two rounds, each an extraction in a session of its own and a timing repair with the extracted parasitics, the
       changed nets routed again and the fill redone; a round with nothing to repair passes its database on unchanged.
       The first round repairs the filled database, clock included; the second repairs the data paths that the
       extraction of the first round's result still shows
   * - ``final``
     - ``6_final.odb``, ``6_final.gds``, ``6_final.v``
     - extraction, the final report with our checks, the final timing reports in a session that reads the extraction
       before the constraints, and the merged GDS
   * - ``signoff-run``
     - ``build/signoff``
     - ``signoff run`` on the final database in both modes, then our own checks (clock tree on ``4_cts.odb`` and
       ``6_final.odb``, SLVT share, correlation, floorplan and pin sides, scan shift through every chain)
   * - ``views``
     - ``build/views``
     - hand-off views of the final database, each read back once (below)

The fill target overrides the platform's filler list. The filler placer wants a filler of each flavour that the rows
hold, and stopped on ``DPL-0050`` (no fillers found for RVTN) with the LVT fillers alone. The ``eco`` stage fills again
with the same list.

Hooks
-----

ORFS sources each hook from the variable in ``flow/config.mk``. ``flow/checks.tcl`` holds the procedures that the hooks
share, and every check in it fails the stage with an ``FLW`` error.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - file
     - variable
     - what it decides
   * - ``post_synth.tcl``
     - ``POST_SYNTH_TCL``
     - the constraints must pass ``check_setup`` as read, then ``scan_swap.tcl`` swaps every flop for its scan twin
       by odb (``scan_replace`` crashes on ASAP7) with SE on ``scan_en``
   * - ``floorplan.tcl``
     - ``PRE_FLOORPLAN_TCL``
     - the kit's don't-use list ahead of the stock session's sizing, and die and core from ``FLOORPLAN_OUTLINE``
       (the frozen outline, set in ``flow/config.mk``), else from 54% utilization of the synthesized area at 1.6:1 on a
       2.16 um grid
   * - ``pins.tcl``
     - ``FOOTPRINT_TCL``
     - every port on its edge and layer (Plan of the lookup engine, Pins), the link pins of each half edge in the
       order of their logic (``pin_targets.tcl``, written by ``scripts/write_pin_targets.tcl``), three tracks apart
   * - ``macros.tcl``
     - ``MACRO_PLACEMENT_TCL``
     - the 24 macros as facing pairs along the data flow, R0 or MY only, with 2 um halos
   * - ``pdn.tcl``
     - ``PDN_TCL``
     - M1 and M2 rails, M5 and M6 straps, the M7 to M9 mesh, and ``VDD`` and ``VSS`` pins on M8 and M9
   * - ``check_supply.tcl``
     - ``POST_PDN_TCL``
     - every supply pin on ``VDD`` or ``VSS``, and a connected grid
   * - ``post_floorplan.tcl``
     - ``POST_FLOORPLAN_TCL``
     - SLVT share after the floorplan's repair, and ``scan_en`` left free for the rest of the flow
   * - ``spares.tcl``
     - ``PRE_GLOBAL_PLACE_TCL``
     - the spare cell groups on their grid and where the grid leaves rows over 45 um from a group, fixed, with a
       blockage where each group's flop will go (Spare cells)
   * - ``post_global_place.tcl``
     - ``POST_GLOBAL_PLACE_TCL``
     - ``scan_stitch.tcl``, then the spare flops in the places that the blockages held, then ``port_cells.tcl``
   * - ``port_cells.tcl``
     - sourced by ``post_global_place.tcl``
     - each port's buffer moved into the row beside its pin, and the first stage and test bypass of the reset
       synchronizers behind ``rst_n`` and ``ring_rst_n`` beside their buffer, for detailed placement to legalize
   * - ``scan_stitch.tcl``
     - sourced by ``post_global_place.tcl``
     - 16 chains by location, 0 to 14 on ``clk``, each in its own east-west band, west through the lower half and
       back east through the upper half, and 15 on ``ring_clk`` as a serpentine, and a ``BUFx2`` LVT buffer beside
       each of the 32 scan ports
   * - ``pre_resize.tcl``, ``post_resize.tcl``
     - ``PRE_RESIZE_TCL``, ``POST_RESIZE_TCL``
     - ``test_mode`` freed for ``repair_design`` so that its net gets buffers, then held again
   * - ``post_place.tcl``
     - ``POST_DETAIL_PLACE_TCL``
     - legal placement, constraints, supplies, SLVT share and the placed timing report
   * - ``pre_cts.tcl``
     - ``PRE_CTS_TCL``
     - the placer's buffers on ``clk`` removed and a ``BUFx24`` SLVT root locked beside the pin, then each macro
       clock pin on a ``BUFx6f`` SLVT buffer of its own beside it, which the tree builder takes as a sink
   * - ``clock_gates.tcl``
     - sourced by ``pre_cts.tcl``
     - every clock gate cloned once for each local cluster of at most 24 of its registers and 20 um, each clone with
       the gate's clock, enable and ``scan_en`` and placed in the middle of its cluster, ``BUFx4`` buffers on the
       clones' test enables (8 clones each), and the free ``clk`` registers in the same clusters behind buffers, all
       SLVT
   * - ``clock_sizes.tcl``
     - sourced by ``clock_gates.tcl`` and ``clock_balance.tcl``
     - the size of each gate and driver from its cluster's register count and extent, and the 20 um cluster span
   * - ``post_cts.tcl``
     - ``POST_CTS_TCL``
     - sources ``clock_leaves.tcl``
   * - ``clock_leaves.tcl``
     - sourced by ``post_cts.tcl``
     - each net from a last branch point of the builder's H-tree to its leaf buffers split into groups of at most
       four leaves, each behind a buffer of the branch's size placed in the middle of its group
   * - ``load_wires.tcl``
     - sourced by every session below that times or repairs
     - ``load_with_wires``: the database, then its wires as SPEF at every corner (the stage's estimate, or the
       extraction), then ``constraints/func.sdc`` with the tree built, so that the port budgets count from the register
       that the clock with its wires reaches nearest the mean, as sign-off picks it; the picks are logged
       (``FLW-0993``), and a net that the SPEF left without parasitics stops the stage (``FLW-0992``)
   * - ``cts_balance.tcl``
     - run by the Makefile
     - the tree builder's database with the constraints, ``clock_balance.tcl``, then ``4_2_cts_balance.odb`` and its
       placement estimate as SPEF
   * - ``cts_repair.tcl``
     - run by the Makefile
     - the balanced tree through ``load_with_wires``, repair at the tree's margins, ``critical_nets.tcl`` and the repair
       again, legal placement, a hold-only pass and a second legalization (the first one left 49 input ports under the
       margin), and the port hold at each corner against the tree's hold margin (``FLW-0917``, endpoints under it named by
       ``FLW-0918``)
   * - ``critical_nets.tcl``
     - sourced by ``cts_repair.tcl``
     - planned fanout: each net of more than 40 loads whose driver is within 30 ps of the worst setup slack at SS gets
       its loads split by location into groups of at most 16, each behind a ``BUFx4f`` placed in the middle of its group;
       driver sizes: each driver within 130 ps of the worst with more than 100 ps of output slew at SS goes to the next
       larger cell of its function and flavour, up to three rounds (Plan of the lookup engine, Planned fanout and driver
       sizes)
   * - ``clock_slew.tcl``
     - run by the Makefile with ``CORNERS=typ``
     - the clock pin slew of the tree database at TT alone: the five worst pins with their drivers, a warning over the
       tree's aim of 48 ps and a failure over sign-off's 60 ps
   * - ``clock_balance.tcl``
     - sourced by ``cts_balance.tcl``
     - before the repair, each clock gate, cluster driver or macro buffer that the builder hung above the leaves moved
       onto the nearest leaf net (``FLW-0932``); then, up to four rounds, the topmost branch buffer of the clk tree whose
       clusters all arrive more than 12 ps before the latest cluster at the top of its size ladder, and that has no
       macro clock buffer below it, one flavour slower (``slow_early_branches`` in ``clock_sizes.tcl``, ``FLW-0934``),
       the wire estimate made again before each reading of the arrivals; then each clock gate and cluster driver one
       size up or down toward the mean arrival of all clusters at the slow corner, or 20 ps below the latest cluster
       at the top of its ladder where that is later (10 ps band, up to four rounds), keeping the sizes of the narrowest round, never
       below the size that ``clock_sizes.tcl`` gives its cluster, and an early driver already at that size one
       flavour slower; each macro clock buffer toward 8 ps before the mean arrival of the registers that feed its
       macro, keeping the size of the last round, and each macro against its feeders logged (``FLW-0948``)
   * - ``pre_grt.tcl``, ``grt_wires.tcl``
     - ``PRE_GLOBAL_ROUTE_TCL``, ``POST_GLOBAL_ROUTE_TCL``
     - the margins of global routing; the routes' estimate written as SPEF (``SKIP_INCREMENTAL_REPAIR = 1``: the stock
       session read the tree stage's constraints before any wire, so it routes only)
   * - ``grt_repair.tcl``
     - run by the Makefile
     - the routed database through ``load_with_wires``, then the stock stage's repair (design rules, then timing, each
       with detailed placement and an incremental route), ``post_grt.tcl`` (SLVT share, placement, supplies,
       constraints, reports), the port hold against the stage's margin, the guides and ``5_1_grt.odb``
   * - ``eco_extract.tcl``
     - run by the Makefile
     - the round's input extracted with the platform's rules (``5_4_eco.spef`` from ``5_3_fillcell.odb``, then
       ``5_5_eco.spef`` from ``5_4_eco.odb``)
   * - ``eco.tcl``
     - run by the Makefile
     - the extraction through ``load_with_wires``, so that the port budgets count from sign-off's register, then the
       SPEF read over a placement estimate, so that the nets the stage changes are estimated, then, in the first
       round only, the clock tree touched up where routing left it (drivers sized up for the clock pin slew, a cluster
       still over it halved, then, while clk's arrivals at SS spread over 56 ps, early branch buffers and early
       clusters moved to a slower flavour, the extraction read again after each round), repair at the ``eco`` margins with a 20% slew margin, no buffer
       removed, gate cloned or pin swapped, then RVT ``BUFx2`` cells at hold endpoints still
       under the margin, 5 ps at macro inputs (``ECO_MACRO_HOLD_SLACK_MARGIN``, ``FLW-0939``), only new and resized
       cells legalized, and the changed nets routed again together with every
       net whose wire was cut on a pin at a router tile edge (the cause of ``DRT-1231``)
   * - ``pre_final.tcl``
     - ``PRE_FINAL_REPORT_TCL``
     - resistance for M8 and M9 (PSM-0021 otherwise), and the extracted SPEF read at every corner
   * - ``post_final.tcl``
     - ``POST_FINAL_REPORT_TCL``
     - placement, supplies, constraints and SLVT share on the final database
   * - ``final_timing.tcl``
     - run by the Makefile
     - the final database's reports and port hold, with ``6_final.spef`` read before ``constraints/func.sdc`` and
       ``scan_en`` at its functional value
   * - ``scripts/port_slack.tcl``
     - run by the Makefile after ``final_timing.tcl``, once for each of SS, TT and FF
     - port hold on the final database with one corner loaded, as sign-off picks its reference register, stopping the
       stage (``PORT_HOLD_STOP=1``) when a reading is under the ``eco`` stage's hold margin of 3 ps
   * - ``wire_rc.tcl``
     - ``LAYER_PARASITICS_FILE``
     - layer RC of the estimates from ``layer_rc.tcl``, with the clock wire estimated on M5

Configuration of a block
------------------------

A block sets the following in its ``flow/config.mk``. The rest is the platform's.

========================================  ==========================================================================
setting                                   this block
========================================  ==========================================================================
design and threads                        top from ``design.json``, ``NUM_CORES = 12`` (runs up to runs/049 used 6;
                                          runs/049 at 6 threads and runs/051 at 12 gave the same routed results,
                                          and runs/050 did not repeat, for a cause not found, runs/053)
flavours                                  ``ASAP7_USE_VT = LVT RVT SLVT``, LVT first because it gives the flops,
                                          ties and fillers
macros                                    ``ADDITIONAL_LEFS`` and ``ADDITIONAL_LIBS`` of the three SRAMs
corners                                   ``CORNER = WC`` for synthesis, ``CORNERS = slow fast`` for repair, with the
                                          macros' typical view in both
constraints                               ``SDC_FILE`` and ``FLOW_SDC_FILE`` (``constraints/func.sdc``),
                                          ``ABC_CLOCK_PERIOD_IN_PS = 941``
synthesis                                 read_slang, no adder map, ``SYNTH_ARGS = -noabc``, ``ABC_AREA = 0``, so that
                                          ABC maps for delay
placement                                 ``PLACE_DENSITY = 0.62``, ``MACRO_PLACE_HALO = 2 2``
clock tree                                ``CTS_ARGS`` names the roots (``-clk_nets {clk_root ring_clk}``), so the
                                          tree builder stops at the clock gates and cluster drivers, and asks for
                                          leaves of at most 10 within 30 um and SLVT buffers.
                                          ``SKIP_CTS_REPAIR_TIMING = 1`` leaves the repair to
                                          ``flow/cts_repair.tcl``.
routing                                   signals on M2 to M7, clock nets from ``MIN_CLK_ROUTING_LAYER = M5`` up,
                                          where the tree's wires are estimated
reports                                   ``SKIP_REPORT_METRICS = 1``, since our hooks write the reports we read
GDS                                       ``GDS_ALLOW_EMPTY = fake.*``, because the SRAMs have no layout
========================================  ==========================================================================

Margins
^^^^^^^

Each repair works to its own margin, set in ``flow/config.mk`` and put in place by the stage's hook.

=====================================  ======  ======  ==========================================================
stage                                  setup   hold    reason
=====================================  ======  ======  ==========================================================
floorplan and placement                0 ps    none    the clock is ideal and wires are estimated, so setup is
                                                       repaired to zero slack and no further, and hold waits for
                                                       the tree
clock tree                             20 ps   10 ps   setup keeps room for the detours and vias that routing adds
                                                       over the estimate, and hold for the few ps that routed clock
                                                       wires move the leaves
global route                           10 ps   5 ps    wires follow their routes and only the difference from
                                                       extraction is left, while detailed routing still moves wires
                                                       before the ``eco`` repair
``eco``                                5 ps    3 ps    sign-off extracts again on its own, and the nets that the
                                                       repair routes again move a little
=====================================  ======  ======  ==========================================================

The tree stage's clock pin slew aim is 48 ps at TT on its database, with wires estimated from placement
(``flow/clock_slew.tcl``): routing and extraction moved runs/055's worst pins by up to 5 ps, and the final database is
held to 54 ps, 6 ps under sign-off's limit of 60. The tree's estimate puts every clock net on M5, while the leaf nets
from the clock gates route on M2 to M4, so it reads their slew low: the second worst pin of runs/055 read under 40 ps on
the tree database and 55.1 ps at TT on the final one (``u_context_store.queues[1].queue.entries[186]``, 23 registers
behind an ICGx5). The ``eco`` stage therefore holds the clock pins to 63 ps at SS on the extraction, which is 54 ps times
the lowest ratio of SS to TT slew at runs/055's worst pins (1.17), with larger drivers and, at the largest, a halved
cluster.

Each repair stage ends by reading its port paths' hold at each corner against its own hold margin, with its own wires
and its own pick of the reference register (``FLW-0917``); ``make port-slack`` reads the same on the tree, global route
and final databases afterwards.

The ``eco`` stage holds endpoints whose hold path passes a cell that it added 5 ps above its hold margin, since those
paths are timed on estimated nets, which read slower than extraction. That allowance was not enough on long new nets:
in runs/048 the stage's own report of the path ``scan_in[12]`` to ``u_response_ingress.port_data[312]/SI``, which it
had rebuffered with two new nets of 70 and 80 um, read +21.4 ps at FF, and sign-off read -1.2 ps; the estimate had
those two nets 21 ps slower than their extraction. Hence the second round, which times the first round's changes on
their extraction; the nets that it adds itself are the short ones of delay cells at their pins. It also repairs slew
to 20% under the limit, because the nets that it adds or changes are only estimated there, and on the filled database of runs/048 the placement estimate read 19 slew violations where
extraction read 79. Without any estimate (``EST-0027``, the first pass of runs/048) a buffer that it added looked met
and drove 415 ps.

Technology set-up
-----------------

``flow/setup_platform.sh`` copies the installed ASAP7 platform to ``build/platform/asap7``, renames its ``config.mk``
to ``kit.mk`` and writes a new ``config.mk`` that includes it and then adds our restrictions. It only removes cells or
tightens limits, so the kit's DRC and LVS decks apply unchanged. Every cell name that it adds must exist as an LVT cell
of the kit, so a typing error stops the set-up instead of leaving a cell in use. Every session that sizes, buffers or
repairs sets the list: the floorplan hook, ``load_with_wires`` (tree repair, global route repair, ``eco`` and the final
timing) and the clock balance, and the stock placement, tree and global route sessions set it themselves.

==================  =========================================================================================
setting             value and reason
==================  =========================================================================================
don't-use list      the kit's list plus ``DFFHQx4``, ``DFFLQx4`` (no scan twin) and ``DFFASRHQNx1`` (an
                    asynchronous reset, which no scan flop offers)
clock-tree cells    ``BUFx4``, ``BUFx8``, ``BUFx12f`` and ``BUFx16f`` in LVT, which the block's ``CTS_ARGS``
                    replaces with the same sizes in SLVT
tie cells           ``TIEHIx1`` and ``TIELOx1`` in LVT
fillers             LVT only in the platform (the ``fill`` target overrides this with all three flavours)
Vt limit            ``SLVT_LIMIT_PCT = 28``, SLVT at most 28% of the standard cells, enforced after each repair
==================  =========================================================================================

The script also stops if the kit no longer takes its primary flavour from the first entry of ``ASAP7_USE_VT``,
because the ordering of the flavours carries the choice of flops.

The lists as the flow used them in runs/051, read off its synthesis log (the ``-dont_use`` arguments of ABC) and its
``build/platform/asap7/config.mk``:

- don't use: ``*x1p*_ASAP7*``, ``*xp*_ASAP7*``, ``SDF*``, ``ICG*`` (the kit's), ``DFFHQx4_ASAP7_75t_*``,
  ``DFFLQx4_ASAP7_75t_*``, ``DFFASRHQNx1_ASAP7_75t_*`` (ours). Synthesis maps no scan flop and no clock gate, since
  ``flow/scan_swap.tcl`` places the scan flops and the RTL instantiates its clock gates. No barred cell is placed by name
  but these, and ``scripts/check_dont_use.tcl`` fails on any other cell of the list in the placed database (CI) and in
  the final one (``make signoff``);
- clock-tree buffers: ``BUFx4_ASAP7_75t_L``, ``BUFx8_ASAP7_75t_L``, ``BUFx12f_ASAP7_75t_L``, ``BUFx16f_ASAP7_75t_L``;
- ties: ``TIEHIx1_ASAP7_75t_L`` (pin ``H``) and ``TIELOx1_ASAP7_75t_L`` (pin ``L``);
- fillers: the kit's list filtered to ``*_ASAP7_75t_L``.

Layer RC
--------

The platform's ``setRC.tcl`` comes from other designs. ``scripts/fit_rc.tcl`` fits per-layer R and C and the via
resistance to the extraction of a routed run of this block, and writes ``flow/layer_rc.tcl``, which
``flow/wire_rc.tcl`` reads for every estimate before extraction. The current file is the fit to ``6_final.odb`` of
runs/045 (commit 2cab9ae).

=====  ===========  ===========  ======================
layer  R (ohm/um)   C (fF/um)    source
=====  ===========  ===========  ======================
M1     70.4         0            platform (no signal)
M2     30.76        0.1787       fit
M3     31.95        0.1658       fit
M4     18.27        0.1899       fit
M5     19.08        0.1699       fit
M6     11.91        0.1782       fit
M7     12.53        0.1783       fit
=====  ===========  ===========  ======================

Vias are 17.2 ohm a cut on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7 and 6.3 on V8, equal to the platform's.
Whole signal nets come out at 41.4 ohm/um and 0.1756 fF/um, clock nets at 49.5 ohm/um and 0.1676 fF/um. The tree is
built with the clock wire estimated on M5 (19.1 ohm/um). The trunk routes on M5 to M7, but the leaf nets (from a
clock gate or cluster driver to its registers) go mostly on M2 and M3. The global router applies the clock layer range
(``MIN_CLK_ROUTING_LAYER``, kept in the database from the floorplan stage with the 25% adjustment) only to clock nets
that drive no register, and routes leaf nets on the signal layers. Reading the platform's ``fastroute.tcl`` again before
the global route changed nothing (runs/048). With clusters held to 20 um, a leaf is short enough that its layer costs a
few ps.

To fit another block, run the script on its routed database through ORFS and name the run::

   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=$PWD/build/orfs \
        PLATFORM_DIR=$PWD/build/platform/asap7 run RUN_SCRIPT=$PWD/scripts/fit_rc.tcl \
        FIT_RC_RUN="runs/NNN, 6_final.odb of commit XXXXXXX"

The script fails on a database without routed signal wires. ``scripts/check_correlation.tcl`` then tells whether the
estimate meets extraction within 5% per layer and on the 200 worst setup paths. On the release run, runs/051, a run
that the fit did not come from, it gave the table below, with runs/047 beside it.

=====================================  ==================  ================================  ==============================
figure                                 limit               runs/051 (fit of runs/045)        runs/047 (fit of runs/045)
=====================================  ==================  ================================  ==============================
wire capacitance per layer, M2 to M7   within 5%           +0.3% to +1.9%                    +0.5% to +2.1%
200 worst setup paths                  within 5%           6 over, largest 5.44%, mean       33 over, largest 5.98%, mean
                                                           +0.99%                            +1.21%
WNS before extraction against signoff  within 25 ps        +12.9 ps against +6.2 ps          +7.1 ps against +3.4 ps
=====================================  ==================  ================================  ==============================

On runs/051 the per-layer figures are M2 +0.3%, M3 +0.5%, M4 +0.9%, M5 +0.6%, M6 +1.9% and M7 +0.6%. The six paths over 5% end at
``u_intake.request_mask`` and are estimated at 365 to 367 ps against 347 to 350 ps extracted; the next four of that
register lie between 4.86% and 4.96%. The check's estimate also warned of one missing route to a pin
(``EST-0026``, the ``SE`` pin of ``u_context_store.item_kind[421]``). On the databases of runs/051 that flop is
``SDFHx1_ASAP7_75t_L`` through the fill and ``SDFHx2_ASAP7_75t_R`` in the final database: the repair stage resized it,
its ``SE`` pin moved 54 nm west, and the net's stored global route changed from 141 to 154 guides. The detailed route
wired the pin (no router or deck violation, LVS passes); only the estimate misses it. ``SE`` is held by the functional
mode's case analysis, so none of the 200 paths passes that pin.

Edge strips (taken out again). Wires that run along the strip between the core and the die edge extract well under the
estimate: in runs/047 the 64 um port net of ``hreq_valid`` on the M4 track next to the north edge had 6.86 fF against
11.96 fF estimated, and the paths over 5% started there. On the routed database of runs/051, 1,340 nets had a segment
inside the strips: 4.7 mm on M2, 6.0 mm on M4 and 1.8 mm on M6, besides the pin stubs on M5. Commit b945945 obstructed,
before the global route, the layers that run along each edge in its whole strip. Its global route had no overflow
(798,879 um of wire against 794,854 um), but its detailed route did not converge (runs/052): the violations stayed at
217 from the 13th to the 16th iteration and stood at 241 after the 19th, and every one of them lay in the strips or at
the core edge, where the port nets reach their pins. A
pin is 0.192 um of M5 (M4 on the west and east edges) at the die edge, and the router reaches it with a via from the
layer above or below, which the obstruction covers, or runs up on the pin's own track, which beside a supply strap's
end breaks the spacing to it. A probe with a band of 0.5 um along the die edge left open routed to one violation,
but the long wires moved into that band, and on its routed database 25 of the 200 paths were over 5% (other paths,
the estimate optimistic), against 4 on the routed database of runs/051. The obstructions are out of the flow again, so
the flow is that of release 1.0. Release 1.1 (runs/055), with the pins by data flow, has 15 of the 200 paths over 5% on its
final database; record 054 traces them to data nets, not to the port nets. Release 1.2 (runs/058), with the planned fanout and the driver rule, has
2: the first stage of the core reset synchronizer, a short path where 6 ps make 12.65%, and ``scan_out[3]`` (+5.44%).

The misses of runs/058, traced on its final database with the check's estimate against its extraction:

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 50

   * - endpoint
     - estimate
     - extracted
     - what differs
   * - ``u_core_reset.sync_pin.first_stage`` (from ``rst_n``)
     - 54.5 ps
     - 48.4 ps
     - port net 2.42 against 1.03 fF of wire (its buffer 9 um from the pin, beside the item buffer macro), buffer to
       first stage 3.99 against 3.04 fF (20 um): 2.3 ps at the port's driver, 3.8 ps at the buffer
   * - ``scan_out[3]``
     - 354.3 ps
     - 336.0 ps
     - six repeater nets from chain 3's last register across the die, each read 10 to 37% heavy
   * - ``u_completion.port.entries[1].entry_gate.gate_clone_17/ENA`` (outside the 200)
     - +6.98%
     -
     - the path runs through an AND5x1 and a NOR2x1p5 with 107 to 115 ps of slew at SS; extraction's worst path to
       the pin takes another route, so the nets were not compared one by one
   * - ``u_completion.halves[0].memory.macro/addr_in[0]`` (outside the 200)
     - +8.85%
     -
     - ``_48959_`` (185 ps of slew) and ``place11844`` drive nets along the completion macro that read 45% and 41%
       heavy (8.81 against 6.09 fF, 14.03 against 9.92 fF)

The global and detailed routes of these nets have the same length and layers to within a few percent (for
``net11843``, 84.4 um of M2 and M3 routed globally against 81.5 um in detail), so the error is in the capacitance per
micron: the per-layer fit is an average over the block, and a wire along a macro or the die edge, with no neighbour on
one side, extracts well below it (0.122 against 0.166 fF/um on M3 for ``net11843``). The fixes therefore take such
wires out of the worst paths: the reset synchronizer at its port buffer and ``rst_n`` off the macro's edge, chains that
end near their ports, and the driver rule widened to 130 ps, so that a weakly driven net cannot carry its error into a
path (Plan of the lookup engine, Planned fanout and driver sizes).

The estimate's WNS (+27.3 ps, ``u_issue.pick_context[1]``) and sign-off's (+12.1 ps) come from different paths. Sign-off's
worst path, ``u_context_store.pending[164]`` to ``u_issue.pick_context[3]``, reads +37.7 ps in the estimate, 25.6 ps
more. Its data path reads 20.9 ps (2.5%) fast, 12 ps of it at two weak drivers (``_52013_``, an AND4x1 at 223 ps of
slew, and ``_52014_``, an AND5x1 at 155 ps) whose nets extract 8 to 14% heavier than the estimate, in the dense logic
between the context store and issue. The clock reads 20.6 ps late at launch and 23.1 ps late at capture in the
estimate (the root net, on M5 to M7 with the tree's double spacing, is estimated at 17.9 fF and extracts at 11.3 fF),
which leaves 2.5 ps in the estimate's favour, and clock reconvergence adds 1.7 ps. The path lies within the 5% of the
check, but its 2.5% over 836 ps of data path is the gap.

Spare cells
-----------

The block carries spare cells, so that a functional fix after tape-out can be made in metal and vias alone.
``flow/spares.tcl`` places the groups before global placement, so that the placer works around them, and fixes every
cell in its place. Each group is one row, 5.83 um long with its flop, and holds the cells below, west to east after the
flop.

=============  =========  ======================================================================
cell           per group  what a fix uses it for
=============  =========  ======================================================================
SDFHx1         1          a missing register or pipeline stage
TIELOx1        1          holds every input of the group low
INVx2          2          an inverted term, the select of the mux
BUFx2          1          a buffer on a net that the fix makes long
BUFx4          1          the same for a longer net or more loads
BUFx2 (RVT)    1          hold on a path that the fix makes short, as the hold repair pads it
NAND2x1        2          with the inverters, any small function in two levels
NOR2x1         2
AOI22x1        1          an and-or term in one cell, or AOI21 with one input left on the tie
OAI22x1        1          an or-and term, or OAI21
AO22x1         1          a two-input mux with an inverter on the select (the kit has no MUX2)
=============  =========  ======================================================================

Most fixes after tape-out add or invert a term in a cone of logic, or move a condition by one cycle. The inverters and
the NAND and NOR gates build any such term, the complex gates and the mux do it in one level where a path is short of
time, the buffers restore the slew of a net that the fix makes long, the flop adds the cycle, and the delay cell pads
the hold of a path that a fix shortens. About 1% of the instances is the usual share for spares.

The groups are placed in two passes. The first takes a grid of 24.2 um by 96 rows (25.92 um) over the core, and gives
each point the free span of one row nearest to it within 12 um, outside the macros' 2 um halos and more than 10 um from
any second macro, so that no group lands in a channel between facing macros or where their gaps cross. The second
samples the rows outside the macros every 3 um on every second row and adds a group at the allowed place nearest the
sample farthest from every group, until every sample lies within 45 um of one. Where no allowed place reaches a sample,
the group goes into the channel. On the floorplan of runs/058 the first pass gives 43 groups and the second 5, one of
them in the gap between the context store's lower macro rows (``FLW-0981`` prints the counts and the reach).

Up to release 1.2 the groups sat on a plain grid of 22 um by 23.76 um, and grid points on a macro or its halo got no
group: 52 groups, 676 instances. On the final database of runs/058, half the logic cells lay within 12.1 um of a group
and 90% within 32.0 um, but the cells north of and between the two completion macros were up to 91.3 um away
(``scripts/check_spare_reach.tcl``), and those in the channels of the context store up to 58 um. In two experiment
placements of release 1.0's flow that moved the grid points into the channels (48 and 57 groups), the skew of the tree
stage rose to 85.5 and 104.1 ps at SS, over the 80 ps limit. The channels hold the tree's own cells: on runs/058's final
database the two 10.8 um channels of the context store hold 128 clock gate clones, 22 cluster drivers, 38 tree buffers
and 12 of its 14 macro clock buffers.

``scripts/check_spare_reach.tcl`` measures the Manhattan distance from every logic cell (every standard cell but
spares, fill, decap and taps) to the nearest group's tie on the final database and fails over 50 um. It runs in
``make signoff-run``, and ``tests/cases/targets_bad/run.sh`` shows it failing with the limit lowered to 1 um. On runs/058's
final database it fails, with 3,035 of 61,595 logic cells over 50 um and the farthest at 91.3 um. On runs/059's it
passes: every one of 61,652 logic cells lies within 44.8 um of a group (``place9563``, from ``spare_22``).

Every input of a group is tied low by its own ``TIELOx1``, and every output is open. The gates and the tie are
``dont_touch``, so the buffer removal before global placement, ``repair_design`` and ``repair_timing`` pass over them.
The ``eco`` stage repairs with the same commands and legalizes only new and resized cells, and it refills around the
fixed spares. ``global_connect`` skips a ``dont_touch`` cell (``ODB-0383``, one warning for each spare in every
later stage), so the spares get their supplies before they are marked. The flop is not ``dont_touch``, because a
``dont_touch`` flop stops the tree builder (``ODB-0370``). No repair touches it anyway, since with its clock tied and
its output open it is on no timed path. ``flow/scan_stitch.tcl`` puts every SDF cell on a chain, so the flops are added
by ``flow/post_global_place.tcl`` right after stitching, each in the place west of its group's tie that a placement
blockage held until then. The spare flops are on no chain, and their clock pins on no clock net.

The spares are LVT, like the flops and ties. At SS an LVT ``NAND2x1`` takes 27.9 ps (20 ps input slew, 2.88 fF),
against 34.5 ps in RVT, which most of the logic is (80% of runs/051's logic cells), and 23.7 ps in SLVT (the kit's Liberty). SLVT spares would be
faster still, but when a repair takes the SLVT share over its limit, ``slvt_share`` in ``flow/checks.tcl`` sets the
SLVT cells with the most slack back to LVT first. Spares have no timed path, so they would go first, and as
``dont_touch`` cells they would stop the stage. A fix can't change the flavour later, because the threshold implants
are base layers. Leakage does not decide it: the 52 groups leak 0.42 uW in LVT and 4.2 uW in SLVT at TT.

The checks know the spares. The timer lists a register clock pin that a tie cell holds as unclocked, and
``check_constraints`` in ``flow/checks.tcl`` and ``scripts/check_clock_tree.tcl`` take such pins as constant, as
sign-off does, while an unclocked pin that is not tied still fails. ``scripts/check_floorplan.tcl`` holds every group
to its contents, fixed, with its inputs on its tie and its outputs open, and leaves the spare flops out of the chain
count. ``scripts/scan_chains.py`` takes a scan flop off the chains only when ties drive all its inputs and nothing
reads its outputs. Sign-off needs no entry for them. Its structure check counts constant outputs at the ports only, so
the spares' open outputs are not among them, equivalence holds without a setting, and its constraint checks take the
tied clock pins as constant.

Taking a spare
^^^^^^^^^^^^^^

A fix starts from the final database of the release and changes only the signal wires and the vias from V1 to M7.
Everything at and below M1 stays as it is (the cells with their M1 pins, and the rails), and so does the supply mesh on
M8 and M9. No cell is added, removed, moved, resized or given another flavour. The gates come from the groups next to
the logic that the fix changes. For each spare that it takes, the fix clears ``dont_touch``, moves the inputs that it
uses from the tie onto their nets and connects the output, and leaves unused inputs on the tie. A spare flop takes its
clock from the leaf net of the nearest cluster driver. Cells that the fix takes out of the logic stay in place with
their outputs open. Every net whose pins changed loses its wire and is routed again between
``global_route -start_incremental`` and ``-end_incremental``, then by ``detailed_route``, as in the ``eco`` stage.

The fix is signed off as a release is, with these additions:

- the sign-off configuration gets a ``[frozen]`` entry with the release's ``6_final.odb`` as ``start``,
  ``keep = ["placement", "base_layers", "pins", "outline"]`` and ``layers = ["M1", "M8", "M9"]``, so that a moved cell
  or a change on a base or supply layer fails;
- ``files.synth`` is the netlist synthesized from the fixed RTL, which ``equiv`` proves the database equal to;
- ``SPARES_TAKEN`` names the spares that the fix took, so that ``scripts/check_floorplan.tcl`` still holds the others
  to their ties;
- a spare flop that the fix takes goes onto a chain in metal too (its SI from the previous flop and its output to the
  next flop or the port buffer, its SE on ``scan_en``), and ``scripts/scan_shift_sim.sh`` must shift every chain.

Experiment
^^^^^^^^^^

The placement and tree stages of this flow ran at 4 threads from the floorplan of runs/051, as an experiment and not a
committed run. The placement stage without spares reproduces the placed database of runs/051 exactly at 4 threads, so the
differences below come from the spares and the placement that moves around them.

=====================================  ==================================  ==================================
figure                                 with spares (experiment)            runs/051
=====================================  ==================================  ==================================
spare cells after each placement step  676, all fixed, 624 ``dont_touch``  none
and after the tree
setup WNS after placement, SS          +10.5 ps                            +10.1 ps
clock gate clones, cluster drivers     551, 222                            531, 219
insertion and skew at SS, tree stage   299.5 ps, 72.0 ps (11,403 sinks)    304.3 ps, 72.9 ps (11,403 sinks)
SLVT share after the tree              4.2% of 61,705 cells                4.2% of 61,064 cells
scan chains                            16, holding all 11,784 registers    the same
=====================================  ==================================  ==================================

On the placed database, ``scripts/check_floorplan.tcl``, ``scripts/scan_shift_sim.sh`` (all 16 chains shift) and
``signoff run --early`` pass, and so do the sign-off checks structure, crossings, equiv and gatesim, run with
``files.odb`` pointed at ``3_place.odb``. Routing, fill, the ``eco`` stage and the final database were not run, so DRC,
LVS, routing, timing after extraction, power, IR drop, the sign-off checks on the final netlist and the own checks of
``signoff-run`` on ``6_final.odb`` are still to be seen with the spares.

Hand-off views
--------------

``make views`` writes the views of the final database to ``build/views``. ``VIEWS_RESULTS`` names the results folder of
another run, which is only read, and ``VIEWS`` the output folder. The target runs one OpenROAD session for the netlists
and the abstract, one session for each of SS, TT and FF, and one read-back session for each corner, all at three
threads.

Two traps of ``write_timing_model`` shape the target. With several corners loaded, the fast model gets the slow
clock-to-output, which hides hold misses at the parent, so each corner has a session of its own. The model also adds the
delay of a clock port's driving cell to every arc (23 ps at TT and 39 ps at SS here), so the constraints are read
without a driving cell on ``clk`` and ``ring_clk``. Data inputs keep the ``BUFx4_ASAP7_75t_L`` that the port budgets
assume.

Each corner session extracts the database with the platform's rules, as sign-off and the final report do, and reads
the result back as SPEF before the constraints, because the port budgets count from the mean clock arrival. The
database is never written after extraction, which drops the router's patches. The read-back links a parent that holds
only the block, from the tech, cell and macro LEFs, the block's LEF and Liberty, and compares every pin with the
netlist's ports.

After ``write_timing_model`` the session puts the driving cell back on the clock ports, times the block flat as sign-off
does and writes every port's slack, then the outputs' slack at 1 fF and 20 fF (``VIEWS_LOADS``), reading the SPEF again
after each load. ``scripts/views_arcs.py`` writes a late and an early model of each corner from these (Integration of the
lookup engine, Views), because ``write_timing_model`` leaves out the derates of the constraints and writes one late
clock-to-output arc, so its own model read up to 51 ps better than flat on inputs and 192 ps on output hold (runs/051).
The read-back times both models in a parent that holds only the block and fails at any port that reads better than flat
by more than 2 ps. The GDS is read in
KLayout, and its top cell must match the LEF's outline. Any failure fails the target, and ``build/views/readback.txt``
collects the lines for a run record.

Run times
---------

The figures are those of runs/058 (release 1.2) at 12 threads on a machine of 15 cores and 47 GB, with peak memory
where it matters. The machine of runs/051 and runs/055 took about twice as long (runs/055: 1 h 5 min of detailed
routing and 3 h 8 min in all).

======================================  ==================================
step                                    time
======================================  ==================================
synthesis to placement                  10 min 14 s
clock tree, balance, repair, slew       6 min 17 s
global route and its repair             6 min 55 s, 2.7 GB
detailed route                          32 min 29 s, 30.2 GB
fill                                    under 1 min
``eco`` round 1                         23 min 27 s
``eco`` round 2                         2 min 26 s, nothing to repair
final stage, timing and GDS             5 min 11 s, 3.5 GB
``signoff run``                         15 min, with ``make views`` beside it
own checks of ``signoff-run``           10 min
======================================  ==================================

Detailed routing, in its own stage and again in ``eco``, needs the most memory by far, so a machine for this block should
have at least 40 GB. ``make views`` on the final database of runs/058 took 9 min at three
threads, mostly in the three extractions.
