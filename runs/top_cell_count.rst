Top cell count by kind
======================

The plan gives the top 16,000 cells of its own, and the top's limits set ``cells = 32000``. The top's own logic is
small: it holds the link and configuration stages, the register block and the resets, and synthesis gives it 8,859
cells, 4,371 of them flip-flops and 4,111 inverters. Most of what the layout places around it are buffers that the
partitions' distances call for, so we counted the top's cells by kind at each stage.

The counts come from ``scripts/cell_census.py`` on the files of the layout that the top's third whole sign-off run
judged (48cb64e's flow), read where the flow left them::

    python3 scripts/cell_census.py build/egr_top/synth.v --macro egr_port
    python3 scripts/cell_census.py build/egr_top/placed.def --macro egr_port
    python3 scripts/cell_census.py build/egr_top/final.v --macro egr_port

The placed DEF is the one that the clock tree stage of that layout started from (its hash stands first in the stage's
record). The script sorts each instance by the names that the layout scripts and the repair commands give their
cells, and counts fill, taps, end caps and the eight partition copies apart. Its totals equal the flow's own counts
(``top: cells 33299`` after placement, ``top final: cells 46633``) and the ``placed_cells`` figure of the sign-off
report.

.. list-table::
   :header-rows: 1

   * - Kind
     - Instance names
     - Synthesized
     - Placed
     - Routed
   * - Logic from synthesis
     - RTL names and synthesis' own
     - 8,859
     - 8,864
     - 8,864
   * - Spare groups
     - ``spare<n>_*``
     -
     - 5,640
     - 5,640
   * - Repeaters on the long nets to the partitions
     - ``repeater<n>``
     -
     - 12,705
     - 12,705
   * - Port buffers
     - ``input<n>``, ``output<n>``
     -
     - 4,784
     - 4,784
   * - Repair buffers (slew, capacitance, wire length, setup)
     - ``load_slew<n>``, ``rebuffer<n>``, ``max_length<n>``, ``wire<n>``
     -
     - 1,306
     - 2,577
   * - Clock tree
     - ``clock_*`` (planted trunk, relays, taps and delay pads), ``clkbuf_*`` (tree builder)
     -
     -
     - 668
   * - Hold buffers
     - ``hold<n>``
     -
     -
     - 11,395
   * - Placed cells
     -
     - 8,859
     - 33,299
     - 46,633

Beside these, the routed netlist holds 18,466 tap and end cap cells and 2,377,907 fill cells. The five cells that the
logic gains at placement are tie cells, one ``TIELO`` and four ``TIEHI``, named after the registers whose constant
inputs they drive (``u_regs.cfg_addr[0]`` and the first stages of four reset synchronizers). The 376 spare groups take 5,640 cells, 15 a group: two each of NAND2, NOR2 and XOR2, two AO22
muxes with an inverter each, one more inverter, two scan flip-flops and a tie cell of each kind. The repeaters are
almost all ``BUFx8`` (12,600), and the hold buffers are ``BUFx2`` to ``BUFx4``.

What the size check judges
--------------------------

The sign-off ``size`` check reads only the synthesized netlist (``files.synth``). It takes ``cells`` of the limits as
the planned size and allows 1.5 times that, buffers and ties aside, and it does not count the cells inside
``egr_port``. In the top's third whole run it printed::

    8853 cells (at most 48000), buffers and ties aside; 32000 planned

with ``synth_cells`` 8,859 and ``logic_cells`` 8,853. No check of the sign-off judges the placed or the routed count
against the plan. Against the plan's 16,000 of its own, the top's synthesized logic is about 55%, and the routed top
is 2.9 times the plan once the repeaters, hold buffers and spares are in.
