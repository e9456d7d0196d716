The clean run of the release 1.3 candidate
==========================================

``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit 2b9b0b8, ``build/`` linked to an empty folder, at
12 threads, started at 03:23:21 and ended at 06:06:21 (2 h 43 min) on the machine of runs/058. Beside it ran, at
nice 19, a CI run of a later commit with the same flow and a tree-stage experiment (below), which slowed the detailed
route and the repair stage. The flow is release 1.2's with the changes of Plan of the lookup engine for release 1.3:
spare groups within reach of every row with a delay cell each, ``rst_n`` above the item buffer with its synchronizer's
first stage at its buffer, scan chains in east-west bands, macro clock buffers sized toward their feeders, 5 ps of hold
into the macros in the repair stage, the driver rule's window at 130 ps, and the final stage reading port hold one
corner a session.

The run passes sign-off and meets the correlation target for the first time, but our clock tree check fails on the
final database (skew 95.8 ps at SS, limit 80 ps), so ``make signoff`` ended ``signoff: failed: check_clock_tree.tcl on
6_final.odb`` and commit 2b9b0b8 is not released.

Stages
------

==================================  ==============  ===========  ===============================================
stage                               time            peak memory  result
==================================  ==============  ===========  ===============================================
synthesis to placement              12 min 21 s                  48 spare groups, 4 reset cells at their buffers
clock tree, balance, repair, slew   8 min 26 s                   +20.7 ps, +10.0 ps; 40.9 ps at TT
global route and its repair         8 min 6 s                    +11.2 ps, +4.9 ps; 48.3 ps at TT
detailed route                      40 min 41 s     30.1 GB      0 violations
fill                                23 s
``eco``, round 1                     29 min 44 s                  see below
``eco``, round 2                     28 min 46 s                  see below
final stage, port hold, GDS         8 min                        +13.4 ps, +3.2 ps; port hold passes
sign-off run                        19 min
our own checks                      7 min
==================================  ==============  ===========  ===============================================

The planned fanout found no net over 40 loads within 30 ps of the worst. The driver rule, now at 130 ps, sized 219
drivers in three rounds and put a buffer beside 125 at their largest (runs/058: 43 and 51). The repair stage read and
did::

   round 1
   [INFO FLW-0960] eco before: worst setup -0.3 ps, worst hold -3.8 ps, 32 slew and 0 capacitance violations
   [INFO FLW-0939] eco: 3 macro inputs under the macro hold margin of 5 ps.
   [INFO FLW-0966] eco: 2 delay cells inserted at hold endpoints, 0 endpoints left under the margin.
   [INFO FLW-0960] eco after repair (new nets estimated): worst setup 13.8 ps, worst hold 3.0 ps, 0 slew and 0 capacitance violations
   [INFO FLW-0963] eco: 94 cells new or resized, 596 nets routed again (421 of them cut on a pin at a tile edge).
   round 2
   [INFO FLW-0960] eco before: worst setup 13.4 ps, worst hold 2.3 ps, 0 slew and 0 capacitance violations
   [INFO FLW-0939] eco: 1 macro inputs under the macro hold margin of 5 ps.
   [INFO FLW-0966] eco: 1 delay cells inserted at hold endpoints, 0 endpoints left under the margin.
   [INFO FLW-0960] eco after repair (new nets estimated): worst setup 13.4 ps, worst hold 3.2 ps, 0 slew and 0 capacitance violations
   [INFO FLW-0963] eco: 7 cells new or resized, 428 nets routed again (414 of them cut on a pin at a tile edge).

The final stage read port hold on the final database one corner a session and passed at each::

   port hold: inputs 22.7 ps at slow (scan_in[12] to u_context_store.read_key[60]$_DFF_P_/SI)
   port hold: inputs 18.1 ps at typ (ring_in_data[8] to u_ring_node.ring_out_data[8]$_DFF_P_/D)
   port hold: inputs 5.6 ps at fast (ring_in_data[8] to u_ring_node.ring_out_data[8]$_DFF_P_/D)
   PASS  port hold: every reading at or above the margin of 3 ps

Sign-off
--------

The sign-off run of ``make signoff`` on the final database ended::

   SIGNOFF PASS lookup_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and ``signoff run signoff/lookup_engine.toml --release --out build/signoff-release`` on the same database and clone
ended::

   SIGNOFF PASS lookup_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Our own checks::

   PASS  clock tree: 11403 sinks, insertion 301.8 ps and skew 60.0 ps at worst, within 350 and 80
   FAIL  skew: 95.8 ps at the slow corner, over 80 ps
   PASS  vt share: SLVT is 4.01% of 62324 instances, within 28.0%
   PASS  correlation: layers within 5.0%, 200 paths within 5.0%, WNS within 25.0 ps
   Floorplan check: all passed
   PASS  spare reach: every one of 61652 logic cells is within 50.0 um of a group, farthest place9563 at 44.77 um from spare_22
   PASS: all 16 chains shift as traced

``make views`` on the final database, from the working tree at 3 threads beside the sign-off run, built every view and
read each back: no port of any corner's models reads better than flat timing by more than 2 ps (+0.0 ps at the
constraints' load, at most +0.2 ps at 1 fF and 20 fF).

Figures
-------

==========================================  ==================================  ==================================
figure                                      runs/058 (release 1.2)              this run
==========================================  ==================================  ==================================
setup, SS / TT / FF, functional             +12.1 / +154.0 / +205.5 ps          +13.4 / +176.4 / +226.6 ps
setup, SS / TT / FF, shift                  +4.96 / +5.20 / +5.33 ns            +4.98 / +5.23 / +5.37 ns
hold, SS / TT / FF, both modes              +22.9 / +11.5 / +3.1 ps             +22.7 / +13.4 / +3.2 ps
worst hold into a macro at FF               +3.1 ps                             +5.6 ps (functional mode, own session)
clock pin slew at TT                        48.5 ps                             49.0 ps
insertion, skew at SS, tree database        290.4 ps, 41.4 ps                   301.8 ps, 60.0 ps
insertion, skew at SS, extracted            284.5 ps, 50.8 ps                   315.1 ps, 95.8 ps
insertion, skew at FF, extracted            191.1 ps, 42.5 ps                   216.5 ps, 74.5 ps
macros after their feeders' mean, SS        12 of 24, up to 9.6 ps              8 of 24, up to 38.4 ps
hold cells in the final database            3,169                               3,421
spare groups, cells, delay cells            52, 676, 0                          48, 672, 48
farthest logic cell from a group            91.3 um                             44.8 um
instances, SLVT share                       62,271, 3.87%                       62,324, 4.01%
power (workload)                            181.1 mW                            181.5 mW
correlation, 200 paths over 5% / over 4%    2 / 2 (largest 12.65%)              0 / 0 (largest 3.62%)
per-layer capacitance                       -0.4 to +3.4%                       -0.9 to +2.4%
WNS estimated, sign-off                     +27.3 ps, +12.1 ps                  +11.2 ps, +13.4 ps
==========================================  ==================================  ==================================

The worst hold path at FF runs from ``u_response_ingress.port_data[335]`` into ``rsp0_data[335]`` (+3.2 ps), at TT
into ``u_context_store.read_key[56]`` (+13.4 ps) and at SS from ``scan_in[12]`` into ``read_key[60]`` (+22.7 ps), the
same in both modes. The worst setup path at SS runs from ``u_response_ingress.open`` into the macro
``u_context_store.banks[0].fields[6]`` (+13.4 ps). Hold into every macro at FF is at least +5.6 ps
(``u_intake.write_fingerprint[5]`` into ``u_context_store.banks[0].fields[4]``, read in the functional mode with FF
alone loaded, the SRAMs derated as sign-off derates them).

Clock tree
----------

Skew grew from 60.0 ps on the tree database to 95.8 ps extracted, at both ends:

- The earliest sinks are the three registers of ``clkdrv_clk_root_248`` (``u_completion.stage_read_done`` and
  ``port.count[0..1]``), 219.3 ps, 20.6 ps before the next. The tree builder hung that cluster driver on a group buffer
  (``clkbuf_group_6``), one level above the leaves, so its registers skip a buffer. It is already a BUFx6f in RVT, the
  smallest size and slowest flavour that the balance and the repair stage use, so neither could delay it.
- The latest sinks, 315.1 ps, are ``u_response_ingress.item_verify.data_term.partial`` behind
  ``clkbuf_3_5_0_clk_root``, an H-tree buffer with five children (45.5 fF), whose branch ``clkbuf_group_9`` takes
  62.5 ps and whose leaf ``clkbuf_leaf_73`` drives 39 fF, with 56.7 ps in the clock gate clone behind it. The tree
  estimate puts every clock net on M5, and these leaf nets route on M2 and M3.

A tree-stage experiment with release 1.2's plain spare grid, the rest of the flow the same (clean clone of this commit,
``make cts`` at 12 threads, nice 19, not a committed run), gave cluster means within 64.2 ps after the balance and
64.2 ps of skew at SS on its balanced tree, against 58.4 ps on this run's balanced tree. The new spare groups did not
cause the growth. Placement moved with the pins, the chains and the groups, and the tree builder's topology with it
(942 clusters here, 922 there, 866 in runs/058).

Both causes can be fixed in the tree, which the next run needs: a cluster driver that the builder hangs above the
leaf level goes onto the nearest leaf net, and the repair stage's clock touch-up reads the extracted leaf nets. The
first is in the flow after this run (``drivers_onto_leaves`` in ``flow/clock_balance.tcl``, commit after d8c335d). Run
as an experiment on this run's tree builder database (``4_1_cts.odb``, the balance session at 4 threads, not a
committed run), it moved ``clkdrv_clk_root_248`` onto ``clkbuf_leaf_38_clk_root`` 9.2 um away, the only such driver,
and the balanced tree then read 50.2 ps of skew at SS and 41.6 ps at FF (this run: 58.4 and 46.0 ps), cluster means
within 44.2 ps (64.2 ps). The slow branch is still to be fixed, and neither change has had a full run.

Correlation
-----------

The check passes: no path over 5% and none over 4% (largest 3.62%, ``u_response_ingress.port_group[7]``), mean error
-0.39%, capacitance per layer within -0.9% (M5) and +2.4% (M6), WNS estimated +11.2 ps against +13.4 ps at sign-off.
On the routed database before the repair stage (``5_3_fillcell.odb``) the same method read 0 over 5%, 3 over 4%
(largest 4.21%).

The four endpoints that the release 1.3 work followed (``tests/cases/correlation_endpoints_058.txt``), read with the
same method on the final database outside the check:

================================================================  ===============================  ===============================
endpoint                                                          runs/058                         this run
================================================================  ===============================  ===============================
``u_core_reset.sync_pin.first_stage/D``                           54.5 / 48.4 ps, +12.65%          39.2 / 37.4 ps, +4.67%
``scan_out[3]``                                                   354.3 / 336.0 ps, +5.44%         173.6 / 176.8 ps, -1.80%
``u_completion.port.entries[1].entry_gate.gate_clone_17/ENA``     +6.98%                           547.8 / 530.2 ps, +3.31%
``u_completion.halves[0].memory.macro/addr_in[0]``                +8.85%                           634.9 / 616.0 ps, +3.06%
================================================================  ===============================  ===============================

The reset path lost its two wires (the first stage 1.8 um from the buffer, the buffer at its pin), and still reads
4.67% high on a path of 37 ps, where 1.8 ps make the difference. ``scan_out[3]`` lost five of its six repeaters.

Reset synchronizers
-------------------

The first stage of the core reset synchronizer sits 1.8 um from ``rst_n``'s buffer, which sits at its pin (95.0 um on
the east edge). The second stage stayed where global placement put it, 39.3 um away (the ring's 22.0 um), which the
review (S4) names; it costs no path any slack (the worst reset path at SS has +112.1 ps) but shortens the resolution
path of a metastable first stage by that wire.
