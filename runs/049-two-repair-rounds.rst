Two repair rounds, and a full run from a clean clone
====================================================

Record 048 ended with one hold endpoint at FF, ``scan_in[12]`` to ``u_response_ingress.port_data[312]/SI``, 1.2 ps
short in sign-off, after the repair stage had read every hold endpoint at its 3 ps margin or better. Its Next step was
to print the stage's own view of that path before and after its repair. This record gives that view, the change that
followed from it, and the full run that judged the change.

The stage's view of the miss
----------------------------

``flow/eco.tcl`` was run without routing on the inputs of record 048's third pass (its filled database and
``5_4_eco.spef``), with a few lines added after the repair that report the path at FF. The added lines and that
session's files were not kept; the figures are as its log printed them.

=======================================  ===============  ===============
figure, FF, ``func``                     the stage        sign-off
=======================================  ===============  ===============
hold slack, before the repair            +30.8 ps         -
hold slack, after the repair             +21.4 ps         -1.2 ps
port to ``SI``, after the repair         87.6 ps          66.5 ps
capture less launch clock                53.5 ps          53.9 ps
=======================================  ===============  ===============

The clock agrees within 0.4 ps, so the error is in the data path. The slew repair of the stage had rebuffered the path
with a ``BUFx5`` (``wire18206``) between the port buffer and the flop, and so made two nets, of about 70 and 80 um.
The stage timed them with the placement estimate, at 13.2 fF and 13.0 fF of wire, where extraction of the routed
result gives about 8.4 fF and 10.5 fF. The estimate reads those nets slow, which is pessimistic for setup and slew and
optimistic for hold, by 21 ps on this path: a margin of a few picoseconds can't cover it. The allowance of 5 ps of the
third pass was not enough either, which is why it did not change this endpoint.

The fix
-------

The stage now makes two rounds (commits e9f2cf2 and 4b15937). Each round is an extraction of its input in a session of
its own (``flow/eco_extract.tcl``), a repair with those parasitics, the changed nets routed again and the fill redone:

- the first round repairs the filled database with ``5_4_eco.spef``, clock edits included, into ``5_4_eco.odb``;
- the second extracts that result (``5_5_eco.spef``), so that the first round's new nets are timed from their wires,
  repairs the data paths only, and writes ``5_route.odb``. A round with nothing to repair passes its database on
  unchanged.

Before its repair, the second round also estimates the placement parasitics and reads its SPEF over them, as the first
does; without that, ``EST-0104`` stopped it. The stage takes its input, SPEF, output and whether it may edit the clock
from the environment, and stops with ``FLW-0969`` if one is missing.

Tried on the database of record 048's third pass, the second round read::

    eco before: worst setup 6.4 ps, worst hold -0.5 ps

so it saw a hold miss that the first round's own view had read at its margin. It added 4 slew buffers and 2 hold
buffers and read +6.4 ps of setup and +3.1 ps of hold after. Its detailed route on that database did not finish: the
kernel stopped it for lack of memory (30.7 GB resident), because the detailed route of the full run below was running
beside it. Two detailed routes of this block do not fit in 47 GB, so the full run below is this change's test.

The full run
------------

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of commit 4b15937, with ``build/`` on an empty folder, at 6
threads, from synthesis to the scan shift simulation without a stop. The machine that ran it was replaced before its
files were copied, so its log, reports, databases and its renewal of ``runs/signoff.csv`` are lost. What follows is
what was read off its log while it ran and noted at the time; the sign-off figures of the table in README are still
those of record 048.

The detailed route took about 62 minutes in 27.8 GB. The first repair round read and did what record 048's third pass
had, so the stages before it repeated that run: 79 slew violations, -36.8 ps of setup and -4.6 ps of hold before
the repair, one cluster halved, the flavour of 61 and 24 drivers changed (clock arrivals at SS from 209.3 to 288.2 ps after),
70 slew buffers, 12 cells resized, 33 hold buffers and 2 delay cells, +6.5 ps and +3.0 ps after. It routed
657 nets again. The second round then read::

    eco before: worst setup 6.4 ps, worst hold -0.5 ps

and added 4 slew buffers and 2 hold buffers, after which it read +6.4 ps and +3.1 ps. It routed 422 nets again, to no
violation. The sign-off run ended::

    SIGNOFF PASS lookup_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The hold endpoint of record 048 therefore passed, with every setup, hold, slew, capacitance, clock, DRC, LVS, IR,
power and gate-level check. Our own checks gave:

==========================================  ==================================================================
check                                       result
==========================================  ==================================================================
clock tree on ``4_cts.odb``, SS             pass, 304.3 ps insertion and 72.9 ps skew over 11,403 sinks
clock tree on ``6_final.odb``, SS           pass, 303.2 ps and 78.6 ps
SLVT share                                  pass, 4.00% of 62,518 instances
correlation                                 fail, 6 of the 200 worst setup paths over 5%
floorplan, pin sides, macros, chains        pass
scan shift simulation                       not read: it was still running when the log was last read
==========================================  ==================================================================

``make signoff`` thus ended with the correlation check failed, as in record 048. The figures of the correlation check
beyond the count of paths, the setup and hold slack of each corner, power and IR drop were not read before the files
were lost, and ``signoff run --release`` and ``make views`` were not run on this database.

What is open
------------

- The run has to be made again for its files: the table in README, ``runs/signoff.csv``, the release run and the views
  all need them (record 050).
- The correlation target is missed as before (``signoff/pending``).
- In the sessions of the repair stage the extracted SPEF names a pin ``clk_root:31`` that the database does not have
  (``pin clk_root:31 not found``), because the root buffer and its net share a name until the final stage renames the
  net. The pin lies on the clock path that every register shares, so the missing parasitic cancels between launch and
  capture, but the stage's absolute arrivals leave out that wire.
- Two rounds of the stage take about twice the time of one, about 65 minutes on the machine of this run.
