Partition floorplan
~~~~~~~~~~~~~~~~~~~

The first synthesis of the full partition RTL gave 29,160 cells, 9,256 of them flops, with 4,829 um2 of standard
cells beside the four macros, or 0.166 um2 a cell against the 0.12 of the first estimate. The outline is sized from
that figure, so that standard cells, taps and macros fill 52% of the core once the partition is placed.

.. list-table::
   :header-rows: 1

   * - Item
     - Calculation
     - Result
   * - Cells after synthesis
     - 10,448 um2 less the macros
     - 4,829 um2
   * - Scan flops in place of plain flops
     - 9,256 x 0.073 um2 (SDFHx1 is 0.27 um wider than DFFHQNx1)
     - 675 um2
   * - Repair in placement, taps, spare groups
     - about 9% of the synthesized cells
     - 431 um2
   * - Cells after placement
     -
     - 5,935 um2
   * - Macros
     - 4 x 16.72 um x 84.0 um
     - 5,618 um2
   * - Core at 52%
     - 11,553 um2 / 0.52
     - 22,217 um2
   * - Outline at 1:2
     - w x 2w, in whole sites (0.054 um) and rows (0.27 um)
     - 105.84 um x 211.68 um, 22,404 um2

The die adds a margin of 0.54 um on each side, which keeps the outer rails' vias inside it, so the partition is
106.92 um x 212.76 um. The placed partition fills 51.6% of the core, and the routed one 53.1%.

Two additions come after placement and are not in the 52%. The macros need about 50 ps of hold at every corner on
their 552 inputs (128 data, 8 address, write and chip enable on each), and the scan paths need hold repair too, so the
clock tree and hold buffers add cells, and cell area grows by about 5% (300 um2) from placement to routing. A trial
clock tree and hold repair at FF on the placed partition (a run outside the flow, not kept) added 728 clock buffers
and 2,243 hold buffers, 375 um2 in all, and took the utilization to 53.2%. With the growth to routing that is about
55%. The trial global route of the placed partition uses 24% of the routing resources of M2 to M6, and its tightest
gcell is at 101% of what detailed routing can fill, so the logic column has room for them.

Macros
^^^^^^

The macros stand in two columns flush with the west and east core edges. Their pins are all on the macro's west
edge on M4, so the west column is mirrored to face the logic column between them, which is 68.4 um wide once the
2 um keep-outs beside the macros are taken out. Each macro lies on the M4 track grid, so its pins meet the tracks.

.. list-table::
   :header-rows: 1

   * - Instance
     - Bank, bits
     - Orientation
     - Lower left corner (um)
   * - ``u_cellbuf.u_bank0.u_low``
     - bank 0 (north), 127:0
     - ``MY``
     - (0.540, 128.208)
   * - ``u_cellbuf.u_bank0.u_high``
     - bank 0 (north), 255:128
     - ``R0``
     - (89.660, 128.208)
   * - ``u_cellbuf.u_bank1.u_low``
     - bank 1 (south), 127:0
     - ``MY``
     - (0.540, 0.576)
   * - ``u_cellbuf.u_bank1.u_high``
     - bank 1 (south), 255:128
     - ``R0``
     - (89.660, 0.576)

The two macros of a column stack to 168 um, which leaves a gap of 43.6 um between them at the middle of the height,
where the rows run the full width.

Pins
^^^^

The ``mac_*`` pins are on the south edge and every other signal pin is on the north edge, both within the logic
column (x from 19.26 um to 87.66 um), on M5 and at most one pin every second track. At that spacing the column
holds 712 M5 slots on each edge, less those beside the M5 straps, for the 380 north and 291 south pins. The pin
order is chosen by the pin placer after a first placement, and the top reads it from the partition's LEF abstract.

M6 bands
^^^^^^^^

The top routes the links to ports 6 and 7 through three M6 bands that run across the whole width. The partition puts
no shapes there (its M6 straps stop at the bands and a routing blockage on M6 keeps its signal wires out). The bands
cover at least a third of the 212.76 um height in whole strap pitches of 4.32 um, and their edges lie midway between
strap pairs, so that no strap is cut.

.. list-table::
   :header-rows: 1

   * - Band
     - y (um)
     - Height
     - M6 tracks (64 nm)
   * - 1
     - 34.212 to 60.132
     - 25.92 um
     - 405
   * - 2
     - 94.692 to 116.292
     - 21.60 um
     - 337
   * - 3
     - 150.852 to 176.772
     - 25.92 um
     - 405
   * - Total
     -
     - 73.44 um (34.5%)
     - 1,147

The 578 wires of links 6 and 7 take 50% of those tracks. The four strips of 30 to 36 um between and beside the
bands carry the partition's M6 straps and supply pins, so no cell lies more than about 15 um from an M6 strap.

Power grid
^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Width, pitch
     - Where
   * - M1, M2
     - rails on every row
     - 0.018 um, 0.54 um
     - every row
   * - M5
     - vertical straps, VSS and VDD 0.288 um apart
     - 0.216 um, 2.16 um
     - the whole core
   * - M5
     - vertical straps over each macro, to reach its M4 supply pins
     - 0.12 um, 2.16 um
     - the macros
   * - M6
     - horizontal straps, VSS and VDD 0.384 um apart, all supply pins
     - 0.288 um, 4.32 um
     - outside the bands

The M6 straps are the partition's supply pins, which the top's M7 straps land on. Under a band, the cells are fed
by the M5 straps alone, over up to 13 um to the nearest M6 strap, so the M5 straps are made wide. With 0.12 um straps
the routed partition's estimated static drop reached 0.88% of VDD in the middle band, against the partition's share
of 0.75%, and with 0.216 um straps it is 0.51% (VSS 0.58%). The estimate assumes that every net toggles in 20% of
the cycles and each SRAM takes 3 mW, since the workload's activity is not yet available. At 50% the drop is 0.60%
(VSS 0.67%). The wider straps take about 5% of the M5 tracks.

Taps, spares and scan
^^^^^^^^^^^^^^^^^^^^^

Taps stand at most 25 um apart along every row, against the 30 um that sign-off checks, and rows stop 2 um short of
each macro.

Spare groups sit at the middles of the cells of a lattice of at most 20 um laid over the logic column (4 x 11) and
over each gap between two macros (1 x 2), 48 groups in all. The farthest placed cell is 12.9 um from a group's
centre, against the 15 um rule. The groups take 720 cells and 92 um2, 1.5% of the placed cell area.

Every DFFHQN flop becomes its SDFH twin after the floorplan, and the six chains are stitched after the first global
placement, in a serpentine over 5.4 um lanes from north to south, cut into six equal parts (about 1,560 flops each,
the 96 spare flops included). ``scan_en`` reaches the 9,352 SE pins through a buffer tree, and each ``scan_out`` is
driven by a buffer after the chain's last flop. SDFH has only QN, so every link of a chain inverts.
