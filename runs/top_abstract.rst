Partition abstract and the top's pin access
===========================================

The third whole sign-off of the top (layout of 48cb64e) failed routing, LVS and DRC at the partitions' edges. The
routing check listed 96 M5 shorts between top wires and ``u_port0`` to ``u_port7`` at y = 5.221 um, the mac_* pins on
the partitions' south edge, and 4 M4 shorts and 14 M6 end-of-line markers at the configuration pins on their north
edge (y = 217.81 to 217.89 um). LVS found the same 4 M4 places as shorts, DRC 13 markers there.

Cause
-----

The abstract that the layout tool writes follows the partition's own metal. It left gaps in M2 to M6 between the
partition's wires, and one M5 rectangle over the strip that holds the mac_* pins (``RECT 29.376 0 43.224 0.084``),
so every pin there lay inside the obstruction. The top's router used the gaps. It reached the mac_* pins with a via
from an M6 wire run 0.07 um inside the partition (``net2424``: ``M6 ( 108688 5200 ) ( 108876 * )``, then ``VIA56``
onto ``mac_tdata[106]``) and the north pins from M4 inside the partition, where the partition has its own M4 landing
under each pin. The top's grid also put 166 pieces of M5 strap, and M6 straps, over the partitions' SRAM columns.

Fix
---

The views script now replaces the written obstructions with covers of whole layers. M1 to M4 are covered over the
whole die. M5 is covered except at each signal pin, where an opening keeps 0.024 um beside the pin and reaches
0.048 um past its inner end. M6 is covered except in the three bands and 0.072 um around the supply straps. The pins,
Liberty, netlist and SDC views are unchanged, and so is the partition's layout. The edge covers in the top's routing
and ECO stages were taken out, since the abstract now closes M4 and M6 inside the partitions.

The first route on these covers (run 1 below) did not close: 94,836 markers after the first pass and 11,009 at the
end, 3,381 of them at the south edges. The router takes an obstruction without a design rule width as wide metal,
0.072 um from any wire, so no wire could enter an opening 0.024 um wide, and it reached the pins with vias from M6
through the cover. Read again with ``DESIGNRULEWIDTH 0.024`` on the covers, the same routed DEF lost all 2,950
"Metal Spacing" markers against the partitions (5,569 to 2,620 markers in a rule check). The M5 cover now carries the
layer's width, except over the supply straps' ends at the edges, which are wide and stay wide. M1 to M4 and M6 keep
the wide spacing, since only the outer edges of those covers face the top's wires.

``scripts/check_abstract.tcl`` now also checks that M1 to M6 are covered everywhere but in these openings, and that no
cover reaches into one. It passes on the new abstract, fails on the old one, and fails on two copies with a fault
(``make checks-bad-abstract``).

Two other faults stopped the top's stages on the way. After the new floorplan the scan stitch spliced a spare flop
behind the last flop of chain 50, whose output reaches ``scan_out[50]`` through the port buffer, and the spare's
output was left hanging (``scan: chain 50 ends after 1744 flops without reaching scan_out[50]``). A spare now goes
only behind a flop that another scan input follows. The ECO's slew mend then tried to buffer a load under dont_touch
(``RSZ-3017 ... repeater4926 is under dont_touch``), and now skips such loads.

Results
-------

``make top-route TOP_THREADS=4`` and ``make top-gds`` from the floorplan stage, which reads the abstract. Run 1 is the
abstract with wide covers (e9bf6a5 without the design rule width, not kept), run 2 the flow of 54adbc7.

.. list-table::
   :header-rows: 1

   * - Figure
     - 48cb64e
     - Run 1
     - Run 2
   * - Overflowing global-route edges before detailed routing
     - 216
     - 20
     - 875
   * - Router markers after the first detailed route
     - 346
     - 5,714
     - 0
   * - Router markers at the end of the ECO stage
     - 190
     - (stage stopped)
     - 0
   * - Flow's own WNS / TNS / hold on extracted wires (ps)
     - -32.6 / -62.7 / -8.9
     -
     - +5.6 / 0.0 / +7.7
   * - Cells, utilization
     - 46,633, 70.3%
     -
     - 46,045, 70.3%

Sign-off on run 2
-----------------

``signoff run signoff/egr_top.toml --only routing --out build/signoff-runs/abs_routing`` (656 s): the router's rules
give 0 violations, with 0 shorts, 0 opens and nothing outside the die. Only the pending row for the old markers failed,
because nothing failed under it any more, and it was removed.

Global routing still ends with overflow, so detailed routing started with it, against the aim. The first route of run
1 overflowed on 20 edges, that of run 2, whose placement and tree came out otherwise, on 875 (M6 612, M4 148), in the
channels' strips, the spine and the band over partition 5 next to the channel of partitions 5 and 6. Closing M5 and M6
over the partitions took about 1.2 million tracks of each layer out of the global router's capacity, which the old
abstract's gaps had offered.

LVS (``--only lvs --out build/signoff-runs/abs_lvs``) had not finished when this record was written, and DRC was
not run, so the pending rows for LVS shorts and DRC markers stay. The top's ``macros`` check, which holds the LEF to the
layout, the IR drop without the top's straps over the partitions, and the timing at sign-off were not run either.
