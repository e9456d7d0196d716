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

Placement and supply
--------------------

.. code-block:: text

   north   host request (hreq_*, west half), completion (cpl_*, east half)
   south   READ request (rreq_*, west half), response (rsp_*, east half)
   west    ring (ring_*)
   east    clk, rst_n, scan_en, test_mode, scan_in, scan_out

The block should be placed with its north edge toward the host interface and its south edge toward the transport
engine. Pin counts and layers are given in Plan of the lookup engine, Pins.

``VDD`` and ``VSS`` are brought out as straps on M8 and M9. Signals inside the block use M1 to M7 and the grid uses every
layer up to M9, so the parent's signals route around the block. The block's static IR drop limit applies from its M8 and M9
pins down. The drop in the parent's grid adds to it, so the parent must hold its own share separately.

What the parent must provide
----------------------------

- ``clk`` with the insertion delay balanced against the block, and ``ring_clk``, asynchronous to it.
- ``rst_n`` and ``ring_rst_n``, each able to reset its domain alone, with ``rst_n`` held low for the minimum given in
  Interface of the lookup engine, Core reset.
- A transport engine that keeps the credit contract above.
- A ring master that configures the block after power-up and after every ring reset, and a unique ``RING_NODE_ID``.
- Drivers and loads at the ports as assumed above, and the port budgets.
- ``VDD`` and ``VSS`` on M8 and M9, with the parent's share of the IR drop.
- ``scan_en`` and ``test_mode`` at 0 in functional operation, and the 16 scan chains (``scan_in[i]`` to ``scan_out[i]``)
  connected to the tester's chains. Chain 15 is clocked by ``ring_clk``.
