Integration of the lookup engine
================================

The lookup engine sits between the host interface of the NIC and its transport engine, with one instance per NIC. It takes
lookups from the host on ``hreq_*``, sends RDMA READs to the transport engine on ``rreq_*``, takes the responses on ``rsp_*``
and returns the results on ``cpl_*``. Its configuration and counters are reached through the NIC's register ring. These notes
cover what the block expects from the logic around it. The port list, formats and register map are in Interface of the
lookup engine.

Transport engine and credits
----------------------------

The engine has no ready input for READs. It sends a READ only when it holds a credit, and the transport engine must take every
READ in the cycle in which ``rreq_valid`` is high. The credit rules are given in Interface of the lookup engine, READ request.

``rreq_active`` tells the transport engine whether the engine's credits and READs are live. The transport engine must keep
this contract:

- grant credits (``rreq_credit`` pulses) only while ``rreq_active`` is high,
- when ``rreq_active`` falls, take back every credit that it has granted to the engine and drop every READ of the engine that
  is still outstanding,
- once ``rreq_active`` rises again, start from zero credits and grant afresh.

The engine clears its own credit count when the core reset starts, and pulses sent while the synchronized reset is still
active would be lost. Without the contract the credits lost at each core reset would never come back, and issue would stop
once none were left. A response that still arrives for a dropped READ does no harm. It is counted as unexpected and dropped.

Responses are AXI4-Stream beats tagged by context in ``rsp_tid``, and the transport engine must send them as Interface of the
lookup engine, Responses, describes.

Resets
------

The block has one reset per clock domain, ``rst_n`` for ``clk`` and ``ring_rst_n`` for ``ring_clk``. Both are active low and
may be asserted asynchronously, each without the other. The timing at the ports is given in Interface of the lookup engine,
Resets.

A core reset alone abandons every lookup in flight and none of them completes, so the host must treat them as lost. The
engine lowers ``rreq_active`` for the length of the reset. The configuration survives in the ring node and is sent to the
core again without any action on the ring, after which ``hreq_ready`` rises. The counters restart at 0, and bit 3 of
``status`` records the reset.

A ring reset alone returns the registers to their reset values and sends that configuration to the core, so ``enable`` falls
and the engine stops taking requests. Lookups in flight complete and the counters are kept. The ring master must write
``table_mask`` and ``retry_limit`` again and set ``enable``.

Configuration ring
------------------

The ring node serves frames whose node field equals the parameter ``RING_NODE_ID`` (default 0x01), and passes every other
frame on. Each node on the NIC's ring must get its own identifier. The node registers every frame, so the engine adds one
``ring_clk`` cycle to the ring's loop. Before any traffic, the ring master must write ``table_mask`` and
``retry_limit`` and then set ``enable`` (see Interface of the lookup engine, Registers).

Table writer
------------

The engine reads the hash table in remote memory without any lock, so the host's table writer must keep every slot
readable at any time. From release 1.4 it adds an item to slot 0 to 6 of a bucket in three steps:

1. It claims a free slot with one atomic compare-and-swap of the slot's 64-bit word, which sets ``occupied``, leaves
   ``deleted`` clear and writes the new item's pointer with fingerprint 0.
2. It writes the item, trailer included.
3. It writes the slot's real fingerprint, last.

The writer computes the fingerprint as the engine does, from hash bits 63:50 of the key, and uses 1 where those bits are
all zero (Interface of the lookup engine, Hash and bucket). No finished slot then holds fingerprint 0, and a lookup
passes over a claimed slot as over any slot of another fingerprint, without reading its item. For example, the first key
in ``tests/cases/fingerprint_zero/keys.hex`` hashes to 0x0003D60729A2BDFF, so its fingerprint is 1.

About one key in 16,384 has hash bits 63:50 all zero. Releases 1.0 to 1.3 give such a key fingerprint 0, so they do
not find it in a table written by this rule, and its lookups read the unfinished item of any claimed slot on their way.
A table writer that claims slots this way therefore needs release 1.4.

Clocks and port budgets
-----------------------

``clk`` runs at 941 ps and ``ring_clk`` at 4 ns, with no phase relation between them. The insertion delay of ``clk`` inside
the block is held to the limit given in Plan of the lookup engine, Clock tree, so that it matches the transport engine and
queue manager that it is balanced against.

Every port is registered inside the block. The budgets below give the delay outside the block, measured from the mean
arrival of the clock at the block's registers. For example, the host may use up to 425 ps of the cycle to deliver
``hreq_data``, and the host's path from the ``cpl_data`` pins to its own register may take up to 375 ps. The minimum delay
outside is 0 at every port.

==============  ====================================  ============  ===========  ============
interface       ports                                 clock         input delay  output delay
==============  ====================================  ============  ===========  ============
host request    ``hreq_*``                            ``clk``       425 ps       425 ps
completion      ``cpl_*``                             ``clk``       375 ps       375 ps
READ request    ``rreq_*``                            ``clk``       500 ps       500 ps
response        ``rsp_*``                             ``clk``       470 ps       470 ps
ring            ``ring_*``                            ``ring_clk``  1.6 ns       1.6 ns
others          ``rst_n``, ``scan_*``, ``test_mode``  ``clk``       500 ps       500 ps
==============  ====================================  ============  ===========  ============

In scan shift every port has 4 ns. The resets are asynchronous inputs. Their budget only bounds the arrival of the reset
edge, and the synchronizers take care of the rest.

Every input is assumed to be driven by a ``BUFx4_ASAP7_75t_L``, and every output to drive 5 fF. The parent must keep to both,
which in practice means a buffer or register close to each pin.

With the block's timing models, a budget becomes a delay at the block's pin by way of the mean clock arrival of the
corner (``lookup_engine_CORNER.arrival`` beside each model). An input's delay at the pin is its budget plus the mean
arrival, and an output's is its budget less the mean arrival. At TT, for example, ``hreq_data`` arrives at most
425 + 184 = 609 ps after the edge of ``clk`` at the block's pin (the database of release 1.5, runs/064). The read-back of ``make views``
times the models this way.

Clock insertion
^^^^^^^^^^^^^^^

The parent balances ``clk`` at the block's pin against its own registers, using the insertion delay below. Inside the
block the pin drives one input, a ``BUFx24`` root buffer placed beside it, so the parent's driver sees a short wire and
a small load.

The figures below are those of the database of release 1.5 (runs/064), the views' columns from ``make views`` on it,
with the tree described in Plan of the lookup engine, Clock tree (297.8 ps and 53.0 ps over every sink at SS,
extracted). Release 1.4 (runs/063) had 248.4, 195.2 and 167.3 ps of mean arrival at sign-off and 229.6, 182.7 and
158.6 ps in its views, with clock tree paths of 201.5 to 257.9 ps at SS. Release 1.3 (runs/060) had 248.8, 196.4 and 169.0 ps of mean arrival at sign-off and 230.0, 183.9 and
160.3 ps in its views, with clock tree paths of 200.8 to 253.0 ps at SS. Release 1.2 (runs/058) had 244.2, 192.9 and 166.4 ps of mean arrival at sign-off and 225.3, 180.4 and
157.7 ps in its views. Release 1.1 (runs/055) had 240.3, 189.5 and 163.2 ps of mean arrival at sign-off and 221.4, 177.0 and
154.6 ps in its views, release 1.0 (runs/051) 239.9, 191.9 and 167.7 ps at sign-off; runs/045, with the stock tree,
had 333 ps, 257 ps and 217 ps at sign-off.

=======  ====================  ====================  ============================  =====================
corner   mean arrival,         mean arrival,         clock tree paths of the       mean arrival of
         sign-off              views                 model, shortest to longest    ``ring_clk``, views
=======  ====================  ====================  ============================  =====================
SS       249.0 ps              230.1 ps              201.7 to 264.2 ps             77.1 ps
TT       196.4 ps              183.9 ps              161.2 to 214.9 ps             62.0 ps
FF       169.0 ps              160.3 ps              139.1 to 190.2 ps             54.6 ps
=======  ====================  ====================  ============================  =====================

Sign-off counts the ``BUFx4_ASAP7_75t_L`` that drives ``clk`` in the constraints, and the views leave it out, because
``write_timing_model`` would add its delay to every arc. The difference between the two columns (18.9 ps at SS,
12.5 ps at TT, 8.7 ps at FF) is that buffer, which drives only the root buffer's input. The model's range is its minimum and
maximum clock tree path for a rising edge at the ``clk`` pin, and it is what a parent's tree builder sees of the block.
Sign-off's mean arrival of ``ring_clk`` is 101.6, 77.9 and 65.8 ps.

Placement and supply
--------------------

.. code-block:: text

   north   host request (hreq_*, west half), clk (middle), completion (cpl_*, east half)
   south   READ request (rreq_*, west half), response (rsp_*, east half)
   west    ring (ring_*)
   east    rst_n, scan_en, test_mode, scan_in, scan_out

The block should be placed with its north edge toward the host interface and its south edge toward the transport
engine. The abstract LEF gives every signal pin as a 24 nm by 192 nm shape at the die edge.

In release 1.0 each link's pins were spread in bus order over its half edge. From release 1.1 the pins of each half
edge are in the order of the logic behind them (Plan of the lookup engine, Pins), three tracks (144 nm) apart and
packed where that logic sits, so a bus is no longer in bit order along the edge and the handshake pins sit among their
data pins (``hreq_valid`` at x = 54.30 um instead of 5.68 um). The sides, halves, layers and shapes stay. The abstract
LEF of the release gives every position, and ``doc/pins.csv`` lists them, written from the LEF of runs/064 by
``scripts/pin_table.py`` (``make pin-table``). The pin order changes again only with a new ``flow/pin_targets.tcl``,
which is named in the release notes. Each port's buffer sits beside its pin, so the pin capacitance of an input is that
of one ``BUFx2_ASAP7_75t_L`` input and the port net is about a micron long.

=====  =====  ===========
edge   layer  signal pins
=====  =====  ===========
north  M5     838
south  M5     656
west   M4     132
east   M4     35
=====  =====  ===========

The die is 274.752 by 174.960 um. ``VDD`` and ``VSS`` are brought out as 1.6 um straps at a pitch of 10.8 um for each net,
horizontal on M8 across the core (15 of ``VDD`` and 16 of ``VSS``) and vertical on M9 (25 of each). The abstract obstructs
M1 to M9 over the whole outline, because signals inside the block use M1 to M7 and the grid uses every layer up to M9, so
the parent's signals route around the block and its grid lands on the block's M8 and M9 straps.

IR drop
^^^^^^^

The block's share of the static IR drop is 3% of the supply per rail (21 mV at 0.70 V), counted from its M8 and M9 pins
down. Sign-off measured 1.14% (7.98 mV) with the workload's activity, 179.0 mW in all, and the grid fed at the M9 pins
(runs/064). The drop in the parent's grid down to those pins adds to the block's, so the parent must hold its own share
separately.

Test pins and scan chains
-------------------------

In functional operation ``scan_en`` and ``test_mode`` are held at 0. In scan shift both are 1 and both clocks run at 10 ns,
with 4 ns budgets at every port. ``test_mode`` also bypasses the reset synchronizers, so the resets act directly during
test. Every scan flop is an ``SDFH`` cell with only an inverted output, so a chain with an odd number of flops returns its
pattern inverted. The chains of the final netlist, as traced and shifted by ``scripts/scan_shift_sim.sh`` on the release
database (runs/064), are these. The 48 spare flops are on no chain.

===============  ============  =====  ========
chains           clock         flops  inverted
===============  ============  =====  ========
0 to 6, 8 to 13  ``clk``       758    no
7, 14            ``clk``       759    yes
15               ``ring_clk``  417    yes
===============  ============  =====  ========

Chain *i* runs from ``scan_in[i]`` to ``scan_out[i]``, and the order of its flops is in the stitcher's report
``build/orfs/reports/asap7/lookup_engine/base/scan_chains.txt``. Each of the 32 scan ports has a ``BUFx2_ASAP7_75t_L`` of
its own, placed by the stitcher on the core edge beside the pin, so no scan pin meets a flop directly. In runs/045,
before these buffers, five ports met a flop directly, which sign-off's electrical check flagged. With them, the
electrical check passes in the release run (runs/064).

Views
-----

``make views`` writes the views of the final layout to ``build/views``. The timing models, constraints and SPEF come
in the three corners of the kit's Liberty.

======  ===========  ========
corner  supply       junction
======  ===========  ========
SS      0.63 V       100 C
TT      0.70 V       25 C
FF      0.77 V       0 C
======  ===========  ========

=================================================  ==========================================================================
file                                               contents
=================================================  ==========================================================================
``gds/lookup_engine.gds``                          the flow's ``6_final.gds``, with the SRAMs as the kit gives them, empty
                                                   cells under their names
``lef/lookup_engine.lef``                          abstract from ``write_abstract_lef``: pins, supply straps on M8 and M9,
                                                   M1 to M9 obstructed
``lib/lookup_engine_CORNER.lib``                   timing model of the functional mode for setup, one corner each, with
                                                   the late arcs
``lib/lookup_engine_CORNER_early.lib``             the same model for hold, with the early clock-to-output arcs
``lib/lookup_engine_CORNER.arrival``               mean arrival of ``clk`` and ``ring_clk`` at the registers, in ps, for the
                                                   port budgets
``netlist/lookup_engine.v``                        final netlist without fillers, decaps and taps
``netlist/lookup_engine_physical.v``               every instance, with supply pins
``spef/lookup_engine_CORNER.spef``                 extraction with the platform's rules
``sdc/func.sdc``, ``shift.sdc``, ``common.sdc``    the mode constraints as sign-off reads them
``sdc/lookup_engine_func_CORNER.sdc``              the functional constraints as the model was written, resolved to
                                                   register pins, without a driving cell on the clock ports
``readback/flat_CORNER.txt``                       slack of every port in flat timing, setup and hold, rise and fall
``readback/model_CORNER.txt``                      the same, timed with the models in a parent
``readback.txt``                                   the read-back's figures
=================================================  ==========================================================================

ASAP7 has one set of extraction rules, so the three SPEF files are the same. The corners differ in the cells' Liberty.
The mode constraints need ``/opt/signoff/sdc.tcl`` and a timed layout, because the port budgets count from the mean
clock arrival, which they measure on the layout.

Timing models
^^^^^^^^^^^^^

Each corner has two models. ``lookup_engine_CORNER.lib`` holds the late arcs and serves setup, and
``lookup_engine_CORNER_early.lib`` holds the early clock-to-output arcs and serves hold. Their input checks are the
same. A parent reads both for every corner, in OpenSTA for example:

.. code-block:: tcl

   read_liberty -corner ss -max lookup_engine_SS.lib
   read_liberty -corner ss -min lookup_engine_SS_early.lib

It applies the port budgets from the mean arrival of the corner, as in Clocks and port budgets, and adds no driving
cell on the block's inputs, because the arcs already hold the ``BUFx4_ASAP7_75t_L`` of the budgets. The
clock-to-output tables are indexed by the whole net. The timer adds the output pin's capacitance, which is the block's
own wire, to the parent's load. A parent that reads only the late model times output hold on the late
clock-to-output, which reads up to 189 ps too well at SS (runs/051), and the read-back fails on it.

``write_timing_model`` times its arcs without derates, port delays or port loads, whatever the session has set, and
writes a single clock-to-output arc, the late one. We therefore do not hand its model over as it is.
``scripts/views_arcs.py`` takes it, with the flat port slack of the same session, and sets the arcs of every port and
transition so that a parent that applies the budgets as above reads exactly the flat slack. Flat timing here is the
functional constraints as sign-off reads them, derates and clock drivers included. With *T* the period of the port's
clock, *U* its setup or hold uncertainty (28 and 8 ps), *A* its mean arrival from the ``.arrival`` file, *B* the port's
budget (the ``-max`` one for setup, the ``-min`` one, 0, for hold) and *S* the flat slack, the arcs are these.

===========================  ======================
arc                          value
===========================  ======================
input setup check            T - U - B - A - S
input hold check             B + A - U - S
clock to output, late        T - U - B + A - S
clock to output, early       S + A - B + U
===========================  ======================

A clock-to-output table gives that value at the budgets' load of 5 fF plus the pin's capacitance. Flat timing is also
run with 1 fF and 20 fF on the outputs, and the table is corrected to those figures, linearly in load between them and
beyond, because the block's output wires make the flat delay grow faster with load than the driver's table that
``write_timing_model`` gives. With the tables moved at 5 fF alone, a probe outside the flow on runs/051 read output
setup up to 30.3 ps better than flat at 20 fF and output hold 7.3 ps better at 1 fF (TT).

The arcs thus carry the derates of the block's paths, the derate of the register clock that flat timing counts the
budgets from, and the share of the clock drivers. At TT, for example, the setup check of ``hreq_data[5]`` for a rising
input is -82.5 ps in the model of release 1.0 and -55.0 ps in the new one, and the clock-to-output of ``cpl_data[5]``
(rising, at 5.76 fF) is 392.1 ps in the old model, 387.4 ps late and 273.8 ps early in the new ones (runs/051).

The resets are timed like the other inputs. Their arcs give a parent the slack that the ``set_max_delay`` of the
constraints gives flat. ``scan_en`` and ``test_mode`` have no arc, since the functional mode holds them constant.

Read-back
^^^^^^^^^

The read-back times each corner's models in a parent that holds only the block, with the budgets applied as above,
and compares every port's slack, the worse of rise and fall, with flat timing, for setup and hold, and the outputs
again at 1 fF and 20 fF. It fails when a model reads better than flat by more than 2 ps at any port. ``make
views-readback VIEWS_MODELS=DIR`` times other models against the flat slack of the last ``make views``.

The models of release 1.2 were read back on its own database (runs/058): at every corner no port reads better than
flat timing by more than 2 ps, with a worst difference of 0.0 ps at the constraints' load and +0.2 ps of output hold
at 1 fF and 20 fF, as for release 1.1 (runs/055). On the release database of 1.0 (runs/051) the models of release 1.0 fail at every corner, and the
new ones pass. The table gives the worst difference over the ports there, model less flat, so a positive figure is a
model that reads better.

=======  ================  ================  ================  ================  ================
corner   input setup       input hold        output setup      output hold       reset setup
         1.0 / new         1.0 / new         1.0 / new         1.0 / new         1.0 / new
=======  ================  ================  ================  ================  ================
SS       +51.2 / 0.0 ps    +47.1 / 0.0 ps    +0.2 / 0.0 ps     +191.8 / 0.0 ps   +254.5 / 0.0 ps
TT       +37.6 / 0.0 ps    +35.3 / 0.0 ps    +1.0 / 0.0 ps     +139.9 / 0.0 ps   +201.6 / 0.0 ps
FF       +31.6 / 0.0 ps    +30.6 / 0.0 ps    +0.4 / 0.0 ps     +120.8 / 0.0 ps   +176.2 / 0.0 ps
=======  ================  ================  ================  ================  ================

With the models of release 1.0, all 928 timed inputs read better than flat by more than 2 ps for setup and for
hold, and all 663 timed outputs for hold. At the other loads the outputs compare as follows.

=======  ================  ================  ================  ================
corner   setup at 1 fF     hold at 1 fF      setup at 20 fF    hold at 20 fF
         1.0 / new         1.0 / new         1.0 / new         1.0 / new
=======  ================  ================  ================  ================
SS       -1.5 / +0.1 ps    +192.0 / +0.3 ps  +18.0 / +0.1 ps   +191.9 / +0.3 ps
TT       -1.2 / +0.1 ps    +140.2 / +0.2 ps  +24.3 / +0.1 ps   +139.5 / +0.2 ps
FF       -0.9 / +0.1 ps    +121.2 / +0.1 ps  +29.6 / +0.1 ps   +120.2 / +0.1 ps
=======  ================  ================  ================  ================

The new models read the worst port slack of flat timing at every corner. Release 1.2 (runs/058) against release 1.1
(runs/055) and release 1.0 (runs/051):

=======  ========================  ========================  ========================  ========================
corner   input setup               input hold                output setup              output hold
         1.2 / 1.1 / 1.0           1.2 / 1.1 / 1.0           1.2 / 1.1 / 1.0           1.2 / 1.1 / 1.0
=======  ========================  ========================  ========================  ========================
SS       53.8 / 7.2 / 21.7 ps      23.0 / 11.6 / 15.3 ps     65.1 / 51.3 / 46.7 ps     94.0 / 94.9 / 91.1 ps
TT       176.2 / 137.2 / 162.5 ps  15.1 / 5.4 / 10.7 ps      154.0 / 140.4 / 146.4 ps  60.8 / 63.3 / 60.8 ps
FF       217.3 / 191.8 / 228.9 ps  4.9 / 0.8 / 2.5 ps        205.5 / 193.3 / 205.9 ps  41.1 / 44.3 / 42.4 ps
=======  ========================  ========================  ========================  ========================

In release 1.2 the worst input setup path at SS is ``rsp_tid[2]`` into ``u_response_ingress.port_member[11]`` and the
worst input hold path at FF ``rsp_tdata[312]`` into ``u_response_ingress.port_data[312]``. In release 1.1 both were the
worst paths of the whole block at their corner (``hreq_valid`` into ``u_intake.hash_chunk[59]``, ``rsp_tid[4]`` into
``u_response_ingress.port_context[4]``); now the block's worst setup and hold paths are inside it (+12.1 ps and
+3.1 ps). The budgets are met as they stand.

We compared the flat port slack of ``make views`` once, outside the flow, with the timing report of the sign-off run
of runs/051, which gives the worst path of every register and output. The output slack agrees at all 663 outputs and
every corner. For an input the report only bounds the slack, by the registers whose worst path starts there, and no
input reads better than that bound. Before the flat timing had the clock drivers, 800 of those 880 inputs read
better than it for setup at SS by more than 2 ps (up to 3.3 ps).

The agreement of the new models is exact by construction at the budgets, drive and load of the constraints, and
within 0.3 ps at 1 fF and 20 fF, because a parent interpolates a table between its own load points, which do not
fall on those loads. Beyond 20 fF the tables follow the straight line, which nothing has checked. The input checks
are single values, as ``write_timing_model`` writes them, so they hold for the ``BUFx4_ASAP7_75t_L`` drive of the
budgets only. No margin needs to be kept on the ports.

The models list ``VDD`` and ``VSS`` as plain input pins, and the 64 constant bits of ``rreq_data`` (Interface of the
lookup engine, READ request) have no arc.

What is an estimate
^^^^^^^^^^^^^^^^^^^

The SRAM macros come with a typical view only. Every corner times them with that view, derated by 10% on top of the
5% of the cells, so any figure that includes a macro is an estimate:

- the delay of every path into or out of a macro at every corner,
- the load of the 32 macro clock pins on the tree (25 fF each), and with it the insertion delay and skew above,
- the macros' power, from their typical view and the 2.5 mW (256x64, 128x64) or 4 mW (64x256) that sign-off adds to
  each, 157.9 mW of the 179.0 mW measured in runs/064, and the IR drop that rests on it,
- the hold buffers at the macro inputs, sized against the typical view.

The macros have no layout in the kit, so the GDS holds them as empty cells and the parent's DRC and LVS can't see
inside them.

Changes since release 1.4
-------------------------

Release 1.5 is commit 0f14b8c, from runs/064, laid out anew from synthesis. The ports, the outline, the pins
(``doc/pins.csv``), the constraints and the port budgets are those of release 1.4. For a parent:

- Function: a counter read returns a value that the counter held within the previous 16 ``ring_clk`` cycles during
  and after a ring reset or a core reset of any length, also when the counters move during a ring reset (Interface of
  the lookup engine, Registers). A counter that a core reset clears from a non-zero value sets its status bit, as
  before. A write served less than 16 ``ring_clk`` cycles before a ring reset may not take effect (Interface of the
  lookup engine, Ring reset).
- Clock: the mean arrival of ``clk`` at sign-off is 0.6, 1.2 and 1.7 ps longer at SS, TT and FF than in release 1.4
  (table above), and the model's clock tree paths span 201.7 to 264.2 ps at SS (release 1.4 201.5 to 257.9). A parent
  balanced to release 1.4 should balance again with these figures.
- Port slack (flat, ``make views``): inputs 17.8 ps setup and 28.0 ps hold at SS, 3.3 ps hold at FF, outputs
  109.1 ps setup at SS and 43.9 ps hold at FF. No port of a model reads better than flat timing by more than 2 ps (at
  most +0.2 ps at 1 and 20 fF).
- Spare cells: 48 groups of 14 cells as in release 1.4, every logic cell within 44.3 um of a group.

Changes since release 1.3
-------------------------

Release 1.4 is commit e0eb424, from runs/063, laid out anew from synthesis. The ports, the outline, the pins
(``doc/pins.csv``), the constraints and the port budgets are those of release 1.3. For a parent:

- Function: fingerprint 0 is kept for claimed slots, so the host's table writer must follow the claim sequence above
  (Table writer). A table written that way needs release 1.4. A ring reset no longer clears the ring node's copies of
  the counters, so reads and status bits right after it reflect the counters (Interface of the lookup engine,
  Registers).
- Clock: the mean arrival of ``clk`` at sign-off is 0.4, 1.2 and 1.7 ps shorter at SS, TT and FF than in release 1.3
  (table above), and the model's clock tree paths span 201.5 to 257.9 ps at SS (release 1.3 200.8 to 253.0). A parent
  balanced to release 1.3 should balance again with these figures.
- Port slack (flat, ``make views``): inputs 44.5 ps setup and 29.7 ps hold at SS, 3.3 ps hold at FF
  (``ring_in_data[15]``), outputs 76.6 ps setup at SS and 45.5 ps hold at FF. No port of a model reads better than
  flat timing by more than 2 ps (at most +0.2 ps at 1 and 20 fF).
- Spare cells: 48 groups of 14 cells, each with an RVT ``BUFx2`` as its delay cell, every logic cell within 44.7 um of
  a group. The netlist holds no cell of the kit's don't-use list but the scan flops and clock gates.

Changes since release 1.2
-------------------------

Release 1.3 is commit 0b94c0e, from runs/060. The RTL is the same (frozen at 36ff547), and so are the ports, the
outline, the port budgets and the constraints. For a parent:

- Pins: five pins on the east edge moved, so that ``rst_n`` sits above the item buffer macros. ``rst_n`` went from
  84.972 to 94.956 um, and ``scan_en``, ``test_mode``, ``scan_in[8]`` and ``scan_out[8]`` each one place down (84.972,
  87.468, 89.964 and 92.460 um). Every other pin is where release 1.2 put it (``doc/pins.csv``).
- Clock: the mean arrival of ``clk`` at sign-off is 4.6, 3.5 and 2.6 ps longer at SS, TT and FF (table above), and the
  model's clock tree paths are narrower at SS (200.8 to 253.0 ps, against 193.3 to 251.6). ``ring_clk`` arrives 1.6 ps
  later at SS. A parent balanced to release 1.2 should balance again with these figures.
- Port slack: input hold at FF is 5.0 ps at worst (``ring_in_data[5]``), read as sign-off picks its reference register,
  and setup at SS has more margin (the block's worst setup path is internal, +23.5 ps).
- Timing models: written and read back as in release 1.2, two a corner; no port reads better than flat timing by more
  than 2 ps.
- Spare cells: 48 groups of 14 cells (672 instances), each with an ``HB4xp67_ASAP7_75t_R`` delay cell for a hold fix,
  every logic cell within 44.8 um of a group. They change nothing at the boundary.

Changes since release 1.1
-------------------------

Release 1.2 is commit 0609937, from runs/058. The RTL is the same (frozen at 36ff547), and so are the
ports, the outline, the port budgets and the constraints. For a parent:

- Pins: the same positions, layers and shapes as release 1.1 (``doc/pins.csv`` from the abstract LEF of runs/058
  equals that of runs/055), so a parent placed against release 1.1 keeps its pin-facing logic and routes.
- Port loads: unchanged, a buffer beside each pin.
- Timing models: written and read back as for release 1.1, two a corner; only their figures change.
- Clock: the insertion delay at the ``clk`` pin is 3.9 ps longer at SS, 3.4 ps at TT and 3.2 ps at FF than release
  1.1's (sign-off's mean arrival, table above), and the model's clock tree paths are narrower at SS (193.3 to 251.6 ps,
  against 186.7 to 250.3). ``ring_clk`` arrives 0.3 ps later at each corner. A parent balanced to release 1.1 should balance again
  with these figures.
- Port slack: more margin at every corner (table above), 53.8 ps of input setup at SS against 7.2 ps and 4.9 ps of
  input hold at FF against 0.8 ps.
- Inside the block, nothing a parent sees: the stage sessions of the flow read their wires before the constraints, the
  near-critical high-fanout nets have planned buffer trees, and the clock tree has more gate clones (592) with the
  clock pin slew at 48.5 ps at TT (59.5 ps in release 1.1).

Changes since release 1.0
-------------------------

Release 1.1 is commit 19af202, from runs/055. The RTL is the same (frozen at 36ff547), and so are the
ports, the outline, the port budgets and the constraints. For a parent:

- Pins: same sides, halves, layers and shapes, but new positions and a new order within each half edge (above, and
  ``doc/pins.csv``). A parent's pin-facing logic and any fixed routes to the block must be placed again.
- Port loads: each port's first or last cell is a buffer beside its pin, so the pin capacitance of an input is that of
  one ``BUFx2_ASAP7_75t_L`` input and the port net about a micron.
- Timing models: two a corner (late and early), which read each port's flat slack with the derates; the hand-kept
  margin of release 1.0's notes is gone. A parent must read the ``_early`` model for hold.
- Clock: the insertion delay at the ``clk`` pin is within 1 ps of release 1.0's at SS and 4.5 ps shorter at FF
  (sign-off's mean arrival, table above), and the model's clock tree paths are narrower (186.7 to 250.3 ps at SS,
  against 184.0 to 269.4). ``ring_clk`` arrives 15 ps earlier at SS. A parent balanced to release 1.0 should balance
  again with these figures.
- Port slack: the input margins are thinner (table above), most at ``hreq_valid`` (7.2 ps of setup at SS) and at
  ``rsp_tid`` (0.8 ps of hold at FF).
- Spare cells: 52 groups of 13 cells (676 instances) inside the block, for a later metal-only fix (Implementation
  flow, Spare cells). They have no port and change nothing at the boundary; the netlist holds them, with their inputs
  tied low and their outputs open.

What the parent must provide
----------------------------

- ``clk`` with the insertion delay balanced against the block, and ``ring_clk``, asynchronous to it.
- ``rst_n`` and ``ring_rst_n``, each able to reset its domain alone, with ``rst_n`` held low for the minimum given in
  Interface of the lookup engine, Core reset.
- A transport engine that keeps the credit contract above.
- A ring master that configures the block after power-up and after every ring reset, and a unique ``RING_NODE_ID``.
- Drivers and loads at the ports as assumed above, and the port budgets, judged flat or with both models of each
  corner.
- ``VDD`` and ``VSS`` on M8 and M9, with the parent's share of the IR drop.
- ``scan_en`` and ``test_mode`` at 0 in functional operation, and the 16 scan chains (``scan_in[i]`` to ``scan_out[i]``)
  connected to the tester's chains. Chain 15 is clocked by ``ring_clk``.
