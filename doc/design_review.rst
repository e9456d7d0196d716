Design review
=============

The plan was reviewed against the requirements before design work started, by working concrete cases through it and
recomputing its budgets. Each fault below was shown with a failing case and then fixed. DR1 to DR10 were fixed in the plan.
R1 to R4 come from a second reading of the plan, and their fixes are in Interface of the lookup engine and the RTL. The review
also recomputed the macro area, the outline, the pin counts, the stage timing, the CRC-32C terms and the twelve-cycle bound,
and found no fault there.

Each case is covered by a testbench run (``test=NAME``), a Murphi model (see Protocol models) or a flow
run. The status column says what has been run. "bench passes" means that the run passed in signoff's bench check on the RTL
of the commit named in the README, together with the other eleven runs.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 16 12

   * - case
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - DR1
     - Two one-beat responses for contexts in one bank arrive three cycles apart. The first one's write-back at RSP4 loses the
       bank to the second one's context read, has nowhere to wait and is overwritten, so that context is never made pending
       or freed.
     - high
     - Each bank has a write-back queue of four entries. It drains when the bank is not read and goes ahead of the response
       read once it holds two. A refused context read waits in RSP0.
     - ``test=workload``, ``test=backpressure``
     - bench passes
   * - DR2
     - A response read in bank 0 and an issue read in bank 1 in the same cycle share each field pair's bank mux and output
       register. One of them gets the other's words, and a READ leaves with another context's address.
     - high
     - The store gives one read per cycle across both banks, response reads first. Writes stay per bank. Four reads per
       lookup use half of the read rate at the target.
     - ``test=basic``, ``test=workload``
     - bench passes
   * - DR3
     - An item slot was released only when a hit's last beat left. Key mismatches and torn items each keep their slot, so
       after 32 of them ``rsp_tready`` stays low for good.
     - high
     - On any outcome but a hit, the slot is freed at the verify decision.
     - ``test=retries``, ``test=errors``
     - bench passes
   * - DR4
     - With ``cpl_ready`` low while lookups miss, records fill the 64-beat completion stage while ``rsp_tready``, which
       watched only item slots, stays high. The next record is lost with its context. Being registered, ``rsp_tready`` also
       fell two cycles too late for the last item slot.
     - high
     - Beats are admitted by reservation. ``rsp_tready`` falls while free item slots, unreserved stage entries or free
       write-back entries are fewer than the accepted beats could need, and each decision reserves its record and item beats.
     - ``test=backpressure``
     - bench passes
   * - DR5
     - Four-beat hits at one lookup per eight cycles need 0.625 completion beats per cycle. After one stall the single-ported
       stage holds beats, each beat then costs a write and a read, and the engine settles at ten cycles per lookup.
     - high
     - While the stage holds beats it only drains. New beats wait in the item buffer and a record queue of eight, so a
       backlog of *B* beats clears in *B* cycles and the bypass resumes.
     - ``test=record_queue``, ``test=workload``
     - bench passes
   * - DR6
     - A core reset alone with credits held and READs outstanding clears the credits, and pulses sent while the
       synchronized reset is still active are lost. Issue stops once none are left and the contexts fill, with no error.
     - high
     - New output ``rreq_active``, low from the assertion of the core reset until the synchronized reset ends. While it is
       low the transport engine takes back every credit and drops the engine's READs, and it grants credits only while it
       is high.
     - ``test=core_reset``
     - bench passes
   * - DR7
     - After a core reset alone with ``table_mask`` set, ``hreq_ready`` rises in the first cycle, before the configuration
       has crossed again. That lookup is hashed with a cleared mask and completes with a wrong status.
     - high
     - ``hreq_ready`` stays low after a core reset until a full configuration has arrived from the ring, and while
       ``enable`` is 0.
     - ``test=core_reset``
     - bench passes
   * - DR8
     - Trial synthesis comes out large and the context count is cut to 448 or 384. A lookup then takes 9.0 or 10.5 cycles
       against the limit of 8.0, because at 2 x 2,000 + 34 cycles per lookup Little's law needs 505 contexts.
     - medium
     - The count is fixed at 512 by throughput. A size miss corrects the planned size and the outline instead.
     - ``test=workload``
     - bench passes
   * - DR9
     - The macro clock pins are hung on the register tree after it is built. Each 25 fF pin adds 17 to 32 ps to its leaf,
       and both pins of an item buffer macro on one leaf add 65 ps. Insertion reaches 367 to 415 ps, skew uses most of its
       80 ps, and hold at the macro inputs gets worse.
     - medium
     - The macro clock pins are sinks of the register tree from the start, each on its own leaf buffer. The tree aims at
       320 ps and 60 ps, and the size estimate counts about 5,000 hold buffers at the macro inputs.
     - the clock-tree runs (runs/041, 044) and the first full pass (runs/045)
     - the macro pins are on leaf buffers of their own, and arrive within the registers' spread (330 to 421 ps at
       SS); the tree misses 350 ps and 80 ps (421.2 and 96.8 ps) for reasons of its own (runs/044), listed in the
       sign-off open items
   * - DR10
     - A row of three context pairs (about 142 um with halos) beside a single item buffer row leaves 20 um for the whole
       request stream.
     - medium
     - The item buffer goes in two rows of two pairs, the three-pair row goes where the east column is narrowest, and the
       request stream keeps at least 30 um.
     - the floorplan run
     - placed (runs 011 and 012): the request column is 30 um of rows, and the floorplan check passes
   * - R1
     - ``cpl_ready`` is low and the stage holds a beat. Nine bucket responses arrive back to back and all end as misses.
       Misses take no item slot and no write-back entry, so ``rsp_tready`` stays high, the records wait in the queue of eight
       and the ninth is lost. A backlog of 20 beats draining with ``cpl_ready`` high does the same.
     - high
     - ``rsp_tready`` also reserves record-queue places, one for each response in the skid buffer and RSP0 to RSP4 that
       can still produce a record.
     - ``test=record_queue``
     - bench passes, and the seeded fault fails its Murphi model
   * - R2
     - Key K sits in slot 3 with pointer P1. A remote writer moves K to P2 and reuses P1 for key J. The item READ returns J
       intact, verify re-reads the bucket and resumes after slot 3, and an unoccupied slot 4 ends the lookup as a miss
       although K was there throughout.
     - high
     - The failed pointer is kept. After the re-read the slot is skipped only if its pointer is unchanged, otherwise it is
       examined again and counts as a retry against ``retry_limit`` (Interface of the lookup engine, Item).
     - ``test=retries`` (moved-key vector)
     - bench passes, and the seeded fault fails its Murphi model
   * - R3
     - A core reset alone of three cycles with the configuration handshake idle. The core loses its configuration and holds
       ``hreq_ready`` low, but the idle handshake looks the same before and after, and the synchronizer into ``ring_clk``
       can miss a 2.8 ns pulse, so nothing is sent again.
     - high
     - ``cfg_needed``, a core level set by the core reset and cleared when a full configuration arrives, is synchronized
       into ``ring_clk``, and the ring node sends the configuration while it is high.
     - ``test=core_reset`` (three-cycle reset)
     - bench passes, and the seeded fault fails its Murphi model
   * - R4
     - All 512 contexts are pending, credits come one per eight cycles and the round trip is 2,000 cycles. With a
       lowest-first pick, low contexts keep becoming pending again and outrank contexts 250 to 511, which starve.
     - medium
     - Pending contexts are picked round robin, the pointer moving past each issued context (Interface of the lookup
       engine, READ request).
     - ``test=fairness``
     - bench passes, and the seeded fault fails its Murphi model

Clock tree
----------

The clocking of the plan changed when the stock tree missed its limits (runs/045). The new tree (Plan of the lookup engine,
Clock tree) was read against the requirements by one reader who had only those two documents. C1 to C10 are the faults it
showed. The status column names the run that covers each case. Runs 047 and 048 are full runs of the new tree, from a
clean checkout through sign-off.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 16 12

   * - case
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - C1
     - The 32 macro clock buffers are added to the leaf nets after the tree is balanced, and the balance resizes only gates
       and cluster drivers. A macro buffer with one short load can land well before the registers, or its extra leaf load
       can delay a whole leaf.
     - high
     - The macro buffers are BUF cells placed beside their pins before the tree is built, so the builder clusters them
       into its leaves like the cluster drivers, and the balance sizes them with the drivers, 10 ps ahead of the mean
       arrival. Every macro pin is a sink of ``scripts/check_clock_tree.tcl``, which also prints each macro's arrival
       against its feeders'.
     - ``check_clock_tree.tcl`` on 4_cts and 6_final, sign-off skew
     - skew within the limit on 6_final (78.7 ps at SS, runs/048; 78.6 ps in the release run, runs/051); the routed repair stage moves early clusters to a slower flavour; macro buffers in the balance from 96e80b1 (Plan, Clock tree, steps 8 and 9): 51.8 ps at SS and 40.4 ps at FF on the tree database of runs/054 run B; closed by runs/055, release 1.1: 56.9 ps at SS and 44.8 ps at FF extracted, within the 60 ps aim, insertion 283.2 ps, clock pin slew 59.5 ps at TT against 60
   * - C2
     - Before routing the tree already misses the 60 ps skew aim (69 ps at SS, 66 ps at FF) and leaves 11 ps to the limit,
       where the stock tree grew by 59 ps from the tree to extraction.
     - high
     - The clock routes on M5 to M7, where the estimate and extraction agree. Whether that holds is read on the extracted
       final database.
     - ``check_clock_tree.tcl`` on 6_final, ``check_correlation.tcl``
     - passes at 78.7 ps at SS and 64.9 ps at FF extracted (runs/048) and at 78.6 ps and 64.8 ps in the release run (runs/051), after routing spread it to 90.4 ps in the first pass; leaf nets route on M2 and M3 (the router keeps the clock layers for nets without registers); the aim of 60 ps is missed
   * - C3
     - An output register that arrives 311 ps late leaves 32 ps for the inverter, buffer and wire to an ``rreq_*`` pin, if
       the 500 ps output budget counts from the ideal clock.
     - medium
     - Not a fault of the plan: the constraints count the port budgets from the mean clock arrival at the registers once
       the tree is built (``constraints/common.sdc``), and sign-off's port checks do the same.
     - sign-off slack and clocks checks
     - sign-off port checks pass, every port register within 47 ps (runs/047)
   * - C4
     - Chains were stitched before the gates were cloned, so each chain crosses many clusters. A shift hop from QN to SI
       needs hold against the skew between clusters.
     - medium
     - The flow leaves ``scan_en`` free, so shift paths are timed and get hold repair at both corners, and sign-off times
       the ``shift`` mode.
     - sign-off hold in ``shift``, ``scripts/scan_shift_sim.sh`` on the final netlist
     - all 16 chains shift (runs/048); sign-off hold in shift missed by 1.2 ps at FF on one path from ``scan_in[12]`` (runs/048), because the repair stage timed its own new nets from the estimate; a second repair round times them extracted; the sign-off of runs/049 passed but its files were lost, and the release run (runs/051) passes hold in both modes (+2.5 ps at FF) and shifts all 16 chains, fixed
   * - C5
     - The balance slows early clusters by shrinking their driver, which slows the clock edge at the registers and can
       break the 60 ps clock pin slew at TT.
     - medium
     - No driver goes below the size its cluster needs (``flow/clock_sizes.tcl``), and clusters span at most 20 um.
     - sign-off clocks check
     - passes: no clock pin over 60 ps at TT, worst 47.1 ps (runs/048 and runs/051)
   * - C6
     - Each clone is clocked one stage before its registers, and an enable now fans out to up to 22 clones, so the enable
       paths have less time than the flop-to-flop budget.
     - medium
     - The clock gating checks are timed and repaired by the flow after the tree.
     - sign-off slack
     - sign-off setup passes in both modes (runs/048, runs/051); in the first pass of runs/048 the enables missed by 135 ps, because the repair stage had no wire estimate for the buffers it added, fixed
   * - C7
     - The plan's hold padding at macro inputs assumes that launch registers and macros are clocked together, and the
       macros' typical-only views are derated by 10% at both corners.
     - low
     - The hold buffers are counted after the tree and marked as resting on the typical-only views.
     - hold buffer count, sign-off hold
     - 1,086 hold buffers from the tree and global route stages, against about 10,500 (runs/048 and runs/051); hold into the macros passes
   * - C8
     - Hold on the crossings between ``clk`` and ``ring_clk`` and the insertion of the ``ring_clk`` tree are not given.
     - low
     - ``ring_clk`` is named to the tree builder as a root of its own. The crossings keep their bounded maximum delay.
     - sign-off crossings and hold
     - crossings pass; ring_clk arrives at 115 ps at SS (runs/048, and 115.4 ps in runs/051)
   * - C9
     - "A buffer of the size of its nearest cluster driver" could copy a clock gate for a macro.
     - low
     - The plan says that the macro buffer is a BUF cell. Only free-register drivers are candidates.
     - ``flow/post_cts.tcl``
     - fixed in the plan
   * - C10
     - The budget table's arrivals did not follow from its delays, since each column mixed paths, and the trunk length did
       not match the core.
     - low
     - The table gives the latest and the earliest path of one tree, and the trunk is 83 um of wire.
     - Plan, Clock tree
     - fixed in the plan

Pins, spare cells and leaf groups
---------------------------------

The plan's pins by data flow, spare cells and tree steps 7 to 9 (Plan of the lookup engine, Pins, Spare cells and Clock
tree) were read against the requirements by one reader who had only those two documents, before any run of them through
sign-off. P1 to P8 are the faults it showed. Runs A and B are those of runs/054, which stopped before the repair stage,
so every case that needs extracted timing stays open until a full run of the flow covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 16 12

   * - case
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - P1
     - Input hold at FF is +2.5 ps in runs/051 (``rsp_tid[7]`` into ``u_response_ingress.port_group[12]``), below the
       hold margins of the tree (10 ps), global route (5 ps) and repair (3 ps) stages, and a pin moved toward its
       register shortens that path further. A port buffer beside its pin also changes who drives the long wire.
     - high
     - Port hold is read at every stage against that stage's margin, and at FF on the extracted database of a full run.
       The plan no longer says that the move can only be covered by the repair.
     - sign-off hold at FF, both modes
     - closed by runs/058: each stage reads its port paths with its own wires, and sign-off hold at FF is +3.1 ps in
       both modes (+4.9 ps on the port paths); input hold at FF is 10.0 ps after the tree (margin 10), 6.2 ps after
       the global route (margin 5) and 5.0 ps at the repair stage (margin 3). Release 1.1 (runs/055) had +0.8 ps
   * - P2
     - The tree experiment's one hold miss after the global route (-10.8 ps, a shift hop between two clones into
       ``item_verify.data_term.partial[69]``) was left by that stage's repair, and the repair on the routed database
       that should take it up was not run.
     - high
     - Steps 7 to 9 enter a release only once a full run passes hold at FF in both modes.
     - sign-off hold, ``shift`` mode
     - closed: the full run of steps 7 to 9 (runs/055) passes sign-off hold in both modes at every corner (+0.8 ps
       at FF, a functional port path)
   * - P3
     - The parent sees more than new pin positions: the pins are no longer in bus order, the port capacitance and the
       output arcs change with the port buffers, the insertion delay changes with the tree (304.3 to 293.2 ps at SS on
       the tree experiment), and the targets may move the pins again whenever the netlist changes.
     - high
     - The integration notes of a release give the pin order (the abstract LEF), the new models and the insertion per
       corner, and say what changed since the release before. The targets are written again only with a reason in a
       record, and never for a metal-only fix.
     - Integration of the lookup engine, ``make views`` read-back
     - closed: the integration notes of release 1.1 give the pin table of its abstract LEF (``doc/pins.csv``), the
       models, the insertion per corner and what changed since release 1.0 (runs/055)
   * - P4
     - The macro buffers aim 10 ps before the mean arrival of all clusters at SS, not before their own feeders, so 13 of
       24 macros are still after their feeders' mean in the tree experiment (by up to 13.6 ps), and nothing judges it
       at FF.
     - medium
     - ``scripts/check_clock_tree.tcl`` prints each macro against its feeders' mean and earliest arrival. Aiming at the
       feeders is the next step if hold into the macros needs it.
     - ``check_clock_tree.tcl``, sign-off hold into the macros at FF
     - open: printed, no limit set; in runs/058, 12 of 24 macros are after their feeders' mean by up to 9.6 ps
       extracted at SS (runs/055: 18 of 24, 14.2 ps), and sign-off hold passes; the worst hold path of the block at FF
       is now into a macro (+3.1 ps, ``u_intake.write_key[157]`` into ``u_context_store.banks[1].fields[2]``). In
       runs/059 the buffers aim at their feeders by size and the repair stage holds macro inputs to 5 ps: hold into
       every macro at FF is +5.6 ps, but 8 of 24 macros are after their feeders' mean extracted at SS, up to 38.4 ps
       (S2). Closed by runs/060, release 1.3: hold into every macro at FF is +5.4 ps at worst, and 4 of 24 macros are
       after their feeders' mean extracted at SS, up to 4.3 ps, each named with its reason in record 060
   * - P5
     - The logic farthest from a spare is in the context store's channels (95 um), where the bank muxes and the
       tightest stage sit, and the groups hold no hold or delay cell, although the design carries over 3,000.
     - medium
     - Recorded as a weakness of the plain grid: the grids that moved groups into the channels put the tree stage's
       skew at 85.5 and 104.1 ps (flow notes, Spare cells). Hold cells for a fix come from a buffer on the tie side.
     - flow notes, Spare cells
     - closed by runs/059 for the reach: 48 groups, each with an HB4xp67, and every logic cell within 44.8 um of one
       (``check_spare_reach.tcl``, limit 50 um). The tree's skew in that run is over its limit for causes that the plain
       grid shares (S1). Release 1.3 (runs/060): the same 48 groups and 44.8 um, with 42.4 ps of skew at SS extracted
   * - P6
     - Spare flops sit outside every chain, equivalence sees 52 registers with no RTL counterpart, a fix that takes one
       needs a clock from a tree leaf, and each tie drives the 28 inputs of its group.
     - medium
     - The floorplan and chain checks take a scan flop off the chains only when ties drive all its inputs and nothing
       reads its outputs, and sign-off's equivalence passed on the placed database with them. The clock of a taken
       flop and its chain are part of the fix's own sign-off (flow notes, Taking a spare).
     - ``check_floorplan.tcl``, ``scan_chains.py``, sign-off equivalence, fanout and LVS on a full run
     - closed: in runs/055, sign-off's equivalence, LVS and electrical checks (fanout included) pass with the 52
       groups in the final database, and the chain and floorplan checks pass
   * - P7
     - The tree experiment ran at 4 threads and stopped at the global route, so its skew, hold and correlation after
       extraction are unknown, and its setup after the global route (+11.2 ps) is 1.2 ps above that stage's margin.
     - medium
     - A full run of the flow from a clean clone at 12 threads, recorded in runs/.
     - runs/054 run B, then the release run
     - closed: runs/055, a full run from a clean clone at 12 threads: skew 56.9 ps extracted at SS, setup +7.2 ps,
       hold +0.8 ps; correlation missed (15 of 200 paths over 5%)
   * - P8
     - The pin table uses the first outline and two tracks a pin, where the flow places pins three tracks apart on
       the frozen outline, and packing pins toward their targets makes them locally denser than the table shows.
     - low
     - The table is redone on the frozen outline with the densest stretch of pins.
     - Plan, Pins
     - closed: the table gives the frozen outline at three tracks, with the longest run and the densest 10 um of
       the release run's placement (runs/055)

Stage sessions, fanout and clock slew
-------------------------------------

The plan's port budgets in the stage sessions, planned fanout and driver sizes, and the tree's split of small
clusters and its slew aim (Plan of the lookup engine, Port budgets in the stage sessions, Planned fanout and driver
sizes, Clock tree) were read against the requirements by one reader who had only those two documents, before the run
of release 1.2. Q1 to Q8 are the faults it showed. Where the fix went into the plan and the flow before the run, the
status says so; runs/057 and the release run, runs/058, cover them.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 16 12

   * - case
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - Q1
     - The repair sessions load SS and FF together and pick one reference register for both, where sign-off picks one
       for each corner alone. FF skew is not SS skew scaled (44.8 ps against 38.3 ps in runs/055), so a register at the
       SS mean can sit about 6 ps off the FF mean, and a stage that meets its 3 ps hold margin can leave sign-off under
       it.
     - high
     - Every stage logs its picks and ends with its port hold at each corner against its margin. ``make port-slack``
       reads the final database one corner a session, as sign-off does, so the difference between the stage's reading
       and sign-off's shows on every run. A pick per corner in one session is not possible with one SDC.
     - the ``eco`` stage's port hold against sign-off hold at FF, ``make port-slack``
     - open: in runs/058 the repair stage picked sign-off's SS register and read input hold at FF of 5.0 ps,
       sign-off's register 4.9 ps, and sign-off passes hold at +3.1 ps at FF; nothing held the two picks together.
       Closed by runs/059: the final stage reads port hold one corner a session, as sign-off picks, and stops under
       3 ps; it read 22.7, 18.1 and 5.6 ps at SS, TT and FF, and failed with a 100 ps margin on the same database.
       Release 1.3 (runs/060): 19.3, 13.7 and 5.0 ps, sign-off's SS and TT hold on the same port path at the same
       slack
   * - Q2
     - The tree stage times nets that it creates after its SPEF was written (planned buffers, hold cells), and a SPEF
       without them would stop the stage or bring back the pick without wires.
     - high
     - The SPEF is written after the tree is built and balanced, so it holds every net of the tree, and the pick is
       made on it. The cells that the repair adds later are estimated from placement. The plan says so.
     - ``load_with_wires`` (``FLW-0992`` on a missed net), the tree stage's log
     - closed: no stage of runs/057 or runs/058 missed a net (``FLW-0992``), and the tree stage's worst setup
       and hold were +22.4 ps and +10.0 ps (runs/058)
   * - Q3
     - Two of the nets that get a planned tree carry ``hreq_valid``. Faster loads at FF mean less input hold, which
       only the ``eco`` stage and sign-off would see.
     - medium
     - The tree stage's hold repair covers those loads, and its port hold report (``FLW-0917``) reads them against
       the 10 ps margin.
     - the tree stage's port hold, sign-off hold at FF
     - closed: the tree stage read input hold at FF of 10.0 ps after its repair and sign-off +4.9 ps on the
       port paths (runs/058); the inputs of ``hreq_valid`` are not among the worst
   * - Q4
     - The scan enable and the resets were kept out of the planned fanout only by the bounds that the constraints give
       them. A bound under the window would put thousands of scan enable loads behind planned buffers.
     - low
     - Nets fed from ``scan_en``, ``test_mode``, ``rst_n`` and ``ring_rst_n`` through buffers and inverters are left
       out by name.
     - ``flow/critical_nets.tcl``
     - fixed in the flow
   * - Q5
     - The slew aim was only a warning, with a failure over 60 ps, and no stage read the slew on the global route,
       although the worst pin of runs/055 rose 3.9 ps from there to sign-off.
     - medium
     - The tree stage fails over 54 ps at TT and the global route, which now reads the slew as well, over 56 ps; each
       warns over its aim (48 and 50 ps).
     - ``flow/clock_slew.tcl`` on both databases, sign-off clock pin slew at TT
     - closed: 41.4 ps on the tree and 47.6 ps on the global route at TT, 48.5 ps at sign-off (runs/058)
   * - Q6
     - Clones that drive one register set the early end of the skew, since the balance cannot size them below ICGx2.
       runs/055 had 3.1 ps left to the 60 ps aim, and every split adds a clock gate, enable loads, clock power and early
       registers that need hold cells.
     - medium
     - The release run counts the clones and reads skew and insertion on the tree and extracted, and the hold cells.
     - ``check_clock_tree.tcl``, sign-off skew, hold cell count
     - closed: 592 clock gates and 565 clock buffers; skew 41.4 ps on the tree and 50.8 ps extracted at SS,
       3,169 hold cells against 3,158 (runs/058)
   * - Q7
     - Of the drivers that the rule sized on runs/055's tree database, 33 of 43 were already at their largest cell, so
       their nets kept their slew and their estimate error. The 60 ps window is read on the tree database, not taken from
       the 200 paths that the correlation check reads.
     - medium
     - A driver at its largest cell gets a buffer beside it for all its loads. The window stays at 60 ps until a
       final database shows where the 200th path lies.
     - the correlation check on the release run
     - open: 51 drivers at their largest got a buffer in runs/058; correlation misses 2 of 200 paths, neither
       behind a weak driver (a short reset path and ``scan_out[3]``). Closed by runs/059: with the window at 130 ps,
       219 drivers sized and 125 buffered, and no path of the 200 over 5% or 4% (largest 3.62%). Release 1.3
       (runs/060): 208 sized and 142 buffered, no path of the 200 over 5% (6 over 4%, largest 4.59%)
   * - Q8
     - Three figures were off: runs/055's clock pin slew on the tree database was a dash in the table, the move from
       the tree to sign-off was 5.3 ps and not 5, and insertion's limit was given with skew's aim.
     - low
     - Corrected in the plan.
     - Plan, Clock tree
     - fixed in the plan

Spares within reach, macro aims and chain bands
-----------------------------------------------

The plan's changes for release 1.3 (Plan of the lookup engine: the scan chain paragraph of Clocks, resets and test,
the east pins and reset synchronizers under Pins, Spare cells, step 9 of Clock tree, Planned fanout and driver sizes,
Port budgets in the stage sessions and the repair row of Margins) were read against the requirements by one reader who
had only those two documents, before the figures of the release run were in. S1 to S11 are the faults it showed. The
release run, runs/059, ran the flow as the plan describes it, so a fix that needs a change of the flow is listed for
the next release and its status gives the run's figure.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 16 12

   * - case
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - S1
     - The reach pass may put a fixed group into a channel when nothing else reaches a sample, and on runs/058's
       floorplan one lands in the gap between the context store's lower macro rows, where clones, drivers, macro
       buffers and an H-tree buffer sit. Groups in the channels put the tree's skew over its limit before.
     - high
     - Compare the tree with the plain grid and with the new groups, the rest of the flow the same, and read skew and
       insertion on the tree and extracted.
     - a tree-stage experiment with release 1.2's spare grid on this flow (not a committed run), runs/059
     - open: the new groups did not move the tree (58.4 ps of skew at SS on runs/059's balanced tree, 64.2 ps with release
       1.2's grid in the experiment of record 059), but runs/059 reads 95.8 ps extracted at SS, over the 80 ps limit,
       from a cluster driver hung above the leaves and a slow branch (record 059). The balance now moves such a
       driver onto a leaf net (50.2 ps on runs/059's balanced tree in an experiment). Closed by runs/060, release
       1.3: with the early branches slowed as well, 31.3 ps of skew at SS on the tree database and 42.4 ps extracted
       (30.4 ps at FF), with the spare groups where runs/059 put them
   * - S2
     - Aimed at their feeders by size alone, 29 of 32 macro buffers reach BUFx16f and 22 still arrive after their
       feeders' mean in an experiment on runs/058's tree, so the aim cannot be met by sizing. Hold into a macro is set at FF by its
       earliest feeder, not the mean at SS.
     - high
     - The repair on the routed database holds every macro input to 5 ps of hold at every corner. A leaf of their own
       for the late macro buffers is the next step.
     - ``check_clock_tree.tcl`` (macros against their feeders), sign-off hold into the macros at FF
     - open: 8 of 24 macros after their feeders' mean extracted at SS in runs/059, up to 38.4 ps (item buffer lanes 0
       to 3, behind the slow branch of S1); hold into every macro at FF +5.6 ps. Runs/060: late macro buffers move onto
       earlier leaves, and 4 of 24 are after their feeders' mean, up to 4.3 ps, their buffers at the top of the ladder
       (record 060); hold into every macro at FF +5.4 ps
   * - S3
     - The 5 ps margin into the macros has no derivation from the macros' hold time and derate, and the hold cells it
       adds are not counted.
     - medium
     - The margin is the release's bar for hold into the macros (5 ps at FF in both modes). The release run counts the cells
       that the repair adds at macro inputs (``FLW-0939``, ``FLW-0966``) and reads setup into the macros.
     - ``flow/eco.tcl`` log, hold cell count
     - closed by runs/059: the repair stage found 3 and then 1 macro inputs under 5 ps and took 3 delay cells for them;
       hold into every macro at FF is +5.6 ps; the worst setup path at SS runs into a macro (+13.4 ps); hold cells
       3,421 against 3,169, 3,283 of them from the tree stage
   * - S4
     - Only the first stage and the test bypass go to the port buffer, so the hop to the second stage, the time a
       metastable first stage has to resolve, can grow.
     - medium
     - Place the second stage beside the first as well.
     - the reset synchronizers' placement on the release run
     - closed by runs/060: the second stages sit 2.7 um (core) and 1.3 um (ring) from their first stages (runs/059:
       39.3 and 22.0 um)
   * - S5
     - With the first stage at the east edge beside the scan ports, a chain stitched by location could end on it.
     - medium
     - ``flow/scan_stitch.tcl`` moves the last register that is not a first stage to the end of each chain, and stitching
       runs before ``flow/port_cells.tcl`` moves the synchronizers, so the end is chosen on the global placement.
     - the stitch log (``FLW-0902``), sign-off's crossings check
     - closed by runs/059: no chain ended on a first stage (``FLW-0902``: 0 ends moved), the crossings check passes and
       all 16 chains shift
   * - S6
     - Chains that cross the die twice have longer shift hops and may take more hold cells; chain 15 still ends at the
       east ports from the west edge.
     - medium
     - Read shift-mode hold and the hold cells against runs/058, and the chain lengths.
     - sign-off hold in ``shift`` mode, ``scan_chains.txt``, hold cell count
     - closed by runs/059: hold in ``shift`` equals the functional figures at every corner (+22.7, +13.4, +3.2 ps);
       chains run 1,035 to 3,159 um (runs/058: 1,245 to 1,791 um); chain 15 is unchanged. How many of the 252 more
       hold cells sit on shift hops was not counted
   * - S7
     - ``scan_en``, ``test_mode`` and chain 8's pins move down by one place and stay beside the item buffer macro, so
       their buffers stay away from their pins, as ``rst_n``'s did.
     - medium
     - Only ``rst_n`` had a path among the 200 worst; the others are held by case analysis or time only in ``shift``.
       The integration notes list the moved pins.
     - the abstract LEF of the release (``doc/pins.csv``), Integration of the lookup engine
     - closed by release 1.3: ``doc/pins.csv`` is written from the abstract LEF of runs/060, and the integration notes
       name the five pins that moved
   * - S8
     - The 130 ps driver window rests on two endpoints of one database and is read on the tree database, before its
       repair; its cost in area, SLVT share and hold is not given.
     - medium
     - The release run counts the drivers sized and buffered, and reads the SLVT share, hold cells and the 200 paths.
       The macros are not drivers of the rule (it skips blocks).
     - the tree stage's log (``FLW-0997``, ``FLW-0999``), the release run's figures
     - closed by runs/059: 219 drivers sized and 125 buffered (runs/058: 43 and 51), SLVT 4.01% of 62,324 instances,
       hold cells 3,421, no path of the 200 over 5%
   * - S9
     - The final stage stops when port hold is under 3 ps, while sign-off passes at 0, so a run that sign-off would
       pass can stop before its GDS.
     - high
     - The stop is the point: the repair stage's 3 ps margin is read as sign-off picks, and a reading under it means
       the repair stage and sign-off disagree, which a release must not carry. ``tests/cases/targets_bad/run.sh``
       shows the stop.
     - the final stage's port hold sessions (``6_port_hold_*``)
     - closed by runs/059: the three readings passed (5.6 ps at FF), and with a 100 ps margin on the same database the
       session failed (``FAIL  port hold: 2 readings below the margin of 100 ps``)
   * - S10
     - Spare flops have a tied clock and a D pin on a tie, and sit in no chain.
     - low
     - Unchanged since release 1.1 (P6): sign-off's constraint checks take the tied clock pins as constant, and the
       chain and floorplan checks know the spare flops.
     - sign-off, ``check_floorplan.tcl``
     - closed: as in runs/058 (P6)
   * - S11
     - The plan calls most of the logic RVT where the flow names LVT the main flavour, and speaks of two 10.8 um
       channels where the context store has a channel for each facing pair.
     - low
     - LVT is the flavour of the flops, ties, spares and repair, and RVT most of the synthesized logic (80% of runs/051's
       logic cells). The two 10.8 um channels are the ones that the facing pairs share, three pairs above each other.
     - Plan, Spare cells
     - fixed in the plan

Branch balance, macro moves and the routed touch-up
----------------------------------------------------

The changes after runs/059 (Plan of the lookup engine: step 9 and the paragraph after the steps of Clock tree, the
flavours of the tree, and the reset synchronizers under Pins) were read against the requirements by one reader who had
only those two documents, before the release run. T1 to T8 are the faults it showed. The fixes that were cheap and
sure went into the release commit; the rest get their status from the release run's figures.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 16 12

   * - case
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - T1
     - The balance reads the tree on the M5 estimate, which read the late branch early in runs/059 (60.0 ps of skew on
       the tree database, 95.8 ps extracted). The balanced tree's 30.1 ps is an estimate too, so nothing shows that the
       extracted skew holds the 60 ps aim, and the repair stage's touch-up is a correction after the fact.
     - high
     - The touch-up stays as a bounded fallback (two rounds of one flavour each, clk's spread over 56 ps). Estimating
       the clock nets from their global routes at the tree stage is the lasting fix and is not built.
     - release run: skew on the tree database and extracted at SS and FF, touch-up moves
     - open: runs/060 added 11.1 ps at SS in extraction (31.3 to 42.4 ps), within the aim, and the touch-up moved
       nothing; the estimate is not fixed
   * - T2
     - The balance and the touch-up read SS only, but hold is judged at FF and the skew limit holds at every corner. A
       flavour step does not scale from SS to FF as an SLVT cell does, and the balanced tree of the experiment reads
       more skew at FF (33.9 ps) than at SS (30.1 ps), the first tree of the plan to do so.
     - high
     - Read FF in the checks: our clock tree check reads both corners on the tree and final databases, and the
       repair stage holds every macro input to 5 ps of hold at every corner. Aiming at both corners is not built.
     - release run: skew at FF extracted, hold into the macros at FF
     - open: runs/060 reads 30.4 ps at FF extracted and +5.4 ps into the macros at FF; aiming at both corners is not
       built
   * - T3
     - The routed touch-up slows branch buffers, and a macro buffer below a slowed branch is clocked later while its
       feeders on other branches are not, which takes hold into the macro at FF and the macro aims back.
     - high
     - Tried and not taken: with every branch above a macro buffer left as it is, the touch-up on runs/059's filled
       database moved 38 lower branch buffers instead of 6, and the stage read +7.9 ps of setup after its repair
       instead of +13.0 ps (Plan, Clock tree). Hold into the macros stays with the repair stage's 5 ps margin at macro
       inputs.
     - release run: touch-up moves, macros after their feeders' mean extracted, hold into the macros at FF
     - open: the touch-up moved nothing in runs/060, so the case did not arise
   * - T4
     - The touch-up changes arrivals after the repair session read its constraints, so the port budgets of that
       session count from a register that sign-off may not pick.
     - medium
     - The second round of the repair stage reads the constraints on the edited tree and repairs on them, and the final
       stage reads port hold one corner a session as sign-off picks and stops under 3 ps.
     - release run: port hold per corner in the final stage and at sign-off
     - closed by runs/060: the touch-up changed nothing, and the final stage's readings (19.3 and 13.7 ps at SS and
       TT) equal sign-off's
   * - T5
     - Moving late macro buffers onto earlier leaves repeats what made one leaf the slowest of runs/051 (ten macro
       buffers on one leaf), with no cap per leaf and a reach of 40 um, beyond the builder's 30 um leaf span.
     - medium
     - A reach of 50 um put six macro buffers on one leaf and made the macro aims worse (13 of 24 after their feeders'
       mean against 10), so the reach stays at 40 um, where no leaf took more than three. A cap per leaf is not
       built.
     - tree stage experiment on runs/059; release run: macros after their feeders' mean
     - open: in runs/060 one leaf took four macro buffers (``clkbuf_leaf_61_clk_root``), and two of those macros are
       still after their feeders' mean (up to 4.1 ps)
   * - T6
     - With the second stage at the port buffer, the whole core reset leaves from the east edge, and its loads span
       the die.
     - medium
     - The synchronized reset had 161.6 ps of setup slack at SS in runs/059 (extraction of its repair stage), from the
       second stage through the reset's buffers to ``u_context_store.pending[392]``. The move adds at most the 39.3 um
       between the stages.
     - release run: setup slack from ``u_core_reset.sync_pin.q`` at SS
     - closed by runs/060: 147.9 ps of setup slack at SS from the second stage to ``u_context_store.pending[392]``
   * - T7
     - Spare groups in the channels can lengthen the leaf nets that routing added to the skew, and the comparison
       with release 1.2's grid was made on the estimate only.
     - medium
     - The release run reads the extracted skew with the groups where they are. A run without groups in the channels
       is not planned.
     - release run: skew extracted at SS and FF
     - closed by runs/060: 42.4 ps at SS and 30.4 ps at FF extracted with the groups in place
   * - T8
     - The plan called every cell of the tree SLVT, but the balance and the touch-up use LVT and RVT, and the slew
       floor of step 5 was set on SLVT drivers.
     - low
     - The plan now says that the builder places SLVT and the balance and repair move cells to slower flavours, and
       the clock pin slew is read at TT on the tree database and at sign-off on the cells as they end up.
     - Plan, Clock tree; release run: clock pin slew at TT
     - fixed in the plan

Fingerprint 0 in metal
----------------------

The plan of the metal fix of commit a537a6e (Plan of the lookup engine, Release 1.4, as it stood at that commit) and the
specification were read against the requirements of the change by one reader who had only those documents, before its
release run. Release 1.4 was then laid out anew with the change in the RTL (record 063), so F2 to F5 concern that fix
only. F1 to
F5 are the faults it showed. The reader recomputed the spare-cell tree and found it equal to the rule, with every
group's cell count within its contents.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 16 12

   * - case
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - F1
     - The specification said that a resume slot claimed since the key mismatch always counts a retry. By the resume
       rule of Item, a slot claimed again with the failed item's pointer is unchanged (no retry), and with the retries
       at ``retry_limit`` a changed slot ends the lookup as inconsistent, so the two sections gave two outcomes.
     - medium
     - Interface, Bucket, now refers the claimed resume slot to the resume rule with both outcomes.
     - ``test=claimed_resume`` (a new pointer: a retry, or inconsistent at the limit)
     - fixed; the same-pointer case has no directed run
   * - F2
     - The bound of 29 rerouted nets leaves out the plan's own hold repair: a delay cell adds its output net, and a
       fourth group its tie net, so a needed repair would fail the ``nets_rerouted`` goal.
     - medium
     - The plan gives the count that a repair adds, and the goal is set from the plan for the fix as built.
     - release run: hold into the macros at FF, ``nets_rerouted``
     - closed by runs/062: no repair was needed (register to ``fields[4]`` +13.7 ps at FF), 29 nets
   * - F3
     - The 14 QN nets also drive the next flop's SI, and routing them again can shorten a scan hop, so hold in shift
       mode at FF can fall. Bit 0's net loses its run to the store and gets faster.
     - medium
     - The release run reads hold in shift mode on the 14 hops against runs/060.
     - release run: shift hold at FF on the QN to SI hops
     - not read one by one at a537a6e (sign-off's hold in shift mode at FF was +4.2 ps there); release 1.4 as laid out
       anew routes no net again for the change
   * - F4
     - If macro inputs were no compare points, equivalence would find no difference in the fix, whose whole cone lies
       between the register and the ``fields[4]`` macros.
     - medium
     - ``equiv`` compares macro inputs. The fixed netlist against release 1.3's synthesis must fail at bit 0 of the
       ``fields[4]`` write data and nowhere else.
     - negative run in record 061
     - closed: the negative run fails at exactly the two ``wd_in[42]`` inputs
   * - F5
     - The plan put four cells into bit 0's path (bit 0 passes the AO22 alone), gave each QN net one new input (bit 0
       gains two), called the reach unchanged without saying that it is measured per group, and said that the router
       cannot extend a routed net without having tried.
     - low
     - Wording fixed in the plan, and the branch routing tried in the scratch copy (the router left those nets open).
     - Plan, Release 1.4; record 061
     - fixed
