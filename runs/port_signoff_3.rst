Partition sign-off with the testbench running
=============================================

The layout of run ``port-13-sram-clock`` (commit a9caa50) was judged by three more whole sign-off runs while the
testbench was being finished. Nothing in the layout changed between them, and the final database matched the RTL
(the synthesis stage was kept).

The first of them ran while the testbench built but failed on the RTL: 10 of its runs stopped (``test=frames`` at
cycle 185 with beat 1 of port 0's first frame read as zeros, the others with ports not idle after 20,000 cycles), the
same runs failed on the synthesized netlist, and the workload gave no power. The final netlist passed every run
but ``test=reset_core``. The verdict was FAIL on bench and gatesim, with coverage, mutants, power and IR drop open.

With the testbench of commit e519ddf, the second run gave every check but the record::

    PASS  bench        15 of 15 items passed, 193 s
    PASS  coverage     3 of 3 items passed, 218 s
    PASS  gatesim      24 of 24 items passed, 689 s
    PASS  mutants      2 of 2 items passed, 772 s
    PASS  power        3 of 3 items passed, 886 s
    PASS  ir           2 of 2 items passed, 981 s
            note: static, with ideal supplies: VDD over its 96 pin shapes on M6; VSS over its 96 pin shapes on M6
    OPEN  record       0 of 1 items passed, 0 s
    SIGNOFF OPEN egr_port (not signed off): 27 passed; open: record

The record was then written by a third whole run with ``--record``, which wrote 14 figures to ``runs/signoff.csv``,
with the pending list empty::

    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS egr_port: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
     - Limit
   * - Setup WNS at SS, TT, FF
     - +46.7, +166.1, +221.3 ps
     - 0
   * - Hold WNS at SS, TT, FF
     - +36.8, +21.7, +13.6 ps
     - 0
   * - Mean clock arrival at SS, register skew, port skew
     - 188.6 ps, 21.6 ps, 11.8 ps
     - 250 ps budget
   * - Worst clock slew
     - 32.4 ps
     - 60 ps
   * - Power on the workload (TT)
     - 37.5 mW, 25.0 mW of it the SRAMs at 3 mW each and their own
     -
   * - Static IR drop
     - 0.25% (1.7 mV)
     - 0.75%
   * - Placed cells, utilization
     - 34,937, 52.9%
     - 50,000
   * - Router and DRC markers
     - 0, 0 (42,742 in rules that stock blocks break too)
     - 0
   * - Line coverage, branch coverage
     - 99.8%, 98.8%
     - 90%
   * - Mutants caught, all and control
     - 96.7%, 85.0%
     - 85%, 70%
   * - Line rate (lowest port), latency to port 7
     - 127.5%, 11 cycles
     - 100%, 14 cycles

The drop is half of the project's own estimate at 20% activity (0.51%), since the workload's activity is lower. The
partition is signed off at this commit. Flat timing of the eight copies under the top, which sign-off does not judge,
was not run.
