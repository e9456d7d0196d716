Scan shift through the placed chains
====================================

Sign-off does not trace the scan chains, so we shift a pattern through them ourselves with
``scripts/scan_shift_sim.sh``. It writes the netlist of a database with openroad, traces each chain
from ``scan_in[i]`` through SI pins and buffers to ``scan_out[i]``, and then runs the netlist in
Verilator with ``scan_en`` and ``test_mode`` at 1, both resets released and both clocks at 10 ns.
The standard cells are modelled from the kit's Liberty and the macros from ``models/``. Every chain
gets its own pseudo-random stream, and each bit must come out after exactly as many shifts as the
chain has flops, inverted when the chain has an odd number of QN stages and inverters. The
functional inputs take random values in every cycle as well.

The run below is on ``3_place.odb`` of the current RTL, at 2 threads.

=====  ========  =====  ========  ======  ========  ======
chain  clock     flops  inverted  shifts  compared  result
=====  ========  =====  ========  ======  ========  ======
0      clk       757    yes       757     823       PASS
1      clk       757    yes       757     823       PASS
2      clk       758    no        758     822       PASS
3      clk       757    yes       757     823       PASS
4      clk       757    yes       757     823       PASS
5      clk       758    no        758     822       PASS
6      clk       757    yes       757     823       PASS
7      clk       757    yes       757     823       PASS
8      clk       758    no        758     822       PASS
9      clk       757    yes       757     823       PASS
10     clk       757    yes       757     823       PASS
11     clk       758    no        758     822       PASS
12     clk       757    yes       757     823       PASS
13     clk       757    yes       757     823       PASS
14     clk       758    no        758     822       PASS
15     ring_clk  413    yes       413     1167      PASS
=====  ========  =====  ========  ======  ========  ======

The trace found 11,773 scan flops, all on a chain, none with an asynchronous set or clear, and 30
clock gates. A reset can therefore reach a chain flop only through D, which scan_en deselects. The
lengths and the first and last flop of every chain agree with the stitcher's own
``scan_chains.txt``. No chain has an inverter between flops, so the polarity follows from the flop
count alone. Shifts is the delay at which the output matched, and compared is the number of bits
checked after the chain had filled.

The whole run took 1 minute 52 seconds and 1.0 GB: 9 s to write and trace the netlist (57,744 cells
and 7,347 taps), 103 s to build and under a second to shift 1,580 times. The build is run at -O0.
A first build at Verilator's default -Os, with a clock-to-output delay in the flop models, had
74.6 MB of C++ and took 37 minutes, so we dropped both.

Bad input
---------

``tests/cases/scan_bad/run.sh`` makes three broken copies of the same database and passes only if
the script fails on each and names the fault::

    swapped SI of u_context_store.item_kind\[59\]$_SDFFE_PP0P_ and u_context_store.outstanding\[478\]$_SDFF_PP0_
    FAIL: chain 3 ends at scan_out[4], not scan_out[3], after 757 flops

    cut SI of u_response_ingress.port_data\[8\]$_DFF_P_
    FAIL: chain 6 cannot be traced: no SI pin or scan_out follows flop 1 (u_response_ingress.port_data[28]$_DFF_P_)

    tied SE of u_context_store.outstanding\[31\]$_SDFF_PP0_ to rreq_data[0]
        5  clk         758  no          none       822  FAIL, 411 bits wrong
    FAIL: 1 of 16 chains do not shift as traced

The first two are caught by the trace. The third leaves the chain intact as a netlist, so only the
simulation sees that the first flop of chain 5 captures D, and the other 15 chains still pass.

Not checked
-----------

The flop models switch with no delay, so the run says nothing about hold on the shift paths, which
is for static timing in the shift mode. Verilator is two-state, so an undriven SI shows as a wrong
bit, not as X. Capture is not simulated. The routed database (``6_final.odb``) did not exist yet
and has not been run.
