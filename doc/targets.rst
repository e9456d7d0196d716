Target checks
=============

Most targets of the statement of work are judged by ``signoff``. The rest are held by four short scripts of
our own, which read the flow's databases and print their figures, the worst cases and a ``PASS`` or ``FAIL``
line for each item. A script exits non-zero when a target is missed, and also when it cannot read what it needs,
so a missing file or report never passes.

Every script runs in the flow's own environment, which gives it the corners, Liberty lists, extraction rules and
layer RC that the flow used:

.. code-block:: sh

   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=$PWD/build/orfs \
       PLATFORM_DIR=$PWD/build/platform/asap7 run RUN_SCRIPT=$PWD/scripts/check_clock_tree.tcl

The scripts are run from the top of the repository, because the constraints source their files from there.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Script
     - Database
   * - Core clock insertion delay
     - 350 ps (we aim at 320)
     - ``scripts/check_clock_tree.tcl``
     - ``4_cts.odb``, then ``6_final.odb``
   * - Core clock skew
     - 80 ps (we aim at 60)
     - ``scripts/check_clock_tree.tcl``
     - ``4_cts.odb``, then ``6_final.odb``
   * - SLVT share
     - 28% of instances
     - ``scripts/check_vt_share.tcl``
     - any, ``6_final.odb`` by default
   * - Wire capacitance per layer, M1 to M7
     - 5% of extraction
     - ``scripts/check_correlation.tcl``
     - ``6_final.odb``
   * - Delay of the 200 worst setup paths
     - 5% of extraction, each path
     - ``scripts/check_correlation.tcl``
     - ``6_final.odb``
   * - Post-route WNS against sign-off WNS
     - 25 ps
     - ``scripts/check_correlation.tcl``
     - ``6_final.odb`` and the sign-off report
   * - Outline, utilization, pin sides, keep-outs, chains, layers
     - see the plan
     - ``scripts/check_floorplan.tcl``
     - ``3_place.odb``, and also a routed one

The floorplan check holds the placed design to the floorplan and scan targets of the plan. It reads any
database given as ``FLOORPLAN_CHECK_ODB``, so it can be repeated on ``6_final.odb``. Note that the placed
utilization it prints then includes the fill cells, which that line does not judge.

Clock tree
----------

The check times the functional constraints with propagated clocks at the slow and fast corners. Before routing,
the wires are estimated from placement with the flow's layer RC. A routed database is extracted with the
platform's rules instead.

The sinks of ``clk`` are the clock pins of every register and of every macro. Clock gates pass the clock on and
are not sinks. Registers on ``ring_clk`` are counted and listed apart. The macro pins are found by query and
must add up to the plan:

.. list-table::
   :header-rows: 1

   * - Macro
     - Instances
     - Clock pins
   * - ``fakeram_256x64``
     - 14
     - ``clk``
   * - ``fakeregfile_128x64``
     - 8
     - ``rclk``, ``wclk``
   * - ``fakeram7_64x256``
     - 2
     - ``clk``

That gives 32 macro clock pins. The check fails when a macro count differs, when a macro clock pin is open, when
a register has no clock, or when a sink has no arrival at either corner.

At each sink we take the late arrival of the rising edge, with the 5% late derate of the constraints. The
insertion delay of a corner is the latest of these arrivals, and the skew is the latest minus the earliest in the
same corner. This is the spread over the whole tree, macros included, which is stricter than the skew of
launch and capture pairs that ``report_clock_skew`` gives. The script prints both corners, the earliest and
latest macro pins, and the five latest and five earliest sinks, so an early SRAM shows at once.

``CLOCK_TREE_ODB`` and ``CLOCK_TREE_SDC`` choose other inputs. ``CLOCK_TREE_MAX_INSERTION_PS`` and
``CLOCK_TREE_MAX_SKEW_PS`` can only lower the limits.

SLVT share
----------

An instance counts as SLVT when its master ends in ``_SL``, and the share is taken over all standard cells
except fill, decap and tap cells (LEF classes ``CORE SPACER`` and ``CORE WELLTAP``). Those cells switch nothing,
and counting them would dilute the share by several points on a routed database. Macros are not counted. The
script prints the count of each flavour. ``VT_SHARE_ODB`` chooses the database.

RC fit
------

``scripts/fit_rc.tcl`` writes ``flow/layer_rc.tcl``, which the flow reads as ``LAYER_PARASITICS_FILE`` in
place of the platform's ``setRC.tcl``. It extracts a routed database with the platform's rules, without merging
resistors, so that each resistor and its capacitance belong to one wire segment or via. For each layer
from M1 to M7, the script then has each net's wire length on that layer and its extracted R and C there.

The unit R and C of a layer are fitted by least squares through the origin across nets. A net's error grows with
its length, so each net is weighted by one over its length, and the slope becomes the layer's total extracted R
or C over its total wire length. Via resistance is fitted the same way for each cut from V1 to V6, against the
via count. ``set_wire_rc`` for signal and clock nets comes from whole nets, with their via resistance spread over
their length, because the estimates before routing see no vias. A layer or cut that carries no signal wire (M1,
since signals route from M2) keeps the platform's value, as do V7 and V8.

The first line of the file names the run it came from (``FIT_RC_RUN``, or the database path). The file is fitted
once from a full routed run and committed with its generator. ``FIT_RC_ODB`` and ``FIT_RC_OUTPUT`` choose other
files.

Correlation
-----------

``scripts/check_correlation.tcl`` compares the flow's estimate with extraction on ``6_final.odb``. The estimate
times the global routes that the flow stored in the database with the layer RC of ``LAYER_PARASITICS_FILE``.
The extraction uses the platform's rules, as the final report does.

Wire capacitance per layer
   The estimate of a layer is its routed wire length times the unit capacitance that the flow uses. The
   extracted figure is the sum of the capacitance of that layer's segments, from a second extraction without
   merging. A layer with no wire in either is shown as ``none``. Note that on the database the fit was taken
   from, this figure agrees by construction. It tells something only on a later run.

Worst setup paths
   The 200 worst setup paths of the estimate are timed again after extraction, each through the same pins, at
   the same corner and to the same edge. A path's delay is its data arrival minus the arrival of the
   launch clock at the startpoint, so it includes the launch cell and every data wire. Each path must be
   within 5%.

WNS
   The estimated WNS must be within 25 ps of sign-off's. The sign-off figure is read from
   ``build/signoff/lookup_engine/report.json``, as the least of its ``setup_slack_func_*_ns`` figures or else
   ``setup_slack_ns`` (``CORRELATION_SIGNOFF_REPORT`` names another report). A number given as
   ``CORRELATION_SIGNOFF_WNS_NS`` wins.

The table goes to ``correlation.txt`` in the flow's report folder, or to ``CORRELATION_TABLE``.

Bad inputs
----------

``tests/cases/targets_bad/run.sh`` shows every script failing once. It needs ``4_cts.odb`` and
``6_final.odb`` of the full run, writes only under ``build/targets_bad``, and passes only when each of these
fails with the expected message:

.. list-table::
   :header-rows: 1

   * - Script
     - Bad input
     - Expected failure
   * - ``check_clock_tree.tcl``
     - ``CLOCK_TREE_MAX_INSERTION_PS=50``
     - insertion over 50 ps
   * - ``check_clock_tree.tcl``
     - the ``clk`` pin of one ``fakeram_256x64`` disconnected
     - that pin is not connected
   * - ``check_vt_share.tcl``
     - half of the logic cells swapped to SLVT
     - SLVT over 28%
   * - ``check_correlation.tcl``
     - M3 capacitance of 0.25 fF/um appended to the layer RC, and a sign-off WNS of 5 ns
     - M3 out of tolerance, and WNS out of tolerance
   * - ``fit_rc.tcl``
     - ``4_cts.odb``, which has no routing
     - no routed signal wires
