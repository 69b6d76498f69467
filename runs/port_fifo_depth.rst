Beat FIFO depth against the cell count
======================================

``BEAT_FIFO_DEPTH`` is set so that the placed partition comes nearest 25,000 cells, within the 3 to 6 entries that
the stall loop allows. Commit 5d2d00e was synthesized and placed at depths 3 and 6 beside the planned 4, each on the
105.84 x 211.68 um outline, with the parameter given to synthesis (``PORT_PARAMS="BEAT_FIFO_DEPTH=N"``) and nothing
else changed.

.. list-table::
   :header-rows: 1

   * - Run
     - Depth
     - Cells after synthesis
     - Flops
     - Cells after placement
     - Utilization
     - Setup WNS at SS
   * - ``port-03-fifo-depth-3``
     - 3
     - 28,431
     - 8,960
     - 30,977
     - 51.1%
     - +49.1 ps
   * - ``port-02-first-outline``
     - 4
     - 29,160
     - 9,256
     - 31,555
     - 51.6%
     - +47.5 ps
   * - ``port-04-fifo-depth-6``
     - 6
     - 29,994
     - 9,848
     - 32,557
     - 52.9%
     - +37.2 ps

Every depth places above 25,000, so the count nearest it is that of depth 3, 578 cells and 296 flops below depth 4.
All three fit the outline within the 52% +-3 of the floorplan check and meet the clock. Taps are left out of the
cell counts, and spare groups are in them.

The chains hold the flops and the 96 spare flops. At depth 4 that is 9,352, and at depth 3 it is 9,056, both above
the 9,000 (six chains of about 1,500) that the plan's scan section allows for, so the chains come out at about 1,510
to 1,560 flops each.

The SLVT share was measured only at depth 4 (4.1%).
