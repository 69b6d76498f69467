Top rebuilt from an empty build folder: final stage route mend, twelfth whole sign-off
=======================================================================================

The build folder was empty at the start of this session. One make (``make -j2 port-gds port-views revb-synth``, then
``make top-gds-views`` and ``make revb`` side by side) rebuilt both levels from the committed files of ab45fc4, whose
layout inputs are those of c67bade. The partition came out with its recorded sign-off figures
(``runs/port_revb_signoff.rst``).

The top's stages through routing read as on record: 33,828 cells placed, global routing's overflow at 349 tracks on 335
edges, and the routing stage's last line ``top route 1: wns -109.6 tns -9388.7 hold -45.7``, the figures of the 110 um
column step's layout (``runs/top_signoff_8.rst``). The final stage did not: its first line read::

    top final: cells 57019 area 7518.0 utilization 70.7 not timed router markers 1734
    Error: eco.tcl, 199 eco: the routed top could not be extracted: RCX-0577

against ``cells 56674 ... wns -56.4 ... router markers 0`` on record for the same inputs (``runs/top_signoff_9.rst``).
The layout tool's routed repair kept other rounds than on record from its first rounds on (this run: round 1 kept
setup -77.4 ps, round 5 -104.7 ps, rounds 6 to 18 undone). A second session on the same routed database, with the same
6 threads, repeated the first two rounds to the digit and was then stopped, so the stage repeats itself on this
machine; why it parts from the record was not found. The tool versions are those of ``tools/README.rst``.

Cause of the failure
--------------------

The slew mend's second round (14 buffers) ended its one detailed route with 2,360 markers ("this call does not close
the route"), 1,734 stood after the finish and the route check, most of them shorts where more nets than tracks cross the
west column at x 30 to 35 um, y 132 to 140 um. The extraction then refused the layout, and the stage stopped before its
later steps. A session that read the stage's routed database (``routed_eco``) and called the detailed route once more
on those wires ended with no marker.

Mend: ``flow/top/route_close.tcl`` (ac03836), sourced by the final stage's sessions only, follows a detailed route that
leaves markers in its report with up to two more calls from the wires it left. The routing stage keeps its single call,
so its database stands. The final stage then ran through (make, 6 threads, 1 hour 55 minutes); a second call was made
twice, each time closing the route::

    route: 2360 markers after a detailed route, called again (2 of 3)     (slew mend, round 2)
    route: 395 markers after a detailed route, called again (2 of 3)      (trim)

The final stage's lines (OpenROAD's extraction and the flow's timer where it says SS or FF)::

    top final: cells 57019 area 7518.0 utilization 70.7 wns -110.4 tns -182.0 hold 5.8 router markers 0
    vt: 624 cells swapped to LVT for setup
    vt: after, wns -81.4 tns -97.0 at SS
    clock mend: group gate22 loses pad clock_pad_gate22_0, 21.7 ps
    clock mend: 3 pads removed
    eco corners: before, setup -55.7 ps, hold -5.6 ps
    eco corners: 965 cells added, 3789 nets routed again
    eco corners: before, setup -8.8 ps, hold 3.9 ps
    eco corners: 52 cells added, 776 nets routed again
    trim: before, setup -9.6 ps, tns -14.3 ps at SS
    finish: gate g_link[6].u_edge.u_beat_gate.u_icg, 4 enables within 10.0 ps
    finish: 3 clock buffers moved
    finish: 4 enable buffers
    finish: 2 port buffers
    trim wide: before, setup -9.4 ps, tns -9.4 ps at SS
    trim wide: 1 slow wires
    trim wide: 3 scan inputs mended for hold
    last mend: before, setup 5.0 ps, tns 0.0 ps at SS
    last mend: nothing to mend, the final database stays
    vt hold: setup 5.0 ps, tns 0.0 ps at the slow corner
    vt hold: 47790 cells, 42053 buffers, hold at FF 4.4 ps

This is a new layout: the layout of c67bade, on which the eleventh run and revision B's third run passed, can no longer
be made by the committed flow on this machine, and its files were lost with the build folder.

Twelfth whole top sign-off
--------------------------

``signoff run signoff/egr_top.toml --record --out build/signoff-runs/egr_top`` on this layout (commit 3582cd7's tree,
96 minutes), one whole run at a time::

    PASS  lvs          7 of 7 items passed, 2324 s
    PASS  drc          3 of 3 items passed, 2529 s
    PASS  grid         7 of 7 items passed, 2546 s
    PASS  ir           2 of 2 items passed, 3612 s
    PASS  electrical   13 of 13 items passed, 3958 s
    PASS  slack        39 of 39 items passed, 3958 s
    PASS  clocks       16 of 16 items passed, 5137 s
    figures: ... power_mw=354.49 period_ns=0.8888 setup_slack_ns=0.004921 hold_slack_ns=0.004499 ...
    SIGNOFF PASS egr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

It wrote revision A's top rows of ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Item
     - Eleventh run (layout of c67bade)
     - Twelfth run (layout of ac03836)
   * - Setup at SS
     - +3.7 ps
     - +4.9 ps (``link6_data[153]`` to ``g_link[6].u_edge.out_beat[153]``)
   * - Hold at FF
     - +5.4 ps
     - +4.5 ps (``link6_data[11]`` to ``g_link[6].u_edge.out_beat[11]``)
   * - Port skew at SS, TT, FF (limit 44.4 ps)
     - 20.1, 31.8, 38.3 ps
     - 20.5, 32.5, 38.8 ps (``g_link[6].u_edge.credit_out``)
   * - Clock pin slew at TT
     - 38.7 ps
     - 45.3 ps
   * - Worst slew (limit 320 ps)
     - 306.4 ps at SS
     - 316.8 ps at SS (``repeater2005/A``)
   * - VSS, VDD drop (limit 2.25%)
     - 2.00%, 1.79%
     - 2.00%, 1.80%
   * - Power at TT
     - 354.7 mW
     - 354.5 mW

Routing: 0 of 58,461 signal nets open, no short, no router marker; LVS and DRC clean. Revision B's top was not run on
this layout: a second whole top run would have ended after this session's landing.

The project's own checks on this layout
---------------------------------------

Run one target at a time beside the sign-off (not as one ``make checks``), on the rebuilt partition and this top:

.. code-block:: text

    check_stomp_mask: PASS  64 kept inverters, each driving one stomp flop's D pin
    scan_shift: PASS egr_port: 6 chains of 1522/1522/1522/1522/1522/1523 flops shifted intact over 1779 cycles
    scan_shift: PASS egr_top: 52 chains ... shifted intact over 2004 cycles
    xprop: PASS xprop_top_tb: 26 control outputs known after reset over 3000 ns   (both runs)
    xprop: PASS xprop_port_tb: 4 control outputs known after reset over 3000 ns   (both runs)
    flat_timing: PASS func slow: setup WNS 10.2 ps TNS 0.0 ps, hold WNS 22.8 ps TNS 0.0 ps (8 partition copies, clocks propagated)
    flat_timing: PASS func fast: setup WNS 160.2 ps TNS 0.0 ps, hold WNS 6.7 ps TNS 0.0 ps (8 partition copies, clocks propagated)
    flat_timing: PASS shift slow: setup WNS 693.0 ps TNS 0.0 ps, hold WNS 22.8 ps TNS 0.0 ps (8 partition copies, clocks propagated)
    flat_timing: PASS shift fast: setup WNS 798.2 ps TNS 0.0 ps, hold WNS 6.7 ps TNS 0.0 ps (8 partition copies, clocks propagated)
    clock_tree: pass  slow / typical / fast (partition; skew 38.2 ps at TT, 34.0 ps at FF)
    clock_check: slow func clock pins 5611, slew at most 56.3 ps (u_port4/clk), 0 over 60 ps
    clock_check: typical func clock pins 5611, slew at most 49.1 ps (u_port3/clk), 0 over 60 ps
    clock_check: fast func clock pins 5611, slew at most 46.7 ps (u_port3/clk), 0 over 60 ps
    spare_use: PASS  22 of 720 spare cells used
    layout_xor: PASS  4891 differences between build/egr_port/6_final.gds and build/egr_port_revb/6_final.gds, all on M1 to M9 and V1 to V9
    layout_xor: PASS  39128 differences between build/egr_top/final.gds and build/egr_top_revb/final.gds, all on M1 to M9 and V1 to V9

The XOR's differences lie on M2 to M6 and V1 to V5 only (top: M2 11,920, M3 9,480, M4 5,344, M5 2,536, M6 472, V1
1,552, V2 3,984, V3 2,376, V4 1,152, V5 312). The SLVT share is in ``runs/vt_share_final.rst``. ``checks-bad`` was not
run as a whole in this session; its two new SLVT cases were run by hand and failed as they must.
