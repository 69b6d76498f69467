Top clock structure
===================

The top's tree was rebuilt from the data flow: trunks west and east along the spine, clock gates cloned beside their
registers, taps below the spine at most 60 um tall, and the flow-only hold exception on ``mac*_tready`` removed. The
figures come from ``make top-clock-check`` (estimated wires at the clock tree stage) on the new tree, and from the
same check on the last routed top (layout of 48cb64e, extracted) for the old one.

.. list-table::
   :header-rows: 1

   * - Figure
     - Old tree, routed
     - New tree, clock tree stage
   * - Top registers at SS
     - 614.5 to 701.2 ps, mean 655.8
     - 517.9 to 607.5 ps, mean 564.5
   * - Top registers at TT
     - 459.8 to 542.1 ps
     - 403.4 to 470.1 ps
   * - Top registers at FF
     - 366.3 to 453.3 ps
     - 337.1 to 391.9 ps
   * - Partitions against the registers' mean, SS / TT / FF
     - +10.3 / +14.6 / +18.8 ps
     - -2.3 / +4.6 / +9.9 ps
   * - Clock pins over 60 ps, SS / TT / FF
     - 647 / 627 / 620 (at most 109.6 ps)
     - 0 / 0 / 0 (at most 56.8 ps)
   * - Hold buffers of the clock tree stage's repair
     - about 7,700 in the routed top
     - 7,234
   * - MAC ready hold, worst port, SS / TT / FF
     - -5.7 / -27.9 / -34.5 ps
     - +44.3 / +9.0 / -14.3 ps (before hold repair)
   * - MAC ready setup at SS, worst port
     - -16.1 ps (port 6)
     - +2.8 ps (port 0)

The window of each MAC ready input (hold plus setup slack) is about 75 ps at SS, 180 ps at TT and 233 ps at FF on the
new tree, against 49 to 57, 160 to 167 and 216 to 222 ps on the old one. A hold buffer that mends 15 ps at FF costs
about 25 ps at SS, so ports 0 and 6 (setup +2.8 and +8.4 ps at SS) have little room left. The partition keeps about
262 ps of setup behind its 455 ps pin budget (setup arc 144.5 ps at SS): clocking its ready registers later, or
placing them nearer its ``mac_tready`` pin, would widen the window at the partition's side.

The bad input (``make top-clock-check-bad``, every clock gate made ICGx1) fails as it must: 8,366 clock pin slews over
60 ps at SS.

Routed on the revised abstract and grid
---------------------------------------

The same tree was then routed on the partition abstract with its layer covers and the revised top grid (commit 8d8e651,
the flow of b69ab0d with this tree merged, four threads). Global routing overflowed on about 290 edges, and the detailed route and
the ECO stage ended with no router marker. The flow's own figures after extraction were setup -4.3 ps, TNS -8.7 ps and
hold -11.3 ps, with 46,690 cells. ``signoff run signoff/egr_top.toml --only slack,clocks`` on that layout gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - Old tree (fourth whole run, b69ab0d)
     - New tree, routed
   * - Setup at SS
     - -3.8 ps, reset synchronizer to ``g_link[5].u_edge.out_valid``
     - -7.4 ps, ``mac2_tready`` into ``u_port2`` (3 endpoints)
   * - Hold at FF
     - -63.7 ps, ``mac3_tready`` (17 endpoints)
     - -17.9 ps, ``mac0_tready`` (78 endpoints, 282 ps in all)
   * - Clock pin slew, every corner
     - over 60 ps at the link registers' gated banks
     - passes (the check failed only on the pending row that no longer matched)

The flow now repairs hold on the MAC ready inputs, and what is left is the window itself: each hold buffer there
costs setup at SS, and port 2 now misses setup while port 0 misses hold. The
partition's views give those registers about 262 ps of setup behind its 455 ps pin budget, so the window can be
widened at the partition's side. LVS, DRC, routing, electrical and IR drop were not run on this layout.

The first routed try
--------------------

``make top-route`` on this tree reached the ECO stage, which left 633 router markers, and extraction refused the
layout (RCX-0577, 171 faults), so there are no routed figures, no flat timing and no sign-off run on the new tree. The
first ECO try stopped on a clock gate held dont_touch (RSZ-3006), which the ECO now frees.
