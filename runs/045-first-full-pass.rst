First full pass: detailed route, GDS and the whole sign-off run
===============================================================

This record takes the design from RTL to GDS once and judges it with the whole ``signoff run``, in both modes.

How the run was made
--------------------

1. ``make signoff`` on a clean clone of commit f6049b0, at 6 threads. Synthesis, floorplan, placement, the clock
   tree with its repair and global routing gave the same databases as records 041 and 042 (67,018 cells after the
   tree, 67,797 after global routing, the same slack). Detailed routing then ran to the end. The fill step stopped:
   ``[ERROR DPL-0050] No fillers found for RVTN``. The platform set-up kept only the LVT fillers, and the filler
   placer wants fillers of each flavour that the rows hold.
2. In the working build, the clean clone's results up to detailed routing were copied in, and the fill ran again
   with fillers of all three flavours (commit 4d8a5c5): 96,983 filler and decap instances. The content-hash stamps
   were brought up to the newer Makefile by hand, because only the list of inputs had changed (``flow/wire_rc.tcl``
   joined the floorplan's inputs, and ``flow/config.mk`` gained the margins of the repair stage, which no earlier stage
   reads); no stage before the fill ran again.
3. The final stage and the GDS at commit 2cab9ae.
4. ``make signoff-run SIGNOFF_FLAGS=--record`` at commit 287ac61: the whole sign-off run, which wrote
   ``runs/signoff.csv``, then our own checks.

Stage times (clean clone, 6 threads): synthesis 2 min, floorplan under 1 min, placement 8 min, clock tree 1 min and
its repair 6 min, global route 20 min, detailed route 1 h 56 min (peak 30 GB), fill under 1 min, final stage and GDS
5 min, sign-off run 23 min.

Detailed route
--------------

Global routing used 23.3% of the routing resources, with no overflow. The router needed six passes::

    pass        0       1       2      3     4     5
    markers     25,721  4,246   3,273  142   3     0

The first two passes took 34 and 37 minutes. The routed design has 718,528 um of signal wire (M2 128,294, M3 235,281,
M4 140,455, M5 111,771, M6 87,495, M7 15,231 um; nothing above M7) and 746,463 vias.

Repair on the routed database
-----------------------------

``flow/eco.tcl`` was written to repair the last violations on the routed database: extraction at both corners,
``repair_design`` and ``repair_timing`` with 5 ps of setup and 3 ps of hold margin, only new and resized cells moved,
and only the changed nets routed again. Its first run found the figures below, inserted 14 buffers for slew and 24
for hold, resized 15 cells, and left one hold endpoint at -5.2 ps (``u_issue.credit``, from the ``rreq_credit``
port). It then rerouted 140 nets, and the router counted 1.07 million markers at 30% of its first pass; we stopped it
after 17 minutes (35 GB). Thinking that the session lacked the routing layer settings of the global route stage, we
added them and ran it again on a copy: the router again found no marker up to 20% and 1.07 million at 30%. The guides
were not the cause (the first detailed route had the same M1 guides, 175,448 of them). The cause is that
``extract_parasitics`` drops the router's patches from the database it runs on, as signoff's own documentation says,
and the script extracted the very database that it then routed again. The extraction now runs in a session of its
own (``flow/eco_extract.tcl``) and the repair session only reads its SPEF. Run so on a copy, the repair gave the same
changes, and the router counted no marker up to 20% of its first pass, but then stopped on
``[ERROR DRT-1231] Pin u_ring_node.counter_copy[6][28]$_SDFFCE_PP0P_/SE does not have access point`` (and one more
``SE`` pin), on nets that the repair had not touched. The next step is to destroy those nets' wires too and route
again. The script is not in the flow: the final stage reads the filled database as routed.

Final stage
-----------

The flow's own report, with the extracted parasitics read at both corners::

    worst slack max -28.5
    tns max -103.9
    worst slack min -8.2
    tns min -41.1
    max slew violations 40
    max capacitance violations 0

Sign-off
--------

The run with ``--record`` (commit 287ac61) ends::

    SIGNOFF OPEN lookup_engine (not signed off): 24 passed; open: rtl, slack, clocks, electrical;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

These checks passed: lock, design, bench, coverage, mutants, gatesim (the bench runs on the final netlist), size,
structure, equiv, crossings, placement, macros, grid, routing (no router violation, open or short), power, ir, drc,
lvs, corners, parasitics, sdc, constrained, exceptions and goals. Antenna does not apply (ASAP7 has no antenna rules),
record wrote ``runs/signoff.csv`` and compared nothing, and frozen, rebuilt, levels and faults have nothing to judge.
Four checks failed, each on items that ``signoff/pending`` lists, so they stand open:

==================  ======================================================================================
check               items that failed
==================  ======================================================================================
slack               setup at SS in func: -28.5 ps, 16 of 25,765 endpoints, 113.7 ps in all, worst
                    ``u_context_store.pending[193]`` to ``u_issue.pick_context[2]``; hold at FF in both modes:
                    -8.2 ps, 6 endpoints, 24.1 ps in all, worst ``u_intake.write_state[15]`` to a context
                    store macro's ``wd_in[15]``
clocks              clock pin slew at TT: 188 ps against 60, on 202 of 11,784 pins, worst
                    ``u_context_store.queues[0].queue.entries[341]``; port registers: 4 of 2,183 more than
                    47 ps from the mean arrival, worst ``u_issue.credit`` 85 ps late, at every corner
electrical          slew: 34 pins over 320 ps at SS (worst 363 ps), 6 at FF (clock leaf buffer inputs,
                    330 ps); port_buffers: ``scan_in[10]``, ``scan_in[7]``, ``scan_out[12]`` to ``[14]``
                    meet a flop with no buffer
rtl                 64 registers differ: ``u_core_config.event_count[1][*]`` (see below)
==================  ======================================================================================

The first run (commit 2cab9ae, without ``--record``) ended SIGNOFF FAIL. Thirteen checks failed there only because the
pending list still held their rows from before routing ("nothing fails under the pending row: remove the row"), and
``structure`` failed on 64 constant outputs: the fixed
fields of the READ request (address bits 5:0 and 63:48, length bits 69:64 and 79:73, bits 127:99). They are now
listed under ``[[allow]]`` with that reason, and structure passes.

Figures of the sign-off run: setup slack -28.5 ps (SS), +121.7 ps (TT), +174.0 ps (FF); hold slack +10.3 ps (SS),
+6.6 ps (TT), -8.2 ps (FF); shift mode setup +4.90 ns. Mean clock arrival of ``clk`` 333 ps at SS, 257 ps at TT, 217 ps
at FF; clock skew 138 ps and port skew 86.7 ps by signoff's own measures. Power 181.6 mW over a 26.3 us workload, of
it 158.1 mW in the macros (by their Liberty views and ``power.macro_mw``), 8.5 mW in the clock network and 3.2 mW
leakage. Static IR drop 1.15% (8.0 mV) against 3%. DRC: no violation beyond the 83,967 markers that a stock block
gives. Die 274.752 x 174.960 um, core 266.112 x 166.320 um, 68,413 placed instances, 10,133 um2 of cells and 15,191 um2
of macros, 57.7% of the core.

The rtl check
-------------

The check pairs the final netlist's registers with the RTL's by name. Synthesis turned the unpacked array
``event_count`` of ``core_config`` (seven 32-bit counters) into a memory and then into registers named as two words
(``event_count[0][0..127]``, ``event_count[1][0..95]``), so the check found ``event_count[1][0..31]`` on both sides
but holding different counters, and ``event_count[0][32..63]`` only in the netlist. The netlist is right: the bench
compares every counter with the model, and gatesim passes on the final netlist, as does equiv against the synthesized
netlist. After this run the array is packed in the RTL, which Yosys keeps as registers under the RTL's names (checked
on ``core_config`` alone, and the bench passes). That is the last RTL change of this pass.

Own checks
----------

``make signoff-run`` ran our own checks after the sign-off run, with the layer RC of ``flow/layer_rc.tcl`` for the
estimates (commit 287ac61). Three of them fail, and the target fails, naming them::

    signoff: failed:
      check_clock_tree.tcl on 4_cts.odb
      check_clock_tree.tcl on 6_final.odb
      check_correlation.tcl

===========================================  ==========================================  ======
check                                        figure                                      result
===========================================  ==========================================  ======
clock tree on ``4_cts.odb`` (estimated)      insertion 421.2 ps, skew 96.8 ps at SS;     FAIL
                                             284.4 ps and 82.5 ps at FF
clock tree on ``6_final.odb`` (extracted)    insertion 471.6 ps, skew 156.3 ps at SS;    FAIL
                                             325.7 ps and 133.5 ps at FF
SLVT share                                   3.01% of 68,413 instances (limit 28%)       PASS
wire capacitance per layer                   M2 to M7 within 0.0%, by construction:      PASS
                                             the fit is from this database
200 worst setup paths                        mean error +1.83%, largest +7.84%,          FAIL
                                             32 over 5%
WNS, estimate against sign-off               +8.5 ps against -28.5 ps, 37 ps apart       FAIL
                                             (limit 25 ps)
floorplan, pins, macros, scan chains         core 266.112 x 166.320 um, aspect 1.600,    PASS
                                             pins on their sides, 24 macros legal,
                                             16 chains hold all 11,784 registers
scan shift through every chain               16 chains of 758, 759 and 413 flops         PASS
                                             shift as traced
===========================================  ==========================================  ======

``tests/cases/targets_bad/run.sh`` then ran on these databases, and every own check failed on its bad input as it
should: the clock tree check with a limit of 50 ps and with one macro clock pin open, the SLVT share with half the
cells swapped to SLVT, the correlation with a wrong M3 capacitance (+50.8%) and a sign-off WNS of 5 ns, and the fit
on the unrouted clock-tree database. The correlation case had to source the flow's RC file where it lies, since
``flow/wire_rc.tcl`` now reads ``flow/layer_rc.tcl`` beside it.

The extracted tree is 50 ps later and 60 ps wider than its estimate, which fits the clock nets' routed resistance
(below). The estimate reads the paths 2% slow on average and the WNS 37 ps optimistic: the worst paths, into
``u_context_store.pending`` and ``u_issue.pick_context``, run through the late end of the clock tree, whose
extraction is slower than its estimate, while the data paths themselves come out faster than estimated (the
context store queue entries by 7.6%).

RC fit
------

``scripts/fit_rc.tcl`` fitted per-layer R and C to the extraction of ``6_final.odb`` (commit 2cab9ae)::

    layer um or cuts       ohm/um        fF/um
    M2     128184.2      30.7597       0.1787   fit, 65634 nets, 17.84% of the wire
    M3     235281.0      31.9520       0.1658   fit, 65794 nets, 32.75% of the wire
    M4     140397.7      18.2718       0.1899   fit, 21613 nets, 19.54% of the wire
    M5     111753.1      19.0810       0.1699   fit, 9029 nets, 15.56% of the wire
    M6      87495.4      11.9070       0.1782   fit, 3794 nets, 12.18% of the wire
    M7      15231.5      12.5291       0.1783   fit, 615 nets, 2.12% of the wire
    V1 to V3    17.2 ohm, V4 and V5 11.8 ohm, V6 8.2 ohm a cut
    signal    69440 nets      41.3758       0.1756
    clock      1120 nets      49.4957       0.1676

Against the platform's values, M2 has a third less resistance (30.8 against 46.2 ohm/um) and M7 a fifth more
capacitance (0.178 against 0.147 fF/um); the via values equal the platform's, which the extraction takes from the
same source. The fit is ``flow/layer_rc.tcl``, which the flow reads in place of the platform's ``setRC.tcl`` from
commit fa5b0d5 on. No stage of this run used it, except the estimates of our own checks below, which ran after it.

The clock nets come out at 49.5 ohm/um, close to the platform's 51 and not the 19 of M5: the router does not keep
clock nets on M5, although the tree is built with the clock wire estimated there. The flow keeps the M5 estimate, as
the plan says; routing the clock on M5 and above (``MIN_CLK_ROUTING_LAYER``) is the way to make the estimate true.

Not done
--------

- No repair on the routed database ran to its end, so setup, hold and slew stay as routed.
  Its third run, with the extraction in a session of its own, stopped on DRT-1231 at two scan enable pins.
- The clock tree is the stock one; its rework is open (record 044).
- ``make signoff`` from a clean checkout has not run to its end: the clean clone of commit f6049b0 stopped at fill.
- The RC fit was taken from the run that it is meant to improve, so it is not yet judged on a later run.
