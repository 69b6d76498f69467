First runs of the scan shift, four-state reset and flat timing checks
====================================================================

The three project checks of ``scripts/checks.mk`` were run on the routed partition (``build/egr_port/6_final.v``,
``6_final.spef`` and ``scan_chains.txt`` of the final stage) and on the placed top (``build/egr_top/placed.odb``
as it stood at 01:00). The top has no clock tree, routing, final netlist or chain list yet, so every part that
needs them fails on the missing input, as it must. Each check was also run on a bad input and failed.

Scan shift
----------

``make checks-scan-shift-port`` traces each chain in the netlist from ``scan_out`` back to ``scan_in`` through
buffers and inverters, compares the flops it passes, in order, with the flow's chain list, and then shifts a random
pattern through all six chains at once in the simulator with the kit's cell models, ``scan_en`` and ``test_mode``
high. The pattern must come out after exactly the traced number of flops. Since SDFH has only QN, every flop
inverts, so a chain with an odd number of flops and no inverter between them returns the pattern inverted.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops, list and trace
     - Polarity at ``scan_out``
     - Shift
   * - 0 to 4
     - 1,522 each
     - as shifted in
     - intact
   * - 5
     - 1,523
     - inverted
     - intact

1,779 shift cycles (the longest chain plus 256) take about 18 s, most of it reading the netlist. The simulation is
zero-delay with ``-nospecify``. A race behind the clock tree could only lose bits and so shorten a chain, which
the check reports as a failure, never as a pass.

Four-state reset
----------------

``make checks-xprop`` starts every register unknown, drives idle inputs from 1 ns, holds ``rst_n`` low for 40 ns
and ``presetn`` for 20 ns with both clocks running, and samples the control outputs on every falling edge for
3,000 ns after reset. Outputs of the ``clk`` side are judged from the end of ``rst_n``, the APB ones from the end of
``presetn``. Each port must also return its credits, which shows that its reset ended. A second run keeps every
data line unknown behind its valid or select (``+x_data``).

.. list-table::
   :header-rows: 1

   * - Design
     - Controls
     - Last unknown
     - Credits returned
     - Result
   * - ``egr_top`` RTL
     - ``link<p>_credit``, ``mac<p>_tvalid``, ``mac<p>_tlast``, ``apb_pready``, ``apb_pslverr`` (26)
     - 4.4 ns (``mac4_tlast``), during reset
     - 64 on every port
     - pass, both runs
   * - ``egr_port`` final netlist
     - ``link_credit``, ``mac_tvalid``, ``mac_tlast``, ``cfg_ack``
     - 2.7 ns (``mac_tlast``), during reset
     - 64
     - pass, both runs

Flat timing
-----------

``make checks-flat-timing-placed`` writes the placed top's netlist and its parasitics estimated from the placement,
with the top flow's own wire settings, then links the top with the partition's final netlist for all eight copies and
reads the partition's extracted SPEF under each copy (``read_spef -path``), one mode and corner a session, with the
top's constraints as sign-off holds them (case analysis on ``scan_en`` and ``test_mode``). These figures are
estimates: the top has no tree and no routes, so its own parasitics are estimated and its clock is ideal. The
partitions' trees are propagated from their roots under a clock with the same edges, and the top's registers get an
ideal latency at the middle of the partitions' insertion delay, which is what the top's tree is to be balanced to.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Hold TNS
     - Partition trees
   * - func, SS
     - +35.2 ps
     - 0
     - +19.3 ps
     - 0
     - 191.4 to 275.6 ps
   * - func, FF
     - +272.8 ps
     - 0
     - +3.4 ps
     - 0
     - 112.5 to 162.0 ps
   * - shift, SS
     - +650.6 ps
     - 0
     - -12.9 ps
     - -41.6 ps
     - 191.4 to 275.6 ps
   * - shift, FF
     - +780.4 ps
     - 0
     - -12.7 ps
     - -47.1 ps
     - 112.5 to 162.0 ps

The shift mode fails on four removal checks at the top's reset synchronizers, from the ``rst_n`` and ``presetn``
ports (worst ``u_reset.u_core_sync.meta_stage``, -12.9 ps at SS). The top's shift constraints keep removal within a
reset's own clock for hold repair after the clock tree, so this is the expected state of a top without a tree. Hold
at FF in the functional mode has only 3.4 ps left. The partitions' hold inside the flat run should be compared with
their own sign-off once the top is routed.

Four sessions take 40 s in all with 4 threads. The partition's parasitics are the flow's ``6_final.spef``, extracted
without the via resistances that sign-off sets, and serve both corners. When the placed top's netlist was written,
the tool renamed the nets of ``scan_out[48]`` to ``[51]``, whose estimated parasitics then fall on the ports' nets.

Bad inputs
----------

``make checks-bad`` runs each check on a broken input and passes only when every one of them fails.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Verdict
   * - Partition netlist copy, ``SE`` of ``u_port_regs.misc_word_q[25]`` (chain 2, position 700) tied low
     - ``scan_shift: chain 2 broken: expected 1522 flops, the pattern does not come out at any length (162 misses)``
   * - Partition netlist copy, ``SI`` of ``u_reader.skid[273]`` (chain 3, position 900) tied low
     - ``scan_shift: chain 3: u_reader.skid[273]$_DFF_P_ (SDFHx1_ASAP7_75t_R): input tied to 1'b0``
   * - Copy of ``egr_mac_tx.sv`` without the reset of ``out_valid``
     - ``xprop: FAIL xprop_top_tb: 16 of 26 control outputs unknown after reset`` (every ``mac<p>_tvalid`` and ``mac<p>_tlast``)
   * - Flat timing with a top netlist that does not exist
     - ``flat_timing: FAIL missing input build/checks/bad/no_such_top.v``

Not run
-------

The scan shift of the top (``make checks-scan-shift-top``) and the flat timing of the routed top
(``make checks-flat-timing``) fail on ``missing input build/egr_top/final.v``. They also need the top's chain list
(``build/egr_top/scan_chains.txt``), which the top's flow does not write yet, and its final SPEF. The file names are
variables of ``scripts/checks.mk`` (``TOP_FINAL_NETLIST``, ``TOP_FINAL_SPEF``, ``TOP_SCAN_CHAINS``) and must follow
whatever the top's last stage writes. The four-state check covers the RTL of the top and the partition's netlist,
not the top's netlist. No electrical figures of the flat run were judged.
