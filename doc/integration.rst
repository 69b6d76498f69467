Integration notes
=================

The egress pipe ``egr_top`` is a hard block of about 798 by 252 um in ASAP7, with eight instances of the port
partition ``egr_port`` in a row under a spine of shared logic. It takes eight credit-based cell links from the traffic
manager on its west edge and drives eight 256-bit AXI4-Stream MAC ports on its south edge, in port order from west to
east. Registers are reached over APB4 on the north edge. These notes give what chip integration needs to place, connect,
time and test the block. The behaviour at the ports and registers is defined in the Egress pipe interface specification,
and the floorplan, clocking and sizes in the Egress pipe plan.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Pins
     - Edge
   * - Cell link, per port
     - ``link<p>_valid``, ``link<p>_data[255:0]``, ``link<p>_first``, ``link<p>_last``, ``link<p>_bytes[4:0]``,
       ``link<p>_err``, ``link<p>_meta[22:0]`` in, ``link<p>_credit`` out
     - 8 x 289
     - west
   * - MAC, per port
     - ``mac<p>_tdata[255:0]``, ``mac<p>_tkeep[31:0]``, ``mac<p>_tlast``, ``mac<p>_tvalid`` out, ``mac<p>_tready`` in
     - 8 x 291
     - south, port 0 at the west end
   * - APB4
     - ``apb_paddr[15:0]``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_pwdata[31:0]``, ``apb_pstrb[3:0]``,
       ``apb_pprot[2:0]`` in, ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr`` out
     - 92
     - north
   * - Clocks, resets, test
     - ``clk``, ``rst_n``, ``pclk``, ``presetn``, ``scan_en``, ``test_mode``
     - 6
     - north
   * - Scan
     - ``scan_in[51:0]`` in, ``scan_out[51:0]`` out
     - 104
     - north

The block is timed with every port driven by ``BUFx4_ASAP7_75t_R`` and loaded with 10 fF. A longer wire or a weaker
driver on the chip side must be covered by the chip's own repeaters.

Clocks and resets
-----------------

``clk`` runs at 1.125 GHz (0.8888 ns) and ``pclk`` at 100 MHz, asynchronous to it. Both enter at the middle of the north
edge. Inside the block the ``clk`` tree runs along the spine with one drop to each partition, and the partition's tree
has an insertion delay budgeted at 250 ps from its pin. The port budgets below are taken against ``clk`` at the
block's pin, so the block's own clock tree is inside them.

Both resets are active low. They may be asserted asynchronously, and their release is synchronized inside the block,
so the chip need not synchronize them. Both clocks must run while a reset is asserted.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain it clears
     - Minimum low time
   * - ``rst_n``
     - every ``clk`` register, all buffered frames, per-port registers and counters
     - 40 ns (four ``pclk`` cycles)
   * - ``presetn``
     - the APB slave and the clock-crossing handshake
     - 20 ns (two ``pclk`` cycles)

During ``rst_n`` the traffic manager must clear its credit count for every port. Each port returns its 64 credits after
the reset ends, and beats sent before that are dropped. The exact rules, and what a reset of one domain alone does to
APB transfers and MAC frames, are in the specification, sections Clocks and resets and Cell link.

The traffic manager and the block must share one reset. The traffic manager must leave reset no later than the block's
first credit pulse can reach it, 4 cycles after ``rst_n`` rises at the block pin, and it must stay in reset until the
credit pulses sent before the block entered reset have arrived. Otherwise it counts a stale pulse together with the 64
new ones and holds more credits than free cells. Driving both from the same ``rst_n``, held for the specification's
minimum length and released to the traffic manager through at most three ``clk`` stages, so that it is out of reset
before the earliest pulse, meets both rules.

Partition pins
--------------

The partition ``egr_port`` is delivered as a hardened block for the top only and is not placed by the chip. Its pins are
on two edges, counted here against M5 (48 nm pitch, 1,895 tracks on the 91 um edge).

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count
   * - North
     - ``link_*`` (288 in), ``link_credit`` (out), ``cfg_req``, ``cfg_we``, ``cfg_addr[7:0]``, ``cfg_wdata[31:0]`` (in),
       ``cfg_rdata[31:0]``, ``cfg_ack`` (out), ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[5:0]``,
       ``scan_out[5:0]``
     - 380
   * - South
     - ``mac_tdata[255:0]``, ``mac_tkeep[31:0]``, ``mac_tlast``, ``mac_tvalid`` (out), ``mac_tready`` (in)
     - 291

The partition's supply pins are on M6 between its reserved M6 bands, which the top uses for the links to ports 6 and
7. The pin order along each edge is written by the partition's pin placement and is delivered with its LEF abstract.

Hand-off views
--------------

Both revisions are delivered, each with the views below. Revision B is built from the revision A database by its
metal-only ECO, so its views differ only on M1 and above, and a layout XOR of the two GDS files shows that.

.. list-table::
   :header-rows: 1

   * - View
     - Levels
     - Contents
   * - GDS
     - ``egr_top``, with the partitions and cells merged
     - Full layout for the chip's GDS merge
   * - LEF abstract
     - ``egr_top``, and ``egr_port`` for the top
     - Outline, pins and obstructions. The partition abstract leaves its reserved M6 bands open
   * - Liberty
     - ``egr_top`` and ``egr_port``, at SS (0.63 V, 100 C) and FF
     - Timing model of each level, one file per corner
   * - Netlist
     - ``egr_top`` and ``egr_port``
     - Verilog after routing, with scan and spare cells
   * - SPEF
     - ``egr_top`` and ``egr_port``, per corner
     - Extracted parasitics
   * - SDC
     - ``egr_top`` and ``egr_port``, modes ``func`` and ``shift``
     - The constraints the block was signed off with

The Makefile builds the views level by level. The partition comes first, because the top reads the partition's LEF
abstract and Liberty. Each Liberty file is written in its own run for one corner, from constraints that set no driving
cell, so that the model carries the block's own input timing. The revision B views are built by applying the ECO to a
copy of the revision A database.

Timing at the block edge
------------------------

The budgets are external delays against ``clk`` at the block pin. The last column is what is left inside the block
after the 27 ps setup uncertainty, for the path to or from the first register.

.. list-table::
   :header-rows: 1

   * - Interface
     - Mode
     - External delay
     - Left in the block
   * - Cell link in
     - ``func``
     - 480 ps
     - 382 ps to the top link register
   * - Credit out
     - ``func``
     - 445 ps
     - 417 ps from the top credit register
   * - MAC data out
     - ``func``
     - 355 ps
     - 507 ps from the partition's output register, its clock insertion included
   * - MAC ready in
     - ``func``
     - 400 ps
     - 462 ps to the partition's output register
   * - APB, each way
     - ``func``
     - 4 ns of the 10 ns ``pclk`` period
     - 5.97 ns
   * - Every port, each way
     - ``shift``
     - 40% of the 10 ns period
     - 5.97 ns

Hold is checked with a minimum external delay of zero on every port, at SS and at FF. The cell links, credits and MAC
data are registered at the edge of the level that meets them. Of the functional inputs, ``mac<p>_tready`` alone
reaches a partition register without a register in the top, and it feeds only the enable of the output register.

Power
-----

The block has two supply nets, ``VDD`` and ``VSS``. The top carries an M8 and M9 mesh, and its IR analysis assumes a
bump for each rail on a 50 um pitch over the block (about 80 per rail), with current drawn along the M9 straps under
each bump's footprint. The chip's bump plan must provide those sites, or a grid above M9 that is at least as stiff.

Static IR drop is held within 3% of the supply per rail, shared as 0.75% inside a partition and 2.25% in the top,
with every SRAM macro counted at 3 mW. At a planning density of about 1.5 W/mm2 the block draws about 0.30 W. That is an
estimate, and the measured figure comes with the sign-off run.

Scan
----

The block has 52 scan chains, each within one clock domain. In ``shift`` both clocks run at 10 ns and ``scan_en`` and
``test_mode`` are held at 1. In ``test_mode`` every reset synchronizer passes its pin straight through, so the tester
controls both resets.

.. list-table::
   :header-rows: 1

   * - Chains
     - Logic
     - Clock
     - Flops per chain
   * - ``6p`` to ``6p + 5``
     - partition ``u_port<p>``
     - ``clk``
     - at most about 1,500
   * - 48 to 50
     - the top's ``clk`` logic
     - ``clk``
     - at most 2,500
   * - 51
     - the top's ``pclk`` logic
     - ``pclk``
     - at most 2,500

A full load therefore takes at most 2,500 shift cycles, 25 us at 100 MHz. The chain lengths and order are delivered
with the netlist. Every flop is on a chain except the first stage of each data synchronizer and both stages of each
reset synchronizer.

Not yet delivered
-----------------

The partition is routed, with its GDS, netlist, SPEF, constraints, LEF abstract and Liberty models at SS, TT and FF.
The pin order stands in that abstract. It has six chains, five of 1,522 flops and one of 1,523, and its clock pins are
reached 150.7 to 198.0 ps after its ``clk`` pin at SS, inside the 250 ps budget. Its last whole sign-off run, on the
layout before the SRAM clock change, passed every layout, timing and deck check, with LVS clean and no DRC marker. The
testbench did not build at the time, so the checks that need it stayed open. The bench now builds, and sign-off's
bench, coverage and mutants checks pass at both levels. On the current layout only the slack, electrical and clock
checks were run again, and they pass (setup +46.7 ps at SS, hold +13.6 ps at FF). Static IR drop has an estimate of
0.51% of VDD and 0.56% of VSS at an assumed activity, against the partition's 0.75%, but no sign-off figure, so the
partition is not yet signed off.

The top is placed on the partition's views with every path met at SS on the placement's estimates, and its early
sign-off checks pass. Its global routes still overflow and, after repair on those routes, miss by up to 33 ps. The
top's clock tree and routing are in progress, so none of the hand-off views of ``egr_top`` exists yet, and its static
IR drop, scan shift and timing on routed wires are not run. Revision B comes after sign-off of revision A. Until then,
the top's figures in these notes are the plan's estimates.
