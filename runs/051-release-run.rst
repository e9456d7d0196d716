The clean run of release 1.0
============================

``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit 44cd05b, ``build/`` linked to an empty folder, at
12 threads, started at 17:57 on a machine of 15 cores and 47 GB, with nothing else running until the final stage.
The flow and the design are those of record 050 (commit f9426f8); the commits between the two change documents only.

Stages
------

==================================  ==============  ===========  ===============================================
stage                               time            peak memory  result
==================================  ==============  ===========  ===============================================
synthesis                           3 min 20 s      1.0 GB       54,383 cells
floorplan                           2 min 10 s      1.0 GB
placement                           13 min          2.3 GB       global placement 8 min 5 s
clock tree and its repair           10 min          1.3 GB       444 hold buffers; setup +19.2 ps, hold +7.8 ps
global route and its repair         18 min 15 s     3.7 GB       794,854 um, no overflow; +10.6 ps, +4.9 ps
detailed route                      1 h 22 min      28.8 GB      0 violations
fill                                36 s            1.0 GB
``eco``, round 1                    49 min          33.6 GB      see below
``eco``, round 2                    53 min          32.8 GB      see below
final stage and GDS                 7 min           3.3 GB
==================================  ==============  ===========  ===============================================

The global route gave the wire length of records 048 and 050 (794,854 um, printed before its repair). The detailed
route did not repeat record 050, from the same flow at the same thread count. Its first iteration left 24,099
violations against 24,434 and took 26 min 56 s against 20 min 52 s. It is record 050 that differs. The first repair
round below read what record 049 had read at 6 threads, and a clean run of eaf2a66 at 12 threads later repeated this
run exactly, through the violations of every routing iteration and the figures of the first repair round (record
053).

The repair stage read and did::

    round 1
    [INFO FLW-0960] eco before: worst setup -36.8 ps, worst hold -4.6 ps, 79 slew and 0 capacitance violations
    [INFO FLW-0973] eco: 1 clock drivers left with a clock pin over 75.0 ps.
    [INFO FLW-0976] eco: clock arrivals from 209.3 to 288.2 ps at SS after the flavour changes.
    [INFO FLW-0966] eco: 2 delay cells inserted at hold endpoints, 0 endpoints left under the margin.
    [INFO FLW-0960] eco after repair (new nets estimated): worst setup 6.5 ps, worst hold 3.0 ps, 0 slew and 0 capacitance violations
    [INFO FLW-0963] eco: 121 cells new or resized, 657 nets routed again (417 of them cut on a pin at a tile edge).
    round 2
    [INFO FLW-0960] eco before: worst setup 6.4 ps, worst hold -0.5 ps, 0 slew and 0 capacitance violations
    [INFO FLW-0960] eco after repair (new nets estimated): worst setup 6.4 ps, worst hold 3.1 ps, 0 slew and 0 capacitance violations
    [INFO FLW-0963] eco: 6 cells new or resized, 422 nets routed again (411 of them cut on a pin at a tile edge).

Hold buffers: 444 from the tree stage's repair, 642 from the global route's, 33 and 2 from the two repair rounds and
the 2 delay cells of round 1, 1,123 in all. Each round's detailed route ended with 0 violations, in 33 min 28 s and 35 min 23 s. Most of a round is that route,
whose first iteration walks the whole design however few nets changed (15 min at 12 threads).

Sign-off
--------

The sign-off run on the final database ended::

    SIGNOFF PASS lookup_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` is not applicable there, because the clone lay outside the folder where the locked limits are found.
``signoff run signoff/lookup_engine.toml --release`` on the same database, from a clone of the same commit where they
are found, is given below. The figures of the sign-off run (``build/signoff/lookup_engine/report.json``), which
``--record`` wrote to ``runs/signoff.csv``:

==========================================  ==========================================================================
figure                                      runs/051
==========================================  ==========================================================================
setup slack, functional mode, SS / TT / FF  +6.2 / +146.4 / +205.9 ps
setup slack, shift mode, SS / TT / FF       +5.02 / +5.27 / +5.40 ns
hold slack, both modes, SS / TT / FF        +15.3 / +10.7 / +2.5 ps
clock (signoff's clocks check)              latency 239.9 ps, skew 69.5 ps, clock pin slew 47.1 ps at TT, port
                                            registers within 33.4 ps of the mean arrival
mean arrival of ``clk``, SS / TT / FF       239.9 / 191.9 / 167.7 ps; ``ring_clk`` 115.4 / 89.3 / 76.2 ps
instances                                   62,518 placed, 54,383 cells at synthesis, 11,784 registers
router violations, deck violations          0 and 0
power, workload                             181.0 mW, 158.0 mW of it in the macros, 8.2 mW in the clock
static IR drop, workload                    1.15% (8.05 mV)
mutants, coverage                           96.7% (control 90.0%), 100% lines, 99.3% branches
wire                                        676,807 um, 714,959 vias
==========================================  ==========================================================================

Own checks
----------

``make signoff`` ended at 22:45, 4 h 48 min after it started, with::

    signoff: failed:
      check_correlation.tcl

===========================================  ==========================================================================
check                                        runs/051
===========================================  ==========================================================================
clock tree, ``4_cts.odb``                    pass: 11,403 sinks, 231.5 to 304.3 ps (skew 72.9 ps) at SS, 157.6 to
                                             218.5 ps (60.9 ps) at FF
clock tree, ``6_final.odb``, extracted       pass: 224.7 to 303.2 ps (skew 78.6 ps) at SS, 142.7 to 207.5 ps
                                             (64.8 ps) at FF; the skew aim of 60 ps is missed at both
SLVT share                                   pass: 2,499 of 62,518 instances, 4.00%
correlation                                  fail: 6 of the 200 worst setup paths over 5% (largest 5.44%, mean
                                             +0.99%); per layer +0.3% to +1.9%; WNS +12.9 ps estimated against
                                             +6.2 ps
floorplan, pins, macros, chains, layers      pass
scan shift simulation                        pass: all 16 chains shift as traced
===========================================  ==========================================================================

The correlation check judged the estimate with the fit of runs/045, a run older than this one. Its table::

    Worst 200 setup paths: mean error +0.99%, largest 5.44%, 6 over 5%
      endpoint                                           corner estimate (ps) extracted (ps)    error
      u_intake.request_mask[8]$_DFFE_PP_/D               slow          365.8        347.0   +5.44%
      u_intake.request_mask[25]$_DFFE_PP_/D              slow          365.4        346.9   +5.35%
      u_intake.request_mask[33]$_DFFE_PP_/D              slow          367.4        349.2   +5.23%
      u_intake.request_mask[16]$_DFFE_PP_/D              slow          367.4        349.4   +5.16%
      u_intake.request_mask[11]$_DFFE_PP_/D              slow          367.4        349.6   +5.10%
      u_intake.request_mask[0]$_DFFE_PP_/D               slow          366.0        348.3   +5.10%
    WNS (ps): estimate 12.9, extracted here 6.2, sign-off 6.2 (build/signoff/lookup_engine/report.json, functional mode)

Its estimate warned ``EST-0026 Missing route to pin u_context_store.item_kind\[421\]$_SDFFE_PP0P_/SE in net
net13532``; the cause was not looked into.

Views
-----

``make views`` on the final database, at 3 threads beside the sign-off run, took 15 minutes and built the GDS, the
abstract LEF, the timing models, arrivals and constraints at SS, TT and FF, the netlists and the SPEF. Its read-back
(``build/views/readback.txt``), in part::

    views: SS mean arrival of clk 221.0 ps
    views: SS flat port slack, inputs setup 24.7 hold 18.3, outputs setup 46.7 hold 91.2 ps
    views: SS model port slack, inputs setup 72.9 hold 51.0, outputs setup 44.8 hold 117.2 ps
    views: TT flat port slack, inputs setup 164.3 hold 12.6, outputs setup 146.4 hold 60.8 ps
    views: TT model port slack, inputs setup 200.1 hold 32.9, outputs setup 145.6 hold 79.4 ps
    views: FF flat slack setup 205.9 hold 3.1 ps
    views: FF flat port slack, inputs setup 230.3 hold 3.8, outputs setup 205.9 hold 42.5 ps
    views: FF model port slack, inputs setup 258.9 hold 17.6, outputs setup 204.8 hold 56.7 ps
    views: FF LEF lookup_engine, 274.752 x 174.960 um, 1661 signal pins, VSS on M8 and M9, VDD on M8 and M9
    views: FF model 3318 port budgets, 1597 of 1661 ports with arcs; without: 0 inputs (), 64 outputs ({rreq_data[0]} ...)
    views: gds lookup_engine.gds, top cell lookup_engine, 274.752 x 174.960 um at (0.000, 0.000), 225 cells, 44 layers
    views: gds macros fakeram7_64x256 x2, fakeram_256x64 x14, fakeregfile_128x64 x8; 3 of 3 macro cells empty

The flat figures of the views session differ from sign-off's by a few ps (FF hold 3.1 ps against 2.5 ps), because the
views session extracts on its own and leaves the clock ports without a driving cell. ``make pictures`` drew
``doc/layout.png`` from this database; ``doc/clock_tree.png`` came out the same as before, since the tree stage
repeats record 048 exactly.

Release
-------

Release 1.0 is commit 44cd05b. ``signoff run signoff/lookup_engine.toml --release -j 4`` on this run's final database,
from a clone of 44cd05b where the locked limits are found, started at 21:59 beside the sign-off run and ``make views``,
took 65 minutes and ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS lookup_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Our own correlation target is missed (above), so the design is not signed off in our own terms, and the README says so.

Edge strips
-----------

On ``5_2_route.odb`` of this run, a scratch count found 1,340 nets with a wire segment inside the strips between the
core and the die edge: 4.7 mm on M2, 6.0 mm on M4 and 1.8 mm on M6, which run along the north and south edges, 1.4 mm
on M3 and 2.5 mm on M5, mostly the pin stubs that cross the north and south strips, and 7 um on M7. These are the
wires that the estimate overstates (record 048, on the database of record 047). ``flow/edge_strips.tcl`` obstructs, before the global
route, M2, M4 and M6 in the north and south strips and M3, M5 and M7 in the west and east strips. Run on the placed
database with M5 added to the north strip, it stopped as it should::

    [ERROR FLW-0982] edge strips: pin clk lies on M5 in the north strip.

A global route with it, from this run's tree database at 3 threads in a separate build folder, ended with no overflow
on any layer and 798,879 um of wire against 794,854 um, with setup +12.1 ps and hold +5.0 ps after its repair (+10.6
and +4.9 ps in this run at 12 threads). It was not taken further, since a detailed route beside this run would not
have fitted in memory. It went into the flow after release 1.0 (commit b945945), so the next full run judges it.

Next
----

A clean ``make signoff`` of the flow with the edge strips, judged on the correlation check.
