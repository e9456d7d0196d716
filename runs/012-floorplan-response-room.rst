Second placement: room for the response stream
==============================================

This run placed the same netlist as the first floorplan run with the changes that run decided: the
store as far west as the request column allows, item buffer channels of 14.4 um, a 17.28 um band
under the item buffer, and one west edge for all three store rows. The outline is unchanged at a core
of 266.112 x 166.320 um.

Macro placement
---------------

Coordinates are the lower left corner of each macro in um, with the die origin at 0, 0. In every
pair the west macro is MY and the east macro R0.

==============================  ==========  ==========  ========
pair                            west x      east x      y
==============================  ==========  ==========  ========
store field 5 (address)         36.342      63.828      19.440
store field 6 (state)           84.564      112.050     19.440
store field 4 (hash)            132.786     160.326     19.440
store field 2 (key word 2)      36.342      63.828      66.960
store field 3 (key word 3)      84.564      112.050     66.960
store field 0 (key word 0)      36.342      63.828      112.320
store field 1 (key word 1)      84.564      112.050     112.320
item buffer lanes 0 and 1       204.174     226.908     21.600
item buffer lanes 2 and 3       239.274     262.062     21.600
item buffer lanes 4 and 5       204.174     226.908     58.320
item buffer lanes 6 and 7       239.274     262.062     58.320
completion halves 0 and 1       185.922     237.168     110.160
==============================  ==========  ==========  ========

The request column is 30.0 um of rows wide, the gap between the row of three pairs and the item
buffer 27.1 um, and the gap between the item buffer and the completion pair 18.2 um.

Before and after
----------------

============================================  ===========  ===========
figure                                        first run    this run
============================================  ===========  ===========
request column                                38.2 um      30.0 um
gap, row of three pairs to item buffer        26.2 um      27.1 um
item buffer channel                           10.8 um      14.4 um
routability-weighted congestion (GPL-1005)    1.128        1.094
placement area after inflation (GPL-1014)     +13.2%       +12.0%
cell density, request column                  0.21         0.19
cell density, response gap beside row 0       0.64         0.64
cell density, item buffer channels            0.51, 0.57   0.60, 0.43
worst setup slack after placement             -282 ps      -311 ps
============================================  ===========  ===========

The densities in the crowded regions sit at the placer's target either way, so they say little. The
congestion figure is the one that moved. Timing is set by the RTL's long paths, not by this change.

Floorplan check
---------------

``scripts/check_floorplan.tcl`` passed every check on this database::

    PASS  utilization: core 266.112 x 166.320 um, die 274.752 x 174.960 um, aspect 1.600,
          utilization 53.79% of the synthesized area
    PASS  macros: 24 macros in R0 or MY, inside the core, on grid, no overlap, request column 30.0 um
    PASS  keepouts: halos of 2.0 um free of cells, 1932 short rows beside macros, all with taps
    PASS  pins: north 837, south 656, west 132, east 36, every port on its side
    PASS  scan chains: 16 chains hold all 11375 registers
    PASS  layers: routing M2 to M7, signal pins within M1 to M7, supply pins VDD and VSS on M8 M9 only

Chains 0 to 14 hold 730 or 731 ``clk`` registers each and chain 15 the 413 ``ring_clk`` registers.
On the first database the scan check had failed every chain, because it counted functional output
ports such as ``rreq_data[22]`` as chain ends. It now follows only scan inputs and ``scan_out``.

The check was then run on a broken copy by ``tests/cases/floorplan_bad/run.sh``, which moves
``hreq_valid`` to the south edge and turns the first context macro to R180. It failed as it should::

    FAIL  macros: store.banks\[0\].fields\[0\].field.macro is R180, not R0 or MY
    FAIL  macros: store.banks\[0\].fields\[0\].field.macro at (36.342, 70.320) is off the placement grid
    FAIL  macros: store.banks\[0\].fields\[0\].field.macro has 138 pins off the M4 tracks
    FAIL  macros: store.banks\[0\].fields\[0\].field.macro overlaps store.banks\[0\].fields\[2\].field.macro
    FAIL  pins: hreq_valid at (68.688, 0.000) is on the south edge, west half; expected north west half

The test runs outside the flow's environment, so its layer check also fails for want of
``MIN_ROUTING_LAYER`` and ``MAX_ROUTING_LAYER``. The test looks only for the two edits.

Not checked
-----------

Global routing was not run, so the congestion figure is the placer's estimate. The same scratch
corrections of the constraints as in the first run applied.
