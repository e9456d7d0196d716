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
     - queue pairs of READs in every run, and in the fairness run the first READ of each lookup
   * - ``ring_driver``
     - reads and writes registers, and checks every frame that comes back, including around a ring reset

``clk`` runs at the period given by ``+period_ns`` and ``ring_clk`` at 4.0 ns. Both resets are asserted at time zero,
``ring_rst_n`` is released first and ``rst_n`` after it, so the core asks for its configuration from a running ring.
The scan inputs are held at 0 in every run.

How a run goes
--------------

We write ``table_mask`` and ``retry_limit`` first and ``control`` last, because the three values cross to the core
together and a request must never be taken with ``enable`` set and a stale mask. Each register is read back. Status
is cleared, the requests are posted, and the run waits until every request taken has completed. After traffic has
stopped we wait 40 ``ring_clk`` cycles, which is more than the 16 in which the ring's copy is refreshed, and read every
counter. The counts we expect are the requests taken, the statuses and retries of the expected records, and the
unexpected responses that the bench sent, all since the last core reset. The status register must then show exactly
the bits whose events happened, and it is cleared by writing ones.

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
     - every request taken belongs to the case and is taken once, and none is taken while ``enable`` is 0
   * - ``rreq_*``
     - a READ needs a credit that the bench granted while ``rreq_active`` was high, a context has at most one READ
       outstanding, the address is 48-bit and 64-byte aligned, bits 127:99 are zero, a bucket READ asks for 64 bytes,
       an item READ for the length that the slot pointer gives, and the queue pair belongs to a lookup in flight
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

Nothing is judged before the power-on reset has acted, from the fourth ``clk`` edge after ``rst_n`` falls, so the
bench also runs on a netlist that starts from random values.

Remote memory and responses
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The responder numbers the READs of each start address in the order in which the engine sends them and serves beat *j*
of READ *k* by the rule under *Vector format* in *Verification*. A response leaves after the run's round trip plus a
uniform jitter of up to the given spread either way, so responses of different contexts return out of order. Responses
never interleave, and in some runs ``rsp_tvalid`` drops for one to three cycles between the beats of a response. Where
the memory entry flags a transport error, the error runs send one of three forms at random: ``rsp_tuser`` on every
beat, a single beat with ``rsp_tuser``, or the full length with ``rsp_tuser`` on the last beat only.

In a run with batches, responses that fall due wait for the last quarter of each period and then leave back to back,
so the engine sees runs of one-beat bucket responses for contexts of both banks.

Credits are granted one per cycle while the engine holds fewer than 512 (ample), or one every *n* cycles (scarce).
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
``+credit_period``, ``+bubble`` (percent of beats followed by a bubble), ``+batch`` (period of response batches),
``+host_gap`` (percent of idle cycles),
``+ready_percent`` and ``+requests`` (how many of the case's requests are posted).

.. list-table::
   :header-rows: 1
   :widths: 14 11 11 12 16 36

   * - run
     - case
     - round trip
     - credits
     - ``cpl_ready``
     - what it adds
   * - ``basic``
     - basic
     - 70 ± 50
     - ample
     - 85% random
     - host gaps, two unexpected responses
   * - ``retries``
     - retries
     - 80 ± 60
     - ample
     - 90% random
     - torn, odd and moved items, ``rsp_tvalid`` bubbles, responses in batches every 120 cycles
   * - ``retry_zero``
     - retry_zero
     - 50 ± 30
     - ample
     - 70% random
     - ``retry_limit`` 0
   * - ``errors``
     - errors
     - 110 ± 90
     - ample
     - 80% random
     - the three forms of transport error, three unexpected responses
   * - ``mixed``
     - mixed
     - 100 ± 80
     - ample
     - 90% random
     - random chains, collisions, retries and errors, responses in batches every 160 cycles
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
     - reset values, unused and read-only registers, pass-through, ``enable`` cleared in mid-traffic, status bit by bit
   * - ``core_reset``
     - basic
     - 150 ± 50
     - ample
     - held low before the reset
     - core reset in mid-traffic, then a three-cycle core reset when idle
   * - ``ring_reset``
     - basic
     - 150 ± 50
     - ample
     - high
     - four ring resets in mid-traffic with frames in flight
   * - ``workload``
     - workload
     - 2000 ± 4
     - ample
     - high, one stall of 100 cycles
     - ``FIGURE lookup_interval``, activity for power
   * - ``fairness``
     - workload
     - 2000 ± 4
     - one per 8 cycles
     - high
     - worst issue wait over the first 1,200 requests
   * - ``record_queue``
     - stress
     - 40 ± 20
     - ample
     - forced low and high
     - misses held back and released back to back

Core reset
^^^^^^^^^^

The ``core_reset`` run posts 40 of the 60 requests and lowers ``cpl_ready`` so completions wait. It stops delivering
responses, so READs are outstanding, and checks that the engine holds credits, that READs are outstanding and that a
completion is offered. It then raises ``cpl_ready`` and holds ``rst_n`` low for six cycles, so the reset meets the
completion stage while it drains. Three of the outstanding READs are answered late, starting in the first cycle after
the reset ends, and must be counted as unexpected. The request that the host had on ``hreq_*`` stays there through the
reset. ``hreq_ready`` must stay low for the first four cycles after the reset and rise without any ring write, and
that request's first READ must go to the bucket that the configured ``table_mask`` gives. No abandoned lookup may
complete, and the counters afterwards hold only what happened after the reset.

The run then waits until the engine is idle, holds ``rst_n`` low for exactly three cycles and checks again that
``hreq_ready`` returns without a ring write and that the last five requests complete.

Ring reset
^^^^^^^^^^

The ``ring_reset`` run first sends one unexpected response, so a counter that feeds the status register is not zero.
It then resets the ring four times while the host is still posting, each time a few ``clk`` cycles later against the
request stream. Eight frames are in flight when ``ring_rst_n`` falls. Their writes repeat the values in use, so the
lookups keep their expected outcome whether or not a write lands. A read of ``retry_limit`` presented in the first
cycle after the reset must return 3, and the other registers must read their reset values, status 0 included. Within
16 ``ring_clk`` cycles the core must stop taking requests, the lookups in flight must complete, and the counters must
still hold their totals. The run then configures the engine again and goes on.

Workload figure
^^^^^^^^^^^^^^^

The engine takes at most one request every four cycles while 512 contexts are free, so after the first fill the
completions come in bursts with one group of 512 lookups in each context lifetime. We therefore time the record beats
of completions 512 and 2048 and divide by the 1,536 lookups between them. The window starts after the first group has
completed and ends while the host still has requests waiting. The run prints ``FIGURE lookup_interval`` with three
decimals, and the specification's limit is 8.0. From completion 1024 on, every one of the 512 contexts must send a
READ again, so a context that is never freed fails the run. A single 100-cycle stall of ``cpl_ready`` comes at
completion 256, before the window, so the figure also shows that the completion stage returns to bypass after a stall.

Issue fairness
^^^^^^^^^^^^^^

The ``fairness`` run computes the first bucket address of every request as it is taken (CRC-64/XZ of the key, the
configured mask and the base). A READ for a context that has no lookup bound to it must start a waiting lookup with
that bucket, and it binds the oldest such lookup to the context until that lookup's record leaves. The wait is the
number of READs issued after the lookup was taken and before its first READ. It must stay at or below 600, and the run
prints the worst wait. The run also checks that 512 lookups were in flight at once. Two waiting lookups with the same
first bucket would be told apart by age only, which the workload case avoids.

Design review cases
-------------------

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - case
     - run
     - how
   * - DR1
     - ``retries``, ``mixed``, ``record_queue``
     - One-beat responses come back to back for contexts of both banks, in batches in ``retries`` and ``mixed``. A
       lost write-back leaves a request that never completes or a wrong record.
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
     - The interval figure, and 512 lookups in flight at once.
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
     - The worst wait is held to 600 READs.

For the record queue case the bench holds back the responses to every READ of a first bucket that belongs to exactly
one request whose expected record is a miss at depth 1 with no retry, so each released response ends its lookup.

Decisions
---------

*Interface of the lookup engine* leaves a few points open, and the bench takes them as follows.

* A core reset clears the counters, and the ring node may see that as a change. Status bits 0 to 2 whose counter was
  not zero before a core reset are therefore accepted either way after it.
* A ring reset leaves the core's counters as they were, so no status bit may be set after it until a new event.
* A completion beat that is offered must not change until it is taken, as on any valid and ready link.
* Registers are compared on all 48 data bits, so a counter reads as its 32-bit value with zeros above.
* Bits outside the fields of ``control``, ``table_mask`` and ``retry_limit`` are not written, since their read value
  is not specified.
* A frame presented in the cycle that ends a ring reset may be served or dropped. The bench presents its frame one
  cycle later and requires a reply.

Not covered
^^^^^^^^^^^

A response without ``rsp_tuser`` that is shorter or longer than its READ is never sent. ``table_mask`` is not changed
while lookups are in flight, because the vectors hold one mask per case. Scan shift is left to its own simulation.

Running
-------

``tb/run.sh build`` builds the bench with Verilator into ``build/bench/``, ``tb/run.sh NAME [PLUSARGS]`` runs one run
and ``tb/run.sh all`` builds and runs all twelve. Each run leaves ``build/bench/run.NAME.log``. All twelve take about
five seconds of simulation on the RTL.
