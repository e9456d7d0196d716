Clock tree variants
===================

Record 041 left the tree at 423.1 ps of insertion and 97.4 ps of skew at the slow corner, against limits of
350 and 80 ps. This record tries the next steps that it proposed, and a few more of the tree builder's
options, on the placed database of the current RTL and flow (``3_place.odb`` from the same
inputs as the release run of commit f6049b0). Each variant ran the tree step in a build folder of its own
at 3 threads and was judged by ``scripts/check_clock_tree.tcl`` on ``4_1_cts.odb``, before any repair.
As in record 041, arrivals are late arrivals with the 5% derate, over all 11,371 ``clk`` registers and the
32 macro pins. None of these changes reached the flow: the flow keeps the stock options.

Tree builder options
--------------------

Every row adds its options to the flow's own (``-sink_clustering_enable -repair_clock_nets`` and the buffer
list BUFx4, BUFx8, BUFx12f, BUFx16f).

==========================================================  ==========  =========  ==========  =========
options added                                               slow max    slow skew  fast max    fast skew
==========================================================  ==========  =========  ==========  =========
none (the flow as it is)                                    423.3 ps    97.6 ps    286.4 ps    83.3 ps
``-sink_clustering_levels 2``                               423.3 ps    97.6 ps    286.4 ps    83.3 ps
``-sink_clustering_levels 2 -distance_between_buffers 40``  420.9 ps    95.0 ps    286.9 ps    85.3 ps
``-distance_between_buffers 30``                            444.1 ps    98.3 ps    298.5 ps    85.9 ps
``-distance_between_buffers 80``,                           419.6 ps    101.5 ps   288.0 ps    91.2 ps
``-branching_point_buffers_distance 150``
``-distance_between_buffers 120``,                          421.8 ps    96.0 ps    290.6 ps    93.7 ps
``-branching_point_buffers_distance 300``
``-no_obstruction_aware``                                   426.1 ps    91.6 ps    290.4 ps    81.2 ps
buffers BUFx12f, BUFx16f, BUFx24, root BUFx24               463.2 ps    99.2 ps    320.7 ps    92.8 ps
==========================================================  ==========  =========  ==========  =========

No option moves insertion by more than 4 ps down or skew under 91 ps.

Delay buffers and a root buffer at the port
-------------------------------------------

On the stock tree of record 041 we removed the tree builder's 21 delay buffers (``remove_buffers``) and timed
every branch again, with and without a BUFx16f inserted at the ``clk`` port. Without the delay buffers the
clock gates are reached at 180 to 237 ps (196 to 299 ps with them), but their registers still arrive at 280
to 413 ps, because each gate's own tree takes 100 to 180 ps from the gate's clock pin to its registers. The
root buffer at the port saves only 5 ps: the port's driver then sees a short wire, but the root buffer drives
the 31 fF of wire to the middle of the core instead.

Three gated trees spread widely on their own, whatever comes before them: ``u_intake.write_clk`` by 86 ps
(402 registers), ``u_response_ingress.rsp1_clk`` by 58 ps and ``u_completion.port.entries[0]`` by 50 ps.

Clock gates off the tree
------------------------

This is the rework that record 041 proposed. Every clock gate was taken off ``clk`` before the tree, and the
tree builder was given ``-clk_nets`` with ``clk`` and the 31 gated nets, so that it built the register tree
(3,457 registers) and each gated tree alone, without balancing them. The step took 44 seconds.

The register tree alone already spreads from 260 to 374 ps. Its latest registers are
``u_context_store.pending[*]`` and ``item_kind[*]`` among the context store macros, and the path to one of them
shows where the time goes::

     1   31.3  101.6   65.5 ^ clk (in)
     2   13.8   24.3   41.0 ^ clkbuf_0_clk/Y (BUFx16f_ASAP7_75t_L)
     ...  three more levels of about 30 ps each ...
    20   62.5   59.6   30.9 ^ clkbuf_4_1__f_clk/Y (BUFx16f_ASAP7_75t_L)
    22   12.5   22.3   78.8 ^ clkbuf_leaf_13_clk/Y (BUFx16f_ASAP7_75t_L)

The port costs 65 ps and the last level drives 20 leaf buffers through 62.5 fF, so that the far leaf's stage
takes 79 ps where a near one takes about 38. The tree builder stops its H-tree at 15 sinks a branch
(``CTS-0032``) and offers no option for it.

Each gate was then given a BUFx4 driver beside it, tapped onto the pin of the register tree whose arrival
would bring the middle of the gate's registers to the middle of the ungated sinks, within 60 um, in five
rounds of the timer at most. The gates need taps 100 to 180 ps ahead of the register leaves, which only the upper
levels of the register tree have, and those lie far from most gates. After four rounds no better tap was
left and the worst gate was still 145 ps late: all sinks spread from 307 to 513 ps. This is worse than the
stock tree, and it stays out of the flow.

Conclusion
----------

The limits are out of reach of the tree builder on this floorplan: its H-tree over the whole core costs about
150 ps below the port, the port 56 to 74 ps, the gated trees 100 to 180 ps below their gates, and the last
level's long wires up to 40 ps more. Meeting 350 ps needs a tree of our own: a trunk of our own buffers from
a root at the port, built with ``-clk_nets`` on its taps, gated trees tapped from it at their own depth, and
no H-tree level that drives more than about ten leaves. It is not done; the full pass goes on with the stock
tree, and the miss stays in ``signoff/pending`` as ``check_clock_tree``.
