Egress pipe interface specification
===================================

The egress pipe takes cells for eight 200GbE ports from the traffic manager over eight credit-based cell links, buffers
each frame in its port, rewrites the header, appends a new FCS and sends the frame to the port's MAC on a 256-bit
AXI4-Stream interface. Software reaches the per-port and global registers over APB4. This document gives everything
that can be seen at the block's ports and registers. The port numbers ``<p>`` run from 0 to 7.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 1.125 GHz (period 0.8888 ns). Cell links, MAC ports and all pipe logic.
   * - ``rst_n``
     - in
     - Core reset, active low, asserted asynchronously, released through a synchronizer.
   * - ``pclk``
     - in
     - APB clock, 100 MHz, asynchronous to ``clk``.
   * - ``presetn``
     - in
     - APB reset, active low, asserted asynchronously.
   * - ``scan_en``, ``test_mode``
     - in
     - Held low in functional operation. Both are high in scan shift.
   * - ``scan_in[51:0]``, ``scan_out[51:0]``
     - in, out
     - Scan chains. Chains 6p to 6p+5 belong to port p, chains 48 to 50 to the top's ``clk`` logic, chain 51 to its ``pclk``
       logic.

Minimum reset lengths:

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Why
   * - ``rst_n``
     - 40 ns (four ``pclk`` cycles)
     - The APB side must see the reset and end a transfer that was in flight.
   * - ``presetn``
     - 20 ns (two ``pclk`` cycles, which covers eight ``clk`` cycles)
     - The request and acknowledge handshake on the ``clk`` side must clear.

Both clocks run during reset.

A reset of ``rst_n`` alone clears all ``clk`` logic. Every frame in the buffer is lost, and a frame that was being sent
on a MAC port is cut off: ``mac<p>_tvalid`` falls during the reset without a ``tlast`` beat, and the MAC must discard that
frame. The reset reaches the MAC ports through register stages, so they go on for the first three ``clk`` edges after
``rst_n`` falls at ports 0 to 3 and the first four at ports 4 to 7: in those edges a frame can still end with a correct
``tlast`` beat, or start and then be cut, and ``mac<p>_tvalid`` is low after them. Credit pulses stop and link beats are
dropped from the first edge. All per-port registers, the global ``SCRATCH`` register and all counters return to their reset values. The APB side
keeps running. While the ``clk`` logic is in reset, every APB transfer ends in its first or second access cycle with
``apb_pslverr`` high and ``apb_prdata`` zero. A transfer that was already waiting for the ``clk`` side when ``rst_n``
fell ends within four ``pclk`` cycles, with ``apb_pslverr`` unless the ``clk`` side had already answered it. Either way
the reset then clears the register. The APB side sees the release of ``rst_n`` through its own
synchronizer. A transfer whose access phase begins on the first or second ``pclk`` edge after ``rst_n`` rises therefore
ends with ``apb_pslverr``, and one whose setup phase begins four or more ``pclk`` cycles after ``rst_n`` rises is served
normally.

A reset of ``presetn`` alone clears the APB slave and the request and acknowledge handshake on both sides. Registers keep
their values and traffic goes on. From the first ``pclk`` edge after ``presetn`` falls until it rises, ``apb_pready`` and
``apb_pslverr`` are low and no transfer is accepted. A transfer in flight when ``presetn`` falls is abandoned, and whether its write has taken effect is not
specified. A transfer whose setup phase begins on the first ``pclk`` edge after ``presetn`` rises is served normally, unless
``rst_n`` rose less than four ``pclk`` cycles earlier, when the rules for ``rst_n`` apply.

Cell link
---------

Each port has one link from the traffic manager. The link has no ready signal. Flow control is by credits.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``link<p>_valid``
     - in
     - A beat is present.
   * - ``link<p>_data[255:0]``
     - in
     - 32 frame bytes. Byte 0 of the beat is ``data[7:0]``, byte 31 is ``data[255:248]``.
   * - ``link<p>_first``
     - in
     - The beat is the first of a frame.
   * - ``link<p>_last``
     - in
     - The beat is the last of a frame.
   * - ``link<p>_bytes[4:0]``
     - in
     - Valid bytes in the last beat, 1 to 31, with 0 meaning 32. Read only with ``last``.
   * - ``link<p>_err``
     - in
     - The frame had an ingress error. Read only with ``last``.
   * - ``link<p>_meta[22:0]``
     - in
     - Frame metadata, read only with ``first`` (see below).
   * - ``link<p>_credit``
     - out
     - One pulse returns one credit.

Frames on the link carry 60 to 9212 bytes and exclude the FCS. A frame is sent as a sequence of cells. Every cell holds
eight beats (256 bytes) except the frame's last cell, the tail, which holds one to eight. Frames are never interleaved on
one link, and ``link<p>_valid`` may be low between any two beats, inside a cell or between cells and frames. Bytes of the
last beat beyond ``bytes`` are ignored.

The metadata fields:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - ``[3:0]``
     - next hop
     - Index into the port's 16-entry DA table.
   * - ``[19:4]``
     - TCI
     - Tag control information for an inserted 802.1Q tag.
   * - ``[21:20]``
     - tag operation
     - 0 keep, 1 insert, 2 strip, 3 treated as keep.
   * - ``[22]``
     - TTL decrement
     - Decrement the IPv4 TTL (see Frame processing).

A credit stands for one free cell of 256 bytes in the port's buffer, which holds 64 cells. The traffic manager must hold a
credit for each cell before it sends the cell's first beat, and the beat uses up the credit. While ``rst_n`` is low no credit pulse is sent and the
traffic manager clears its credit count, and the port returns its 64 credits after its reset ends: the first pulse on
``link<p>_credit`` is driven after the fifth to tenth ``clk`` edge that follows the rise of ``rst_n``, and the 64 pulses come on consecutive cycles. After
that, each cell whose beats have all been read out of the buffer returns one pulse. Pulses of several cells may come in
consecutive cycles. A credit whose pulse is seen at the port in cycle n may be used by a beat in cycle n+1.

A beat that reaches the port while its logic is in reset is dropped, and so is every later beat up to the next beat with
``first``. Beats captured at the link ports in the first two ``clk`` cycles after ``rst_n`` rises always meet this case.
Sending before the first credit pulse breaks the protocol, but the port recovers in the same way.

Frame processing
----------------

Frames leave each MAC port in the order in which they arrived on its link. The port changes the first bytes of each
frame as follows, then pads and appends the FCS. Offsets count from byte 0 of the frame, and multi-byte fields are in
network order.

Addresses. When ``CTRL.ADDR_EN`` is set, bytes 0 to 5 are replaced by the DA table entry that the next hop selects and
bytes 6 to 11 by the port's ``SA``. A 48-bit register value ``V`` is sent with ``V[47:40]`` first, so the value
``0x0200_0000_0001`` is sent as 02:00:00:00:00:01.

Tags. A tag is recognized at byte 12 when bytes 12 and 13 hold the TPID 0x8100 or 0x88A8.

.. list-table::
   :header-rows: 1

   * - Operation
     - Effect
   * - keep
     - The frame is unchanged.
   * - insert
     - The four bytes 0x81, 0x00, ``TCI[15:8]``, ``TCI[7:0]`` are inserted at byte 12. The rest of the frame moves four
       bytes later, whether or not it already had a tag.
   * - strip
     - If a tag is recognized at byte 12, bytes 12 to 15 are removed and the rest of the frame moves four bytes earlier.
       Otherwise the frame is unchanged.

IPv4. The outgoing frame is examined after the tag operation. If it has no tag at byte 12, the EtherType is at bytes 12
and 13 and the IP header starts at byte 14. If it has a tag at byte 12 and none at byte 16, the EtherType is at bytes 16
and 17 and the IP header starts at byte 18. A frame with tags at both bytes 12 and 16 is never treated as IPv4. The frame
is IPv4 when the EtherType is 0x0800 and the high nibble of the header's first byte is 4. The TTL is at header byte 8 and
the header checksum at header bytes 10 and 11.

TTL. The TTL is decremented when the metadata asks for it, ``CTRL.TTL_EN`` is set, the frame is IPv4 and the TTL is not
zero. The checksum is then updated incrementally as in RFC 1624, equation 3. Because the changed 16-bit word falls by
0x0100, the new checksum is ``~(~HC + 0xFEFF)``, where ``+`` is the 16-bit one's complement sum with end-around carry. For
example a checksum of 0xB861 becomes 0xB961. A TTL of zero is left as it is.

Padding. A frame shorter than 60 bytes after these steps (only a stripped frame can be) is padded with zero bytes to 60.

FCS. The FCS is the CRC-32 of IEEE 802.3 over every outgoing byte, pads included. Its 32-bit value ``F`` is the one that
zlib's ``crc32`` returns, and it is sent least significant byte first. For the 60-byte frame whose bytes are 0x00 to 0x3B,
``F`` is 0xB0EC7FEE and the four FCS bytes are EE 7F EC B0.

Stomped endings. A frame that cannot end correctly is ended with the stomped FCS ``F ^ STOMP_MASK`` in place of ``F``,
computed over exactly the bytes sent before it. In revision A the mask is 0xFFFF_FFFF, so the example frame above would
end with 11 80 13 4F. There are two causes.

- Ingress error. When the last link beat of a frame carries ``err``, the whole frame is sent and its FCS is stomped.
- Underrun. When the MAC takes a beat that is not the frame's last and the next beat of the frame is not ready in the
  port, the port ends the frame at once. The next beat is a four-byte beat holding the stomped FCS over the bytes sent so
  far, with ``tkeep`` 0x0000_000F and ``tlast`` high. The rest of that frame is discarded inside the port as it arrives, and
  its cells are freed. The next frame is not affected.

A beat that carries FCS bytes is never followed by an underrun, because the port queues a frame's last beats together.

A frame that underruns is counted as an underrun even if it also carries an ingress error, because its tail is never
sent.

Underrun bounds. Let ``m(j)`` be the ``clk`` edge at which the MAC takes output beat ``j`` of a frame, and call the
sources of output beat ``j+1`` the link beats that hold its frame bytes (for a beat of pad or FCS bytes alone, the frame's
last link beat). The port never underruns after output beat ``j`` if every source of beat ``j+1`` was captured at the
link ports at or before edge ``m(j) - 16``. It always underruns after beat ``j`` if some source of beat ``j+1`` is captured
after edge ``m(j)``. In between, either outcome is correct, and a stomped frame must still carry the right stomped FCS.
With the MAC ready held high and no contention, a frame whose cells all arrive at the link's full rate (one beat a cycle)
never underruns.

MAC interface
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``mac<p>_tdata[255:0]``
     - out
     - 32 bytes, byte 0 in ``tdata[7:0]``.
   * - ``mac<p>_tkeep[31:0]``
     - out
     - Byte enables. Only the last beat of a frame may have bits low, and its high bits are contiguous from bit 0.
   * - ``mac<p>_tlast``
     - out
     - Last beat of a frame.
   * - ``mac<p>_tvalid``
     - out
     - A beat is present.
   * - ``mac<p>_tready``
     - in
     - The MAC takes the beat in this cycle.

The interface follows AXI4-Stream. A beat is taken on an edge where ``tvalid`` and ``tready`` are both high. While
``tvalid`` is high and the beat has not been taken, ``tdata``, ``tkeep`` and ``tlast`` do not change. Once a frame's first
beat is presented, ``tvalid`` stays high until its ``tlast`` beat is taken, outside reset, so the MAC sees either the next
beat or a stomped ending. Bytes whose ``tkeep`` bit is low are zero. ``tvalid`` may be low between frames. The port sends
one beat per cycle while ``tready`` is high, and can start a new frame every third cycle, which covers 200GbE line rate for
every frame size: while ``tready`` is high, a frame starts at most max(3, n) cycles after the frame ahead of it, which
has n beats and was not ended by an underrun, if its header cell's last beat was captured at least 14 cycles before
that.

A frame starts when its header cell (its first cell, or the whole frame if it has only one) has been captured at the
link ports in full: its first beat is presented on the MAC port only after the edge that captures the header cell's
last beat.

Latency. Counted in ``clk`` edges from the one that captures a header cell's last beat at the link ports to the one that
first presents the frame's first beat on the MAC port, with no other frame ahead of it in the port and the MAC ready,
also while later frames arrive, the latency is at most 14 at every port.

Registers
---------

The APB4 slave runs on ``pclk``. Addresses are byte addresses, and ``apb_paddr[1:0]`` is ignored. Every transfer has at
least one wait state, except those that end at once with ``apb_pslverr``, and ``apb_pready`` rises within 12 ``pclk`` cycles of the access phase. ``apb_pprot`` is ignored. A
write whose ``apb_pstrb`` is not 0xF ends with ``apb_pslverr`` and changes nothing. A read of an address that holds no
register returns zero, a write to it is ignored, and neither reports an error. Writes to ``ID`` and to the counters are
ignored and report no error either.

.. list-table:: Global registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x0000
     - ``ID``
     - RO
     - 0x4547_5250
     - Identifies the block.
   * - 0x0004
     - ``SCRATCH``
     - RW
     - 0
     - Free for software. Cleared by ``rst_n``.

Port ``p`` has a window of 256 bytes at 0x1000 + 0x100 p. Offsets within the window:

.. list-table:: Per-port registers
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - ``CTRL``
     - RW
     - 0x3
     - Bit 0 ``ADDR_EN``: replace DA and SA. Bit 1 ``TTL_EN``: allow the TTL decrement. Other bits read zero.
   * - 0x08
     - ``SA_LO``
     - RW
     - 0
     - Source address bits 31:0.
   * - 0x0C
     - ``SA_HI``
     - RW
     - 0
     - Source address bits 47:32 in bits 15:0. Bits 31:16 read zero.
   * - 0x40 + 8 i
     - ``DA_LO[i]``
     - RW
     - 0
     - DA table entry ``i`` (0 to 15), bits 31:0.
   * - 0x44 + 8 i
     - ``DA_HI[i]``
     - RW
     - 0
     - DA table entry ``i``, bits 47:32 in bits 15:0.
   * - 0xC0, 0xC4
     - ``FRAMES_LO``, ``FRAMES_HI``
     - RO
     - 0
     - Frames sent with a good FCS.
   * - 0xC8, 0xCC
     - ``BYTES_LO``, ``BYTES_HI``
     - RO
     - 0
     - Bytes of those frames, FCS included.
   * - 0xD0, 0xD4
     - ``UNDERRUN_LO``, ``UNDERRUN_HI``
     - RO
     - 0
     - Frames ended by an underrun.
   * - 0xD8, 0xDC
     - ``ERROR_LO``, ``ERROR_HI``
     - RO
     - 0
     - Frames ended because of an ingress error.

Addresses. A 48-bit address is written low word first. A write to an ``_LO`` register goes to the port's staging
register, which ``rst_n`` clears, and changes nothing that the pipe uses. A write to an ``_HI`` register commits its bits 15:0 together with the
staging register to the whole 48-bit register in one cycle. A commit leaves the staging register as it is. Software must therefore write ``_LO`` and then ``_HI`` of the
same register, with no other ``_LO`` write to that port between them. Reads return the committed value, never the staging
register. The pipe takes ``CTRL``, ``SA`` and the DA entry for a frame in one cycle, while the frame's first beat is
rewritten, so a frame never carries a mix of an old and a new address.

Counters. The counters are 64 bits wide, count up, wrap, and are cleared only by ``rst_n``. A counter is updated within
eight cycles of the edge on which the MAC takes the frame's ``tlast`` beat. Reading a counter's ``_LO`` word also captures
its high word into the port's holding register in the same cycle, and any ``_HI`` read returns the holding register, which ``rst_n`` clears. A
64-bit value is therefore read as ``_LO`` and then ``_HI``. Reading another counter's ``_LO`` word replaces the capture.

Configuration bus
-----------------

The top reaches the per-port registers over a configuration bus to each partition. These ports matter for integration
only. ``cfg_req`` is high for one cycle, with ``cfg_we``, ``cfg_addr[7:0]`` (the window offset) and ``cfg_wdata[31:0]``
valid in the same cycle. ``cfg_ack`` is high for one cycle exactly three cycles later, with ``cfg_rdata[31:0]`` valid in the
same cycle (zero for a write). The top starts at most one request every four cycles on each partition.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A counter is read in a cycle in which it also changes.
     - The read returns the value before or after the change, and the low and high words always belong to the same
       64-bit value.
   * - ``CTRL``, ``SA`` or a DA entry is written while frames pass.
     - Each frame uses the whole old or the whole new value. A frame whose header cell's last beat is captured at the
       link ports after the APB write has completed uses the new value, and one whose first beat is presented on the MAC
       port before the write's setup phase uses the old value.
   * - A credit pulse and a beat in the same cycle.
     - They are independent. The credit can be used from the next cycle.
   * - A cell's last beat is read in the same cycle as another cell's first beat is written.
     - Both proceed. Writes take precedence for the shared buffer access, and a read that waits for it loses no
       throughput.
   * - An underrun and an ingress error on one frame.
     - The frame ends at the underrun and is counted as an underrun. The error is not counted.
   * - Two APB transfers.
     - APB carries one transfer at a time. Transfers are served in order.
   * - A write to ``SCRATCH`` or a port register in flight while ``rst_n`` falls.
     - The transfer ends with ``apb_pslverr``, or normally if the ``clk`` side had already answered it. The register
       is reset either way.

Revision B
----------

Revision B changes two things, both in metal only. The stomped FCS becomes ``F ^ 0x5354_4F4D``. Because ``F`` is sent
least significant byte first, the four FCS bytes of a stomped frame are the good FCS bytes XOR 4D 4F 54 53, in
transmission order. For the example frame above the stomped FCS bytes become A3 30 B8 E3. This reading of the signature
still has to be confirmed against the customer's NIC definition. Revision B also adds ``CTRL`` bit 2
``START_THRESHOLD`` (reset 0): when it is set, a frame longer than one cell waits until its second cell has landed before
it starts. In revision A that bit reads zero.

Start threshold
~~~~~~~~~~~~~~~

``START_THRESHOLD`` lets a port wait for more of a long frame before sending it, so that a traffic manager that
sends a frame's second cell late does not cause an underrun. It is bit 2 of the port's ``CTRL`` register:

.. list-table::
   :header-rows: 1

   * - Offset
     - Bits
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - 2
     - ``START_THRESHOLD``
     - RW
     - 0
     - A frame longer than one cell starts only once its second cell has been captured. Reads back the value
       written. ``rst_n`` clears it, so ``CTRL`` resets to 0x3 as in revision A. Bits 31:3 still read zero.

The table gives the link beat after which a frame's first beat may be presented on the MAC port. Beats are numbered
from 1 within the frame, so beat 8 ends the header cell and beat 16 ends the second cell.

.. list-table::
   :header-rows: 1

   * - Frame on the link
     - Bit clear
     - Bit set
   * - One cell, 1 to 8 beats
     - its last beat
     - its last beat
   * - Two cells, 9 to 16 beats
     - beat 8
     - its last beat
   * - Three cells or more
     - beat 8
     - beat 16

The first beat is presented only after the edge that captures that link beat at the link ports. With no other
frame ahead of it in the port and the MAC ready, also while later frames arrive, it is presented at most 14 edges after
that edge, which is the latency bound above
counted from the awaited beat. With the bit set, a frame that is longer than one cell therefore starts later by the time
its second cell takes to arrive: 8 cycles for a frame of 16 beats or more sent at one beat a cycle, and k cycles, or k + 1
when k is odd, for a frame whose second cell holds k beats. With the bit set, every beat of a frame of one or two cells is in the port
before the frame starts, so such a frame never underruns.

The port reads the bit once for each frame, when it takes in the last beat of the frame's header cell. A frame whose
header cell's last beat is captured at the link ports after the APB write to ``CTRL`` has completed uses the new value,
and one whose header cell's last beat is captured before the write's setup phase uses the old value. Either value may
apply in between. Changing the bit in mid-traffic therefore never sends a frame twice and never loses one, and frames
still leave in link order: each frame either waits for its second cell or does not.

A waiting frame is already queued and is only held back, so a frame ahead of it that has not started yet can start one
cycle later than with the bit clear. A reset of ``rst_n`` clears the bit, and a frame that was waiting is lost with the
rest of the buffer.
