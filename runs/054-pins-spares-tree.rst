Pins by data flow, spare cells and the leaf groups of the tree
==============================================================

Two runs, neither through sign-off. Run A is the pin change alone (commit 975bc9f's flow: pins ordered by
``flow/pin_targets.tcl`` and port buffers moved beside their pins), built in a working folder from the synthesis of
runs/051, at 4 threads through the global route and at 8 for the detailed route. Run B is ``make NUM_CORES=12 route``
from a clean clone of 96e80b1, which adds the spare cells and the clock tree of steps 7 to 9 of Plan of the lookup
engine, Clock tree. Run B's detailed route ended with 0 violations (23,831, 4,180, 3,231, 135, 2, 4, 0 after each
iteration, 1 h 13 min at 12 threads with CI beside it); its repair stage, extraction and sign-off were not run.

Port nets and port slack
------------------------

The placer had put each port buffer beside its logic, so 187 of the 1,661 port nets of runs/051's final database reach
a cell pin more than 20 um from their port (``scripts/port_nets.tcl``), up to 128.5 um (``rreq_data[31]``). With the pins
in the order of their logic and the buffers beside them, run A's placement has 6 such nets and run B's global route 5.
Those left are ``clk`` and ``ring_clk`` before the tree (in run B ``ring_clk`` reaches its tree root 35 um away) and the
scan ports of chains 13 to 15, whose buffers were moved off a macro flush with the east edge. The port net of
``hreq_valid`` went from 64.3 um to 4.4 um.

``scripts/port_slack.tcl`` on the global route (``make port-slack``: the routes stored in the database and the
constraints that the stage wrote, so the reference register of the port budgets is the one its repair used; SS,
functional mode) reads 11.8 ps from the inputs and 41.8 ps to the outputs on runs/051's database, 15.1 and 45.0 ps on
run A's and 18.5 and 45.1 ps on run B's. The worst input paths are ``rsp_tid[8]`` into
``u_response_ingress.port_group[5]`` (runs/051), ``rsp_tid[6]`` into ``port_group[4]`` (run A) and ``hreq_valid`` into
``u_intake.hash_chunk[57]`` (run B). Input hold at FF reads +4.9, +6.2 and +10.2 ps against the stage's 5 ps margin; in
runs/051 the stage's worst hold (+4.9 ps) is that port path. This record first gave 56.4 and 110.4, 78.9 and 156.9,
69.2 and 147.6 ps: those came from the stage's ``route.guide``, which the stage writes before its own repair, so the
nets that the repair added had no wire, and they are withdrawn. On the final database of runs/051 the script, reading
the extraction before the constraints as sign-off does, gives 22.8 and 45.6 ps, and input hold +2.5 ps at FF, equal
to sign-off's. Read with the constraints before the extraction, as the flow's stage sessions read
them, so that the reference register of the budgets is picked without wires, the same database gives 24.3 and 44.1 ps
and input hold +0.9 ps at FF.

Correlation
-----------

``scripts/check_correlation.tcl`` on run A's routed database (``5_2_route.odb``, before the repair stage, with
``CORRELATION_ODB`` as in record 052) ended::

   Worst 200 setup paths: mean error -0.34%, largest 5.11%, 1 over 5%
   WNS (ps): estimate -4.2, extracted here -13.5, sign-off 6.2 (CORRELATION_SIGNOFF_WNS_NS)
   Correlation check: 1 failures

against 4 of 200 over 5% (largest 5.28%) on runs/051's routed database at the same step. The one path left ends at
``u_intake.request_mask[12]`` (376.4 ps estimated, 358.1 ps extracted, +5.11%), the endpoint family of every miss since
runs/047, so the port net was most of the cause but not all of it. Per layer the capacitance is within +0.2% to +0.3% on
M2 to M4, -0.1% on M5, +2.1% on M6 and -3.3% on M7. The WNS figures are those of a database before its repair, so the
sign-off figure given to the check is runs/051's and the WNS line means nothing here.

The same check on run B's routed database, with the spares and the leaf groups added, ended::

   Worst 200 setup paths: mean error -0.40%, largest 10.44%, 15 over 5%
   Correlation check: 1 failures

with the capacitance per layer within -0.1% to +0.3% on M2 to M5, +2.4% on M6 and -0.8% on M7. The request mask paths
are gone from the list, but new ones came: the worst ends at the enable of a clock gate clone,
``u_completion.port.entries[1].entry_gate.gate_clone_17/ENA`` (759.2 ps estimated, 687.4 ps extracted, +10.44%), then
``u_context_store.item_kind[510]`` (+7.44%) and ``u_intake.hash_state[52]`` (-6.75%, the estimate optimistic). A probe
afterwards (``report_checks`` to the three endpoints with the stored guides' estimate, then with the same extraction as
the check, at SS, on run B's ``5_2_route.odb``) traced them to data nets, not to the clock: the check compares the delay
from the launching register's output to the endpoint, so the leaf groups' nets are not in it.

* Into ``gate_clone_17/ENA`` the common stretch of both reports runs through ``place10405``, ``place10404``, ``_84001_``,
  ``_84002_`` and three repair buffers. Each of their nets reads 13 to 34% more capacitance estimated than extracted
  (19.9 against 14.9 fF at ``place10404``, a BUFx2 with 9 loads; 16.8 against 14.6, 15.4 against 12.9 and 13.6 against
  11.5 fF), and the weak drivers turn that into 9 to 16 ps a stage.
* Into ``item_kind[510]`` the path has slews of 140 to 280 ps through ``_77384_`` (INVx1), ``_77385_`` (NAND2x1) and
  ``_77387_`` (NOR2x1), and two nets read 24 to 32% more estimated (17.5 against 13.3 fF, 16.8 against 13.5 fF); the 88
  ps difference comes from those stages.
* Into ``hash_state[52]`` from ``hreq_valid`` the estimate is optimistic: the nets of ``place10993`` (70 loads, 62.2 fF)
  and ``place10992`` (47 loads, 41.2 fF) have nearly equal capacitance in both, but ``place10992``'s stage takes 125.6
  ps extracted against 103.9 estimated and its load ``_73262_`` 96.7 against 80.0, which is the wire's resistance to
  the far loads, not its capacitance.

So the new misses are nets whose stored guides overstate the routed wire, on paths with weak drivers that the repair
stage has not yet sized, and two high-fanout nets whose resistance the estimate understates. The leaf groups are not
the cause; the spares change the placement, and with it which 200 paths are worst. Whether the misses survive the
repair stage is for the final database of a full run, which the sign-off check reads.

The tree
--------

Run B's tree stage, ``scripts/check_clock_tree.tcl`` on ``4_cts.odb``::

   PASS  clock tree: 11403 sinks, insertion 294.6 ps and skew 51.8 ps at worst, within 350 and 80

with 204.7 ps and 40.4 ps at FF, and the macro clock pins at 257.4 to 285.3 ps at SS. The tree experiment on runs/051's
placement gave 37.6 ps (Plan, Clock tree), so the pins and spares of run B cost it 14 ps. The skew aim of 60 ps is met
before routing, and routing added 5.7 ps at SS to the tree of runs/051.

Figures
-------

Hold cells are counted in each database (instances named ``hold`` and a number), since the repair's ``RSZ-0032``
message gives far fewer (444 for the tree stage of runs/051, whose database holds 3,623).

======================================  ==================  ==================  ==================
figure                                  runs/051            run A (pins)        run B (all three)
======================================  ==================  ==================  ==================
threads                                 12                  4, route at 8       12
spare cells                             none                none                52 groups, 676
placement WNS, hold                     +10.1, -1.6 ps      +10.6, -2.1 ps      -
cluster means after the balance         within 64.1 ps      within 90.2 ps      within 57.2 ps
tree stage: setup, hold                 +19.2, +7.8 ps      +16.6, +4.5 ps      +18.4, +4.5 ps
hold cells after the tree               3,623               3,943               3,113
global route wire                       794,854 um          775,278 um          779,737 um
global route overflow                   0                   0                   0
global route: setup, hold               +10.6, +4.9 ps      +15.1, +5.1 ps      +10.5, +5.1 ps
input hold at FF, global route          +4.9 ps             +6.2 ps             +10.2 ps
hold cells after the global route       4,264               3,968               3,146
port nets over 20 um                    187 (final)         6 (placement)       5 (global route)
port slack at SS, inputs and outputs    11.8, 41.8 ps       15.1, 45.0 ps       18.5, 45.1 ps 
detailed route                          0 violations        0 violations        0 violations
200 paths over 5% before the repair     4 (5.28%)           1 (5.11%)           15 (10.44%)
======================================  ==================  ==================  ==================

Not run: the repair stage and sign-off of either run, so there is no extracted skew, hold or correlation
figure of the new flow, and no verdict. Run A's tree balanced worse than runs/051's (90.2 ps against 64.1 ps between
cluster means), which the leaf groups of run B more than make up. The hold cells after the tree and the global route
vary by up to 800 between these runs; record 053 traces the global route's share of that to the route of one clock net.
