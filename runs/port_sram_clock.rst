SRAM clocks one stage above the register leaves
===============================================

After the tree is built, each SRAM's clock pin is driven by a copy of the nearest leaf buffer of the ungated register
tree, placed at the SRAM's pin. In run ``port-10-m5-straps`` the copy was fed from the leaf's own net. The nearest
leaves stand 12 to 42 um from the pins, so each copy hung at the end of a long wire, and the SRAMs were the last clock
pins of the partition::

    registers: earliest 165.73 latest 194.89
    SRAMs (clk ^) 180.25 to 208.61                  (SS, extracted, no derates)

The SRAM inputs need about 50 ps of hold, and a late SRAM clock adds to it. Two changes were tried on the same
placement, each through the whole flow from the clock tree, and timed on the extracted wires.

.. list-table::
   :header-rows: 1

   * - Copy
     - SRAM clock pins at SS
     - Clock pins, all
     - Hold buffers
     - Setup WNS at SS
     - Write path, read path slack
   * - At the pin, fed from the leaf's net (``port-10-m5-straps``)
     - 180.3 to 208.6 ps
     - 165.7 to 208.6 ps
     - 2,576
     - +35.1 ps
     - +107 ps, +438 ps
   * - Beside the leaf, fed from the leaf's net
     - up to 212.8 ps
     - 165.8 to 212.8 ps
     - 2,806
     - +25.9 ps
     -
   * - At the pin, fed one stage above the leaf (``port-13-sram-clock``)
     - 150.7 to 177.3 ps
     - 150.7 to 198.0 ps
     - 1,887
     - +35.3 ps
     - +94 ps, +468 ps

Fed one stage above, the SRAMs are clocked inside the registers' spread, no hold buffer is left on an SRAM input, and
the partition has 34,937 cells (52.9% utilization) against 35,591. Of the hold buffers left, about 60% are on scan
links. The spread of all clock pins grows from 42.9 to 47.3 ps at SS, inside the check's 60 ps, and the registers'
own spread is unchanged (165 to 198 ps). Hold at FF stays at +13.7 ps in the flow. The copy beside its leaf was not
kept.

Global routing ended with 15 tracks of overflow (tightest gcell 107%), detailed routing with no violation, and the
static IR drop estimate at 20% activity is 0.51% of VDD and 0.56% of VSS.

``signoff run signoff/egr_port.toml --only slack,electrical,clocks`` passed on the new layout: setup +46.7 ps at SS
(+166 ps at TT, +221 ps at FF), hold +13.6 ps at FF (+36.8 ps at SS, +21.7 ps at TT), mean clock arrival 188.6 ps at
SS, 21.6 ps of register skew, 11.8 ps of port skew and 32.4 ps of clock slew.
