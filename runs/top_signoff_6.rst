Top sign-off, sixth layout: the ECO at the corners on OpenROAD's extraction
===========================================================================

The layout of d50804c
---------------------

The routing stage split four clock ways longer than 140 um (``gate20``, ``gate22``, ``below2_4``, ``below3_4``) and
the final LVT swap judged SS and FF one corner a session. (The routing stage of this layout still set the kit's via
resistances before its extraction, a step that changed no figure on the fifth layout and was taken out before the
commit; the later stages ran as committed.) The flow read at its end::

    top final: cells 44747 area 6479.7 utilization 70.3 wns 18.3 tns 0.0 at SS router markers 0
    vt hold: 34624 cells, hold at FF 3.4 ps

A whole sign-off run was started on it and stopped after 44 minutes, once its own parasitics had shown where it
would end: timed by the flow's timer on the run's ``parasitics/SS.spef`` and ``FF.spef``, one corner a session, the
worst setup read -19.8 ps (``g_link[6].u_edge.out_beat[213]`` to port 6's repeater) and the worst hold -11.2 ps
(``link6_data[135]``, and port 4's link inputs near it). On the fifth layout the same way of timing gave the sign-off's
own figures to 0.2 ps.

The split gained nothing. On the sign-off's parasitics port 6's link registers still clock 45 ps after the
registers' mean at FF (45.9 ps before, 45.4 ps after, undrated), and port 4's moved from +15.1 to +23.6 ps: the
delay of those ways is not the wire's quadratic term, and halving the wire left each half as slow. The split stays in
the flow for now; it is a candidate for removal.

Cause of the flow's blind spot
------------------------------

The flow's own extraction and the sign-off's disagree on the long link wires and clock ways: 38 ps of setup at SS and
15 ps of hold at FF on this layout, in the flow's favour. OpenROAD's extractor with the kit's rules file and via
resistances (``flow/top/extract.tcl``, one minute) gave, timed by the flow's timer one corner a session, -19.8 ps and
-11.2 ps: the sign-off's figures exactly.

The fix
-------

The final stage now ends with two rounds of an ECO at the corners (``flow/top/eco_corners.tcl``): OpenROAD's
extraction of the final DEF, then, with SS and FF loaded and both read from it, setup repair (margin 5 ps) and hold
repair (margin 5 ps, setup margin 10 ps), legalizing in the fences, the changed nets routed again. The final SPEF is
OpenROAD's extraction of the last DEF. Trial rounds on a copy of this layout, judged on a fresh extraction after each:

.. list-table::
   :header-rows: 1

   * - Round
     - Setup at SS
     - Hold at FF
     - Cells added
   * - before
     - -19.8 ps
     - -11.2 ps
     -
   * - 1 (hold repair at setup margin 0)
     - -17.5 ps (port 3's link inputs)
     - +2.9 ps
     - 3,014 hold buffers, 6,210 nets routed again
   * - 2
     - +2.9 ps
     - +0.5 ps
     - 292 hold buffers, 1,019 nets routed again

The first trial round, whose hold repair had no setup margin, broke the setup of port 3's link inputs; the flow's
rounds both use a setup margin of 10 ps.

The flow's rounds on the layout
-------------------------------

The two rounds, run with the commands of the final stage's recipe on the layout of d50804c (the stage's earlier steps
as they had run), logged (their own figures are read with both corners loaded)::

    eco corners: before, setup -19.8 ps, hold -11.8 ps
    eco corners: 2956 cells added, 6087 nets routed again
    eco corners: router markers 0
    eco corners: before, setup -1.1 ps, hold -7.7 ps
    eco corners: 1117 cells added, 2312 nets routed again
    eco corners: router markers 0

Timed by the flow's timer on the final SPEF (OpenROAD's extraction of the last DEF), one corner a session as the
sign-off times: setup -6.3 ps at SS (``link2_data[196]`` into ``g_link[2].u_edge``, and ``link3_data[38]`` at
-2.2 ps; the rest meet), hold +5.6 ps at FF. The layout has about 48,820 cells (44,747 and 4,073 added). These are
the flow's figures, not the sign-off's: the whole sign-off run on this layout was started at the end of the session,
and its verdict is not in this record.

Open
----

* Setup at SS misses by 6.3 ps on two link inputs of ports 2 and 3, whose hold buffers of the second round took
  their margin; a third round, or hold repair with a larger setup margin, has not been tried.
* Port skew at FF: the repair does not touch the clock, so port 6's link registers are expected to stay about 45 ps
  after the port registers' mean, over the 44.4 ps limit, as on the fifth layout. An earlier branch at FF with the
  same arrival at SS is needed (cells in place of wire on that way, or a tap nearer its registers); removing its
  delay pad would narrow the link inputs' window, which is 14.6 ps wide after round 2 (SS setup +8.3 ps, FF hold
  +6.3 ps on port 6's inputs).
* Static drop on VSS was 2.266% (limit 2.25%) on the fifth layout at a hold buffer in the west column; the rounds
  add about 4,000 hold buffers, most of them on the link inputs in that column, so the drop there is likely higher.

``runs/top_routed.png`` shows this layout as its routing stage left it (``routed.def``, before the ECO stages).

The whole run, as far as it had come
------------------------------------

``signoff run signoff/egr_top.toml -j 14`` on the layout of e572201, 43 minutes in, when this record was written
(ir, clocks, routing and the checks after them had not ended)::

    PASS  lvs          7 of 7 items passed, 1286 s
    PASS  drc          3 of 3 items passed, 2225 s
    PASS  parasitics   3 of 3 items passed, 2521 s
    FAIL  electrical   11 of 13 items passed, 2521 s
            fail slew/func/SS: 1 pins over; worst repeater9807/A 0.3292 ns (at most 0.32)
            fail slew/shift/SS: the same pin
    FAIL  slack        38 of 39 items passed, 2521 s
            fail setup/func/SS: -0.006246 ns (at least 0), link2_data[196] to g_link[2].u_edge.out_beat[196]$_DFF_P_/D;
                 2 of 12602 endpoints miss, by 0.008386 ns in all
    PASS  corners      11 of 11 items passed, 2521 s

The sign-off read what the flow's rounds had read: setup -6.2 ps at SS on the same two link inputs, and hold met at
FF in both modes (+3.6 ps in the hold reports). The one slew miss (329 ps against 320 ps) is on a repeater input that
the rounds' rerouting lengthened; the flow's slew mend runs before the rounds, not after them.
