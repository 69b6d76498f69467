Top sign-off, eighth whole run: finish step after the trim
==========================================================

What changed (c4c023a)
----------------------

The layout is the seventh (8da17e0) run on through a new finish step at the end of the final stage
(``flow/top/finish.tcl``), two rounds, each at SS alone on OpenROAD's extraction of the layout as it stands:

* **Clock gate enables.** A gate whose clone enables miss setup or keep under 10 ps gets its enable's buffer tree
  rebuilt as one level (``rebuild_enable_tree``): the smallest buffer tree that reaches every clone's ENA comes out,
  and its pins, in runs of at most ten along their column, each get a BUFx12f at their centre, driven from the
  tree's root net. On the seventh layout port 7's repeater enable went from ``rebuffer6885`` through seven buffers in
  series along its column of 32 clones (240 ps at SS) and missed setup by 44 ps.
* **Clock leaves.** A leaf buffer of the clock tree (every load a register or a clock gate) whose loads' clock pins
  read over 55 ps moves to its loads' centre when that lies over 8 um away (``move_clock_leaves``). The tree
  builder had left the leaves of the repeater and west link gate clones 16 to 31 um from them, and the project's
  clock check read up to 91 ps at those clock pins.
* **Slew.** Each pin over its slew limit gets a buffer half-way from its driver, as the trim does
  (``mend_slew_pins``, now shared with the trim).
* **Port buffers.** An input port that meets logic with no buffer between gets a BUFx2 beside its pin
  (``mend_port_buffers``); ``scan_in[51]`` had none on the seventh layout.

Only the new and moved cells are legalized; every cell that was already placed is locked meanwhile. A round whose
route leaves over 500 markers writes nothing. ``route_session.tcl`` and ``eco_session.tcl`` now hold the sources and
session set-up that the routing and final steps shared. The project's clock check reads the constraints again once
its parasitics are in, so that its link window and slack lines count from the sign-off's reference register.

Trials before the committed step
--------------------------------

All on copies of the seventh layout's final database, the flow's timer on OpenROAD's extraction:

* Slew mend at 95% of the limit (51 pins) with the enable trees and the port buffer, other cells locked: the
  legalizer moved 25 of the new buffers up to 20.9 um (no free place nearer in the west column), the route ended
  with 23,430 markers, and the shorts' reroute that followed started from 172,546. Stopped.
* The same at the limit (22 pins), once with the other cells free to move (470 nets routed again: the route
  diverged as above, stopped) and once with them locked (56 nets routed again): the locked run routed clean, and
  read setup +0.7 ps at SS, hold +3.2 ps at FF, and 15 other pins over the slew limit. The committed step locks.
* A second round on that result with the clock leaf moves first written for every clock buffer: it moved trunk
  and relay buffers up to 162 um to their single loads; stopped before routing. Limited to leaves, it moved six leaf
  buffers and mended 15 slew pins, and its route diverged (15,083 markers); stopped. The committed step's first
  round makes the same six leaf moves together with the enable trees and the 22 slew buffers, and routed clean.

The flow on this layout
-----------------------

The final stage's steps up to the trim are the seventh layout's. Its two finish rounds and the last timing ran with
the recipe's commands, in its order, on that database (``make -n`` of the final stage, from the first finish
round on)::

    finish: before, setup -44.1 ps, tns -747.5 ps at SS
    finish: gate g_repeat[7].g_repeater.u_repeater.u_beat_gate.u_icg, 16 enables within 10.0 ps
    finish: gate g_repeat[6].g_repeater.u_repeater.u_beat_gate.u_icg, 16 enables within 10.0 ps
    finish: 6 clock buffers moved
    finish: 8 enable buffers
    finish: 22 slew buffers
    finish: 1 port buffers
    finish: 12 cells added, 66 nets routed again
    finish: 0 router markers left
    finish: before, setup 1.2 ps, tns 0.0 ps at SS
    finish: 34 slew buffers
    finish: 34 cells added, 68 nets routed again
    finish: 0 router markers left
    vt hold: setup 1.6 ps, tns 0.0 ps at the slow corner
    vt hold: 48526 cells, 42327 buffers, hold at FF 0.5 ps

The first round's enable trees took 11 and 8 buffers out of the enables of ports 7 and 6 and put 4 in each. Its
route, and the second round's, each took other long wires of the west column over the slew limit (34 after the
first round, 21 after the second), while mending the pins they were given. Of the west column's repeater inputs,
on the extraction after the first round, 41 read 300 to 320 ps at SS, 53 read 280 to 300 and 72 read 260 to 280; east
of the column 2 read over 300 ps.

The scripts were then refactored (the shared session files) without a change to what they run, and the stage sums
refreshed; a make started between, to run the clock check, began the routing stage again on the changed proc file
and was stopped before it wrote its database (it overwrote the routing stage's log and its global route
database, which no later stage reads).

The project's clock check on the final layout (``flow/top/clock_check.tcl``, one corner a session)::

    clock_check: slow func clock pins 5603, slew at most 58.0 ps (u_port3/clk), 0 over 60 ps
    clock_check: slow top registers 5037, insertion 556.0 to 644.2 ps, mean 600.6 ps, skew 88.2 ps

The slew line is the same in shift mode; this first reading was taken before the check's change below, and its
setup line then read -22.0 ps. TT and FF are given below.

Sign-off
--------

``signoff run signoff/egr_top.toml --record`` on the layout of c4c023a (8979e66 for the pending list; 98 minutes)::

    PASS  lvs          7 of 7 items passed, 1373 s
    PASS  drc          3 of 3 items passed, 2236 s
    PASS  power        4 of 4 items passed, 2811 s
            total pass 354 mW on the run test=workload, mode func, corner TT
    PASS  grid         7 of 7 items passed, 2988 s
    OPEN  electrical   7 of 13 items passed, 3210 s
            fail slew/func/SS: 21 pins over; worst repeater5626/A 0.3686 ns (at most 0.32), repeater7854/A 0.3639 ns
            (slew/func/TT 8 pins, slew/func/FF 7 pins, the same in shift; open under the pending row)
            port_buffers pass 0 ports meet logic with no buffer or pad between
    PASS  slack        39 of 39 items passed, 3211 s
            setup/func/SS pass 0.001587 ns, link5_data[174] to g_link[5].u_edge.out_beat[174]$_DFF_P_/D
            hold/func/FF pass 0.000182 ns, g_repeat[7].g_repeater.u_repeater.out_beat[284]$_DFF_P_/QN to
                 g_repeat[7].g_repeater.u_repeater.out_beat[107]$_DFF_P_/SI
    PASS  clocks       16 of 16 items passed, 4836 s
            port_skew/func/FF/clk pass 0.038155 ns (at most 0.04444), g_link[5].u_edge.out_beat[0]$_DFF_P_/CLK
            slew/func/TT pass 38.708 ps (at most 60), spare197_flop1/CLK
    PASS  ir           2 of 2 items passed, 5206 s
            drop/VDD 1.9027 %, 13.3 mV at clkbuf_leaf_3_clock_gate22_tap_net; drop/VSS 1.9613 %, 13.7 mV at hold13542
    PASS  routing      5 of 5 items passed
    SIGNOFF OPEN egr_top (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, rebuilt,
    faults, record

Every check passes but the slew limit, which stands open under its pending row. Against the seventh run: setup at SS
-44.0 ps to +1.6 ps, the port buffer restored, port skew at FF 38.8 to 38.2 ps; hold at FF +3.2 to +0.2 ps, on a
scan shift path inside port 7's repeater, whose leaf clock buffers this layout moved; slew 22 to 21 pins at SS
(other pins: none of the seventh run's 22 is among them). The flow's own timer had read setup +1.6 ps and hold
+0.5 ps. The figures went to ``runs/signoff.csv``.

The project's clock check on the same layout, after its change to read the constraints again (above): setup +1.6 ps
at SS as the sign-off reads it (it had read -22.0 ps before the change, with its reference register chosen on the
unextracted tree); hold +0.5 ps at FF; clock pin slew at most 58.0 ps at SS, 49.5 ps at TT and 45.8 ps at FF, 0
pins over 60 ps at any corner or mode, so that check passes on this layout (it read up to 91 ps on the seventh).
The three corners ran by hand with the commands of ``make top-clock-check TOP_CHECK_STAGE=final``. With the
weakest clock gates of the kit swapped in (``tests/cases/weak_clock_gates.tcl``, as ``make top-clock-check-bad``
does), the changed check fails at SS on the same layout: 4,183 clock pins over 60 ps in each mode, up to 169.9 ps,
exit 1.

Revision B's top
----------------

``signoff run signoff/egr_top_revb.toml --record`` (revision A's routed top of c4c023a with the revision B
partition's abstract and GDS, and the revision B top netlist; 90 minutes, after the revision A run)::

    PASS  lvs          7 of 7 items passed, 1428 s
    PASS  drc          3 of 3 items passed, 2340 s
    OPEN  electrical   7 of 13 items passed, 2680 s
            fail slew/func/SS: 21 pins over; worst repeater5626/A 0.3686 ns (at most 0.32) [open]
    PASS  slack        39 of 39 items passed, 2681 s
            setup/func/SS pass 0.001587 ns; hold/func/FF pass 0.000182 ns
    PASS  clocks       16 of 16 items passed, 3839 s
    PASS  ir           2 of 2 items passed, 4725 s
    PASS  routing      5 of 5 items passed
    SIGNOFF OPEN egr_top_revb (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna,
    rebuilt, faults, record

The same figures as revision A's top, and the same 21 slew pins, open under their own pending row. This is the
first whole run of revision B's top. Its bench also measured the start threshold's latency (12 cycles).

Open
----

* **Slew on the west column's repeater wires.** The repeater step is 150 um (``flow/top/repeaters.tcl``); the
  column's upright chains cross the link registers' fences of ports 4 to 7 (y 2 to 143 um) and the gap above them,
  and about 170 of their wires read 260 to 320 ps at SS. Mending pins one round at a time has not converged
  (22, then 34, then 21 pins over), since each round's route moves neighbouring long wires. A shorter step for the
  upright runs in the west column (110 um, in ``repeater_points``) was tried from synthesis to the route check stage
  (``make top-route-check``, 4 threads, in a separate checkout), beside the committed flow run the same way:

  .. list-table::
     :header-rows: 1

     * - Flow
       - Placed cells
       - Overflow, first and second global route (tracks)
       - Setup at the route check
     * - committed, 150 um step
       - 33,395
       - 1,495 and 17
       - -71.6 ps
     * - 110 um step in the west column
       - 33,828
       - 9 and 1,504
       - -69.2 ps

  The two global routes of each run ended far apart, so global routing shows no clear cost of the shorter step. The
  trial then ran on through the clock tree and routing stages (6 threads): global routing ended with 349 tracks of
  overflow on 335 edges, and the routing stage's last line read setup -109.6 ps. Its routed DEF and the committed
  layout's (the routing stage of c4c023a, which is the seventh layout's) were both extracted by OpenROAD's extractor
  and timed at SS, before either's ECO and final steps:

  .. list-table::
     :header-rows: 1

     * - Routed DEF
       - Pins over 320 ps
       - Of them west of x = 40 um
       - Slew there
       - West pins at 260 to 320 ps
       - Setup at SS
     * - committed, 150 um step
       - 261
       - 219
       - up to 680 ps (128 pins at 600 to 680)
       - 60
       - -30.2 ps
     * - 110 um step in the west column
       - 111
       - 64
       - up to 560 ps
       - 4
       - -32.9 ps

  The final stage's repairs mend most pins far over the limit; what stayed open on this layout were the many wires
  just under it, and with the shorter step few west wires lie there. The final stage, its finish rounds and a sign-off
  of such a layout (about three more hours) were not run. Not committed: the next change to weigh, in
  ``repeater_points``, a step of 110 um where a way runs upright (x1 = x2) west of the partitions.

* Hold at FF is +0.2 ps: no margin is left on the scan shift paths of port 7's repeater.
