Partition pin budgets
~~~~~~~~~~~~~~~~~~~~~

Each partition pin gets a delay against the partition's mean clock arrival, as the sign-off's port check counts it.
The top balances its own registers to the partition's insertion delay, so both levels see one clock edge, and a
path between them shares one period: 888.8 ps less the 27 ps setup uncertainty, or 861.8 ps. The part that the top
spends outside the pin becomes the pin's delay, and the partition keeps the rest.

The top's part is built from these figures, which are planning estimates at SS until the top is placed:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Basis
   * - Register clock to output
     - 60 ps
     - DFFHQNx2 and SDFHx2 at SS with a few fF of load
   * - Repeated wire to the farthest partition pin
     - 200 ps
     - about 420 um from the west-edge register (ports 0 to 3) or the repeater register (ports 4 to 7) to the middle
       of the partition's north edge, at about 0.48 ps/um on M6 with repeaters
   * - Register setup at the top
     - 15 ps
     - DFFHQN at SS
   * - Clock skew between the levels
     - 30 ps
     - the sign-off's limit for registers on port paths in ASAP7
   * - Margin
     - 40 ps
     - for the top's placement
   * - MAC strip buffer and wire
     - 35 ps
     - ``BUFx4_ASAP7_75t_R`` in the 4 um strip, driving the 10 fF port load a few um away
   * - Skew at the MAC strip
     - 20 ps
     - the strip has no register, so only the residual skew of the partition's registers against the top's counts

The configuration bus is registered at both ends, in the top's register block at the middle of the spine and in
``egr_port_regs``, and the farthest partition is about as far from the block as port 3 is from the west edge, so it
takes the link's figures. ``rst_n`` comes from a top register in step with the link and takes them too. ``mac_tready``
and the MAC data pass only the strip buffers between the block's south pins and the partition.

.. list-table::
   :header-rows: 1

   * - Pins
     - Top's path at the pin
     - Top's part
     - Pin delay (max)
     - Left in the partition
   * - ``link_*`` in, ``cfg_*`` in, ``rst_n``
     - top register, repeated wire, skew, margin
     - 60 + 200 + 30 + 40
     - 330 ps
     - 531.8 ps to the link or configuration register
   * - ``link_credit``, ``cfg_rdata``, ``cfg_ack`` out
     - repeated wire, top register setup, skew, margin
     - 200 + 15 + 30 + 40
     - 300 ps (rounded up from 285)
     - 561.8 ps from the credit or read-data register
   * - ``mac_tdata``, ``mac_tkeep``, ``mac_tlast``, ``mac_tvalid`` out
     - strip buffer, block output delay of 355 ps, skew
     - 355 + 35 + 20
     - 410 ps
     - 451.8 ps from the output register, clock to output included
   * - ``mac_tready`` in
     - block input delay of 400 ps, strip buffer, measured skew
     - 400 + 35 + 65
     - 500 ps
     - 361.8 ps to the output register's enable
   * - ``scan_in``, ``scan_en``, ``test_mode`` in; ``scan_out`` out
     - as the configuration bus
     -
     - 330 ps in, 300 ps out
     - 531.8 ps and 561.8 ps

The tightest partition path is ``mac_tready``, which must reach the enable of every bit of the output register (291
flops) in 361.8 ps through a buffer tree. The link pins feed their registers almost directly, so the top gets most of
that period for its long wires.

Every minimum delay is 0 ps, as at the block edge, so the partition repairs hold at its pins on its own, and the top
must keep its shortest path to a partition pin at or above the partition's mean clock arrival. ``mac_tready`` is the
exception, with a minimum delay of -60 ps and the 500 ps maximum above. The top balances its clock groups to the
partitions' registers at SS, but its own leaf stages (clock gates and the buffers behind them) slow more from FF to SS
than the partition's drop and tree do. On the routed top with the cloned clock gates, the partition's registers were
clocked about 45 ps before the top's mean at SS, and up to about 60 ps after it at FF, where hold from
``mac0_tready`` into port 0 missed by 17.9 ps even behind the top's own hold buffer. The top's path to this pin is only
the strip buffer, and a hold buffer there costs about 40 ps of setup at SS, which the window does not have (setup
missed by 7.4 ps into port 2 behind one). So the partition keeps this pin's hold on its own shortest paths, to the
transmit counters and event registers, which have setup to spare, and its 500 ps maximum keeps that delay off the
longest path, to the beat FIFO's count and pointers.

In ``shift`` the block gives every port 40% of the 10 ns period, 4,000 ps, and the top's wires to a partition pin
take up to 300 ps more, so every partition input and output has a delay of 4,300 ps.

In both sign-off modes ``scan_en`` and ``test_mode`` are held by case analysis (0 in ``func``, 1 in ``shift``). The
layout's own constraints leave them free and timed as the configuration bus, so that the shift paths are timed at the
core clock and get their hold repair with the rest.
