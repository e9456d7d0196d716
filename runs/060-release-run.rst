The clean run of release 1.3
============================

``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit 0b94c0e, ``build/`` linked to an empty folder, at
12 threads, started at 07:48:53 and ended at 09:40:49 (1 h 52 min) on the machine of runs/058 and 059. Beside it ran
two experiments of the repair stage on runs/059's filled database (4 threads, stopped before their routing) and a CI
run of a later commit at nice 19. The flow is runs/059's with the tree changes of Plan of the lookup engine, Clock tree,
step 9: a cluster driver hung above the leaves moved onto a leaf net, early branch buffers one flavour slower, late
macro buffers onto earlier leaves, the clusters aimed no lower than 20 ps below the latest cluster at the top of its
ladder, and the wire estimate made again before each reading. The repair stage's clock window is 56 ps, and the reset
synchronizers' second stages are placed beside their first stages.

The run passes sign-off and every own check, and ``make signoff`` ended ``signoff: the sign-off run and every own check
passed``. Commit 0b94c0e is release 1.3.

Stages
------

==================================  ==============  ===========  ===============================================
stage                               time            peak memory  result
==================================  ==============  ===========  ===============================================
synthesis to placement              8 min 29 s                   48 spare groups, 8 reset cells at their buffers
clock tree, balance, repair         8 min 18 s                   skew 31.3 ps at SS on the tree; 43.2 ps at TT
global route and its repair         6 min 34 s                   45.6 ps of clock pin slew at TT
detailed route                      29 min 41 s     29.6 GB      0 violations
fill                                20 s
``eco``, round 1                     23 min 23 s                  see below
``eco``, round 2                     2 min 19 s                   nothing to repair
final stage, port hold, GDS         6 min 41 s                   +23.5 ps, +4.2 ps; port hold passes
sign-off run                        15 min
our own checks                      11 min
==================================  ==============  ===========  ===============================================

The balance moved ``clkdrv_clk_root_248`` onto a leaf net, slowed 29 branch buffers by one flavour in four rounds,
moved 8 of the 23 macro buffers that the slower branches left after their feeders' mean onto earlier leaves, and left
the cluster means within 28.8 ps. The planned fanout buffered 2 nets, and the driver rule sized 208 drivers in three
rounds and put a buffer beside 142. The repair stage read and did::

   round 1
   [INFO FLW-0960] eco before: worst setup 19.6 ps, worst hold -4.3 ps, 6 slew and 0 capacitance violations
   [INFO FLW-0939] eco: 2 macro inputs under the macro hold margin of 5 ps.
   [INFO FLW-0978] eco: clock arrivals at SS from 241.8 to 283.6 ps, window 56.0 ps.
   [INFO FLW-0977] eco: clock branches round 1, 0 branch buffers one flavour slower.
   [INFO FLW-0975] eco: clock arrivals from 241.8 to 283.6 ps at SS, 0 drivers one flavour slower.
   [INFO FLW-0966] eco: 1 delay cells inserted at hold endpoints, 0 endpoints left under the margin.
   [INFO FLW-0960] eco after repair (new nets estimated): worst setup 20.5 ps, worst hold 4.1 ps, 0 slew and 0 capacitance violations
   [INFO FLW-0963] eco: 84 cells new or resized, 585 nets routed again (419 of them cut on a pin at a tile edge).
   round 2
   [INFO FLW-0960] eco before: worst setup 23.5 ps, worst hold 4.2 ps, 0 slew and 0 capacitance violations
   [INFO FLW-0961] eco: nothing to repair.

The clock touch-up found the extracted tree within its window and changed nothing. The final stage read port hold
one corner a session and passed at each: inputs 19.3 ps at SS and 13.7 ps at TT (``scan_in[12]`` to
``u_context_store.read_key[60]``), 5.0 ps at FF (``ring_in_data[5]`` to ``u_ring_node.ring_out_data[5]``).

Sign-off
--------

::

   SIGNOFF PASS lookup_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff run signoff/lookup_engine.toml --release --out build/signoff-release`` on the same database and clone::

   SIGNOFF PASS lookup_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Our own checks::

   PASS  clock tree: 11403 sinks, insertion 292.7 ps and skew 32.5 ps at worst, within 350 and 80
   PASS  clock tree: 11403 sinks, insertion 286.0 ps and skew 42.4 ps at worst, within 350 and 80
   PASS  vt share: SLVT is 4.04% of 62016 instances, within 28.0%
   PASS  correlation: layers within 5.0%, 200 paths within 5.0%, WNS within 25.0 ps
   Floorplan check: all passed
   PASS  spare reach: every one of 61344 logic cells is within 50.0 um of a group, farthest place9573 at 44.77 um from spare_22
   PASS: all 16 chains shift as traced

``make views`` on the final database, from a working tree with the same flow at 3 threads, built every view and read
each back: no port of any corner's models reads better than flat timing by more than 2 ps (+0.0 ps at the
constraints' load, at most +0.2 ps at 1 fF and 20 fF). ``doc/pins.csv`` is written from its abstract LEF.

Figures
-------

==========================================  ==================================  ==================================
figure                                      runs/058 (release 1.2)              this run
==========================================  ==================================  ==================================
setup, SS / TT / FF, functional             +12.1 / +154.0 / +205.5 ps          +23.5 / +177.4 / +225.5 ps
setup, SS / TT / FF, shift                  +4.96 / +5.20 / +5.33 ns            +4.95 / +5.21 / +5.35 ns
hold, SS / TT / FF, both modes              +22.9 / +11.5 / +3.1 ps             +19.3 / +13.7 / +4.2 ps
worst hold into a macro at FF               +3.1 ps                             +5.4 ps (functional mode, own session)
macros after their feeders' mean, SS ext.   12 of 24, up to 9.6 ps              4 of 24, up to 4.3 ps
clock pin slew at TT                        48.5 ps                             45.2 ps
insertion, skew at SS, tree database        290.4 ps, 41.4 ps                   292.7 ps, 31.3 ps
insertion, skew at SS, extracted            284.5 ps, 50.8 ps                   286.0 ps, 42.4 ps
insertion, skew at FF, extracted            191.1 ps, 42.5 ps                   188.4 ps, 30.4 ps
hold cells in the final database            3,169                               3,100
spare groups, cells, delay cells            52, 676, 0                          48, 672, 48
farthest logic cell from a group            91.3 um                             44.8 um
instances, SLVT share                       62,271, 3.87%                       62,016, 4.04%
power (workload)                            181.1 mW                            181.2 mW
correlation, 200 paths over 5% / over 4%    2 / 2 (largest 12.65%)              0 / 6 (largest 4.59%)
per-layer capacitance                       -0.4 to +3.4%                       -1.1 to +2.8%
WNS estimated, sign-off                     +27.3 ps, +12.1 ps                  +21.9 ps, +23.5 ps
==========================================  ==================================  ==================================

The worst setup path at SS runs from ``u_response_ingress.port_member[17]`` into
``u_context_store.lookup_outstanding``. The worst hold path at FF runs inside the ring node
(``u_ring_node.ring_out_data[58]`` into ``ring_out_data[53]``, +4.2 ps), at TT and SS from ``scan_in[12]`` into
``u_context_store.read_key[60]``. The sign-off mean arrival of ``clk`` is 248.8, 196.4 and 169.0 ps at SS, TT and FF.

Clock tree and macros
---------------------

Extraction added 11.1 ps of skew at SS (31.3 ps on the tree database, 42.4 ps extracted, sinks from 243.6 to
286.0 ps), against 35.8 ps in runs/059. Four macros are still clocked after their feeders' mean at SS extracted. Their
buffers are BUFx16f in SLVT, the top of the ladder, so the balance could not bring them earlier:

- ``u_completion.halves[1]`` (+4.3 ps): no leaf within 40 um arrived early enough to make up its lag.
- ``u_item_buffer.lanes[0]`` and ``lanes[1]`` (+4.1 and +2.7 ps): their four buffers were moved onto
  ``clkbuf_leaf_61_clk_root`` and still read 0.5 ps late on the tree.
- ``u_context_store.banks[0].fields[5]`` (+1.2 ps): 1.9 ps late on the tree, with no earlier leaf in reach.

Hold into each of them is at least +5.4 ps at FF, held by the repair stage's margin at macro inputs.

The second stages of the reset synchronizers now sit 2.7 um (core) and 1.3 um (ring) from their first stages (origin
to origin), against 39.3 and 22.0 um in runs/059. The synchronized core reset has 147.9 ps of setup slack at SS from
``u_core_reset.sync_pin.q`` to ``u_context_store.pending[392]`` (161.6 ps in runs/059).

Correlation
-----------

The check passes: no path of the 200 over 5%, 6 over 4% (the enables of ``u_intake.write_gate``'s clones, largest
4.59%), mean error +0.11%, capacitance per layer within -1.1% (M7) and +2.8% (M6), WNS estimated +21.9 ps against
+23.5 ps at sign-off. The worst path is the same in both: its clock paths read 11.7 ps (launch) and 11.6 ps (capture)
earlier extracted, mostly on the root net (17.2 fF estimated, 10.4 fF extracted), so they cancel, and the data path reads
2.5 ps earlier extracted (``place12419``'s net, 23.7 fF against 20.8 fF, 10.2 ps of it) less 0.6 ps of reconvergence
pessimism.

The four endpoints that the release followed (``tests/cases/correlation_endpoints_058.txt``), read with the same method
on the final database outside the check:

================================================================  ===============================  ===============================
endpoint                                                          runs/059                         this run
================================================================  ===============================  ===============================
``u_core_reset.sync_pin.first_stage/D``                           39.2 / 37.4 ps, +4.67%           38.5 / 37.5 ps, +2.59%
``scan_out[3]``                                                   173.6 / 176.8 ps, -1.80%         172.8 / 175.9 ps, -1.76%
``u_completion.port.entries[1].entry_gate.gate_clone_17/ENA``     547.8 / 530.2 ps, +3.31%         570.8 / 538.3 ps, +6.02%
``u_completion.halves[0].memory.macro/addr_in[0]``                634.9 / 616.0 ps, +3.06%         630.6 / 574.9 ps, +9.69%
================================================================  ===============================  ===============================

The last two read high again and are outside the 200 only because of their slack. Both start at
``u_completion.queue.count[0]`` and share its cone, where the estimate reads the nets of weak drivers with 4 to 16
loads 17 to 36% above extraction (``_48958_`` 12.5 against 9.2 fF, ``_48959_``, an OR3x1, 11.6 against 9.2 fF, then
``place10649``, a BUFx2 with 16 loads, 25.1 against 21.5 fF), and the slews carry it on: ``_48959_`` alone reads
20.3 ps slow. The driver rule does not reach them, because their slack is far outside its 130 ps window. The same
cause was found on runs/054's routed database. This is open and listed in the README.

Not checked
-----------

The four endpoints and the trace of their paths were read with the correlation check's estimate and extraction outside
the check. The reset positions, the reset's setup slack and the hold into the macros at FF were read by scripts outside
the flow on the final database. Neither experiment of the repair stage on runs/059's database was routed.
