Partition outline from the first synthesis
==========================================

The partition was placed twice from the same netlist of commit 5d2d00e: once on the plan's first estimate of the
outline, rounded to whole sites and rows (91.8 x 183.6 um), and once on the outline that the first synthesis sets
(105.84 x 211.68 um). Both runs went from synthesis to detailed placement with timing repair at SS, with the scan
flops, clock gates, 5% derates and 27 ps of setup uncertainty in and the clock ideal.

Synthesis gave 29,160 cells, 9,256 of them flops, and a total area of 10,447.8 um2 with the clock met by its own
estimate of the layout. That is 4,829 um2 of standard cells beside the 5,618 um2 of the four macros, or 0.166 um2 a
cell, where the plan assumed 0.12, so the plan's outline is too small for 52%:

.. list-table::
   :header-rows: 1

   * - Run
     - Core (um)
     - Utilization
     - Setup WNS
     - Global route overflow
     - Spare groups
   * - ``port-01-plan-outline``
     - 91.8 x 183.6
     - 68.4%
     - +49.1 ps
     - 1 track, tightest gcell 103%
     - 32
   * - ``port-02-first-outline``
     - 105.84 x 211.68
     - 51.6%
     - +47.5 ps
     - 11 tracks, tightest gcell 101%
     - 48

The check of the floorplan targets failed on the first outline and passed on the second::

    check_floorplan: FAIL  utilization 68.4% of a 91.8 x 183.6 um core (52% +-3)
    check_floorplan: pass  utilization 51.6% of a 105.8 x 211.7 um core (52% +-3)

The second outline is kept. Its derivation, and the allowance for the macro hold buffers and routing growth that
come after placement (about 55% once routed), is in the plan's partition floorplan. Timing barely moves with the
outline, since the worst paths lie inside the rewrite and FCS logic and not on long wires. The overflow of the trial
global route is against the derated capacity, with free tracks left on every edge; neither layout was routed.
