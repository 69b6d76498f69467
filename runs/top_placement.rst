Top placement at SS
===================

The top was synthesized, floorplanned and placed with ``make top-place`` at full size: eight partition instances and
30,000 to 32,000 cells of the top's own. Until the partition's own views existed, it was represented by the stand-in
views that the flow writes from the partition's floorplan settings (outline, bands, supply straps, pins over the logic
column), whose timing arcs spend each partition pin budget exactly. Timing is at SS with 5% derates and ideal clocks,
the top's registers taken as balanced to the partition's insertion delay.

Buffering the long nets
-----------------------

The first placements left the long nets to the placer's and the repairs' own buffering. The links reached their
partitions through chains of small inverters (``INVx1`` driving 16 to 40 fF, slews of 200 ps and more), the inverter
that synthesis puts behind each ``QN`` flop stood halfway along the spine, legalization moved cells up to 250 um out of
the fences, and buffers piled up on one row of the spine. A link to port 6 took 714 ps against 330:

::

    g_repeat[6].g_repeater.u_repeater.out_beat[145]$_DFF_P_/QN    78.73
    rebuffer14108/Y (INVx1_ASAP7_75t_L)                           270.30
    rebuffer14109/Y (INVx1_ASAP7_75t_L)                           518.92
    max_length38949/Y (BUFx2_ASAP7_75t_R)                         677.24
    u_port6/link_data[145] (egr_port)                             714.12

The placement script now plants the chains itself (see the plan, section Top floorplan): ``BUFx8`` every 150 um along
lanes of the spine, the reserved bands and the channels, with the inverters moved next to their registers, the chains
kept as planted and held to M4 to M7. The same link then took 317 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Buffering
     - WNS
     - TNS
   * - Repairs alone, partition budgets
     - before a9688ae
     - placer and repairs
     - -506 ps
     - -219,555 ps
   * - Planted chains
     - a9688ae
     - chains along lanes, bands and channels
     - -376 ps
     - -11,124 ps
   * - Bands shared, wider column, corner buffers
     - cc2a43e
     - as above
     - -529 ps
     - -15,240 ps
   * - Gates that only a register reads moved next to it
     - e46a3a0
     - as above
     - -384 ps
     - -12,705 ps

Worst paths on the first RTL
----------------------------

All that still missed ends at the credit registers, the register block's answer registers and the configuration bus
pins of the outermost partitions. The links, the MAC ports and the block's own ports meet their budgets (the plan,
section Top budgets, has the figures). The worst paths are the credits. Before the reset gate in front of each credit register was moved next to it, it
stood halfway and split the chain:

::

    u_port6/link_credit (egr_port)                    573.82
    repeater234/Y (BUFx8_ASAP7_75t_L)                 865.56
    _12095_/Y (AND2x4_ASAP7_75t_L)                    898.26
    repeater11547/Y (BUFx8_ASAP7_75t_L)              1192.46
    g_link[6].u_edge.credit_out$_DFF_P_/D            1210.80   required 833.97   slack -376.84

With the gate moved, the credits of ports 7, 6, 5, 4 and 3 miss by 384, 342, 277, 184 and 10 ps.

The cause is in the RTL. ``egr_link_repeater`` registers the beats of ports 4 to 7 halfway, but the credit goes from the
partition pin straight to the west-edge register in ``egr_link_edge``:

::

    always_ff @(posedge clk) begin
      ...
        credit_out <= credit_in;

with ``credit_in`` driven by the partition's ``link_credit`` across up to 900 um. At about 0.6 ps/um that needs some
600 ps against the 300 ps of the partition pin budget, and no placement meets it. A credit stage in
``egr_link_repeater``, so that ports 4 to 7 return their credits one cycle later, would give the credit the same two
legs as the beats. Port 3's credit, with no repeater, misses by 10 ps, and the same stage or a little more budget would
close it. The change belongs to the RTL and is not made by the layout.

The answers of the configuration bus (``cfg_rdata``, ``cfg_ack``) reach the register block's readout multiplexer at the
middle of the spine from up to 470 um away, and miss by about 200 ps. The bus itself reaches ports 0 and 7 about 90 ps
late. Both are short of the partition's pin budgets by their length; the plan's top budgets give the changes that
would close them.

After the RTL's stages, with the partition's views
-------------------------------------------------

The RTL then gained a credit register in the repeaters of ports 4 to 7 and a configuration bus stage beside every
partition, both ways, and the partition delivered its views (routed, with its clock tree). The flow fences each
configuration stage over its partition's north edge, and plants chains to groups of sinks of nets such as the core
reset. Placed on the partition's views every path meets. On the stand-in views, which spend the pin budgets exactly,
the links of port 3 and two paths of the top's own miss by up to 26 ps, within 5% of the period (the plan, section Top
budgets, has the figures by path).

The repeaters of ports 4 and 5 then moved 90 um further west of their partition, and port 5's pins above port 4's.
Timed on the global routes, the first leg from the west column to the repeater of port 5 had missed by 243 ps on 272
bits; after the move the worst path on the global routes misses by about 100 ps. The scan order was also changed so that
the chains end among ordinary flops: a chain that ended in the MAC strip, where only spare flops stand, moved an
ordinary flop to its end and left a scan wire of 670 um along the strip.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Views
     - WNS
     - TNS
     - Cells
   * - Partition's views, first RTL
     - flow of f81c8bd, RTL before 13274b7
     - partition's own
     - -18 ps
     - -18 ps
     - 31,631
   * - Both RTL stages, partition's views
     - 824ebd5
     - partition's own
     - +63 ps
     - 0
     - 32,349
   * - Repeaters of ports 4 and 5 moved west, scan order
     - 5320641
     - partition's own
     - +70 ps
     - 0
     - 32,995
   * - The same, stand-in
     - 5320641
     - stand-in at the pin budgets
     - -26 ps
     - -250 ps
     - 32,748
   * - Partition's views of 00:37
     - 64f9e3e
     - partition's own
     - +66 ps
     - 0
     - 32,835

Not checked
-----------

Hold, which is repaired once the clock tree exists (on ideal clocks it is +3.4 ps in func; in shift the removal of
each reset at its own synchronizers misses by up to 10 ps, which hold repair pads). Timing on routed wires: on the
global routes the links of port 3 and the first legs of ports 4 to 7 miss by up to 71 ps before, and 33 ps after,
repair on those routes (see the record of the top's congestion). The FF corner.
