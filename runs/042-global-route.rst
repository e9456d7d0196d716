First global route
==================

The tree of record 041 went through ``make grt``'s step: pin access, global route, repair on the global
routes with 10 ps of setup and 5 ps of hold margin, and our checks in ``flow/post_grt.tcl``. Signals
route on M2 to M7, the clock from M4. The step took 20 minutes at 6 threads, of which 5.4 went to pin
access, 2.7 to routing and 7.8 to timing repair.

Congestion
----------

Global route finished with no overflow after six of its extra iterations. Usage is low on every layer,
so we did not change the layer adjustments::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              873575        260911           29.87%             0 /  0 /  0
    M3             1094416        401183           36.66%             0 /  0 /  0
    M4              859969        211300           24.57%             0 /  0 /  0
    M5              929862        193116           20.77%             0 /  0 /  0
    M6              786957        150206           19.09%             0 /  0 /  0
    M7              791944         26680            3.37%             0 /  0 /  0
    Total          5336723       1243396           23.30%             0 /  0 /  0

    [INFO GRT-0018] Total wirelength: 843337 um

Timing
------

On the global routes, 356 endpoints missed setup at first (-42.6 ps, ``u_issue.pick_context[1]``). After
repair the worst setup slack is +5.9 ps, on the reset synchronizer's first stage from ``rst_n``, and the
worst register path +6.5 ps into the write data of a context store macro. Setup ended inside the 10 ps
margin (RSZ-0062). Hold repair found 634 endpoints and added 675 buffers. One endpoint still misses,
``rreq_credit`` into ``u_issue.credit`` at -4.0 ps, where the register's leaf buffer is slow
(142 ps on ``clkbuf_leaf_34_clk_regs``) and the port's budget counts from the mean arrival.

=============================  ==============  ==============
figure                         after the tree  global route
=============================  ==============  ==============
worst setup slack              +8.1 ps         +5.9 ps
total negative setup slack     0               0
worst hold slack               -34.5 ps        -4.0 ps
total negative hold slack      -61.4 ps        -4.0 ps
overflow                       -               0
max slew violations            10              16
standard cells                 67,018          67,797
design area (macros included)  25,475 um2      25,538 um2
SLVT share                     2.9%            3.0%
=============================  ==============  ==============

These figures come from one openroad session with both corners loaded. The clock tree is unchanged
from record 041, so insertion and skew still miss their limits. The 16 slew violations were not looked
at yet.

Next
----

Detailed route was started on this database at 6 threads with the router stopped after 12 iterations,
to have a chance of a GDS within the session (record 043).
