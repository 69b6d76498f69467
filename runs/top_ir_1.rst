Top static IR drop: channel straps and the upper mesh
=====================================================

The third whole sign-off of the top (layout of 48cb64e) failed its drop on both rails::

    drop/VDD  fail  2.4694 % (at most 2.25), 17.3 mV at repeater2180 (725.004, 48.33)
    drop/VSS  fail  3.643 % (at most 2.25), 25.5 mV at repeater2220 (721.548, 49.14)

The top's share of the 3% target is 2.25%, or 15.75 mV at TT's 0.7 V. Both worst points lie among port 6's link
repeaters, which stand in the channel between partitions 5 and 6 at the height of the lowest reserved M6 band (39.2
to 65.4 um). On the ground rail the whole west column also read 12 to 22 mV, against 7 to 13 mV on VDD.

Cause
-----

The channel between partitions 5 and 6 runs from x = 719.06 to 727.49 um, but its rows only from 721.12 to 725.44 um,
between the end caps. The core's M5 lattice (a strap every 2.7 um, the nets in turn) put VDD at 720.6 and 725.9 um,
outside the rows, where no via stack reaches the rails, and VSS at 723.3 um. Each rail therefore reached the cells
through a single M5 strap 0.216 um wide, about 2.1 ohm a micrometre. In the band there is no M6, and outside it pdngen
had left the channel only six M6 pieces a net, at the heights where a top strap happened to touch a partition pin row.
The repeaters at y = 49 um hung on about 30 um of that one strap each way. Every channel has the same layout, but
port 6's repeater fence is the only heavy load in one.

VSS came off worse than VDD because of where the bumps stand. VDD's M9 strap and bumps are at x = 24.2 um plus
multiples of 50, VSS's at 49.2 um plus multiples of 50, and M9 had no other straps. The channel lies under a VDD strap
(724.2 um) and 25 um from the nearest VSS ones. The west column (x = 1.1 to 35.1 um) lies under the VDD strap at
24.2 um, while its ground came from the VSS strap at 49.2 um, over partition 0, through 15 to 48 um of M8 straps 1.6 um
wide at a 12 um pitch.

Fix
---

The grid was changed in ``flow/top/power.tcl``. The bump lattice and so the ``[power]`` table of the sign-off
configuration stay as they were (``make top-bumps`` matches), and ``flow/top/bumps.tcl`` now picks the lattice's straps
out of the denser M9.

* Each channel gets extra M5 straps on a 0.675 um lattice inside its rows, the nets in turn, wherever the core lattice
  has none (four or five a channel). Temporary M5 covers keep them out of the spine.
* M6 in the partition row lies on the partitions' own supply pin rows, a VSS and VDD pair every 8.64 um, so that the
  channels get a strap of each net every 8.64 um outside the bands. The spine keeps its 10.8 um pitch.
* M8 and M9 carry no signals, so M8 went from a 12 um to a 6 um pitch and M9 from one strap a net every 50 um to one
  every 10 um. The bumps stand on every fifth strap of their net.

Each change was first judged with the layout tool's own grid analysis (``scripts/top_ir_estimate.tcl``, TT, the bump
points of the ``[power]`` table, every partition at 37.5 mW and every other net toggling in 20% of the cycles). The
variants were laid over the signed-off final database in a scratch session.

.. list-table::
   :header-rows: 1

   * - Grid on the signed-off final database
     - VDD
     - VSS
   * - As signed off (sign-off: 2.47%, 3.64%)
     - 2.31%
     - 3.38%
   * - M6 on the pin rows
     - 2.67%
     - 2.61%
   * - and M8 every 6 um, M9 every 10 um
     - 2.54%
     - 2.41%
   * - and one channel strap between each two of the core lattice
     - 2.37%
     - 1.40%
   * - and channel straps on the 0.675 um lattice
     - 1.37%
     - 1.40%
   * - The same without the M6 change
     - 1.40%
     - 1.77%
   * - The same without the M8 and M9 change
     - 1.56%
     - 2.36%
   * - Committed grid (M6 pin rows in the partition row only)
     - 1.38%
     - 1.46%

With a single channel strap between core straps, the VDD one fell outside the rows again in channel 5-6, which is why
the rows' own span sets the lattice. The M6 change alone made VDD worse (the old pieces that crossed into the partitions'
gaps went), and the M8 and M9 mesh matters most to the west column's ground.

The estimate at placement (``make top-ir-estimate``) on the signed-off layout's placed database reads VDD 2.40% and
VSS 3.59%, against sign-off's 2.47% and 3.64%, at the same repeaters. It is now part of the flow and fails, as it must,
on a table with one bump a rail (``tests/cases/top_bumps_east.toml``, in ``make checks-bad``).

Run
---

The flow ran again from the floorplan (``make top-route``, four threads). Placement first stopped in the scan
chain listing: a spare flop had been spliced after chain 50's last flop, whose output reaches ``scan_out[50]`` only
through buffers, so the spare had no next scan input and ended the chain. ``flow/top/scan.tcl`` now splices a spare
only after a flop that has one.

.. list-table::
   :header-rows: 1

   * - Figure
     - Layout of 48cb64e
     - This grid (``top_ir_1``)
   * - Drop estimate at placement, VDD and VSS
     - 2.40%, 3.59%
     - 1.79%, 1.86%
   * - Sign-off drop, VDD
     - 2.47%, 17.3 mV
     - 1.80%, 12.6 mV
   * - Sign-off drop, VSS
     - 3.64%, 25.5 mV
     - 2.01%, 14.1 mV
   * - Sign-off grid check
     - pass
     - pass (7 of 7)
   * - Overflowing global-route edges (first route from the tree), of which M5 and M6
     - 221, 2 and 77
     - 284, 4 and 115
   * - Router markers after the ECO stage
     - 190
     - 152
   * - Final WNS and TNS at SS, the flow's own figures
     - -32.6 ps, -62.7 ps
     - -103.4 ps, -8,583.6 ps

The global-route overflow stays within the 186 to about 1,800 edges that repeated runs of the same flow gave, and the
M5 resource fell by 0.1%. The final timing moved with the new placement, as the placement does with any change. The
worst setup path was not read here. DRC, LVS and routing were not run on this layout.

Sign-off
--------

``signoff run signoff/egr_top.toml --only ir --out build/signoff-runs/top_ir_1`` (15 minutes) passed both rails at
345 mW, with the partitions at their own run's power::

    drop/VDD  pass  1.7967 % (at most 2.25), 12.6 mV at repeater5432 (32.94, 106.11)
    drop/VSS  pass  2.0127 % (at most 2.25), 14.1 mV at hold19903 (29.241, 106.38)

The check as a whole failed only on the pending row of the old drop, which no longer matches anything and has been
removed from ``signoff/pending``. It was not run again after the removal. The grid check
(``--only grid``, ``build/signoff-runs/top_ir_grid1``) passed all seven items.

The channel between partitions 5 and 6 now reads at most 10 mV on either rail. The worst points moved to the west
column's east edge at the middle reserved band (x = 29 to 33 um, y = 106 um), among the hold buffers and link
repeaters beside partition 0. The worst cells on each rail, from ``ir/NET.voltage.csv``:

.. list-table::
   :header-rows: 1

   * - Rail
     - Instance
     - Place (um)
     - Drop
   * - VSS
     - ``repeater11040``, ``hold19903``, ``hold19936``, ``repeater5462``
     - 29 to 30, 106.4
     - 14.1 mV
   * - VDD
     - ``repeater5432``, ``_12006_``, ``repeater11137``
     - 32.8 to 33.2, 106.1
     - 12.6 mV

The drop in mV, worst cell in each 40 by 40 um box, west on the left (the partitions' own cells are not listed, so
their boxes read 0)::

    VSS    y   x: 0   40   80  120  160  200  240  280  320  360  400  440  480  520  560  600  640  680  720  760  800
         240     13    8    4    3    4    2    1    3    3    2    2    2    1    1    1    1    2    1    1    2    1
         200     13    6    4    3    6    1    4    5    6    3    3    4    5    1    2    4    2    2    3    2    3
         160     13    0    0    4    0    0    5    0    0    4    0    0    4    0    0    6    0    0    6    0    4
         120     11    0    0    3    0    0    4    0    0    3    0    0    3    0    0    5    0    0    5    0    3
          80     14    0    5    4    0    4    5    5    0    4    5    0    4    3    0    5    4    0    7    5    3
          40     13    0    0    3    0    0    5    0    0    4    0    0    3    0    0    5    0    0    8    0    2
           0     10    4    3    3    3    3    4    4    4    3    3    3    2    3    3    4    3    3    7    3    3

VSS keeps 0.24% of margin. The west column's band rows are the next place to strengthen: its M5 straps span the bands
with no M6, like the channels did, and carry the link edge's clock gates and hold buffers.
