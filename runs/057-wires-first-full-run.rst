First full run with the wires read first
=========================================

``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of 35f09db, ``build/`` on an empty folder, at 12 threads,
from 20:55 to 22:49 (1 h 54 min, the detailed route 33 min 30 s at 30.3 GB). The flow is release 1.1's with the changes
of record 056: every stage session reads its wires before the constraints, planned fanout and driver sizes before the
tree's repair, small clock clusters split, the clock pin slew read at TT after the tree and the global route, and the
repair stage's clock pins held to 63 ps at SS. Beside it ran CI (``.ci/run``, niced, passed in 17 min 45 s) and probes
at two threads.

Stages
------

The stage sessions picked their reference registers with their wires and ended with these readings (``FLW-0917``,
``FLW-0958``)::

   cts: port hold, inputs, 10.1 ps at fast (rsp_tdata[511] to u_response_ingress.port_data[511]$_DFF_P_/D), margin 10 ps
   clock slew: worst 41.4 ps at TT over 11860 clock pins, 0 over the stage's aim of 48 ps
   grt: port hold, inputs, 5.7 ps at fast (ring_in_data[55] to u_ring_node.ring_out_data[55]$_DFF_P_/D), margin 5 ps
   clock slew: worst 45.6 ps at TT over 11860 clock pins, 0 over the stage's aim of 50 ps
   eco before: worst setup -7.1 ps, worst hold -4.1 ps, 53 slew and 0 capacitance violations
   eco: 0 clock drivers with a clock pin over 63.0 ps at the slow corner.
   eco after repair (new nets estimated): worst setup 16.0 ps, worst hold 3.1 ps, 0 slew and 0 capacitance violations
   eco: port hold, inputs, 3.8 ps at fast (rsp_tdata[511] to u_response_ingress.port_data[511]$_DFF_P_/D), margin 3 ps
   eco (round 2): nothing to repair.

The planned fanout took four nets (14 buffers), the driver rule sized 42 drivers and put a buffer beside 49 that were
at their largest. The tree stage's worst setup and hold were +22.1 and +9.3 ps, the global route's +32.1 and +5.7 ps.

Sign-off
--------

::

   SIGNOFF PASS lookup_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` is not applicable because the clone had no lock folder beside it; the lock files are unchanged, and the next
run's clone has them. The own checks passed but for correlation::

   PASS  clock tree: 11403 sinks, insertion 290.4 ps and skew 41.4 ps at worst, within 350 and 80
   PASS  clock tree: 11403 sinks, insertion 286.5 ps and skew 51.0 ps at worst, within 350 and 80
   PASS  vt share: SLVT is 3.72% of 64632 instances, within 28.0%
   FAIL  paths: 11 of 200 paths differ by more than 5.0%

The hold cells went from 3,158 to 5,529: with the platform's don't-use list set in the tree's repair session, the
hold repair had only BUFx2 cells (5,418 of them), where release 1.1's session, which did not set the list, used 3,124
HB4xp67 delay cells. The next run takes the delay cells again.

======================================  ==============================  ==============================
figure                                  runs/055 (release 1.1)          this run
======================================  ==============================  ==============================
setup, SS / TT / FF (functional)        +7.2 / +137.2 / +191.8 ps       +18.0 / +144.2 / +198.1 ps
hold, SS / TT / FF (both modes)         +11.4 / +5.4 / +0.8 ps          +20.0 / +12.4 / +3.2 ps
input setup at SS (port-slack)          +7.2 ps                         +86.3 ps (``hreq_valid``)
input hold at FF (port-slack)           +0.8 ps                         +4.1 ps (``ring_in_data[55]``)
clock pin slew at TT                    59.5 ps                         47.4 ps
insertion, skew at SS extracted         283.2 ps, 56.9 ps               286.5 ps, 51.0 ps
insertion, skew at FF extracted         190.5 ps, 44.8 ps               192.7 ps, 43.0 ps
macros after their feeders' mean        18 of 24, up to 14.2 ps         9 of 24, up to 8.7 ps
hold cells                              3,158                           5,529
instances, SLVT share                   62,091, 3.86%                   64,632, 3.72%
power (workload)                        180.8 mW                        181.3 mW
correlation, 200 paths over 5%          15 (largest 10.48%)             11 (largest 10.14%)
======================================  ==============================  ==============================

Correlation
-----------

``scripts/check_correlation.tcl`` with the 15 endpoints of runs/055 listed
(``tests/cases/correlation_endpoints_055.txt``): the twelve ``u_intake.hash_state`` paths behind ``hreq_valid`` went
from -6.26% to -6.75% to +1.89% to +2.53%, the clock gate clone's enable from +10.48% to +6.28% and
``u_context_store.item_kind[510]`` from +7.12% to +6.84%, and ``u_completion.halves[0].memory.macro/addr_in[0]`` from
+5.31% to +7.83%. The misses of this run are the first stage of the core reset synchronizer (54.5 ps estimated against
49.5 ps, +10.14% on a short path), six ``u_context_store.item_kind`` registers and ``pending[510]`` (+6.84% to +8.78%),
``scan_out[3]`` (+5.65%) and two ``u_item_buffer.next_slot`` registers (+5.11% and +5.36%). Per layer the capacitance is
within -0.6% and +1.0% on M2 to M5, +3.1% on M6 and +4.0% on M7; WNS is +32.1 ps estimated against +18.0 ps at sign-off.
The planned fanout took out the misses of ``hreq_valid``; the driver rule and its buffers did not reach the weakly
driven paths of the context store, whose estimate still reads high.
