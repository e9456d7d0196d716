Crossing exceptions lost in the scan swap
=========================================

This happened in a trial run of the flow scripts, before the RTL was complete, on a small netlist
with the same ports, the ring node and core_config instance names and one SRAM. It decided how the
scan swap and the constraints meet, so it is recorded here.

What we saw
-----------

``swapMaster`` refuses to turn a DFFHQNx1 into an SDFHx1, because the two cells have different pin
counts::

    [WARNING ODB-0045] Failed(termSize) to swap: DFFHQNx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_L

The swap script therefore deletes each flop and creates its scan twin under the same name, on the same
nets. It worked, but after placement the worst path was a ring input timed against one core period,
and no hold path was left at all::

    u_ring_node.ring_out_valid$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_SL)  919.78 1750.84 -831.06 (VIOLATED)
    worst slack min INF

The SDC that ORFS wrote after the swap showed why. Each crossing exception had lost its ``-to`` list,
because the register pins it named had been deleted, and had become a blanket exception on a clock::

    set_max_delay -ignore_clock_latency\
        -from [get_clocks {ring_clk}] 940.9999
    set_false_path -hold\
        -from [list [get_clocks {clk}]\
               [get_clocks {ring_clk}]]

Fix
---

The swap stays where it is, right after the netlist is read. The ``synth`` target now copies our own
``constraints/func.sdc`` over the SDC that ORFS writes after the swap, so the floorplan reads the
constraints afresh on the scan netlist, where the register names are the same. The floorplan's SDC
then kept every ``-to`` list, as in::

    set_max_delay -ignore_clock_latency\
        -from [get_clocks {clk}]\
        -to [list [get_pins {u_ring_node.cfg_data[0]$_DFFE_PP_/D}]\

==========================  ==================  ==================
trial netlist, placed       before              after
==========================  ==================  ==================
worst setup slack           -831.1 ps           -689.6 ps
worst hold slack            none found          -6.0 ps
crossing exceptions         blanket on a clock  on register pins
==========================  ==================  ==================

The remaining setup misses were the trial netlist's own long paths. The same copy is made for the real
design, whose early sign-off run on the placed database (run 004) passed the exceptions check.
