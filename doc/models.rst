Protocol models
===============

We checked the lookup protocol with two small Murphi models before writing its RTL. ``model/murphi/messages.m`` holds the
messages between the contexts, the transport engine, a remote writer and the configuration ring. ``model/murphi/pipeline.m``
holds the context pipeline cycle by cycle, from the response ingress through the store banks to the completion port.
``make model`` runs both through ``model/murphi/run.sh``, which translates them with rumur, compiles the checkers with
``cc -O2 -mcx16`` and runs each on two threads with a limit of five minutes. The script fails on a violation, a time-out or a
missing tool. It is not part of CI.

Results
-------

Both models were run with rumur 2025.02.02 on two threads.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - time
     - result
   * - messages
     - 3,782,292
     - 64 s
     - no error
   * - pipeline
     - 2,279,615
     - 170 s
     - no error

Message model
-------------

Two contexts look up one of two keys in a bucket of two slots that point at two items. Every key has the same fingerprint,
so every live slot matches and a key mismatch is always possible. The retry limit is 1. The remote writer follows one of two
scripts, chosen at the start, and each step can fall anywhere between the engine's messages:

* Move: write item B with key one, point slot 0 at B, rewrite item A with key two, then link A from slot 1.
* Tear: rewrite item A in place, start a second rewrite and leave it torn, then delete slot 0.

The transport engine grants credits while ``rreq_active`` is high, never more than the number of contexts, and answers
each READ with the remote memory as it stands when the response arrives. Responses of the two contexts come in either
order. A core reset abandons both lookups, clears the credits and drops the outstanding READs, although a response already on
its way may be kept and delivered later. The configuration ring writes ``enable`` once, and the ring may be reset once. The
four-phase handshake is modelled with its request and acknowledge synchronizers as separate steps.

A response that the context's phase does not expect is an error unless it is a late one from before a core reset. The
model checks:

* every lookup completes once, or is abandoned by a core reset;
* a miss is reported only if the key was absent from the table at some time during the lookup, and an inconsistent item only
  if a remote write was under way or happened during the lookup;
* the transport engine never receives a READ without a credit that it granted, nor a second READ for one context;
* while ``rreq_active`` is high, the credits the engine holds equal those the transport engine has granted and not received;
* a pending context waits behind fewer issued READs than there are contexts;
* the held configuration data never changes while the core may sample it;
* from every state, all lookups can finish, and the core can reach the configuration that the ring holds.

Pipeline model
--------------

Three contexts share two banks (contexts 0 and 2 in bank 0, context 1 in bank 1). Each bank is a single-ported macro
behind one shared bank mux and output register, so the store gives one read per cycle. Response reads come first, then
issue reads, and a write-back queue holding two or more entries takes its bank ahead of the response read. Write-backs
drain when their bank is not read, and the intake write comes last. A context becomes pending only after its write-back
has been written.

The response path is RSP0 to RSP4 behind a two-entry skid buffer, with a refused context read holding RSP0. The flop array
(outstanding, kind, pending) is read at ingress. Items take a slot of the item buffer at RSP3 and free it at a decision
other than a hit, or when their last beat leaves for the completion stage. Decisions at RSP4 either queue a write-back or
place a record in the record queue and free the context. The completion stage bypasses its macros while it is empty and
the registered ``cpl_ready`` is high. Otherwise it is written, and once it has been read it only drains until it is empty.
The output has a two-entry skid buffer.

The decision at RSP4 is chosen freely (next bucket, next item, miss or hit), so the model holds no data.

.. list-table::
   :header-rows: 1

   * - resource
     - model
     - design
   * - contexts
     - 3
     - 512
   * - write-back queue per bank
     - 4, outranks at 2
     - 4, outranks at 2
   * - item buffer slots
     - 1
     - 32
   * - beats per item
     - 2
     - 1 to 4
   * - record queue
     - 2
     - 8
   * - completion stage entries
     - 6
     - 64

The stage has six entries so that, as in the design, it admits more records than the record queue can hold. With four the
stage term of the reservation always binds first and the record-queue term is never tested.

The model checks:

* every context moves only along its life cycle (free, intake, pending, issuing, outstanding, responding, write-back), so
  no state is lost or overwritten;
* every context read meets the latest state, and the bank mux register always holds the words of the read that uses them;
* completions leave whole and in the order in which their lookups ended;
* no skid buffer, write-back queue, item buffer, record queue or stage overflows, and no beat is refused after ``rsp_tready``;
* from every state the pipeline can drain to idle.

Decisions
---------

The plan and the interface specification left the following open. We decided them as below, and the models depend on
them.

1. A core reset cannot mark its READs, because ``rsp_tid`` carries only the context. The transport engine therefore must
   deliver or drop every response to a READ from before ``rreq_active`` fell before it grants the first credit after
   ``rreq_active`` rises. Such a response then always finds no READ outstanding and is counted as unexpected.
2. A ring reset clears the handshake's request but not its held data register. A transfer the core may still be sampling
   keeps its data, and the reset configuration follows as a new transfer.
3. The handshake relies on two timing facts, which the model states as guards. A ring reset lasts at least three
   ``ring_clk`` cycles (12 ns), and a ``ring_clk`` cycle (4 ns) outlasts the core's request synchronizer (2.8 ns). The core has
   therefore seen the request fall before the ring can raise it again.
4. ``rsp_tready`` for the next cycle is computed from the pipeline's next state, which includes the beat taken in this
   cycle, plus the worst need of one more response. When no response is open that is one item slot, a record and four beats
   of stage, one record-queue place and one write-back entry in each bank. Record-queue places are part of the reservation.
5. The outstanding bit is cleared by the last beat of a response, so later beats of the same response are not dropped.
6. The completion stage keeps a draining flag. It is set by the first read and cleared when the stage is empty, and no beat
   is written while it is set.
7. A hit means that the item held the key, with an even version and a good CRC, when it was read. The engine cannot tell
   whether the bucket still pointed at it by then.

Counterexamples
---------------

Each case below was found with the design's rule removed in a scratch copy, or while the model was being written. The
committed models contain the rule and pass.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - case
     - trace
     - test
   * - late response reused a context
     - Context 0 sends a bucket READ, and a core reset keeps its response in flight. After the reset a credit is granted, a new
       lookup takes context 0 and sends its READ while the old response is still pending. The transport engine receives a
       second READ for one context (27,096 states).
     - Core reset with one response held back by the testbench's transport engine, delivered after the reset and before any
       credit. It must be counted as unexpected.
   * - core never asks for configuration
     - The ring writes ``enable``, then the ring is reset and sends its reset configuration. The core is reset just after
       taking it, and nothing remains to send, so the core never gets a configuration again and ``hreq_ready`` stays low
       (liveness, 3,780,296 states).
     - Core reset alone with the ring idle. ``hreq_ready`` must return, and status bit 3 must be set.
   * - held data cleared by ring reset
     - The ring raises the request, the core's synchronizer sees it, and a ring reset clears the data before the core has
       taken it (115 states).
     - Ring reset one ``ring_clk`` cycle after a write to ``control``. The core must end with ``enable`` 0 and no unknown
       value.
   * - moved key skipped
     - Lookup of key one reads slot 0 (item A). The writer moves key one to item B, points slot 0 at B and rewrites A with key
       two. The item READ of A fails the key check, the bucket is read again, and slot 0 is skipped although it changed. Slot 1
       is empty, so key one is reported as a miss (134,500 states).
     - Vector case with slot 0 changing from A to B between the bucket READs and A rewritten with another key of the same
       fingerprint. The expected status is hit.
   * - lowest-first pick
     - Contexts 0 and 1 are pending with one credit. Context 0 is issued, its bucket comes back, and context 0 is issued again
       ahead of context 1 (7,726 states).
     - Sustained run with one credit at a time and all contexts pending. No context may wait behind more than 512 issued READs.
   * - pending before write-back
     - Context 0 decides on a next bucket at RSP4 while context 2, in the same bank, takes the bank for its response read.
       Context 0 is marked pending at once and picked, and its issue read reaches the bank before the write-back has landed
       (6,297 states).
     - One-beat responses for two contexts of one bank on consecutive cycles, with the first one leading to another READ.
   * - record queue without reservation
     - A two-beat hit sits in the stage. ``cpl_ready`` is high for one cycle, so the stage starts to drain and the output skid
       buffer fills. Three one-beat bucket responses arrive on consecutive cycles and end as misses while ``cpl_ready`` is low.
       The stage only drains, so the records wait, and the third finds the record queue full (482,829 states).
     - ``cpl_ready`` held low after one completion has started to leave, then nine bucket misses in a row. All nine must
       complete, and ``rsp_tready`` must fall before the ninth.

The last case is the seeded check of the pipeline model and the lowest-first pick that of the message model. ``run.sh``
reports both as failures, with the violated assertion.

While writing the message model we also found two handshake races (a quick ring reset and a core reset during an
acknowledge) in which the ring raised a new request while the core still saw the old one. Both are closed by the timing facts
in decision 3 and need no logic.

What the models leave out
-------------------------

The message model has no bucket chains, chain limit, transport errors or counters. The item is one unit that is either torn
or whole, and remote memory is read as a response arrives. Because the writer's steps interleave with every response, this
loses no ordering between a READ and a write. The ring writes once and is reset once. Otherwise the ring itself could stand
in for the configuration that the core must ask for.

The pipeline model has no resets, credits (a READ leaves as soon as it is built), transport errors, unexpected beats or
data. Intake may take a request in every cycle, which is more often than the design allows. The issue path handles one
context at a time. Items are always two beats. With three contexts no bank ever holds two write-backs at once, so the
outranking of the response read and the depth of four are not exercised. A check of the model with an invariant that the
queue stays below two found no violation. Review case DR1, one-beat responses for many contexts of one bank three cycles
apart, needs more contexts than the model can hold, and the testbench must cover it.
