Release 1.5: counter copies through either reset
================================================

Release 1.5 changes the ring node's counter copies, so the block was laid out again from synthesis with release 1.4's
flow. This record gives the cause and the fix, the three testbench parts that show it, and the clean run of the
release commit.

Cause and fix
-------------

A register read returns the ring node's copy of a counter, and Interface of the lookup engine, Registers, requires it
to be a value that the counter held within the previous 16 ``ring_clk`` cycles. In release 1.4 the copies changed only
through the counter snapshot handshake. A ring reset held that handshake (``snap_req`` was reset, and the handshake
waited three settle cycles after the reset), and the core does not answer it during its own reset and the 15 quiet
cycles after it. So a read during a reset and for about five ``ring_clk`` cycles after one could return a copy of any
age. Keeping the copies through a ring reset, as release 1.4 did, was right only while no counter moved during it,
and clearing them on a ring reset while ``cfg_needed`` was high assumed that the counters were then 0, which a response
counted after a core reset breaks.

In release 1.5 the counter handshake and the copies take no part in the ring reset. ``core_config`` drives
``core_quiet``, a register that is high from the first cycle of a core reset until its quiet period ends (at least 18
``clk`` cycles, so its synchronizer sees even a three-cycle reset). While the synchronized ``core_quiet`` is high the
ring node clears its copies, ignores a capture (an acknowledge from before the reset may still arrive in its first
cycles) and holds ``snap_req`` high, so the first snapshot after the quiet period is taken as soon as the core
answers. A copy cleared from a non-zero value sets its status bit. At power-on ``core_quiet`` brings the handshake and
the copies out of their unknown state while the ring reset holds ``status``. The sign-off configuration lists
``core_quiet`` among the synchronized crossings, and the SDC bounds it with the other crossings into ``ring_node``'s
synchronizers.

Three testbench parts play the cases (doc/testbench.rst, Counter copies around resets): a 30-cycle ring reset in
traffic (last part of ``ring_reset``), a core reset of 170 ``clk`` cycles (``core_reset``), and both resets with a
late response counted between them (``core_reset``). On the ring node of commit 0e55829 they failed: ``lookups`` read
392 in the first cycle after the ring reset where the bench's counts of the previous 18 cycles ran from 411 to 429;
it read 40 throughout the core reset and on the first reads after it, where 0 was expected; and ``unexpected`` read 0,
0 and then 1 after the ring reset, where 1 was expected throughout. With the change they pass at seeds 1 to 11, as
does every other run and the four-state reset simulation. The bench takes at most twelve runs, so the three cases are
parts of ``ring_reset`` and ``core_reset``, each also played alone (``+test=ring_reset_traffic``, ``core_reset_long``,
``both_resets``).

With the larger run, Verilator 5.046's coverage build (``--coverage-line``) split the bench's main process between the
declaration of a fork and its use and did not compile. The settings and the case now load in a process of their own.

The RTL change touches ``rtl/ring_node.sv``, ``rtl/core_config.sv`` and ``rtl/lookup_engine.sv``; the flow, the
constraints (a comment aside), the outline and the pins are release 1.4's. Commits dd3317b and ef7c27c came before
the release commit: the first held the three cases as runs of their own, which sign-off's bench check refuses (twelve
runs at most), and the second failed the coverage build above. Their clean runs were stopped before detailed
routing, as was a development run of dd3317b's RTL in placement; the RTL, the flow and the constraints were the same
in all three commits.

Clean run
---------

``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit 0f14b8c, ``build/`` linked to an empty folder, at
12 threads, started at 11:08:45 and ended at 13:20:32 (2 h 12 min). The clone lay beside the locked limits, so ``lock``
compared them. ``.ci/run`` on another clean clone ran beside its placement and tree stages, niced, and ``make views``
and ``make pictures`` beside its sign-off run. There was no development run: this is the only layout of release 1.5.

==================================  ==============  ===========  ===============================================
stage                               time            peak memory  result
==================================  ==============  ===========  ===============================================
synthesis to placement              8 min 23 s                   54,107 cells; ``Outline (frozen)``, 53.51%
clock tree, balance, repair         8 min 9 s                    setup +19.7 ps, hold +9.7 ps; skew 32.5 ps at SS
global route and its repair         6 min                        setup +28.1 ps, hold +5.1 ps; clock pin slew
                                                                 49.3 ps at TT
detailed route                      34 min 37 s     30.4 GB      0 violations
fill                                14 s
``eco``, round 1                    26 min 3 s                   before: setup +4.5 ps, hold -4.6 ps, 69 slew
                                                                 violations; after, with the changed nets
                                                                 estimated: +11.0 ps, +3.0 ps, 0; 104 cells new
                                                                 or resized, 607 nets routed again
``eco``, round 2                    22 min 14 s                  before: +13.4 ps, +2.3 ps, 2 macro inputs under
                                                                 5 ps; after: +10.7 ps, +3.1 ps; 3 cells, 414 nets
                                                                 routed again
final stage, port hold, GDS         5 min 46 s                   setup +13.6 ps, hold +3.0 ps; port hold 28.2,
                                                                 16.0 and 3.4 ps at SS, TT and FF
sign-off run and our own checks     20 min 22 s
==================================  ==============  ===========  ===============================================

The tree stage's database holds 5,589 hold cells, the global route's 5,638 and the final one 5,655, all RVT ``BUFx2``
(``make cell-counts``; release 1.4's final database 5,686).

Sign-off
--------

The sign-off run of ``make signoff`` and our own checks (own checks' lines shortened)::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 72 s
   PASS  bench        16 of 16 items passed, 72 s
   PASS  coverage     3 of 3 items passed, 77 s
   PASS  slack        36 of 36 items passed, 162 s
   PASS  lvs          7 of 7 items passed, 198 s
   PASS  gatesim      24 of 24 items passed, 377 s
   PASS  ir           2 of 2 items passed, 438 s
   PASS  routing      6 of 6 items passed, 498 s
   PASS  drc          3 of 3 items passed, 552 s
   PASS  mutants      2 of 2 items passed, 608 s
   PASS  clocks       16 of 16 items passed, 757 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lookup_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  clock tree: 11404 sinks, insertion 293.1 ps and skew 32.5 ps at worst, within 350 and 80
   PASS  clock tree: 11404 sinks, insertion 297.8 ps and skew 53.0 ps at worst, within 350 and 80
   PASS  vt share: SLVT is 4.16% of 64468 instances, within 28.0%
   PASS  correlation: layers within 5.0%, 200 paths within 5.0%, WNS within 25.0 ps
   PASS  utilization: core 266.112 x 166.320 um, die 274.752 x 174.960 um, aspect 1.600, utilization 53.51% ...
   PASS  scan chains: 16 chains hold all 11789 registers
   PASS  spare reach: every one of 63796 logic cells is within 50.0 um of a group, farthest place9802 at 44.31 um ...
   PASS: all 16 chains shift as traced
   PASS  dont_use: no cell of the list (...) in 6_final.odb but the scan flops and clock gates
   signoff: no sign-off run and no own check failed (an open item is not a failure: read each verdict)

The other sign-off checks (placement, size, structure, grid, crossings, design, macros, parasitics, electrical,
corners, power, rtl, exceptions, constrained, sdc, goals) passed too. ``signoff run signoff/lookup_engine.toml
--release --out build/signoff-release`` on the same database and clone ended::

   SIGNOFF PASS lookup_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

==================================  ==============================  ==============================
figure                              release 1.4 (runs/063)          release 1.5 (runs/064)
==================================  ==============================  ==============================
setup, SS, func                     +5.5 ps                         +13.6 ps
hold, FF                            +1.1 ps (into a macro)          +3.0 ps (a scan input)
hold into the macros, FF            +1.1 ps                         +5.1 ps
insertion, skew at SS, extracted    291.2 ps, 48.5 ps               297.8 ps, 53.0 ps
clock pin slew at TT                47.2 ps                         45.0 ps
port registers from mean arrival    18.7 ps                         25.2 ps
instances as routed                 64,041                          64,468
hold cells                          5,686                           5,655
synthesis cells                     53,469                          54,107
correlation, largest of 200         4.87%                           3.97%
correlation, WNS estimate           +14.9 ps                        +32.8 ps
IR drop                             1.14%                           1.14%
power, workload                     179.7 mW                        179.0 mW
lookup interval                     7.882                           7.882
==================================  ==============================  ==============================

The hold figure into the macros is the least hold slack at FF over the rows of sign-off's endpoint table
(``timing/func/FF/sta.tsv``) that end at a macro pin (``u_intake.write_key[175]`` into
``u_context_store.banks[1].fields[2]`` ``wd_in[47]``); it meets the repair stage's 5 ps aim. ``make views`` on the
database read every view back (no port of any corner's model better than flat timing by more than 2 ps), and
``doc/pins.csv`` from its abstract LEF differs from release 1.4's only in the run named in its first line.

Release 1.5 is commit 0f14b8c.

What failed or went unchecked
-----------------------------

- The clean runs of two earlier candidate commits were stopped before detailed routing (above).
- Setup at SS has 13.6 ps to spare, against 5.5 in release 1.4 and 23.5 in release 1.3. We have not traced which
  paths differ between the layouts. The correlation estimate of WNS is 19.2 ps above sign-off (bar 25 ps), the widest
  gap of the last three releases.
- Extraction added 20.5 ps of skew at SS to the tree stage's estimate (32.5 to 53.0 ps; runs/063 11.5 ps), still under
  the plan's 60 ps aim. The tree stage estimates every clock net on M5 (review T1).
- The 16-cycle rule is checked by the bench in the three cases and at power-on, not proved for every timing of the
  resets. ``core_quiet`` covers a core reset of three ``clk`` cycles by its length (at least 18 cycles); the bench's
  three-cycle core reset checks the counters after it, and no run sweeps that reset's phase against ``ring_clk``.
- The metal fix of a537a6e was not run again.
