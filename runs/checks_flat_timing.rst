Flat timing of the routed top
=============================

``make checks-flat-timing`` read the top's final netlist and parasitics (``build/egr_top/final.v`` and
``final.spef`` of the top flow at 2c27fe4) with all eight partition copies, each with the partition's final netlist
and extracted parasitics under its instance, and timed both modes at SS and FF with every clock propagated.

The first run read the constraints before the parasitics and without the tree marked as built, so the port delays
counted from an ideal clock while the registers' clocks arrived 565 to 820 ps later. Every MAC port path then missed
by up to 599 ps of hold. The script now reads the parasitics first and the constraints with the tree built, as the
sign-off command does, so the port delays count from the registers' mean clock arrival.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Hold TNS
   * - func SS
     - -543.4 ps
     - -28,470 ps
     - +20.2 ps
     - 0
   * - func FF
     - -45.5 ps
     - -109 ps
     - -19.0 ps
     - -138 ps
   * - shift SS
     - +652.3 ps
     - 0
     - -103.1 ps
     - -200 ps
   * - shift FF
     - +782.8 ps
     - 0
     - -57.3 ps
     - -249 ps

The worst setup endpoints at SS are the link registers' valid bits in the west column, in the group of the reset's
``set_max_delay``::

    g_link[3].u_edge.out_valid$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  867.30 1410.72 -543.42 (VIOLATED)
    g_link[4].u_edge.out_valid$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  869.07 1398.14 -529.06 (VIOLATED)

The arrival of 1,410 ps holds the clock latency of the reset synchronizer (about 760 ps at the top's clock tree)
while the bound of 888.8 ps does not, so either the bound must ignore the latency on this path too or the reset to
the west column must leave the synchronizer earlier. This was not analysed further. Inside the clock group the worst
paths run from ``mac_tready`` to the beat FIFO's count and read pointer of ports 5 to 7 (-53 ps). The hold misses in
shift mode are the reset removal checks at the top's synchronizers that the top's record already lists. The top is
not signed off, so these figures describe the layout of 2c27fe4 only.
