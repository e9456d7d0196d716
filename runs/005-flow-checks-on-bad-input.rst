Flow checks seen failing
========================

The flow stops on a constraint that matches nothing, an unconstrained endpoint, an illegal macro
placement or an unconnected supply. To see each check fail once, we took the placed database of run
004 (run B), on which all four had passed in the flow, and made one fault at a time in a scratch
session. None of these scripts is kept, and the database itself was not changed.

==========================  ==========================================  =============================
check                       fault                                       result
==========================  ==========================================  =============================
names in the constraints    ``table_mask*`` renamed ``table_mask_q*``   read stops at the name
                            in the ring to core exception
unconstrained endpoints     completion ports left without budgets       ``check_constraints`` fails
illegal macro               a completion macro moved 20 um east         ``check_placement`` fails
unconnected supply          one cell's VDD pin taken off its net        ``check_supply`` fails
==========================  ==========================================  =============================

The tools' own lines, in the same order::

    Error: func_bad.sdc, 19 get_pins u_core_config.table_mask_q*/D matches nothing

    Warning: There are 514 unconstrained endpoints.
    [ERROR FLW-0910] faulty: check_setup is not clean.

    [WARNING DPL-0005] Overlap check failed (23).
    [ERROR DPL-0033] detailed placement checks failed.

    [ERROR FLW-0920] faulty: 1 supply pins are not connected, for example _50862_/VDD.

The same session reported the unchanged database clean first (``check_placement`` and
``check_supply``). The unmatched name is also caught for each pattern of a list, since
``get_ports {hreq_valid hreq_data[*]}`` would otherwise pass with one of them wrong.

Not covered
-----------

The macro fault moves a macro onto standard cells. A macro that is legal for the detailed placer but
breaks our floorplan rules (orientation, halo, grid) is for ``scripts/check_floorplan.tcl``. The grid
check was not made to fail on a broken strap, only on an instance pin.
