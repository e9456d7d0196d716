The clean run of release 1.2
============================

``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit 0609937, ``build/`` linked to an
empty folder, at 12 threads, started at 22:33:05 and ended at 00:25:28 (1 h 52 min) on a machine of 15 cores and 47
GB. Beside it ran the end of runs/057's sign-off and probes at two threads, and ``make views`` during its sign-off run.
The flow is that of runs/057 (record 057) with one change: the tree stage's hold repair may take the HB4xp67 delay
cells again, as in release 1.1.

Stages
------

==================================  ==============  ===========  ===============================================
stage                               time            peak memory  result
==================================  ==============  ===========  ===============================================
synthesis to placement              10 min 14 s
clock tree, balance, repair, slew   6 min 17 s                   +22.4 ps, +10.0 ps; 41.4 ps at TT
global route and its repair         6 min 55 s      2.7 GB       no overflow; +27.3 ps, +5.7 ps; 47.6 ps at TT
detailed route                      32 min 29 s     30.2 GB      0 violations after 7 iterations
fill                                19 s
``eco``, round 1                     23 min 27 s                  see below
``eco``, round 2                     2 min 26 s                   nothing to repair
final stage, timing and GDS         5 min 11 s      3.5 GB       +12.1 ps, +3.1 ps
sign-off run                        15 min
our own checks                      10 min
==================================  ==============  ===========  ===============================================

The stage sessions picked their reference registers with their wires, and each ended with its port hold against its
own margin (``FLW-0917``, inputs at FF)::

   cts: port hold, inputs, 10.0 ps at fast (hreq_data[243] to u_intake.request[243]$_DFF_P_/D), margin 10 ps
   grt: port hold, inputs, 6.2 ps at fast (rsp_tid[4] to u_response_ingress.port_context[4]$_DFF_P_/D), margin 5 ps
   eco: port hold, inputs, 5.0 ps at fast (rsp_tdata[312] to u_response_ingress.port_data[312]$_DFF_P_/D), margin 3 ps
   final: port hold, inputs, 5.0 ps at fast (rsp_tdata[312] to u_response_ingress.port_data[312]$_DFF_P_/D), margin 3 ps

The tree's planned fanout took four nets with 14 buffers (the two of ``hreq_valid`` with 70 and 47 loads, one more of
47 behind them and an OR2 with 48), the driver rule sized 43 drivers and put a buffer beside 51 at their largest. The
repair stage read and did::

   round 1
   [INFO FLW-0960] eco before: worst setup 11.6 ps, worst hold -2.0 ps, 26 slew and 0 capacitance violations
   [INFO FLW-0970] eco: 1 clock drivers with a clock pin over 63.0 ps at the slow corner.
   [INFO FLW-0972] eco: clock slew round 1, 1 drivers one size up, 0 already at their largest.
   [INFO FLW-0960] eco after repair (new nets estimated): worst setup 11.6 ps, worst hold 3.1 ps, 0 slew and 0 capacitance violations
   [INFO FLW-0963] eco: 113 cells new or resized, 639 nets routed again (419 of them cut on a pin at a tile edge).
   round 2
   [INFO FLW-0960] eco before: worst setup 12.1 ps, worst hold 3.1 ps, 0 slew and 0 capacitance violations
   [INFO FLW-0961] eco: nothing to repair.

Sign-off
--------

The sign-off run of ``make signoff`` on the final database ended::

   SIGNOFF PASS lookup_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and ``signoff run signoff/lookup_engine.toml --release --out build/signoff-release`` on the same database and clone
ended::

   SIGNOFF PASS lookup_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Our own checks::

   PASS  clock tree: 11403 sinks, insertion 290.4 ps and skew 41.4 ps at worst, within 350 and 80
   PASS  clock tree: 11403 sinks, insertion 284.5 ps and skew 50.8 ps at worst, within 350 and 80
   PASS  vt share: SLVT is 3.87% of 62271 instances, within 28.0%
   FAIL  paths: 2 of 200 paths differ by more than 5.0%
   Floorplan check: all passed
   PASS: all 16 chains shift as traced

so ``make signoff`` ended ``signoff: failed: check_correlation.tcl``.

Figures
-------

==========================================  ==================================  ==================================
figure                                      runs/055 (release 1.1)              this run (release 1.2)
==========================================  ==================================  ==================================
setup, SS / TT / FF, functional             +7.2 / +137.2 / +191.8 ps           +12.1 / +154.0 / +205.5 ps
setup, SS / TT / FF, shift                  +4.98 / +5.23 / +5.36 ns            +4.96 / +5.20 / +5.33 ns
hold, SS / TT / FF, both modes              +11.4 / +5.4 / +0.8 ps              +22.9 / +11.5 / +3.1 ps
worst input setup at SS                     +7.2 ps, ``hreq_valid``             +53.8 ps, ``rsp_tid[2]``
worst input hold at FF                      +0.8 ps, ``rsp_tid[4]``             +4.9 ps, ``rsp_tdata[312]``
clock pin slew at TT                        59.5 ps                             48.5 ps
insertion, skew at SS, tree database        294.6 ps, 51.8 ps                   290.4 ps, 41.4 ps
insertion, skew at SS, extracted            283.2 ps, 56.9 ps                   284.5 ps, 50.8 ps
insertion, skew at FF, extracted            190.5 ps, 44.8 ps                   191.1 ps, 42.5 ps
mean arrival of ``clk``, SS / TT / FF       240.3 / 189.5 / 163.2 ps            244.2 / 192.9 / 166.4 ps
macros after their feeders' mean            18 of 24, up to 14.2 ps             12 of 24, up to 9.6 ps
hold cells in the final database            3,158                               3,169
instances, SLVT share                       62,091, 3.86%                       62,271, 3.87%
power (workload), of it macros              180.8 mW, 158.0 mW                  181.1 mW, 158.0 mW
correlation, 200 paths over 5%              15 (largest 10.48%)                 2 (largest 12.65%)
WNS estimated, sign-off                     +10.5 ps, +7.2 ps                   +27.3 ps, +12.1 ps
==========================================  ==================================  ==================================

The worst hold path at FF, in both modes, runs from ``u_intake.write_key[157]`` into the macro
``u_context_store.banks[1].fields[2]`` (+3.1 ps), and at SS and TT from ``u_completion.queue.records[630]`` into
``u_context_store.queues[1].queue.entries[343]``. The worst setup path at SS ends at ``u_issue.pick_context[3]``.

``make port-slack`` on this run's final database, one corner a session, picked the same reference registers as
sign-off's effective constraints at each corner (``u_context_store.queues[0].queue.entries[311]`` at SS,
``u_issue.picker.member_mask[12]`` at TT, ``u_context_store.queues[0].queue.entries[354]`` at FF for ``clk``), and
where sign-off's reports list the same port path the slack is the same to 0.1 ps: input hold at SS +23.0 ps
(``scan_in[14]``), input setup at TT +176.2 ps and at FF +217.3 ps. The flat port slack of ``make views`` reads the
same at every corner. The repair stage, with both corners loaded, picked sign-off's SS register and read input hold at
FF of 5.0 ps, 0.1 ps from the one-corner reading.

The clock pin slew at TT is 48.5 ps at sign-off, 41.4 ps on the tree database and 47.6 ps on the global route
(``flow/clock_slew.tcl``); the repair stage sized one clock driver over 63 ps at SS. The small clusters split into more
clones, so the tree has 592 clock gates and 565 clock buffers in every database.

Correlation
-----------

The check reads 2 of 200 paths over 5%: the first stage of the core reset synchronizer (54.5 ps estimated against 48.4
ps extracted, +12.65%, a short path from ``rst_n``, where 6 ps make the difference) and ``scan_out[3]`` (354.3 against
336.0 ps, +5.44%). Per layer the capacitance is within -0.4% and +0.9% on M2 to M5 and M7 and +3.4% on M6, and the
mean error over the 200 paths is -0.28%. The estimated WNS (+27.3 ps) is 15.2 ps above sign-off's. Release 1.0 had 6
paths over 5% (largest 5.44%), release 1.1 15.

The 15 endpoints of runs/055's misses (``tests/cases/correlation_endpoints_055.txt``), read with the same method on this
run's final database outside the check:

=============================================================  ===============  ===============
endpoint                                                       runs/055         this run
=============================================================  ===============  ===============
``u_completion.port.entries[1].entry_gate.gate_clone_17/ENA``  +10.48%          +6.98%
``u_context_store.item_kind[510]``                             +7.12%           -2.47%
twelve ``u_intake.hash_state`` registers                       -6.26 to -6.75%  -0.32 to -0.91%
``u_completion.halves[0].memory.macro/addr_in[0]``             +5.31%           +8.85%
=============================================================  ===============  ===============

The planned fanout took out the twelve paths behind ``hreq_valid``, and the driver rule the context store's. The clock
gate enable and the macro address still read 7 to 9% high, but their paths now have enough slack to fall out of the
200 worst, so the check does not count them.

Views
-----

``make views`` on the final database built every view and read each back: no port of any corner's late or early model
reads better than flat timing by more than 2 ps (0.0 ps at the constraints' load, at most +0.2 ps at 1 fF and 20 fF).
The mean arrival of ``clk`` in the views is 225.3, 180.4 and 157.7 ps at SS, TT and FF, and the models' clock tree paths
run from 193.3 to 251.6 ps at SS, 152.9 to 204.6 ps at TT and 132.0 to 181.2 ps at FF. The abstract LEF has the pins
of release 1.1 (``doc/pins.csv``, the same positions and layers).
