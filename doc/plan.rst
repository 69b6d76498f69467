Egress pipe plan
================

The egress pipe receives cells for eight 200GbE ports from the traffic manager, stores each frame in its own port,
rewrites the header, appends a new FCS and hands the frames to eight MACs. It is built in ASAP7 and runs at 1.125 GHz.
One port partition, ``egr_port``, is hardened once and placed eight times under the top level, ``egr_top``. The top holds
the cell-link registers and repeaters, the APB4 register interface, the clock crossing and the counter readout. What is
seen at the ports and registers is defined in the Egress pipe interface specification.

Levels and names
----------------

The level, module and clock names below are used by the sign-off limits and must not change.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned cells (as placed)
     - Macros
   * - Top
     - ``egr_top``
     - one
     - 16,000 of its own
     - none
   * - Partition
     - ``egr_port``
     - ``u_port0`` to ``u_port7``, west to east
     - 25,000 each
     - four ``fakeram_256x128``

The block therefore has about 216,000 cells and 32 SRAM macros. Port ``p`` of the block is served by ``u_port<p>``.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in ``func``
     - Period in ``shift``
     - Reaches
   * - ``clk``
     - 0.8888 ns (1.125 GHz)
     - 10 ns
     - top and partitions
   * - ``pclk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns
     - top only

Apart from the resets, the only crossing between the clocks is the APB transfer, which is passed to the ``clk`` side by a request and
acknowledge handshake with the address and data held stable. Every synchronizer sits behind the wrapper ``egr_sync``.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Use
   * - ``func``
     - 0
     - 0
     - Normal operation
   * - ``shift``
     - 1
     - 1
     - Scan shift at 100 MHz on both clocks

Resets
~~~~~~

Both resets are active low and are asserted asynchronously. Only the reset synchronizers (``egr_reset_sync``) have
asynchronous reset flops, because no ASAP7 scan flop has a reset pin. All other logic resets synchronously, and only
control state (valid bits, pointers, counters, state machines and configuration registers) is reset.

The top holds every synchronizer. ``rst_n`` is synchronized once in the ``clk`` domain and once in the ``pclk`` domain,
so that the APB side sees the core reset and its release on its own clock. ``presetn`` is synchronized in the ``pclk``
domain and, for the ``clk`` half of the handshake, in the ``clk`` domain.

From the ``clk`` synchronizer the top drives a registered synchronous reset to each partition's ``rst_n`` pin. Each
port's reset passes through the same number of register stages as its cell link: one stage for ports 0 to 3, matching
the top link register, and two for ports 4 to 7, matching the link register and the repeater register. ``egr_port``
registers the pin once more, as it does the link, and hands that copy to every unit. The reset and the link therefore
move in step, so a beat captured at the block edge in the first two cycles after ``rst_n`` rises still reaches a
partition that is in reset and is dropped there, as the specification requires.

Both stages of every reset synchronizer are non-scan flops. In ``test_mode`` the synchronizer passes its reset pin
straight to its output, so the tester controls every reset during scan. The register stages after the synchronizer are
ordinary scan flops.

The minimum reset lengths are given in the specification, section Clocks and resets. They follow from the slowest
path that each reset must clear. ``rst_n`` must pass the ``pclk`` synchronizer and end an APB transfer in flight, and
``presetn`` must pass the ``clk`` synchronizer of the handshake.

Scan and clock gating
~~~~~~~~~~~~~~~~~~~~~

Every flop is a scan flop except the first stage of each data synchronizer and both stages of each reset synchronizer.
Chains stay within one clock domain. Wide register banks that share an enable (FIFO entries, the DA table, the pair
registers and the pipeline data registers) are gated by ICGs behind the wrapper ``egr_clock_gate``, whose test enable is
driven by ``scan_en | test_mode``. The chain counts are derived in the section Scan chains.

Data flow in a partition
------------------------

All partition logic runs on ``clk``.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - Link receiver
     - ``egr_link_rx``
     - Partition link register at the north edge, drop of beats until ``link_first`` after reset, pairing of beats for
       writing
   * - Buffer manager
     - ``egr_bufmgr``
     - Free list, link list across all cells, tail queue, landed-frame count, metadata by header cell, credit return
   * - Cell buffer
     - ``egr_cellbuf``
     - Two banks of two ``fakeram_256x128`` each, behind the wrapper ``egr_sram``
   * - Reader
     - ``egr_reader``
     - Follows the link list, reads beat pairs into a two-pair queue, counts reads in flight
   * - Rewrite
     - ``egr_rewrite``
     - DA and SA, one 802.1Q tag inserted or stripped, IPv4 TTL and checksum, padding
   * - FCS
     - ``egr_fcs``
     - CRC-32 over 256-bit beats, tail bytes, the ingress-error stomp
   * - Stomp mask
     - ``egr_stomp_mask``
     - 32 kept inverters between the FCS net and each stomp register
   * - Beat FIFO
     - ``egr_beat_fifo``
     - ``BEAT_FIFO_DEPTH`` entries
   * - MAC transmitter
     - ``egr_mac_tx``
     - Output register, AXI4-Stream handshake, the underrun stomp and the discard of a stomped frame's rest
   * - Port registers
     - ``egr_port_regs``
     - SA, DA table, ``CTRL``, the 48-bit staging register and the 64-bit counters on the configuration bus

Write side
~~~~~~~~~~

A frame arrives on the link as cells of up to eight beats, and only the tail cell may be short. Frames are not
interleaved on one link. ``egr_link_rx`` registers the link at the north edge and groups consecutive beats into pairs.
Each cycle the buffer makes one access to both banks, and a pair write takes it. A beat is written alone only when the
link is idle in the next cycle, so writes use at most one cycle in two.

``egr_bufmgr`` takes a free cell from the free list when a cell's first beat arrives and links it behind the previous
cell on the link, whichever frame that cell belongs to. The link list therefore runs through every cell in link order,
and the reader follows it across frame boundaries. Each frame end is kept in a small tail queue as its stream position,
byte count and error flag, and the frame's metadata is kept by its header cell. A frame counts as landed when the write
that completes its header cell (its first cell) is done, and a count of landed frames not yet started takes the place
of a descriptor queue. The frame may start at once. The buffer holds 64 cells, and a credit stands for one free cell.

A cell is freed, and its credit returned, as soon as the read of its last beat has been performed. The protocol model
showed that this deadlocks if the reader still has to look up the freed cell's successor, because a later frame can
take the cell and clear its link entry first. The reader therefore never looks a successor up after the fact: it holds
the next two cells in registers, and takes a successor straight from the allocation when that comes later. One read can
free two cells (the last beat of one cell and the one-beat tail cell
after it), so the credit return keeps a count of pulses to send and sends one a cycle. After a reset the same count
sends the 64 initial credits on consecutive cycles, at the time the specification gives.

Bank and word mapping
~~~~~~~~~~~~~~~~~~~~~

Each bank is 256 words of 256 bits, made of two macros side by side (the macro ``u_low`` holds bits 127 to 0 and
``u_high`` bits 255 to 128). Bank 0 is the northern pair of macros, bank 1 the southern pair. Each bank has its own
address.

Beat ``b`` of cell ``c`` is stored at word ``4c + b[2:1]`` of the bank given by the parity of the beat's position in the
link's whole beat stream. Beats therefore alternate between the banks across cell and frame boundaries, and any two
consecutive beats of the stream lie in different banks. The plan kept one bit per cell for the bank of its beat 0. The
reader reads in link order, so its own count of stream positions gives the bank of every beat, and no per-cell bit is
stored. A cell takes words ``4c`` to ``4c + 3`` in both banks, so the 64 cells fill the
256 words exactly.

As an example, take a 3-beat frame A in cell 5 whose first beat is at stream position 10, followed at once by a
3-beat frame B in cell 9. Cell 5 starts in bank 0 and cell 9 in bank 1.

.. list-table::
   :header-rows: 1

   * - Stream position
     - Beat
     - Bank
     - Word
     - Written with
   * - 10
     - A beat 0
     - 0
     - 20
     - position 11
   * - 11
     - A beat 1
     - 1
     - 20
     - position 10
   * - 12
     - A beat 2
     - 0
     - 21
     - position 13
   * - 13
     - B beat 0
     - 1
     - 36
     - position 12
   * - 14
     - B beat 1
     - 0
     - 36
     - position 15
   * - 15
     - B beat 2
     - 1
     - 37
     - position 14

The second write straddles the two frames. It writes A's last beat to bank 0 at word 21 and B's first beat to bank 1 at
word 36 in the same access, which is possible only because each bank has its own address. Six beats take three writes,
and the other three cycles are free for reads. Had both banks shared one address, A's lone last beat would have taken a
whole access.

Read side
~~~~~~~~~

``egr_reader`` follows the landed-frame count and the link list and reads the output stream two consecutive beats at a
time. The output stream holds every frame's beats in link order, so the two beats of a read pair also lie in different
banks, and a pair may join a frame's last beat to the next frame's first once that frame is queued. A read carries one
beat when the next beat is not yet written or its frame is not queued, so the end of a frame never waits for the next
frame. The reader waits for a beat that has not been written, and it never cuts or drops a frame. It follows a link
entry in a cycle of its own, which costs a cycle only when the next cell was late. Writes take precedence over reads for
the shared access, because the write path holds only one beat, and since writes use at most one cycle in two, reads
still deliver one beat per cycle.

The SRAM data register and its skid form a two-pair queue. The reader issues a read whenever an entry will be free when
the data returns, counting the reads in flight, so it runs one pair ahead. A read that is moved by one cycle because a
write took its slot then leaves no hole in the output.

The stages from the reader's data register to the beat FIFO form an elastic pipeline. Every stage has its own valid bit
and holds only when it is valid and stalled, so an empty stage keeps filling while the stall is raised. The stall is
registered. It is raised when the FIFO is nearly full, and rewrite or FCS may hold their upstream for one cycle to
insert a beat. The reader stream between ``egr_reader`` and ``egr_rewrite`` is a valid and ready interface whose ready
comes from registers only.

Rewrite and FCS
~~~~~~~~~~~~~~~

``egr_rewrite`` acts on the first beat alone, since DA, SA, the tag and the IPv4 TTL and checksum lie in bytes 0 to 31
whenever the outgoing frame has at most one tag. A frame that leaves with two tags keeps its TTL and checksum. An insert
or strip shifts the rest of the frame by four bytes and can add or remove a beat at the end. A stripped frame below 60
bytes is padded to 60. The port's ``CTRL``, ``SA`` and the selected DA entry are sampled once per frame, in the cycle
in which its first beat is rewritten. Writes from software reach those registers through a 48-bit staging register in
``egr_port_regs``, and all 48 bits change in one cycle when the ``_HI`` word is written, so a frame never carries half
of an old address.

``egr_fcs`` keeps the running CRC as a one-cycle loop that sees only full beats, with the data term computed a stage
earlier. The tail bytes are finished in at most two stages beside the loop, and the data path is delayed to match. Each
beat leaves with the running CRC after it, so a stomped ending can be formed later over exactly the bytes sent.

Output and stomped endings
~~~~~~~~~~~~~~~~~~~~~~~~~~

``egr_mac_tx`` holds one output beat. ``mac_tready`` only enables the output register, and the choice between the next
beat and a stomped ending is made from registered state. When the MAC takes a beat in mid-frame and no next beat of the
frame is queued, ``egr_mac_tx`` ends the frame with a four-byte beat holding the stomped FCS. The reader still reads the
stomped frame to its tail and frees its cells as usual, and ``egr_mac_tx`` discards that frame's remaining beats up to
and including its last. The next frame is not touched. A tail cell with the ingress error is stomped in ``egr_fcs``.

Both stomped endings compute ``FCS ^ STOMP_MASK`` just ahead of a register of their own, the stomp register. The
revision A mask is all ones. Synthesis would cancel that inversion against the FCS's own final inversion and leave
nothing to rewire, so the inversion is done by ``egr_stomp_mask``, 32 instantiated ``INVx1_ASAP7_75t_R`` cells
(``u_inv_<n>``) from the FCS net to the stomp register's D inputs. The flow keeps those instances and the FCS net with
``dont_touch`` through synthesis and layout, and a netlist check before RTL freeze must show that each stomp register's
D inputs are driven by them.

``egr_mac_tx`` reports each frame's ending to ``egr_port_regs`` as a pulse (good with its byte count, underrun or error)
within four cycles of the ``tlast`` beat being taken. A counter's high word is captured in a holding register in the
cycle its low word is read, so a 64-bit value is read atomically over the 32-bit configuration bus.

Latency
-------

Latency is counted in ``clk`` edges, from the edge that captures a header cell's last beat at the block's link ports to
the edge that first puts the frame's first beat on the MAC port, without contention and with the start threshold clear.
Port 7 is the farthest port.

.. list-table::
   :header-rows: 1

   * - Stage
     - Edges
   * - Top link register at the west edge
     - 1
   * - Top repeater register (ports 4 to 7)
     - 0 or 1
   * - Partition link register
     - 1
   * - Write of the last beat's pair
     - 1 or 2
   * - Header cell landed to read request
     - 1
   * - Wait for a read slot
     - 0 or 1
   * - SRAM read into the data register
     - 1
   * - Rewrite
     - 2
   * - FCS tail alignment
     - 2
   * - Beat FIFO when empty
     - 0
   * - Output register
     - 1
   * - Total
     - 10 to 13

The write takes a second edge whenever the last beat is the first of a pair, because it waits one cycle in the hold
register. The worst case at port 7 is 13 edges and at ports 0 to 3 it is 12, against the
specification's limit of 14.

The same chain bounds the underrun margin. A beat of a frame that is already being read reaches the reader stream at
most 7 edges after the partition pin, and two more edges at the top and five on the output side make 14. The
specification promises no underrun when every source of the next beat was captured 16 edges before the MAC takes the
current one, which leaves two edges of margin.

Throughput
----------

One 256-bit beat per cycle at 1.125 GHz is 288 Gb/s, against 200 Gb/s of line rate. The hardest case is the 65-byte
frame (61 bytes on the link plus the FCS), which needs three beats. With 20 bytes of preamble and gap it occupies 85
bytes on the wire, which is 3.4 ns or 3.8 cycles at 200 Gb/s. The pipe can start a new frame every third cycle, so
back-to-back 65-byte frames go out at the rate of three beats in three cycles with no idle cycle at the MAC. Every
larger frame has more cycles to spare per beat.

The beat FIFO covers the loop of the registered stall. When the MAC resumes, a beat popped from the FIFO at edge ``e``
is replaced at the earliest at edge ``e + 2``: the FIFO count changes at ``e``, the stall register falls at ``e + 1``
and the stage ahead moves its beat into the FIFO at ``e + 2``. That beat can leave at ``e + 3``. The pops at ``e``,
``e + 1`` and ``e + 2`` must therefore come from beats already stored, so three entries are the floor for one beat per
cycle. A FIFO of two runs empty one cycle after ``mac_tready`` returns, and the missing beat stomps the frame.

The requirements plan four entries and accept two to six. The stall loop rules out two, so ``BEAT_FIFO_DEPTH`` may be 3
to 6. Within that range it is set at the first synthesis to bring the placed cell count of a partition nearest 25,000,
and the count is reported as it comes out.

Floorplan
---------

Partition
~~~~~~~~~

The partition is a tall rectangle near 1:2 at 52% utilization, counted as standard cells and macros over the core area
after placement, and reported again after routing. The first estimate of its outline is:

.. list-table::
   :header-rows: 1

   * - Item
     - Calculation
     - Result
   * - Standard cells
     - 25,000 x 0.12 um2
     - 3,000 um2
   * - Macros
     - 4 x 16.72 um x 84.0 um
     - 5,618 um2
   * - Core at 52%
     - 8,618 um2 / 0.52
     - 16,573 um2
   * - Outline at 1:2
     - w x 2w = 16,573 um2
     - about 91 um x 182 um

The first synthesis replaces the 0.12 um2 per cell with its own figure. That correction must also allow for the hold
buffers at the 552 macro inputs (138 per macro: 128 data, 8 address, write and chip enable) and for the growth of
cell area from placement to routing, or the partition grows past 52% late.

The macros stand in two columns flush with the west and east core edges, two to a column, with their pins facing a
central logic column. The west macros are mirrored (``MY``). Two macros of 84 um stack to 168 um, within the 182 um
height. The macros take 2 x 16.72 = 33.4 um of the width, which leaves about 57 um between them, and about 53 um of
logic column once the macro keep-outs are taken out. Bank 0 is the northern pair and bank 1 the southern pair, and in
each pair the west macro holds bits 127 to 0. The link register and write path sit at the north of the central column,
the buffer manager in the middle, and the reader, rewrite, FCS, FIFO and MAC transmitter at the south, so that data
flows from the north edge to the south edge.

The macros block M1 to M4, so we count the edge pins against M5, which is vertical with a 48 nm pitch and free over the
macros. A 91 um edge has 1,895 M5 tracks.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count
     - Share of M5 tracks
   * - North
     - cell link (288 in, ``link_credit`` out)
     - 289
     -
   * - North
     - configuration bus (42 in, 33 out)
     - 75
     -
   * - North
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[5:0]``, ``scan_out[5:0]``
     - 16
     -
   * - North
     - total
     - 380
     - 20% (40% at one pin per two tracks)
   * - South
     - ``mac_tdata``, ``mac_tkeep``, ``mac_tlast``, ``mac_tvalid``, ``mac_tready``
     - 291
     - 15%

Both edges have room to spare, even with the pins kept over the 53 um logic column (1,104 tracks).

The partition routes on M1 to M6 and leaves a third of its M6 tracks free for the top. M6 is horizontal with a 64 nm
pitch, so 182 um holds 2,843 tracks and the reserved third is 948 tracks, or 60.7 um. One wide band would leave only M5
straps to feed the cells under it, so the third is split into bands of at most 30 um (468 tracks), with the partition's
M6 straps and supply pins between them. Two such bands hold at most 936 tracks, short of 948, so at 182 um the
reservation takes three bands of about 20.2 um each. The figures in this section are those of the first estimate. The
partition floorplan below gives the outline that the first synthesis set, with the band positions, and the track
counts scale with its height.

.. include:: plan/partition_floorplan.rst

.. include:: plan/partition_clock.rst

Top
~~~

The top is a row of eight partitions, west to east, with channels of 8 um between them, under a spine about 66 um tall
that runs the block's full width. A column about 14 um wide on the west edge holds the link and credit registers, and a
strip about 4 um tall under the partitions holds the MAC port buffers. APB, clocks, resets and scan pins are on the
north edge, over the register block at the middle of the spine. The top routes on M2 to M7.

.. list-table::
   :header-rows: 1

   * - Item
     - Calculation
     - Result
   * - Width
     - 14 + 8 x 91 + 7 x 8 um
     - about 798 um
   * - Height
     - 66 + 182 + 4 um
     - about 252 um

The cell links enter on the west edge, 8 x 289 = 2,312 pins. Counted against the horizontal layers M4 (48 nm) and M6
(64 nm), the 252 um edge has 5,250 M4 and 3,937 M6 tracks, so the links take 25% of them. The MAC ports leave on the
south edge in port order, 291 pins under each partition on M5, which is again 15% of the 1,895 tracks under a partition.
The north edge carries 92 APB pins, 6 clock, reset and test pins and 104 scan pins over 798 um.

Links to ports 0 to 5 run east in the spine on M4 and M6. Just east of the west column all six are side by side, 1,734
wires. M4 and M6 together offer 1/0.048 + 1/0.064 = 36.5 tracks per um of height, or 27.3 after the platform's global
routing derate of 0.25, so the links alone need 1,734 / 27.3 = 63.4 um of spine, and 66 um leaves a little for the
register block's own wiring.

Links to ports 6 and 7 run through the partitions' reserved M6 bands, with repeaters in the channels, and rise on M7 to
the spine over the partition west of their own.

.. list-table::
   :header-rows: 1

   * - Links in the bands
     - Wires
     - Share of 948 tracks
     - Against 711 tracks after the derate
   * - ports 6 and 7
     - 578
     - 61%
     - 81%, fits
   * - ports 5 to 7
     - 867
     - 91%
     - 122%, 156 wires over

Two links are therefore the most that the bands carry, and the other six use the spine. A taller partition only adds
reserved tracks, so this choice holds at the final outline.

.. include:: plan/top_floorplan.rst

Clock tree
~~~~~~~~~~

The clock enters at the middle of the north edge and runs along the spine as a trunk, with one drop to each partition's
``clk`` pin at the middle of its north edge. The partition's tree is built from that pin, with an insertion delay
budgeted at 250 ps. The top's registers are balanced to that insertion delay as the partition's timing views give it.
SRAM clock pins are on the register tree. ``pclk`` reaches only the APB slave and its side of the handshake, near the
middle of the spine.

The top's insertion delay is set by its longest way, from the clock pin to the lower end of the west column: about
460 um along the spine and 200 um down the column. Every other tap is delayed to match it, so the budget below is
built up along that way, at SS and without derates.

.. list-table::
   :header-rows: 1

   * - Part of the way
     - Budget at SS
   * - Clock pin, root buffer and the 60 um down to the trunk
     - 60 ps
   * - Trunk to the west column, a ``BUFx16f`` every 115 um at about 0.45 ps/um
     - 250 ps
   * - Relays down the west column, one every 100 um, and the tap
     - 120 ps
   * - Leaf tree of the tap, at most two levels
     - 70 ps
   * - Clock gate beside its registers
     - 40 ps
   * - Insertion delay of the top's registers
     - at most 620 ps
   * - Partition pin and its own tree (views: 151 to 204 ps at SS)
     - the same, within 30 ps

The 5% derates act on the part of two clock paths that is not shared, which for most paths between the west column,
the spine, the channels and the partitions starts at the root. At 600 ps of insertion that costs up to 60 ps of setup
at SS and 35 ps of hold at FF on such paths, and on every port, whose budget counts from the mean arrival of the top's
registers. Insertion delay is therefore spent only on the way itself: no tap gets more than the pads it needs to meet
the latest one.

.. list-table::
   :header-rows: 1

   * - Skew budget, every corner
     - Limit
   * - Registers on port paths (the west column's link and credit registers) against the mean of the top's registers
     - 44 ps, 5% of the period
   * - The top's registers among themselves, the west column's lead included
     - 120 ps
   * - The partitions' registers against the mean of the top's registers
     - within 30 ps
   * - Clock pin slew at SS, TT and FF, registers, clock gates and partition pins
     - 60 ps

The west column's registers are clocked 60 ps early at SS. Their link inputs count from the mean, and the far
column's long wires slow less than the pads of the near taps from SS to FF, so that without the lead the column lies
behind the mean at FF and each link input needs two or three hold buffers. The lead moves the top's mean 28 ps
earlier, and the partitions are clocked as much earlier, so that the MAC ready inputs, which also count from the mean,
keep their hold window. The balance is made at SS only, and the partitions' registers then clock up to about 45 ps
before the mean at SS and up to about 60 ps after it at FF (MAC ready window record). The partition's budget on
``mac_tready`` allows for that (Partition pin budgets below). The slew limit is sign-off's at TT, held at SS as well,
so that the tree's edges have room for the step from estimated to extracted wires.

Timing budgets
--------------

The block-edge budgets are those of the specification's targets: cell links in 480 ps, credits out 445 ps, MAC data
out 355 ps, MAC ready in 400 ps and APB 4 ns each way in ``func``, and 40% of the period each way in ``shift``. Every
port is driven by ``BUFx4_ASAP7_75t_R`` and loads 10 fF. The cell links, credits and MAC data are registered at the
edge of the level that meets them, and ``mac_tready`` runs straight from the block port to the partition pin through
buffers only. The partition's own pin budgets follow from that.

.. include:: plan/partition_budgets.rst

.. include:: plan/top_budgets.rst

Power
-----

Static IR drop is held within 3% per rail, with each SRAM counted at 3 mW. Because the drops of the two levels add, the
budget is shared out.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - At 0.63 V
   * - Partition
     - 0.75%
     - 4.7 mV
   * - Top
     - 2.25%
     - 14.2 mV
   * - Total
     - 3%
     - 18.9 mV

The top takes the larger share because it carries the whole block's current from the bumps through M9, M8 and M7 down to
the partitions' pins, while a partition only spreads its own current from its M6 pins to rails a few tens of
micrometres away. At a planning density of about 1.5 W/mm2 the block (about 798 x 252 um, 0.20 mm2) draws about
0.30 W, or 0.48 A at 0.63 V, and a partition about 25 mW, of which 12 mW are its macros.

Each partition has M1 and M2 rails and M5 and M6 straps, with its supply pins on M6 between the reserved bands. The top
has M7 straps that land on those pins, and an M8 and M9 mesh fed at assumed bump sites on a 50 um pitch for each rail,
about 80 sites per rail over the block. The top's sources are modelled as bumps, with supply points along the M9 straps
under each bump's footprint. Modelling each bump as a single point would put about 2.5% of drop in the top alone.

The top's own M6 straps keep out of the reserved bands east of the west column, where links 6 and 7 cross. In the
west column each band holds one pair of M6 straps, at its middle: without them the column's rails under a band,
26 um tall, reached M6 only along M5, and the VSS drop peaked there, at port 6's link registers in the lowest band
(2.266% in the fifth whole run of the top).

Spare gates
-----------

A spare group holds two NAND2, two NOR2, two XOR2, two muxes (each an AO22 with an inverter, since the kit has no mux
cell), one inverter, two scan flops and a tie-high and tie-low pair. At the smallest sizes of the kit that is 1.71 um2.
Every cell must lie within 15 um of a group, so on a square lattice a group covers a square whose half diagonal is
15 um, a side of 21.2 um and 450 um2.

.. list-table::
   :header-rows: 1

   * - Level
     - Area to cover
     - Lattice
     - Groups
     - Spare area
   * - Partition
     - logic column, 53 x 182 um
     - 3 x 9
     - 27, about 28 with the strips beside the macros
     - 48 um2, 1.6% of 3,000 um2
   * - Top
     - spine, 798 x 66 um
     - 38 x 4
     - about 150
     - 256 um2, 13% of 1,920 um2
   * - Block
     - eight partitions and the top
     -
     - about 374
     - 640 um2, 2.5% of 25,900 um2

The top's cells are spread thinly over a wide area, so the coverage rule rather than the cell count sets its spare
area, and the block as a whole comes to about 2.5% against the 2% target. The channels, the west column and the MAC
strip hold cells only at the band crossings and the port edges, and take groups only where placed cells need them.
Spare flops sit on clock leaves and in the scan chains, and spare inputs are tied through the tie cells, so revision B
can reach them in metal alone.

Scan chains
-----------

.. list-table::
   :header-rows: 1

   * - Level
     - Domain
     - Chains
     - Flops per chain
     - Block ``scan_in`` bits
   * - Partition ``p``
     - ``clk``
     - 6
     - at most about 1,500
     - ``6p`` to ``6p + 5``
   * - Top
     - ``clk``
     - 3
     - at most 2,500
     - 48 to 50
   * - Top
     - ``pclk``
     - 1
     - at most 2,500
     - 51

There are 52 chains in all. Six partition chains hold up to 9,000 flops, spare flops included, which the first
synthesis's flop count must stay within. The top's ``clk`` flops are mostly the link and credit registers
(8 x 289 at the west edge and 4 x 289 in the repeaters, about 3,500 with the register block), which fit in three chains.
The ``pclk`` logic is small and takes one chain. Chains are stitched by location after global placement, and no chain
ends on a synchronizer's first stage.

Revision B
----------

Revision B makes two changes as metal-only ECOs on the revision A partition database, using the spare groups. No cell is
added or moved and the clock tree stands, so every partition copy changes together and the top only takes the new
partition views. Each change may use at most 30 spare gates.

The stomp signature changes the mask to 0x5354_4F4D. That value has 16 zero bits, and at each of them the stomp
register's D input is moved from the output of its ``egr_stomp_mask`` inverter to the FCS net. This rewires 16 of the 32
inputs of each of the two stomp registers and uses no spare gate. Without the kept inverters the change would need 32
added inverters, over the limit.

The start threshold adds ``CTRL`` bit 2 (``START_THRESHOLD``). When it is set, a frame longer than one cell starts only
after its second cell has landed. It takes one spare flop for the bit, with a mux on its write path and a gate for the
partition reset (a spare flop has no reset pin), and a spare AO22 for the read-back onto ``cfg_rdata[2]``. A second
spare flop in the receiver marks a frame that waits: it is set at the end of a header cell that is not the tail while
the bit is set, and cleared at the end of the next cell. The descriptor queue then holds its head back while that flop
is set, so the landing count itself, the partition's worst path, gains no gate. The change uses 20 spare gates and two
spare flops, against a limit of 30 gates. It taps only nets that synthesis keeps in revision A: the register block's
input registers and write strobe, the receiver's beat tracking registers and accept, and the descriptor count.
