Plan of the lookup engine
=========================

The lookup engine takes a 256-bit key from the host, hashes it to a bucket of a hash table in remote memory and fetches that
bucket with an RDMA READ. It scans the bucket's fingerprints, follows an item or overflow pointer, reads the item, checks it
and returns the result to the host. Every remote access goes through the transport engine and takes a round trip of about
2,000 cycles, so a lookup spends nearly all of its life waiting. The design is built around keeping 512 lookups in flight,
each in its own context, while the logic that touches a lookup runs for only a few dozen cycles of it.

The block is ``lookup_engine``, one flat design in ASAP7 at 1.0625 GHz (941 ps), with about 56,500 standard cells as placed
and 24 SRAM macros. We keep it flat because a placed-and-routed run of this size fits the machine, and a partition would add
port budgets, abstracts and their correlation without shortening that run. The ports, formats, registers and the outcome of
every case are given in Interface of the lookup engine. This document covers the inside of the block and its physical design.

A lookup step by step
---------------------

Take a hit in the first bucket as an example.

1. Intake takes the request, hashes the key with CRC-64 in four cycles, forms the bucket address, takes a free context,
   writes the key, hash, address and state words into the context store and marks the context pending for issue.
2. Issue picks the context, reads its address and state words, and sends a 64-byte READ for the bucket when a credit is held.
3. The bucket returns as one beat on ``rsp_*``. The response ingress checks that the context has a READ outstanding, reads the
   context and passes the beat to compare.
4. Compare finds the first slot whose fingerprint matches. The decision writes the item pointer back to the context and,
   once the write has landed, marks the context pending again.
5. Issue sends the item READ (one to four beats). The item's beats pass the ingress into verify and into a slot of the item
   buffer.
6. Verify checks the CRC-32C, the version and the key. On a hit the record and the item's beats go to the completion stage
   and leave on ``cpl_*``. The context is freed when its record enters the record queue.

A miss, a chain of overflow buckets, a re-read or an error takes the same path and differs only in the decision at step 4
or 6.

Units
-----

Every unit is one module in its own file. The macros, clock gates and synchronizers sit behind wrappers (``sram_256x64``,
``sram_128x64_2p``, ``sram_64x256``, ``clock_gate``, ``sync_2ff``, ``reset_sync``).

Intake
^^^^^^

Intake hashes the key at 64 bits a cycle, which is why it takes at most one request every four cycles. Each bit of the hash
loop is an XOR of at most 74 inputs. The context comes from a 512-bit free map through a two-level priority encoder. The
42-bit bucket add has a cycle of its own after the hash, and the context is then written to the seven fields of its bank
and its pending bit is set. The conditions that hold ``hreq_ready``
low are given in Interface of the lookup engine, Host request.

Context store
^^^^^^^^^^^^^

The store holds 512 contexts in 14 ``sram_256x64`` macros. Each context has seven 64-bit fields: key words 0 to 3, the hash
word (fingerprint and current bucket address), the address word (current READ address, and after a key mismatch the item
pointer that failed) and the state word (tag, queue pair, phase, bucket depth, resume slot and retry count). The fields are
split over two banks by context bit 0, and context bits 8:1 address the macro.

Field *i* of bank 0 and field *i* of bank 1 form a facing pair, with one 64-bit bank mux and its output register in the
channel between them. Because each pair has a single mux and output register, the store gives one read per cycle across both
banks, never one per bank. Response reads go ahead of issue reads. Writes go per bank, and each bank decides in this order:

1. a write-back, when its write-back queue holds two or more entries,
2. the read of the cycle, if it falls in this bank,
3. a write-back, when the bank is not read,
4. the intake write.

Each bank has a write-back queue of four entries. A response read refused by rule 1 waits in RSP0. A context is marked
pending for its next READ only after its write-back has reached the macro, so a response never meets stale state.

Beside the macros, a flop array holds three bits per context: READ outstanding, response kind (bucket or item) and pending
issue. The ingress reads it on a beat's arrival, so a beat is checked and steered before the macros answer.

Issue
^^^^^

Issue picks a pending context round robin, reads its address and state words, builds the READ and sends it when a credit is
held. The pointer moves past each issued context, so once a context is issued, it is not issued again before every context
that was pending at that moment. Responses never wait for credits, because a context's next READ is a pending bit and not a
request queued toward the transport engine. The credit counter counts ``rreq_credit`` only while ``rreq_active`` is high.

Response ingress
^^^^^^^^^^^^^^^^

``rsp_tready`` is registered, so a beat can still be taken in the cycle after the reservation runs short, and a two-entry
skid buffer holds it. Beats are admitted by reservation. ``rsp_tready`` falls while any of these is short of what the beats
in the skid buffer and in RSP0 to RSP4 could still need:

- free item buffer slots,
- unreserved completion stage entries,
- free write-back queue entries,
- free places in the record queue, one for each response in flight that can still produce a record.

The last item matters because misses take no item slot and no write-back entry. Without it, nine back-to-back bucket
responses that all miss while ``cpl_ready`` is low would overflow the record queue of eight.

The pipeline has five stages.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - stage
     - work
   * - RSP0
     - ingress register. Read of the flop array, drop of unexpected beats, context read started on a response's first beat.
       A refused context read waits here.
   * - RSP1
     - macro read, first half of the CRC-32C data term
   * - RSP2
     - bank mux register, second half of the data term
   * - RSP3
     - compare (bucket) or verify (item)
   * - RSP4
     - decision, write-back, completion record, release of the item slot on any outcome but a hit

Compare
^^^^^^^

Compare scans the slots of a bucket in one cycle by the rules in Interface of the lookup engine, Bucket, starting at the
resume slot held in the state word. The outcome is an item READ, a READ of the next bucket, a miss or the chain limit after
four buckets.

After a key mismatch the bucket is read again and the scan resumes at the failed slot. The failed item pointer is kept in
the address word, and the slot is skipped only if its pointer is unchanged. A changed slot is examined again and counts as a
retry. This matters when a remote writer moves a key while we look it up. Suppose key K sits in slot 3 with pointer P1, and
the writer moves K to P2 and reuses P1 for key J. Our item READ returns J, whole and valid. If we simply resumed after slot 3,
an unoccupied slot 4 would end the lookup as a miss although K was in the table throughout. With the pointer check, slot 3
now points at P2 and K is found.

Verify
^^^^^^

Verify checks the CRC first, then the version and then the key. The running CRC-32C is split into a data term of the 512-bit
beat, computed over RSP1 and RSP2 (up to 276 inputs per bit), and a one-cycle loop on the 32-bit state (up to 21 inputs). The
whole item including its trailer is checked against the CRC-32C residue, so every beat uses the same matrix whatever the item
length. Re-reads and the retry count follow Interface of the lookup engine, Item.

Item buffer
^^^^^^^^^^^

Eight ``sram_128x64_2p`` macros side by side hold 32 slots of four 512-bit beats. A slot is taken at an item's first beat. On
a hit it is freed when the last beat has left for the completion stage. On any other outcome (re-read, key mismatch,
inconsistent, transport error) it is freed at the decision. At the target rate a slot is held for about ten cycles, so one or
two slots are busy and the rest absorb bursts of item responses and stalls of ``cpl_ready``.

Completion
^^^^^^^^^^

Completion assembles the record and streams the record and item beats through two ``sram_64x256`` macros, which together
form a stage of 64 beats of 512 bits. Each decision reserves stage entries for its record and, on a hit, its item's beats.
Records wait in a queue of eight in flops.

The macros are single-ported. A beat that goes through them costs a write and a read, so the stage alone would give only
half a beat per cycle, while four-beat hits at one lookup per eight cycles need 0.625. Beats therefore bypass the macros
while the stage is empty and ``cpl_ready`` is high. Once the stage holds beats it only drains, one beat per cycle, and new
beats wait in the item buffer and the record queue. A backlog of *B* beats clears in *B* cycles and the bypass resumes.

Ring node
^^^^^^^^^

The ring node runs on ``ring_clk`` and serves the frames for its ``RING_NODE_ID`` (frame format and registers in Interface of
the lookup engine, Configuration ring). The core keeps its own copy of the configuration in ``core_config``.

Two four-phase handshakes with held data cross between the domains. The ring node sends the configuration (``enable``,
``table_mask`` and ``retry_limit``, 51 bits) to the core, and the core returns a snapshot of the seven counters (224 bits). A
third signal, ``cfg_needed``, is a core level that a core reset sets and a full configuration clears. It is synchronized into
``ring_clk``, and the ring node sends the configuration while it is high. We use a level because a short core reset (three
cycles, 2.8 ns) with the handshake idle may be missed by a synchronizer, and an idle handshake looks the same before and
after the reset. Without the level the core would wait for a configuration that is never sent, with ``hreq_ready`` low.
The configuration handshake waits three cycles after a ring reset, so that an acknowledge for a request that the reset
cut short cannot pass for a new one.

The counter handshake and the ring node's copies of the counters take no part in the ring reset, because the core's
counters run on through it. A fourth signal, ``core_quiet``, is a core register that is high from the first cycle of a
core reset until the 15 quiet cycles after it end, at least 18 ``clk`` cycles, so that its synchronizer in ``ring_clk``
sees every core reset. While it is high the ring node clears its copies, ignores a capture (an acknowledge from before
the reset may still arrive in its first cycles) and holds ``snap_req`` high, so that the first snapshot after the quiet
period is taken as soon as the core answers. A copy cleared from a non-zero value sets its status bit, as a snapshot that
differs from its copy does. At power-on ``core_quiet`` also brings the handshake and the copies out of their unknown
state, while the ring reset holds ``status`` at 0.

Throughput and latency
----------------------

A lookup that hits in its first bucket makes two READs. It holds its context for two round trips and about 34 cycles of
pipeline and queueing, about 4,034 cycles in all. By Little's law, one lookup per eight cycles needs 4,034 / 8 = 505
contexts, so the throughput target fixes the count at 512. With 512 contexts a lookup may hold its context for 4,096 cycles,
which leaves 96 cycles for both passes through the pipeline, 62 more than the estimate. If trial synthesis is over size we
correct the planned size and the outline, never the context count. With 448 or 384 contexts the interval would be 9.0 or
10.5 cycles.

==================================================  =================================================  ============
resource                                            demand at one lookup per 8 cycles                  use
==================================================  =================================================  ============
context reads (one per cycle across both banks)     4: two issue reads, two response reads             0.5
bank cycles (two banks, a read or a write each)     4 reads, 3 writes (intake and two write-backs)     7 of 16
intake (one request per 4 cycles)                   1 request                                          0.5
response beats (one per cycle)                      1 bucket beat and up to 4 item beats               up to 0.625
completion beats in the bypass (one per cycle)      1 record and up to 4 item beats                    up to 0.625
==================================================  =================================================  ============

The testbench measures the interval in steady state and prints it as ``FIGURE lookup_interval``. The limit is 8.0 cycles.

Twelve-cycle bound
^^^^^^^^^^^^^^^^^^

When the completion path is idle (``cpl_ready`` high, and no lookup that ended earlier with its completion still to leave),
the record of an item's lookup must reach ``cpl_valid`` within twelve cycles of the item's last beat on ``rsp_*``. The
planned path takes about seven.

=====  =============================================================
cycle  register reached by the last beat or its result
=====  =============================================================
1      skid buffer at the ``rsp_*`` input
2      RSP0
3      RSP1
4      RSP2
5      RSP3, CRC loop and checks
6      RSP4, decision and record
7      completion output register, ``cpl_valid`` rises
=====  =============================================================

The other five cycles are the margin for a one-beat item whose context read has to wait in RSP0 for write-backs.

Clocks, resets and test
-----------------------

Two clocks enter the block. ``clk`` (941 ps) drives everything but the ring node, and ``ring_clk`` (4 ns) is asynchronous to
it. The only crossings are the two handshakes, ``cfg_needed``, ``core_quiet`` and the reset synchronizers, each through ``sync_2ff`` or
``reset_sync``. Every crossing is bounded in the constraints by a maximum delay with a written reason, never cut by a clock
group.

The specification's setup uncertainty is 28 ps and its hold uncertainty 8 ps. Timing is checked at SS (0.63 V, 100 C) with 5%
OCV, and hold also at FF. The macros have typical views only, so their delays get a further 10% derate.

Each reset is asserted asynchronously at its pin, synchronized by two flops in its own domain and used synchronously,
because ASAP7 has no scan flop with an asynchronous reset. A reset of one domain leaves the other running. What each one
does at the ports is given in Interface of the lookup engine, Resets.

The design has full scan with 16 chains. Chains 0 to 14 hold ``clk`` registers and chain 15 the ``ring_clk`` registers, so no
chain crosses clocks. Flops map to SDFH cells, whose inverted output the chains carry. Clock gates are ICG cells behind
``clock_gate`` with their test enable on ``scan_en``. The block has two modes, ``func`` and ``shift``, with the port conditions
given in Interface of the lookup engine, Test mode. In ``shift`` the constraints hold ``scan_en`` and ``test_mode`` at 1 by
case analysis, so the reset synchronizers are bypassed.

The chains are stitched by location after global placement. Each of chains 0 to 14 takes one fifteenth of the ``clk``
registers, in bands from south to north, and runs west through the lower half of its band and back east through the
upper half, so that both of its ends lie near its scan ports on the east edge. Up to release 1.2 the chains were
vertical strips, and the legs from the western strips to their ports crossed the die: the last register of chain 3 reached
``scan_out[3]`` through six repeaters, and both ``scan_out[2]`` and ``scan_out[3]`` were among the 200 worst setup paths
(354 ps of data path for the second, read 5.4% slow against extraction in runs/058). No chain ends on a synchronizer's
first stage.

Floorplan
---------

Size
^^^^

At 512 contexts the block holds about 56,500 standard cells as placed, before the clock tree (56,519 in runs/041). The tree
and the hold buffers, most of them at the macro inputs, add about 10,500 more (67,018 after the tree's repair in runs/041).
The hierarchical mapping of runs/001 (57,812 cells at synthesis) splits the logic by unit as follows.

======================  ======  =====
unit                    cells   flops
======================  ======  =====
``u_context_store``     19,366  3,438
``u_response_ingress``  15,272  3,532
``u_intake``             8,968  1,347
``u_completion``         7,205  2,087
``u_issue``              2,925    118
``u_core_config``        2,028    518
``u_ring_node``          1,723    411
``u_item_buffer``          311     43
reset synchronizers         14      4
======================  ======  =====

About 8,000 of these cells (8,005 INVx1 in that mapping) are inverters that restore the polarity of a flop, because every
ASAP7 flop with a scan twin has only a QN output.

The context count stays at 512 although the first estimate of about 48,000 cells was exceeded. One lookup per eight cycles
needs at least 505 contexts (Throughput and latency), and the review showed that 448 or 384 miss the interval (Design
review, DR8).

The locked ``cells`` limit of 96,000 is a ceiling and not a size to reach. It was set at twice that first estimate because
synthesis settings alone can move a cell count by half.

Outline
^^^^^^^

Figures marked (estimate) rest on the typical-only views of the SRAM macros.

============================================  ========================================================  ====================
item                                          derivation                                                value
============================================  ========================================================  ====================
standard cells                                synthesized netlist after the scan swap (runs/011)        8,618 um2
macros                                        14 x 16.72 x 42 + 8 x 8.36 x 33.6 + 2 x 33.25 x 46.8      15,191 um2
core at 54% utilization                       (8,618 + 15,191) / 0.54                                   44,090 um2
core at 1.6:1                                 width = 1.6 x height, on the placement grid               266.112 x 166.320 um
hold buffers at the macro inputs (estimate)   about 33 ps of padding at FF                              about 5,000
============================================  ========================================================  ====================

The synthesized area replaced the first estimate of 6,200 um2 in runs/011, and the outline is fixed from the RTL
freeze on. The placement and pin figures below were worked out on the first estimate's core of 252 x 157 um.

Placement
^^^^^^^^^

The die holds two vertical streams with the context store between them. The request stream runs down the west side, from the
host request pins through intake to issue and the READ pins. The response stream runs up the east side, from the response
pins through the ingress, verify and the item buffer to the completion stage and the completion pins.

.. code-block:: text

           north:  hreq_* (west half)        clk      cpl_* (east half)
          +----------------------------------------------------------------+
          |  intake      |  context store           |  completion pair     |
   west:  |              |  seven facing pairs      |  item buffer         |  east:
   ring_* |  ring node   |  in three rows, with     |  (two rows)          |  rst_n,
          |              |  the bank muxes in the   |  verify              |  scan_*,
          |  issue       |  channels                |  response ingress    |  test_mode
          +----------------------------------------------------------------+
           south:  rreq_* (west half)                 rsp_* (east half)

The context store is seven facing pairs of 16.72 x 42 um macros in three rows, pins inward to the channel that holds each
pair's bank mux. A row of three pairs is six macros (100 um), their 2 um halos (24 um) and three channels, about 142 um in
all. That leaves 110 um of the core width for both streams, so the three-pair row goes where the east column is narrowest
and the request stream keeps at least 30 um everywhere. The three rows take about 138 um of the 157 um core height with their
halos.

The item buffer sits just north of the response ingress as two rows of two facing pairs, each row about 60 um wide. A single
row of four pairs beside the three-pair row would leave the request stream about 20 um. The completion macros sit as a facing
pair below the completion pins, far enough from the edge for the output registers. The ring node sits by the west pins.

Macros are placed by script from the data flow, in R0 or MY only (their pins are on one edge on M4, and MY turns them toward
the logic), with 2 um halos and channels wide enough for their pins. A macro is flush with a core edge only where no row under
14 um would be left, because such rows get no tap cells.

Pins
^^^^

The table is taken from the frozen outline (274.75 um by 174.96 um) with pins three tracks (0.144 um) apart, as
``flow/pins.tcl`` places them; its last two columns are read from the pins that the flow placed in the release run's
placement (``3_2_place_iop.odb`` of runs/055, by a probe that sorts each edge's pin centres).

=====  ==============================================  ====  =====  ===============  ===============  ===========
edge   ports                                           pins  layer  at three tracks  longest run at   most pins in
                                                                                     three tracks     any 10 um
=====  ==============================================  ====  =====  ===============  ===============  ===========
north  ``hreq_*`` west half, ``clk``, ``cpl_*`` east   838   M5     121 um of 275    137 (19.6 um)    70
south  ``rreq_*`` west half, ``rsp_*`` east half       656   M5     94 um of 275     102 (14.5 um)    70
west   ``ring_*``                                      132   M4     19 um of 175     118 (16.9 um)    70
east   ``rst_n``, ``scan_*``, ``test_mode``            35    M4     5 um of 175      none (2.5 um)    5
=====  ==============================================  ====  =====  ===============  ===============  ===========

Both layers have a 48 nm pitch. The widest half edges are ``rsp_*`` (525 pins, 75.6 um at three tracks of the 129 um
between 0.51 and 0.98 of the edge) and ``cpl_*`` (515 pins, 74.2 um). Packing pins toward their targets makes them
locally as dense as the spacing allows: on every link edge some 10 um stretch holds 70 pins, the most that three tracks
fit, and the longest unbroken run at that spacing is 137 pins (19.6 um, north). The ``ring_*`` pins take 30.2 um of the
west edge's 171 um, 118 of them in one run. The east pins keep an even spread, at least 2.5 um apart.

Within its half edge, each link pin is placed where the logic behind it sits. ``scripts/write_pin_targets.tcl`` reads a
placed database and records, for every pin of the host, transport and ring links, the mean position along its edge of the
logic that the pin meets first: the loads of an input and the driver of an output, found through buffers and inverters.
``flow/pins.tcl`` sorts the pins of each half edge by these targets and places each as near its target as three tracks
(144 nm) between neighbours allow. The targets in ``flow/pin_targets.tcl`` come from the placement of runs/051 (``make
pin-targets``), whose pins were spread in bus order, so a handshake pin sat at the end of its bus, away from the logic it
drives. The pin of ``hreq_valid``, for example, was at x = 5.66 um, and its logic at about 56 um. ``clk`` keeps the middle of
the north edge. The reset and test pins on the east edge keep their even spread, because the scan chains are stitched by
location and have no fixed first register. The item buffer macros sit flush with the east edge up to 91.9 um, so a port
buffer for a pin beside them is placed above or below the macro, away from its pin. ``rst_n`` therefore moves from
85.0 um to 95.0 um, just above them, and ``scan_en``, ``test_mode`` and the pins of chain 8 move down by one place
(2.5 um) to make room. In runs/058 its buffer stood 9 um from the pin and the first stage of the core reset synchronizer
20 um further on, and the two short nets, one along the die edge, read 2.3 and 1.3 times their extracted capacitance, so
the reset path read 12.65% slow. ``flow/port_cells.tcl`` now places the first stage and the test bypass behind each reset
port's buffer next to it, which also keeps the asynchronous input short.

After global placement, ``flow/port_cells.tcl`` moves each port buffer into the row next to its pin, and detailed placement
legalizes it there. The port net is then about a micron long, and a long wire, where one remains, runs from the buffer to
the logic inside the core, where the estimate's per-layer fit holds. In runs/051 the placer had put the buffer of
``hreq_valid`` beside its two loads, so its port net ran 64 um along the die edge, where extraction found 0.107 fF/um against
the estimate's 0.186. That net alone set the six of the 200 worst setup paths that missed the 5% correlation target.
187 of the 1,661 port nets of runs/051's final database reach a cell pin more than 20 um from their port (``scripts/port_nets.tcl``).

The targets follow one placement and the next placement follows the pins, so they are written again only when the
netlist or the floorplan changes, and committed with the name of the run they came from. The pins change the parent's view
but not its budgets: the abstract LEF of each release gives the positions, and the port constraints stay as they are. A pin
that moves toward its register shortens the input path, so input hold at FF (+2.5 ps in runs/051, ``rsp_tid[7]`` into
``u_response_ingress.port_group[12]``) can only fall. Each stage's repair
covers port inputs like any other path, and ``make port-slack`` reads port hold at every stage against that stage's
margin. In release 1.1 (runs/055) input hold at FF is +0.8 ps at sign-off (``rsp_tid[4]`` into
``u_response_ingress.port_context[4]``), a pass with little to spare.

Spare cells
^^^^^^^^^^^

The block carries spare cells, so that a fix after tape-out needs only metal and vias. Most late fixes add or invert a
term in a cone of logic or move a condition by a cycle. Inverters, NAND2 and NOR2 build any such term, AOI22, OAI22 and
an AO22 used as a mux do it in one level on a tight path (ASAP7 has no MUX2 cell), two buffers drive the longer nets of
a fix, and a scan flop adds the cycle. Hold is the first thing a metal fix has to repair, so every group also holds a
delay cell, an RVT ``BUFx2``, the slowest buffer that the kit's don't-use list leaves (its ``HB`` delay cells are barred).
Each group holds one SDFHx1, TIELOx1, BUFx2, BUFx4, the RVT BUFx2, AOI22x1, OAI22x1 and AO22x1 and two each of INVx2, NAND2x1
and NOR2x1, 14 cells in one row. Every input is tied low by the group's own tie cell and every output is open. The
gates, the delay cell and the tie are fixed and ``dont_touch``, and the flop is fixed but not ``dont_touch``, because the
tree builder stops on such a flop (ODB-0370); its clock is tied low, so it is no sink of the tree and no member of a scan
chain. The logic cells are LVT like the flops, faster than the RVT that synthesis gives most of the logic (80% of
runs/051's logic cells), outside the SLVT share, and a metal fix cannot change a flavour later. The delay cell is RVT,
as the hold repairs take it.

No logic cell may lie more than 50 um (Manhattan, to the group's tie) from a group. Up to release 1.2 the groups sat on
a plain 22 um by 23.76 um grid, and grid points on a macro got no group, so the logic in the channels of the context
store and north of the completion macros was up to 95 um from one (91.3 um in runs/058). Moving those points into the
channels put the tree stage's skew at 85.5 and 104.1 ps at SS in two placements (flow notes, Spare cells). The
channels are where the tree's own cells sit. On runs/058's final database the two 10.8 um channels of the context
store, each shared by three facing pairs above each other, hold 128 clock gate clones (of the bank mux output registers and the write-back queues among them), 22 cluster
drivers, 38 of the tree's buffers and 12 of the 14 context store macro clock buffers, and an H-tree buffer
(``clkbuf_2_0_0_clk_root``) sits where the gaps between its macro rows cross. The clones and drivers must sit in the
middle of their clusters and the buffers beside their macro pins, and a fixed group there moves them.

``flow/spares.tcl`` therefore places the groups before global placement in two passes. A grid of 24.2 um by 96 rows
(25.92 um) gives each point the free place nearest to it within 12 um, leaving out every place within 10 um of two
macros (between facing macros and where their gaps cross). Then the rows outside the macros are sampled every 3 um on
every second row, and while a sample lies more than 45 um from every group, a group goes to the allowed place nearest
the farthest sample, or into a channel where nothing else reaches it. On the floorplan of runs/058 this gives 48 groups,
43 on the grid and 5 for reach, one of them in the gap between the context store's lower macro rows, and 672 spare
instances, 1.08% of runs/058's 62,271. On runs/058's placement every logic cell would lie within 44.3 um of a group
(median 13.3 um). ``scripts/check_spare_reach.tcl`` measures it on the final database and fails over 50 um. The 5 um
between the samples' 45 um and the limit covers cells that legalization moves. On the final database of runs/059 the
same 48 groups put every logic cell within 44.8 um of one. The tree of that run is over its skew limit, but a run of
its tree stage with release 1.2's plain grid gave more skew on its balanced tree (64.2 against 58.4 ps at SS), so
the groups are not the cause (record 059) and the plan keeps the 50 um reach. Release 1.3 (runs/060) holds the
same 44.8 um with 42.4 ps of skew at SS extracted.

Doc/flow.rst, Spare cells, says how a fix takes a spare.

Power grid and routing
^^^^^^^^^^^^^^^^^^^^^^

The grid has M1 and M2 rails, M5 and M6 straps that also reach the macros' M4 pins, and an M7 to M9 mesh. M8 and M9 carry the
block's supply pins (``VDD``, ``VSS``). The static IR drop limit is 3% per rail, with 2.5 mW assumed for each 256x64 and
128x64 macro and 4 mW for each 64x256 macro, 63 mW for the 24 macros. Signals route on M1 to M7 only.

Clock tree
^^^^^^^^^^

The specification limits the insertion delay of ``clk`` to 350 ps and its skew to 80 ps, over every register and the 32
macro clock pins, at SS and FF. We aim at 320 ps and 60 ps, which leaves 30 ps and 20 ps for routing and extraction.

The stock tree missed both (421 ps and 97 ps after the tree, 472 ps and 156 ps extracted, runs/041, 044 and 045), for four
reasons: the clock port drove a long wire, each of the 31 clock gates had a tree of its own 100 to 180 ps deep below it, the
last H-tree level drove up to 20 leaves, and the clock was routed on M2 to M4 at about 50 ohm/um. The tree is therefore built
in this order:

1. ``clk`` enters in the middle of the north edge, 83 um of wire from the middle of the core. A BUFx24 root sits at the pin and is
   locked there, so the port's driver (BUFx4 in the specification's port limits) sees one short wire and one input.
2. Every clock gate is cloned once for each local cluster of at most 24 of its registers, and each clone is placed in the
   middle of its cluster. A cluster of two or more registers that spreads over more than 20 um is halved again, because a
   cluster stretched along a macro channel (up to 70 um in runs/047) missed the clock pin slew. Up to release 1.1 only
   clusters of four or more were halved, and a clone of ``u_context_store.output_gate`` with three registers over 86 um
   set the worst clock pin slew of runs/055 (60.9 ps at TT on the tree database, 59.5 ps at sign-off). A clone has the gate's
   clock, enable and test enable (``scan_en``), so it gates exactly as the gate did. The 31 gates become 562 on the
   placement of runs/048.
3. The clones' test enables are fed through BUFx4 buffers, one for each group of at most 8 clones of a gate, because a
   single placement buffer otherwise drives the SE pins of up to 69 clones.
4. The free registers of ``clk`` are grouped the same way, each cluster behind its own buffer (219 clusters). Every
   register now sits exactly one cell below the tree.
5. Gates and drivers are sized by their cluster: ICGx2 or BUFx6f up to 8 registers, ICGx3 or BUFx8 up to 16, ICGx4 or
   BUFx10 above, and one size up for each 20 um of extent (a few small clusters are still spread out).
6. The tree builder builds from the root to the cluster drivers and macro buffers only, with leaves of at most 10
   drivers within 30 um.
7. The builder wires each last branch point of its H-tree to its leaf buffers as one net. In runs/051 these nets ran to 7
   to 16 leaves over up to 156 um, and a far leaf arrived 35 ps after a near one, with an input slew of up to 150 ps at
   SS. Each such net therefore drives a buffer for every group of up to four of its leaves, placed in the middle of the
   group, so that every leaf is equally deep and has a short wire (``flow/clock_leaves.tcl``).
8. Each macro clock pin gets a BUF cell beside it before the tree is built, and the builder clusters it into its leaves
   with the drivers around it. Hung on the leaf nets after the tree was built (runs/051), ten of these buffers shared
   one leaf, which became the slowest of the tree and clocked its macros last.
9. Before timing repair, a cluster driver that the builder hung on a branch buffer above the leaves moves onto the
   nearest leaf net, so that every register is equally deep. Then the tree's early branches move one flavour slower, a
   round at a time: the topmost branch buffer whose clusters all arrive more than 12 ps before the latest cluster whose
   driver is at the top of its ladder (up to four rounds, the wire estimate made again before each reading). In runs/059
   the latest clusters, the response ingress's ICGx5 clones in SLVT, could not come earlier, and the earliest clusters'
   drivers were already at their smallest size in RVT, below leaf buffers that arrived 30 ps before those of the
   latest, so sizing the drivers alone left 50.2 ps of skew at SS on the balanced tree. A macro buffer that a slowed
   branch leaves after its feeders' mean moves onto the nearest leaf within 40 um whose arrival makes up the lag. Then
   each cluster driver is resized one step at a time (ICGx2 to ICGx5, BUFx6f to BUFx16f) toward the mean arrival of all
   clusters at SS, or 20 ps below the latest cluster at the top of its ladder where that is later, and the sizes of the
   narrowest round are kept. In a tree stage experiment on runs/059's tree builder database the balanced tree then
   read 30.1 ps of skew at SS and 33.9 ps at FF, insertion 300.1 ps, and 10 of 24 macros after their feeders' mean by
   up to 9.0 ps (runs/059: 60.0 ps, 12 macros by up to 20.6 ps). No driver goes below the size
   of step 5, and an early driver at that size moves one flavour slower instead. Each macro buffer aims at the registers
   that feed its macro instead, 8 ps before their mean arrival at SS (within 3 ps later or 10 ps earlier), and keeps
   the size of the last round. Up to release 1.2 the macro buffers aimed 10 ps before the mean of all clusters, and 12
   of 24 macros of runs/058 were clocked after their feeders' mean (up to 9.6 ps extracted at SS), the worst hold path of
   the block at FF (+3.1 ps) running into one of them. Sizing moves a macro by a few ps only: in an experiment on
   runs/058's tree builder database, aimed at their feeders, 29 of the 32 macro buffers went to BUFx16f and 22 still arrived after their feeders' mean, by up to
   7.9 ps, because their leaves arrive late (a leaf buffer drives its macro buffers and cluster drivers together). So
   hold into the macros is also held by the repair on the routed database, which gives every macro input at least
   5 ps at every corner (Margins).

The tree stage aims at a clock pin slew of 48 ps at TT on its database, with wires estimated from placement, and the
global route at 50 ps on its routes. A session of its own reads each at that corner alone (``flow/clock_slew.tcl``): it
names the worst pins with their drivers, warns over the aim and fails the stage over 54 ps on the tree and 56 ps on the
global route. Routing and extraction moved the worst pin of runs/055 by up to 5.3 ps (60.9 ps on the tree database,
55.6 ps on the global route and 59.5 ps at sign-off), so the tree's aim leaves 6 ps to the 54 ps that the final
database is held to, and 12 ps to sign-off's limit. The estimate puts every clock net on M5, so it reads the leaf nets
of the clock gates, which route on M2 to M4, up to 15 ps low, and the repair on the routed database holds the clock pins
to 63 ps at SS on the extraction (54 ps times 1.17, the lowest ratio of SS to TT slew at runs/055's worst pins). Splitting the small clusters adds clones but leaves the levels of
the tree as they are. Insertion must stay under the 350 ps limit and skew under the 60 ps aim at SS extracted; the
macros and their buffers are not touched.

The tree builder places SLVT cells only, which takes about 13% off insertion against LVT. The balance (step 9) and the
repair stage then take early branch buffers, clock gates and cluster drivers to LVT or RVT to delay them, and the
clock pin slew is read on the cells as they end up, on the tree database and at sign-off. The trunk routes on M5 to M7,
where the estimate (M5, 19 ohm/um) and extraction agree, and the root nets get the tree builder's double spacing. The
global router keeps that layer range only for clock nets that drive no register, so the leaf nets from the gates and
drivers to their registers go on M2 and M3, and the 20 um cluster span keeps them short. ``ring_clk`` (413 registers, 250 MHz) gets a plain tree of its own.

The budget at SS is read off the tree of runs/046 before routing, on the paths to its latest and earliest register
(arrival at each cell's output, wires estimated on M5):

==========================================  ===============  ==================  ==================
stage                                       cell             latest (ps)         earliest (ps)
==========================================  ===============  ==================  ==================
port to root output                         BUFx24           42.2                42.2
root to the middle of the core (83 um)      BUFx16f          83.6                83.6
H-tree, three levels                        BUFx16f          172.3               175.5
leaf (at most 10 drivers)                   BUFx16f          233.7               209.5
cluster driver                              ICGx5, BUFx6f    279.1               241.2
register clock pin                                           310.7               241.4
==========================================  ===============  ==================  ==================

The latest register sits 32 ps of wire from its gate, at the far end of a cluster stretched along a macro channel, and its
leaf drives 11 loads. Free registers, gated registers and macros are meant to arrive together. The same tree has its
cluster means at 257 to 288 ps and the macro clock pins at 254 to 291 ps, and gives 311 ps and 69 ps of skew at SS, and
229 ps and 66 ps at FF (``scripts/check_clock_tree.tcl``, runs/046). The skew aim of 60 ps is missed by 9 ps before
routing, which leaves 11 ps to the limit. The tree of runs/048 gives 304.3 ps and 72.9 ps at SS before routing, and 303.1 ps and 78.7 ps extracted on its final
database. The release run, runs/051, repeats the tree stage exactly and gives 303.2 ps and 78.6 ps at SS and 207.5 ps
and 64.8 ps at FF extracted.

Steps 7 to 9 were built as an experiment on the placement of runs/051, at 4 threads, and stopped at the global route,
so it is not a committed run. On its tree database it gives 293.2 ps and 37.6 ps of skew at SS and 203.5 ps and 33.6 ps
at FF, so the skew aim of 60 ps is met before routing with 22 ps left for routing and extraction. The clean run of
release 1.1 (runs/055), with the pins and spare cells as well, gives 294.6 ps and 51.8 ps at SS on its tree database
and 283.2 ps and 56.9 ps at SS, 190.5 ps and 44.8 ps at FF extracted, so the aim is met on the extracted layout, with
5.1 ps added by routing and extraction at SS. Release 1.2 (runs/058), with the small clusters split, gives 290.4 ps and 41.4 ps at SS on its
tree database and 284.5 ps and 50.8 ps at SS, 191.1 ps and 42.5 ps at FF extracted, with a clock pin slew of 48.5 ps at
TT at sign-off. The release 1.3 candidate (runs/059) gives 301.8 ps and 60.0 ps at SS on its tree database, and
315.1 ps and 95.8 ps extracted at SS, 216.5 ps and 74.5 ps at FF, over the 80 ps limit. Its earliest registers hang
behind a cluster driver that the builder put on a group buffer, one level above the leaves, already at the smallest
size and slowest flavour, and its latest behind an H-tree buffer with five children whose leaf nets route long on M2
and M3, where the tree's M5 estimate reads them early. The balance now moves a driver hung above the leaves onto the
nearest leaf net first (on runs/059's tree builder database that took the balanced skew at SS from 58.4 to 50.2 ps, an
experiment), then slows the early branches and moves late macro buffers (step 9; 30.1 ps in the same experiment). The
late branch itself cannot be made faster, since its buffers and clock gates are at their largest size in SLVT. On the
routed tree, the repair stage's first round reads the extraction and, while clk's arrivals at SS spread over 56 ps
(the aim of 60 ps less 4 ps for the nets that it times on the estimate), moves the early branch buffers, then the
early clusters, one flavour slower, two rounds each. On runs/059's filled database (an experiment stopped after the
stage's repair, before its routing) that took 6 branch buffers and 42 clusters, the earliest sinks staying behind the
driver hung above the leaves, which the balance now moves, and the worst setup slack that the stage read after its
repair was +13.0 ps (runs/059: +13.8 ps). A macro below a slowed branch is clocked later than its feeders on other
branches (review T3); leaving those branches alone moved 38 lower branch buffers and 115 clusters instead and left
+7.9 ps of setup, so it was not taken, and the repair's 5 ps margin at macro inputs holds hold into the macros. On
runs/059 the touch-up had a tree of 95.8 ps to correct; on a tree balanced as above it should find little to do.
Release 1.3 (runs/060), the first full run of these changes, gives 292.7 ps and 31.3 ps at SS on its tree database and
286.0 ps and 42.4 ps at SS, 188.4 ps and 30.4 ps at FF extracted, with a clock pin slew of 45.2 ps at TT at sign-off.
Routing and extraction added 11.1 ps of skew at SS, the touch-up found the routed tree within its window and changed
nothing, and 4 of 24 macros are after their feeders' mean by up to 4.3 ps (record 060). The clock tree picture below
is drawn from runs/060's tree database.

====================================================  ==================  ======================  ==================  ==================
figure (tree database, wires estimated)               runs/051            experiment              runs/055                      runs/058
====================================================  ==================  ======================  ==================  ==================
insertion, skew at SS                                 304.3 ps, 72.9 ps   293.2 ps, 37.6 ps       294.6 ps, 51.8 ps             290.4 ps, 41.4 ps
insertion, skew at FF                                 218.5 ps, 60.9 ps   203.5 ps, 33.6 ps       204.7 ps, 40.4 ps             200.4 ps, 34.8 ps
clock pin slew at TT                                  54.2 ps             54.2 ps                 60.9 ps                       41.4 ps
spread of the leaf outputs at SS                      50.0 ps             28.0 ps                 -                             -
macros clocked after their feeders' mean              21 of 24, 38.8 ps   13 of 24, 13.6 ps       17 of 24, 15.2 ps             11 of 24, 6.5 ps
hold cells in the tree and global route databases     3,623 and 4,264     3,013 and 3,045         3,113 and 3,146               3,162 and 3,165
worst setup, hold after the tree                      +19.2 ps, +7.8 ps   +20.1 ps, +5.3 ps       +18.4 ps, +4.5 ps             +22.4 ps, +10.0 ps
worst setup, hold after the global route              +10.6 ps, +4.9 ps   +11.2 ps, -10.8 ps      +10.5 ps, +5.1 ps             +27.3 ps, +5.7 ps
====================================================  ==================  ======================  ==================  ==================

A dash is a figure that was not read on that run; runs/055's clock pin slew on its tree database was read afterwards on a
repeat of its tree stage (the same database hash). At sign-off, runs/055 reads a clock pin slew of 59.5 ps at TT,
against 47.1 ps in runs/051 and the limit of 60.

The hold cells are counted in each database (instances named ``hold`` and a number). The repair's own message
(``RSZ-0032``) gave 444 for the tree stage of runs/051, whose database holds 3,623 of them. The one hold miss after the
global route of the experiment is a shift hop between two clones of one gate, into
``u_response_ingress.item_verify.data_term.partial[69]``, which that stage's repair left (``RSZ-0064``) and the repair
on the routed database takes up.

The picture below shows the tree of release 1.5 (runs/064) after the tree stage (``4_cts.odb``). Each register clock pin is a small
square and each macro clock pin a framed square, coloured by its arrival of ``clk`` at SS with the wires estimated from
placement, as ``scripts/check_clock_tree.tcl`` times them. Tree cells and ports are black. A clock net is drawn as
straight lines from its driver to its loads, dark where the load is another tree cell and light where it is a sink, so
the lines show the topology of the tree and not its routes. Registers of ``ring_clk`` are grey. The legend gives the
arrival bins, the number of sinks and their spread. ``make pictures`` draws it with ``scripts/clock_tree_shapes.tcl``
and ``scripts/clock_tree_image.py``.

.. figure:: clock_tree.png
   :width: 100%

   Arrival of ``clk`` at SS at every register and macro clock pin, runs/064 after the tree stage

Stage timing
^^^^^^^^^^^^

The tightest stages start at a macro. For the context read (RSP1 to RSP2) the budget at SS is as follows.

======================================================  =====  ========
item                                                    ps     note
======================================================  =====  ========
period                                                  941
setup uncertainty                                       -28
macro clock to output, 218 ps with the 10% derate       -240   estimate
skew (aim)                                              -60
flop setup                                              -25
left for the bank mux, wire and the 5% derate           588    estimate
======================================================  =====  ========

Paths that start at a macro are kept to about 12 levels of logic, which leaves about half of this for wire and repair. A path
into a macro has 941 - 28 - 60 - 50 (flop clock to output) - 50 (macro setup, estimate) = 753 ps, and a path between flops
about 780 ps, for about 25 levels. Every 512-bit fanout (CRC-32C, fingerprint compares, buffer macros) starts from a register.

Port budgets in the stage sessions
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The port budgets count from the register nearest the mean clock arrival, which the constraints pick when they are read.
Sign-off reads them after its extraction. Up to release 1.1 every stage session read them before its wires, so it picked
on a clock without wire delay, and its port paths counted from another register: runs/055's repair stage read +3.0 ps
of hold where sign-off read +0.8 ps at FF, into ``u_response_ingress.port_context[4]``. Every stage session that times
or repairs the block (tree, global route, ``eco``, final) therefore reads its wires first and the constraints after
them (``flow/load_wires.tcl``): the extraction on the routed database, and elsewhere the stage's own estimate, written
as SPEF in the session before, because the timer crashes when the constraints are read once an estimate has built its
timing graph. On the tree that SPEF is written after the tree is built and balanced, so it holds every net of the tree;
the cells that the repair adds after it (planned buffers, hold cells) are estimated from placement as before. A net
that the SPEF misses stops the stage. The sessions load the slow and fast corners together and sign-off one corner at a
time, so their pick can still differ by a register, and each repair stage ends by reading its port hold at each corner
against its own hold margin. In runs/058 the repair stage happened to pick sign-off's register at SS and read input
hold at FF within 0.1 ps of sign-off, but nothing held the two together. The final stage therefore reads the final
database one corner a session (SS, TT, FF), as sign-off picks, with the extraction read before the constraints, and
stops when any port hold reading is under the repair stage's 3 ps margin (``scripts/port_slack.tcl`` with
``PORT_HOLD_STOP``). ``make port-slack`` reads the tree and global route databases as their stages wrote
them, and the final database one corner a session, as sign-off does.

Planned fanout and driver sizes
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The placement stage buffers a net for slew and capacitance only. In runs/055 the worst setup path, ``hreq_valid`` into
``u_intake.hash_chunk[59]`` (+7.2 ps at SS), ran through two such buffers with 70 and 47 loads (158 ps of slew at SS on
the tree database), and the estimate understated their wires. Before its repair, the tree stage therefore gives every
net of more than 40 loads whose driver is within 30 ps of the worst setup slack at SS a planned tree: its loads split by
location into groups of at most 16, each behind a BUFx4f placed in the middle of its group; the repair then sizes the
buffers. Ports are not touched, since the tree starts behind the port's own buffer, and the nets fed from
``scan_en``, ``test_mode``, ``rst_n`` and ``ring_rst_n`` through buffers and inverters are left out by name. A faster
input path is also a faster hold path, so the tree stage's hold repair and its port hold report cover the loads of
``hreq_valid``. On runs/055's tree database that treats four nets (the two of ``hreq_valid``, a
third behind it and an OR2 with 48 loads), with 14 buffers.

Drivers of long nets are sized before routing. On a weakly driven net the wire is most of the stage's delay, so an error
of the estimate in its capacitance passes almost whole into the path: runs/055's correlation misses ran through nets
that the global route read 13 to 34% heavier than extraction, behind drivers with 140 to 280 ps of slew. Before its
repair, the tree stage takes every driver within 130 ps of the worst setup slack at SS whose output slew at SS is over
100 ps to the next larger cell of the same function and flavour, for up to three rounds. Up to release 1.2 the window
was 60 ps, about the 200 worst paths. On runs/058's final database the 200th path lay 44 ps behind the worst, and two
endpoints that read 7 and 9% slow there (the enable of ``u_completion.port.entries[1].entry_gate.gate_clone_17`` and
``addr_in[0]`` of ``u_completion.halves[0].memory.macro``) lay 62 and 125 ps behind it, behind drivers with 107 to
185 ps of slew whose nets, along the completion macro, read 28 to 45% heavy. A change of slack brings such paths back
into the 200, so the window covers them. A
driver already at its largest usable cell (the scan flops are on the don't-use list) gets a BUFx4f beside it for all its loads instead. On
runs/055's tree database, before its repair, the sizing took 43 drivers up; 33 were at their largest. It keeps the flavour, so the SLVT share does
not move, and the cells grow by a few square micrometres each against the outline's free area.

Flow
----

The flow is OpenROAD-flow-scripts with our own Tcl hooks. A set-up script builds a run-time copy of the ASAP7 platform from
the installed kit, which only removes cells or tightens limits, so the kit's decks apply unchanged. It sets the don't-use
list, the clock-tree cells, the tie and filler lists and the Vt limit (LVT is the main flavour, SLVT at most 28% of
instances).

=================  ================================================================
stage              work
=================  ================================================================
synthesis          flat synthesis at the slow corner and the real clock
floorplan          outline, macro placement, pin placement, power grid
placement          scan flop swap and stitching into 16 chains after global placement
clock tree         gate clones, cluster drivers, the tree above them, balance, repair
routing            repair after global routing, detailed routing, fill
repair             repair with extracted parasitics on the routed database
finishing          final report and GDS
=================  ================================================================

Per-layer R and C for M1 to M7, and via resistance, are fitted to the extraction of this block. On the final database the
estimated wire capacitance of each layer must be within 5% of extraction, and the estimated delay of the 200 worst setup
paths within 5%. Post-route WNS before extraction must be within 25 ps of the sign-off WNS.

Margins
^^^^^^^

Each stage repairs to its own setup and hold margin, set in ``flow/config.mk`` with the same reason. A figure that the flow
has not set yet says so.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 60

   * - stage
     - setup
     - hold
     - reason
   * - synthesis
     - 0 ps
     - none
     - ABC maps for delay at the real period (941 ps). There are no wires and the clock is ideal, so a margin here would
       only grow the logic. Hold is not repaired before the clock tree exists.
   * - placement
     - 0 ps
     - none
     - Wires are estimated from placement and the clock is still ideal. Setup is repaired to zero slack and no further,
       because the tree and the routing change the paths again. Hold is left alone until the tree exists.
   * - clock tree
     - 20 ps
     - 10 ps
     - The clock is real. Setup keeps 20 ps for what routing adds over the placement estimate (detours and vias). Hold is
       repaired at both corners, where the macro inputs need the most padding, and keeps 10 ps because routed clock wires
       move the leaf arrivals by a few picoseconds.
   * - global route
     - 10 ps
     - 5 ps
     - Wires follow the global route, and only the difference between the estimated RC and extraction is left. Hold keeps
       5 ps because detailed routing moves wires before the repair on the routed database.
   * - detailed route
     - none
     - none
     - The router does not repair.
   * - repair on the routed database (``flow/eco.tcl``)
     - 5 ps
     - 3 ps
     - Timed with extracted parasitics at both corners. Setup keeps 5 ps because sign-off extracts again on its own.
       Hold keeps 3 ps because the nets that the repair routes again move a little, and 5 ps into the macros, whose
       typical-only view is derated, so that their hold is an estimate at FF. Only new and resized cells move, no
       buffer is removed, and only the nets whose pins changed are routed again.

Release 1.4
-----------

Release 1.4 reserves fingerprint 0 for slots that the host's table writer has claimed but not finished (Interface, Hash
and bucket). The key's fingerprint becomes 1 where hash bits 63:50 are 0, and a slot holding 0 then never matches. The
change sits in ``u_intake`` on the way from the context write register to the store's write data
(``write_fingerprint == 0 ? 1 : write_fingerprint``), so the register and the CRC-64 cycle stay as they were.

Release 1.4 is laid out anew from synthesis, with the kit's don't-use list in force in every session that sizes,
buffers or repairs, and with the frozen outline set in the flow's configuration. The hold repair of the tree stage and
the routed repair therefore use RVT ``BUFx2`` cells where release 1.3 had ``HB4xp67`` and ``HB1xp67``, and each spare
group's delay cell is an RVT ``BUFx2`` too. The only cells of the list in the netlist are the scan flops and the clock
gates, which full scan and clock gating place by name.

Before this layout the change was made in metal on release 1.3's database, with 12 spare cells and 29 nets routed
again (commit a537a6e, records 061 and 062). That fix left one corner-spacing marker and 22 registers that ``equiv``
could not decide, and release 1.4's change to the ring node needed new cells in any case. Its scripts and patches
stay in ``eco/`` and run at that commit only.

Release 1.5
-----------

Release 1.5 changes the ring node's counter copies as described under Ring node: the counter handshake and the copies
take no part in the ring reset, and a core reset clears the copies through ``core_quiet``. The change adds a register
in ``core_config`` and a synchronizer and three status registers in the ring node, so it needs new cells, and release
1.5 is laid out anew from synthesis with release 1.4's flow, outline and pins.
