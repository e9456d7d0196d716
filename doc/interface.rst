Interface of the lookup engine
==============================

The lookup engine takes a key from the host, finds it in a hash table that lives in remote memory and returns the item that
holds it. Every access to remote memory is an RDMA READ sent through the transport engine. This document gives what is seen at
the ports and in the registers, fully enough to verify the block from it. Times are in cycles of ``clk`` unless a port belongs
to ``ring_clk``.

Ports
-----

Every output comes from flip-flops with no combinational path from an input, and every input is sampled by a flip-flop.
``cpl_data`` and ``cpl_last`` pass a 2:1 select between the two entries of the completion skid buffer, so that
``cpl_ready`` moves only the buffer's pointers and never a 512-bit enable. Transfers happen at a rising
edge at which both valid and ready are high.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - clock
     - meaning
   * - ``clk``
     - in
     -
     - core clock, 941 ps
   * - ``rst_n``
     - in
     - async
     - core reset, active low
   * - ``hreq_valid``
     - in
     - clk
     - host request valid
   * - ``hreq_ready``
     - out
     - clk
     - the engine can take a request
   * - ``hreq_data[319:0]``
     - in
     - clk
     - request, see `Host request`_
   * - ``cpl_valid``
     - out
     - clk
     - completion beat valid
   * - ``cpl_ready``
     - in
     - clk
     - the host takes the beat
   * - ``cpl_data[511:0]``
     - out
     - clk
     - completion beat, see `Completion`_
   * - ``cpl_last``
     - out
     - clk
     - last beat of a completion
   * - ``rreq_valid``
     - out
     - clk
     - one READ request in this cycle (no ready, governed by credits)
   * - ``rreq_data[127:0]``
     - out
     - clk
     - READ request, see `READ request`_
   * - ``rreq_credit``
     - in
     - clk
     - one credit returned in each cycle in which it is high
   * - ``rreq_active``
     - out
     - clk
     - the engine takes credits and sends READs
   * - ``rsp_tvalid``
     - in
     - clk
     - response beat valid (AXI4-Stream)
   * - ``rsp_tready``
     - out
     - clk
     - the engine takes the beat
   * - ``rsp_tdata[511:0]``
     - in
     - clk
     - response beat, 64 bytes, byte *i* in bits 8i+7:8i
   * - ``rsp_tlast``
     - in
     - clk
     - last beat of a response
   * - ``rsp_tid[8:0]``
     - in
     - clk
     - context of the READ that the response answers
   * - ``rsp_tuser``
     - in
     - clk
     - transport error
   * - ``ring_clk``
     - in
     -
     - configuration ring clock, 4 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - async
     - ring reset, active low
   * - ``ring_in_valid``
     - in
     - ring_clk
     - frame valid
   * - ``ring_in_data[63:0]``
     - in
     - ring_clk
     - frame, see `Configuration ring`_
   * - ``ring_out_valid``
     - out
     - ring_clk
     - frame valid
   * - ``ring_out_data[63:0]``
     - out
     - ring_clk
     - frame
   * - ``scan_en``
     - in
     -
     - scan shift enable, 0 in functional operation
   * - ``test_mode``
     - in
     -
     - test mode, 0 in functional operation
   * - ``scan_in[15:0]``
     - in
     -
     - scan chain inputs
   * - ``scan_out[15:0]``
     - out
     -
     - scan chain outputs

Host request
------------

.. list-table::
   :header-rows: 1

   * - bits of ``hreq_data``
     - field
   * - 255:0
     - key, 32 bytes, byte *i* in bits 8i+7:8i
   * - 297:256
     - table base, address bits 47:6 (the table is 64-byte aligned)
   * - 307:298
     - queue pair
   * - 319:308
     - tag, returned in the completion

The engine takes at most one request every four cycles. ``hreq_ready`` is low while no context is free, while the context
write of the previous request waits for its bank, while ``enable`` is 0, and after a core reset until a full configuration
has arrived from the ring. ``hreq_valid`` may fall before its request is taken. Tags are the host's and need not be unique.
Completions carry the tag and the queue pair back, and their order is free: a lookup that was posted later may complete
first.

Hash and bucket
^^^^^^^^^^^^^^^

The hash is CRC-64/XZ of the 32 key bytes, byte 0 first (polynomial 0x42F0E1EBA9EA3693, reflected, initial value and
final XOR all ones). The CRC-64/XZ of the ASCII string ``123456789`` is 0x995DC9BBDF1939FA. The fingerprint is hash bits
63:50, except that it is 1 where those bits are all zero. Fingerprint 0 is kept for slots that the table writer has
claimed but not yet finished (see `Bucket`_), and no key has it. Releases 1.0 to 1.3 do not have this rule, and their
fingerprint is hash bits 63:50 as they are, 0 included. The bucket index is hash bits 41:0 ANDed with ``table_mask``,
and the first bucket is at byte address (base + index) x 64, computed modulo 2^48.

READ request
------------

.. list-table::
   :header-rows: 1

   * - bits of ``rreq_data``
     - field
   * - 63:0
     - remote byte address, 64-byte aligned, bits 63:48 zero
   * - 79:64
     - length in bytes: 64 for a bucket, 64 to 256 for an item
   * - 88:80
     - context
   * - 98:89
     - queue pair
   * - 127:99
     - zero

After a core reset the engine holds no credit. Each cycle with ``rreq_credit`` high while ``rreq_active`` is high adds one
credit, and each READ uses one. The transport engine never grants more than 512 credits beyond the READs that it has
received. The engine sends at most one READ per cycle and has at most one READ outstanding per context.

Pending contexts are picked for issue round robin. The pointer moves past each context that is issued, so once a context is
issued, it is not issued again before every context that was pending at that moment. With credits scarcer than demand, no
pending context waits longer than 512 issued READs.

Responses
---------

Each READ gets exactly one response. A response is a run of beats with the context of its READ in ``rsp_tid`` and
``rsp_tlast`` on its last beat. Beats of one response come in order and are never interleaved with another response's
beats, but ``rsp_tvalid`` may drop between them. Responses of different contexts come in any order. A bucket response is one
beat and an item response is as many beats as the item has.

A response with ``rsp_tuser`` high on any beat is a transport error and may be shorter than requested. A response
without it that is shorter or longer than requested is also a transport error. Beats past the requested length are dropped.

A response for a context that has no READ outstanding is unexpected. All its beats are taken and dropped, and the
``unexpected`` counter and status bit record it. Responses that arrive after a core reset for READs sent before it are
unexpected.

``rsp_tready`` is registered and granted by reservation, and it may fall in any cycle, with or without a beat offered, as
AXI4-Stream allows.

Remote data
-----------

Bucket
^^^^^^

A bucket is 64 bytes, slot *s* in bits 64s+63:64s of the beat.

.. list-table::
   :header-rows: 1

   * - slot bits
     - field
   * - 63
     - occupied
   * - 62
     - deleted
   * - 61:48
     - fingerprint
   * - 47:0
     - pointer: an item for slots 0 to 6, the next bucket for slot 7

A scan starts at slot 0 of a new bucket and looks at slots 0 to 6 in order:

1. A slot with ``deleted`` set is skipped.
2. A slot with ``occupied`` clear ends the lookup as a miss.
3. An occupied slot whose fingerprint equals the key's gives the item READ.
4. Other slots are skipped. From release 1.4 these include every claimed slot, which is occupied, not deleted and holds
   fingerprint 0 with the pointer of an item that is still being written. No READ is sent for that item, and a claimed
   slot followed by an unoccupied one ends the lookup as a miss. In releases 1.0 to 1.3 a key whose hash bits 63:50
   are zero matches a claimed slot.

A resume slot that has been claimed since the key mismatch follows the resume rule (see `Item`_) as any other slot. With
a new pointer it has changed, which counts a retry, or ends the lookup as inconsistent when the retries are at or above
``retry_limit``, and it is then examined as an ordinary slot and skipped. Claimed again with the failed item's pointer,
it is unchanged and skipped with no retry. Slot 7 is a link and its fingerprint is not compared, so the rule on
fingerprint 0 does not apply to it.

When slots 0 to 6 give neither a miss nor a match, slot 7 decides. If it is occupied and not deleted, its pointer bits
47:6 are the next bucket's address. That bucket is read unless the current one is the fourth of the chain, in which case
the lookup ends with status chain limit. Otherwise the lookup ends as a miss.

Item
^^^^

An item pointer is 64-byte aligned, and its bits 1:0 give the item's length in beats minus one. The item READ asks for the
whole item (64 to 256 bytes).

.. list-table::
   :header-rows: 1

   * - bytes of the item
     - field
   * - 3:0
     - version, little endian
   * - 7:4
     - reserved
   * - 39:8
     - key, byte 0 of the key at byte 8
   * - 40 to length - 5
     - value
   * - last four
     - CRC-32C trailer, little endian

The trailer is the CRC-32C (Castagnoli, reflected, initial value and final XOR all ones) of every byte before it. The
check value of ``123456789`` is 0xE3069283.

Verify checks, in this order:

1. The CRC. A failure re-reads the item.
2. The version, which must be even. An odd version re-reads the item.
3. The key, all 32 bytes. A mismatch re-reads the bucket and resumes the scan as below.

A re-read of the item counts as a retry. When a CRC or version failure finds the retries at or above ``retry_limit``, the
lookup ends with status inconsistent. With ``retry_limit`` 0 the first such failure ends it. A key mismatch counts no retry
and follows the resume rule below.

After a key mismatch in slot *s*, the bucket is read again and the scan resumes at slot *s*. If slot *s* still holds the
same pointer (bits 47:0) and is occupied and not deleted, it is skipped and the scan goes on at slot *s* + 1, with no retry
counted. If the slot has changed, it is examined again as an ordinary slot, and that counts as a retry, so a key that
moved while it was being looked up is still found. When the retries are at or above ``retry_limit``, a changed slot ends
the lookup with status inconsistent.

A transport error on any READ ends the lookup with status transport error, with no retry.

Completion
----------

Each lookup gives one completion: a record beat, and on a hit the item's beats as read, with ``cpl_last`` on the final beat.
The beats of one completion leave in the order given, without another completion's beats between them, although
``cpl_valid`` may drop between them. A beat that is offered holds ``cpl_valid``, ``cpl_data`` and ``cpl_last`` until it is
taken.

.. list-table::
   :header-rows: 1

   * - bits of the record
     - field
   * - 3:0
     - status: 0 hit, 1 miss, 2 inconsistent, 3 chain limit, 4 transport error
   * - 7:4
     - item beats that follow: 1 to 4 on a hit, else 0
   * - 19:8
     - tag
   * - 29:20
     - queue pair
   * - 31:30
     - zero
   * - 79:32
     - item pointer, bits 47:0: on a hit the item's, when inconsistent the last one read, else 0
   * - 111:80
     - version: on a hit the item's, when inconsistent the last one read, else 0
   * - 114:112
     - depth: the chain position (1 to 4) of the bucket in which the lookup ended
   * - 115
     - zero
   * - 123:116
     - retries used
   * - 511:124
     - zero

The depth counts buckets of the chain, not re-reads of one bucket. After a transport error it is the depth of the last
bucket that was requested.

Latency and throughput
^^^^^^^^^^^^^^^^^^^^^^

When the completion path is idle (``cpl_ready`` high, and no lookup that ended earlier with its completion still to leave),
``cpl_valid`` with an item's record rises at most twelve cycles after the item's last beat was taken on ``rsp_*``. The engine
keeps up to 512 lookups in flight. With two READs per lookup (hits in the first bucket), the first beat of every response
2,000 cycles after its READ, ample credits and ``cpl_ready`` high, it completes one lookup every 8.0 cycles or faster in
steady state.

Configuration ring
------------------

The ring is a chain of nodes in the ``ring_clk`` domain. A frame that arrives on ``ring_in_*`` leaves on ``ring_out_*`` in the
next ``ring_clk`` cycle, changed if this node serves it and unchanged otherwise.

.. list-table::
   :header-rows: 1

   * - bits of a frame
     - field
   * - 63:56
     - node; this engine serves frames for its ``RING_NODE_ID`` (default 0x01)
   * - 55
     - write
   * - 54
     - done, set by the node that served the frame
   * - 53:48
     - register address
   * - 47:0
     - data: the value to write, or the value read

A frame for this node with ``done`` clear is served. A read replaces the data with the register's value, and a write
updates the register and leaves the data as it was. Both set ``done``. A write to a read-only or unused address changes
nothing, and a read of an unused address returns 0. Every other frame passes unchanged.

Registers
^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - meaning
   * - 0x00
     - ``control``
     - RW
     - 0
     - bit 0 ``enable``: the engine takes host requests
   * - 0x01
     - ``table_mask``
     - RW
     - 0
     - bits 41:0, ANDed with the hash to give the bucket index
   * - 0x02
     - ``retry_limit``
     - RW
     - 3
     - bits 7:0, re-reads allowed per lookup
   * - 0x03
     - ``status``
     - RW1C
     - 0
     - sticky: bit 0 unexpected response, bit 1 transport error, bit 2 inconsistent item, bit 3 core reset seen
   * - 0x08
     - ``lookups``
     - RO
     - 0
     - requests taken
   * - 0x09
     - ``hits``
     - RO
     - 0
     - completions with status hit
   * - 0x0A
     - ``misses``
     - RO
     - 0
     - completions with status miss
   * - 0x0B
     - ``retries``
     - RO
     - 0
     - retries counted
   * - 0x0C
     - ``inconsistent``
     - RO
     - 0
     - completions with status inconsistent
   * - 0x0D
     - ``transport_errors``
     - RO
     - 0
     - completions with status transport error
   * - 0x0E
     - ``unexpected``
     - RO
     - 0
     - unexpected responses dropped

The counters are 32 bits wide, wrap, live in the core domain and are cleared by a core reset. The ring node keeps a copy
that it refreshes continuously, so a read returns a value that the counter held within the previous 16 ``ring_clk`` cycles.
Status bits 0 to 2 are set when a new copy of the matching counter differs from the previous copy, which includes a
non-zero counter cleared by a core reset. Bit 3 is set when the core asks for its configuration after a reset, so it reads 1
after power-on. Writing 1 to a status bit clears it, and a set in the same cycle wins. Register bits above a register's
fields read 0, and counters read in data bits 31:0.

A write to ``control``, ``table_mask`` or ``retry_limit`` takes effect within 16 ``ring_clk`` cycles of the cycle in which
its frame is served, all three values together, and ``hreq_ready`` follows within two ``clk`` cycles. ``table_mask`` applies
to requests taken after it takes effect, ``retry_limit`` to decisions made after it takes effect, and ``enable`` = 0 stops
only the intake, so lookups in flight complete.

Resets
------

Each reset pin is sampled by a two-flop synchronizer in its own clock domain, and the logic behind it is reset
synchronously. A reset of one domain leaves the other domain running.

Core reset
^^^^^^^^^^

From the third rising edge of ``clk`` after ``rst_n`` falls until the third rising edge after it rises, ``hreq_ready``,
``cpl_valid``, ``rreq_valid``, ``rsp_tready`` and ``rreq_active`` are low. Hold ``rst_n`` low for at least three ``clk``
cycles. A core reset abandons every lookup in flight, and none of them completes. Credits are cleared. The transport engine
drops this engine's outstanding READs and takes back every credit when ``rreq_active`` falls, and grants credits only while
it is high. Before it grants the first credit after ``rreq_active`` rises, it must have delivered or dropped every response to
a READ from before the reset, because ``rsp_tid`` cannot tell an old READ of a context from a new one. A response that
arrives for a READ from before the reset while the context has no READ outstanding is unexpected.

After a core reset the core has no configuration. It asks the ring node for one, and ``hreq_ready`` stays low until the
configuration has arrived and ``enable`` is 1, and then rises within 16 ``ring_clk`` cycles of the end of the reset when
``enable`` is 1. Counters restart at 0, and status bit 3 is set.

Ring reset
^^^^^^^^^^

From the third rising edge of ``ring_clk`` after ``ring_rst_n`` falls until the third after it rises, ``ring_out_valid`` is
low and frames on ``ring_in_*`` are dropped. Hold ``ring_rst_n`` low for at least three ``ring_clk`` cycles. A write served
less than 16 ``ring_clk`` cycles before the reset may not take effect. The registers return to their reset values, and that
configuration (with ``enable`` = 0) takes effect within 16 ``ring_clk`` cycles of the end of the reset, and the core then
stops taking requests. Lookups in flight complete, and counters are kept.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two lookups of one key in flight
     - each runs alone and completes with its own result. Their order is free.
   * - a remote writer changes an item during its READ
     - the CRC or version check fails and the item is read again, up to ``retry_limit``
   * - a remote writer moves a key to a new item while it is looked up
     - the changed slot is examined again (see `Item`_), so the key is found
   * - the table writer moves a key to another slot
     - a lookup in flight may end as a miss
   * - a response and a context write-back on one bank
     - the write-back lands before the context's next READ is sent, so a response always meets the context's latest state
   * - a ring write while lookups are in flight
     - applies as given under `Registers`_
   * - a core reset in mid-traffic
     - every lookup in flight is abandoned, late responses are unexpected (see `Core reset`_)
   * - a ring reset in mid-traffic
     - lookups in flight complete, new requests wait for ``enable`` (see `Ring reset`_)
   * - completions of several lookups
     - leave whole, in the order in which the last responses of their lookups were taken

Test mode
---------

In functional operation ``scan_en`` and ``test_mode`` are 0. In scan shift both are 1 and both clocks run at 10 ns. The
block has 16 chains from ``scan_in[i]`` to ``scan_out[i]``: chains 0 to 14 hold ``clk`` registers and chain 15 the
``ring_clk`` registers. Until scan insertion ``scan_out`` is driven low.
