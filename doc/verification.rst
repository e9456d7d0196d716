Verification
============

The reference model in ``model/`` computes what every lookup of a test case must return, and writes the case as vectors
into ``tests/cases/``. The testbench in ``tb/`` plays the host, the transport engine with the remote memory, and the ring,
and compares each completion with the vectors. Behaviour that depends on timing (resets, unexpected responses,
backpressure, the ring) is checked by the bench itself.

Vector format
-------------

Each case is a folder ``tests/cases/NAME/`` of files for ``$readmemh``, one value a line, most significant digit first.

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
     - the record beat, then item beats 1 to 4 (zero where the completion has fewer)
   * - ``memory.hex``
     - one an entry, 144 digits
     - {flags[7:0], read[7:0], address[47:0], data[511:0]}

Remote memory is a set of 64-byte beats that may change between READs. The READs whose start address is S are numbered
0, 1, 2 and so on in the order in which the engine sends them. Beat *j* of READ number *k* from S has the data of the entry
whose address is S + 64 *j* with the largest ``read`` that is at most *k*, or zero where there is none. If that entry for
beat 0 has flag bit 0 set, the whole response is a transport error (``rsp_tuser`` high). The model numbers READs in the same
way, so the outcome of a case does not depend on timing, provided no two lookups in flight read an address that changes.
