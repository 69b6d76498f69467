Top floorplan
~~~~~~~~~~~~~

The top is built from the partition's outline, which the top's scripts read from the partition's abstract, so the
figures below follow the partition as it is sized now (106.92 by 212.76 um). The eight partitions stand in one row,
west to east, on the placement grid of the kit (0.054 um sites, 0.27 um rows). Everything else in the top lives in the
spine above them, the west column, the channels between them and the MAC strip below them.

.. list-table::
   :header-rows: 1

   * - Item
     - Calculation
     - Result
   * - West column
     - 630 sites
     - 34.02 um
   * - Channels
     - 7 x 150 sites
     - 7 x 8.10 um
   * - Strip east of partition 7
     - 75 sites
     - 4.05 um
   * - Core width
     - 34.02 + 8 x 106.92 + 7 x 8.10 + 4.05 um
     - 950.13 um
   * - MAC strip
     - 15 rows
     - 4.05 um
   * - Spine
     - 245 rows
     - 66.15 um
   * - Core height
     - 4.05 + 212.76 + 66.15 um
     - 282.96 um
   * - Die
     - core and 1.08 um on each side
     - 952.29 x 285.12 um

The partitions take 182,000 of the core's 268,800 um2. The top's own cells take about 5,100 um2 after placement, so
the top is sized by its wires, not by its cells.

West column
^^^^^^^^^^^

The column is wider than its registers need. The links of ports 0 to 5 must reach the spine, but only about two ports'
worth of pins fit on the part of the west edge that lies beside the spine, so the links of ports 2 to 5 rise from their
pins inside the column, about 1,160 wires at its widest point. M3, M5 and M7 give 64 vertical tracks per micrometre, 48
after the router's derate of a quarter, and about 44 once the supply straps are taken out, so the rising links need
26 um. The registers' own pin access brings that to 34 um. At the plan's 14 um, a global route of the placed top sent
the rising links over partition 0 through its reserved bands, and 31,000 gcell edges overflowed (see the run record
of the top's congestion).

Pins
^^^^

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layers
     - Placement
   * - West
     - 8 x 289 cell link
     - M4, M6
     - one span of 35.1 um for each port, 366 slots at 0.192 um for 289 pins
   * - South
     - 8 x 291 MAC
     - M5
     - under each port's own partition, 556 slots for 291 pins
   * - North
     - 92 APB, 6 clock, reset and test, 104 scan
     - M5
     - within 60 um of the middle; ``clk`` exactly at the middle

The west spans run, north to south, for ports 0, 1, 2, 3, 7, 5, 6 and 4. Ports 0 to 3 take the spans nearest the spine,
which their links run in without a repeater. Ports 6 and 7 take the spans nearest the reserved bands that their links
cross the partitions in, and ports 5 and 4 the spans left, the farther port the higher.

Links and repeaters
^^^^^^^^^^^^^^^^^^^

Every net from a top register or a partition pin that runs farther than 150 um gets a chain of ``BUFx8`` buffers,
planted by the placement script along the way that the floorplan gives it: up the west column or a channel, along the
spine, or along a reserved band. At SS a wire on M4 to M7 repeated so runs at about 0.6 ps/um. The chains are kept as
planted, and their nets are held to M4 to M7.

- Links to ports 0 to 5 run east in the spine. A chain from below the spine takes a lane whose height in the spine
  follows its register's height in the west column, so that the links spread over the spine's whole height in order.
- Links to ports 6 and 7 run through the partitions' reserved M6 bands, with one buffer in each channel that they
  cross, and rise in the channel just west of their partition. The band tracks are dealt out in turn over all bands, so
  that no band carries a whole link.
- Where a chain leaves the partition row, a buffer stands at the corner, so that the router cannot cut the corner
  through partition 0's bands.
- Nets that fan out along the spine from a driver in it get a trunk each way, with a buffer at each sink.
- A net whose sinks lie apart, as the core reset to the link registers, gets a chain to each group of sinks within
  60 um of each other.

The partition's abstract leaves three bands of 26.14, 21.86 and 26.14 um open on M6, 1,158 tracks in all. Links 6 and
7 (578 wires) take 50% of them, and 67% after the router's derate. The top reads the bands from the abstract's M6
obstructions, as its gaps of 10 um and more.

Fences
^^^^^^

.. list-table::
   :header-rows: 1

   * - Fence
     - Place
     - Members
   * - Link and credit registers, ports 0 to 3
     - west column beside the spine, one quarter of its height each, port 3 lowest
     - the registers and clock gates behind each port's link pins and ahead of its credit pin
   * - Link and credit registers, ports 4 to 7
     - west column, beside the port's pins
     - as above
   * - Repeaters, ports 4 and 5
     - spine, 141 to 159 um west of the partition
     - the registers and clock gate ahead of the partition's link pins
   * - Repeaters, ports 6 and 7
     - channel west of the partition, at the lowest band for port 6 and the highest for port 7
     - as above
   * - Configuration bus stages
     - spine, over the middle of each partition's north edge, 20 to 30 um above it
     - the registers on the partition's configuration pins, both ways
   * - MAC strip
     - the 4 um strip under the partitions
     - the port buffers of the MAC ports

Members are found by connectivity, through up to three levels of logic from the pins. The repeaters of ports 4 and 5
stand 150 um west of their partition: the last leg then keeps the partition's pin budget, and the first leg, up the
west column from port 5's pins and along the spine, is short enough not to detour in the spine's crowded west end. Cells that the placer or a repair
puts inside a fence join it while its members fill at most 60% of it. The repeaters of ports 4 to 7 stand
near their own partition, not halfway, because the partition leaves the top only 330 ps for the last leg to its pins,
while the leg from the west column has a whole cycle.

Power grid
^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Layer
     - Width
     - Pitch
     - Where
   * - M1, M2
     - 0.018 um
     - rails
     - the top's rows
   * - M5
     - 0.216 um
     - 5.4 um, nets 2.7 um apart
     - the top's areas, so that each 8.1 um channel holds straps of both nets
   * - M6
     - 0.288 um
     - 10.8 um
     - the top's areas, never in the reserved bands, channels included
   * - M7
     - 0.544 um
     - 10.8 um
     - everywhere, landing on the partitions' M6 supply pins
   * - M8
     - 1.6 um
     - 12 um
     - everywhere
   * - M9
     - 1.6 um
     - 50 um for each net, 25 um apart
     - under the bump columns

The M5 straps are as wide as the partition's, so that the via stacks from the M2 rails take the same wide M4 landing.
With 0.12 um straps the stacks' M3 and M4 landings differed in width, which broke the M4 width, jog and spacing rules
and left one supply short where the GDS had M4 that the database lacked. The vias between M6 and M7 use a cut pitch of 0.078 um and those between M8 and M9 one of 0.114 um, which the rule
deck's via spacing asks for. While the grid is built, the reserved bands are covered by routing obstructions across the
whole core width, so that no M6 strap of the top enters them, and the covers are removed afterwards.

The bumps are assumed on a 50 um pitch for each rail, on the M9 straps: 95 for each rail over the block. Each is given to
the IR analysis as five supply points 4 um apart along its strap, under the bump's 16 um pad, and not as one point.

Spare groups
^^^^^^^^^^^^

A group (two NAND2, two NOR2, two XOR2, two AO22 with an inverter each, one inverter, two scan flops, a tie-high and a
tie-low cell) takes 1.91 um2 at the sizes the top uses.

.. list-table::
   :header-rows: 1

   * - Area
     - Lattice
     - Groups
   * - Spine
     - three rows 11, 33 and 55 um above the partitions, 20 um apart
     - 144
   * - West column
     - every 25 um
     - 11
   * - MAC strip
     - every 28 um
     - 33
   * - Channels and elsewhere
     - a group at each placed cell still farther than 15 um from one
     - 158 in the last run
   * - Total
     -
     - 346, 661 um2

On the spine lattice the farthest point lies 10 um along and 11 um across from a group, within the 15 um rule. After
placement no cell of the top lies farther than 15 um from a group. The groups' inputs are tied low through their own
tie cell, their flops are on ``clk`` and in the scan chains, and placement and repairs leave them untouched.

Scan
^^^^

The top's flops are swapped for scan flops after the floorplan, all but the first stage of each data synchronizer,
and the reset synchronizers' flops, which have no scan twin with a reset. After global placement they are stitched in
three areas so that no scan wire crosses a partition: the west column bottom to top, the spine west to east in columns
20 um wide, then the channels and the strip east to west. The ``clk`` flops, spare flops included, are cut into chains 48
to 50 of 1,552 to 1,553 flops each, and the 87 ``pclk`` flops form chain 51. A chain never ends on a spare flop, which keeps
its size, and the partitions' chains reach the ports through the RTL.

Clock
^^^^^

``clk`` enters at the middle of the north edge, and each partition's ``clk`` pin is at the middle of its north edge. Two
trunks of ``BUFx16f`` run west and east along the spine from a root at the clock pin, with a stop over the middle of
each partition and one over the west column, 115 um apart or less. The early trunk runs 4 um above the partitions and
drops to each partition's pin. The late one runs 4 um higher, behind a shared chain of delay pads at the root, and
feeds the taps of the top's registers in the spine. A tap below the spine (the west column, the channels and the MAC
strip) hangs on the stop of the early trunk from which it comes first, with relays every 100 um down its lane, and
covers at most 60 um of height. Each clock gate family has a tap of its own, and the registers on ``clk`` near each
stop one tap in the spine and one for each 60 um below it. The tree builder makes only the leaves under the taps, with
clusters at most 40 um across, and its buffers join the fence of their registers.

Every clock gate on ``clk`` is an LVT ``ICGx5`` that drives at most 12 registers directly, with no tree behind it. The
32 gates of the netlist are cloned for this, 464 in all: a gate's registers are halved along the longer side of their
box until each part has at most 12, and each part gets a copy of the gate at its middle, in the gate's fence. A gate
is then clocked only its own delay (about 30 ps at SS) ahead of its registers, and its enable keeps nearly the whole
period.

Each tap then gets pads of its own until the mean arrival of its registers matches the partitions' registers, which
count as the pin's arrival plus the mean of the clock tree paths that the partition's views give on ``clk`` (about
180 ps at SS). The west column's registers are clocked 60 ps early and the partitions 28.5 ps early, as the plan's
clock tree section gives. ``pclk`` is left to the tree builder from its port.

``make top-clock-check`` gives insertion delay, skew, the clock pin slew of every register, clock gate and partition
in both modes, and the MAC ready window of each port, at SS, TT and FF, and fails where a clock pin's slew is over
60 ps.
