MAC ready window
================

The routed top with the cloned clock gates (layout of 8d8e651) missed setup at SS by 7.4 ps and hold at FF by
17.9 ps on ``mac*_tready``. The figures below were read with OpenSTA on the sign-off's own export and parasitics of
that run (``--only slack,clocks``), with the functional SDC at the sign-off's settings; they equal the sign-off's
worst figures.

Per port, before the change
---------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Hold at FF (ps)
     - Setup at SS (ps)
     - Top's cells between pin and partition
   * - 0
     - -17.9
     - +4.4
     - hold buffer (BUFx4, 40.6 ps at SS), input buffer
   * - 1
     - -6.0
     - +0.1
     - two hold buffers, input buffer
   * - 2
     - +10.9
     - -7.4
     - hold buffer (BUFx4, 41.8 ps at SS), input buffer
   * - 3
     - +16.4
     - +0.6
     - input buffer (BUFx4_R, 41.3 ps at SS)
   * - 4
     - +25.9
     - -0.2
     - hold buffer, input buffer
   * - 5
     - +11.8
     - +7.6
     - hold buffer, input buffer
   * - 6
     - +7.1
     - +11.6
     - input buffer only (21.8 ps at SS)
   * - 7
     - -1.2
     - +5.4
     - input buffer only (30.8 ps at SS)

Port 6, with nothing but the strip buffer, had a window of 18.7 ps (setup plus hold). The partition itself had
+54.6 ps of setup and +18.3 ps of hold at its own budget of 0 to 455 ps, so the top lost about 36 ps of hold and 43
ps of setup to the skew between the levels: the top balances its clock groups to the partitions' registers at SS,
and its leaf stages (clock gates and the buffers behind them, SS/FF delay ratio about 2.0) slow more from FF to SS
than the trunk, the drop and the partition's own tree (about 1.45 to 1.75). The partitions' registers therefore
clock before the top's mean at SS and after it at FF. Each hold buffer that the top put on these inputs cost about
40 ps of setup at SS for 16 ps of hold at FF, so no placement of hold buffers at the top could close the window.

Cause and fix
-------------

The shortest paths from ``mac_tready`` inside the partition run to the transmit counters and event registers
(``u_mac_tx.ev_underrun``, ``frame_bytes``, ``ev_good_bytes``), which have setup to spare; the longest run to the
beat FIFO's count and pointers. The partition's budget for this pin became -60 to 500 ps (the plan's partition
budgets), so that its own hold repair delays the short paths, and the 500 ps maximum keeps that delay off the long
path. Synthesis keeps the frozen 455 ps budget, which reproduces revision A's netlist byte for byte.

.. list-table::
   :header-rows: 1

   * - Partition view at ``mac_tready`` (smallest input slew)
     - Before
     - After
   * - Hold at FF
     - 86.2 ps
     - 39.7 ps
   * - Setup at SS
     - 141.1 ps
     - 134.3 ps
   * - Partition's own setup / hold on the pin, at its budget
     - +54.6 / +18.3 ps (0 to 455 ps)
     - +15.5 / +10.1 ps (-60 to 500 ps)

On the routed top that followed, before its ECO stage, the flow's extracted timing read setup +5.8 ps and hold
+10.0 ps over the whole top, against -7.4 and -17.9 at sign-off before.
