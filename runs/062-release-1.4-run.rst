The clean run of release 1.4 in metal
=====================================

``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit 7f89963, ``build/`` linked to an empty folder, at
12 threads, started at 19:24:47. At 19:52:41, while the run was in global routing, the clone was advanced to a537a6e,
whose router of the fix goes back to the keep-out rounds alone (record 061). ``git diff 7f89963 a537a6e`` touches
only ``eco/route_touched.py``, ``signoff/lookup_engine_eco1.toml``, ``signoff/pending``, the plan and record 061, which
no stage before the fix reads, so the run is that of a537a6e. An earlier clean run (of dc35834) was killed by the
kernel for want of memory in detailed routing, while trials of the fix ran beside it; it left no result.

Release 1.3's stages repeated runs/060: the same repair (84 cells new or resized, 585 nets routed again), and
sign-off read the same figures (+23.5 ps of setup at SS, +4.2 ps of hold at FF). The fix then ran on that database.

Stages
------

==================================  ==============================================================================
stage                               result
==================================  ==============================================================================
synthesis of the patched RTL        1_2_yosys.v for ``equiv``
release 1.3, synthesis to GDS       as runs/060
``eco1-final``, edit                12 spare cells of three groups, 40 connections, 29 nets touched
``eco1-final``, routing             886.1 um of wire on M2 to M4 in six rounds; 8 corner markers after the first,
                                    1 left after the sixth
``eco1-final``, final stage, GDS    port hold passes at SS, TT and FF
==================================  ==============================================================================

The change list (``fingerprint_zero_changes.txt``) begins::

   register centre 136.01 113.05 um, store inputs centre 152.98 76.41 um
   spare cells used: 12
     spare_31_nand2_0     NAND2x1_ASAP7_75t_L    spare_31    9.14 um from the register  bits 11 and 6
     spare_47_aoi22       AOI22x1_ASAP7_75t_L    spare_47   11.33 um from the register  bits 10 and 13
     spare_23_mux2        AO22x1_ASAP7_75t_L     spare_23   21.97 um from the register  bit 0 and the two NAND2
   connections: 40
     _55472_/A1                 _07752_                      -> fingerprint_zero_bit0_n
     _56888_/A1                 _07752_                      -> fingerprint_zero_bit0_n

and the router's rounds::

   round 0: 885.96 um of wire, 8 markers on the changed nets
   round 1: 886.16 um of wire, 1 markers on the changed nets
     Corner Spacing M3 [152.838, 80.249, 152.856, 80.251] _07750_ _22330_
   round 5: 886.09 um of wire, 1 markers on the changed nets
   1 markers left after 6 rounds

Sign-off
--------

Release 1.3's configuration on the rebuilt database ended
``SIGNOFF PASS lookup_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``, and
``signoff run signoff/lookup_engine.toml --release`` on it ended
``SIGNOFF PASS lookup_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``.

The fix's configuration ended::

   OPEN  equiv        5 of 6 items passed, 803 s
   OPEN  drc          3 of 4 items passed, 867 s
   OPEN  routing      5 of 6 items passed, 1017 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF OPEN lookup_engine_eco1 (not signed off): 26 passed; open: equiv, routing, drc; not applicable: antenna, rebuilt, levels, faults, record

The three open items are the rows of ``signoff/pending``: the corner marker that the router's rounds left (routing, and
the deck's M3.S.6), and ``equiv``'s 22 undecided registers of the CRC-32C data term, whose leftover miter
``scripts/check_equiv_rest.sh`` proves. Frozen passed (base layers, placement, clock tree, pins, pin order, outline,
and V6, M7, V7, M8, V8 and M9 unchanged), and so did bench, gatesim, mutants, coverage, rtl, slack, electrical, lvs and
ir. ``signoff run signoff/lookup_engine_eco1.toml --release`` on the same database:
``SIGNOFF FAIL lookup_engine_eco1 (not signed off): 27 passed; failed: equiv, routing, drc; not applicable: antenna,
rebuilt, levels, faults``, as the release bars allow nothing open.

Before and after
----------------

Release 1.3 from runs/060, release 1.4 from this run's sign-off of the fixed database (SS and FF paths of the
fingerprint register read on sign-off's extraction).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.3 (runs/060)
     - release 1.4 (runs/062)
   * - spare cells used, groups, farthest from the register
     - none
     - 12 of 672, in spare_31, spare_47 and spare_23, 22.0 um
   * - nets routed again, layers changed
     - none
     - 29 (``nets_rerouted``), M1 to M6 and V1 to V5; V6 and above unchanged
   * - cells added, removed, moved, resized
     - none
     - 0, 0, 0, 0
   * - setup WNS func SS / TT / FF
     - +23.5 / +177.4 / +225.5 ps
     - +23.5 / +177.4 / +225.5 ps (the same paths)
   * - setup WNS shift SS / TT / FF
     - +4.95 / +5.21 / +5.35 ns
     - +4.95 / +5.21 / +5.35 ns
   * - new paths, setup at SS
     - register to ``fields[4]`` from +583.1 ps
     - +397.3 ps (bit 2 through the tree to ``wd_in[42]``)
   * - hold WNS SS / TT / FF, both modes
     - +19.3 / +13.7 / +4.2 ps
     - +19.3 / +13.7 / +4.2 ps
   * - register to ``fields[4]``, hold at FF
     - +8.3 ps (bit 6)
     - +13.7 ps (bit 6)
   * - worst hold into a macro at FF
     - +5.4 ps
     - +5.4 ps (``u_intake.write_key[50]`` to ``fields[0]``)
   * - clock skew at sign-off, clock pin slew at TT
     - 39.0 ps, 45.2 ps
     - 39.0 ps, 45.2 ps
   * - power (workload)
     - 181.2 mW
     - 181.2 mW
   * - lookup interval (workload run)
     - 7.646 cycles
     - 7.646 cycles
   * - sign-off verdict
     - ``SIGNOFF PASS`` (29 with ``--release``)
     - ``SIGNOFF OPEN`` (equiv, routing, drc)

Our own checks passed on both databases. On the fixed one: the clock tree (286.0 ps of insertion and 42.4 ps of skew
at SS, as in release 1.3), SLVT 4.04% of 62,016 instances, the correlation (0 of 200 paths over 5%, largest 4.62%,
mean +0.14%, WNS +21.9 ps estimated against +23.5 ps at sign-off, from the stored global routes, which now hold the
fix's nets too), the floorplan with the 12 taken spares (``12 taken by a fix``), every logic cell within 44.77 um of
a group, all 16 chains shifting, and::

   PASS  equiv rest: the 22 undecided points of build/signoff/lookup_engine_eco1/equiv are proved by BDD (12110 miter outputs, all constant 0)

``make signoff`` ended with no failed step. Its last line then read ``signoff: both sign-off runs and every own check
passed``, which overstated an open verdict; later commits print that no run and no check failed.

``make views`` on the fixed database built every view and read each back: the abstract LEF is the same file as
release 1.3's, the models differ by hundredths of a picosecond, and no port reads better than flat timing by more
than 2 ps. The patched testbench on release 1.3's RTL (``make eco1-frozen-bench``, run on the same patches before the release
run) fails exactly its four new runs and passes the other eight::

   fingerprint_zero   FAIL   BENCH FAIL completion, cycle 1078: request 60 record
   claimed_resume     FAIL   BENCH FAIL completion, cycle 2259: request 40 record
   claimed_skip       FAIL   BENCH FAIL completion, cycle 1394: request 30 record
   claimed_miss       FAIL   BENCH FAIL cycle 22709: 1 READs of the item at 0000600000000400, which only a claimed
                             slot or a slot behind a miss names

Not checked: the 14 scan hops from the fingerprint register one by one (sign-off's shift hold at FF covers them as a
whole, +4.2 ps), and the same-pointer case of review F1.
