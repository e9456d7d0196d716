Scan enable left free in the flow
=================================

The functional constraints hold ``scan_en`` at 0 by case analysis. In run B of record 004 the port
still drove all its loads directly, since port buffering and ``repair_design`` leave a constant net
alone::

    scan_en net scan_en iterms 11573

With scan_en constant, the shift paths (QN to SI) also had no hold check anywhere in the flow, although
sign-off checks them in the shift mode. We therefore let the flow treat scan_en as switching from the
floorplan onwards, while the committed SDCs and sign-off keep the case analysis in both modes.

Run C: the first attempt
------------------------

Removing the case analysis and the port's input delay left every SE pin an unconstrained endpoint,
which our check rejects. Removing only the case analysis kept the 500 ps functional budget on
scan_en, and the placement came out with::

    u_response_ingress.rsp2_data[51]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)  857.70 1440.04 -582.35 (VIOLATED)
    worst slack max -948.1
    tns max -2798625.0

Scan_en would have had to reach 11,000 pins within one core cycle, and the ring_clk registers
through a crossing.

Run D: the fix
--------------

The floorplan hook now removes the case analysis and bounds every path from scan_en between 0 and one
shift period (``set_max_delay 10000`` and ``set_min_delay 0``, both with ``-ignore_clock_latency``).
That is what the tester gives in shift, and it keeps the crossing into ring_clk out of the clock
relation. The port now drives a BUFx12 and a tree whose largest net has 161 loads, and the SI hold
checks are in place for the tree and repair steps.

===========================  ============  ============  ============
figure                       run B         run C         run D
===========================  ============  ============  ============
scan_en port loads           11,573        buffered      1 (BUFx12)
worst setup slack            +27.6 ps      -948.1 ps     -53.0 ps
total negative slack         0.0 ps        -2,798.6 ns   -272.0 ps
violating endpoints          0             most SE pins  21
worst hold slack (no tree)   -2.2 ps       -1.9 ps       -1.7 ps
cells after placement        57,240        58,088        59,003
design area                  24,103 um2    24,182 um2    24,306 um2
===========================  ============  ============  ============

The RTL changed between runs B and D (11,543 then 11,667 scan flops), so the setup figures are not a
like-for-like comparison of the scan_en change. In run D every violating path is functional. None
starts at scan_en:

====  =======  ======  ======================================================================
rank  slack    levels  start and end
====  =======  ======  ======================================================================
1     -53.0    16      u_context_store.pending[*] to u_issue.pick_context[*]
2     -26.6    15      u_context_store.queues[*].queue.head_index to u_context_store.pending[*]
3     -25.2    22      u_response_ingress.port_context[*] to u_context_store.skid_item
4     -23.5    22      u_response_ingress.port_context[*] to u_context_store.lookup_item
5     -22.0    18      u_response_ingress.port_context[*] to u_context_store.lookup_outstanding
6     -12.4    14      u_context_store.queues[*].queue.head_index to item_kind[*]
7     -4.2     17      u_response_ingress.port_context[*] to u_context_store.skid_outstanding
8     -4.2     16      u_context_store.lookup_outstanding to u_context_store.item_kind[*]
9     -0.8     17      u_context_store.lookup_outstanding to u_context_store.pending[*]
10    +2.2     17      u_context_store.lookup_outstanding to u_intake.request_mask[*]
====  =======  ======  ======================================================================

The paths from ``port_context`` read the 512-entry flag array in one cycle (22 levels, 330 ps of it in
buffers with fanouts up to 65). The paths into ``pending[*]`` and ``pick_context[*]`` go through the
round-robin pick over 512 pending bits. Both are for the RTL.

Still open
----------

After detailed placement 30 pins exceeded the 320 ps slew limit, the worst at 958 ps on the net
behind the ``test_mode`` inverter, which case analysis also hides from repair. Record 007 takes that
up. ``check_floorplan.tcl`` passed on run D.
