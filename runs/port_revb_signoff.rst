Revision B partition: both changes, whole sign-off
==================================================

Third run, with MAC ready's budget of -60 to 500 ps
---------------------------------------------------

Revision B's configuration had given ``mac_tready`` an input window of 0 to 455 ps, which held the SDC to neither end
of the plan's partition budget; it now gives -60 to 500 ps, as revision A's does (commit ab45fc4). Both revisions read
the same SDC, which already had those figures. The build folder was empty at the start of this session: one make
rebuilt revision A's partition from the committed files, then ``make revb`` its ECO. Revision A's partition sign-off on
the rebuilt layout (``signoff run signoff/egr_port.toml``, commit 761c347) passed with the figures on record::

    SIGNOFF PASS egr_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: ... setup_slack_ns=0.016571 hold_slack_ns=0.011761 timed_endpoints=38452 ...

Then ``signoff run signoff/egr_port_revb.toml --record`` on the revision B partition (commit 761c347, 16 minutes);
``runs/signoff.csv`` came out unchanged::

    PASS  sdc          20 of 20 items passed, 415 s
    PASS  slack        36 of 36 items passed, 169 s
    PASS  frozen       13 of 13 items passed, 202 s
    SIGNOFF PASS egr_port_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    figures: ... setup_slack_ns=0.015261 hold_slack_ns=0.011217 timed_endpoints=38456 ...

The worst setup path at SS and the worst hold path at FF both start at ``mac_tready`` (to ``u_mac_tx.ev_error`` and
``u_mac_tx.ev_underrun``), +15.3 ps and +11.2 ps, as in the second run.

Second run, on the partition of the MAC ready budget
----------------------------------------------------

Revision A's partition was laid out again from the clock tree stage on (``runs/port_signoff_4.rst``), so ``make revb``
ran again on its database. The setup repair had put a buffer between ``hold_valid`` and the gate that forms
``hold_load``, and the threshold script stopped there until it compared gate inputs behind such buffers (d433efc).
The stage then used the same 20 spare gates and 2 spare flops, touched 112 nets and added no cell (376,146 before and
after). The whole run with ``--record`` (commit f24e0cd's tree, 4 cores)::

    PASS  frozen       13 of 13 items passed, 130 s
    PASS  slack        36 of 36 items passed, 299 s
    PASS  equiv        6 of 6 items passed, 821 s
    PASS  bench        15 of 15 items passed, 1167 s
    SIGNOFF PASS egr_port_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    figures: ... setup_slack_ns=0.015261 hold_slack_ns=0.011217 ... bench_threshold_latency_cycles=12

    change        gates  flops
    signature         0      0
    threshold        20      2
    spare_use: PASS  22 of 720 spare cells used

The sections below are the first run's, on the partition of 43f49f2.

``make revb`` applied both revision B changes to revision A's routed partition (the database of 43f49f2's flow,
byte for byte the one signed off), on two threads: the stomp signature (16 D pins rewired on each of the two stomp
registers, no spare cell) and the start threshold (``flow/port/eco_threshold.tcl``). Then
``signoff run signoff/egr_port_revb.toml --record --out build/signoff-runs/egr_port_revb`` ran on the result. It took
13 minutes and ended ``SIGNOFF PASS egr_port_revb: 29 passed``, with antenna, rebuilt, levels, faults and record not
applicable. It wrote the revision B rows of ``runs/signoff.csv``.

The ECO stage
-------------

The threshold script walks from named registers to the nets that it taps (the ``CTRL`` write strobe and the decode of
its address, ``wdata_q[2]``, the receiver's ``r_first``, ``r_last``, ``in_header``, ``beat_next`` and accept, and the
descriptor count), takes the nearest free spares and rewires them. The bit is stored in a spare flop with its reset
and write mux in spare gates, and read back through a spare AO22 into ``cfg_rdata[2]``'s output register. A second
spare flop holds a frame that waits for its second cell. The log of the stage::

    eco_threshold: 22 spares (20 gates, 2 flops), 112 nets touched so far
    eco_revb: threshold touches 48 nets and uses 22 spare cells
    eco_revb: 112 nets routed again
    eco_revb: 376452 cells before the ECO, 376452 after

The first detailed route left two markers, and the router's next pass closed them (0 at the end). The farthest spare
is 22.5 um from the gate that it joins, in a group that is not on a critical path.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A (run of 43f49f2)
     - Revision B
   * - Setup WNS at SS, TT, FF
     - +46.7, +166.1, +221.3 ps
     - +33.0, +165.5, +221.3 ps
   * - Hold WNS at SS, TT, FF
     - +36.8, +21.7, +13.6 ps
     - +36.8, +21.7, +13.6 ps
   * - Clock slew, register skew
     - 32.4 ps, 21.6 ps
     - 32.5 ps, 21.6 ps
   * - Cells added, removed, resized, moved (frozen)
     -
     - 0, 0, 0, 0; 113 nets rerouted
   * - Static IR drop, power on the workload
     - 0.25%, 37.5 mW
     - 0.25%, 37.5 mW
   * - Latency to port 7, start threshold clear and set
     - 11 cycles
     - 11 and 12 cycles (``bench_threshold_latency_cycles``)
   * - Coverage, mutants
     - 99.8% lines, 98.8% branches, 96.7%
     - 99.8% lines, 98.8% branches, 96.7%

Setup at SS falls by 13.7 ps, on the descriptor count path that the threshold now joins (``frames`` into
``frame_ready``). The equivalence check proved the ECO's netlist against the synthesis of the patched RTL, and the
rtl check against the patched RTL itself, with 97 of 28,065 compare points resting on random cycles (the FCS
registers, as in revision A).

Own checks
----------

``make checks-revb`` on this database::

    change        gates  flops
    signature         0      0
    threshold        20      2
    spare_use: PASS  22 of 720 spare cells used
    layout_xor: PASS  4551 differences between build/egr_port/6_final.gds and build/egr_port_revb/6_final.gds, all on M1 to M9 and V1 to V9

The partition's differences by layer: M2 1,137, V1 197, V2 427, M3 1,280, V3 275, M4 637, V4 144, M5 333, V5 49,
M6 72. Every base layer (well, fin, gate, active, select, LISD, LIG, V0, threshold-voltage layers) and M1 show
zero. The merged top's XOR is in the top's record.

Not run
-------

The top of revision B had only its function groups and the merged GDS's XOR run in this pass; its whole sign-off
(``make signoff-top-revb``) has not run.
