Partition checks seen failing
=============================

Each of the partition's own checks was run once on a deliberately broken input and failed as it should. The
inputs were made by a short script from the globally placed and placed databases of a build of the same flow and
outline shortly before run ``port-02-first-outline``, whose RTL then gave 31,441 placed cells. On the unbroken
databases every check passes.

Floorplan and scan targets
--------------------------

The west macro of bank 0 was left unmirrored (``R0``) and the ``mac_tvalid`` pin moved to the north edge::

    check_floorplan: FAIL  u_cellbuf.u_bank0.u_low at the west core edge, mirrored to face the logic column (R0)
    check_floorplan: FAIL  671 signal pins, mac_* on the south edge and the rest on the north edge, on M6 or below mac_tvalid
    check_floorplan: 26 of 28 checks pass
    Error: check_floorplan.tcl, 294 check_floorplan: 2 check(s) failed

SLVT share
----------

Every RVT cell that has an SLVT twin was swapped to it::

    vt_share: 31441 cells, RVT 624, LVT 3678, SLVT 27139 (86.3%, limit 25%)
    Error: vt_share.tcl, 24 vt_share: FAIL, SLVT share 86.3% is over 25%

CI checks of the globally placed partition
-------------------------------------------

A constraint that matches nothing (a false path to ``mac_tdata_typo*``) stops the run at the constraint, exit 2::

    [ERROR STA-0366] port 'mac_tdata_typo*' not found.
    The run ends: not checked (no_guess).

Output delays left off the configuration read data leave unconstrained endpoints, exit 2::

    [ERROR STA-9764] check_setup: 33 unconstrained endpoint(s), first cfg_ack.
    The run ends: not checked (no_guess).

A macro moved onto its neighbour and one flop's VDD pin taken off its net, exit 1::

    ci: 1 supply pins are on no net
    ci: macros u_cellbuf.u_bank1.u_low and u_cellbuf.u_bank0.u_low overlap
    [ERROR DPL-0033] detailed placement checks failed during check placement.
    The run ends: fail.
