Verification
============

The reference model in ``model/`` computes what every lookup of a test case must return, and writes the case as vectors
into ``tests/cases/``. The testbench in ``tb/`` plays the host, the transport engine with the remote memory, and the ring,
and compares each completion with the vectors. Behaviour that depends on timing (resets, unexpected responses,
backpressure, the ring) is checked by the bench itself.

Vector format
-------------

Each case is a folder ``tests/cases/NAME/`` of files for ``$readmemh``, one value a line, most significant digit first,
in lower case.

.. list-table::
   :header-rows: 1

   * - file
     - lines
     - contents
   * - ``sizes.hex``
     - 2, 8 digits
     - number of memory entries, number of requests
   * - ``config.hex``
     - 3, 16 digits
     - ``control``, ``table_mask``, ``retry_limit``
   * - ``requests.hex``
     - one a request, 80 digits
     - ``hreq_data``, in the order of posting. Tags are unique within a case.
   * - ``expected.hex``
     - five a request, 128 digits
     - the record beat, then item beats 1 to 4 (zero where the completion has fewer), in the order of ``requests.hex``
   * - ``memory.hex``
     - one an entry, 144 digits
     - {flags[7:0], read[7:0], address[47:0], data[511:0]}, sorted by address and then by ``read``

``control`` is 1 in every case, so the bench writes the three values over the ring and the engine is enabled. The data
of a memory entry is one beat as it appears on ``rsp_tdata`` (byte *i* in bits 8i+7:8i).

Remote memory is a set of 64-byte beats that may change between READs. The READs whose start address is S are numbered
0, 1, 2 and so on in the order in which the engine sends them. Beat *j* of READ number *k* from S has the data of the entry
whose address is S + 64 *j* with the largest ``read`` that is at most *k*, or zero where there is none. If that entry for
beat 0 has flag bit 0 set, the whole response is a transport error (``rsp_tuser`` high). Flag bits of later beats, and
flag bits 7:1, are not used and are written as zero. The model numbers READs in the same way, so the outcome of a case
does not depend on timing, provided no two lookups in flight read an address that changes.

The generator keeps to that proviso for the whole case. Every line that has an entry with ``read`` above 0 is read by one
lookup only, and always as part of a READ from the same start address, so the bench may post the requests of a case in
any timing. Each item has four lines to itself whatever its length, and overflow buckets get lines of their own, so no two
READs overlap unless they read the same static data.

Reference model
---------------

``model/lookup_model.py`` follows one lookup at a time through the rules of the interface specification: the hash and
bucket address, the scan of slots 0 to 6 and the overflow link, the limit of four buckets, the verify order (CRC-32C,
even version, key), the item re-reads up to ``retry_limit``, the bucket re-read after a key mismatch with its
changed-slot rule, transport errors, and the completion record with its item beats. It has no notion of time. Its remote
memory numbers the READs of each start address as above, so a torn item can be whole on its second read and a bucket can
change between a read and its re-read.

Two points are read from the specification as follows. An item READ goes to pointer bits 47:6 with bits 5:0 zero, and
the record carries pointer bits 47:0 as the slot holds them, length bits included. Item pointers in the vectors have
bits 5:2 zero. When a lookup ends inconsistent, the record carries the version field of the last item read even if that
read failed its CRC.

``model/gen_cases.py`` builds each case from a fixed seed, so running it again gives identical files. For every request
that it builds on purpose it states the outcome it means (status, depth and retries) and stops if the model disagrees.
It also stops if a changing line is read by two lookups. The ``mixed`` case alone has no stated outcomes.

The commands are:

.. code-block:: sh

   python3 model/gen_cases.py                     # rewrite every folder under tests/cases
   python3 model/lookup_model.py                  # check every folder against the model
   python3 model/lookup_model.py --trace tests/cases/retries
   python3 -m pytest tests/test_model.py

``--trace`` prints every request's outcome and the READs it sent (address, beats and READ number), which is the quickest
way to see what the bench should have answered. ``tests/test_model.py`` checks both CRC check values, a hand-built bucket
for each scan rule, each verify outcome, the moved key, retry limits 0 and 3, the chain limit, transport errors, the record
fields, the determinism of the generator, and that every committed folder reloads to its own expectations. The folders
must be regenerated and committed together with any change to the model or the generator, or the test of the committed
cases fails.

Cases
-----

.. list-table::
   :header-rows: 1

   * - case
     - requests
     - entries
     - ``table_mask``
     - ``retry_limit``
     - hit
     - miss
     - inconsistent
     - chain limit
     - transport error
   * - ``basic``
     - 60
     - 246
     - 0x300_0000_0FFF
     - 3
     - 41
     - 16
     - 0
     - 3
     - 0
   * - ``retries``
     - 40
     - 309
     - 0xFFFF
     - 3
     - 29
     - 4
     - 7
     - 0
     - 0
   * - ``retry_zero``
     - 9
     - 55
     - 0xFF
     - 0
     - 2
     - 0
     - 7
     - 0
     - 0
   * - ``errors``
     - 30
     - 133
     - 0x3FF
     - 3
     - 5
     - 3
     - 0
     - 0
     - 22
   * - ``workload``
     - 3,000
     - 6,000
     - 0xF_FFFF
     - 3
     - 3,000
     - 0
     - 0
     - 0
     - 0
   * - ``workload_mixed``
     - 3,000
     - 10,296
     - 0xF_FFFF
     - 3
     - 2,550
     - 450
     - 0
     - 0
     - 0
   * - ``stress``
     - 600
     - 1,800
     - 0x3FF_FFFF_FFFF
     - 3
     - 300
     - 300
     - 0
     - 0
     - 0
   * - ``mixed``
     - 300
     - 3,030
     - 0xFF_FFFF
     - 2
     - 182
     - 70
     - 16
     - 11
     - 21

basic
^^^^^

Static data, so every READ of an address returns the same beat. It covers the rules of the Bucket section: hits in the
first slot for items of one to four beats, hits behind other fingerprints, deleted slots and slots that are deleted with
``occupied`` clear, a hit in slot 6 of a full bucket, a deleted slot that holds the key's fingerprint and a stale item
(skipped), misses at an unoccupied slot ahead of the key, an unoccupied slot that still holds the key's fingerprint and
pointer, a full bucket whose slot 7 is unoccupied or deleted, and slot 7 holding the key's fingerprint (never matched).
Fingerprint collisions point at items of other keys, so they exercise the key check and the bucket re-read with an
unchanged slot, including a collision in slot 6 that goes on to the next bucket. Chains of two, three and four buckets end
in hits and misses, and three lookups reach the chain limit with the key waiting in a fifth bucket that must not be read.
Some overflow links have pointer bits 5:0 set, which the engine must ignore. Three keys are looked up twice each.

The mask has bits 41, 40 and 11:0 set, and one of the three table bases is 0x3FF_FFFF_FF80, so 17 bucket addresses wrap
modulo 2^48 (Hash and bucket section). One item sits at 0xFFFF_FFFF_FF00, and versions 0 and 0xFFFF_FFFE appear.

retries
^^^^^^^

Items and buckets that change between reads, with ``retry_limit`` 3 (Item section). Torn items (a failed CRC) and odd
versions are followed by good reads after one, two or three retries, and four failures in a row end as inconsistent with
3 retries. Multi-beat items are torn by one stale later beat. A torn item whose re-read holds another key checks that the
CRC comes before the key. Key mismatches cover the unchanged slot (skipped, no retry), a slot that keeps its pointer but
gets a new fingerprint (unchanged), another slot that changes while the failed one does not, and a mismatch in the second
bucket, which re-reads the second bucket. The moved-key requests show slot *s* changed to a new pointer that holds the key
(a hit with one retry), a key moved twice, and slots that became deleted or unoccupied. Three moved keys arrive when the
retries are already used up and end as inconsistent.

retry_zero
^^^^^^^^^^

``retry_limit`` 0. A torn or odd-version first read ends as inconsistent with no retry, for items of one to four beats.
A key mismatch with an unchanged slot still goes on to a hit, because it needs no retry, while a moved key, or a slot that
became unoccupied, ends as inconsistent.

errors
^^^^^^

Transport errors (Responses section, and the last paragraph of the Item section) on the first bucket, also when its data
would give a hit, on items of every length, on the second, third and fourth bucket of a chain, on an item after a
collision, on item re-reads after one to three retries, on bucket re-reads after a key mismatch in the first and deeper
buckets, and on the item of a moved key. The record's depth is that of the last bucket requested and its retries are those
counted before the error. Hits and misses are mixed in and the order of posting is shuffled, so the bench sees the engine
carry on past each error.

workload
^^^^^^^^

The workload of the Latency and throughput section, for the sustained run with a 2,000-cycle round trip. 3,000 unique
keys under one table base and static data, each a hit in its first bucket behind zero to three other, claimed or
deleted slots. Every item is one beat, so the lookups send exactly two READs each, 6,000 in all, and no response is
longer than one beat.

workload_mixed
^^^^^^^^^^^^^^

A mix for the same round trip, which the fairness run uses. 3,000 unique keys under one table base and static data:
2,400 hits in the first bucket, 450 misses and 150 hits in a second bucket. Hit items are 1 beat (271), 2 beats (742),
3 beats (757) and 4 beats (780). The lookups send 5,700 READs in all, 1.9 a lookup.

stress
^^^^^^

For backpressure runs (``cpl_ready`` held low for long stretches, scarce credits, a full item buffer). 300 misses with a
record beat only and 300 hits of 4-beat items, in random order over two table bases, with every mask bit set. A quarter
of the buckets hold a claimed slot ahead of the key's.

mixed
^^^^^

Random lookups with ``retry_limit`` 2 whose outcomes are left to the model: chains of one to four buckets and some past
the fourth, random deleted and claimed slots and collisions, one to three torn or odd reads before a good one, moved
keys, and a few transport errors on buckets and items. It adds combinations that the hand-built cases do not list.
