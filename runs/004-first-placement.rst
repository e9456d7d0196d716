First placements of the real netlist
====================================

Two full runs of ``make place`` went from synthesis through detailed placement on the floorplan
scripts, at 6 threads. The RTL changed between them (paths in the response ingress, the context store
and core_config were shortened), so each row below belongs to the RTL of its own run. Timing is at
the slow corner with ideal clocks, 5% derates, 28 ps of setup uncertainty and 10% on the macros.

=============================  ============  ============
figure                         run A         run B
=============================  ============  ============
scan flops                     11,542        11,543
cells after placement          57,737        57,240
worst setup slack              -108.8 ps     +27.6 ps
total negative slack           -7,623.8 ps   0.0 ps
violating endpoints            223           0
worst hold slack (no tree)     -0.9 ps       -2.2 ps
global placement overflow      0.10          0.10
weighted congestion            1.128         1.138
design area                    24,204 um2    24,103 um2
utilization                    55%           54%
SLVT share                     3.3%          3.4%
=============================  ============  ============

Global placement took five and a half minutes and the whole flow to a placed database about
fourteen. The stitcher built 15 chains of 742 clk registers and one of 413 ring_clk registers, none
ending on a synchronizer's first stage, and ``check_floorplan.tcl`` passed on run B. The early sign-off
run on run B passed lock, placement (taps), sdc, constrained and exceptions::

    PASS  exceptions   3 of 3 items passed, 146 s
    PASS  constrained  19 of 19 items passed, 147 s
    PASS  sdc          21 of 21 items passed, 148 s

Run A: what missed
------------------

Six classes of path missed, all in the RTL:

* ``u_response_ingress.skid_valid`` to ``u_context_store.lookup_item`` (-108.8 ps, 17 levels) and to
  ``lookup_outstanding`` (-82.5 ps, 19 levels). The valid bit steers the 512-entry flop array read,
  and after a buffer tree of fanout 27 and 52 a chain of eight OA211 and OR3 cells selects one entry.
* ``u_core_config.retry_limit[*]`` to ``u_completion.queue.records[*]`` (-106.2 ps, 64 endpoints) and
  to the write-back queue entries (-72.4 ps, 128 endpoints), 13 levels. The comparison of the retry
  count with the limit feeds the decision and then the record and write-back data.
* ``u_response_ingress.skid_valid`` to ``u_response_ingress.rsp0_data[*]`` (-77.7 ps, 25 endpoints).
  The valid bit enables all 512 bits of the RSP0 register, and repair_design strung eight buffers of
  fanout 28 to 66 one after another (about 110 ps each).
* ``u_issue.pointer[*]`` to ``u_issue.pick_context[*]`` (-30.2 ps, 19 levels), the round-robin pick.

Run B: the 20 worst classes
---------------------------

Every clk path met. The worst classes, with bits of one bus counted once:

====  =======  =========  ======  ==============================================================
rank  slack    endpoints  levels  start and end
====  =======  =========  ======  ==============================================================
1     27.6     1          18      u_response_ingress.skid_valid to u_context_store.lookup_item
2     33.0     42         9       hreq_valid (port) to u_intake.request_mask[*]
3     35.7     114        12      u_context_store.queues[*].queue.head_index to item_kind[*]
4     39.2     1          17      u_response_ingress.skid_valid to u_context_store.lookup_outstanding
5     49.6     48         13      u_intake.write_index[*] to the context store macros
6     49.8     1          8       hreq_valid (port) to u_intake.hreq_ready
7     52.4     458        14      u_issue.credit_held to u_context_store.pending[*]
8     52.7     1          4       u_intake.hash_chunk[*] to scan_out (output budget)
9     55.5     116        12      u_completion.queue.head_index[*] to u_completion.port.cpl_data[*]
10    56.4     14         12      u_response_ingress.lookup_context[*] to the context store macros
11    60.6     1          13      u_completion.queue.head_index[*] to u_completion.port.cpl_last
12    61.1     396        13      u_issue.credit_held to u_context_store.item_kind[*]
13    65.5     40         16      u_core_config.retry_limit[*] to u_completion.queue.records[*]
14    65.8     3          4       u_intake.request[*] to scan_out (output budget)
15    66.7     48         17      u_context_store.read_pointer[*] to bucket_compare.pointer_3[*]
16    69.5     54         13      u_context_store.queues[*].queue.head_index to pending[*]
17    73.4     1          17      u_context_store.read_pointer[*] to bucket_compare.miss_3
18    75.2     1          17      u_context_store.read_pointer[*] to bucket_compare.match_3
19    77.7     746        14      u_core_config.retry_limit[*] to the write-back queue entries
20    77.8     5          15      u_intake.allocator.free_map[*] to allocator.next_context[*]
====  =======  =========  ======  ==============================================================

Logic depth dominates all but the port paths. Buffers take 190 to 300 ps of the 800 to 860 ps on the
paths from ``skid_valid``, ``credit_held`` and ``read_pointer``, whose fanouts reach 23 to 55. About
half of the cells on these paths are RVT, which leaves repair room to swap flavours. The
two port paths spend the 425 ps host budget first and then 410 to 430 ps in eight or nine levels,
with a fanout of 44 on ``hreq_valid``.

Not done
--------

No timing repair runs in placement, and the clock tree is not built, so hold and the final setup
figures are still open. Nothing is routed, so there is no DRC count.
