Repeatability, and the hold buffers of the global route
=======================================================

No flow stage was run for this record. We read the records, ``git log``, the ORFS logs of runs/051 and runs/052, the
sign-off reports of runs/051 and their databases, which we timed in scratch OpenROAD sessions at 4 threads with the
flow's libraries, wire RC and the SDC that each stage wrote. The scripts were kept outside the repository.

Which run did not repeat
------------------------

Record 051 and the README concluded from the difference between runs/050 and runs/051 in the detailed route that the
detailed router does not repeat at 12 threads. A clean run of eaf2a66 from a fresh clone at 12 threads has since
repeated runs/051 exactly. Its flow is that of release 1.0 (44cd05b). It gave the same stage hashes through the
tree (``2eaf05c8`` for synthesis, ``3373c64f`` for placement and ``0ba03d10`` for the tree, the hashes in the ORFS
logs of runs/051 and runs/052), the same violations after each iteration of the detailed route and the same figures
of the first repair round. Its files are not on this machine, so only the figures below are known of it.

====================  =======  =======  =============================  ==========================  ==========================
run                   commit   threads  detailed route, violations     repair round 1, before:     repair round 1, after
                                        after each iteration           setup, hold, slew
====================  =======  =======  =============================  ==========================  ==========================
runs/049              4b15937  6        not recorded                   -36.8 ps, -4.6 ps, 79       +6.5 ps, +3.0 ps,
                                                                                                   657 nets routed again
runs/050              f9426f8  12       24,434 after the first,        -30.1 ps, -4.7 ps, 112      +6.3 ps, +3.1 ps, 119
                                        0 at the end                                               cells, 659 nets
runs/051              44cd05b  12       24,099, 4,073, 3,483, 145,     -36.8 ps, -4.6 ps, 79       +6.5 ps, +3.0 ps, 121
                                        1, 0                                                       cells, 657 nets
clean run of eaf2a66  eaf2a66  12       24,099, 4,073, 3,483, 145,     -36.8 ps, -4.6 ps, 79       +6.5 ps, +3.0 ps, 121
                                        1, 0                                                       cells, 657 nets
====================  =======  =======  =============================  ==========================  ==========================

runs/049 ran at 6 threads on the machine before, and its final figures (62,518 instances, 4.00% SLVT, 303.2 ps and
78.6 ps extracted at SS) are those of runs/051 as well. So three runs of this flow agree, at 6 and at 12 threads and
on at least two machines, and runs/050 is the run that differs. The detailed router does repeat at 12 threads as far
as these figures show, and the thread count did not change the result either.

What set runs/050 apart is narrowed down as follows:

- Commit and flow files. ``git diff f9426f8 44cd05b`` touches ``README.md``, ``doc/``, ``runs/`` and
  ``signoff/pending`` only, so its RTL, constraints, flow hooks and Makefile are those of release 1.0. The clone was
  clean and ``build/`` empty (record 050). This is ruled out.
- Threads. Its first routing iteration took 3 h 55 min of CPU in 20 min 52 s, 11.3 threads on average, so it ran at 12.
  This is ruled out, and 6 against 12 made no difference anyway.
- The database that its detailed route read. Only the global route's wire length was compared (794,854 um), and the
  router prints it before the stage's repair, so the repaired database was not shown to match. No stage hash of
  runs/050 was recorded and none of its files survive, so the step where it parted from runs/051 is not known.
- Machine. The machine of runs/051 and runs/052 was started at 17:53 that day (its boot time), after runs/050 had been
  stopped (commit 44cd05b, 16:52), so runs/050 ran on an earlier machine or boot, the one that record 050 calls the
  slower machine that replaced that of record 049. Its processor and tool build were not recorded. A change of machine
  alone did not change the result between runs/049 and runs/051, but another tool build there cannot be ruled out.
- Jobs beside it. CI of f9426f8 ran beside it for about 25 minutes, and the timing model probe of the integration notes
  read its tree database in a session of its own while it ran. When either ran against its global and detailed route
  is not recorded. runs/052 repeated runs/051 through the tree with CI beside it, but no routing stage has yet been
  compared with a job beside it and without.

A tool build of its own on that machine, or a job beside a routing step whose result depends on thread timing, are
the explanations left. Neither can be tested on what survives.

The hold buffers of the global route
------------------------------------

The global route stage repairs hold on its own parasitics with a 5 ps margin (``GRT_HOLD_SLACK_MARGIN``). It added 642
hold buffers in runs/051, 26 in runs/052 and 745 in the probe of record 052 with the outer band open. Their logs
begin as follows, runs/051 first, then runs/052 and the probe::

    [INFO RSZ-0046] Found 423 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -17.878 | -3232.162 | u_response_ingress.port_data[394]$_DFF_P_/D

    [INFO RSZ-0046] Found 23 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -12.043 | -22.630 | u_response_ingress.item_verify.state[20]$_DFFE_PP_/SI

    [INFO RSZ-0046] Found 443 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -20.647 | -4390.451 | u_response_ingress.port_data[394]$_DFF_P_/D

We timed ``4_cts.odb`` and ``5_1_grt.odb`` of runs/051 and the probe's ``5_1_grt.odb`` at FF, the tree database on the
placement estimate and the others on their global routes. The probe wrote its database over that of runs/052, so
runs/052 is stood in for by the trial of record 051 at 3 threads, whose global route printed the same figures
(798,879 um, 23 endpoints, 26 hold buffers, +12.1 ps and +5.0 ps) although its hash differs (``50bc0bd2`` against
``ea3532a1``). The slack of an endpoint before the repair is taken as its slack after it less the delay of the
stage's own hold buffers on its path. That gives 426, 22 and 442 endpoints under the margin against 423, 23 and 443
in the logs, close enough to sort them.

Almost all of them are clocked below one buffer of the tree, ``clkbuf_3_5_0_clk_root``, with 421 of 426 in runs/051,
437 of 442 in the probe and 15 of 22 in runs/052. Most are the ``u_response_ingress.port_data`` registers, which take
``rsp_tdata`` from the ports, and the rest are registers and macro inputs of the response path below the same buffer.
Of the 512 port registers, 308 hang on ``clkbuf_leaf_58`` to ``61``, four leaves that ``clknet_3_5_0_clk_root``
reaches near the south edge, and 204 on leaves 65 to 67 of another branch. A hold path from ``rsp_tdata`` runs from
the port through its input buffer, with the tree stage's hold buffers in between, and the port budget counts from a
reference register on another branch (``u_context_store.queues[1].queue.entries[474]``, below ``clkbuf_3_4_0`` and
leaf 73, in the SDC of the tree and global route stages). The hold slack is therefore the data delay less the skew
from that register to the capture register, and the skew is what moved. At FF, for the 308 registers on the southern
leaves:

====================================  ============  ============  ============  ============  ================
figure                                tree,         runs/052,     runs/051,     probe,        runs/051, final,
                                      placement     global        global        global        extracted
                                      estimate      route         route         route
====================================  ============  ============  ============  ============  ================
wire delay, ``clkbuf_3_5_0`` to       34.5 ps       37.9 ps       60.0 ps       62.6 ps       50.0 ps
``clkbuf_leaf_59``
wire capacitance of the net           43.6 fF       46.1 fF       49.0 fF       48.6 fF       43.9 fF
capture less reference clock, mean    34.5 ps       38.9 ps       60.7 ps       64.0 ps       53.8 ps
(range)                               (27 to 41)    (33 to 43)    (55 to 64)    (58 to 68)    (46 to 60)
hold slack before the global route    +17.9 ps      +14.2 ps      -12.3 ps      -16.8 ps      -
repair, mean (worst)                  (+7.8)        (+3.2)        (-21.6)       (-25.3)
under 0 / 5 / 10 ps before it         0 / 0 / 32    0 / 2 / 76    292 / 292 /   292 / 292 /   -
                                                                  292           292
====================================  ============  ============  ============  ============  ================

The registers on the other branch keep a skew of 25 to 29 ps in every column, and none of them came under 10 ps. The
final column is read against the sign-off reference register (``u_context_store.queues[0].queue.entries[125]``).
The reference registers of the tree, repair and sign-off sessions arrive within 2 ps of each other on the global
route of runs/051 and within 4 ps on its final database, so the choice of register does not matter here.

The route of that one net decides it. ``clknet_3_5_0_clk_root`` drives 13 leaf buffers and a load cell, and its global
route differs in about 20 of its 120 guides between the runs. In runs/051 and the probe the branch to the southern
leaves leaves the trunk on M6 at y = 55.6 um (57.3 um in the probe), 10 um north of the driver at (200.8, 45.4) um,
and comes back south on M5 near x = 207.8 um. In runs/052 it turns south on the driver's own row (M6 at y = 45.9 um).
About 30 um more wire ahead of the southern leaves, at almost the same capacitance, adds 22 to 25 ps at FF and moves
the whole bus together. Between runs/052 and runs/051 the capture clock of the southern registers moved by 21.8 ps on
average and the wire of this net to leaf 59 by 22.1 ps, so the rest of the clock path hardly moved. The margin plays no part. At 0, 5 or 10 ps runs/051 would have buffered the same 292 southern
port registers, which were all under 0, and runs/052 0, 2 or 76. The tree stage's estimate reads the net like
runs/052's route (34.5 ps), and after its repair the bus stood at +7.8 ps or more.

Hold at sign-off
----------------

The sign-off run of runs/051 read +2.5 ps of hold at FF. Its six worst hold endpoints are paths from the response
port, and five of them end on ``port_data`` registers of leaves 58 and 59. The first two, from
``timing/func/FF/sta.tsv`` of the sign-off report (ns)::

    slack  min  hold  0  0.002490  u_response_ingress.port_group[12]$_DFFE_PP_/D  rsp_tid[7]
    slack  min  hold  0  0.002669  u_response_ingress.port_data[508]$_DFF_P_/D    rsp_tdata[508]

On ``port_data[508]`` the capture clock arrives at 213.2 ps and the reference at 154.1 ps, and the data path holds a
tree stage buffer (``hold13901``, 44.7 ps) and one of the global route stage (``hold17968``, 13.9 ps). Extraction of
runs/051 puts the southern registers 46 to 60 ps behind the reference, between the two global routes' views. With the
global route stage's buffers taken out of their paths by the same subtraction, the final database would leave 283 of
the 512 port registers under 0 at FF, the worst near -20 ps. So in runs/051 those buffers were needed, and its global
route had read the net closer to extraction than the tree stage or runs/052 had.

The hold margin at sign-off on these 300 or so paths is therefore set by the route of ``clknet_3_5_0_clk_root``, not by
the 10, 5 and 3 ps margins of the repair stages. A global route that reads the net 20 ps faster, as in runs/052, leaves
them to the repair stage on the routed database, which would then have to delay about 290 paths on nets that it
estimates from placement (the hazard of record 049). The +2.5 ps of runs/051 belongs to its route alone. Two ways to
take it out of the router's hands were not tried: a driver of their own for the southern leaves or a fixed route for
that net, so that the tree's estimate and the routed wire agree, or a clock for the response port registers closer to
the mean arrival (at sign-off ``port_data[508]`` is clocked 45 ps after the mean of 167.7 ps at FF).

Not looked at
-------------

- Hold at SS and TT, and the shift mode. Only FF in the functional mode was read.
- The slack before the repair is a subtraction, which leaves out the load that each buffer adds to its driver.
- runs/052's own global route database, which the probe overwrote. The trial of record 051 stands in for it.
- Where runs/050 parted from runs/051. A detailed route of runs/051's ``5_1_grt.odb`` with a job beside it would test
  the load explanation, but it needs about 30 GB and 80 minutes of the machine.
