Top sign-off, tenth whole run: centred bump rows, the clock mend on the sign-off's mean, a last mend
=====================================================================================================

What changed
------------

* **379b7d3, bump rows.** The assumed bump rows are centred on the die's height: one row on its middle line
  (y = 142.56 um) and one every 50 um from it, 42.56 to 242.56 um, with the same 95 bumps a rail and the same
  columns (``flow/top/bumps.tcl``; the ``[power]`` tables of both revisions' top configurations are its output, and
  ``make top-bumps`` compares them). The rows had stood from y = 25 um, which left 60 um of the 285.12 um die
  without a row at the north edge against 17 um at the south. The grid is unchanged.
* **7950ce1, clock mend.** The clock mend measures port skew from ``mean_clock_arrival clk``, the mean that the
  port budgets and the sign-off use, and runs in its place before the ECO rounds at the corners. This layout is
  the first made with it.
* **c67bade, last mend.** A step after the wide trim (``flow/top/last_mend.tcl``): the enable of a clock gate that
  misses setup gets one BUFx16f trunk, at the end of its clones' spread nearest the root driver, in place of the
  enable buffers between them; and a wire of at most four pins on a failing path that is routed more than 20% and
  10 um over its pins' half perimeter is routed again.

Why VSS dropped most at the north-west corner
---------------------------------------------

On the ninth run's voltage map (``ir/VSS.voltage.csv``), the VSS drop west of x = 36 um and north of y = 220 um is a
plateau of 11 to 16 mV, falling to 6 mV at x = 56 um: not a local fault at the edge cells, but the distance to the
supply. The nearest VSS bump to the worst cell (1.3, 260.8) stood at (49.2, 225): the VSS columns start at
x = 49.2 um, 25 um further from the west edge than VDD's (24.2 um), and no row stood north of y = 225 um. VDD's
worst on that run was 1.67%.

The static grid analysis (OpenROAD's ``analyze_power_grid``, with the kit's layer resistances) was run on the ninth
run's database and per-instance power, with three sets of supply points:

.. list-table::
   :header-rows: 1

   * - Bump rows, y (um)
     - Bumps a rail
     - VSS drop
     - VDD drop
     - Worst VSS cell
   * - 25 to 225 (ninth run)
     - 95
     - 2.32 % (16.2 mV)
     - 1.67 %
     - ``input150`` (1, 261)
   * - 42.56 to 242.56, centred (taken)
     - 95
     - 2.00 % (14.0 mV)
     - 1.79 % (12.6 mV)
     - ``input154`` (1, 261)
   * - 17.56 to 267.56, six rows
     - 114
     - 1.84 %
     - 1.71 %
     - ``input443`` (1, 238)

The six-row set was not taken: it asks the chip for 19 more bumps a rail. With centred rows VDD's worst moves to
repeaters in the channel at (725, 48).

How the layout was made
-----------------------

Synthesis, floorplan, placement, clock tree and routing are those of the ninth layout: their stage checksums match
(routed database unchanged). The final stage ran from make with 7950ce1's clock mend, up to the end of the wide
trim. The last mend was then written and run by hand on that database, in the recipe's order that c67bade commits
(extraction, last mend, extraction, the checks at SS and FF); the stage checksum was refreshed afterwards. Two
trials of the last mend ran on a copy of the wide trim's output first (see below).

The final stage's lines (OpenROAD's extraction and the flow's timer where it says SS or FF)::

    clock mend: 2357 port registers, mean arrival 399.5 ps at FF, limit 44.4 ps, aim 36.4 ps
    clock mend: group below3_4 loses pad clock_pad_below3_4_1, 17.2 ps
    clock mend: group gate22 loses pad clock_pad_gate22_0, 21.2 ps
    clock mend: group below2_4 loses pad clock_pad_below2_4_1, 17.2 ps
    eco corners: before, setup -22.0 ps, hold -5.3 ps
    eco corners: 1065 cells added, 2927 nets routed again
    eco corners: before, setup -22.3 ps, hold -0.7 ps
    eco corners: 68 cells added, 506 nets routed again
    trim: before, setup -27.2 ps, tns -4476.4 ps at SS
    trim: 304 endpoints within 5.0 ps, 297 buffers to go, 2 endpoints short
    finish: before, setup -25.6 ps, tns -58.6 ps at SS
    finish: 4 clock buffers moved
    finish: 2 port buffers
    finish: before, setup -25.8 ps, tns -54.2 ps at SS
    finish: gate g_repeat[7].g_repeater.u_repeater.u_beat_gate.u_icg, 12 enables within 10.0 ps
    finish: 4 enable buffers
    trim wide: before, setup -37.6 ps, tns -701.9 ps at SS
    trim wide: 64 endpoints within 5.0 ps, 31 buffers to go, 28 endpoints short
    trim wide: 1 slow wires
    trim wide: 5 scan inputs mended for hold
    vt hold: setup -32.0 ps, tns -451.3 ps at the slow corner
    vt hold: 47338 cells, 41596 buffers, hold at FF 5.4 ps
    last mend: before, setup -32.0 ps, tns -451.3 ps at SS
    last mend: repeater4967_net routed 123.6 um over a 84.8 um half perimeter
    last mend: repeater6388_net routed 79.9 um over a 58.7 um half perimeter
    last mend: repeater6387_net routed 150.5 um over a 110.4 um half perimeter
    last mend: g_repeat[7].g_repeater.u_repeater.u_beat_gate.u_icg, 26 enables missed setup; 3 buffers out,
               trunk at (838.6, 130.3) for 32 enables, from rebuffer6883 at (837.1, 51.4)
    last mend: -2 cells added, 5 nets routed again
    last mend: router markers 0
    vt hold: setup 3.7 ps, tns 0.0 ps at the slow corner
    vt hold: 47336 cells, 41594 buffers, hold at FF 5.4 ps

The clock mend, in its place before the ECO rounds, took a 21.2 ps pad off the 287 registers of port 2's link
(``gate22``, +47.7 to +52.7 ps after the mean at that point) besides the two single-register taps that the ninth
run's trial had named.

After the finish rounds, all that missed setup at SS but one path was port 7's repeater gate enable from
``g_link[7].u_edge.out_valid``. The second finish round had rebuilt it as one level, a BUFx12f for each run of nine
clones, on the root net of its old tree, whose driver ``rebuffer6883`` stands at (837.1, 51.4), 80 um south of the
clone column (x = 838 um, y = 130 to 208 um); the wide trim then took out the buffer of the northern six clones
(its output net spans under 15 um). The root net ran 156 um up the column with three buffers and six enables on it
(48 fF): ``rebuffer6883`` 51.8 ps, then 107.8 ps to the next buffer's output, against 52.4 and 14.4 ps through the
ninth layout's single ``rebuffer6884`` at the column's south end (+28.3 ps there). The path's upright repeater wire
in the west column (``repeater4967`` to ``repeater4968``, x = 32 um, 85 um apart) had been routed 124 um long
(94 um on the ninth layout), and its stage took 89 ps against 65 ps.

Last mend trials, on a copy of the wide trim's output, at SS on OpenROAD's extraction:

.. list-table::
   :header-rows: 1

   * - Trial
     - Setup at SS
     - Enable stage, root output to ENA
   * - Trunk BUFx16f at the clones' middle, a BUFx12f for each run of ten behind it
     - -46.1 ps
     - 121 ps (trunk 83.1 ps with its 117 um input wire, run buffer 36.5 ps)
   * - One trunk BUFx16f at the column's south end for all 32 enables
     - -8.7 ps
     - 77.9 ps to the farthest enable (its slew 64.9 ps)
   * - As the second, with the three detoured wires on failing paths routed again (c67bade)
     - +3.7 ps
     - as the second

The project's clock check on the final layout (``flow/top/clock_check.tcl``, one corner a session)::

    clock_check: slow top registers 5045, insertion 586.3 to 696.8 ps, mean 627.5 ps, skew 110.5 ps
    clock_check: slow worst setup slack 3.7 ps, worst hold slack 24.8 ps
    clock_check: slow func clock pins 5611, slew at most 58.1 ps (u_port3/clk), 0 over 60 ps
    clock_check: typical worst setup slack 113.2 ps, worst hold slack 10.9 ps
    clock_check: typical func clock pins 5611, slew at most 51.9 ps (u_port3/clk), 0 over 60 ps
    clock_check: fast worst setup slack 172.5 ps, worst hold slack 5.4 ps
    clock_check: fast func clock pins 5611, slew at most 49.5 ps (u_port3/clk), 0 over 60 ps

At FF on the flow's timer, against ``mean_clock_arrival clk`` (399.7 ps), the latest of the 2,357 input-fed
registers is ``g_link[4].u_edge.out_beat[48]`` at +38.3 ps.

Sign-off
--------

Tenth run
~~~~~~~~~

``signoff run signoff/egr_top.toml --record`` on the layout of c67bade (74 minutes). The run was started with the
pending rows of the VSS drop and port skew still in ``signoff/pending``; they were taken out (626c280) while it ran,
but the run had read the list at its start::

    PASS  lvs          7 of 7 items passed, 1533 s
    PASS  drc          3 of 3 items passed, 1684 s
    PASS  grid         7 of 7 items passed, 1886 s
    PASS  power        4 of 4 items passed, 2157 s
    PASS  electrical   13 of 13 items passed, 2374 s
    PASS  slack        39 of 39 items passed, 2374 s
    FAIL  clocks       16 of 17 items passed, 3597 s
            fail pending/port_skew/func/FF/clk: nothing fails under the pending row
                 egr_top:clocks:port_skew/func/FF/clk: remove the row
    FAIL  ir           2 of 3 items passed, 3900 s
            fail pending/drop/VSS: nothing fails under the pending row egr_top:ir:drop/VSS: remove the row
    PASS  routing      5 of 5 items passed, 4402 s
    figures: ... power_mw=354.72 period_ns=0.8888 setup_slack_ns=0.003665 hold_slack_ns=0.005366 ...
    SIGNOFF FAIL egr_top (not signed off): 27 passed; failed: ir, clocks; not applicable: frozen, antenna,
    rebuilt, faults, record

Its items (``report.json``)::

    drop/VDD: 1.7896 % (at most 2.25), 12.5 mV at repeater11494 (725.004, 47.79)
    drop/VSS: 1.9959 % (at most 2.25), 14 mV at input150 (1.323, 260.82)
    port_skew/func/SS/clk: 0.020069 ns (at most 0.04444), g_link[4].u_edge.out_beat[30]$_DFF_P_/CLK at 0.6374,
      mean 0.6173; 0 of 2312 port registers over
    port_skew/func/TT/clk: 0.031847 ns (at most 0.04444), g_link[6].u_edge.credit_out$_DFF_P_/CLK at 0.5112,
      mean 0.4794; 0 of 2312 port registers over
    port_skew/func/FF/clk: 0.038333 ns (at most 0.04444), g_link[6].u_edge.credit_out$_DFF_P_/CLK at 0.438,
      mean 0.3996; 0 of 2312 port registers over

Every check but the two stale rows passed. Against the ninth run:

.. list-table::
   :header-rows: 1

   * - Item
     - Ninth run (35dd1dc)
     - Tenth run (c67bade)
   * - Setup at SS
     - +1.9 ps
     - +3.7 ps
   * - Hold at FF
     - +5.1 ps
     - +5.4 ps
   * - Port skew at FF
     - 46.3 ps (fails)
     - 38.3 ps
   * - VSS drop
     - 2.32 % (fails)
     - 2.00 %
   * - VDD drop
     - 1.67 %
     - 1.79 %
   * - Power at TT
     - 354.6 mW
     - 354.7 mW

Eleventh run
~~~~~~~~~~~~

The same command on the same layout with those rows gone (626c280), started at once (78 minutes)::

    PASS  lvs          7 of 7 items passed, 992 s
    PASS  grid         7 of 7 items passed, 1146 s
    PASS  drc          3 of 3 items passed, 1665 s
    PASS  power        4 of 4 items passed, 2252 s
    PASS  ir           2 of 2 items passed, 2845 s
    PASS  electrical   13 of 13 items passed, 3038 s
    PASS  slack        39 of 39 items passed, 3038 s
    PASS  clocks       16 of 16 items passed, 4088 s
    PASS  routing      5 of 5 items passed, 4456 s
    figures: ... power_mw=354.72 period_ns=0.8888 setup_slack_ns=0.003665 hold_slack_ns=0.005366 ...
    SIGNOFF PASS egr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures are those of the tenth run. The worst slew is 306.4 ps at SS on ``repeater2025/A`` (limit 320 ps);
clock pin slew at most 38.7 ps at TT; 0 of 58,007 signal nets open, no short, no router marker.

Revision B's top
~~~~~~~~~~~~~~~~

``signoff run signoff/egr_top_revb.toml --record`` on the same layout with the revision B partition's abstract and
GDS (``make top-revb-gds top-revb-synth`` after the final stage), its pending rows taken out first (0e7d645),
83 minutes::

    PASS  bench        16 of 16 items passed, 230 s
    PASS  drc          3 of 3 items passed, 1956 s
    PASS  electrical   13 of 13 items passed, 2000 s
    PASS  slack        39 of 39 items passed, 2001 s
    PASS  lvs          7 of 7 items passed, 2167 s
    PASS  power        4 of 4 items passed, 3079 s
    PASS  clocks       16 of 16 items passed, 3943 s
    PASS  grid         7 of 7 items passed, 4136 s
    PASS  ir           2 of 2 items passed, 4476 s
    PASS  routing      5 of 5 items passed, 4982 s
    figures: ... bench_threshold_latency_cycles=12 ... power_mw=354.75 period_ns=0.8888 setup_slack_ns=0.003665
    hold_slack_ns=0.005366 ...
    SIGNOFF PASS egr_top_revb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

VSS drop 1.9959%, VDD 1.7896%, port skew at FF 38.3 ps: the figures of revision A's top on this layout.

Open
----

* The finish rounds' enable rebuild drives its runs from the old tree's root net wherever that net's driver
  stands, and the wide trim may take out a run's buffer (its output net is short) although its input net is long
  and shared. Both took port 7's enable from a pass to -37.6 and -32.0 ps on this layout; the last mend repairs
  the result, but neither step has been changed.
* The project's own checks and revision B are rebuilt by ``make signoff`` from a clean checkout for release 1.0,
  which has not been run.
