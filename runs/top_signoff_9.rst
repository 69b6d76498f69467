Top sign-off, ninth whole run: shorter west-column repeater step and a wide trim
================================================================================

What changed
------------

* **8331ef4, repeater step.** ``repeater_points`` (``flow/top/repeaters.tcl``) now steps 110 um, not 150 um, where
  a way runs upright west of the partitions. These wires cross the link registers' fences and detour round them;
  on the eighth layout about 170 of them read 260 to 320 ps at SS, and every ECO round's route took some of them
  over the 320 ps limit (22, 34, then 21 pins). The top's layout thread count is now 6 by default
  (``TOP_THREADS`` in ``flow/top/top.mk``), the count at which this layout was placed and routed, so that a clean
  make repeats it.
* **35dd1dc, wide trim.** The trim runs a second time after the finish rounds (``TOP_TRIM_WIDE=1``, on a fresh
  extraction and a fresh FF hold table from ``vt_hold.tcl``):

  - any buffer that nothing holds, with an output net under 15 um, on a path within 5 ps of setup at SS, may go
    (the first trim takes hold buffers alone), while the FF hold slack through it keeps 5 ps;
  - a wire of a path that misses setup whose own delay at SS is over 80 ps gets a BUFx8 half-way along it;
  - a scan input (SI) within 5 ps of hold at FF gets a BUFx2 in front of it for every 8 ps short
    (``vt_hold.tcl`` now writes the endpoints within 10 ps of hold, ``reports/hold_ends.txt``);
  - only new cells are legalized, and a route that leaves over 500 markers writes nothing.

  The finish rounds' port buffer mend stopped on its first run here with ``RSZ-3006``: ``scan_en``'s port net
  reached a held spare flop. ``mend_port_buffers`` now lifts a load's hold for the insertion alone.

How the layout was made
-----------------------

Synthesis, floorplan, placement, clock tree and routing ran at 6 threads from the inputs of 8331ef4; their
stage checksums match that commit's. The routing stage was run a second time by make in this checkout after
``route_steps.tcl`` changed (a proc that routing does not call): the routed database came out byte for byte
the same (SHA-1 ``e54ee67f``). The final stage ran from make up to the first finish round, which stopped on the
port buffer fault above; after the fix its remaining commands ran by hand in the recipe's order (``make -n`` of
the final stage), and the stage checksums were then refreshed.

The final stage's lines, OpenROAD's extraction and the flow's timer where it says SS or FF::

    eco: 14446 nets held to M4 to M7
    top final: cells 56674 area 7524.8 utilization 70.7 wns -56.4 tns -14130.2 hold 4.0 router markers 0
    vt: 2418 cells swapped to LVT for setup
    vt: after, wns -41.4 tns -61.6 at SS
    clock mend: group gate22 loses pad clock_pad_gate22_0, 21.2 ps
    clock mend: group below2_4 loses pad clock_pad_below2_4_1, 17.2 ps
    eco corners: before, setup -21.6 ps, hold -5.0 ps
    eco corners: 1057 cells added, 2946 nets routed again
    eco corners: before, setup -20.9 ps, hold 1.7 ps
    eco corners: 64 cells added, 470 nets routed again
    trim: before, setup -21.6 ps, tns -4507.8 ps at SS
    trim: 307 endpoints within 5.0 ps, 299 hold buffers to go, 3 endpoints short
    finish: before, setup -16.3 ps, tns -42.0 ps at SS
    finish: 3 clock buffers moved
    finish: 0 pins over their slew limit
    finish: a buffer at port scan_en for 2 pins
    finish: a buffer at port scan_in[51] for 1 pins
    finish: before, setup -11.8 ps, tns -31.7 ps at SS
    finish: nothing to mend, the final database stays
    trim wide: before, setup -11.8 ps, tns -31.7 ps at SS
    trim wide: 43 endpoints within 5.0 ps, 41 buffers to go, 2 endpoints short
    trim wide: a buffer half-way to repeater6390/A
    trim wide: 3 buffers in front of g_repeat[7].g_repeater.u_repeater.out_beat[76]$_DFF_P_/SI (-16.4 ps at FF)
    trim wide: 2 buffers in front of g_repeat[7].g_repeater.u_repeater.out_beat[16]$_DFF_P_/SI (-7.2 ps at FF)
    trim wide: 1 buffers in front of g_repeat[6].g_repeater.u_repeater.out_beat[270]$_DFF_P_/SI (-2.7 ps at FF)
    trim wide: 1 buffers in front of g_repeat[7].g_repeater.u_repeater.out_beat[92]$_DFF_P_/SI (0.8 ps at FF)
    trim wide: -33 cells added, 54 nets routed again
    trim wide: router markers 0
    vt hold: setup 1.7 ps, tns 0.0 ps at the slow corner
    vt hold: 47312 cells, 41570 buffers, hold at FF 5.1 ps

Against the eighth layout, the ECO stage began much further from setup (-87.7 ps and -95.8 ns in total at its
first reading, against -35.2 ps and -0.12 ns) and swapped 2,418 cells to LVT (14 before). On the trim's output,
timed at SS on its extraction, three kinds of miss were left: port 6's repeater input ``out_beat[16]`` (-16.3 ps) through three buffers in series of
the ECO's slew repair, each driving under 6 fF, after a let-go repeater chain; port 5's ``out_beat[197]``
(-11.8 ps) through repeater wires with 57 um and 126 um on M2 (their stages took 121 and 158 ps at SS, against
65 to 80 ps for a wire of the step on M6); and four link inputs of port 6 at -0.9 to -4.7 ps behind seven hold
buffers. After the finish rounds the worst was port 5's ``out_beat[197]`` at -11.8 ps, and, after their clock
leaf moves, three shift paths inside the repeaters of ports 6 and 7 missed
hold at FF (-16.4, -7.2, -2.7 ps). The wide trim closed all of these on the flow's timer.

The project's clock check on the final layout (``flow/top/clock_check.tcl``, one corner a session, run with the
commands of ``make top-clock-check TOP_CHECK_STAGE=final``)::

    clock_check: slow worst setup slack 1.7 ps, worst hold slack 24.7 ps
    clock_check: slow func clock pins 5611, slew at most 57.9 ps (u_port3/clk), 0 over 60 ps
    clock_check: typical func clock pins 5611, slew at most 51.6 ps (u_port3/clk), 0 over 60 ps
    clock_check: fast worst setup slack 174.1 ps, worst hold slack 5.1 ps
    clock_check: fast func clock pins 5611, slew at most 49.1 ps (u_port3/clk), 0 over 60 ps

The shift mode reads the same slews. Insertion of the top's registers at SS is 586.4 to 704.4 ps (skew 118.0 ps).

Sign-off
--------

``signoff run signoff/egr_top.toml --record`` on the layout of 35dd1dc (78 minutes)::

    PASS  power        4 of 4 items passed, 1283 s
    PASS  lvs          7 of 7 items passed, 2047 s
    PASS  grid         7 of 7 items passed, 2200 s
    PASS  drc          3 of 3 items passed, 2456 s
    FAIL  ir           1 of 2 items passed, 2792 s
            fail drop/VSS: 2.3201 % (at most 2.25), 16.2 mV at input150 (1.323, 260.82)
    FAIL  electrical   13 of 14 items passed, 2939 s
            fail pending/slew/*: nothing fails under the pending row egr_top:electrical:slew/*: remove the row
    PASS  slack        39 of 39 items passed, 2939 s
    FAIL  clocks       15 of 16 items passed, 3969 s
            fail port_skew/func/FF/clk: 0.046348 ns (at most 0.04444), g_link[4].u_edge.out_valid$_DFF_P_/CLK
                 at 0.4464, mean 0.4; 1 of 2312 port registers over
    PASS  routing      5 of 5 items passed, 4400 s
    figures: ... power_mw=354.64 period_ns=0.8888 setup_slack_ns=0.001854 hold_slack_ns=0.005124 ...
    SIGNOFF FAIL egr_top (not signed off): 26 passed; failed: ir, clocks, electrical; not applicable: frozen,
    antenna, rebuilt, faults, record

Against the eighth run:

.. list-table::
   :header-rows: 1

   * - Item
     - Eighth run (c4c023a)
     - Ninth run (35dd1dc)
   * - Slew at SS, pins over 320 ps
     - 21 (worst 369 ps)
     - 0; the electrical check fails only on the pending row that the slew no longer needs
   * - Setup at SS
     - +1.6 ps
     - +1.9 ps
   * - Hold at FF
     - +0.2 ps
     - +5.1 ps
   * - Port skew at FF
     - 38.2 ps
     - 46.3 ps (one register over 44.4 ps)
   * - VSS drop
     - 1.96 %
     - 2.32 % (limit 2.25 %)
   * - Power at TT
     - 354.0 mW
     - 354.6 mW

The flow's timer had read setup +1.7 ps and hold +5.1 ps on the same extraction. The slew limit, the item that the
shorter step was made for, now passes at every corner; two checks that had passed fail instead.

* **Port skew.** ``g_link[4].u_edge.out_valid`` is the only register on its clock tap (``below3_4``): two delay
  pads, a start buffer, a relay split by the flow's long clock wire step, a second relay and the tap. The flow's
  clock mend, run at FF on the final layout on a copy after the sign-off, reads that register 36.2 ps after its
  mean of the port registers, just under its 36.4 ps mark, and takes off no pad; the sign-off reads 46.3 ps. The
  register's arrival is the same in both (the mend's midway arrival 446.5 ps against the sign-off's 446.4 ps); the
  means differ: the mend averages the 2,357 registers fed by input ports to 410.3 ps, while the sign-off's mean is
  400.0 ps (its line counts 2,312 port registers). Which registers the sign-off's mean is taken over was not looked
  into; the flow's top clock check reads 406.0 ps as the mean of all 5,045 top registers at FF. The mend's mean
  should be the sign-off's.
* **VSS drop.** The 27 cells over 15.7 mV all lie at the die's west edge, x 1 to 3 um and y 259 to 261 um, north of
  the partition row: port input buffers (``input146`` to ``input166``) and hold buffers. Total power is nearly the
  same; this layout placed 433 more cells (33,828 against 33,395 at the route check of the trial of the step, most of
  them the shorter step's repeaters in the west column) and the final stage swapped 2,418 cells to LVT (14 on the
  eighth layout). Where the eighth layout's worst VSS cell stood was not recorded, so why that corner rose has
  not been analysed. The grid near the west edge is not the same for both nets (``final.def``, x under 15 um,
  y 245 to 280 um): VDD has an M5 strap with its via stack down to the rails at x = 2.43 um, an M7 strap at
  3.08 um and an M9 strap at 4.2 um; VSS's nearest are at 5.13 um (M5), 8.48 um (M7) and 9.2 um (M9). VDD's worst
  drop on this layout is 1.67%. The grid there is the next change to weigh; it is a floorplan-stage change.

Both stand in ``signoff/pending`` with these causes; the slew rows are gone.

Open
----

* **VSS drop** at the die's west edge north of the partition row (2.32% against 2.25%): find what draws the current
  there and how the grid feeds that corner (the M6 and M7 straps nearest the edge, the bumps), then revise the grid
  at the floorplan stage; a new layout follows.
* **Port skew at FF** on ``g_link[4].u_edge.out_valid``: find the mean that the sign-off measures port skew from,
  and make the clock mend take the same; with its mean at 400 ps the mend would take a pad off this register's
  tap. A mend after the wide trim, as a last step, would keep the
  later steps from moving the register again.
* Revision B's top on this layout: see below; it stands open on the same two items.

Clock mend against the sign-off's mean (trial, after the sign-off)
------------------------------------------------------------------

The constraints' procedure ``mean_clock_arrival clk`` reads 400.07 ps at FF on this layout in the flow's timer, and
``g_link[4].u_edge.out_valid`` reads 417.8 ps early and 475.1 ps late, midway 446.5 ps: the sign-off's figures
(mean 0.4 ns, register at 0.4464 ns). ``flow/top/clock_mend.tcl`` now takes that mean. Run on a copy of the final
database of 35dd1dc, as a last step after the wide trim (the flow runs it before the ECO rounds at the corners)::

    clock mend: 2357 port registers, mean arrival 400.1 ps at FF, limit 44.4 ps, aim 36.4 ps
    clock mend: group below3_4      1 port registers, +46.4 to +46.4 ps from the mean
    clock mend: group below3_4 loses pad clock_pad_below3_4_1, 17.2 ps
    clock mend: group below2_4      1 port registers, +37.5 to +37.5 ps from the mean
    clock mend: group below2_4 loses pad clock_pad_below2_4_0, 21.7 ps
    clock mend: router markers 0
    vt hold: setup -2.5 ps, tns -2.5 ps at the slow corner
    vt hold: 47310 cells, 41568 buffers, hold at FF -8.8 ps

As a last step it costs setup and hold that nothing after it repairs; in its place in the final stage, before the
ECO rounds at the corners, the rounds repair what it moves. That needs the final stage again, which has not run
yet: the change is committed for the next layout, and the layout of 35dd1dc was made without it.

Revision B's top
----------------

``signoff run signoff/egr_top_revb.toml --record`` (the layout of 35dd1dc with the revision B partition's abstract
and GDS, and the revision B top netlist; 74 minutes, after the revision A run)::

    PASS  lvs          7 of 7 items passed, 1981 s
    PASS  drc          3 of 3 items passed, 1638 s
    OPEN  ir           1 of 2 items passed, 2770 s
            fail drop/VSS: 2.3201 % (at most 2.25), 16.2 mV at input150 (1.323, 260.82) [open]
    PASS  electrical   13 of 13 items passed, 2921 s
    PASS  slack        39 of 39 items passed, 2921 s
    OPEN  clocks       15 of 16 items passed, 3984 s
            fail port_skew/func/FF/clk: 0.046348 ns (at most 0.04444), g_link[4].u_edge.out_valid$_DFF_P_/CLK [open]
    PASS  routing      5 of 5 items passed, 4210 s
    figures: ... power_mw=354.67 setup_slack_ns=0.001894 hold_slack_ns=0.005124 bench_threshold_latency_cycles=12
    SIGNOFF OPEN egr_top_revb (not signed off): 27 passed; open: ir, clocks; not applicable: frozen, antenna,
    rebuilt, faults, record

The same two items as revision A's top, each open under its own pending row, written before this run started; the
slew limit passes. Setup at SS reads +1.9 ps, hold at FF +5.1 ps.
