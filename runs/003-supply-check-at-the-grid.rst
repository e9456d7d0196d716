Supply check at the power grid step
===================================

The first floorplan of the real netlist stopped in our supply check right after the grid was built::

    [WARNING PSM-0039] Unconnected instance u_item_buffer.lanes\[0\].memory.macro_121/VDD at location (4.401um, 22.122um).
    ...
    [ERROR PSM-0069] Check connectivity failed on VDD.

All 504 instances in the list were tie cells (TIEHIx1 and TIELOx1) that ``repair_tie_fanout`` adds for
the constant inputs of the SRAMs. The floorplan makes them before the macros are placed, so they sit
stacked at the west edge of the core, where no rail reaches them. The grid itself was fine. The check
was simply made too early for the standard cells, none of which is placed at that point.

A trial run had shown the opposite case as well. Port buffers inserted by global placement come after
the grid, and ORFS connects their supplies only in its final report, so at detailed placement they were
off the supply nets::

    [ERROR FLW-0920] clean: 10756 supply pins are not connected, for example input628/VDD input628/VSS ...

Fix
---

The check is now split in two. After the grid is built, only the grid is checked
(``check_power_grid -floorplanning``), together with the supply pins of every instance. After detailed
placement, ``global_connect`` joins the cells added since then, and the full check runs: every supply
pin on VDD or VSS and the grid reaching every placed instance.

===========================  =======================  =======================
real netlist                 grid step                detailed placement
===========================  =======================  =======================
before                       failed, 504 tie cells    not reached
after                        passed                   passed
===========================  =======================  =======================

The check still fails on a real fault. Run 005 shows it failing on a cell whose VDD pin was taken off
its net.
