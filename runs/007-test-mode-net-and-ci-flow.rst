Test mode net, and the CI flow end to end
=========================================

Run D of record 006 left 30 pins over the 320 ps slew limit. The worst ones sat on the net that the
``test_mode`` port drives through a single INVx1 to both reset synchronizers, across the die::

    _72187_/A1                            320.00  957.65 -637.65 (VIOLATED)
    _51054_/Y                             320.00  789.97 -469.97 (VIOLATED)

Case analysis holds ``test_mode`` at 0, so port buffering and ``repair_design`` skipped the net, as
they had skipped scan_en. Unlike scan_en, test_mode cannot simply be freed in the flow, since the reset
pins would then reach every register through the synchronizer bypass. The placement hooks therefore
lift its case analysis for ``repair_design`` alone and set it again right after. The other 24 pins,
up to 45 ps over, were repaired in the same step.

Run E was the same fix on newer RTL, and run F is ``make ci-flow`` from a changed RTL: synthesis,
floorplan, placement, ``check_floorplan.tcl`` and the early sign-off run, in 14.5 minutes at 6
threads. Synthesis took 2.8 minutes, the floorplan 1.5, global placement 4.4, resizing 0.8, detailed
placement 2.5 and the early sign-off run 1.7.

=============================  ============  ============  ============
figure                         run D         run E         run F
=============================  ============  ============  ============
scan flops                     11,667        11,773        11,773
cells after synthesis          n/a           n/a           55,093
cells after placement          59,003        57,104        56,443
worst setup slack              -53.0 ps      -47.2 ps      +42.3 ps
total negative slack           -272.0 ps     -485.9 ps     0.0 ps
worst hold slack (no tree)     -1.7 ps       -1.5 ps       -2.1 ps
max slew violations            30            0             0
max capacitance violations     0             0             0
weighted congestion            1.189         1.110         1.136
design area                    24,306 um2    24,230 um2    24,166 um2
SLVT share                     4.0%          3.5%          5.2%
=============================  ============  ============  ============

Run F passed every step::

    PASS  scan chains: 16 chains hold all 11773 registers
    PASS  exceptions   3 of 3 items passed, 97 s
    PASS  constrained  19 of 19 items passed, 97 s
    PASS  sdc          21 of 21 items passed, 98 s
    SIGNOFF PARTIAL lookup_engine (not signed off): 5 passed; ...

The worst clk paths of run F are port paths. The last register of a scan chain drives ``scan_out``
against its 500 ps functional budget (+42.3 ps), and ``hreq_valid`` reaches ``u_intake.request_mask``
and ``hreq_ready`` through eight or nine levels after its 425 ps budget (+44.9 and +55.2 ps). Inside
the block the tightest are ``u_completion.port.spare_valid`` into the item buffer macros (+79.7 ps,
10 levels) and ``u_response_ingress.open`` into the context flag array (+80.5 ps, 14 levels, 512
endpoints). Note also that ``cpl_ready`` reaches 453 ``cpl_data`` registers (+127.4 ps), where the
architecture keeps a ready input on the skid buffer's control alone.

After the hooks and the common constraints were tidied, ``make ci-flow`` ran again on the same RTL.
Yosys was skipped, since its inputs had not changed, and the run took 11.7 minutes. Its placed
database was identical to that of run F (the same MD5 sum), so runs at the pinned thread count
repeat exactly.

Not checked
-----------

Run E was not taken through ``check_floorplan.tcl`` or the early sign-off run. None of these runs has a
clock tree, so hold and the final setup figures are still open, and nothing is routed.
