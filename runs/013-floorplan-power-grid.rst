Power grid: M5 pitch and the upper mesh
=======================================

The first grid followed the platform below M7 (M5 and M6 straps at 5.4 um) and added an M7 to M9
mesh, with M8 and M9 at 21.6 um. We estimated its static drop on the second placement with PSM,
at the slow corner, with an input activity of 0.2 and no clock tree. The macros drew 95 mW by their
Liberty views, more than the 63 mW that the specification assumes, and the block 171 mW in all::

    Worstcase IR drop: 3.78e-02 V
    Percentage drop  : 5.99 %          (VDD)
    Percentage drop  : 6.19 %          (VSS)

Of the 449 cells above 3%, 410 sat in one store channel, between the two macros of key word 1, and the
worst of them were 3.5 um along an 18 nm rail from the only VDD strap in that channel. The rails,
not the mesh, set the drop.

Change
------

M5 now runs at 2.7 um, half the platform's pitch. Regenerated on the same placement, the worst drop
fell to 2.42%. M8 and M9 now run at 10.8 um as well, which costs nothing because no signal uses
them.

The third placement was run with the 2.7 um M5 pitch in the flow. On that database, with 186 mW at
the same activity:

==========================================  ==========  ==========
grid                                        VDD         VSS
==========================================  ==========  ==========
M5 at 2.7 um, M8 and M9 at 21.6 um          3.63%       4.08%
M5 at 2.7 um, M8 and M9 at 10.8 um          3.39%       3.70%
==========================================  ==========  ==========

The worst cells of this placement are XOR and XNOR cells of the CRC trees in the band above the
store, near the host request pins, and in the same store channel as before. A uniform input activity
of 0.2 grows through XOR trees, so these figures are likely above what the workload gives. The
denser M5 cost some placement room (routability-weighted congestion 1.094 before, 1.130 after, on
different placements).

Not checked
-----------

The drop is an estimate with a made-up activity and no clock tree. Sign-off judges it with the
workload's activity and feeds the grid only at the M9 pins. If it still reads above 3%, the next
step is M7 at 5.4 um. The grid's vias were checked against the DRC deck's cut spacing by their
parameters (V6 and V7 cuts 46 nm apart, V8 74 nm), but no DRC was run on the layout. pdngen drops
the M2 to M5 vias of the VSS strap at x = 34.275 um, which lies on the row ends beside the store's
west halo (254 PDN-0195 warnings); those row ends are fed from the next strap 2.7 um west.
The final grid (M8 and M9 at 10.8 um) has not been through a full placement run.
