First placement of the real netlist on the scripted floorplan
=============================================================

This was the first run of ``flow/floorplan.tcl``, ``flow/pins.tcl``, ``flow/macros.tcl`` and
``flow/pdn.tcl`` on the synthesized netlist (11,375 scan flops after the swap), through global and
detailed placement at 4 threads. It decided the channel widths and where the spare width of the
core goes.

Outline
-------

The synthesized area replaced the plan's estimate of 6,200 um2 of standard cells::

    Outline (derived)
      standard cells         8618.0 um2
      macros (24)           15190.7 um2
      core                  266.112 x 166.320 um, 44259.7 um2
      die                   274.752 x 174.960 um
      utilization             53.79 %
      aspect ratio            1.600

The core is 14 um wider and 9 um taller than the plan's 252 x 157 um. The die adds a 4.32 um margin on
every side for the pins.

What the picture showed
-----------------------

We rendered the placed database with ``scripts/placement_boxes.tcl`` and
``scripts/placement_image.py`` and measured the cell density by region from the same boxes.

============================================  =======
region                                        density
============================================  =======
request column (west of the store)            0.21
response gap beside the row of three pairs    0.64
item buffer channels (10.8 um)                0.51 to 0.57
============================================  =======

The request column was 38.2 um wide and mostly empty apart from the host request registers at the
top, the ring node by its pins and issue at the bottom. The 512-bit response datapath filled the gap
between the store and the item buffer and the band along the south edge under the response pins.
The item buffer channels will also take the hold buffers at the macro inputs (about five per input),
which are not in the netlist yet.

Global placement ended at an overflow of 0.0999 with a routability-weighted congestion of 1.13::

    [INFO GPL-1005] Routability final weighted congestion: 1.1275
    [INFO GPL-1014] Final placement area: 10277.76 (+13.16%)

Changes
-------

* The store now sits as far west as the request column allows (30 um of rows plus the 2 um halo), and
  the response gap takes the rest, instead of splitting the spare width evenly.
* The item buffer channels went from 10.8 to 14.4 um.
* The band under the item buffer went from 12.96 to 17.28 um, for the ingress registers under the
  response pins.
* The three store rows now share one west edge. Before, rows 1 and 2 were each centered in their own
  free width and their channels did not line up with those of row 0.

Not checked
-----------

This netlist came from our own synthesis in ``build/floorplan/``. Its constraints needed the
instance names of the two clock-domain crossings corrected in a scratch copy
(``u_core_config`` and ``u_ring_node`` against the RTL's ``configuration`` and ``ring``), and the
supply check after the power grid was left out. That check failed on tie cells that
``repair_tie_fanout`` had put off the rows before the macros were placed, which detailed placement
legalizes later. Timing is not judged here.
