Testbench
=========

The testbench in ``tb/`` surrounds ``lookup_engine`` with the three parties it talks to: the host, the transport
engine with the remote memory behind it, and the rest of the configuration ring. It was written from *Interface of
the lookup engine* and *Verification*, not from the RTL. Every run loads one case from ``tests/cases/``, configures
the engine over the ring, posts the case's requests and checks every completion against the expected vectors. The
behaviour that depends on timing (resets, unexpected responses, backpressure, the ring) is checked by the bench itself.

Structure
---------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - module
     - role
   * - ``lookup_engine_tb``
     - clocks and resets, the design as ``dut``, the settings of each run and its sequence, counter and status checks,
       and the idle check of the core ports during a core reset
   * - ``host_driver``
     - posts requests in the case's order, with random gaps in some runs, and holds a request until it is taken
   * - ``transport_responder``
     - grants credits, checks every READ, answers it from the remote memory after a round trip with jitter, and sends
       unexpected and late responses on request
   * - ``completion_checker``
     - drives ``cpl_ready`` and checks every completion beat against ``expected.hex``
   * - ``latency_monitor``
     - the twelve-cycle bound from an item's last response beat to its record
   * - ``issue_monitor``
     - queue pairs of READs in every run, and in the fairness run the first READ of each lookup and the issue order
   * - ``ring_driver``
     - reads and writes registers, and checks every frame that comes back, including around a ring reset

``clk`` runs at the period given by ``+period_ns`` and ``ring_clk`` at 4.0 ns. Both resets are asserted at time zero,
``ring_rst_n`` is released first and ``rst_n`` after it, so the core asks for its configuration from a running ring.
The scan inputs are held at 0 in every run.

How a run goes
--------------

We write ``table_mask`` and ``retry_limit`` first and ``control`` last, because the three values cross to the core
together and a request must never be taken with ``enable`` set and a stale mask. Each register is read back and
compared on all 48 data bits. Status is cleared, the requests are posted, and the run waits until every request taken
has completed. After traffic has stopped we wait 40 ``ring_clk`` cycles, which is more than the 16 in which the ring's
copy is refreshed, and read every counter. The counts we expect are the requests taken, the statuses and retries of
the expected records, and the unexpected responses that the bench sent, all since the last core reset. The status
register must then show exactly the bits whose events happened, and it is cleared by writing ones.

At power-on, status and the seven counters are read in the eight ``ring_clk`` cycles that follow the end of the ring
reset, one read a cycle, in every run. Status must read 8 (bit 3 alone) and every counter 0. On an RTL copy whose ring
node never cleared its counter copies, started from random values (``+verilator+rand+reset+2``), every counter read
failed.

A run ends with ``BENCH PASS`` when no check failed. Every failed check prints a line starting ``BENCH FAIL``, and the
last line then says how many failed. A watchdog (60 us, 100 us for the long runs) ends a run that hangs.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - where
     - what is checked
   * - ``hreq_*``
     - every request taken belongs to the case and is taken once, none is taken while ``enable`` is 0, and a
       waiting request is not refused for long while a context is free (see below)
   * - ``rreq_*``
     - a READ needs a credit that the bench granted while ``rreq_active`` was high, a context has at most one READ
       outstanding, the address is 48-bit and 64-byte aligned, bits 127:99 are zero, a bucket READ asks for 64 bytes,
       an item READ for the length that the slot pointer gives, the queue pair belongs to a lookup in flight, and
       credits held are used (see below)
   * - ``rsp_*``
     - the bench offers beats under AXI4-Stream rules, so only the outcome of each response is judged
   * - ``cpl_*``
     - every beat equals the expected beat of its tag, a completion's beats are contiguous with ``cpl_last`` on the
       final one, every request taken completes exactly once, nothing else completes, and an offered beat holds
       ``cpl_valid``, ``cpl_data`` and ``cpl_last`` until it is taken
   * - ``ring_*``
     - every frame leaves one ``ring_clk`` cycle after it arrived, frames for other nodes and frames with ``done`` set
       pass unchanged, a served frame comes back with ``done`` set and a write keeps its data
   * - core reset
     - ``hreq_ready``, ``cpl_valid``, ``rreq_valid``, ``rsp_tready`` and ``rreq_active`` are low from the third
       ``clk`` edge after ``rst_n`` falls to the third after it rises
   * - ring reset
     - ``ring_out_valid`` is low from the third ``ring_clk`` edge after ``ring_rst_n`` falls to the third after it rises

A lookup counts as in flight from the cycle its request is taken until the last beat of its completion leaves.
While fewer than 512 are in flight, at least one context is free, and ``hreq_ready`` may then stay low for a few cycles
only (one request every four cycles, and a context write that waits for its bank). A waiting request that sees
``hreq_ready`` low for more than 64 such cycles fails the run. The longest wait on the RTL is 17 cycles, in
``record_queue``. The check is off in ``ring``, ``core_reset`` and ``ring_reset``, where ``enable`` is cleared on
purpose, and ``+intake_stall=N`` changes the limit. It was seen to fail in ``workload`` and ``fairness`` on an RTL copy
in which one context is never free after reset.

In the same way, while the engine holds a credit and no completion beat is offered, a lookup that has no READ
outstanding is either deciding, which takes a few cycles, or waiting to send a READ. If that state lasts 200 cycles
with no READ sent, the run fails and ends at once. The longest such stretch on the RTL is under 20 cycles in every
run, and ``+credit_idle=N`` changes the limit. In ``basic`` the engine gets its credits in bursts of 12 and the next
burst only once it has used them all, so it often holds a handful with work waiting. An RTL copy that ignored
exactly 8 credits failed there within 400 cycles.

Nothing is judged before the power-on reset has acted, from the fourth ``clk`` edge after ``rst_n`` falls, so the
bench also runs on a netlist that starts from random values.

Remote memory and responses
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The responder numbers the READs of each start address in the order in which the engine sends them and serves beat *j* of
READ *k* by the rule under *Vector format* in *Verification*. The first beat of a response is offered the run's round
trip after the cycle of its READ, plus a uniform jitter of up to the given spread either way, so responses of different
contexts return out of order. It comes later only when the link is still busy with another response or the engine holds
``rsp_tready`` low. Responses never interleave, and in some runs ``rsp_tvalid`` drops for one to three cycles between
the beats of a response. Where the memory entry flags a transport error, the error runs send one of three forms at
random: ``rsp_tuser`` on every beat, a single beat with ``rsp_tuser``, or the full length with ``rsp_tuser`` on the last
beat only.

In a run with batches, responses that fall due wait for the last quarter of each period and then leave back to back,
so the engine sees runs of one-beat bucket responses for contexts of both banks.

Credits are granted one per cycle while the engine holds fewer than 512 (ample), one every *n* cycles (scarce), or
in bursts of *n* once the engine holds none (``+credit_burst``).
When ``rreq_active`` falls, the responder drops every outstanding READ and forgets the credits it granted, and it
grants again only once ``rreq_active`` is high.

Unexpected responses are sent into running traffic. The bench pauses the host, the credits and the responses, waits
until neither a READ nor a request has moved for 32 cycles, and then sends a one- to three-beat response for a context
with no READ outstanding. With no credits and no new work the engine cannot issue a READ that would race the injected
response. The response must be dropped and counted once.

Completion latency
^^^^^^^^^^^^^^^^^^

The latency monitor records the last beat of every response with the address of its READ. When a hit completes, it
finds the newest response from the item's address that delivered exactly the completion's item beats. If
``cpl_ready`` was high and no completion beat was offered from that last beat up to the record, the record must have
risen at most twelve cycles after the last beat. The assertion is live in every run. It was seen to fail with
``+latency_bound=6`` (the design takes seven cycles), and that plusarg is the way to repeat it.

Runs
----

Every run but the two long ones uses round trips between 20 and 200 cycles. A run is selected by ``+test=NAME``, and
the settings below are its defaults. They can be overridden with ``+case``, ``+seed``, ``+rtt``, ``+jitter``,
``+credit_period``, ``+credit_burst``, ``+bubble`` (percent of beats followed by a bubble), ``+batch`` (period of
response batches), ``+host_gap`` (percent of idle cycles), ``+ready_percent`` and ``+requests`` (how many of the
case's requests are posted).

.. list-table::
   :header-rows: 1
   :widths: 14 11 11 12 16 36

   * - run
     - case
     - round trip
     - credits
     - ``cpl_ready``
     - what it adds
   * - ``fingerprint_zero``
     - basic
     - 70 ± 50
     - bursts of 12
     - 85% random
     - host gaps, two unexpected responses, then 24 lookups of keys with fingerprint 0
   * - ``claimed_resume``
     - retries
     - 80 ± 60
     - ample
     - 90% random
     - torn, odd and moved items, ``rsp_tvalid`` bubbles, responses in batches every 120 cycles, then 24 lookups
       whose resume slot has been claimed
   * - ``retry_zero``
     - retry_zero
     - 50 ± 30
     - ample
     - 70% random
     - ``retry_limit`` 0, then 96 moved keys of the bench's own
   * - ``claimed_skip``
     - errors
     - 110 ± 90
     - ample
     - 80% random
     - the three forms of transport error, three unexpected responses, then 24 lookups that pass over claimed slots
   * - ``claimed_miss``
     - mixed
     - 100 ± 80
     - ample
     - 90% random
     - random chains, collisions, retries and errors, responses in batches every 160 cycles, one unexpected
       response, then 24 lookups that end as a miss behind a claimed slot
   * - ``backpressure``
     - stress
     - 110 ± 90
     - one per 5 cycles
     - low 50 to 400 cycles, high 20 to 200
     - 30% bubbles, host gaps, two unexpected responses
   * - ``ring``
     - errors
     - 60 ± 40
     - ample
     - 90% random
     - reset values, unused and read-only registers, bits above the fields, pass-through, ``enable`` cleared in
       mid-traffic, status bit by bit
   * - ``core_reset``
     - basic
     - 150 ± 50
     - ample
     - held low before the reset
     - core reset in mid-traffic, a three-cycle core reset when idle, then counter reads through a long core
       reset and after both resets
   * - ``ring_reset``
     - basic
     - 150 ± 50
     - ample
     - high
     - four ring resets in mid-traffic with frames in flight, reads and an event right after a ring reset, then
       counter reads after a ring reset in traffic
   * - ``workload``
     - workload
     - 2000 exactly
     - ample
     - high, one stall of 100 cycles
     - ``FIGURE lookup_interval``, activity for power
   * - ``fairness``
     - workload_mixed
     - 2000 ± 4
     - one per 8 cycles
     - high
     - issue order over 200 sparse lookups, worst issue wait over 1,200 more, then ``FIGURE
       mixed_lookup_interval`` with ample credits
   * - ``record_queue``
     - stress
     - 40 ± 20
     - ample
     - forced low and high
     - misses held back and released back to back

The four runs of fingerprint 0 play an older run's case first, and ``+test=basic``, ``retries``, ``errors`` and
``mixed`` play that case alone with the same settings. ``+test=ring_reset_read``, ``+test=ring_reset_event`` and
``+test=ring_reset_traffic`` play the later parts of ``ring_reset`` alone, and ``+test=core_reset_long`` and
``+test=both_resets`` the later parts of ``core_reset``.

Core reset
^^^^^^^^^^

The ``core_reset`` run posts 40 of the 60 requests and lowers ``cpl_ready`` so completions wait. It stops delivering
responses, so READs are outstanding, and checks that the engine holds credits, that READs are outstanding and that a
completion is offered. It then raises ``cpl_ready`` and holds ``rst_n`` low for six cycles, so the reset meets the
completion stage while it drains. Three of the outstanding READs are answered late, starting in the first cycle after
the reset ends, and must be counted as unexpected. The request that the host had on ``hreq_*`` stays there through the
reset. ``hreq_ready`` must stay low for the first four cycles after the reset and rise without any ring write, and
that request's first READ must go to the bucket that the configured ``table_mask`` gives. No abandoned lookup may
complete, and the counters afterwards hold only what happened after the reset. Status must then read bit 3 and the
bits of new events, and also bits 0 to 2 of every counter that the reset cleared from a non-zero value. No run lets
such a counter climb back to its old value before the ring node copies it again.

The run then waits until the engine is idle, holds ``rst_n`` low for exactly three cycles and checks again that
``hreq_ready`` returns without a ring write and that the last five requests complete.

Ring reset
^^^^^^^^^^

The ``ring_reset`` run has three parts. The first sends one unexpected response, so a counter that feeds the status
register is not zero. It then resets the ring four times while the host is still posting, each time a few ``clk`` cycles
later against the request stream. Eight frames are in flight when ``ring_rst_n`` falls. Their writes repeat the values
in use, so the lookups keep their expected outcome whether or not a write lands. A read of ``retry_limit`` presented in
the first cycle after the reset must return 3, and the other registers must read their reset values, status 0
included. Within 16 ``ring_clk`` cycles the core must stop taking requests, the lookups in flight must complete, and
the counters must still hold their totals. The run then configures the engine again and goes on.

The other two parts check that the ring node keeps its counter copies through a ring reset, even before it has copied
the counters again. Each round starts with a power-on and writes ``table_mask`` 0xFF, ``retry_limit`` 3 and
``enable`` 1. It then runs 40 hits of the bench's own (first bucket, items of one to four beats) and one unexpected
response, and waits until nothing is in flight and ``lookups`` reads 40. The ring reset that follows holds
``ring_rst_n`` low for three ``ring_clk`` cycles. We count cycles from the third rising edge after ``ring_rst_n``
rises, which ends the reset window.

* Read round: ``lookups`` is read in each of the first 24 cycles after the reset window, and every read must return
  40.
* Event rounds: status is cleared before the reset, and a one-beat response for a context with no READ outstanding is
  sent *N* cycles after the reset window ends. Status read 40 ``ring_clk`` cycles later must be 1, and ``unexpected``
  must read 2. There is one round for each *N* from 0 to 11, and ``+event_delay=N`` plays a single one.

On an RTL copy whose ring node clears its counter copies at every ring reset, the read round failed with ``lookups``
reading 0 in the first six cycles, and the event rounds failed for *N* = 0, 1 and 2, where the response is counted
before the node's first copy after the reset.

Counter copies around resets
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Three parts check the rule that a read returns a value that the counter held within the previous 16 ``ring_clk``
cycles, while the counters move during a ring reset or a core reset comes before or during one. Each starts with the
power-on, the 40 hits and the unexpected response of the ring reset rounds above, and reads a counter in every
``ring_clk`` cycle of a stretch, noting the edge that served each read.

* Ring reset in traffic (last part of ``ring_reset``): 600 lookups of the same keys are posted without pause, every
  third a miss in a bucket of its own, with round trips of 20 to 300 cycles, and after 1,500 ``clk`` cycles
  ``ring_rst_n`` is held low for 30 ``ring_clk`` cycles. The core takes requests through the reset until the reset's
  own configuration arrives, and the part fails unless it takes at least 20 or if the host runs out of requests.
  ``lookups`` is read in each of the first 24 cycles after the reset window. The bench keeps its count of requests
  taken at every falling edge of ``ring_clk``, and a read served at edge *E* must lie between the counts kept at
  *E* - 18 and *E*: ``lookups`` counts a request a few ``clk`` cycles after it is taken, and the two extra cycles cover
  that lag. The part then waits for the lookups in flight, checks the counters, configures the engine again, finishes
  the lookups and checks counters and status.
* Long core reset (second part of ``core_reset``): status is cleared and ``rst_n`` held low for 170 ``clk`` cycles
  (about 40 ``ring_clk`` cycles). ``lookups`` is read in 36 consecutive cycles from the 18th ``ring_clk`` edge after
  the core reset window begins, which reaches past two cycles after the window ends (the part fails if it does not),
  and every read must return 0. Forty cycles later ``unexpected`` must read 0 and status 9: bit 3 for the reset and
  bit 0 for the counter that it cleared from 1.
* Both resets (last part of ``core_reset``, with 20 hits): ``rst_n`` and ``ring_rst_n`` fall together and ``rst_n``
  rises six ``clk`` cycles later. Three cycles after that a one-beat response for a context with no READ outstanding
  is sent, as a late response to a READ from before the reset, and ``ring_rst_n`` rises 30 ``ring_clk`` cycles after
  it has been taken. ``unexpected`` must read 1 in each of the first 24 cycles after the ring reset window.

On the ring node of commit 0e55829, which kept its copies through a ring reset but held the counter handshake in it
and cleared the copies on a ring reset while the core asked for its configuration, the three parts failed:
``lookups`` read 392 in the first cycle after the ring reset against 411 to 429, read 40 through the core reset, and
``unexpected`` read 0, 0 and then 1.

Workload figure
^^^^^^^^^^^^^^^

The ``workload`` run measures throughput on the workload that the Latency and throughput section states. Its case holds
3,000 lookups that hit in their first bucket, so each sends two READs, and every item is one beat. Credits are ample,
``cpl_ready`` is high, and the first beat of every response is offered exactly 2,000 cycles after the cycle of its
READ. The engine sends at most one READ a cycle, so one-beat responses never wait behind each other and the responder
can keep that timing. The run fails if any lookup sends other than two READs, or if a response offered inside the
window below has another round trip. With ``+case=workload_mixed`` or ``+jitter=4`` the run fails these checks.

The engine takes at most one request every four cycles while 512 contexts are free, so after the first fill the
completions come in bursts with one group of 512 lookups in each context lifetime. We therefore time the record beats
of completions 512 and 2048 and divide by the 1,536 lookups between them. The window starts after the first group has
completed and ends while the host still has requests waiting. The run prints ``FIGURE lookup_interval`` with three
decimals, 7.882 on the RTL, against the specification's limit of 8.0. Two round trips shared by 512 contexts would
give 4,000 / 512 = 7.81, and the rest is the engine's own work on each lookup.

From completion 1024 on, every one of the 512 contexts must send a READ again, so a context that is never freed fails
the run. A single 100-cycle stall of ``cpl_ready`` comes at completion 256, before the window, so the figure also shows
that the completion stage returns to bypass after a stall. The stall holds back some responses, which is why round
trips are judged inside the window only.

The mixed workload (case ``workload_mixed``, 1.9 READs a lookup) is measured in the last part of the ``fairness`` run,
which posts the case's remaining 1,600 requests with ample credits and round trips of 2,000 ± 4 cycles. That part
starts from an idle engine, so its window holds a single group, completions 512 to 1024 of the part. It prints
``FIGURE mixed_lookup_interval``, 7.850 on the RTL.

Issue fairness
^^^^^^^^^^^^^^

The ``fairness`` run has three parts. The first posts 200 requests with at most 64 lookups in flight, a credit every 62
cycles and round trips of 2,000 ± 1,500 cycles, so about half of the contexts in use are pending at any time and in no
particular order. The pointer then often finds nothing left in its own group of 32 contexts and must go on to a later
group or wrap. This part comes first because credits pile up in the engine while it drains. The second part posts the
next 1,200 requests with the settings in the table. The third gives the mixed workload figure (see above), and the issue
checks stay on through it.

The run computes the first bucket address of every request as it is taken (CRC-64/XZ of the key, the configured mask and
the base). A READ for a context that has no lookup bound to it must start a waiting lookup with that bucket, and it
binds the oldest such lookup to the context until that lookup's record leaves. The wait is the number of READs issued
after the lookup was taken and before its first READ. It must stay at or below 512, and the run prints the worst wait
over the first two parts (261 on the RTL). The run also checks that 512 lookups were in flight at once. Two waiting
lookups with the same first bucket would be told apart by age only, which the ``workload_mixed`` case avoids.

The wait bound is loose, so the run also checks the issue order itself. Round robin never passes over a pending
context, so for each pair of consecutive READs (contexts *a* then *b*) no context between *a* and *b*, counting up
from *a* and wrapping at 511, may have been pending. The bench cannot see when a context becomes pending, so it takes
a context as pending from 64 cycles after its lookup was taken (first READ) or after the last beat of its previous
response (every later READ), provided its next READ proves that it was. The check also passes on the RTL with a
margin of 0, and ``+pending_margin=N`` changes it. On RTL copies whose picker took the wrong pointer group for
every group or for group 1 alone, this check failed while the worst wait stayed at 261.

Moved keys at the retry limit
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

When a moved key ends a lookup at the retry limit, the record carries the version of the item read before the bucket
re-read, so that version has passed through a context write-back. Few vectors reach this, and their versions leave
most bits untested, so the ``retry_zero`` run adds 96 lookups of its own once the case has completed. Each has a
random key and a table base of its own (0x2_0000_0000 plus 0x400 per lookup), a bucket whose slot 0 holds the key's
fingerprint and an item of one to four beats, and a second copy of the bucket, served from the second READ on, in
which slot 0 points elsewhere. Most items hold the key with one byte changed, so with ``retry_limit`` 0 the lookup
ends inconsistent with depth 1, the item's pointer and its version. The rest (21 of the 96 with the default seed) hold
the key and hit. Versions are even and come in complementary pairs, the items carry a correct CRC-32C trailer, and the
bench checks its CRC-32C on ``123456789`` first. The lookups go in groups of one to four, each group posted when the
engine is idle, so the write-backs fall in different entries of both banks' queues.

On an RTL copy that forced one version bit in one write-back queue entry, the run failed in all 64 cases tried
(version bits 3, 10, 15 and 31, two banks, four entries, stuck at 0 and at 1).

Design review cases
-------------------

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - case
     - run
     - how
   * - DR1
     - ``retries``, ``mixed``, ``record_queue``, ``retry_zero``
     - One-beat responses come back to back for contexts of both banks, in batches in ``retries`` and ``mixed``. A
       lost write-back leaves a request that never completes or a wrong record. The moved keys of ``retry_zero``
       carry versions through every queue entry.
   * - DR2
     - ``workload``, ``fairness``
     - Responses and issue compete for the context store at full rate. A READ built from another context's state
       fails the READ, queue pair or record checks.
   * - DR3
     - ``mixed``, ``retries``, ``errors``
     - Many item re-reads, key mismatches and failed items. Leaked item slots end in a hang, which the watchdog
       fails.
   * - DR4
     - ``backpressure``, ``record_queue``
     - ``cpl_ready`` is low for long stretches while misses and hits arrive. A lost record fails the completion
       check.
   * - DR5
     - ``workload``, ``record_queue``
     - The figure is measured after a stall, and the beats that drain in the 40 cycles after ``cpl_ready`` rises
       are counted.
   * - DR6
     - ``core_reset``
     - The reset comes with credits held and READs outstanding, and traffic must resume after it.
   * - DR7
     - ``core_reset``
     - ``hreq_ready`` stays low after the reset, and the request held through the reset must read the right bucket
       and complete as expected.
   * - DR8
     - ``workload``, ``fairness``
     - The interval figure, 512 lookups in flight at once, and no request refused while a context is free.
   * - DR9, DR10
     - flow runs
     - Physical cases, covered by the clock tree and floorplan runs.
   * - record queue overflow
     - ``record_queue``
     - Twelve miss responses come back to back against a waiting beat with ``cpl_ready`` low, then ten more while a
       backlog of at least 20 beats drains.
   * - moved key
     - ``retries``
     - The case's moved-key lookups must complete as hits, with the retries that the model gives.
   * - short core reset
     - ``core_reset``
     - ``rst_n`` is low for exactly three cycles with the handshake idle.
   * - issue fairness
     - ``fairness``
     - The worst wait is held to 512 READs, and no pending context is passed over.

For the record queue case the bench holds back the responses to every READ of a first bucket that belongs to exactly
one request whose expected record is a miss at depth 1 with no retry, so each released response ends its lookup.

Decisions
---------

*Interface of the lookup engine* leaves a few points open, and the bench takes them as follows.

* A ring reset leaves the core's counters as they were, so no status bit may be set after it until a new event. The
  ``ring_reset`` run reads status right after each reset and again once the counters have been copied.
* A lookup is in flight until the last beat of its completion leaves, and its context is free again by then.
* A context is pending within 64 cycles of its lookup being taken or of the last beat of its response.
* A frame presented in the cycle that ends a ring reset may be served or dropped. The bench presents its frame one
  cycle later and requires a reply.

Not covered
^^^^^^^^^^^

A response without ``rsp_tuser`` that is shorter or longer than its READ is never sent. ``table_mask`` is not changed
while lookups are in flight, because the vectors hold one mask per case. Scan shift is left to its own simulation.

Surviving mutants
-----------------

The mutation check of sign-off leaves three mutants that we judge no test through the ports can catch. In the sign-off
run of release 1.5 (runs/064) it caught 29 of 30 over all modules and 18 of 20 in control logic.

``rtl/context_store.sv:251: u_context_store.drain_item[0] inverted in 'item_kind[i] <= drain_item[1];', in the logic of
u_context_store.item_kind``

The mutant changes the response kind written for a context from bank 0's write-back drain in the branch that serves
bank 1. Bank 0's queue only ever holds even contexts and bank 1's only odd ones, so for a given context only one of the
two drain selects can be set, and the changed branch is never taken. An earlier run set it aside by signoff's own
analysis; this one left it as a survivor.

``rtl/completion.sv:137: u_context_store.queues[0].queue.rst stuck at 0 as the condition of 'if (rst) begin', in the
logic of u_completion.stage_read_done``

The flag then takes its next value instead of 0 in the first cycle of a core reset. That value comes from the stage
count, which the same edge clears, so the flag is 0 from the second reset cycle on, while the port and the
reservation count are still held in reset. A difference would need an internal reset of one cycle, and ``rst_n`` must
be held low for at least three.

``rtl/ring_node.sv:125: u_ring_node.settled stuck at 1``

The ring node waits three ``ring_clk`` cycles after a ring reset before it starts the configuration handshake, so that
an acknowledge for a request cut short by the reset cannot pass for a new one. The core answers a request change
within three ``clk`` cycles (under 3 ns), inside one ``ring_clk`` cycle, so by the first cycle after even a one-cycle
ring reset any such acknowledge has dropped or is still seen high, and the node starts only on a low acknowledge.
Without the wait, the configuration starts two cycles earlier, well inside the 16-cycle rule.

Running
-------

``tb/run.sh build`` builds the bench with Verilator into ``build/bench/``, ``tb/run.sh NAME [PLUSARGS]`` runs one run
and ``tb/run.sh all`` builds and runs all twelve. Each run leaves ``build/bench/run.NAME.log``. All twelve take about
nine seconds of simulation on the RTL, ``fairness`` the longest at about three, and a fresh build takes about a minute.
