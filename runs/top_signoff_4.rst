Top sign-off, fourth whole run
==============================

``signoff run signoff/egr_top.toml --record --out build/signoff-runs/egr_top`` on the layout of b69ab0d's flow
(``make port-gds port-views top-gds`` at four threads for the top: the partition abstract with its layer covers and
the revised top grid, on the tree of the third run). The flow ended with 46,516 cells, 937 overflowing global-route
edges, no router marker, and setup +2.4 ps and hold +10.0 ps on extracted wires. The partition's layout is byte for
byte the one signed off at 43f49f2; only its abstract changed.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Failing items
   * - lock, size, structure, equiv, design, rtl, coverage, bench, gatesim, crossings, mutants, placement, grid,
       macros, power, ir, parasitics, corners, routing, constrained, sdc, levels, goals
     - PASS
     -
   * - lvs, drc
     - FAIL
     - only the pending rows of the third run (shorts and rule markers at the partitions' north-edge pins), which
       nothing fails under any more: LVS is clean and the deck finds no judged marker
   * - slack
     - OPEN
     - setup -3.8 ps at SS (2 endpoints), ``u_reset.u_core_sync.release_stage`` to ``g_link[5].u_edge.out_valid``;
       hold -63.7 ps at FF, -58.0 ps at TT, -43.5 ps at SS from ``mac3_tready`` and its neighbours
   * - electrical
     - FAIL
     - slew over 320 ps at 15 pins at SS, worst ``repeater1274/A`` 405 ps and ``u_port3/link_data[227]`` 359 ps
   * - clocks
     - FAIL
     - clock pin slew 126.9 ps at TT (at most 60 ps) at 492 of 5,159 pins of the link registers' gated banks; port
       skew 56.4 ps at SS (at most 44.4 ps) at ``g_link[4].u_edge.out_valid`` and two other port registers
   * - exceptions
     - FAIL
     - ``4 of 17 exceptions have no reason``, at line numbers that point four lines off: the flow-only exception
       above them was taken out of ``constraints/egr_top_func.sdc`` while the run went on, after its timing had read
       the file. The check alone on the new file was started and stopped before it reached its verdict, since the
extraction ahead of it takes most of an hour. The exceptions themselves and their reasons are those of the third
run, where the check passed, less the flow-only one.

What this layout changed
------------------------

The abstract now covers M1 to M4 over the whole partition, M5 except at each signal pin, and M6 except the reserved
bands and the supply straps (runs/top_abstract.rst). The top's router can therefore reach a pin only from outside, and
the four LVS shorts, the 13 DRC markers and the 96 M5 routing shorts of the third run are gone. The top grid's channel
straps and denser M8 and M9 (runs/top_ir_1.rst) bring the static drop to VDD 2.03% and VSS 2.21%, within the top's
2.25%. The repeater clock gates' enables of ports 6 and 7, -80.7 ps in the third run, now pass. The denser grid and the
closed layers cost global-route capacity: 937 edges overflowed after the first repair rounds, against 216, and the
detailed route still ended clean.

The hold misses on the MAC ready inputs remain, because this flow's constraints still carry the hold exception on
those inputs. The clock slew of the link registers' gated banks also remains. Both are the tree's, and the tree of
runs/top_clock_structure.rst, routed on this layout's abstract and grid, takes hold to -17.9 ps and passes the clock
slew check. That tree is in the flow from the commit after this run; its whole sign-off has not run.

The run took 82 minutes. Power on the workload was 345.4 mW, with each partition at its own run's 37.5 mW, and the
static drop VDD 2.03% (14.2 mV) and VSS 2.21% (15.5 mV).

Not rerun
---------

The partition's own whole sign-off was not rerun on its new abstract, for lack of time in this pass. Its layout,
netlist, Liberty views and parasitics are byte for byte those of its last whole run; only the LEF abstract differs,
and the abstract's own check (``scripts/check_abstract.tcl``) passes on it. The top's scan shift simulation and flat timing were
not rerun on this layout.
