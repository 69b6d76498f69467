Top sign-off, first whole run
=============================

``signoff run signoff/egr_top.toml --out build/signoff-runs/egr_top`` on the layout of 9ad3c4e (``make top-route``
and ``make top-gds``: 43,318 cells, utilization 70.2%, 247 router markers, 229 overflowing global-route edges), with
the partition's views and GDS of 00:37. An earlier run on the layout of 6ab6987 was stopped after its logic checks,
because equivalence, the RTL check and every gate-level run of the final netlist failed on one register; the cause and
its fix are below.

The scan outputs
----------------

::

    FAIL  equiv        5 of 6 items passed
            fail registers: 1 of 4533 registers' next states differ from the synthesised netlist: u_cross.wdata[29]
    FAIL  structure
            fail drivers: 4 nets with drivers that can fight ...: scan_out[48], scan_out[49], scan_out[50], scan_out[51]
    FAIL  gatesim      13 of 24 items passed
            fail final/test=registers: ... register 1148 reads b8ba6d25, expected 98ba6d25

The scan stitch connected each chain's last flop to its ``scan_out`` port but left the buffer and tie that held the
port low in the RTL on the port's old net, which kept the port's name. The written netlist and DEF then gave the port
two drivers. Chain 51 ends on ``u_apb.req_wdata[29]``, whose output also feeds ``u_cross.wdata[29]``, so bit 29 of every
configuration write was corrupted. The stitch now removes the tie and buffer with the old net (9ad3c4e), and the run
below passes equivalence, the RTL check and all 24 gate-level runs.

Results
-------

Checks that finished when this record was written (the report is ``build/signoff-runs/egr_top/report.json``):

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Failing items
   * - lock, size, design, equiv, rtl, bench, coverage, gatesim, placement, mutants, grid, macros
     - PASS
     -
   * - structure
     - FAIL
     - ``unread_input``: ``apb_paddr[1:0]``, ``apb_penable``, ``apb_pprot[1:0]`` and one more are read by no logic
   * - crossings
     - FAIL
     - ``reset/rst_n``: the first stage taken at ``g_cfg[*].u_stage.in_ack`` and ``out_req`` also feeds
       ``u_regs.busy``, ``u_regs.done`` and a clock gate's enable
   * - lvs
     - FAIL
     - ``shorts``: VDD to VSS to ``_00020_`` and ``_00021_`` at (5.130, 142.530) um, M4 metal in the GDS that the
       database lacks
   * - drc
     - FAIL
     - M4.W.3 (48,713), M4.AUX.3 (14,438), M4.S.1 (14,120), M4.S.2 (46), V6.S.1-2-3 (4), on 557 of 2,784 windows

   * - electrical
     - FAIL
     - slew over 320 ps at 8 pins at SS (worst ``_13518_/B``, 492 ps); ``port_buffers``: ``scan_out[51]``
   * - slack
     - FAIL
     - setup -528 ps at SS (96 endpoints), rst_n to ``g_link[*].u_edge.out_valid``; hold -47.7 ps at FF (550
       endpoints), ``mac*_tready`` into the partitions; removal -126 ps at SS in the shift mode, rst_n to the core
       reset synchronizer
   * - corners
     - PASS
     -

Routing, power, IR drop, the clock, constraint and exception checks, levels, goals and record were still running
when this was written.

Diagnosis
---------

The M4 rules and the LVS short point at one cause, the top's supply grid. Each crossing of an M5 strap (0.12 um wide,
every 2.7 um) with an M2 rail carries a via stack from M2 to M5, whose M4 landing is 0.12 by 0.096 um, for example at
(5.07, 142.512) to (5.19, 142.608) um. A vertical M4 width of four minimum widths breaks M4.W.3, and where the landing
meets a signal wire on M4 it makes a bend (M4.AUX.3) or a spacing fault (M4.S.1). At (5.13, 142.53) um the landing of
such a stack is streamed with M4 metal that the database does not have and touches two signal nets, which LVS finds as
a short between the supplies and those nets. The partition's grid, with 0.216 um M5 straps, passes the same deck. The
four V6 faults lie in the M6 to M7 via arrays over partition 2's north edge, as the router's 32 to 36 V6 markers
did. These belong to the floorplan's grid (``flow/top/power.tcl``) and were not changed in this pass.

The router's other markers come from the partition's abstract and from its pins: its M5 obstruction covers the 0 to
0.084 um strip along its south edge where the ``mac_*`` pins lie (144 markers), and the M6 obstruction that the route
puts along each north edge shows as 64 markers while it stands. The unread APB inputs and the configuration stages'
reset structure belong to the RTL.

The worst setup path runs from ``rst_n`` through the asynchronous clear of the core reset synchronizer to the link
registers' ``out_valid``. Its input delay counts from the clock's mean arrival, about 650 ps on this tree, inside the
one-period bound of ``set_max_delay -ignore_clock_latency``. The flow's functional constraints (980859a) take the
resets' paths to register data pins out of timing on the belief that sign-off's case analysis removes them; it does
not, since the path runs through the synchronizer's clear and not its test bypass. That false path hides a real path
from the flow's repair and must be replaced by a reset input delay that does not carry the tree's latency. The hold
misses at FF are the ``mac*_tready`` inputs into the partitions, which the partition's views check against their
longest clock tree path, 14 to 25 ps above the mean that the tree is balanced to.
