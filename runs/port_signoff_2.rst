Partition sign-off on the widened M5 straps
===========================================

The layout of run ``port-10-m5-straps`` (0.216 um M5 straps, commit cc35c45) was judged by a second whole sign-off
run, with ``cfg_addr[1:0]`` listed as unread and the failing items of the first run in ``signoff/pending``::

    PASS  structure    7 of 7 items passed, 44 s
            note: unread inputs that are listed: 2
    PASS  slack        36 of 36 items passed, 164 s
    PASS  lvs          7 of 7 items passed, 229 s
    PASS  routing      6 of 6 items passed, 435 s
    PASS  drc          3 of 3 items passed, 452 s
            note: the deck ran on 49 of the die's 242 windows; --seed draws others
            note: 42454 markers lie in 11 rules that stock blocks break too, and are not judged
    PASS  clocks       10 of 10 items passed, 456 s
    OPEN  record       0 of 1 items passed, 0 s
    SIGNOFF OPEN egr_port (not signed off): 21 passed; open: bench, coverage, mutants, gatesim, power, ir, record;
    not applicable: frozen, antenna, rebuilt, levels, goals, faults

Every open item is on the pending list, with the same causes as in the first run: the testbench does not build, so
there is no bench result and no workload power or IR drop, and the record of figures waits for those. The DRC deck
was run twice more alone, with ``--seed 2`` and ``--seed 3``, on other draws of 49 windows, and passed both times.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Setup WNS (func)
     - +43.6 ps
     - +183.1 ps
     - +230.5 ps
   * - Hold WNS (func and shift)
     - +38.5 ps
     - +22.3 ps
     - +13.8 ps
   * - Mean clock arrival
     - 188.3 ps
     - 148.1 ps
     - 127.3 ps

TNS is 0 everywhere. Register skew is 16.4 ps, port skew 7.3 ps and the worst clock slew 31.3 ps. The partition
holds 35,591 cells and 6,209 um2 of standard cells, at 53.1% utilization, with 285 mm of signal wire and 383,818 vias,
no router or DRC marker, and LVS clean against the database. Static IR drop remains without a sign-off figure, and
the estimate is in the record of the M5 straps.
