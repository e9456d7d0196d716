Release 1.4 laid out anew
=========================

Release 1.4 carries three changes that a metal fix cannot make, so the block was laid out again from synthesis. This
record gives their cause and fix, a development run of the flow, and the clean run of the release commit.

Cause and fix
-------------

Counter copies after a ring reset. The ring node cleared its counter copies and their valid flag at every ring reset.
Until its first snapshot after the reset (three settle cycles and a handshake, about five ``ring_clk`` cycles), a
register read returned the cleared copy, and that first snapshot was then taken as a new baseline with no comparison,
so a counter that changed before it set no status bit. A ring reset leaves the core and its counters running, so the
copies now stay through it. They are cleared only when a ring reset comes while the core asks for its configuration,
which is the case at power-on, when the core's counters restart at 0 too. The valid flag is gone, because the copies
are always a valid baseline. Two new parts of the ``ring_reset`` run check it: a read of ``lookups`` in every cycle
after the reset window, and an unexpected response 0 to 11 cycles after it. On the ring node of ffee6d0 the first
read six times returned 0 where 40 was expected, and status bit 0 stayed clear for a response 0, 1 or 2 cycles after
the window. Both pass now, and every run reads status 8 and the counters 0 right after power-on.

Don't-use list. The tree's repair session and the repair on the routed database loaded their databases without the
kit's don't-use list, so the hold repair took ``HB4xp67`` (nearly all of the 3,094 hold cells of release 1.3's tree
stage) and the routed repair
placed ``HB1xp67`` by name, and the stock floorplan session sized cells without it too. Each spare group held an
``HB4xp67`` as its delay cell. ``load_with_wires``, the floorplan hook and the clock balance now set the list, the
routed repair pads hold with RVT ``BUFx2`` cells, and the spare delay cell is an RVT ``BUFx2``. The new
``scripts/check_dont_use.tcl`` fails on any cell of the list but the scan flops and clock gates; CI runs it on the
placed database and ``make signoff`` on the final one, and ``tests/cases/dont_use_bad`` shows it failing.

Outline. ``flow/floorplan.tcl`` derived die and core from the synthesized area unless ``FLOORPLAN_OUTLINE`` was set,
and nothing set it. ``flow/config.mk`` now sets the frozen outline (die 274.752 x 174.960 um, core 266.112 x
166.320 um), so the floorplan and the CI check both hold it. With the new RTL the synthesized area would have given
the same outline, and the floorplan log reads ``Outline (frozen)`` with 53.45% utilization.

Fingerprint 0 moved from the patches of ``eco/`` into the RTL, model and testbench, so the block's own synthesis
carries it.

Development run
---------------

``make final`` from commit b47e07f, ``build/`` on an empty folder, at 12 threads, from 05:40 to 07:50, then ``make
signoff-run`` on its database. The commits up to e0eb424 change the testbench, checks and documents, and no input of a
stage, so the clean run below repeats it.

===================================  =================================================================================
stage                                result
===================================  =================================================================================
synthesis                            53,469 cells; floorplan ``Outline (frozen)``, 53.45% of the core
placement                            48 spare groups (5 for reach), free rows within 44.4 um of a group
clock tree and repair                5,439 + 1 + 175 hold buffers (RVT ``BUFx2``); setup +21.4 ps, hold +10.0 ps;
                                     skew 37.0 ps at SS
global route and repair              setup +13.6 ps, hold +5.0 ps; clock pin slew 49.5 ps at TT
detailed route                       38 min, 30.8 GB, 0 violations
``eco``, round 1                     setup -11.0 to +8.4 ps, hold -3.4 to +3.1 ps, 54 slew violations to 0;
                                     115 cells new or resized, 627 nets routed again
``eco``, round 2                     setup +5.6 ps, hold -0.3 to +3.1 ps; 11 cells, 433 nets routed again
final stage                          port hold 29.7, 15.9 and 3.3 ps at SS, TT and FF
===================================  =================================================================================

The repair of the tree stage needed 5,615 hold cells in RVT ``BUFx2`` (every hold cell of the final database is that
cell) where release 1.3's took 3,094, nearly all
``HB4xp67``, close to the 5,418 ``BUFx2`` of runs/057. The tree stage's own figures are like release 1.3's (+21.4 ps of
setup against +20.7 in runs/059), but the routed database read -11.0 ps before the repair stage (runs/060: +19.6 ps),
and sign-off reads +5.5 ps. We have not traced the loss path by path.

Sign-off of the development database ended ``SIGNOFF FAIL`` with 28 checks passed and only ``record`` failed, because
``runs/signoff.csv`` still held release 1.3's figures (the clean run renews it with ``--record``). Every own check
passed.

==================================  ==============================  ==============================
figure                              release 1.3 (runs/060)          release 1.4 (runs/063)
==================================  ==============================  ==============================
setup, SS, func                     +23.5 ps                        +5.5 ps
hold, FF                            +4.2 ps                         +1.1 ps (into a macro)
hold into the macros, FF            +5.4 ps                         +1.1 ps
insertion, skew at SS, extracted    286.0 ps, 42.4 ps               291.2 ps, 48.5 ps
clock pin slew at TT                45.2 ps                         47.2 ps
instances as routed                 62,016                          64,041
hold cells                          3,100 (``HB4xp67``)             5,686 (RVT ``BUFx2``)
cells of the don't-use list         about 3,140 (``HB`` cells)      none but scan flops and clock gates
synthesis cells                     54,383                          53,469
correlation, largest of 200         4.59%                           4.87%
IR drop                             1.15%                           1.14%
power, workload                     181.2 mW                        179.7 mW
lookup interval                     7.646 (mixed workload)          7.882 (first-bucket hits)
==================================  ==============================  ==============================

Clean run
---------

``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit e0eb424, ``build/`` linked to an empty folder, at
12 threads, started at 07:17:30 and ended at 09:35:54 (2 h 18 min). The development run's sign-off and ``make views``
ran beside its first hour, and nothing beside its detailed route. Its final DEF is the same file as the development
run's (SHA-1 49e21915), and every stage printed the same repair figures.

==================================  ==============  ===========  ===============================================
stage                               time            peak memory  result
==================================  ==============  ===========  ===============================================
synthesis to placement              10 min 16 s                  as the development run
clock tree, balance, repair         10 min 32 s                  skew 37.0 ps at SS on the tree
global route and its repair         7 min 28 s                   49.5 ps of clock pin slew at TT
detailed route                      40 min 13 s     30.8 GB      0 violations
fill                                13 s
``eco``, round 1                    23 min 37 s                  see the development run
``eco``, round 2                    20 min 45 s
final stage, port hold, GDS         6 min                        +5.5 ps, +1.1 ps; port hold passes
sign-off run and our own checks     19 min 23 s
==================================  ==============  ===========  ===============================================

Sign-off
--------

The sign-off run of ``make signoff`` and our own checks::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 61 s
   PASS  slack        36 of 36 items passed, 148 s
   PASS  lvs          7 of 7 items passed, 219 s
   PASS  gatesim      24 of 24 items passed, 371 s
   PASS  routing      6 of 6 items passed, 515 s
   PASS  drc          3 of 3 items passed, 528 s
   PASS  mutants      2 of 2 items passed, 578 s
   PASS  clocks       16 of 16 items passed, 794 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lookup_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   PASS  clock tree: 11403 sinks, insertion 293.0 ps and skew 37.0 ps at worst, within 350 and 80
   PASS  clock tree: 11403 sinks, insertion 291.2 ps and skew 48.5 ps at worst, within 350 and 80
   PASS  vt share: SLVT is 4.04% of 64041 instances, within 28.0%
   PASS  correlation: layers within 5.0%, 200 paths within 5.0%, WNS within 25.0 ps
   PASS  utilization: core 266.112 x 166.320 um, die 274.752 x 174.960 um, aspect 1.600, utilization 53.45% of the synthesized area (frozen outline)
   PASS  spares: 48 groups, 672 cells (48 AO22x1, 48 AOI22x1, 48 BUFx2, 48 BUFx2_ASAP7_75t_R, 48 BUFx4, 96 INVx2, 96 NAND2x1, 96 NOR2x1, 48 OAI22x1, 48 S
   PASS  scan chains: 16 chains hold all 11783 registers
   PASS  spare reach: every one of 63369 logic cells is within 50.0 um of a group, farthest place9904 at 44.71 um from spare_22
   PASS: all 16 chains shift as traced
   PASS  dont_use: no cell of the list (*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*) in 6_final.od
   signoff: no sign-off run and no own check failed (an open item is not a failure: read each verdict)

The clone lay outside the folder of the locked limits, so ``lock`` had nothing to compare (its line is left out above). With the limits linked
beside the clone, ``signoff run signoff/lookup_engine.toml --release --out build/signoff-release`` on the same database
ended::

   SIGNOFF PASS lookup_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.4 is commit e0eb424.

What failed or went unchecked
-----------------------------

- Hold into the macros at FF is +1.1 ps, under the 5 ps that the repair stage aims for at every macro input
  (``u_intake.write_key[180]`` into ``u_context_store.banks[1].fields[2]`` ``wd_in[52]``). The repair stage's second
  round saw nine macro inputs under 5 ps and left none there in its own reading, with the nets that it changed
  estimated; routing its 433 nets again and the final extraction took this one to +1.1 ps. Sign-off's limit is 0.
- Setup at SS has 5.5 ps to spare (release 1.3 23.5). We have not traced which paths the extra hold cells slowed.
- The workload figure is 7.882 on the bench's window (completions 512 to 2048). The interval that two round trips of
  2,000 cycles give 512 contexts is 7.81, and the engine's own work on each lookup adds about 0.9% to it.
- The metal fix of a537a6e was not run again: its router, its open corner marker and its equivalence stand-in belong
  to that commit.
