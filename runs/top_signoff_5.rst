Top sign-off, fifth whole run
=============================

The layout
----------

The build folder was empty, and one make (``make port-gds port-views``, then ``make top-gds-views`` of 30501b8)
rebuilt both levels from the committed files. The partition came out as signed off before: its whole sign-off run on
the rebuilt layout ended ``SIGNOFF PASS egr_port: 29 passed`` with setup +16.6 ps at SS and hold +11.8 ps at FF, the
figures of ``runs/port_signoff_4.rst``, and revision B's whole run on ``make revb`` ended ``SIGNOFF PASS
egr_port_revb: 30 passed`` (+15.3 ps, +11.2 ps). The top's flow, on the partition's views, read at its end::

    eco: mend round 1, 102 buffers half-way along wires whose loads were near the slew limit
    eco: mend round 2, 16 buffers half-way along wires whose loads were near the slew limit
    eco: 0 router markers left
    top final: cells 46786 area 6648.8 utilization 70.4 wns 10.4 tns 0.0 hold 8.4 router markers 0
    vt: 0 cells swapped to LVT for setup

The run
-------

``signoff run signoff/egr_top.toml -j 10``, 85 minutes::

    PASS  lvs          7 of 7 items passed, 1480 s
    PASS  electrical   13 of 13 items passed, 2534 s
    FAIL  slack        36 of 39 items passed, 2534 s
            fail setup/func/SS: -0.023884 ns (at least 0), g_link[6].u_edge.out_beat[242]$_DFF_P_/QN to
                 g_repeat[6].g_repeater.u_repeater.out_beat[242]$_DFF_P_/D; 14 of 12602 endpoints miss, by 0.1212 ns in all
            fail hold/func/FF: -0.006236 ns (at least 0), link6_data[135] to g_link[6].u_edge.out_beat[135]$_DFF_P_/D;
                 79 of 12601 endpoints miss, by 0.1243 ns in all
            fail hold/shift/FF: the same path
    PASS  drc          3 of 3 items passed, 2561 s
    FAIL  ir           1 of 2 items passed, 3795 s
            fail drop/VSS: 2.266 % (at most 2.25), 15.9 mV at hold17504 (30.159, 48.6)
    FAIL  clocks       15 of 16 items passed, 4382 s
            fail port_skew/func/FF/clk: 0.045331 ns (at most 0.04444), g_link[6].u_edge.out_beat[229]$_DFF_P_/CLK at
                 0.4232, mean 0.3779; 70 of 2312 port registers over
    PASS  routing      5 of 5 items passed, 5128 s
    FAIL  record       14 of 17 items passed
    SIGNOFF FAIL egr_top (not signed off): 26 passed; failed: ir, slack, clocks, record;
            not applicable: frozen, antenna, rebuilt, faults
    figures: ... synth_cells=8859 cell_area_um2=6648.8 power_mw=348.59 setup_slack_ns=-0.023884
             hold_slack_ns=-0.006236 timed_endpoints=30027

Every layout check passes: LVS, DRC, routing (no marker), grid, placement, macros, and electrical (no slew or load over
its limit). IR drop on VDD is 2.02%. The record check fails only because the run's figures differ from those that
``runs/signoff.csv`` holds from the fourth run; it is no fault of the design.

Cause
-----

Every timing miss sits on one clock branch: the branch that clocks port 6's link registers (``g_link[6].u_edge``,
clock group ``gate22``, 287 registers). At FF they clock 45 ps after the port registers' mean, while on the
flow's extraction, undrated, the other link groups lie within 11 ps of the registers' mean and this one 31 ps after
it. That lateness fails the port skew, and the hold of port 6's link inputs, whose capture it delays. At SS the
same branch launches the worst setup paths, to port 6's repeater, 27 ps later than the flow read.

The branch is a wire: its way from relay to tap ran 145 um (165 um of M6 and M7 wire after routing), because
legalizing had moved the tap to the column's bottom row, and one relay stood in front of it. A wire's delay does not
shrink from SS to FF as cells do, so a branch balanced at SS on estimated wires is late at FF.

The flow did not see the misses. Its own timing on its own extraction read the same paths at +10.4 ps setup and
+11.9 ps hold. Timed by the flow's timer on the sign-off's parasitics (``parasitics/SS.spef`` and ``FF.spef`` of this
run), one corner a session, the setup path read -24.1 ps, the sign-off's figure. The two extractions give the relay
wire the same resistance (2,298 and 2,309 ohms in all) and near the same capacitance (29.0 and 30.0 fF), but the
sign-off's lumps it in fewer, larger pieces; which of the differences moves the delay has not been found. Setting the
kit's via resistances on the cut layers before the flow's extraction changed no figure, and was not kept.

The VSS drop of 2.266% is at a hold buffer in the west column beside port 6's link registers, where the hold buffers
of those inputs crowd.

What the next layout changes
----------------------------

* The routing stage splits every way of the clock tree longer than 1.4 relay steps (140 um) with a relay at half-way,
  joined to its fence, before any wire is laid. Half the wire has a quarter of its delay, so the branch moves earlier
  at FF more than at SS. On this layout four ways qualify (``gate20``, ``gate22``, ``below2_4``, ``below3_4``).
* The final LVT swap judges setup at SS alone and takes the hold at FF from a session of that corner alone
  (``flow/top/vt_hold.tcl``), as the sign-off times one corner a session.

The project's own clock check
-----------------------------

``make top-clock-check TOP_CHECK_STAGE=final`` on this layout failed on clock pin slew: 14 clock pins at TT and FF
(15 at SS) over 60 ps, all clock inputs of the cloned clock gates of port 6's and port 7's repeaters, worst 77.2 ps
at FF (``g_repeat[6].g_repeater.u_repeater.u_beat_gate.u_icg_clone16/CLK``). Their leaf buffer drives them over 25 to
42 um of wire from outside their row. The check reads every clock pin, the clock gates' inputs among them; the
sign-off's clock slew check, which passed (31.9 ps at TT), reads 5,133 pins. It found setup -17.9 ps at SS and hold
-6.0 ps at FF. Not yet mended.
