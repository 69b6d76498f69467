Integration notes
=================

The egress pipe ``egr_top`` is a hard block of 952.29 by 285.12 um in ASAP7. Eight copies of the port partition
``egr_port`` stand in one row along its south side, under a spine of shared logic. The block takes eight credit-based
cell links from the traffic manager on its west edge, drives eight 256-bit AXI4-Stream MAC ports on its south edge, and
is reached over APB4 on its north edge. What the ports and registers do is defined in the Egress pipe interface
specification, and how the sizes and budgets were derived is in the Egress pipe plan.

There are two revisions. Revision B is a metal-only ECO of the partition, applied to revision A's routed partition,
and the top's own layout in revision B is revision A's. Outline, pins, supply and clock are therefore the same in both,
and only the partition's metal and the views built from it differ. The block is not signed off yet. Every measured
figure below names the run it comes from, and figures of the top's layout will change with its final run.

Outline and placement
---------------------

The routed top has the partitions at fixed places, all in orientation ``N``. Partition ``u_port<p>`` serves block port
``p`` and has its lower left corner at x = 35.424 + 115.344 p um, y = 5.130 um, so the channels between partitions
are 8.424 um wide. The spine lies above the row, the link registers in a column about 34 um wide on the west side, and
the MAC port buffers in a strip about 4 um tall under the row.

.. list-table::
   :header-rows: 1

   * - Level
     - Outline
     - Routing layers
     - Placed by
   * - ``egr_top``
     - 952.29 x 285.12 um (271,517 um2)
     - signals on M2 to M7, supply alone on M8 and M9
     - the chip
   * - ``egr_port``
     - 106.92 x 212.76 um, ``CLASS BLOCK``, origin at its lower left corner
     - M1 to M6
     - the top only, eight times

The partition holds four ``fakeram_256x128`` macros, 32 in the block. The partition's abstract covers M1 to M4 whole,
leaves M5 open only at its signal pins and M6 only in the reserved bands and at its supply pins, so the top reaches
every pin from outside. The chip never sees the partition directly, only through the top's abstract.

Pins
----

Block pins
~~~~~~~~~~

Every block pin lies on a routing track of its layer. The order below was read from the routed top and follows the
Egress pipe plan, section Top floorplan.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer, track pitch
     - Order along the edge
   * - West
     - ``link<p>_*`` in and ``link<p>_credit`` out, 289 a port, 2,312 in all
     - M4 at 0.048 um and M6 at 0.064 um
     - one span a port, from the south end ports 4, 6, 5, 7, 3, 2, 1, 0
   * - South
     - ``mac<p>_tdata[255:0]``, ``mac<p>_tkeep[31:0]``, ``mac<p>_tlast``, ``mac<p>_tvalid`` out and
       ``mac<p>_tready`` in, 291 a port
     - M5 at 0.048 um
     - under each port's own partition, port 0 at the west end
   * - North
     - 92 APB, ``clk``, ``pclk``, ``rst_n``, ``presetn``, ``scan_en``, ``test_mode``, ``scan_in[51:0]``,
       ``scan_out[51:0]``
     - M5 at 0.048 um
     - within about 60 um of the middle of the edge, ``clk`` at the middle

Ports 0 to 3 take the west spans next to the spine, since their links run east in it. Ports 6 and 7 take the spans
next to the reserved bands, through which their links cross the partitions, and ports 5 and 4 take the rest. The
chip's cell-link wiring must therefore arrive in this order, which is not the port order.

Partition pins
~~~~~~~~~~~~~~

The partition's 671 signal pins are on M5, 380 on the north edge and 291 on the south edge, all within the logic
column between the macros. Their places are fixed by the pin order file, which the partition's pin placement reads in
every run and which placement and hand-off both check against the placed pins. The table below is written from
that file by ``make doc-pins`` (``scripts/pin_order.py table``). Order counts along the edge from the west end, and
tracks count M5 tracks (0.048 um) from the layer's first track. The last column is the least spacing between two pins
of one bus.

.. include:: integration/partition_pins.rst

The supply pins are 32 ``VDD`` and 32 ``VSS`` straps on M6, each 0.288 um tall and across the whole width, one of each
net every 4.32 um outside the bands. The top's M7 straps land on them.

Supply and bumps
----------------

The block has two supply nets, ``VDD`` and ``VSS``, and no supply ports in its netlist. The top's M9 straps become the
``VDD`` and ``VSS`` pins of its abstract, so that the chip's bump plan can see them. In the committed grid, M9 carries
straps 1.6 um wide, one of each net every 10 um, and M8 carries straps every 6 um beneath them.

The IR analysis assumes a bump for each rail on a 50 um pitch, 95 a rail, standing on every fifth M9 strap of its net,
in five rows centred on the die's height (one on its middle line, y = 142.56 um). Each bump is modelled as five supply
points 4 um apart along its strap, under a 16 um pad. The chip's bump plan must provide these sites, or a supply at
least as stiff.

.. list-table::
   :header-rows: 1

   * - Rail
     - Bump columns, x (um)
     - Bump rows, y (um)
   * - ``VDD``
     - 24.2 + 50 k, k = 0 to 18
     - 42.56, 92.56, 142.56, 192.56, 242.56
   * - ``VSS``
     - 49.2 + 50 k, k = 0 to 18
     - 42.56, 92.56, 142.56, 192.56, 242.56

Static IR drop is held within 3% per rail, split as 0.75% inside a partition and 2.25% in the top, because the top
carries the whole block's current from the bumps to the partitions' pins. Every SRAM is counted at 3 mW.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Measured
     - Run
   * - Partition
     - 0.75%
     - 0.25% (1.7 mV), 37.5 mW on the workload at TT
     - third partition sign-off run
   * - Top
     - 2.25%
     - VDD 1.80% (12.6 mV), VSS 2.00% (14.0 mV), 354.5 mW for the block
     - twelfth top sign-off run (layout of ac03836)

On that layout the worst VSS point is a port input buffer at the die's west edge north of the partition row
(1.3, 260.8 um), and the worst VDD point a repeater in the channel at (725.0, 48.9 um); VSS keeps 0.25% of margin.

Clock
-----

``clk`` (1.125 GHz) and ``pclk`` (100 MHz, asynchronous to it) enter on the north edge. Inside the top, ``clk`` is
balanced so that the top's registers and the partitions' registers see one edge. The partition's own tree is built
from its ``clk`` pin at the middle of its north edge.

Every port budget counts from the mean clock arrival at the block's registers, not from the ``clk`` pin. The chip
must therefore clock its own registers on these paths in step with that mean, which is the block's insertion delay
as its Liberty view gives it. The link registers of the west column are clocked 60 ps early on purpose, to keep the
link inputs' hold.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
     - Run
   * - Partition, clock pins after its ``clk`` pin
     - 150.7 to 198.0 ps
     - 119.2 to 157.4 ps
     - 102.4 to 136.5 ps
     - ``port-13-sram-clock``
   * - Partition, mean arrival, register skew, port skew
     - 188.6, 21.6, 11.8 ps
     -
     -
     - third partition sign-off run
   * - Top, registers after the block's ``clk`` pin
     - 586.9 to 702.2 ps
     - 434.2 to 555.8 ps
     - 346.9 to 471.1 ps
     - layout of the twelfth top sign-off run (ac03836), the project's clock check
   * - Top, partitions' registers against the top registers' mean
     - -18.4 ps
     - -5.1 ps
     - +3.5 ps
     - same
   * - Top, mean arrival of the registers
     - 627.2 ps
     - 486.6 ps
     - 405.4 ps
     - same
   * - Top, port skew against the mean clock arrival (2,312 port registers)
     - 20.5 ps
     - 32.5 ps
     - 38.8 ps
     - twelfth top sign-off run, ``clocks`` group

The top's figures are from that layout only and change with each layout of the top. On it the project's clock
check reads clock pin slew at most 56.3 ps at SS, 49.1 ps at TT and 46.7 ps at FF, in both modes, against 60 ps.
``pclk`` reaches 92 clock sinks near the middle of the spine.

Resets
------

``rst_n`` and ``presetn`` are active low. They may be asserted asynchronously, and their release is synchronized
inside the block, so the chip needs no synchronizer of its own. Both clocks must run while a reset is asserted.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Minimum low time
   * - ``rst_n``
     - every ``clk`` register, the buffered frames, the port registers and counters
     - 40 ns (four ``pclk`` cycles)
   * - ``presetn``
     - the APB slave and its side of the clock crossing
     - 20 ns (two ``pclk`` cycles)

While ``rst_n`` is low the traffic manager must clear its credit count for every port, since each port returns its 64
credits after the reset ends. The timing of those pulses is given in the specification, section Cell link.

Port budgets
------------

The block is timed with every input driven by ``BUFx4_ASAP7_75t_R`` and every output loaded with 10 fF, with 27 ps
of setup and 8 ps of hold uncertainty and 5% derates on cells and nets. A longer wire or a weaker driver on the chip
side must be covered by the chip's own repeaters. Every minimum delay is 0.

.. list-table::
   :header-rows: 1

   * - Block ports
     - Mode, clock
     - Input delay (max)
     - Output delay (max)
   * - ``link<p>_*``
     - ``func``, ``clk``
     - 480 ps
     -
   * - ``link<p>_credit``
     - ``func``, ``clk``
     -
     - 445 ps
   * - ``mac<p>_tdata``, ``mac<p>_tkeep``, ``mac<p>_tlast``, ``mac<p>_tvalid``
     - ``func``, ``clk``
     -
     - 355 ps
   * - ``mac<p>_tready``
     - ``func``, ``clk``
     - 400 ps
     -
   * - ``apb_*``
     - ``func``, ``pclk``
     - 4,000 ps
     - 4,000 ps
   * - ``clk``, ``pclk``, ``rst_n``, ``presetn``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - ``func``
     - 0
     - 0
   * - every port
     - ``shift``, both clocks at 10 ns
     - 4,000 ps (40%)
     - 4,000 ps (40%)

The resets carry no budget. Their wires to the synchronizers are bounded to one ``clk`` period, and their release is
resampled inside the block. In ``func`` the scan ports are timed for hold only.

Inside the block, the top and each partition share one period on every path across the partition's pins. The
partition's pins have these budgets, in both revisions:

.. list-table::
   :header-rows: 1

   * - Partition pins
     - Input delay (max)
     - Output delay (max)
   * - ``link_*``, ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``, ``rst_n``, ``scan_in``, ``scan_en``,
       ``test_mode``
     - 330 ps
     -
   * - ``link_credit``, ``cfg_rdata``, ``cfg_ack``, ``scan_out``
     -
     - 300 ps
   * - ``mac_tready`` (minimum -60 ps)
     - 500 ps
     -
   * - ``mac_tdata``, ``mac_tkeep``, ``mac_tlast``, ``mac_tvalid``
     -
     - 410 ps
   * - every pin in ``shift``
     - 4,300 ps
     - 4,300 ps

The partition meets these budgets with setup +16.6 ps at SS and hold +11.8 ps at FF (fourth partition sign-off run,
on the MAC ready budget above). The minimum of -60 ps on ``mac_tready`` allows for the top's clock balance, which is
made at SS only: the partitions' registers then clock up to about 45 ps before the top's mean at SS and up to about
60 ps after it at FF, and a hold buffer that the top puts on a ready input costs that input about 40 ps of setup. The
run record of the MAC ready window gives the figures for each port.

Scan and test modes
-------------------

The block has 52 scan chains, each within one clock domain. Block chain ``6p + c`` (``c`` = 0 to 5) runs from
``scan_in[6p + c]`` straight to chain ``c`` of partition ``u_port<p>`` and back to ``scan_out[6p + c]``. Chains 48
to 50 hold the top's ``clk`` flops and chain 51 its ``pclk`` flops.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
     - Resets
   * - ``func``
     - 0
     - 0
     - ``clk`` 0.8888 ns, ``pclk`` 10 ns
     - synchronized inside the block
   * - ``shift``
     - 1
     - 1
     - both 10 ns
     - held released by the tester

In ``test_mode`` every reset synchronizer passes its pin straight through and every clock gate is open, so the tester
controls both resets. Every flop is on a chain but the first stage of each data synchronizer and both stages of each
reset synchronizer. The scan flops (SDFH) have only an inverted output, so every link of a chain inverts.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops per chain
     - Run
   * - 0 to 47, six a partition
     - 1,522 or 1,523
     - third top sign-off run, ``make checks-scan-shift-top``
   * - 48, 49, 50
     - 1,619, 1,653, 1,762
     - same
   * - 51
     - 87
     - same

The longest chain takes 1,762 shift cycles, 17.6 us at 100 MHz, on that layout. The top's chains are cut again in
every placement, so their lengths will change. No scan definition file is delivered, and the chains are read from the
routed netlists. Only ``func`` and ``shift`` are constrained. No mode has ``scan_en`` low with ``test_mode``
high, so a capture cycle with ``test_mode`` set has not been timed.

Reserved M6 bands
-----------------

Each partition leaves three bands of M6 free across its whole width. The top routes the links to ports 6 and 7
through them (578 wires in 1,147 tracks) with a repeater in each channel that they cross. The partition's M6 straps,
and so its supply pins, stop at the bands.

.. list-table::
   :header-rows: 1

   * - Band
     - y in the partition (um)
     - y in the block (um)
     - Height
   * - 1
     - 34.212 to 60.132
     - 39.342 to 65.262
     - 25.92 um
   * - 2
     - 94.692 to 116.292
     - 99.822 to 121.422
     - 21.60 um
   * - 3
     - 150.852 to 176.772
     - 155.982 to 181.902
     - 25.92 um

The bands matter only between the partition and the top, and the chip sees them through the top's abstract alone.
Revision B leaves them as they are, since its layout XOR against revision A found nothing on M6.

The SRAM model
--------------

``fakeram_256x128`` has a single typical Liberty view, used at every corner with its arcs derated by 10% each way,
and it has no layout. The following therefore are estimates until a characterized SRAM takes its place:

* every SRAM path at SS and FF, among them the write path (+94 ps at SS), the read path (+468 ps at SS) and the
  hold of about 50 ps that the SRAM inputs need (run ``port-13-sram-clock``)
* the SRAMs' power, counted at 3 mW a macro, and with it every power and IR drop figure in these notes
* the partition's Liberty views, in so far as they carry paths through an SRAM

The SRAM is an empty cell in both GDS files, and the layout checks treat it as a black box. The chip's GDS merge must
supply a layout for ``fakeram_256x128``, and DRC and LVS have not covered the inside of it.

Hand-off views
--------------

``make handoff`` builds the hand-off of each level and revision that it has a target for, as one content-addressed
stage each, at two threads. The partition comes first, since the top's Liberty is written from the routed top on the
partition's hand-off. Every folder that it writes holds a ``SHA256SUMS`` file.

.. list-table::
   :header-rows: 1

   * - Level, revision
     - Target
     - Folder
     - Views
   * - ``egr_port``, A
     - ``handoff-egr_port-A``
     - ``build/handoff/egr_port/A``
     - GDS, LEF abstract, Liberty at SS, TT and FF, netlist, SPEF, pin order file, SDC for ``func`` and ``shift``
   * - ``egr_top``, A
     - ``handoff-egr_top-A``
     - ``build/handoff/egr_top/A``
     - GDS with the partitions merged, LEF abstract with supply pins on M9, Liberty at SS, TT and FF, netlist, SPEF,
       SDC for ``func`` and ``shift``, clock latency reports
   * - ``egr_port``, B
     - none, ``make revb`` builds the views
     - ``build/egr_port_revb``
     - GDS, DEF, netlist, SPEF, LEF abstract, Liberty at SS, TT and FF
   * - ``egr_top``, B
     - none, ``make top-revb-gds`` builds the GDS
     - ``build/egr_top_revb``
     - GDS, which is revision A's routed top with the revision B partition merged

The partition hand-off copies the views of its own flow (``make port-gds port-views``) and fails unless the routed
pins stand where the pin order file puts them. The Liberty views of both levels are written one corner a session from
constraints without port drivers, because the model writer would count a driver on ``clk`` into every arc. The SDC
files are the sign-off constraints of each mode, written out flat after the parasitics are read.

Revision B's top has the same layout as revision A's, so its abstract, netlist and SPEF are revision A's; its
Liberty views are written again on the revision B partition's views.

Revision B
----------

Revision B is built from revision A's routed partition by ``make revb``. The ECO adds, removes, resizes and moves no
cell, and keeps the clock tree, the pins, the pin order and the outline, so every partition copy changes together and
the top only takes new partition views. It routes on M1 to M6 as revision A did.

.. list-table::
   :header-rows: 1

   * - Change
     - Seen at the ports
     - State in this tree
   * - Stomp signature
     - A stomped FCS becomes ``F ^ 0x5354_4F4D``. The four FCS bytes of a stomped frame are the good ones XOR
       4D 4F 54 53 in transmission order.
     - in the ECO, 16 D pins of each of the two stomp registers rewired, no spare gate
   * - Start threshold
     - ``CTRL`` bit 2 ``START_THRESHOLD`` (reset 0). When it is set, a frame longer than one cell waits until its
       second cell has landed before it starts. In revision A the bit reads zero.
     - in the ECO, 20 spare gates and 2 spare flops rewired, no cell added or moved

The byte order of the signature is our reading of it. The customer's NIC definition must confirm that the bytes
4D 4F 54 53 go out in that order before revision B is released. Another order moves a different set of the 32
register inputs, which is a metal ECO of the same kind, but it has not been made.

With both changes the revision B partition passes its whole sign-off run (29 checks, setup +15.3 ps at SS, hold
+11.2 ps at FF; revision B partition sign-off record). The layout XOR against revision A finds differences only on
M1 and above, none on a base layer.

Not yet run
-----------

* Revision A's top passes its whole sign-off run on the current layout (twelfth run, layout of ac03836, SIGNOFF PASS,
  29 checks); revision B's top has had no whole run on that layout (its last passed on the former layout of c67bade,
  which the flow no longer makes). No clean-checkout run has passed yet.
* Release 1.0, one ``make signoff`` from a clean checkout, has not been run.
* The IR drop and power figures rest on the workload's activity and on 3 mW a SRAM.
* A capture cycle with ``test_mode`` set, a scan definition file and the contents of the top's abstract and Liberty
  views have not been checked.
