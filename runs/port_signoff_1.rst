First routed partition and its whole sign-off
=============================================

The partition of commit 245a143 was taken from detailed placement to GDS by the new stages of the partition flow
(``make port-gds port-views``), then judged by one whole sign-off run
(``signoff run signoff/egr_port.toml --out build/signoff-runs/egr_port``, 7 minutes). The layout passes every layout,
timing and deck check. What fails is the testbench, which does not build yet, everything that needs a run of it,
one unread-input rule that the configuration had not listed, and the record of figures.

Layout
------

The clock tree is built from the ``clk`` pin with SLVT buffers and clock wires estimated on M5. The 174 clock gates
of synthesis (RVT ICGx1) are made SLVT ICGx2 before the build: with them as they were and an LVT tree, the tree
builder reported 257 to 268 ps of latency at SS, over the 250 ps budget, because the gated branches set the depth
of the whole tree. The four SRAM clock pins are taken off the clock for the build and each is then driven by a copy
of the nearest leaf buffer of the ungated register tree. The constraints are read again on estimated wires with
the tree built, so that port delays count from the registers' mean arrival, and setup and hold are repaired at SS
and FF together with a 12 ps hold margin. Every signal port gets a BUFx4.

Global routing ended with 4 tracks of overflow on 4 gcell edges of M2 (24% of the M2 to M6 resources used, the
tightest gcell at 102% of what detailed routing can fill), so detailed routing was started. It converged in five
iterations to 0 violations. The repair on extracted wires found nothing to do.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed (3_2)
     - Clock tree (4_cts)
     - Global route
     - Final, flow
     - Sign-off
   * - Setup WNS at SS
     - +44.1 ps
     - +28.1 ps
     - +15.3 ps
     - +28.5 ps
     - +36.7 ps
   * - Hold WNS at FF
     - -9.9 ps (ideal clock, SS)
     - +11.2 ps
     - +11.7 ps
     - +10.3 ps
     - +9.9 ps
   * - Hold WNS at SS, TT
     -
     - +33.6 ps
     - +31.1 ps
     - +33.8 ps
     - +31.0 ps, +19.1 ps
   * - Utilization
     - 51%
     - 53%
     - 53%
     - 53%
     - 52.8%

TNS is 0 at every stage and corner. Setup at FF and TT is +233 ps and +185 ps at sign-off, and the shift mode has
over 5 ns of setup slack with the same hold slack as the functional mode.

The tree added 413 clock buffers and four SRAM clock buffers, hold repair 2,602 buffers (2,233 after the tree, 369
on the global routes), and the port buffers 668 cells. The final partition has 34,907 cells (7.4% SLVT against the
25% cap) and 6,138 um2 of standard cells, fill and taps aside. The clock tree, measured by
``make port-clock-check`` on the final database with its extracted parasitics and without OCV derates:

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion delay, first to last clock pin
     - Skew
   * - SS
     - 155.3 to 197.5 ps
     - 42.2 ps
   * - TT
     - 124.1 to 156.2 ps
     - 32.1 ps
   * - FF
     - 107.9 to 134.1 ps
     - 26.3 ps

The last pins are the SRAMs' (197.5 ps at SS), whose buffers hang at the end of a longer wire than the leaf that
they copy. Sign-off gives a mean arrival of 181 ps at SS, 22 ps of skew between registers on a path, 9.5 ps of port
skew and a worst clock slew of 32 ps. The check fails as it should on a tree of RVT buffers and the RVT clock gates::

    clock_tree: slow insertion delay 308.8 to 343.9 ps (budget 250), skew 35.1 ps (limit 60.0)
    clock_tree: FAIL  slow insertion delay 343.91 ps over 250 ps

ASAP7's technology and cell LEFs have no antenna rules (no ANTENNA statement in either), and check_antennas found
no violation, as sign-off's N/A says. The LEF abstract has no shape on M6 in the three bands and 96 supply pin
shapes of each net on M6 between them. Its check fails on an abstract written with the band blockages left in::

    check_abstract: FAIL  OBS on M6 at y 94.692 to 116.292 lies in the band 94.692 to 116.292
    check_abstract: FAIL  202 more M6 shapes in the bands

Sign-off verdict
----------------

::

    ERROR coverage     1 of 2 items passed, 32 s
            error run: the bench does not build: %Error: tb/egr_bench_pkg.sv:104:3: Reference to 'egr_config_t'
            before declaration (IEEE 1800-2023 6.18)
    ERROR bench        0 of 1 items passed, 41 s
    FAIL  structure    5 of 6 items passed, 45 s
            fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": cfg_addr[0], cfg_addr[1]
    ERROR mutants      0 of 1 items passed, 63 s
    ERROR gatesim      0 of 2 items passed, 101 s
    ERROR power        0 of 1 items passed, 102 s
    ERROR ir           0 of 1 items passed, 102 s
    PASS  slack        36 of 36 items passed, 148 s
    PASS  lvs          7 of 7 items passed, 210 s
    PASS  routing      6 of 6 items passed, 389 s
    PASS  clocks       10 of 10 items passed, 401 s
    PASS  drc          3 of 3 items passed, 421 s
            note: 33925 markers lie in 11 rules that stock blocks break too, and are not judged
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for egr_port: run once with --record, and commit it
    SIGNOFF FAIL egr_port (not signed off): 20 passed; failed: bench, coverage, mutants, gatesim, structure, power,
    ir, record

The failures fall into three classes.

* The testbench does not build: ``egr_config_t`` is used at line 104 of ``tb/egr_bench_pkg.sv`` before it is
  declared. That fails bench, coverage, mutants and both gate-level simulations, and leaves power and IR drop with
  no workload activity, so neither has a figure. The cause lies in the testbench, not in the layout.
* ``cfg_addr[1:0]`` are unread. Configuration addresses are byte addresses of 32-bit registers, and the
  partition reads only ``cfg_addr[7:2]`` while the top drives the low bits as 0. They are now listed under
  ``[[allow]]`` with that reason, and ``--only structure`` then passed (7 of 7).
* The record of figures has no row for the partition. It is to be written with ``--record`` once power and IR drop
  have figures, so that the row holds them all.

Each failing item stands in ``signoff/pending``. No figure of power or static IR drop was obtained, so the 0.75%
limit of the partition is unchecked. The flat timing of the partition copies under the top was not run.
