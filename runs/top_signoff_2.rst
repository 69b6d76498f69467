Top sign-off, second whole run
==============================

``signoff run signoff/egr_top.toml --out build/signoff-runs/egr_top`` on the layout of 949d426 (``make top-route``
at four threads and ``make top-gds``: 46,818 cells, utilization 70.3%, 216 overflowing global-route edges), with the
partition's views and GDS of 43f49f2. The run took 95 minutes and ended ``SIGNOFF FAIL``.

What changed since the first run
--------------------------------

.. list-table::
   :header-rows: 1

   * - First run
     - Cause found
     - Change
   * - crossings, ``reset/rst_n``; slack, setup -528 ps at SS from ``rst_n``
     - Synthesis had merged the reset synchronizer's test-mode bypass into an OA222 together with the handshake
       reset, so that ``rst_n`` kept an arc to the data inputs of the link edges and configuration stages that no
       constant blocks (``(~tm | ~rst) & (tm | ~rel) & (~rst | ~rel)``, which is ``~rel`` when ``tm`` is 0). The first
       record took the path for one through the synchronizer's clear, which it is not.
     - The bypass is a kept AND cell (e853a62), constant 0 with ``test_mode`` low.
   * - structure, ``unread_input``
     - ``apb_paddr[1:0]``, ``apb_pprot`` and ``apb_penable`` are ignored by the specification.
     - Listed under ``[[allow]]`` with the reason (6a70ea2).
   * - slack, removal -126 ps at SS in the shift mode
     - ``rst_n`` was an ordinary input there, against the synchronizer's own clock.
     - The shift mode holds both resets at 1 by case analysis, as the tester does while it shifts (6a70ea2).
   * - electrical, ``port_buffers`` on ``scan_out[51]``
     - The stitch wired the chain's last flop straight to the port.
     - The port buffer takes the chain's end (3768a16).
   * - drc, M4.W.3, M4.AUX.3, M4.S.1, M4.S.2; lvs, one supply short
     - The via stacks from the M2 rails to the 0.12 um M5 straps took M3 and M4 landings of different widths.
     - M5 straps of 0.216 um, as in the partition (a3dbf0f).
   * - drc, M4.W.3 (15,880 left after that change)
     - The partition's vias onto the SRAM supply pins have 0.12 by 0.096 um M4 landings. The partition's own DRC
       draws the SRAM's LEF pins under them and finds nothing; the top reads the partition's GDS without those pins.
     - The landings are cut to 0.072 um (43f49f2). The partition's layout and views are otherwise unchanged, and its
       whole sign-off run passes again with the same figures.
   * - slack, hold -47.7 ps at FF (550 endpoints)
     - The flow repaired hold only at the clock tree.
     - Repair on extracted wires after the detailed route and an ECO stage (949d426).

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Failing items
   * - lock, size, structure, equiv, design, rtl, bench, coverage, gatesim, mutants, placement, grid, macros, power,
       parasitics, corners
     - PASS
     -
   * - crossings
     - FAIL
     - only the stale pending row of ``reset/rst_n``, which now passes
   * - lvs
     - FAIL
     - ``shorts``: ``_04549_`` to ``_06326_``, partition 2's ``cfg_ack`` and ``cfg_wdata[17]``
   * - drc
     - FAIL
     - M4.AUX.3 (2) and V4.S.1-2-3 (1) at (306.31, 217.82) um, the same place, on 557 of 2,784 windows
   * - electrical
     - FAIL
     - slew over 320 ps at 3 pins in every mode and corner (worst ``_13518_/B``, 475 ps at SS); the stale pending row
       of ``port_buffers``
   * - slack
     - FAIL
     - setup -68.2 ps at SS (3 endpoints), ``g_link[7].u_edge.out_valid`` to the enable of ``g_repeat[7]``'s clock
       gate; hold -62.8 ps at FF, -52.0 ps at TT and -39.1 ps at SS from ``mac0_tready`` to ``mac4_tready`` into the
       partitions; the stale pending row of the shift mode's removal
   * - ir
     - FAIL
     - ``drop/VSS`` 3.29% (at most 2.25%), 23.1 mV at (721.5, 49.1) um in the channel between partitions 5 and 6;
       VDD 2.22%, at (725.0, 48.3) um
   * - clocks
     - FAIL
     - slew at TT 105.3 ps (at most 60 ps) at ``g_link[6].u_edge.out_beat[100]``, 602 of 5,131 register clock pins
       over, in both modes
   * - routing
     - FAIL
     - one M4 short against ``u_port2`` (the LVS short above); 96 M5 shorts against the partitions' obstructions at
       their south edges, where the ``mac_*`` pins lie
   * - exceptions
     - FAIL
     - the shift mode's two false hold paths from the resets match no path once both resets are held at 1
   * - levels, record
     - FAIL
     - the partition's GDS of 43f49f2 had not yet been judged by a whole run of its own in this checkout, and the
       top had no row in ``runs/signoff.csv``

Diagnosis
---------

The LVS short and the three DRC markers are one place on partition 2's north edge. The top reached the M5 pin of
``cfg_wdata[17]`` from below through an M4 landing at (306.313, 217.824) um, 0.07 um inside the partition, where the
partition's own M4 wire to the neighbouring ``cfg_ack`` pin ends at x = 306.313 um. The abstract obstructs M4 there up
to 0.048 um below the edge, and the router's marker list showed it as one short against ``u_port2``. The routing and
ECO stages now also close M4 along the partitions' north edges, as they close M6, so that those pins are reached on M5.

The IR drop is worst on VSS in the channel between partitions 5 and 6, where the repeaters of the links to ports 6
and 7 stand, and VSS drops over 1.6% across most of the west column, whose nearest VSS bump strap is at x = 49.2 um
(VDD's at 24.2 um). The channels and the west column get their supply through the top's own M5 and M6 straps, which
the reserved M6 bands interrupt. This grid was first measured in this run; its density in the channels and the bump
straps at the die's west edge are to be revised.

The clock slews are at the leaves that the tree builder made under the gated banks of the link registers, with
clusters too large for the buffers it was given. The builder takes a limit on the sinks' slew, which the clock tree
stage does not yet give it.

The 96 M5 routing shorts lie in the 0.084 um strip along each partition's south edge where its ``mac_*`` pins are:
the partition's abstract obstructs M5 over that strip, pins included, so any wire that reaches those pins touches
the obstruction. LVS finds no short there. The abstract is to leave the strip around those pins open.

The slews are on loads of ``repeater12651_net``, a planted reset chain that ends at the spine 240 um from its sinks
in the west column. The ECO stage let the chain go, but each of its repair rounds that mended these slews also lost
setup elsewhere and was undone.

The setup miss is the long link to port 7's repeater. Its last wire runs 133 um to the clock gate's enable with a
138 ps slew, which raises the gate's setup time to 59 ps, and the gate's clock pin is about 200 ps ahead of the
registers behind it.

Hold from the MAC ready inputs depends on the port. Flat timing of this layout (``make checks-flat-timing``, both
netlists and parasitics) gives each port's worst setup at SS and hold at FF, in ps:

.. list-table::
   :header-rows: 1

   * - Port
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - setup at SS
     - +42.0
     - +45.0
     - +50.6
     - +62.6
     - +24.2
     - +18.0
     - -2.2
     - +9.3
   * - hold at FF
     - -22.7
     - -23.6
     - -29.5
     - -38.3
     - -8.2
     - +0.3
     - +15.9
     - +8.3

A cell added on the path delays it about 1.65 times as much at SS as at FF, so a port can meet both checks with cell
delay alone only where its setup slack is at least 1.65 times its hold miss. Port 3 misses that by about 1 ps and
ports 0 to 2 and 4 pass it by 2 to 11 ps. Every repair round that padded these inputs lost setup on them or
elsewhere and was undone, so the flow leaves their hold to sign-off (949d426). The partitions' capture registers for
``mac_tready`` are clocked about 90 ps after the top's mean arrival at FF, half of it from the 5% derates on the
top's 650 ps tree. Closing it needs the window widened at its source: the partitions' ready registers earlier in
their own tree, or less insertion at the top.
