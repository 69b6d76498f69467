Partition M5 straps against the static IR drop estimate
=======================================================

Sign-off has no static IR drop figure for the partition yet, because the drop takes its power from the workload
run of the testbench, which does not build. The drop was therefore estimated on the routed partition with the
layout tool's grid analysis (``make port-ir-estimate``): TT, fed at the M6 supply pins, every net toggling in 20% of
the clock cycles, and each SRAM at 3 mW. The partition's share of the drop is 0.75% of each rail.

On the first routed layout (run ``port-08-routed``, 0.12 um M5 straps) the estimate failed::

    ir_estimate: FAIL  VDD worst drop 6.16 mV, 0.88% (limit 0.75%) at activity 0.2
    ir_estimate: FAIL  VSS worst drop 5.58 mV, 0.80% (limit 0.75%) at activity 0.2

The worst pins lie in the middle M6 band (y 94.7 to 116.3 um) at the clock buffers behind the clock gates, and the
drop is raised in the other two bands too, while the strips between them stay under 2 mV. Under a band, the rails
reach the M6 straps only through the M5 straps, over up to 13 um. The core's M5 straps were widened to 0.216 um,
the next width the kit allows, at the same 2.16 um pitch, and the flow was run again from the floorplan.

.. list-table::
   :header-rows: 1

   * - Figure
     - M5 at 0.12 um (``port-08-routed``)
     - M5 at 0.216 um (``port-10-m5-straps``)
   * - VDD and VSS drop, activity 0.2
     - 0.88%, 0.80%
     - 0.51%, 0.58%
   * - VDD and VSS drop, activity 0.5
     - 1.08%, 0.99%
     - 0.60%, 0.67%
   * - Global route overflow, tightest gcell
     - 4 tracks, 102%
     - 9 tracks, 106%
   * - Detailed route violations
     - 0
     - 0
   * - Setup WNS at SS, sign-off
     - +36.7 ps
     - +43.6 ps
   * - Hold WNS at FF, sign-off
     - +9.9 ps
     - +13.8 ps
   * - Clock pins at SS, earliest to latest
     - 155.3 to 197.5 ps
     - 165.7 to 208.6 ps

The timing figures of the new layout are from ``signoff run signoff/egr_port.toml --only slack,electrical,clocks``,
which passed all three checks (setup +230 ps at FF and +183 ps at TT, hold +38 ps at SS and +22 ps at TT, mean clock
arrival 188 ps at SS, 16 ps of register skew, 7 ps of port skew, 31 ps of clock slew). The new grid moved the
placement, so the tree and the hold buffers came out differently (362 clock buffers, 2,576 hold buffers, 35,591 cells and 53.1% after routing). The
partition's CI checks (``port-ci``, ``port-check-floorplan``, ``port-vt-share``, ``port-equivalence``) passed on it.

The activity is an assumption. The sign-off's own figure, from the workload, is still missing, and the drop at the
top adds to the partition's.
