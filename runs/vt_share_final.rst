SLVT share of the delivered layouts
===================================

The requirements cap SLVT at 25% of cells, and the sign-off command measures no threshold flavour, so
``scripts/vt_share.tcl`` is the only measure. It had read only the partition's detailed placement, in CI; the clock
tree stage (SLVT clock gates and tree buffers) and the later repairs come after that stage. ``make checks`` now runs
``checks-vt-share`` and ``make checks-revb`` runs ``checks-revb-vt-share``, both under ``make signoff``: each reads a
final database, and the top's run adds to its own cells, for each ``egr_port`` instance, the counts of the partition's
own run (``CHECK_PARTS``). Cells are standard cells other than taps, end caps and fillers; the SRAM macros and the
partitions count only as their cells. The CI measure at placement stays.

Run on the layouts rebuilt in this session from an empty build folder (partition of ab45fc4's flow, top after the
final stage of ac03836), with the script of 761c347 and edd142e::

    checks-vt-share (revision A)
    vt_share: 35120 cells, RVT 30039, LVT 3419, SLVT 1662 (4.7%, limit 25%) in build/egr_port/6_final.odb
    vt_share: 57941 cells, RVT 35733, LVT 22208, SLVT 0 (0.0%, limit 25%) in build/egr_top/final.odb
    vt_share: 338901 cells, RVT 276045, LVT 49560, SLVT 13296 (3.9%, limit 25%) in the block as a whole (8 egr_port included)

    checks-revb-vt-share (revision B)
    vt_share: 35120 cells, RVT 30039, LVT 3419, SLVT 1662 (4.7%, limit 25%) in build/egr_port_revb/6_final.odb
    vt_share: 57941 cells, RVT 35733, LVT 22208, SLVT 0 (0.0%, limit 25%) in build/egr_top/final.odb
    vt_share: 338901 cells, RVT 276045, LVT 49560, SLVT 13296 (3.9%, limit 25%) in the block as a whole (8 egr_port included)

.. list-table::
   :header-rows: 1

   * - Layout
     - Cells
     - SLVT
     - Share
   * - Partition, revision A (final)
     - 35,120
     - 1,662
     - 4.7%
   * - Partition, revision B (after its ECO, which adds no cell)
     - 35,120
     - 1,662
     - 4.7%
   * - Top's own cells (final; the same database in both revisions)
     - 57,941
     - 0
     - 0.0%
   * - Block as a whole, either revision
     - 338,901
     - 13,296
     - 3.9%

All four are under the cap. The only earlier final-layout figure, 7.4% (first partition sign-off record), was of an
older partition.

Bad inputs
----------

The block measure was run on the top with a partition log of 40,000 SLVT cells out of 100,000: it read 37.3% for the
block and failed (``vt_share: FAIL, SLVT share 37.3% of the block as a whole (8 egr_port included) is over 25%``). With a
partition log that does not exist it failed with ``vt_share: no partition log``. A first bad input, 300 SLVT cells out of
1,000, read 3.6% for the block and passed, since the top's own cells outweigh eight such partitions; it was replaced
(edd142e). Both cases stand in ``checks-bad``; the partition measure's own failure on a bad input is in the record of
the partition checks (86.3%, ``runs/port_checks.rst``).
