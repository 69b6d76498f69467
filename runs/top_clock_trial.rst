Top clock tree trial
====================

A trial of the layout tool's own tree builder on the placed top (64f9e3e, partition views of 00:37), in a scratch script outside
the flow: ``clock_tree_synthesis`` on the placement, legalized in the fences, constraints read again with the tree
standing (port delays from the registers' mean arrival), timed on the placement's estimates at SS. Nothing of it is
kept: the flow still stops at placement and global routing with ideal clocks.

.. list-table::
   :header-rows: 1

   * - Options
     - Latency of clk
     - Skew (timer)
     - WNS
     - TNS
     - Hold
   * - ``-max_skew 30``, cells from the libraries
     - 476 to 832 ps
     - 275 ps
     - -507 ps
     - -36,867 ps
     - -190 ps
   * - ``-max_skew 30``, BUFx4 to BUFx16f LVT
     - 350 to 632 ps
     - 185 ps
     - -357 ps
     - -17,618 ps
     - -90 ps
   * - the same, ``-no_insertion_delay``
     - 436 to 662 ps
     - 294 ps
     - -342 ps
     - -16,376 ps
     - -168 ps
   * - ``-max_skew 85`` (or 60 with ``-latency_as_skew``), BUFx4 to BUFx16f LVT
     - 343 to 615 ps
     - 176 ps
     - -337 ps
     - -15,229 ps
     - -104 ps

The pclk tree (92 sinks) is balanced to a few ps. The clk tree is not: its 5,015 sinks span the whole die, the west
column's registers lie some 740 um of wire from the clock port at the middle of the north edge, and the builder
reaches the partitions' clk pins early (their latency, insertion delay included, about 320 ps) while the registers in
the west column, the repeaters and the configuration stages come last (about 615 ps). It reports its own skew as
within the limit (CTS-0912: 73 to 150 ps "on purpose"), while the timer finds 176 to 294 ps between registers. The
worst paths are those from a late register in the top into a partition pin reached early.

A fifth try took the partitions' clk pins off the clock for the build, as the partition's own flow does with its
SRAMs, to see the top's registers alone. The builder then reports 471 to 528 ps and a skew of 57 ps, but the timer
still finds the registers 124 ps apart (up to 287 ps rise to rise): the beats behind the repeaters' clock gates
(``u_beat_gate``) are clocked at about 270 ps, the west column's link registers at about 555 ps, and the worst path
(WNS -244 ps, hold -92 ps, paths into the partitions untimed) runs from a west-column register to a repeater. The
branches behind clock gates are not balanced against the rest, whatever the builder reports.

What the plan asks for instead is a trunk along the spine from the middle of the north edge with a drop to each
partition's pin, each drop delayed so that the pin plus the partition's insertion delay (155 to 212 ps at SS) lands at
the latency of the top's registers; the builder would then only make the leaves, under ``-clk_nets`` from the trunk's
taps. That is the first task of the clock tree stage, which does not exist yet.
