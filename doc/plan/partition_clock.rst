Partition clock tree
~~~~~~~~~~~~~~~~~~~~

The tree is built from the ``clk`` pin at the middle of the partition's north edge. It reaches 9,133 flops and the
174 clock gates, and the four SRAMs hang on it as described below. Its buffers are SLVT (BUFx16f at the root, BUFx4
to BUFx16f below), and its wires are estimated on M5, whose 19 ohm/um is close to what the routed clock sees, rather
than the platform's 51 ohm/um for clock wires.

The gated branches set the depth of the whole tree, because every other branch is balanced to them. The clock gates
are therefore made SLVT ICGx2 before the tree is built. With the RVT ICGx1 of synthesis and an LVT tree, the tree
builder's own estimate was 257 to 268 ps at SS, over the 250 ps budget, and with SLVT gates it is 201 to 216 ps.

SRAM clocks
^^^^^^^^^^^

Left to itself, the tree builder puts the SRAMs on a short tree of their own, so they would be clocked well ahead of
the registers that write and read them. Their clock pins are therefore taken off the clock while the tree is built.
Each SRAM is then driven by a copy of the leaf buffer of the ungated register tree that lies nearest its clock pin.
The copy stands at the SRAM's pin, 12 to 42 um from that leaf, and is fed one stage above it, from the net that
drives the leaf's driver. At SS the registers' clock pins lie between 164.9 and 198.0 ps and the SRAMs' between
150.7 and 177.3 ps.

Fed from the leaf's own net, the copies clocked the SRAMs at 189.8 to 208.6 ps, up to 14 ps after the latest
register, because of the long wire from the leaf to the pin. The SRAM inputs need about 50 ps of hold, so that late
clock cost hold buffers: one stage up, no hold buffer is left on an SRAM input, the partition takes 1,887 hold
buffers instead of 2,576, the read path from the SRAMs gains 30 ps and the write path into them keeps 94 ps of setup
slack at SS. A copy placed beside its leaf
instead of at the pin came still later (212.8 ps) and cost 9 ps of setup.

Insertion delay
^^^^^^^^^^^^^^^

``make port-clock-check`` reads the routed partition with its extracted parasitics, one corner a session, and
reports the earliest and latest clock pin, registers and SRAMs together, without on-chip variation derates. It fails
when the latest pin is over 250 ps, or when the pins spread over more than 60 ps, which keeps every pin within 30 ps
of the middle, the window of the registers on port paths.

.. list-table::
   :header-rows: 1

   * - Corner
     - Earliest clock pin
     - Latest clock pin
     - Spread
   * - SS
     - 150.7 ps
     - 198.0 ps
     - 47.3 ps
   * - TT
     - 119.2 ps
     - 157.4 ps
     - 38.3 ps
   * - FF
     - 102.4 ps
     - 136.5 ps
     - 34.1 ps

The top balances its registers to the partition's insertion delay as the timing views give it. The views are written
one corner a session, from constraints without port drivers, since a driver on ``clk`` would count into every arc.

Repair after the tree
^^^^^^^^^^^^^^^^^^^^^

Once the tree is built, the constraints are read again on estimated wires, so that every pin delay counts from the
registers' mean clock arrival, as the sign-off does. Setup and hold are then repaired with the SS and FF corners
loaded together, and again on the global routes and on the extracted wires. The hold repair aims at 12 ps beyond the
8 ps of hold uncertainty. Hold inside a partition copy reads 4 to 6 ps worse in flat timing across the top than alone,
and the rest covers the step from estimated to extracted wires. Most hold buffers go to the scan links, where a
flop's output runs a few micrometres to its neighbour's scan input, and the rest to short functional paths and to the
input pins, whose minimum delay is 0.
