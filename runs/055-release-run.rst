The clean run of release 1.1
============================

``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit 19af202, ``build/`` linked to an
empty folder, at 12 threads, started at 13:24:53 and ended at 16:33:17 (3 h 8 min) on a machine of 15 cores and 47 GB.
Beside it ran probes at one to three threads (records 054 and this one), and CI (``.ci/run`` on a clean clone of
16b0019) during the detailed route. The flow and design are those of record 054's run B (commit 96e80b1): pins by data
flow, 52 spare-cell groups, the tree's leaf groups and macro clock buffers in the balance, and models that carry the
derates. The commits between the two change documents only.

The run repeated run B exactly through the detailed route: the same database hashes (``2eaf05c8`` synthesis,
``ac4ddcd0`` floorplan, ``dcb10eba`` placement, ``91994fd4`` tree, ``bfb7ed1c`` global route, ``996ad50e`` detailed
route) and the same violations after each routing iteration (23,831, 4,180, 3,231, 135, 2, 4, 0).

Stages
------

==================================  ==============  ===========  ===============================================
stage                               time            peak memory  result
==================================  ==============  ===========  ===============================================
synthesis                           3 min 5 s       1.0 GB
floorplan                           1 min 38 s      1.0 GB
placement                           10 min 18 s     2.4 GB       global placement 6 min 6 s
clock tree and its repair           7 min 35 s      1.3 GB       setup +18.4 ps, hold +4.5 ps (run B)
global route and its repair         10 min 37 s     3.8 GB       779,737 um, no overflow; +10.5 ps, +5.1 ps
detailed route                      1 h 4 min 42 s  30.0 GB      0 violations
fill                                24 s            1.1 GB
``eco``, round 1                    41 min                       see below
``eco``, round 2                    3 min 31 s                   nothing to repair
final stage and GDS                 6 min           3.5 GB
sign-off run                        25 min
our own checks                      13 min
==================================  ==============  ===========  ===============================================

The repair stage read and did::

    round 1
    [INFO FLW-0960] eco before: worst setup -4.6 ps, worst hold -0.9 ps, 32 slew and 0 capacitance violations
    [INFO FLW-0975] eco: clock arrivals from 210.5 to 269.5 ps at SS, 0 drivers one flavour slower.
    [INFO FLW-0966] eco: 0 delay cells inserted at hold endpoints, 0 endpoints left under the margin.
    [INFO FLW-0912] eco: 2395 of 61423 cells are SLVT (3.9%, limit 28%).
    [INFO FLW-0960] eco after repair (new nets estimated): worst setup 7.0 ps, worst hold 3.0 ps, 0 slew and 0 capacitance violations
    [INFO FLW-0963] eco: 103 cells new or resized, 638 nets routed again (424 of them cut on a pin at a tile edge).
    round 2
    [INFO FLW-0960] eco before: worst setup 6.9 ps, worst hold 3.0 ps, 0 slew and 0 capacitance violations
    [INFO FLW-0961] eco: nothing to repair.

against -36.8 ps and -4.6 ps with 79 slew violations before the first round of runs/051, whose second round was needed.

Sign-off
--------

The sign-off run of ``make signoff`` on the final database ended::

    SIGNOFF PASS lookup_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` is not applicable there because ``--record`` wrote the figures (14 of them, to ``runs/signoff.csv``)
instead of comparing them. ``signoff run signoff/lookup_engine.toml --release --out build/signoff-release`` on the same
database and clone then ended::

    SIGNOFF PASS lookup_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures of the sign-off run (``build/signoff/lookup_engine/report.json``), against release 1.0:

==========================================  ================================  ================================
figure                                      runs/051 (release 1.0)            runs/055 (release 1.1)
==========================================  ================================  ================================
setup slack, functional mode, SS / TT / FF  +6.2 / +146.4 / +205.9 ps         +7.2 / +137.2 / +191.8 ps
setup slack, shift mode, SS / TT / FF       +5.02 / +5.27 / +5.40 ns          +4.98 / +5.23 / +5.36 ns
hold slack, both modes, SS / TT / FF        +15.3 / +10.7 / +2.5 ps           +11.4 / +5.4 / +0.8 ps
clock (signoff's clocks check)              latency 239.9 ps, skew 69.5 ps,   latency 240.3 ps, skew 52.2 ps,
                                            pin slew 47.1 ps at TT, port      pin slew 59.5 ps at TT, port
                                            registers within 33.4 ps          registers within 18.7 ps
mean arrival of ``clk``, SS / TT / FF       239.9 / 191.9 / 167.7 ps          240.3 / 189.5 / 163.2 ps
mean arrival of ``ring_clk``                115.4 / 89.3 / 76.2 ps            100.4 / 76.6 / 64.6 ps
instances                                   62,518, 11,784 registers          62,091, 11,836 registers (52
                                                                              spare flops)
router and deck violations                  0 and 0                           0 and 0
power, workload                             181.0 mW (158.0 mW macros)        180.8 mW (158.0 mW macros)
static IR drop, workload                    1.15% (8.05 mV)                   1.15% (8.05 mV)
wire                                        676,807 um, 714,959 vias          661,422 um, 705,629 vias
==========================================  ================================  ================================

The worst setup path at SS is ``hreq_valid`` into ``u_intake.hash_chunk[59]`` (+7.2 ps), then
``u_response_ingress.open`` into a context-store macro (+8.8 ps) and more ``hreq_valid`` paths into
``u_intake.hash_chunk``. The worst hold path at FF and TT is ``rsp_tid[4]`` into
``u_response_ingress.port_context[4]`` (+0.8 ps and +5.4 ps). Three margins are thinner than in release 1.0: hold at FF
(+0.8 ps against +2.5 ps), the input ports' setup slack (7.2 ps against 21.7 ps flat) and the clock pin slew at TT (59.5
ps against the limit of 60).

Own checks
----------

``make signoff`` ended ``signoff: failed: check_correlation.tcl``; every other own check passed:

- ``check_clock_tree.tcl`` on ``4_cts.odb``: insertion 294.6 ps and skew 51.8 ps at SS, 204.7 ps and 40.4 ps at FF; on
  ``6_final.odb`` (extracted): 283.2 ps and 56.9 ps at SS, 190.5 ps and 44.8 ps at FF, over 11,403 sinks, the 52 spare
  flops with a tied clock pin not counted. 18 of the 24 macros are clocked after their feeders' mean arrival, the
  latest by 14.2 ps (review P4).
- ``check_vt_share.tcl``: SLVT 3.86% of 62,091 instances (LVT 32.45%, RVT 63.69%).
- ``check_floorplan.tcl`` on the final database and ``scan_shift_sim.sh``: all 16 chains shift as traced.
- ``check_correlation.tcl``::

     layer     wire (um)  estimate (fF) extracted (fF)    error
     M2         116210.0        20761.0        20684.5    +0.4%
     M3         224041.7        37146.8        37157.4    -0.0%
     M4         126359.1        23990.5        23872.4    +0.5%
     M5         100524.3        17079.0        17035.4    +0.3%
     M6          79274.3        14123.1        13708.0    +3.0%
     M7          14831.0         2644.7         2644.6    +0.0%
     Worst 200 setup paths: mean error -0.29%, largest 10.48%, 15 over 5%
     WNS (ps): estimate 10.5, extracted here 4.6, sign-off 7.2

  The per-layer fit and the WNS meet their limits; 15 of the 200 paths miss 5%, the same endpoints as on run B's
  routed database (record 054): ``u_completion.port.entries[1].entry_gate.gate_clone_17/ENA`` (+10.48%),
  ``u_context_store.item_kind[510]`` (+7.12%) and thirteen ``u_intake.hash_state`` registers (-6.4% to -6.75%). Record
  054 traced them to data nets whose stored guides overstate the routed wire on weakly driven paths, and to two
  high-fanout nets after ``hreq_valid`` (70 and 47 loads) whose resistance the estimate understates. The repair stage
  left them as they were, since none of them was near failing. Release 1.0 had 6 over 5% (largest 5.44%).

Port slack and hold cells
-------------------------

``make port-slack`` (after the run, on its databases; flat with the extraction on the final database, as sign-off):

==========================  =====================  =====================  =====================
database                    inputs setup, SS       outputs setup, SS      inputs hold, FF
==========================  =====================  =====================  =====================
tree (its constraints)      25.4 ps                23.7 ps                8.6 ps (margin 10)
global route                18.5 ps                45.1 ps                10.2 ps (margin 5)
final, extracted            8.6 ps                 49.9 ps                1.4 ps (margin 3)
==========================  =====================  =====================  =====================

The script's final figures differ from sign-off's (7.2 ps and 0.8 ps, equal to the flat timing of ``make views``) by
1.4 and 0.6 ps; on runs/051's database they were equal for hold. For runs/051 the same script gives 22.8 ps, 45.6 ps and
2.5 ps on the final database. The input setup margin fell with the pins: ``hreq_valid`` now sits beside its logic, and
its paths into ``u_intake.hash_chunk`` through two buffers of 70 and 47 loads are the worst of the design.

``scripts/port_nets.tcl`` on ``6_final.odb``: 5 of the 1,661 port nets reach a pin more than 20 um from their port
(``ring_clk`` 35.0 um to its root buffer, and four scan ports of chains 14 and 15 to their buffers), against 187 in
runs/051.

``make cell-counts``: hold cells 3,113 after the tree, 3,146 after the global route and 3,158 in ``6_final.odb``
(runs/051: 3,623, 4,264, 4,299); 676 spare cells; 513 clock buffers and drivers; 546 clock gates.

Views
-----

``make views`` on the final database (3 threads, beside the sign-off run) wrote every view and read each back. No port
of any corner's models reads better than flat timing by more than 2 ps; the worst differences are 0.0 ps at the
constraints' load and +0.2 ps of output hold at 1 fF and 20 fF. Mean arrival in the views: ``clk`` 221.4, 177.0 and
154.6 ps at SS, TT and FF, ``ring_clk`` 76.1, 60.9 and 53.4 ps. Flat port slack in the views: inputs setup 7.2 / 137.2
/ 191.8 ps and hold 11.6 / 5.4 / 0.8 ps, outputs setup 51.3 / 140.4 / 193.3 ps and hold 94.9 / 63.3 / 44.3 ps, at SS /
TT / FF. ``doc/pins.csv`` is the pin table of its abstract LEF, and ``doc/layout.png`` and ``doc/clock_tree.png`` were
drawn from this run (``make pictures``).

Verdict
-------

Sign-off passes with the release bars. The design is not signed off in the project's own terms, because the
correlation target misses on 15 of the 200 worst setup paths, more than in release 1.0.
