Top budgets
~~~~~~~~~~~

The top's paths are of two kinds. Those between a block port and a top register or a partition pin spend the block-edge
budgets of the specification. Those between a top register and a partition pin share one period with the partition,
as the partition pin budgets lay down: the pin's delay is the top's part, and the partition keeps the rest. Every
figure is at SS with the 5% derate and 27 ps of setup uncertainty, against the mean clock arrival at the top's
registers, which the tree balances to the partition's insertion delay of 250 ps.

Paths at the block edge
^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Path
     - External delay
     - Left in the block
     - The top's part
   * - ``link<p>_*`` to the west-column register
     - 480 ps
     - 381.8 ps
     - all of it: the port buffer and at most 35 um of wire in the port's own fence
   * - West-column register to ``link<p>_credit``
     - 445 ps
     - 416.8 ps
     - all of it: clock to output, at most 35 um of wire and the port buffer
   * - Partition output register to ``mac<p>_*``
     - 355 ps
     - 506.8 ps
     - 55 ps for the strip buffer and a few micrometres of wire; the partition keeps 451.8 ps
   * - ``mac<p>_tready`` to the partition's output register
     - 400 ps
     - 461.8 ps
     - 35 ps for the strip buffer and 20 ps of skew; the partition keeps 406.8 ps
   * - APB to and from the APB slave
     - 4 ns
     - 5,973 ps
     - all of it, within 60 um of the pins

``mac<p>_tready`` and the MAC data pass only a buffer in the MAC strip, directly under the partition's pin, so their
wire is the strip's 4 um.

Paths to and from the partition pins
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Pins
     - Pin delay (the top's part)
     - The top's path
     - Farthest distance
   * - ``link_*``, ports 0 to 3
     - 330 ps
     - west-column register, inverter, repeated wire
     - 460 um (port 3)
   * - ``link_*``, ports 4 to 7
     - 330 ps
     - repeater register beside the partition, repeated wire
     - 240 um (port 7, up its channel from the band)
   * - ``cfg_*`` in
     - 330 ps
     - the partition's configuration stage over its north edge
     - 40 um
   * - ``rst_n``
     - 330 ps
     - partition reset stage in the top, repeated wire
     - 470 um
   * - ``link_credit``, ports 0 to 3
     - 300 ps
     - repeated wire, west-column credit register
     - 460 um (port 3)
   * - ``link_credit``, ports 4 to 7
     - 300 ps
     - the credit register of the port's repeater
     - 240 um (port 7)
   * - ``cfg_rdata``, ``cfg_ack``
     - 300 ps
     - the partition's configuration stage over its north edge
     - 40 um
   * - ``scan_*``
     - 330 ps in, 300 ps out (``func``); 4,300 ps (``shift``)
     - the north-edge scan ports, repeated wire
     - 470 um

The legs between two top registers, from the west column to a repeater of ports 4 to 7 and back, and between the
register block and a partition's configuration stage, have a whole period, 861.8 ps less the setup time, for up to
830 um. That is why the repeaters and the stages stand near their partition, and the legs are unequal.

A repeated wire on M4 to M7, with ``BUFx8`` every 150 um, runs at about 0.6 ps/um at SS, and a register's clock to
output with the inverter behind it takes 80 to 100 ps. So 330 ps carry a link about 400 um, and 300 ps carry an answer
about 350 um with no logic on the way. In ``func`` the scan data carry no function, and the partition's timing view
cannot see its own scan enable, so scan data are not timed for setup in that mode.

How the placed top meets these budgets
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Placed at SS, once with stand-in views of the partition whose arcs spend each pin budget exactly, which shows how the
top keeps its own part, and once with the partition's own views:

.. list-table::
   :header-rows: 1

   * - Path
     - Stand-in views
     - Partition's views
   * - Link pins to the west-column registers
     - +254 ps
     - +246 ps
   * - Credit registers to the credit pins
     - +151 ps
     - +177 ps
   * - MAC data, through the strip
     - +7 ps
     - +224 ps
   * - MAC ready, through the strip
     - +27 ps
     - +143 ps
   * - Links into the partitions, ports 0 to 3
     - -26 ps (61 endpoints of port 3)
     - +250 ps
   * - Links into the partitions, ports 4 to 7
     - +29 ps
     - +282 ps
   * - West column to the repeaters of ports 4 to 7
     - +49 ps
     - +70 ps
   * - Configuration bus into the partitions
     - +159 ps
     - +463 ps
   * - Answers into the configuration stages
     - +183 ps
     - +340 ps
   * - Partition resets
     - +144 ps
     - +540 ps
   * - Core reset to the link registers
     - -4 ps (2 endpoints)
     - +190 ps
   * - Credit of port 3 into the west column
     - -10 ps
     - +326 ps
   * - Worst slack and TNS
     - -26 ps, -250 ps
     - +70 ps, 0

Against the exact budgets the top keeps its part on every partition pin but the links of port 3, which miss by up to
26 ps over their 460 um without a repeater, and two of its own paths miss by up to 10 ps: the credit of port 3, over
the same distance, and the core reset, which reaches all eight link registers in the west column from the reset
synchronizer. All lie within 5% of the period. With the partition's own views every path meets, because the partition
spends much less than its budgets (its link pins, for example, leave the top 250 ps more). The credits and the
configuration answers needed the repeater's credit register and the configuration stages that the RTL now has; before
them, the credits of ports 4 to 7 missed by up to 384 ps and the answers by about 200 ps.

The partition's column is for its views of 00:03 (placement of 5320641); its views of 00:37 give +66 ps and TNS 0
(64f9e3e). Timed on the global routes, after the repair on those routes, the links of port 3 keep the least margin of
all: they miss by up to 33 ps there, and the first legs of ports 4 to 7 by up to 16 ps, where the router's detours
around the spine's west end lengthen them.

Hold
^^^^

Every minimum delay is 0 ps, at the block edge and at the partition pins, and the top's registers are balanced to the
partition's insertion delay, so a path from the top to a partition pin is held by the partition's own hold repair at its
pins, and a path from a partition pin to the top by the partition's clock to output. Hold is repaired once the tree
exists. Before it, timing with ideal clocks says nothing of it.

The partition's views
^^^^^^^^^^^^^^^^^^^^^

The top applies its 5% late derate to every delay, the partition's clock-to-output arcs included. The partition's
views must therefore be written without derates, or the derate is counted twice: 35 ps of the MAC data's 451.8 ps, for
example. The top's stand-in views are written so, and sign-off times the top with the partition's own views.
