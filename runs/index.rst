Runs
====

One row for each run that decided something. Timing is at the slow corner (SS, 0.63 V, 100 C) against 941 ps, with 5%
derates, 28 ps of setup uncertainty and 10% on the macros. Before the clock tree the clocks are ideal and hold is only
indicative. Overflow is the global placer's final overflow before record 042 and the global router's from it on. The DRC
count is the router's final marker count. From record 041 on, hold is at the fast corner with the tree. A dash means that the figure was not recorded.

=======  ======================================  ===========  ==========  ===========  =========  ========  =====  ============
record   run                                     stage        WNS (ps)    TNS (ps)     hold (ps)  overflow  DRC    area (um2)
=======  ======================================  ===========  ==========  ===========  =========  ========  =====  ============
001      first synthesis, 57,885 cells           synthesis    -           -            -          -         -      7,870 cells
011      floorplan, first real placement         placement    -282        -            -          0.10      -      -
012      floorplan, wider response room          placement    -311        -            -          0.10      -      -
004      run A, first flow placement             placement    -108.8      -7,623.8     -0.9       0.10      -      24,204
004      run B, shorter RTL paths                placement    +27.6       0.0          -2.2       0.10      -      24,103
006      run C, scan_en at 941 ps (failed)       placement    -948.1      -2,798,625   -1.9       -         -      24,182
006      run D, scan_en bounded by the shift     placement    -53.0       -272.0       -1.7       -         -      24,306
021      RTL timing, before                      placement    -261.8      -319,859.6   -          -         -      -
021      RTL timing, after                       placement    +8.6        0.0          -          -         -      -
007      run E, test_mode repaired               placement    -47.2       -485.9       -1.5       -         -      24,230
007      run F, make ci-flow                     placement    +42.3       0.0          -2.1       -         -      24,166
CI       clean .ci/run on commit 60e5f37         placement    +1.5        0.0          -2.1       -         -      24,130
041      clock tree and repair                   clock tree   +8.1        0.0          -34.5      -         -      25,475
042      global route and repair                 global rte   +5.9        0.0          -4.0       0         -      25,538
043      detailed route (stopped in pass 1)      none         -           -            -          -         -      -
044      tree builder variants (no repair)       clock tree   -           -            -          -         -      -
045      clean clone to route, then final        global rte   +5.9        0.0          -4.0       0         -      25,538
045      first full pass, extracted, sign-off    final        -28.5       -103.9       -8.2       -         0      25,538
046      own clock tree variants (no repair)     clock tree   -           -            -          -         -      -
047      own tree, clean clone, global route     global rte   +13.7       0.0          +4.0       0         -      24,798
047      own tree, eco stage, sign-off           final        +3.4        0.0          +1.9       -         0      24,811
048      compact clusters, global route          global rte   +10.6       0.0          +4.9       0         -      -
048      first pass, sign-off                    final        -135.1      -2,145       +2.3       -         0      24,662
048      second pass, eco reworked, sign-off     final        +6.4        0.0          -1.2       -         0      24,670
049      two eco rounds, sign-off (files lost)   final        -           -            -          -         0      -
050      12 threads, global route                global rte   -           -            -          0         -      -
050      12 threads, eco round 1 (estimated)     route        +6.3        -            +3.1       -         0      -
051      release run, global route               global rte   +10.6       0.0          +4.9       0         -      -
051      release run, eco round 2 (estimated)    route        +6.4        -            +3.1       -         0      -
051      release run, sign-off                   final        +6.2        0.0          +2.5       -         0      -
052      edge strips, global route               global rte   +12.1       -            +5.0       0         -      -
052      edge strips, detailed route (stopped)   route        -           -            -          -         241    -
052      outer band open, global route (probe)   global rte   +10.1       -            +3.5       0         -      -
052      outer band open, detailed route         route        -           -            -          -         1      -
053      global route hold buffers (no run)      global rte   -           -            -          -         -      -
054      A: pins by data flow, global route      global rte   +15.1       0.0          +5.1       0         -      24,875
054      A: detailed route, before the repair    route        -           -            -          -         0      -
054      B: pins, spares, leaf groups, global    global rte   +10.5       0.0          +5.1       0         -      24,861
054      B: detailed route, before the repair    route        -           -            -          -         0      -
055      release 1.1, eco round 1 (estimated)    route        +7.0        -            +3.0       -         0      -
055      release 1.1, sign-off                   final        +7.2        0.0          +0.8       -         0      -
058      release 1.2, tree                       cts          +22.4       -            +10.0      -         -      -
058      release 1.2, sign-off                   final        +12.1       0.0          +3.1       -         0      -
059      release 1.3 candidate, tree             cts          +20.7       -            +10.0      -         -      -
059      release 1.3 candidate, global route     grt          +11.2       -            +4.9       -         -      -
059      release 1.3 candidate, sign-off         final        +13.4       0.0          +3.2       -         0      -
060      release 1.3, sign-off                   final        +23.5       0.0          +4.2       -         0      -
061      fix trials on runs/060's database       fix          +23.5       0.0          +4.2       -         8      -
062      release 1.3 rebuilt, sign-off           final        +23.5       0.0          +4.2       -         0      -
062      release 1.4, fix on it, sign-off        fix          +23.5       0.0          +4.2       -         1      -
063      release 1.4 laid out anew, tree         cts          +21.4       -            +10.0      -         -      -
063      release 1.4 laid out anew, global rte   grt          +13.6       -            +5.0       -         -      -
063      release 1.4 laid out anew, sign-off     final        +5.5        0.0          +1.1       -         0      -
064      release 1.5 laid out anew, tree         cts          +19.7       -            +9.7       -         -      -
064      release 1.5 laid out anew, global rte   grt          +28.1       -            +5.1       -         -      -
064      release 1.5 laid out anew, sign-off     final        +13.6       0.0          +3.0       -         0      -
=======  ======================================  ===========  ==========  ===========  =========  ========  =====  ============

Runs 011, 012 and 021 used their own build folders and the flow scripts of their day, so their slack is not comparable
with the flow runs around them. The clean CI run on commit 60e5f37 is the reference for the README's placed figures, and records 041 and 042 start
from the same placed database. Its database repeats bit for bit at the pinned
thread count (record 007).

The records
-----------

- 001: First synthesis of the complete RTL
- 002: Crossing exceptions lost in the scan swap
- 003: Supply check at the power grid step
- 004: First placements of the real netlist
- 005: Flow checks seen failing
- 006: Scan enable left free in the flow
- 007: Test mode net, and the CI flow end to end
- 011: First placement of the real netlist on the scripted floorplan
- 012: Second placement, room for the response stream
- 013: Power grid, M5 pitch and the upper mesh
- 021: RTL timing at the slow corner
- 031: Scan shift through the placed chains
- 041: First clock tree
- 042: First global route
- 043: First detailed route
- 044: Clock tree variants
- 045: First full pass: detailed route, GDS and the whole sign-off run
- 046: Clock tree of our own
- 047: Full run with the tree of our own
- 048: Compact clusters, and the repair on the routed database
- 049: Two repair rounds, and a full run from a clean clone
- 050: Twelve threads, and the clean run again
- 051: The clean run of release 1.0
- 052: Edge strips through the detailed route
- 053: Repeatability, and the hold buffers of the global route
- 054: Pins by data flow, spare cells and the leaf groups of the tree
- 055: The clean run of release 1.1
- 056: Wires before constraints, on a repeat of release 1.1
- 057: First full run with the wires read first
- 058: The clean run of release 1.2
- 059: The clean run of the release 1.3 candidate
- 060: The clean run of release 1.3
- 061: Trials of the fingerprint fix on release 1.3's database
- 062: The clean run of release 1.4 in metal
- 063: Release 1.4 laid out anew
- 064: Release 1.5: counter copies through either reset
