First clock tree
================

We built the first clock tree on the placed database of the current RTL and repaired setup and hold on
it. The RTL had changed after run F (the completion skid buffer), so ``make place`` ran again first.
It gave 56,519 cells, a slow-corner WNS of +1.5 ps with ideal clocks and 13 pins over the slew limit.
Every later step in this record started from that database, at 6 threads. The tree step and the repair
step are now the ``cts`` target.

The clock wire estimate on M5 is set from the floorplan onwards, since ``LAYER_PARASITICS_FILE`` serves
every stage. To see that this and the other flow changes leave the placement alone, ``make ci-flow`` ran
again afterwards. It passed the floorplan check and the early sign-off run, and gave a placed database
with the same MD5 sum as before the changes (``c755673b140ca28552ea58b2a4a43e77``).

How the tree is built
---------------------

``flow/pre_cts.tcl`` takes the 32 macro clock pins off ``clk`` and moves each clock gate to the centre
of its own registers. The tree builder then sees only registers and the 30 clock gates.
``flow/post_cts.tcl`` gives each macro clock pin a leaf buffer of its own. The buffer is the same size as
the register leaf nearest to the pin, is driven from that leaf's parent net and sits 3 um outside the
macro on its pin side. No register leaf carries a 25 fF macro pin, and the macro clock arrives with the
registers around it. Clock wire is estimated on M5 (``flow/wire_rc.tcl``) from the floorplan onwards.

The repair runs in a session of its own (``flow/cts_repair.tcl``). Reading ``constraints/func.sdc``
again in the tree builder's own session crashed OpenROAD in the timer, both with the leaf buffers made
in odb and with the timer's netlist commands::

    source /work/main/flow/post_cts.tcl
    [INFO FLW-0934] 32 macro clock pins on leaf buffers of their own.
    Signal 11 received
     2# sta::VertexInEdgeIterator::VertexInEdgeIterator(sta::Vertex*, sta::Graph const*)
     3# sta::Sta::delaysInvalidFromFanin(sta::Vertex*)

The same steps on the saved tree ran clean, so the repair step loads ``4_1_cts.odb``, reads the
constraints with ``::clock_tree_built`` set, frees ``scan_en`` as the floorplan does, and repairs with
20 ps of setup and 10 ps of hold margin at both corners.

Tree variants
-------------

We judged each tree with ``scripts/check_clock_tree.tcl`` on ``4_1_cts.odb``, before repair. Arrivals are
late arrivals with the 5% derate, over all 11,371 clk registers and the 32 macro pins.

==========================================================  ==========  =========  ==========  =========
tree builder options                                        slow max    slow skew  fast max    fast skew
==========================================================  ==========  =========  ==========  =========
stock (sink clustering, clock net repair)                   423.3 ps    97.6 ps    286.4 ps    83.3 ps
stock and ``-balance_levels``                               423.3 ps    97.6 ps    286.4 ps    83.3 ps
stock and ``-no_insertion_delay``                           536.0 ps    245.1 ps   368.6 ps    184.0 ps
sink clusters of 40 within 80 um, macro clusters of 10      454.1 ps    110.3 ps   315.3 ps    103.4 ps
sink clusters of 16 within 30 um                            461.5 ps    141.1 ps   321.1 ps    120.5 ps
==========================================================  ==========  =========  ==========  =========

The stock options stay. After repair the tree reads 423.1 ps of insertion and 97.4 ps of skew at the
slow corner (83.3 ps at the fast one), so the check fails on both limits (350 and 80 ps)::

    FAIL  insertion: 423.1 ps at the slow corner, over 350 ps
    FAIL  skew: 97.4 ps at the slow corner, over 80 ps
    FAIL  skew: 83.3 ps at the fast corner, over 80 ps

Why the tree is slow
--------------------

The tree builder puts the clock gates on a tree of their own, as it does with macros, and the
registers on a second tree (``clk_regs``) below a delay buffer. Both are then padded to meet each
other. The latest register is reached like this at the slow corner::

     2   31.6  107.8   56.1   56.1 ^ clk (in)
     1   13.9   22.3   39.0   95.1 ^ delaybuf_20_clk/Y (BUFx16f_ASAP7_75t_L)
     1    1.8    9.9   34.0  129.1 ^ clkbuf_regs_0_clk/Y (BUFx16f_ASAP7_75t_L)
    ...  five levels of the register tree ...
    22   12.5   22.3   78.8  354.6 ^ clkbuf_leaf_13_clk_regs/Y (BUFx16f_ASAP7_75t_L)

The port itself costs 56 ps, because the BUFx4 that the constraints put behind every input drives
32 fF of wire to the two roots. Another 73 ps are the padding in front of the register tree, and the
branch to the gated registers carries four more delay buffers (about 80 ps) ahead of its clock gate.
The late end of the skew is the register leaves among the context store macros
(``u_context_store.pending[*]``), the early end the gated ``bucket_compare.pointer`` registers.

To see how much the padding costs, we removed ``delaybuf_20_clk`` from a copy of the stock tree
(``remove_buffers``) and checked it again. Insertion fell only from 423.3 to 412.6 ps and skew rose to
106.2 ps, because the latest sinks are then gated ones (``u_issue.rreq_data[*]`` behind
``u_issue.request_gate``, 412.6 ps). The gated branches alone spread from 306 to 413 ps. Their children
range from 48 to 552 registers, and the tree builder evens them out with delay buffers in front of the
gates rather than with the gates' positions.

Repair
------

Setup needed little, and hold needed a lot, mostly at the macro inputs, as expected::

    [INFO RSZ-0094] Found 69 endpoints with setup violations.
    [INFO RSZ-0046] Found 8478 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

===============================  ==============  ==============
figure                           placed          after repair
===============================  ==============  ==============
cells                            56,519          67,018
design area (macros included)    -               25,475 um2
worst setup slack, slow          +1.5 ps         +8.1 ps
worst hold slack                 -2.1 (no tree)  -34.5 ps
total hold slack                 -               -61.4 ps
max slew violations              13              10
SLVT share                       3.0%            2.9%
===============================  ==============  ==============

About 10,500 cells were added, almost all hold buffers on the macro inputs (area +3.6%). Two paths
still miss hold at the fast corner, both into a context store macro from a gated queue register: the
register is clocked at 192 ps, the macro at 253 ps, and the macro wants 50 ps of hold, so the path needs
about 110 ps and has 84 ps. The global route step repairs hold again.

Not done
--------

The tree misses both of its limits, and none of the tree builder's options that we tried brings it
near them. The next attempt should take the clock gates off the tree as we do with the macros, build
the register tree alone, and then drive each gate from the level of the register tree where its own
branch (gate plus child tree) comes out level with the registers. A root buffer next to the ``clk`` port
would save part of the 56 ps at the port. Each variant can be judged on ``4_1_cts.odb`` in about
4 minutes with the check.
