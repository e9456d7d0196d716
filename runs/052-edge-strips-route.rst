Edge strips through the detailed route
======================================

``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit b9d9241 (the flow of release 1.0 with the routing
obstructions of ``flow/edge_strips.tcl``, commit b945945), ``build/`` linked to an empty folder, at 12 threads, started
at 00:09 on the machine of record 051. ``.ci/run`` of commit 7885fcc ran beside it from 00:13 to 00:34, through its
synthesis and placement. The run was stopped in its detailed route, which did not converge.

Stages
------

============================  ============  ===========  ========================================================
stage                         time          peak memory  result
============================  ============  ===========  ========================================================
synthesis                     3 min 40 s    1.0 GB       database identical to record 051's
floorplan                     2 min 20 s    1.0 GB       database identical to record 051's
placement                     13 min 54 s   2.3 GB       database identical to record 051's
clock tree and its repair     9 min 10 s    1.3 GB       ``4_1_cts.odb`` identical to record 051's; after its
                                                         repair +19.2 ps setup, +7.8 ps hold, 444 hold buffers
global route and its repair   13 min 23 s   3.7 GB       798,879 um, no overflow; +12.1 ps, +5.0 ps; 26 hold
                                                         buffers for 23 endpoints
detailed route                stopped       29.0 GB      in its 20th iteration after 1 h 25 min, 241 violations
============================  ============  ===========  ========================================================

The databases of synthesis, floorplan, placement and the tree step carry the same hash in the ORFS logs of both runs
(``sha1sum .odb`` in each log's closing table: ``2eaf05c8...`` for ``1_synth``, ``3373c64f...`` for ``3_5_place_dp``,
``0ba03d10...`` for ``4_1_cts``), so these stages repeat exactly at 12 threads, with CI beside them or not. The global
route with the edge strips gave the figures of the trial in record 051 (798,879 um, +12.1 ps and +5.0 ps), which ran at
3 threads from flow files that differ from these in a comment only, but not its database (``ea3532a1...`` against
``50bc0bd2...`` for ``5_1_grt``). What differs between the two databases was not looked into. Its repair inserted 26 hold buffers on 23 endpoints, against 642 on 423 endpoints in record 051; where the
difference comes from was not looked into, since the run did not reach the repair stage.

Detailed route
--------------

The violations after each iteration::

    0th 25959, 1st 5208, 2nd 4019, 3rd 557, 4th 372, 5th 358, 6th 353, 7th 351, 8th 349, 9th 342,
    10th 224, 11th 221, 12th 219, 13th 217, 14th 217, 15th 217, 16th 217, 17th 268, 18th 243, 19th 241

Record 051 reached 0 after its 5th iteration (24,099, 4,073, 3,483, 145, 1, 0). The router's report after the 15th
iteration (``5_route_drc.rpt-15.rpt``) lists 217 violations, sorted here by where they lie (within 0.3 um of the core
edge counts as the edge):

=====  =====  =====================  ======================  =====
edge   layer  type                   between                 count
=====  =====  =====================  ======================  =====
north  M3     metal spacing          port net, VSS           3
north  M4     short                  port net, obstruction   17
north  M5     metal spacing          port net, VSS           33
north  M5     short                  port net, VSS           15
north  M6     short                  port net, obstruction   16
south  M2     short                  port net, obstruction   1
south  M3     metal spacing          port net, VSS           7
south  M4     short                  port net, obstruction   20
south  M5     metal spacing          port net, VDD or VSS    28
south  M5     short                  port net, VSS           6
south  M6     short                  port net, obstruction   18
east   M3     short                  port net, obstruction   1
east   M4     end of line, spacing   port net, macro         26
east   M4     metal spacing, short   port net, VSS           13
east   M5     short                  port net, obstruction   13
=====  =====  =====================  ======================  =====

None lies in the core. Two of them::

    violation type: Short
        srcs: obstruction:  obstruction:  obstruction:  net:rreq_data[32]
        bbox = (39.7250, 0.5280) - (39.8090, 0.5520) on Layer M4
    violation type: Metal Spacing
        srcs: net:cpl_data[82] net:VSS
        bbox = (163.8480, 170.5330) - (163.8600, 170.6630) on Layer M5

Cause: every port pin is 0.024 x 0.192 um of M5 at the die edge on the north and south (M4 on the west and east), so it
lies wholly inside its strip. The router reaches such a pin with a via to the layer above or below, whose enclosure the
obstruction covers, or on the pin's own track all the way from the core; where a supply strap on M5 ends at the core
edge on that track, the port net then breaks the spacing to the strap's end, since it has no layer to step aside on
within the strip. On the east edge the scan ports come in on M4 beside ``u_item_buffer.lanes[3].memory``, which stands
at the core edge, and had only M4 to pass it. The global route does not see either, since it routes in tiles of the
strip without the pins' access.

The run was stopped, and the obstructions were taken out of the flow again, so that ``make signoff`` on main runs the
flow of release 1.0. This was the fourth attempt at the correlation miss, after the per-layer fit (record 045), the
clock on its own layers (record 047) and a wire RC of its own for port nets (record 048).

An outer band left open
-----------------------

A probe in the same clone, not committed to the flow: the obstructions of ``flow/edge_strips.tcl`` made to stop 0.5 um
short of the die edge, so that the band along the edge (the pins' 0.192 um and a jog) stays open on every layer. From
this run's tree database at 12 threads (``make route`` after the script's edit, with CI beside it for its first 20
minutes):

====================================  ===============================  ===============================
figure                                record 051 (no obstructions)     outer band open
====================================  ===============================  ===============================
global route                          794,854 um, no overflow          798,095 um, no overflow
its repair                            +10.6 ps, +4.9 ps, 642 hold      +10.1 ps, +3.5 ps, 745 hold
                                      buffers on 423 endpoints         buffers on 443 endpoints
detailed route                        0 after the 5th iteration        1 after the 60th (1 h 24 min,
                                                                       29.4 GB)
nets with a segment in the strips     1,340                            767
wire in the strips, M2 / M4 / M6      4.7 / 6.0 / 1.8 mm               1.0 / 1.0 / 0.5 mm
correlation on ``5_2_route.odb``      4 of 200 over 5% (largest        25 of 200 over 5% (largest
                                      5.28%, mean -0.07%)              6.70%, mean -0.99%)
per layer                             +0.2% to +2.1%                   -0.6% to +0.5%
====================================  ===============================  ===============================

Both correlation columns are ``scripts/check_correlation.tcl`` run on the routed database before the repair stage
(``CORRELATION_ODB``), the first on record 051's, so that the two compare at the same step. The violation left was::

    violation type: Short
        srcs: net:rreq_data[102] net:VSS
        bbox = (107.2440, 4.3030) - (107.2620, 4.3370) on Layer M3

a port net on M3 at the core edge beside the supply, where it had no layer to step aside on. The long wires along the
edges did not go away but moved into the open band: every horizontal run of more than 2 um in the strips lay within
0.5 um of the die edge (M2 994 um, M4 824 um, M6 541 um). The ten paths furthest out were no longer the ones into
``u_intake.request_mask`` but paths into ``u_context_store.pending`` with the estimate optimistic (-5.28% to -6.70%);
why these moved was not looked into. Obstructing the strips therefore moves the miss about rather than
curing it, and neither variant went into the flow.

Next
----

Shorten the port net itself. On the final database of record 051 the pin of ``hreq_valid`` lies at x = 5.66 um on the
north edge, and the input buffer that the placer put beside its two loads at (56.16, 160.92) um, so the 64 um net
runs from the pin along the edge. A pin placed over the logic that it feeds, or its buffer held beside the pin, would
leave little wire in the strip for the estimate to overstate. Either needs a full run, from the floorplan or the
placement on.

The estimate's missing route
----------------------------

The correlation check of record 051 warned ``EST-0026 Missing route to pin u_context_store.item_kind[421]$_SDFFE_PP0P_/SE``.
A scratch script read the flop and its net on three databases of that run:

==============  ========================  ======================  ======================
database        cell                      ``SE`` pin, x (um)      guides of ``net13532``
==============  ========================  ======================  ======================
5_1_grt         ``SDFHx1_ASAP7_75t_L``    85.531 to 86.570        141
5_3_fillcell    ``SDFHx1_ASAP7_75t_L``    85.531 to 86.570        141
6_final         ``SDFHx2_ASAP7_75t_R``    85.477 to 86.516        154
==============  ========================  ======================  ======================

The repair stage resized the flop, its pin moved 54 nm west, and the net got a new global route. The detailed route
wired the pin (0 router and deck violations, LVS passes in record 051); the estimate alone misses it. ``SE`` is held by
the functional mode's case analysis, so no timed path of the check passes it.
