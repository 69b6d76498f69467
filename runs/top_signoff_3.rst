Top sign-off, third whole run
=============================

``signoff run signoff/egr_top.toml --record --out build/signoff-runs/egr_top`` on the layout of 48cb64e's flow
(``make top-route`` at four threads, ``make top-gds``: 46,633 cells, utilization 70.3%, 216 overflowing global-route
edges, 190 router markers), with the partition's views and GDS of 43f49f2 and the partition's own whole run of the same
GDS (``signoff run signoff/egr_port.toml --record``: SIGNOFF PASS, 27 checks, the same figures as before). The run
took 80 minutes and ended ``SIGNOFF FAIL``: 21 checks pass. It wrote the top's rows of ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Failing items
   * - lock, size, structure, equiv, design, rtl, bench, coverage, gatesim, mutants, placement, grid, macros, power,
       parasitics, corners, constrained, exceptions, sdc, levels, goals
     - PASS
     -
   * - crossings, electrical
     - FAIL
     - only stale pending rows (reset crossing, slews, scan output buffer), which now pass
   * - lvs
     - FAIL
     - ``shorts``: 4, at partitions 1, 3, 5 and 2's north-edge configuration pins
   * - drc
     - FAIL
     - M4.AUX.3 (6), M6.S.2 (4), V4.S.1-2-3 (3), all at y = 217.81 to 217.87 um, the partitions' north edges
   * - routing
     - FAIL
     - M4 shorts against ``u_port1``, ``u_port3`` and ``u_port5`` (4) and M6 end-of-line rules (14) at the same pins;
       96 M5 shorts against the partitions' obstruction at their south edges
   * - slack
     - FAIL
     - setup -80.7 ps at SS (4 endpoints), ``g_link[6].u_edge.out_valid`` to ``g_repeat[6]``'s clock gate enable;
       hold -61.6 ps at FF, -52.5 ps at TT and -39.5 ps at SS from ``mac0_tready`` to ``mac4_tready``
   * - clocks
     - FAIL
     - slew at TT 105.4 ps (at most 60 ps), 604 of 5,131 register clock pins
   * - ir
     - FAIL
     - VSS 3.64% and VDD 2.47% (at most 2.25%), worst at the repeaters in the channel between partitions 5 and 6;
       power 345 mW with each partition at its own run's 37.5 mW

What this layout changed
------------------------

Against the second run, electrical now passes (no slew over 320 ps, every scan output buffered) and the
exceptions and levels checks pass. The M4 covers along the partitions' north edges did not keep the router out: it
still landed on M4 inside the partitions to reach four configuration pins from below, and the shorts went from one to
four. Those pins are to be reached on M5 from above only, by routing their nets with M5 as the lowest layer near the
edge or by spacing the pins, which the partition's pin placement decides. Letting go of the planted chains' last wires
to the repeaters' clock gates closed port 7's gate (-68 ps in the second run) and left port 6's at -80.7 ps.

Project checks on this layout
-----------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Result
   * - scan shift through all 52 chains of the final netlists
     - ``make checks-scan-shift-top``
     - pass: 48 partition chains of 1,522 or 1,523 flops, top chains 48 to 51 of 1,619, 1,653, 1,762 and 87
   * - the same on a copy with chain 49's flop 800 cut from its scan input
     - part of ``make checks-bad``
     - fails, as it must (run on the layout of 949d426)
   * - flat timing, top netlist with eight partition copies and their parasitics
     - ``make checks-flat-timing``
     - func SS setup -32.6 ps (port 7's repeater gate), func FF hold -39.8 ps (``mac3_tready`` into
       ``u_port3.u_mac_tx``), shift mode the same hold
   * - clock insertion and skew of the top's registers
     - ``make top-clock-check TOP_CHECK_STAGE=final``
     - SS 614.5 to 701.2 ps, TT 459.8 to 542.1 ps, FF 366.3 to 453.3 ps; the partitions with their own trees 10.3,
       14.6 and 18.8 ps above the registers' mean
