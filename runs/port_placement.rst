Partition placement at SS
=========================

Run ``port-02-first-outline`` placed commit 5d2d00e on the 105.84 x 211.68 um outline: floorplan with the scan swap,
global placement, spare groups, chains, design repair, legal placement and setup repair, timed at SS with the flow's
constraints (the functional ones, with ``scan_en`` and ``test_mode`` free), ideal clocks and wire estimates from
placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
     - Target
   * - Cells after synthesis
     - 29,160 (9,256 flops)
     - 25,000 planned as placed
   * - Cells after placement, taps aside
     - 31,555
     -
   * - Utilization after placement
     - 51.6%
     - 52%
   * - Setup WNS, TNS
     - +47.5 ps, 0
     - WNS no worse than -44 ps
   * - SLVT share
     - 4.1% (1,293 of 31,555)
     - at most 25%
   * - Hold WNS, ideal clock
     - -9.8 ps
     - repaired after the clock tree

The ten worst paths all end in the rewrite and FCS units: the data term of the running CRC in ``egr_rewrite``
(``rw_dterm``) and the stomp register in ``egr_fcs`` (``f1_stomp``), after the tail bytes are aligned. The worst::

    Startpoint: u_rewrite.frame_insert$_DFFE_PP_
    Endpoint: u_rewrite.rw_dterm[26]$_DFF_P_
       57.29   57.29 v u_rewrite.frame_insert$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
       56.01  160.01 ^ rebuffer3214/Y (BUFx3_ASAP7_75t_SL)      fanout 44
       99.37  259.39 ^ _37292_/Y (OA332x1_ASAP7_75t_L)
       68.66  441.44 ^ _38967_/Y (XOR2x2_ASAP7_75t_R)
       ...                                                       seven XOR2 in a row
       31.41  782.99 v remap3367/Y (AO22x1_ASAP7_75t_L)
              830.46   data required time
               47.45   slack (MET)

The path is the insert or strip shift selecting the bytes that enter the CRC's data term, then the XOR tree of that
term, which synthesis built partly as a chain of seven XOR2 behind the late select. It meets the clock with 47 ps, so
the RTL needs no change for placement. The same cones set the paths into ``f1_stomp``, which also see the tail
alignment, and none is on a long wire: the worst paths hardly moved between the two outlines.

The synthesized cell count is 17% over the plan's 25,000 as placed, and 26% over once placed (31,555). The beat FIFO
costs about 580 cells an entry at its planned depth of 4 (1,850 cells at a depth of 3, 2,434 at 4, 3,054 at 6, each
synthesized alone at the same clock), so a depth of 3, the least that the stall loop allows, brings the partition
nearest 25,000.

Hold is not repaired here. Its worst endpoints are the first flops behind the input ports (``scan_in[0]``,
``link_data[*]``), whose minimum delay is 0 ps, and the repair waits for the clock tree. No routing, extraction or
fast corner was run, and the clock is ideal, so these slacks are placement estimates.

Commit cc2a43e and the early sign-off
-------------------------------------

Run ``port-05-ci-flow`` took commit cc2a43e, whose RTL had changed in ``egr_fcs`` and ``egr_port_regs``, through the
partition's CI targets from the top Makefile (``port-ci``, ``port-check-floorplan``, ``port-vt-share``,
``port-equivalence`` and ``port-early``), which all passed in 1 min 53 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - 5d2d00e
     - cc2a43e
   * - Cells after synthesis (flops)
     - 29,160 (9,256)
     - 29,016 (9,333)
   * - Cells after placement
     - 31,555
     - 31,522
   * - Utilization
     - 51.6%
     - 51.8%
   * - Setup WNS, TNS at SS
     - +47.5 ps, 0
     - +38.0 ps, 0
   * - SLVT share
     - 4.1%
     - 2.3%

The worst path is now the low word of a 64-bit counter in ``egr_port_regs``, whose 32-bit increment was built as a
carry chain of about twenty gates. It meets the clock with 38 ps, so it needs no change at placement::

    Startpoint: u_port_regs.g_counter[0].low[0]$_SDFF_PP0_
    Endpoint: u_port_regs.g_counter[0].low[31]$_SDFF_PP0_
       97.88   97.88 v u_port_regs.g_counter[0].low[0]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
       ...                                                       about twenty AND, OR and NAND stages
       32.07  781.88 ^ _46609_/Y (AO33x2_ASAP7_75t_L)
               37.96   slack (MET)

Every pin is registered on the partition side, and no path runs from an input pin to an output pin. Against the
pin budgets of the plan, the partition keeps this much slack on each interface:

.. list-table::
   :header-rows: 1

   * - Pins
     - Pin delay
     - Worst endpoint
     - Slack
   * - ``link_*`` in
     - 330 ps
     - ``u_link_rx.r_valid``
     - +421 ps
   * - ``link_credit`` out
     - 300 ps
     - ``link_credit``
     - +365 ps
   * - ``cfg_*`` in
     - 330 ps
     - ``u_port_regs.req_q``
     - +409 ps
   * - ``cfg_rdata``, ``cfg_ack`` out
     - 300 ps
     - ``cfg_rdata[1]``
     - +298 ps
   * - ``rst_n`` in
     - 330 ps
     - ``unit_rst_n``
     - +465 ps
   * - ``mac_tready`` in
     - 455 ps
     - ``u_beat_fifo.count[3]``
     - +115 ps
   * - ``mac_*`` out
     - 410 ps
     - ``mac_tlast``
     - +255 ps

``mac_tready`` reaches the beat FIFO's count and the MAC transmitter's byte count as well as the enable of the output
register, and those are its deepest paths, with 249 ps of logic behind the pin.

The equivalence check of the globally placed netlist, scan stitched, against the RTL passed with ``scan_en`` held
at 0 and the scan outputs removed. It runs with ``golden_x: dont_care``, because the reference holds two x
constants: two choices in ``egr_rewrite`` (one of them selected by ``emit_flush``) have no value for the case where
none of their conditions holds.

``signoff run signoff/egr_port.toml --early build/egr_port/3_2_place_detail.def`` on the placed DEF::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    2 of 2 items passed, 6 s
    PASS  exceptions   3 of 3 items passed, 78 s
    PASS  constrained  19 of 19 items passed, 79 s
    PASS  sdc          20 of 20 items passed, 79 s
    SIGNOFF PARTIAL egr_port (not signed off): 5 passed

PARTIAL is the best verdict of an early run. Slack, clocks, parasitics and the rest of the sign-off were not run.

Commit 2ec3a3e, with the beat FIFO at depth 3
---------------------------------------------

``BEAT_FIFO_DEPTH`` was set to 3 in the RTL after run ``port-04-fifo-depth-6``. Run ``port-07-fifo-depth-3-ci`` built
commit 2ec3a3e from an empty build folder through the same CI targets, which all passed in 1 min 55 s: 28,862 cells
after synthesis (9,037 flops), 31,382 after placement, 51.2% utilization, +38.4 ps of setup slack at SS with no
negative slack, 2.5% SLVT, six chains of 1,522 or 1,523 flops, and an early sign-off of PARTIAL with every early
check passing. The worst paths are again the CRC data term and tail in ``egr_rewrite`` and ``egr_fcs``.

The build just before it started synthesis six seconds ahead of that RTL commit and made its reference afterwards,
so it compared a depth-4 netlist with depth-3 RTL. The equivalence check failed on it, as it should, with a
difference first found at the macro input ``u_cellbuf.u_bank1.u_low.ce_in`` and an exit code of 1.
