Trials of the fingerprint fix on release 1.3's database
========================================================

Before the release run of 1.4, the fix (Plan of the lookup engine, Release 1.4: fingerprint 0 in metal) ran on the
final database of runs/060, release 1.3 as its clean run built it, copied into scratch folders. These trials decided
how the changed nets are routed and showed the open equivalence item. Nothing of them was committed as a run's
result; the figures below are from those scratch folders.

The edit
--------

``eco/fingerprint_zero.tcl`` found the 14 flops of ``u_intake.write_fingerprint``, the two AOI21 of bit 0's store
inputs at (153.0, 76.4) um, and took 12 cells of ``spare_31``, ``spare_47`` and ``spare_23``, 9.1 to 22.0 um from the
register's centre (the table in the plan is its change list). It made 40 connections and touched 29 nets. No cell was
added, moved or resized.

Routing on the whole database
-----------------------------

The first trial kept the wires of the 13 QN nets that only gained an input, destroyed the others, and ran
``global_route -start_incremental`` / ``-end_incremental`` and ``detailed_route`` on the whole database, as the repair
stage does::

   [INFO GRT-0009] rerouting 29 nets.
   [INFO DRT-0184] Done with 285926 vertical wires in 10 frboxes and 214778 horizontal wires in 7 frboxes.
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 20% with 0 violations.
       elapsed time = 00:02:22, memory = 24381.13 (MB).

Track assignment and the first pass took up every net of the block, as a full route does, so the run was stopped:
it would have redrawn the wires of the whole block, far beyond the 29 nets.

A scratch copy that holds every other wire
------------------------------------------

``eco/route_touched.py`` reads the edited database's DEF into a scratch session, turns the wires, vias and patches
of every other net into special wires of the same shapes, makes those nets special, and routes the changed nets on M2
to M4. The first version took the whole die: the router ended with 0 violations after 5 stubborn passes (9.5 and
19 minutes in two runs), and the 29 wires (884 um) were copied into the edited database by wire decoder and encoder.
A comparison of every net's wire against runs/060 found exactly the 29 nets changed, on M1 to M6 and V1 to V5 (the
QN nets' old wires: six reached M5, two M6), and nothing on V6 and above.

The flow's final stage and ``signoff run signoff/lookup_engine_eco1.toml`` on that database passed frozen (12 of 12,
cells added, removed, moved and resized 0, ``nets_rerouted`` 29), slack, electrical, clocks, lvs, gatesim, rtl and
bench, with the timing of release 1.3 (+23.5 ps at SS, +4.2 ps hold at FF in both modes, skew 39.0 ps). It failed
three checks:

- routing and drc: 8 corner-spacing markers (20 nm, M2 and M3) between a changed net and a held one, for example
  ``Corner Spacing/M2: _11593_ and net12712 at 148.668 79.281 um``. The router keeps a new wire at the spacing of a
  special shape but not at its corner spacing. The copies of the held shapes in the scratch session were compared
  with the real ones around three markers and matched, so the shapes were right and the rule was not applied.
- equiv: ``22 of 11784 registers' next states are undecided``, all in
  ``u_response_ingress.item_verify.data_term.partial`` (below).
- record: no row for the new configuration in ``runs/signoff.csv`` yet.

Each copy is now checked with the router's own checker (``drt::check_drc``, as sign-off's routing check runs it)
over the window of the changed nets in the edited database, and the markers that name a changed net go back into the
scratch session before those nets are routed again. The scratch session also keeps only the cells within 15 um of the
changed nets' pins, and the router runs at the flow's thread count (the first versions ran it on one thread: ``cpu
time = 00:09:29, elapsed time = 00:09:29``). A round then takes about two minutes. What we tried on the same edit:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - a marker in the next round becomes
     - result
   * - an obstruction 40 nm wider than the marker
     - the same markers at the same places in three rounds: the router did not take the obstructions there
   * - a shape of a special keep-out net, 40 nm wider
     - a short on M2 that the router could not clear, so that round did not end
   * - a keep-out shape the size of the marker, 10 nm wider each time it comes back
     - 7 of the 8 markers gone in the second round; the eighth, ``Corner Spacing M3 [152.838, 80.249, 152.856,
       80.251] _07750_ _22330_``, the same in five more rounds
   * - as above, and the held net of a marker that comes back routed again along the global route that release 1.3
       stored for it
     - ``[ERROR DRT-0218] Guide is not connected to design for net _22330_``, and no net routed in that round

The eighth marker lies between the M3 enclosure of a V3 via of bit 2's new wire (``_07750_``) and that of a V2 via of
the held net ``_22330_``, 18.1 nm apart corner to corner against 20 nm. The flow keeps the third way, with six
rounds, and leaves what is left to sign-off (see the release record for the run that counts).

Branch routing
--------------

To leave M5, M6, V4 and V5 alone, one trial kept the old wires of bits 1 to 13 as special wires of their own nets,
with the nets left routable. The router then did not route those nets at all: their 13 new inputs stayed open, and
only bit 0's net and the 15 others were routed (177 um). Every QN net is therefore routed whole.

Equivalence
-----------

The patched RTL's synthesis differs from release 1.3's far beyond the change. Against release 1.3's netlist, about
1,700 cells changed kind (for example 197 fewer ``XNOR2x2_ASAP7_75t_R``), because the flat block is mapped in one piece
and any change moves the mapping. Two other placements of the same change, one without the comment line and one in
the context store's write data, moved 1,706 and 2,468 cells. Synthesis of release 1.3's RTL from the patched copy's
folder gave a netlist equal to release 1.3's but for source attributes, so the folder is not the cause.

``equiv`` gives every point a fixed effort (50,000 conflicts) and leaves 22 registers of the CRC-32C data term, whose
XOR trees the two syntheses build differently, undecided. ABC with 40 times that effort had not finished after 10
minutes. ABC's ``collapse`` builds a BDD of every output of the miter that ``equiv`` leaves (``abc.rest.aig``) in 8
seconds: 22 outputs are open before it and all 12,110 are constant 0 after it. ``scripts/check_equiv_rest.sh`` makes
that check, and fails on ``tests/cases/equiv_rest_bad`` (a miter of ``a ^ b``)::

   FAIL  equiv rest: 1 of 1 miter outputs are not constant 0 (po0)
   PASS  equiv-rest-bad: the check failed on a miter that is not constant 0, as it must

The item stands in ``signoff/pending`` as a limit of the tool.

The negative run asked for by review F4: the fixed netlist against release 1.3's synthesis (``--only equiv``, 58 s)::

   FAIL  equiv        5 of 6 items passed, 58 s
           fail macros: 2 of 2748 macro inputs differ from the synthesised netlist:
           u_context_store.banks[1].fields[4].field.macro/wd_in[42], u_context_store.banks[0].fields[4].field.macro/wd_in[42]

Bit 42 of the context store's field 4 is fingerprint bit 0, so equivalence sees the change at exactly its two store
inputs and nowhere else.

Not checked in the trials
-------------------------

The hops from the 14 QN nets to the next scan inputs were not read one by one; sign-off's hold in shift mode at FF
(+4.2 ps, the same ring node path as release 1.3) covers them as a whole.
