Top sign-off, seventh layout: west column grid, port skew mend and hold buffer trim
==================================================================================

What changed (8da17e0)
----------------------

Three misses of the fifth and sixth whole runs had their causes read before this layout:

* **VSS drop** (2.266% against 2.25%, fifth run): the worst instances stood at (30, 48.6) um, in the west column
  inside the lowest reserved M6 band (39.3 to 65.3 um), beside port 6's link registers. The top's M6 straps kept out
  of the bands over the whole width, so the column's rails there reached M6 only along M5, up to 13 um. The grid now
  lays one pair of M6 straps across each band inside the west column (``flow/top/power.tcl``); east of the column the
  bands stay free. The project's IR estimate (``make top-ir-estimate``, TT, activity 0.2) of the routed top read:

  .. list-table::
     :header-rows: 1

     * - Layout
       - VSS
       - VDD
       - Worst VSS instance
     * - fifth (30501b8), sign-off read 2.266%
       - 12.90 mV
       - 
       - ``g_link[6]`` clock gate clone, (30.7, 51.3) um
     * - sixth (e572201)
       - 13.40 mV
       - 13.30 mV
       - ``repeater11440``, (30.8, 50.2) um
     * - seventh (8da17e0)
       - 10.60 mV
       - 10.50 mV
       - ``repeater4547``, (1.5, 253.8) um

  The estimate reads about 0.81 of the sign-off's drop on the fifth layout; scaled so, the seventh would read about
  1.86%.

* **Setup on link inputs** (-6.2 ps at SS, sixth run): the two failing inputs of ports 2 and 3 had 55 to 64 ps of
  hold slack at FF behind four hold buffers each (the flow's timer on the sixth layout's final SPEF, one corner a
  session). The final stage now ends with a hold buffer trim at SS (``flow/top/trim.tcl``): on each path within
  5 ps of a setup miss, hold buffers go, slowest first, while the FF hold slack through each (less the FF delay of
  those already taken) keeps 5 ps, from a table of the same extraction at FF (``vt_hold.tcl``).
* **One slew pin** (329 ps against 320 ps, sixth run): the slew mend of the ECO stage reads the layout tool's
  extraction, which passed it. The trim step now puts a buffer half-way to each pin over its slew limit on
  OpenROAD's extraction. A general slew repair in its place was tried on a copy of the sixth layout: it added 864
  buffers for 322 pins near the limit and took setup at SS from +2.9 to -130 ps; not kept.
* **Port skew at FF** (45.3 ps against 44.4 ps, fifth run): the final stage begins its OpenROAD steps with a clock
  mend at FF (``flow/top/clock_mend.tcl``): a pad group whose port registers lie more than 36.4 ps (the limit less
  8 ps) after the port registers' mean loses delay pads, each at its own delay as timed there.

Also found: the sign-off's port budgets take the register nearest the clock's mean arrival as their reference pin,
chosen when the SDC is read. A session that reads the SDC before the parasitics picks it on unextracted clocks (on
the sixth layout a spare flop 15 ps after the sign-off's choice at SS, which read the link inputs' setup as -21.6 ps
where the sign-off read -6.2 ps). Every stage of the flow reads the SDC again after its parasitics, which picks the
sign-off's pin. The project's clock check (``flow/top/clock_check.tcl``) reads it once, before the SPEF: its link
window lines are to be read with that in mind (listed under Open).

Trial on the sixth layout
-------------------------

The new steps, run by hand on a copy of the sixth layout's final database (its clock mend, two ECO rounds at the
corners and the trim; not a layout that the committed flow makes), gave on the flow's timer, one corner a session:
setup at SS +7.7 ps, hold at FF +5.7 ps, no pin over its slew limit, port 6's link registers' pad gone (their group
from +38.7..+44.5 ps after the mean at FF). Its IR estimate read VSS 13.30 mV, so its sign-off would have missed the
drop limit as the fifth run did. No sign-off was run on it.

The flow on the seventh layout
------------------------------

Placement and the routing stage ran on the new grid. Global routing ended with an overflow of 2,097 tracks on 1,968
gcell edges (no edge short of tracks); the detailed route ended with 0 violations after its repair rounds. (The
routing stage's log was lost: a make started later with an unchanged routing input list overwrote it before it was
stopped; the database is the one that stage wrote.) The final stage logged::

    top final: cells 55667 area 7339.8 utilization 70.6 wns 5.5 tns 0.0 at SS router markers 0
    vt hold: 45572 cells, 39373 buffers, hold at FF 1.7 ps
    clock mend: 2357 port registers, mean arrival 376.7 ps at FF, limit 44.4 ps, aim 36.4 ps
    clock mend: group gate22      287 port registers, +31.2 to +40.4 ps from the mean
    clock mend: group gate22 loses pad clock_pad_gate22_0, 20.7 ps
    eco corners: before, setup -37.5 ps, hold -9.9 ps
    eco corners: 1897 cells added, 4589 nets routed again
    eco corners: before, setup -58.3 ps, hold -9.1 ps
    eco corners: 1014 cells added, 7021 nets routed again
    trim: before, setup -38.1 ps, tns -767.8 ps at SS
    trim: 66 endpoints within 5.0 ps, 32 hold buffers to go, 34 endpoints short
    trim: 30 pins over their slew limit
    vt hold: setup -44.1 ps, tns -747.5 ps at the slow corner
    vt hold: 48480 cells, 42281 buffers, hold at FF 3.2 ps

The first line is timed on the layout tool's own extraction; after the clock mend, the first ECO round read -37.5 ps
on OpenROAD's extraction, at port 6's repeater clock gate enables. At the end the worst paths are the clock gate enables of port 7's repeater (``g_link[7].u_edge.out_valid`` to
``g_repeat[7]...u_icg_clone*/ENA``): about 470 ps of repeaters over 700 um, then 180 ps of the enable's fan-out to
its 32 gate clones, captured 70 ps before the launch. The ECO rounds' setup repair could not close them, and they
have no hold buffer for the trim to take.

A second pass was tried and not kept: a launch advance step at SS (a launching register's pad group loses pads while
the paths that its registers capture keep 5 ps), then the clock mend, two more ECO rounds and the trim. It removed
one pad of port 7's link valid register (30 ps at SS), but the rounds' rerouting of about 2,700 nets moved other
long wires: before the trim, setup read -43.6 ps (port 6's repeater enables and port 3's link inputs), 84 pins over
their slew limit. The committed stage is the single pass whose figures are above.

Sign-off
--------

``signoff run signoff/egr_top.toml -j 14 --record`` on the layout of 8da17e0 (72 minutes)::

    PASS  grid         7 of 7 items passed, 1027 s
    PASS  lvs          7 of 7 items passed, 1324 s
    PASS  drc          3 of 3 items passed, 1798 s
    FAIL  electrical   6 of 13 items passed, 2268 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[51]
            fail slew/func/SS: 22 pins over; worst repeater5700/A 0.3778 ns (at most 0.32), repeater8109/A 0.3738 ns
            (slew/func/TT 9 pins, slew/func/FF 7 pins, the same in shift)
    OPEN  slack        38 of 39 items passed, 2269 s
            fail setup/func/SS: -0.04397 ns (at least 0), g_link[7].u_edge.out_valid$_DFF_P_/QN to
                 g_repeat[7].g_repeater.u_repeater.u_beat_gate.u_icg_clone24/ENA; 22 of 12598 endpoints miss
            hold/func/FF pass 0.00322 ns, link5_meta[2] to g_link[5].u_edge.out_beat[266]$_DFF_P_/D
    FAIL  clocks       16 of 17 items passed, 3510 s
            port_skew/func/FF/clk pass 0.038822 ns (at most 0.04444), g_link[5].u_edge.out_beat[0]$_DFF_P_/CLK
            slew/func/TT pass 38.476 ps (at most 60)
            fail pending/port_skew/func/FF/clk: nothing fails under the pending row: remove the row
    FAIL  ir           2 of 3 items passed, 3815 s
            drop/VSS 13.72 mV, 1.96% at hold13542 (1.4, 253.3); drop/VDD 13.31 mV, 1.90%
            fail pending/drop/VSS: nothing fails under the pending row: remove the row
    PASS  routing      5 of 5 items passed, 4340 s
    FAIL  record       0 of 1 items passed (the pending row of the earlier figures)
    SIGNOFF FAIL egr_top (not signed off): 25 passed; failed: ir, clocks, electrical, record; open: slack

(The drop figures are read from the run's ``ir/VSS.voltage.csv`` and ``VDD.voltage.csv``; the run prints no figure
for a passing drop item.) The clocks, ir and record checks failed only on pending rows that nothing failed under any
more; those rows are removed. What the layout still misses:

* **Setup at SS**, -44.0 ps on the 22 clock gate enables of port 7's repeater (the flow had read -44.1 ps).
* **Slew**, 22 pins at SS over 320 ps on long repeater wires (worst 378 ps). The trim buffered the 30 pins that
  its own extraction read over the limit; none of the 22 is among them.
* **Port buffer**, ``scan_in[51]`` wired straight to ``u_apb.req``'s scan input. The routing stage's DEF already
  has it so; on the sixth layout a hold buffer of the ECO stage stood in that place.

Closed by this layout against the fifth and sixth runs: the VSS drop (2.266% to 1.96%), port skew at FF (45.3 ps to
38.8 ps), hold at FF (+3.2 ps). LVS, DRC, routing and grid pass as before.

Not checked on this layout: the project's clock check (``make top-clock-check TOP_CHECK_STAGE=final``) fails, as on
the fifth layout: 30 to 36 clock gate clock pins over 60 ps at each corner, the worst 85 to 91 ps at port 7's
repeater gate clones, on leaf wires of 20 to 45 um. Moving the leaf buffers to their loads was tried on a copy of the
sixth layout: the repeater and column fences are full, legalizing moved other cells up to 12 rows, and the router
then ran with over 10,000 violations; not kept.

Open
----

* Setup at SS on port 7's repeater enables (-44.0 ps): the capture clock of that repeater, or the enable's fan-out
  (a chain of seven buffers before its 32 gate clones), has to change; neither has been tried.
* 22 slew pins: a slew check after the trim's own rerouting, with a second half-way buffer round, has not been tried.
* ``scan_in[51]`` needs its port buffer back from the routing stage on; not yet traced to the step that took it.
* The project's clock check reads the SDC once, before its SPEF, so the reference pin of its link window lines is
  chosen on unextracted clocks; its slew and insertion lines do not depend on it.
* The final stage's results on this layout were made by its recipe's commands run by hand in the recipe's order
  (the clock mend step first ran after the make had stopped on a fault of the extraction command's log path, fixed
  in 8da17e0); the stage inputs' sums were refreshed for two later edits that only moved procs between files.
