Top congestion
==============

``make top-route-check`` routes the placed top globally on M2 to M7, with the kit's derate of a quarter of the tracks,
and times it on the global routes. The first such route of the placed top overflowed on 31,324 gcell edges. Nearly all
of it was horizontal M6 in the partition row: links 6 and 7 each ran in one reserved band, which the partition's three
bands of 21.6 to 25.9 um cannot hold (a band of 25.9 um has 303 tracks after the derate, a link 289 wires), and the
links of ports 2 to 5, rising from their pins to the spine, left the 14 um west column and crossed over partition 0
through its bands.

.. list-table::
   :header-rows: 1

   * - Change
     - Overflowing edges
   * - First route: 14 um west column, each link in one band
     - 31,324
   * - Band tracks dealt out over all three bands, 24 um column
     - 10,724
   * - 34 um column
     - 5,008
   * - A buffer at every corner of every chain
     - 1,925
   * - A buffer only where a chain leaves the partition row
     - 603
   * - Chains spread over the spine's whole height (cc2a43e)
     - 186

The buffer at each corner ties the wire between two buffers to one straight run, so that the router cannot cut the
corner through partition 0's bands. At every corner it added 2,300 buffers and a stage to paths that did not need one,
and TNS on the placement rose from -15,000 to -32,000 ps, so it is placed only where a chain leaves the partition row.
With the chains' lanes packed into the spine's lowest 24 um the route detoured around them, so the lanes spread over
the whole spine.

Later runs of the same flow give between 186 and about 1,800 overflowing edges, as small changes move the placement.
On the partition's own abstract, whose bands are 26.1, 21.9 and 26.1 um, and with the RTL's credit and configuration
stages, the route overflows on 767 edges (824ebd5), and on 800 once the repeaters of ports 4 and 5 moved west (5320641).

Timing on the global routes
---------------------------

Timed on the global routes, the top is far worse than on the placement's estimates. On the stand-in views TNS was
about -145,000 ps against -12,000 placed, and the links of ports 2 and 3 missed by up to 270 ps. On the partition's own
views (824ebd5) the placement meets timing, and the global routes gave WNS -243 ps and TNS -26,600 ps, nearly all of it
on the first leg of port 5's link. With the repeaters of ports 4 and 5 moved 90 um west and port 5's pins above port
4's (5320641) they give WNS -106 ps and TNS -1,360 ps, on the links of port 3 and the first legs of ports 6 and 7. A spine segment of 150 um between two repeaters of a
port 3 link read 53 fF and 211 ps, where the placement estimate gives about 27 fF and 90 ps. Its route guide hops
between M4, M6 and M7 and wanders 18 um up and down the spine's west end, where the links that rise in the west column
turn east beside all the others: the router keeps the overflow low by detours and vias.

Three tries did not settle it. A spine of 80 um in place of 66 changed neither the overflow (1,772 edges) nor the timing
(TNS -144,000 ps). M5 straps of the minimum width, 0.024 um in place of 0.12, for smaller via stacks from the M2 rails,
gave TNS -104,000 ps on the global routes but 3,242 overflowing edges, and were not kept. Straps on M3 in place of M5
made detailed placement fail in the repeater fences of ports 6 and 7, which stand in 8 um channels. The spine's west end
is the first thing to mend before clock tree synthesis and routing.

Four more tries on the route
----------------------------

On the partition views of 00:03 and the flow of 5320641 (global routes: 800 overflowing edges, WNS -106 ps), each in a
scratch copy of the flow, placed and routed globally without repair:

.. list-table::
   :header-rows: 1

   * - Change
     - Overflowing edges
     - WNS on the global routes
     - TNS
   * - None (5320641)
     - 772
     - -106 ps
     - -1,357 ps
   * - Spine of 72.9 um
     - 734
     - -109 ps
     - -1,373 ps
   * - Long nets on M2 to M7 in place of M4 to M7
     - 96
     - -82 ps
     - -775 ps
   * - Only the nets wholly in the spine on M2 to M7
     - 140
     - -112 ps
     - -845 ps
   * - Repeaters every 110 um in place of 150 (2,900 more cells)
     - 312
     - -80 ps
     - -1,726 ps

None was kept. The taller spine changes nothing, as the 80 um one did before: the overflow is not short of tracks
across the spine but local, where the links of port 3, whose registers stand lowest in the column beside the spine,
turn east all at the same height. M2 removes most of the overflow, but a link on M2 is slower, and with all long nets
allowed on M2 the placement's own estimate falls to -71 ps on port 7's first leg. Closer repeaters move the worst path
from port 3 to the first legs of ports 6 and 7, which run in the bands with a buffer only in each channel.

Repair on the global routes
---------------------------

``make top-route-check`` now repairs setup on the global routes: it routes, times on the routes, repairs (sizing and
buffers, the new cells legalized in their fences), routes again, and does this twice, then saves
``routed_global.odb`` and ``.def``. On the partition views of 00:37 (64f9e3e), the first routes give WNS -71 ps and
TNS -899 ps; after the first round -45 and -147 ps, after the second -33 and -116 ps, with 162 buffers more and 896
overflowing edges. Nine endpoints still miss: links of port 3 (-33, -29, -19 ps), the first legs of ports 6, 7, 5
and 4 (-16 ps and less). That is within 5% of the period, as the placement's target asks, but the overflow is still
there; the detailed router has yet to show whether the detours it forces stay as the global router drew them.


On the clock tree and routed in detail
--------------------------------------

``make top-route`` routes the top from the clock tree stage (global route, setup repair on the routes, a second global
route, detailed route with a time limit of 1,200 s). Read on the map of the global routes (gcell edges with overflow
summed in boxes of 20 by 10 um), the overflow of the first route from the tree lay on M6 (548 edges) and M4 (302), in
the spine's west end where the links of ports 2 to 5 leave the west column (x 20 to 40 um, y 220 to 240 um), at the
mouths of partition 0's bands and over partition 1's north edge. The lanes of the repeater chains were the cause. A
link from the column's part beside the spine took the mean height of its two ends, and the links rising from ports 4
and 5's pins a height that follows their pins', so that the links of ports 2 to 5, about 1,160 wires, all ran in the
spine's lowest 30 um, and its upper half held none. The spine carries the links of six ports, about 1,750 wires, where
M4 and M6 give about 27 tracks a micrometre after the derate, so it has no room to spare anywhere west of partition 3.

.. list-table::
   :header-rows: 1

   * - Change (each on the one above)
     - Overflowing edges
     - WNS on the global routes
   * - Route check before the tree (64f9e3e), long nets on M4 to M7
     - 896
     - -33 ps after repair
   * - On the tree of e3854b4, the first leg of the chains out of the column also on M2
     - 359
     - -271 ps
   * - On the snapped floorplan and the tree without the builder's balance, every chain out of the column in lanes
       spread over the spine's whole height (not kept)
     - 866
     - -122 ps
   * - Nets wholly in the column and the spine west of partition 3 on M2 to M7, first lanes
     - 237
     - -161 ps
   * - The same, ports 0 to 3 at their fences' height and ports 4 and 5 spread (9d3d685)
     - 266
     - -124 ps
   * - A tenth kept back in place of a quarter at the column's junction (not kept)
     - 1,964
     - -95 ps

Spreading every chain over the spine's height moved the overflow east of the first leg, where the nets could no longer
take M2, so M2 is now open to every net that lies wholly in the column and the spine west of partition 3, where ports
0 to 2 still run. The remaining 262 edges lie at the column's junction with the spine (x 29 to 35 um, y 218 to 260 um,
capacity 16 to 19 tracks an edge, usage 19 to 21), at the repeater fences of ports 4 and 6, and over partition 1's
north edge. Two detailed routes of such global routes left no marker in the junction, where the wires run long and
straight. A region adjustment there, meant to keep back less than the quarter, instead took capacity away on top of the
layer adjustment, and was not kept. Global routing therefore still ends with overflow, on 262 edges at 9d3d685 and on 229 with the scan stitch
of 9ad3c4e, and the detailed router is left to clear them. At the junction it did: none of the 247 markers of the final route lies
there.
