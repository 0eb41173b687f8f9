The flow's own checks on bad inputs
===================================

The flow through global placement must stop on a constraint that matches nothing, an
unconstrained endpoint, an illegal macro or an unconnected supply. Each check was run once on a
damaged input, starting from the placed database of the full design.

======================================  =======================================================
Bad input                               What the flow printed
======================================  =======================================================
SDC with ``s_axis_treddy``              ``read_constraints failed: 1 problem(s):``
                                        ``[WARNING STA-0366] port 's_axis_treddy' not found.``
SDC without the tready output delay     ``check_setup is not clean:``
                                        ``Warning: There is 1 unconstrained endpoint. s_axis_tready``
``MACRO_COLUMN_GAP`` = 200              ``macro u_bank_s0_even.u_macro lies outside the core``
``MACRO_ROW_CHANNEL`` = -100            ``macros u_bank_s0_even.u_macro and u_bank_s0_odd.u_macro overlap``
bank VSS! pin disconnected              ``unconnected supply u_bank_s0_even.u_macro/VSS!``
======================================  =======================================================

``scripts/check_floorplan.py`` was shown to fail by ``make check-floorplan-bad``, which damages a
copy of the placed database (``tests/cases/bad_floorplan/damage.tcl``) and expects the check to
reject it::

    FAIL macros: all MX ['u_bank_s1_odd.u_macro R0']
    FAIL macros: every signal pin on the north edge ['u_bank_s1_odd.u_macro']
    FAIL pins: scan_clk on the north edge
    FAIL pins: s_axis_tdata in bit order, LSB at the west end
    FAIL scan: chain 1 branches or breaks after 349 flops (0 successors)
    FAIL scan: every scan flop on a chain (3933 of 4117)
    FAIL 7 check(s) failed
    check_floorplan.py rejected the bad floorplan, as it must

The same script also failed the trial top's floorplan at 45% utilization
(``FAIL floorplan: starting utilization 44.98% (target 53%)``).
