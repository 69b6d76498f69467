Top clock tree
==============

``make top-cts`` builds the top's ``clk`` tree on the placed top and repairs setup and hold at SS and FF on the
placement's estimates, with the constraints read again on the tree, so that port delays count from the registers' mean
arrival. The structure is in the plan, section Top floorplan. The figures below are those of the flow at 9ad3c4e on the
partition views of 00:37 (placement at SS: 33,166 cells, WNS +69.1 ps with ideal clocks), 6 threads.

Balance
-------

The balance is read without derates at SS, as the mean rise arrival of the registers behind each tap, a partition
counting its pin's arrival plus the mean of its views' clock tree paths. The first look, with no pads:

.. list-table::
   :header-rows: 1

   * - Group
     - Taps
     - Mean arrival
   * - Clock gates of the configuration stages and the register block
     - 20
     - 396 to 421 ps
   * - Registers in the spine
     - 8
     - 414 to 448 ps
   * - Beat gates of the four repeaters and of the west column's part beside the spine
     - 8
     - 411 to 480 ps
   * - Partitions (pin plus their own tree)
     - 8
     - 509 to 520 ps
   * - Beat gates of the west column's lower part
     - 4
     - 498 to 585 ps
   * - Registers below the spine (spare flops, channels)
     - 8
     - 310 to 520 ps

The target is the latest timed group, 645.1 ps (a beat gate of the west column's lower part, 585 ps, plus the 60 ps by
which the west column's link registers are clocked early on purpose). The late H-tree's shared chain took 9 pads
(225 ps); eight taps that it would have carried past the target moved to the early H-tree, and 228 pads in all brought
every timed group to 633.5 to 657.6 ps in three rounds, at 24 to 25 ps a pad.

Three earlier forms were tried and not kept. Pads alone in front of every tap, on one H-tree, needed 698 pads; the
legalizer scattered them and each round raised every group by tens of ps, up to 884 ps. With the target held, the
groups met within 25 ps but at 643 ps, and the pads, slower at FF than the partitions' own trees, left 122 ps of skew at
FF. The tree builder's own balance between trees (CTS-0957) then delayed the repeaters' beat gates by up to 75 ps
after the pads were set, which cost 120 ps of setup at their enables; it is now off (``-no_tree_balance``).

Insertion delay and skew
------------------------

``make top-clock-check`` on the clock tree stage (estimated wires) and on the final layout (extracted), one corner a
session, arrivals without derates, slack with the constraints' derates:

.. list-table::
   :header-rows: 1

   * - Stage and corner
     - Top registers
     - Mean
     - Skew
     - Partitions with their own tree
     - Worst setup
     - Worst hold
   * - Clock tree, SS
     - 571.3 to 667.7 ps
     - 617.7 ps
     - 96.4 ps
     - 650.1 to 656.0 ps
     - -9.9 ps
     - +25.8 ps
   * - Clock tree, FF
     - 361.1 to 429.4 ps
     - 388.3 ps
     - 68.3 ps
     - 421.5 to 424.4 ps
     - +171.9 ps
     - -15.5 ps
   * - Final, SS
     - 613.5 to 700.6 ps
     - 650.6 ps
     - 87.1 ps
     - 633.2 to 700.7 ps
     - -49.5 ps
     - +20.9 ps
   * - Final, FF
     - 371.8 to 448.0 ps
     - 410.8 ps
     - 76.2 ps
     - 406.9 to 459.4 ps
     - +184.0 ps
     - -49.1 ps

The skew counts the 60 ps lead of the 2,300 link registers and the spare flops in the MAC strip, whose taps run 200 um
down the channels. Because the link registers are nearly half of all registers, the mean lies 33 ps under the
partitions. ``pclk`` (92 sinks) came out of the tree builder with 99 ps between the direct registers and those behind
its two clock gates at SS.

Repair
------

After the tree, timed on estimated wires with both corners loaded: WNS -7.4 ps, hold -83.0 ps. Setup repair resized
cells, and hold repair inserted 9,247 buffers at 2,664 endpoints, nearly all on scan inputs. The flow leaves
``scan_en`` free, so shift paths are timed at the core clock, and consecutive flops of a chain often hang on different
taps, whose non-common clock paths lose 30 to 60 ps to the derates. The stage ends at 43,305 cells (area 6,184 um2,
utilization 70.2%), WNS -9.0 ps, TNS -9.0 ps, hold -26.1 ps. One corner a session gives -9.9 ps of setup at SS (the
enable of port 7's repeater beat gate, which is clocked about 230 ps before the registers that drive it) and -15.5 ps
of hold at FF (``mac*_tready`` into the partitions, whose views give their hold against the longest clock tree path).
On the routed wires the partitions' drops spread by 67 ps at SS, against 6 ps on the estimates: the drops' short wires
take detours at the partitions' crowded north edges.

Not converged
-------------

The targets were setup WNS >= 0 at SS and hold >= 0 at FF on estimated wires; both miss by under 16 ps one corner a
session. The cause is the insertion delay. The west column's lower beat gates lie 740 um of wire from the clock pin and
set it at about 600 ps at SS, and the 5% derates take some 50 ps of every path between registers whose clock paths part
at the root, which is the case for every port, every partition pin and most scan hops. The hold buffers follow from
that, and take the top from 33,166 to 43,305 cells. A shorter tree needs the clock nearer the west column or the west
column's link registers nearer the spine; both are changes of the plan.
