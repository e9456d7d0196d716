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

The global route repeated records 048 and 050 exactly (794,854 um). The detailed route did not repeat record 050, though
the flow, the database it started from and the thread count were the same: its first iteration left 24,099 violations
against 24,434 and took 26 min 56 s against 20 min 52 s. The detailed router at 12 threads therefore does not repeat
from run to run, and the figures from here on are this run's own.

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

Each round's detailed route ended with 0 violations, in 33 min 28 s and 35 min 23 s. Most of a round is that route,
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
