First detailed route
====================

Detailed routing started on the global route of record 042 at 6 threads, with
``DETAILED_ROUTE_END_ITERATION=12`` given on the command line for this run only, so that the router
would stop early enough to leave time for fill and the GDS. The setting is not in ``flow/config.mk``.

Progress
--------

Pin access took about 5 minutes again, as in the global route step. The first routing iteration is the
long one::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 30% with 5262 violations.
        elapsed time = 00:07:47, memory = 20833.98 (MB).
        Completing 60% with 10499 violations.
        elapsed time = 00:17:53, memory = 22718.64 (MB).
        Completing 70% with 10499 violations.
        elapsed time = 00:22:45, memory = 23112.14 (MB).

At that rate the first iteration alone takes over half an hour and about 23 GB, and the twelve
iterations would have ended well after the session. We stopped the router at 70% of its first
iteration, so nothing of this run was written. The markers counted so far are the first iteration's
and say nothing yet about the final DRC count.

Not done
--------

No detailed route, fill, final report, GDS or sign-off run came out of this session, and the
``route``, ``final`` and ``signoff`` targets have not run yet. The final hooks were only sourced once in
a scratch session on ``5_1_grt.odb``: the ``read_spef`` wrapper was installed, and the checks and
reports of ``flow/post_final.tcl`` ran clean there. A full detailed route needs about an hour at
6 threads on this database, and the final stage and the sign-off run come after it.
``make signoff`` does all of it from a clean start.
