Wires before constraints, on a repeat of release 1.1
====================================================

The machine that ran release 1.1 was replaced, and its databases went with it. So we ran release 1.1's flow again
(``make final`` in a clean worktree of 0732568, whose flow and design are those of 19af202 (release 1.1), at 12 threads,
``build/`` empty). It repeated runs/055: the same synthesis and placement hashes (``2eaf05c8``, ``dcb10eba``) and the
same repair stage figures (round 1 from -4.6 ps setup and -0.9 ps hold with 32 slew violations to +7.0 and +3.0 ps,
round 2 nothing to repair). This machine is about twice as fast: the detailed route took 34 min 21 s and the whole run
85 min. The probes below ran on its databases, which stand for runs/055's, and on copies of them.

The order of the reads
----------------------

``scripts/port_slack.tcl`` on the repeat's ``6_final.odb`` with ``6_final.spef``, one corner a session, once with the
constraints read after the extraction (as sign-off reads them) and once before it (``PORT_SLACK_ORDER=sdc_first``, as
every stage session of the flow did up to release 1.1):

===========================  =============================  =============================  ===================
figure                       constraints after              constraints before             runs/055 sign-off
===========================  =============================  =============================  ===================
input hold at FF             +0.8 ps                        +3.0 ps                        +0.8 ps
input hold at TT             +5.4 ps                        +7.7 ps                        +5.4 ps
input hold at SS             +11.6 ps                       +3.4 ps                        +11.4 ps (any path)
input setup at SS            +7.2 ps                        +17.5 ps                       +7.2 ps
input setup at TT            +137.2 ps                      +135.1 ps                      +137.2 ps
input setup at FF            +191.8 ps                      +190.0 ps                      +191.8 ps
``clk`` reference at FF      ``u_intake.write_key[179]``    ``u_intake.write_base[10]``
===========================  =============================  =============================  ===================

The worst input hold path is ``rsp_tid[4]`` into ``u_response_ingress.port_context[4]`` at every corner. Read after the
extraction, one corner a session, the script gives sign-off's figures to the 0.1 ps. Read before, it gives +3.0 ps at
FF, which is what the repair stage of runs/055 saw and held to its 3 ps margin, so the order of the reads is the whole
2.2 ps. The old ``make port-slack``, which loaded both corners, was 1.4 ps off sign-off for input setup and 0.6 ps for input
hold.

A probe of the order itself (``estimate_parasitics -placement -spef_file``, then a session that reads the SPEF, the
constraints and estimates again) ran without the crash that sourcing the constraints after an estimate gives. It found
one net without parasitics: the SPEF names the clock root's net ``clk_root``, and the reader took ``clk_root:1`` for a
pin of the root buffer, which had the same name (``STA-1652``), so the root's 17 fF of wire went missing and every clock
arrival came 20 ps early. ``flow/pre_cts.tcl`` now names the buffer ``clk_root_cell``, and ``flow/load_wires.tcl``
stops a stage on any driven load that the SPEF leaves without parasitics. On that SPEF it failed as it should::

   [ERROR FLW-0992] load_with_wires: 1 pins without parasitics from .../est.spef, among them clkbuf_0_clk_root/A.

and on a copy of the tree database with the buffer renamed it passed and picked ``u_intake.write_base[24]`` (worst
setup +18.45 ps, as the old session read).

The global route's repair in a session of its own (``flow/grt_repair.tcl`` on the repeat's routes) gave +10.5 ps setup
and +5.1 ps hold, the figures of runs/055's stock stage, with input hold at FF of 8.4 ps against that stage's 5 ps
margin. The tree stage's repair in the new order (``flow/cts_balance.tcl``, then ``flow/cts_repair.tcl``) left 49
input ports under its 10 ps margin at FF (7.5 ps at worst, ``rsp_tdata[178]``) once detailed placement had legalized
the repair's cells, so a hold-only pass and a second legalization follow it now.

The clock pin slew
------------------

The clock pin slew at TT, read with the typical libraries alone (``flow/clock_slew.tcl`` and a probe of the same
kind), at its worst pins:

.. list-table::
   :header-rows: 1

   * - pin
     - driver
     - tree
     - global route
     - final
     - final at SS
   * - ``u_context_store.read_key[10]``
     - ``output_gate.gate_clone_20``, ICGx4, 3 loads over 85.5 um
     - 60.9 ps
     - 55.6 ps
     - 59.5 ps
     - 69.6 ps
   * - ``u_context_store.queues[1].queue.entries[186]``
     - ``queues[1].queue.storage[2].entry_gate.gate_clone_18``, ICGx5, 23 loads over 26.1 um
     - under 40 ps
     - 52.5 ps
     - 55.1 ps
     - 65.6 ps
   * - ``u_response_ingress.state_3[45]``
     - ``context_3_gate.gate_clone_1``, ICGx2 LVT, 5 loads over 37.5 um
     - 42.0 ps
     - 44.0 ps
     - 46.4 ps
     - 68.2 ps

The worst pin is the far register of a clock gate clone that drives three registers over 86 um: the tree halved only
clusters of four or more. Its leaf net runs on M2 to M5 in the final database. The second is a full cluster of 23
registers behind the largest ICG, whose leaf net routes on M2 to M4 while the tree's estimate puts every clock net on
M5, so it read under 40 ps on the tree database and 55.1 ps at the end. At both pins the slew is mostly wire, and the
slow corner reads only 1.17 and 1.19 times the typical one, where the repair stage's 75 ps at SS had assumed the
median ratio of 1.41 (runs/047). So the tree now halves clusters of two or more over 20 um, and the repair stage holds
the clock pins to 63 ps at SS (54 ps times 1.17). On the repeat's final database 2 pins are over 68 ps and 6 over 66 ps
at SS. ``flow/clock_slew.tcl`` failed on the repeat's tree database (1 pin over 60 ps at TT, its limit then), as it
should.

Planned fanout and driver sizes
-------------------------------

``flow/critical_nets.tcl`` on the repeat's tree database, without the repair that follows it, treated four nets: the
two of ``hreq_valid`` (``net10992`` behind ``place10993``, 70 loads, and ``net10991``, 47 loads), ``net10989`` (47
loads) and ``_17426_`` (an OR2x2 with 48 loads), with 14 buffers. The path from ``hreq_valid`` went from +25.4 ps to
+89.9 ps, and the worst setup slack from +18.4 to +23.7 ps once 43 drivers had been sized up. On the balanced tree after
its repair, in the new order, the window held five nets (18 buffers), 39 drivers were sized up and 35 at their largest
got a buffer beside them; the second repair found no setup violation at the 20 ps margin.

Correlation
-----------

``scripts/check_correlation.tcl`` on the repeat's final database (sign-off WNS +7.2 ps given) read what runs/055 read:
15 of 200 paths over 5%, largest +10.48%, per layer within -0.0% and +0.5% on M2 to M5 and M7 and +3.0% on M6. The
script now lists every path over the tolerance, not only ten, and takes a file of endpoints to follow from run to run
(``CORRELATION_ENDPOINTS``, outside the check). ``tests/cases/correlation_endpoints_055.txt`` holds the 15: the
enable of ``u_completion.port.entries[1].entry_gate.gate_clone_17`` (+10.48%), ``u_context_store.item_kind[510]``
(+7.12%), twelve ``u_intake.hash_state`` registers behind ``hreq_valid`` (-6.26% to -6.75%, the estimate optimistic)
and ``u_completion.halves[0].memory.macro/addr_in[0]`` (+5.31%).

Not run here: sign-off on the repeat, since runs/055 has it and the repeat gave the same databases through the repair
stage.
