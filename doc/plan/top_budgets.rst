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
     - register block, trunk along the spine
     - 470 um (ports 0 and 7)
   * - ``rst_n``
     - 330 ps
     - partition reset stage in the top, repeated wire
     - 470 um
   * - ``link_credit``
     - 300 ps
     - repeated wire, west-column credit register
     - 900 um (port 7)
   * - ``cfg_rdata``, ``cfg_ack``
     - 300 ps
     - repeated wire, readout multiplexer, register block
     - 470 um and the multiplexer
   * - ``scan_*``
     - 330 ps in, 300 ps out (``func``); 4,300 ps (``shift``)
     - the north-edge scan ports, repeated wire
     - 470 um

The leg from the west-column register to a repeater register of ports 4 to 7 is a path between two top registers and
has a whole period, 861.8 ps less the setup time, for up to 830 um. That is why the repeater registers stand near their
partition, and the legs are unequal.

A repeated wire on M4 to M7, with ``BUFx8`` every 150 um, runs at about 0.6 ps/um at SS, and a register's clock to
output with the inverter behind it takes 80 to 100 ps. So 330 ps carry a link about 400 um, and 300 ps carry an answer
about 350 um with no logic on the way. In ``func`` the scan data carry no function, and the partition's timing view
cannot see its own scan enable, so scan data are not timed for setup in that mode.

How the placed top meets these budgets
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Placed at SS, with a stand-in of the partition's views that spends each pin budget exactly (an estimate until the
partition's own views exist):

.. list-table::
   :header-rows: 1

   * - Path
     - Worst slack
     - Endpoints that miss
   * - Link pins to the west-column registers
     - +244 ps
     - none
   * - Credit registers to the credit pins
     - +159 ps
     - none
   * - MAC data, through the strip
     - +7 ps
     - none
   * - MAC ready, through the strip
     - +27 ps
     - none
   * - West-column registers to the repeaters of ports 4 to 7
     - +39 ps
     - none
   * - Links into the partitions, ports 4 to 7
     - +10 ps
     - none
   * - Links into the partitions, ports 0 to 3
     - -35 ps
     - 148, of ports 2 and 3
   * - Partition resets
     - +156 ps
     - none
   * - Configuration bus into ports 0, 1, 6 and 7
     - -90 ps
     - 107
   * - Answers into the register block
     - -206 ps
     - 35
   * - Credits from ports 3 to 7
     - -384 ps
     - 5

The links of ports 2 and 3 are within the variation of the placement: the run before met all of them by 10 ps.

The three classes that miss do so by their length, not by the flow:

- The credits of ports 4 to 7 travel up to 900 um back to the west column, which needs about 600 ps against the 300 of
  the pin budget. The link repeaters carry only the beats. A credit stage in each repeater, one more cycle of credit
  return, which the 64 credits of a port cover, would give the credit the same two legs as the beats. Port 3, at 460 um,
  misses by 10 ps.
- The answers cross up to 470 um to the register block and its readout multiplexer, about 500 ps against 300. The
  partition could register ``cfg_rdata`` and ``cfg_ack`` at its pins and give the top 500 ps, or the readout could take
  one more cycle, since the configuration bus answers a fixed number of cycles later.
- The configuration bus needs about 420 ps to reach ports 0 and 7 from the middle of the spine, against 330. A register
  stage for each half of the row, or a pin delay of 420 ps, would close it.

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
