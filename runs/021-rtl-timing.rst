RTL timing at the slow corner
=============================

We timed the RTL at the slow corner (SS, 0.63 V, 100 C) against the 941 ps clock and shortened its
long paths in the RTL, before the floorplan work goes further. Each netlist went through
``make place`` (synthesis, floorplan, global and detailed placement) and was timed in OpenSTA inside
openroad. The timer read ``constraints/func.sdc`` on the placed database, the SS NLDM libraries of
all three flavours with the three macro libraries, and ``estimate_parasitics -placement`` with the
platform's layer RC. Clocks are ideal. Derates and uncertainty are those of the constraints: 5% on
cells and nets, 10% on the macros and 28 ps of setup uncertainty.

The two final runs below used one copy of the flow scripts and constraints, so the outline, macro
placement and pins are the same in both. Only the RTL differs.

Results
-------

=============================================  ==============  ==============
figure                                         before          after
=============================================  ==============  ==============
worst slack, synthesized netlist, no wires     +41.7 ps        +149.5 ps
worst slack, placed                            -261.8 ps       +8.6 ps
total negative slack, placed                   -319,859.6 ps   0.0 ps
violating endpoints, placed                    2,155           0
flops after synthesis                          11,459          11,773
cells after synthesis                          57,885          55,181
standard cell area after the scan swap         8,705 um2       8,576 um2
``FIGURE lookup_interval`` (workload run)      7.643           7.646
=============================================  ==============  ==============

The worst path before was the context read of a response beat, 16 cells from the RSP0 context
register to the address pins of the context store::

    Startpoint: u_response_ingress.lookup_context[0]$_DFF_P_
    Endpoint: u_context_store.banks[1].fields[0].field.macro
      Fanout   Cap  Slew Delay  Time   Description
         2     2    37    64    64 ^ u_response_ingress.lookup_context[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        50    49   138   117   389 ^ place13860/Y (BUFx5_ASAP7_75t_L)
        53    48   131   113   502 ^ place13859/Y (BUFx5_ASAP7_75t_L)
         3    18   112    84   965 v _62998_/Y (AO21x2_ASAP7_75t_R)
                    36    13  1125 v u_context_store.banks[1].fields[0].field.macro/addr_in[1] (fakeram_256x64)
                              -262   slack (VIOLATED)

The context bit first went through five buffers (500 ps) to the selects of the 512-to-1 read of the
outstanding flag, whose result then steered the bank arbitration and the address mux. The ten worst
classes of path all started at that register. After the changes the worst classes are these (a bus
counts once):

====  ========  =========  ==================================================================
rank  slack     endpoints  start and end
====  ========  =========  ==================================================================
1     8.6 ps    512        ``u_context_store.lookup_outstanding`` to ``item_kind[*]``
2     25.0 ps   511        ``u_context_store.lookup_outstanding`` to ``pending[*]``
3     35.2 ps   18         ``u_context_store.lookup_outstanding`` to the queue head copies
4     35.7 ps   1          ``hreq_valid`` (port) to ``u_intake.hreq_ready``
5     35.8 ps   39         ``u_context_store.lookup_outstanding`` to ``u_intake.request_mask[*]``
6     39.7 ps   3          ``hreq_valid`` (port) to ``u_intake.request_mask[*]``
7     42.9 ps   1          ``u_core_config.event_count`` to ``scan_out`` (output budget)
8     49.0 ps   9          ``u_context_store.pending[*]`` to ``u_issue.pick_context[*]``
9     63.9 ps   1          ``u_response_ingress.port_member[*]`` to ``u_context_store.skid_item``
10    71.3 ps   4          ``u_intake.request[*]`` to ``scan_out`` (output budget)
====  ========  =========  ==================================================================

The first, second, third and fifth run from the response read grant through the bank arbitration
to the 512-bit pending and kind updates and to the intake write grant. The worst slack of the
synthesized netlist after the changes (+149.5 ps) is the ``rsp_tready`` output, whose register now
also enables the 48 decoded context flops. The net is unbuffered before placement, and after
placement the path is not among the worst 25.

Causes and fixes
----------------

Every path that failed crossed the die or fanned out to 512 loads. We fixed them at the cause, in
the order they surfaced. Four placements in between, on the flow scripts of their day, showed the
next layer of paths as each layer was removed, so the first slack below comes from the run in which
the path was worst. The last column is the worst slack into the same endpoints in the final run.

=====================================================  ==========  ==============  ============
path                                                   first seen  slack then      final run
=====================================================  ==========  ==============  ============
RSP0 context to the context store address pins         before      -261.8 ps       +125.6 ps
``retry_limit`` to the record queue                    between     -106.2 ps       +126.7 ps
``skid_valid`` to the RSP0 data                        between     -77.7 ps        +499.7 ps
queue head pointer to the pending bits                 between     -54.2 ps        +25.0 ps
pending bits to the round-robin pick                   between     -46.6 ps        +49.0 ps
decision to the event counters                         before      -26.5 ps        +166.4 ps
pick register to the READ's response kind              between     -3.4 ps         +368.2 ps
resume slot pointer to the compare result              before      -2.7 ps         +91.2 ps
=====================================================  ==========  ==============  ============

Flag read at RSP0
   RSP0 read the READ outstanding and response kind flags of its context from the 512-entry flop
   array, and the result steered the bank arbitration and the address of 14 macros. The flags are
   now read once, for the beat in the port register, and travel with the beat through the skid
   entry and RSP0. Each copy is corrected in any cycle in which the array changes for its context,
   so it always equals the array. The port register also keeps the context as a one-hot group and
   member, which makes the read an AND-OR without a binary fanout tree.

RSP0 data select
   ``skid_valid`` selected all 512 bits of the RSP0 data, and repair strung eight buffers one after
   another. Eight copies of it now serve one 64-bit lane each. Each copy has its own feedback, so
   synthesis keeps them apart.

Decision at RSP4
   ``retry_limit`` came from ``core_config`` at the far side of the die into the at-limit compare,
   ahead of the record and write-back data. The compare is now a register beside ``state_4``. The
   counter strobes and the context release, which also left the decision for the far side, are
   registered where they arrive.

Context store arbitration
   The issue read request, the write-back queues' ``urgent`` and ``not_empty``, and the context and
   kind of each queue's head now come from flops. The head copy feeds the 512-bit pending and kind
   updates without the queue's 4-to-1 mux.

Issue
   The round-robin pointer is kept with its one-hot group, member mask and later-group mask, and the
   search past the pointer and the wrap-around search run side by side with one-hot selects. The
   response kind of a READ is read one cycle after the grant from a one-hot copy of the context. It
   cannot change in that cycle, because a context that is being issued has no write-back or intake
   write waiting.

Bucket compare and intake
   All eight slot pointers are compared with the resume pointer in parallel, so the resume slot's
   8-to-1 mux is gone from the slot search. In intake the hash chunk and start value are loaded a
   cycle ahead, and the 42-bit bucket adder, which sat between the write register and the macro
   write data, has its own cycle before the write is offered to the store.

Cycle-level changes
-------------------

The response path keeps its stages and its cycle count, so the twelve-cycle bound is unchanged. Four
things now happen one cycle later than before, all within Interface of the lookup engine:

* each counter increment,
* the return of a released context to the free map,
* the first decision that uses a new ``retry_limit``,
* the intake write, which is offered to its bank one cycle after the hash ends. ``hreq_ready`` can
  therefore stay low one cycle longer after a request whose write would have been granted at once.
  Intake still takes one request every four cycles.

Checks
------

``tb/run.sh all`` passed all twelve runs after every change, and ``scripts/sim_reset_x.sh`` passed
in Icarus. ``verilator --lint-only -Wall`` is as clean as it was. Outside the repository we also ran
the following on the changed modules.

=====================================================  =========================================
check                                                  result
=====================================================  =========================================
flag copies equal the array (SymbiYosys, k-induction)  proved; a dropped correction fails
head copy equals the queue head (SymbiYosys, PDR)      proved; a wrong index fails
new round-robin picker against the old one (PDR)       proved; a wrong reset mask fails
bucket compare, issue credit flag (Yosys equiv)        proved equal to the old modules
flag, head and kind copies asserted in the testbench   0 errors in 45,061 checks
=====================================================  =========================================

Each of these was also run once on a broken copy and failed there. After the final run,
``intake.sv``, ``write_back_queue.sv`` and ``round_robin_picker.sv`` were reworded for Icarus and
lint, and ``context_store.sv`` got a lint comment. Yosys equiv and the picker proof show the three
files equal to what was placed.

Not checked
-----------

Hold, the fast corner, the clock tree, routing and extraction are not covered, and neither is scan
shift. Placed slack moves by tens of picoseconds between floorplan versions (one RTL gave +1.6 ps,
and the next, with more fixes in, -54.2 ps on the next floorplan), so the final figure is one
sample. The whole design was not compared with the old RTL by
an equivalence check, because the cycle-level changes above rule it out. Those paths were covered
by the testbench only.

The flow's own post-placement report on the final runs gave -924.3 ps (after) and -928.1 ps
(before), on paths that start at ``scan_en``. The flow times ``scan_en`` as a switching input from
the floorplan on (see Scan enable left free in the flow), while our timer reads
``constraints/func.sdc`` with its case analysis, so it does not see those paths. They are not an RTL
matter and were left alone.
