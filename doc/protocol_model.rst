Protocol models
===============

The cell link, the credits and the buffer manager of ``egr_port`` are checked in two small Murphi models before
``egr_bufmgr`` is written. The first models the protocol as messages between the traffic manager, the link receiver,
the buffer manager, the reader and the MAC transmitter, and any message that arrives in a state that does not expect it
is an error. The second models the buffer manager, the cell buffer and the reader cycle by cycle, with every table and
only the stalls and bypasses that the plan gives in its section Data flow in a partition. Both are explored in full by
rumur. ``make -f model/model.mk model`` builds them in ``build/model/``, runs them and the planted-bug variants below,
and fails on any error, time-out or missing result. It is not part of CI.

Message model
-------------

``model/link_protocol.m`` holds the traffic manager with its credit count, a link of two beats in flight, the credit
return path, the link receiver, the free list, the link list (next cell of each cell), the descriptor queue, the reader
and the MAC transmitter with a two-beat queue ahead of it. Every step of every unit is its own rule, so all orders of
arrival are explored. Each beat carries its frame number and its place in the frame as its data tag.

The traffic manager sends frames of one or more cells, spends a credit on each cell's first beat and may pause between
any two beats. The MAC may take a beat at any time and chooses a stomped ending whenever it is in mid-frame and nothing
is queued. It then discards the rest of that frame up to and including its last beat, while the reader reads that frame
to its tail as usual and frees its cells.

One reset is modelled. The traffic manager sees ``rst_n`` fall first, clears its count, may still finish the cell it
had started and then abandons that frame. The partition enters reset a few edges later and clears all its state, while
beats and credit pulses already on the wires still arrive and are dropped. After reset the partition sends one credit
pulse for each cell and ignores beats until one with ``link_first``.

Pipeline model
--------------

``model/bufmgr_pipeline.m`` has one rule, the clock edge, with the link beat (or idle), the frame length and
``mac_tready`` as its inputs. It holds the partition link register, the write hold register, both banks with the word
and bank addressing of the plan (bank from the beat's parity in the link's whole beat stream, one bank bit a cell for
beat 0), the free list, the link list with its valid bits, the written and last-beat bits, the descriptor queue, the
reader's position, its read request register, the two-pair queue, the count of credit pulses to send and the credit
output register. The traffic manager adds a returned pulse to its count one edge later.

A write takes the cycle whenever the hold register is valid. It carries the held beat and the beat in the link
register, or the held beat alone when the link is idle. A read request waits in its register through a write cycle. The
reader issues a request when the queue will have a free entry at the next edge, counting the read performed in this
cycle, and the request carries two consecutive beats of the output stream, or one when the next beat is not written or
its frame is not yet queued. The reader sees a table update one edge after it is made, because the plan states no
bypass.

Sizes and results
-----------------

Both models use three cells. Every run below completed, with rumur 2025.02.02 and four threads, compiled with
``cc -O2 -mcx16``.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - Beats a cell
     - Cells a frame
     - Frames
     - States
     - Time
     - Result
   * - ``link_protocol``
     - 3
     - 3
     - 2
     - 4, one reset
     - 938,909
     - 11 s
     - no error
   * - ``bufmgr_pipeline``
     - 3
     - 3
     - 2
     - 4
     - 930,901
     - 38 s
     - no error
   * - ``bufmgr_pipeline_even``
     - 3
     - 2
     - 3
     - 4
     - 1,061,448
     - 39 s
     - no error

The second pipeline run keeps cells even, as the real 8-beat cells are, while the first makes every cell boundary flip
the bank. The whole target, with compilation and the planted bugs, took 2 min 40 s.

Properties
----------

.. list-table::
   :header-rows: 1

   * - Property
     - How it is checked
   * - Ownership
     - Every cell is either in the free list, once, or allocated. A free cell holds no unread beat. Cells held by the
       receiver, the reader and the descriptor queue are allocated. Credits at the traffic manager, on the wire and still
       to send never exceed the free cells (pipeline model: equal them, counting a cell start in the link register).
   * - Data
     - Every beat read from a bank and word equals the tag written for that cell and beat, and no unread beat is
       written over.
   * - Order
     - The MAC sees frames in arrival order and the beats of each frame in order, discarded beats included. No frame is
       lost unless a reset cut it.
   * - Deadlock
     - Message model: a state with no enabled rule other than the drained state is an error. Both models: from every
       state a drained state can be reached, in which the source has stopped, every credit is back at the traffic
       manager and every cell is free.
   * - Plan statements
     - Pipeline model: no two writes in consecutive cycles, a read request waits at most one cycle, the two beats of a
       write or a read are in different banks, and the two-pair queue never overflows.

What the models leave out
-------------------------

The models use three cells and frames of at most two cells, where the design has 64 cells of 8 beats. The link's
latency is two beats in the message model and one register in the pipeline model, and the credit return is one register.
Rewrite, FCS and the beat FIFO are left out, so the MAC takes beats straight from the reader, and ``link_bytes``,
``link_err`` and the metadata are not modelled. Frames of one beat are allowed, which the link never carries (a frame
has at least 64 bytes), so the models also allow two descriptor pushes or pops in one cycle, which the design never
needs. The pipeline model has no
reset, which the message model covers. The minimum reset length is modelled as a condition on the release of ``rst_n``,
not as a count of cycles. Line rate and latency are left to the bench.

Findings
--------

These results change or add to the specification.

1. A cell must stay allocated until the reader has taken its link entry. With a cell freed as soon as its last beat is
   read, the frame's next cell can arrive and a later frame can take the freed cell from the free list before the reader
   follows the link. The allocation clears the link entry, and the reader waits for it forever (message model, bug 6,
   and pipeline model, bug 5). A cell is therefore freed, and its credit returned, when its last beat has been read and
   the reader has moved off it, which for a non-tail cell means its next cell has started.
2. One read can free two cells, when its two beats are the last beat of one cell and the only beat of the next (a tail
   cell of one beat, as in frames of 8n + 1 beats). The credit return therefore keeps a count of pulses to send, shared
   with the 64 pulses after reset, and sends one a cycle (pipeline model, bug 4).
3. A read carries one beat when the next beat of the output stream is not yet written or its frame is not queued.
   A reader that waits for a partner beat at a frame's end hangs once the source stops (pipeline model, bug 6).
4. A read may pair a frame's last beat with the next frame's first beat once that frame's header cell has landed, and
   such a pair always hits both banks, because the output stream is the link stream in order.
5. ``rst_n`` must stay low at the traffic manager until every credit pulse sent before the partition entered reset has
   arrived. Otherwise the traffic manager holds more credits than free cells (message model, bug 3). The model also
   assumes that no frame's first beat sent before the reset is still on the link when ``rst_n`` rises. The
   specification's minimum reset length must therefore cover the partition's reset delay plus the credit return and
   link latencies.
6. The traffic manager must leave reset no later than the partition. Otherwise the partition's initial pulses meet a
   stale pulse on the wire, and the traffic manager drops some of them or counts more credits than cells (message
   model, bug 7). The synchronizer and the top's reset register give this
   order, and the integration notes must keep it.
7. After ``rst_n`` the traffic manager starts no new cell of a frame that the reset cut. It may finish the cell it had
   started, and the partition drops those beats because it waits for ``link_first`` (message model, bug 4 shows a
   partition that does not wait).
8. With the reader reading a stomped frame to its tail, the good frame behind it is never dropped. The earlier drop
   request reached the reader after it had moved on and dropped the next frame (message model, bug 2).
9. The pipeline model confirms, at its size, that writes never take two cycles in a row, a read request waits at most
   one cycle, and a reader that counts the read in flight never overflows its two-pair queue.

Decisions made in writing the models
------------------------------------

- The free list is a FIFO. Allocation takes a cell from the list as it stood at the start of the cycle, so a cell
  freed in a cycle can be allocated from the next cycle on.
- A cell's link entry and its valid bit are cleared when the cell is allocated, and set when the next cell of its
  frame is allocated.
- The reader follows a link entry in a cycle of its own, in which it issues no read. This costs a cycle only when the
  next cell was late. When the read of the cell's last beat is still waiting for its slot, the free is carried with that
  read.
- A cell is freed when the read of its last beat is performed, not when it is issued.
- The last-beat flag is stored with each beat, so the reader knows a cell's end from the written beat alone.
- The write hold register holds one beat. A link beat that meets a full hold register with no write in the cycle has
  nowhere to go, which is why writes must take precedence.
- After a reset the MAC's frame order check does not restart, so any frame that the reset did not cut must still come
  out whole and in order.

Planted bugs
------------

Each property was seen to fail on a variant with a bug planted by the constant ``BUG``, which ``model/model.mk`` sets
for each run. The target fails if a variant does not report its error. The variants run on one thread, so the trace is
the shortest one, and the pipeline variants use cells of two beats and three frames.

.. list-table::
   :header-rows: 1

   * - Variant
     - Planted bug
     - Reported error
   * - ``link_bug1``
     - a cell is freed after its first beat is read
     - a free cell holds an unread beat
   * - ``link_bug2``
     - the MAC sends a drop request to the reader on a stomp
     - frame lost
   * - ``link_bug3``
     - ``rst_n`` rises while credit pulses are on the wire
     - credits exceed free cells
   * - ``link_bug4``
     - beats are accepted at once after reset
     - beat outside a frame
   * - ``link_bug5``
     - no credit for a tail cell
     - deadlock
   * - ``link_bug6``
     - a cell is freed when its last beat is read, before its link entry is taken
     - deadlock
   * - ``link_bug7``
     - the partition may leave reset before the traffic manager
     - more credits in flight than cells
   * - ``pipe_bug1``
     - a read takes the cycle from a write
     - link beat lost behind a blocked write
   * - ``pipe_bug2``
     - a read is issued without counting the read in flight
     - two-pair queue overrun
   * - ``pipe_bug3``
     - the bank is the beat's place in its cell
     - two beats of a write in one bank
   * - ``pipe_bug4``
     - one credit pulse a cycle and no count
     - credits do not match free cells
   * - ``pipe_bug5``
     - as ``link_bug6``, cycle by cycle
     - not every state can drain
   * - ``pipe_bug6``
     - the reader waits at a frame's end for a partner beat
     - not every state can drain

Testbench cases
---------------

Each counterexample becomes a directed case of the bench. Every case also checks that all 64 credits are back at the
traffic manager and the free list is full once the source stops.

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus
     - Expected outcome
   * - ``link_reuse_before_read``
     - Fill the buffer to a few free cells with ``mac_tready`` low, then send two-cell frames back to back and release
       ``mac_tready``.
     - Every frame comes out whole with its own data, and no cell is written while it holds unread beats.
   * - ``stomp_then_good_frame``
     - Frame A's last cell is late, good frame B is queued behind it, and ``mac_tready`` is high, so A is stomped while
       its last beat is still in the pipe.
     - A ends with the stomped FCS, its remaining beats are discarded, and B comes out whole with a good FCS.
   * - ``reset_credits_in_flight``
     - Pulse ``rst_n`` at its minimum length while cells are being freed and credit pulses are on the wire.
     - The traffic manager ends with exactly 64 credits and no frame is lost after the reset.
   * - ``reset_mid_cell``
     - Pulse ``rst_n`` in the middle of a cell and let the traffic manager finish that cell after the reset, then start a
       new frame.
     - The partition drops the finished cell's beats, the new frame comes out whole, and the traffic manager holds 64
       credits once idle.
   * - ``tail_cell_credit``
     - Frames of one cell and frames of several cells, each with a short tail cell, then the source stops.
     - Every cell's credit is returned, the tail cell's included.
   * - ``late_next_cell_reuse``
     - Frame A's second cell is late while the reader waits at the end of A's first cell, and with few free cells A's
       second cell and a new frame arrive back to back.
     - The reader follows A's link entry, A comes out whole, the new frame follows, and no cell is freed before the
       reader has left it.
   * - ``reset_release_order``
     - Release ``rst_n`` with the partition's reset delay at its shortest and send at the first credit.
     - The traffic manager counts every initial credit, never more than 64.
   * - ``write_precedence``
     - Back-to-back beats on the link while the reader issues a read every cycle it can.
     - No link beat is lost and every read request waits at most one cycle.
   * - ``read_run_ahead``
     - Long stored frame read with ``mac_tready`` high while beats arrive at every phase.
     - The two-pair queue never holds more than two entries and the frame is not stomped.
   * - ``bank_parity_across_frames``
     - Back-to-back frames of odd beat counts (65 and 97 bytes), then frames of 8n + 1 beats.
     - Every write and read hits both banks and every beat is read as written.
   * - ``two_cells_freed_at_once``
     - Frames of 257 bytes (a tail cell of one beat) read with ``mac_tready`` high, then the source stops.
     - The pair read that frees two cells returns two credits, and the traffic manager holds 64 at the end.
   * - ``odd_frame_then_idle``
     - One frame of an odd number of beats, then the link idles.
     - The frame's last beat is read alone and the frame comes out without waiting for another frame.
