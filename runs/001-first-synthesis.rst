First synthesis of the complete RTL
===================================

The first complete RTL went through ``make synth`` with the settings in ``flow/config.mk``: the slow
corner, an empty adder map, ``SYNTH_ARGS = -noabc``, ABC's speed script at 941 ps and LVT, RVT and
SLVT in that order. Yosys read every file of ``design.json`` through read_slang without an error, and
the constraints passed ``check_setup`` before the scan swap::

    [INFO FLW-0911] synthesis: check_setup is clean.
    [INFO FLW-0901] Scan swap: 11459 flops replaced by their scan twins.

Cell count
----------

The netlist holds 57,885 cells, where the plan expects about 48,000 as placed, repair, tree and hold
buffers included. We are therefore about 20% over the plan before any buffer is added, and the placed
count will be higher still. Nothing was cut or added to move the figure.

===========================  ========
item                         figure
===========================  ========
cells (Yosys ``stat``)       57,885
flops                        11,459
logic cells                  34,449
buffers and inverters        12,047
clock gates                  30
standard cell area           7,870 um2
same, after the scan swap    8,705 um2
macro area (24 macros)       15,191 um2
===========================  ========

To see where the cells go, we mapped the same RTL once more with the hierarchy kept (LVT only, same
flop mapping). That run gave 57,812 cells:

======================  ======  =====
unit                    cells   flops
======================  ======  =====
u_context_store         19,366  3,438
u_response_ingress      15,272  3,532
u_intake                 8,968  1,347
u_completion             7,205  2,087
u_issue                  2,925    118
u_core_config            2,028    518
u_ring_node              1,723    411
u_item_buffer              311     43
reset synchronizers         14      4
======================  ======  =====

Inside the context store, the six 512-way decoders take 595 cells each and the two write-back queues
1,684 each. The CRC-32C data term in the response ingress takes 5,239 cells. The hierarchical run
also has 8,005 INVx1 cells. Most of them restore the polarity of a flop, because every flop we may use
has only a QN output (DFFHQx4 is kept out since it has no scan twin).

Flavours
--------

ABC does not keep LVT as the main flavour. It chose RVT for 67% of the cells, LVT for 22% and SLVT for
11%, well within the SLVT limit of 28%.

Open points
-----------

* The count is over the plan's planned size. The outline already follows the synthesized area, so
  the floorplan is not short of room, but the runs table and the planned size need the new figure.
* Whether RVT as the majority flavour is acceptable, or whether synthesis should leave RVT out, is not
  decided. No run without RVT has been made.
