Twelve threads, and the clean run again
=======================================

The clean run of record 049 had to be made again, because its files were lost. It was started at 6 threads on the
machine that replaced the one of record 049, a slower one, and stopped in its detailed route:

===============================  =====================================  ==========================================
step, 6 threads                  earlier machine, records 048 and 049    this machine
===============================  =====================================  ==========================================
synthesis                        1.5 min                                2 min 55 s
global route and its repair      10 min                                 22 min 15 s
detailed route                   50 to 62 min in all                    46 min for the first iteration, and the
                                                                        second at 90% after 42 min more
===============================  =====================================  ==========================================

At that rate a clean ``make signoff`` would have taken about 7 hours, longer than a working day, so the flow now
runs at 12 threads (``NUM_CORES = 12`` in ``flow/config.mk``, commit f9426f8). We expected runs at 12 threads to differ
from record 049 after the global route. They did not. runs/051 and a clean run of eaf2a66, both at 12 threads, gave
record 049's repair figures, and this run is the one that differs (record 053).

The run
-------

``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit f9426f8, ``build/`` on an empty folder, started at
14:03. The global route gave the wire length of record 048 (794,854 um, no overflow), in 16 min 29 s. The router
prints that figure before the stage's repair, so it does not show that the repaired database matched.

The detailed route took 1 h 18 min with a peak of 30.6 GB, its first iteration 20 min 52 s against 46 min at 6 threads.
It ended with 0 violations::

    [INFO DRT-0195] Start 0th optimization iteration.
    [INFO DRT-0199]   Number of violations = 24434.
    [INFO DRT-0267] cpu time = 03:54:59, elapsed time = 00:20:52, memory = 24462.32 (MB), peak = 27733.98 (MB)

The first repair round read and did::

    [INFO FLW-0960] eco before: worst setup -30.1 ps, worst hold -4.7 ps, 112 slew and 0 capacitance violations
    [INFO FLW-0976] eco: clock arrivals from 209.4 to 286.8 ps at SS after the flavour changes.
    [INFO FLW-0966] eco: 2 delay cells inserted at hold endpoints, 0 endpoints left under the margin.
    [INFO FLW-0960] eco after repair (new nets estimated): worst setup 6.3 ps, worst hold 3.1 ps, 0 slew and 0 capacitance violations
    [INFO FLW-0963] eco: 119 cells new or resized, 659 nets routed again (417 of them cut on a pin at a tile edge).

Its detailed route of those nets was running when the run was stopped to give CI the machine, so the second round,
the final stage, the sign-off run and our own checks of this commit are not made. CI passed on commit f9426f8 (``ci: 7 passed, 0 failed``) in about 25 minutes with this run beside it on the machine.

Repeatability
-------------

This run did not repeat. Its detailed route left 24,434 violations after the first iteration where runs/051 and a
clean run of eaf2a66 left 24,099, and its first repair round read -30.1 ps, -4.7 ps and 112 slew violations where
they and record 049 read -36.8 ps, -4.6 ps and 79. Its commit differs from release 1.0 in documents only, and the
first iteration's CPU time (3 h 55 min in 20 min 52 s) shows that it ran at 12 threads. It did differ in its machine,
an earlier one than that of runs/051, and in the jobs beside it, CI of this commit and the timing model probe on its
tree database. No stage hash was recorded and none of its files survive, so which of the two made the difference, and
at which step, is not known (record 053).

Next
----

Start ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone first thing, with nothing beside it. At 12 threads on this
machine it needs about 40 minutes to the detailed route, 1 h 20 min for it, two repair rounds of perhaps 40 minutes
each and about 45 minutes for the sign-off run and our own checks, so about 4 hours. Then run ``signoff run --release``
and ``make views`` on its database, and commit the table, ``runs/signoff.csv`` and the pictures.
