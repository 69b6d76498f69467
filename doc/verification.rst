Verification
============

The top-level testbench ``egr_tb`` drives all eight cell links, all eight MAC ports and the APB4 interface of
``egr_top`` and checks every output against the specification (the interface specification). It was written from that
document alone, without reading the RTL beyond the port list of ``egr_top``. Every run prints ``BENCH PASS`` as its last
line when no check failed, and ``BENCH ERROR`` for each failure with the cycle, port, frame, beat and bytes involved.

Structure
---------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/egr_ref_model.sv``
     - Package ``egr_ref_model``: address replacement, tag insert and strip, IPv4 recognition, TTL decrement with the
       incremental checksum, padding, CRC-32 FCS, the stomp mask, the register map and a shadow of the writable
       registers with the ``_LO`` staging register.
   * - ``tb/egr_bench_pkg.sv``
     - Package ``egr_bench_pkg``: the frame class, the queues between the models, the configuration history and the
       outcome counts.
   * - ``tb/egr_tm_model.sv``
     - Traffic manager of one link. It clears its credits while ``rst_n`` is low, counts the 64 pulses after reset
       (first pulse 5 to 10 cycles after the release, then consecutive), spends one credit per cell, and sends cells of
       8 beats with a short tail, idle gaps where a test asks for them, and random data on every byte that the port must
       ignore.
   * - ``tb/egr_mac_model.sv``
     - MAC of one port and its scoreboard. Ready is high, low, random, paced at 200GbE (25 bytes per ns, counting 20
       bytes of preamble and gap per frame), or steps through every non-zero pattern of period 1 to 8.
   * - ``tb/egr_apb_master.sv``
     - APB4 master on ``pclk`` with the wait-state, timeout and reset rules of the register interface.
   * - ``tb/egr_tb.sv``
     - Clocks (``clk`` from ``+period_ns``, ``pclk`` at 10 ns with a random phase), resets, the runs and the final
       checks.

The clocks run from time zero and both resets are applied at their minimum length (``rst_n`` 40 ns, ``presetn``
20 ns) from whatever state the design starts in. No output is judged before the first reset of its domain has ended.

Checks
------

Every MAC frame is compared with the reference model's bytes for its link frame. Software can change ``CTRL``, ``SA``
or a DA entry while frames pass, so the scoreboard keeps each configuration with the cycles in which its APB write
started and ended. A frame may use any configuration whose write had started before the frame was presented, unless a
later write had ended more than 16 cycles before the frame's first link beat was captured. It must match one of them
completely, so a frame with half an old and half a new address fails. This window is looser than the specification's
rule, under which a frame whose header cell's last beat is captured after the APB write has completed uses the new
value: the scoreboard also accepts the old value for such a frame when the write ended 16 cycles or less before the
frame's first link beat was captured.

A frame ends in one of three ways, and the scoreboard accepts an ending only where the specification allows it:

- Good: every byte and the FCS as the model gives them, and no ingress error on the link.
- Ingress error: the whole frame with ``F ^ 0xFFFF_FFFF``.
- Underrun after output beat ``j``: beats 0 to ``j`` as expected, then a beat with ``tkeep`` 0x0000_000F and ``tlast``
  holding the stomped FCS over exactly the bytes sent. It is accepted only if a source of beat ``j+1`` was captured
  later than 16 edges before the MAC took beat ``j``, never after a beat that carried FCS bytes, and never on a frame
  whose beats all arrived at one beat a cycle while ready stayed high and the previous frame had ended. The frame
  behind it must come out whole.

A frame's first beat must be presented after the edge that captured its header cell's last beat (the frame's last
beat when it is one cell or shorter), as the latency table of the plan counts it.

Where an underrun is forced (a source of beat ``j+1`` captured after the MAC took beat ``j``), delivering beat ``j+1``
fails. The AXI4-Stream rules are checked on every cycle: the beat is held while ``tready`` is low, ``tvalid`` stays high
from a frame's first beat to its ``tlast`` beat, ``tkeep`` is all ones except on the last beat and contiguous from bit
0 there, and bytes whose ``tkeep`` bit is low are zero. ``tvalid`` must be low at the end of every reset.

Each run ends by draining every port, checking that each traffic manager holds exactly 64 credits, and reading the
four 64-bit counters of two ports (low word, then high word) against the frames that the scoreboard saw since the last
reset. A stomp where an underrun and an ingress error give the same bytes may be counted as either. The reference model
checks itself at the start of every run against the specification's worked examples: the 60-byte frame 0x00 to 0x3B has
the FCS bytes EE 7F EC B0 and, stomped, 11 80 13 4F, and the checksum 0xB861 becomes 0xB961.

Latency is counted inclusively, from the edge that captures the header cell's last beat to the edge after which the
frame's first beat is presented, as in the latency table of the plan. The line rate is counted in the MAC edges from
the first beat to the last ``tlast`` of a segment, with 20 bytes of preamble and gap added to each frame.

Runs
----

The runs take their names from their plusargs. Cycles and times are those of one local run in Verilator 5.046
(``--binary --timing``, one thread) at ``+period_ns=0.8888``. The design simulates at about 2,300 ``clk`` cycles per
second, so the runs are sized to about 72,000 cycles and 32 seconds together. ``+seed=N`` changes the random data, gaps and ready
patterns of every run, ``+watchdog_us=N`` the watchdog (25 us of simulated time by default), and ``+trace_port=N``
prints every MAC cycle of one port.

.. list-table::
   :header-rows: 1
   :widths: 18 52 10 10

   * - Plusargs
     - What the run covers
     - Cycles
     - Seconds
   * - ``+test=frames``
     - MAC frames of 64, 65, 96, 97, 256, 257, 1500 and 9000 bytes on every port, with keep, insert (into untagged and
       tagged frames), strip (of tagged and untagged frames), operation 3, two tags kept and stripped, TPIDs 0x8100 and
       0x88A8, IPv4 and not (EtherType 0x86DD, version 6 under 0x0800) with TTL 0, 1, 64 and 255, with and without the
       decrement, ``CTRL`` values 0 to 3, stripped frames padded to 60 bytes, link frames of 60 and 9212 bytes,
       ingress errors, and the specification's example frame good and stomped. Ready high or random.
     - 3,600
     - 1.5
   * - ``+test=ready_patterns``
     - Random traffic while ready steps through all 510 non-zero patterns of period 1 to 8, spread over the ports. Then
       a long frame's header cell, a link pause of 30 cycles, ready dropped after 1 to 7 beats for 100 or 200 cycles
       while the rest lands, and ready back.
     - 3,400
     - 1.5
   * - ``+test=late_cells``
     - The next cell late by 1, 4 and 12 cycles, gaps inside the header cell and later cells, real gaps of 30 and 80
       cycles, a real gap on a frame with an ingress error, a tail cell or last beat late by 0 to 24 cycles with a good
       frame right behind, and an ingress error on a cut-through frame. Ready high on ports 0 to 3, paced at 200GbE on
       ports 4 to 7.
     - 3,400
     - 1.3
   * - ``+test=long_frame``
     - A 9000-byte frame stored whole, then read with ready high while 3-beat, stripped 65-byte and 65-byte frames start
       on the same link at phases 0 to 15 (two per port) and every other port is busy. A 9000-byte frame still arriving
       when ready rises, cut-through 9000-byte frames with frames right behind, and the protocol model's cases below.
     - 5,700
     - 2.4
   * - ``+test=registers``
     - Reset values of ``ID``, ``SCRATCH`` and every register of one port (``seed`` mod 8), and ``CTRL`` of the others.
       Unmapped addresses in the global space and in a port window (read zero, writes ignored, no error),
       ``apb_paddr[1:0]`` ignored, ``ID`` and counters read-only, ``CTRL`` bits, the committed ``SA`` read while the
       staging register holds a new low word, every DA entry written and read, one staging register per port committed
       by any ``_HI`` write of that port, and writes with ``apb_pstrb`` 0x0, 0x7, 0xE, 0x8 and 0x3 ending with
       ``apb_pslverr`` and changing nothing, the staging register included.
     - 11,100
     - 4.5
   * - ``+test=live_config``
     - Counter low words read during traffic lie between the counts 9 cycles before the read and after it, interleaved
       with another port's and another counter's low word. DA entries, ``SA`` and ``CTRL`` rewritten on every port while
       short frames pass back to back.
     - 7,600
     - 4.2
   * - ``+test=reset_core``
     - ``rst_n`` alone at its minimum length first (``presetn`` follows), then ``rst_n`` while every port holds 20 cells
       and three times in mid-traffic, at 40 and 100 ns. An APB write in flight when ``rst_n`` falls, an APB access
       phase on the first or second ``pclk`` edge after the release (must end with ``apb_pslverr``), and a link frame
       sent without credits in the first or second cycle after the release (must be dropped). On odd ports the
       traffic manager finishes the cut cell after the release. Credits re-established after every reset, registers
       back at their reset values. Before the first reset the last access to every port writes ``CTRL`` with a value
       other than 0x3 (and ``SA_LO`` on two ports), and afterwards every ``CTRL`` must read 0x3 and an ``SA_HI``
       write on those two ports must commit a zero low word.
     - 5,800
     - 2.2
   * - ``+test=reset_apb``
     - ``presetn`` alone at its minimum length first (``rst_n`` follows), then six times in mid-traffic with a transfer
       in flight. ``apb_pready`` and ``apb_pslverr`` stay low during the reset, a transfer whose setup phase is on the
       first ``pclk`` edge after the release is served, registers keep their values, and no frame is lost.
     - 4,500
     - 2.0
   * - ``+test=reset_sweep``
     - ``rst_n`` alone, ``presetn`` alone, or both together, each at its minimum length, started in every ``clk``
       cycle of an APB write (62 cycles, plus 4), to ``SCRATCH`` in even cycles and to ``CTRL`` of port
       (cycle / 2) mod 8 in odd ones. The kind rotates with the cycle, so each kind falls on every third cycle.
       Afterwards the register reads its reset value, or the old or new value after ``presetn`` alone.
     - 12,200
     - 5.7
   * - ``+test=workload``
     - Back-to-back 65-byte frames, frames stripped to 65 bytes, bursts of ten 3-beat frames, and a mix, ready high on
       every port. Prints ``FIGURE line_rate_pct``, the lowest rate over ports and segments.
     - 3,400
     - 1.5
   * - ``+test=latency``
     - Single frames of 60 to 8996 link bytes with keep, insert and strip into an empty buffer, ready high. Fails above
       14 cycles at any port and prints ``FIGURE latency_cycles`` for port 7. Then a frame of 8 beats and one of 47
       beats with 16 and 24 idle link cycles inside the header cell, which must not start before that cell's last
       beat is captured (they are left out of the latency figures).
     - 3,400
     - 1.3
   * - ``+test=random``
     - Random frames of 60 to 9212 bytes, random gaps, tag operations, IPv4 fields and ingress errors, ready modes
       changing every 100 to 400 cycles, and addresses and ``CTRL`` rewritten during traffic.
     - 8,000
     - 3.7

Review findings and cases
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 45 25

   * - Finding or case
     - Run
   * - Stomp at a cell boundary: next cell late by 1, 4 and 12 cycles, ready high and paced, only a real gap stomps,
       stomped FCS over the bytes sent
     - ``late_cells``
   * - Lone beats across cell and frame boundaries: line rate of 65-byte, stripped 65-byte and 3-beat frames
     - ``workload``
   * - A read moved by a write leaves a hole: stored 9000-byte frame, new frames at every phase
     - ``long_frame``
   * - Counter read not atomic: interleaved counter reads, low word within bounds during traffic
     - ``live_config``, every run's final counter check
   * - Beat FIFO of two: every ready pattern of period up to 8, no stomp on stored frames
     - ``ready_patterns``
   * - Two tags move IPv4 into beat 1: insert into a tagged frame, double-tagged frame kept
     - ``frames``
   * - Latency total
     - ``latency``
   * - Underrun near the end of a frame must not drop the next good frame
     - ``late_cells``
   * - Credits re-established after a reset
     - ``reset_core``, ``reset_sweep``
   * - Stall must not freeze empty stages (long frame, ready pause, then resume: no stomp)
     - ``ready_patterns``
   * - Stomp signature byte order (revision A example frame)
     - ``frames``, and the model's check at the start of every run
   * - 48-bit address update in live traffic never mixes old and new
     - ``live_config``, ``random``

The protocol models' testbench cases (the protocol models, section Testbench cases) are covered at the ports as
follows. What the models check inside the partition (the free list, the two-pair queue, which bank a write hits) is
not visible at the ports, so the bench checks that every frame comes out whole and in order and that all 64 credits
come back.

.. list-table::
   :header-rows: 1
   :widths: 30 40

   * - Case
     - Run
   * - ``link_reuse_before_read``
     - ``long_frame``: 58 one-cell frames stored, then two-cell frames back to back, then ready.
   * - ``stomp_then_good_frame``
     - ``late_cells``: tail cell or last beat late, good frame right behind.
   * - ``reset_credits_in_flight``
     - ``reset_core``: resets at 40 ns in mid-traffic while cells are freed.
   * - ``reset_mid_cell``
     - ``reset_core``: odd ports finish the cut cell after the release.
   * - ``tail_cell_credit``
     - Every run: 64 credits back once idle.
   * - ``late_next_cell_reuse``
     - ``long_frame``: 56 one-cell frames stored, then a frame whose second cell is 40 cycles late and a frame right
       behind it, read with ready at 50%.
   * - ``reset_release_order``
     - ``reset_core``, ``reset_sweep``: the traffic manager sends at the first credit and checks that it never holds more
       than 64 plus the cells it sent.
   * - ``write_precedence``, ``read_run_ahead``
     - ``long_frame``, ``workload``.
   * - ``bank_parity_across_frames``, ``two_cells_freed_at_once``
     - ``long_frame``: 65- and 97-byte frames back to back, then frames of 9 and 17 beats.
   * - ``odd_frame_then_idle``
     - ``latency``: single frames of 47 beats.

Readings of the specification
-----------------------------

Where the specification leaves a detail open, the bench takes the reading below.

- A credit pulse seen in cycle ``n`` is used by a beat captured at the next edge but one, the earliest that the
  specification allows.
- A credit pulse is accepted in the first 4 cycles after ``rst_n`` falls, since it may have been launched before the
  reset reached the port. ``tvalid`` may also stay high for 8 cycles after ``rst_n`` falls, and must be low when it
  rises.
- The first credit pulse is counted as the ``n``-th ``clk`` edge after ``rst_n`` rises.
- A transfer whose setup phase begins 5 or more ``pclk`` edges after ``rst_n`` rises is held to the normal rules.
  Transfers in the third and fourth cycle may end either way.
- A transfer in flight when ``rst_n`` falls must end within 4 ``pclk`` edges. Whether the ``clk`` side had already
  answered it cannot be seen at the ports, so either ending is accepted.
- A write to ``ID`` is ignored, and its ``apb_pslverr`` is not checked, since the specification gives an error only for
  ``apb_pstrb``.
- A frame starts only once its header cell has landed. The specification counts the latency from the edge that
  captures the header cell's last beat, and revision B's ``START_THRESHOLD`` moves the start from the first cell to
  the second. Starting earlier would stay within the underrun bounds, since a late beat then has to stomp, so only
  this reading makes a port that starts too early fail.

Known weaknesses
----------------

No run of the bench reaches a counter's carry out of its low word. Counters are cleared only by ``rst_n`` and cannot
be written, and the byte counter needs about 4.3 GB of frames, hundreds of millions of cycles, so the high words read
zero in every run. The counter carry unit testbench covers the carry instead (below), but the sign-off's mutant check
cannot run it. Each reset kind is started on every third cycle of an
APB write rather than on every cycle, to keep the runs within their time. Revision B's bench is revision A's with
the patches of ``eco/revb`` applied: the stomp signature is checked in run ``frames`` and ``START_THRESHOLD`` in run
``latency`` (figure ``bench_threshold_latency_cycles``), since the sign-off takes at most twelve runs.

The sign-off's mutant check left survivors that no run can catch, for the reasons below. Each changes nothing that
the ports show within the bench's reach, or only what the specification leaves open, so no check was added for them.

.. list-table::
   :header-rows: 1
   :widths: 35 55

   * - Mutant
     - Why no run sees it
   * - Bit 39 of port 7's ``ERROR`` counter stuck at 0 (top)
     - The counter would have to reach 2\ :sup:`39` frames. As above, every high word reads zero. The counter carry
       unit testbench catches it in a scratch copy.
   * - The counter holding register loads on every register read, not only on a counter's ``_LO`` read (partition)
     - An extra load captures a counter's high word, which is zero in every run, so every ``_HI`` read still returns
       zero. Only a counter past 2\ :sup:`32` would show the difference. The counter carry unit testbench catches it
       in a scratch copy.
   * - Port 0's beat FIFO: bit 1 of the write pointer stuck at 0 in the pointer increment (now proved equivalent by
       the check)
     - The FIFO holds three beats, so the pointer only takes the values 0 to 2, and at 2 it wraps to 0 without the
       increment. Bit 1 of the increment's input is therefore always 0, and no input can change an output.
   * - The clock gate of the register block's configuration bus registers always enabled (top)
     - The extra loads take the address and data of global register accesses into the bus registers. The
       configuration bus carries these only with ``cfg_req``, which is raised for a port access alone and after the
       registers were loaded for it, so no partition takes the extra values.
   * - The handshake reset lost for the access start alone (``start`` in the ``clk`` half of the APB handshake)
     - While either reset holds the handshake, the start may still pulse for the request that the reset abandoned,
       until the synchronized request falls. Under ``rst_n`` the register block is in reset and ignores it. Under
       ``presetn`` alone it starts the abandoned transfer once more or for the first time, and the specification
       leaves open whether that write takes effect. Writes are idempotent and reads change nothing that can be seen
       (a counter capture takes a high word of zero), so every outcome is one the specification allows.
   * - ``scan_en`` stuck at 0 in ``scan_en | test_mode``, the partition's clock gate test enable
     - It differs only when ``scan_en`` is high and ``test_mode`` low. In functional operation both are low and in
       scan shift both are high, so the bench, which holds both low, cannot reach it.

Counter carry unit testbench
----------------------------

``tests/unit/counter_carry_tb.sv`` drives ``egr_port_regs`` alone through its configuration bus and event inputs
(``make unit``). It forces a counter's low and high words while no event is pending, which is its only reach into the
unit, and then counts across the carry. For every counter and the high words 0, 0x7FFF_FFFF, 0xA5A5_5A5A and
0xFFFF_FFFF (the last wraps to zero) it reads the 64-bit value before and after the carry, starts a low-word read in
each of ten cycles around the carry and requires both words to form one value that the counter held in the last 16
cycles, and checks that the captured high word survives reads of every other register and of every ``_HI`` word. It
also checks that another counter's low-word read replaces the capture, reads all four counters while they carry
together, and checks both words after ``rst_n``. It makes 692 checks in 0.3 s in the simulator and in Verilator 5.046
(5 s to build), and passes on the RTL. ``make unit-bad`` runs it on registers whose holding register loads in every
cycle and expects it to fail. Each mutant below was put alone into a scratch copy of ``egr_port_regs``:

.. list-table::
   :header-rows: 1
   :widths: 40 10 40

   * - Mutant
     - Failed checks
     - First failure
   * - Holding register loaded in every cycle (partition survivor 94)
     - 273
     - counter 0 read as 0x1_FFFF_FFFD near 0x1_0000_0005, a read started at the first event
   * - Bit 7 of the ``ERROR`` high word stuck at 0 (top survivor 4)
     - 44
     - counter 3 preloaded to 0x7FFF_FFFF_FFFF_FFFD read as 0x7FFF_FF7F_FFFF_FFFD
   * - Capture without the pending carry
     - 16
     - counter 0 read as 0 near 0x1_0000_0005, a read started 3 cycles into the events
   * - High words not reset
     - 4
     - counter 0 read as 0x4_0000_0000 after ``rst_n``
   * - Holding register also loaded by a ``_HI`` read
     - 244
     - ``FRAMES_HI`` read 1 after other reads, where the capture held 0

The sign-off's mutant check cannot use this bench. It puts each mutant into one flattened copy of the design's top
(``egr_port`` or ``egr_top``), in which the counters' registers lose their names, and builds every other module from
the unchanged RTL, so an extra bench of ``egr_port_regs`` runs on unmutated registers, and a bench of either top could
not name the counters to preload them. A scratch configuration of the partition with this bench as its
``[[extra_bench]]`` showed it: the check built and ran the bench with every mutant, survivor 94 still passed all 692
checks, and the survivors were the same. The bench was therefore not added to either configuration, and both counter
mutants stay survivors of the sign-off.

The handshake survivor of the top (``start`` without its reset) was put alone into a scratch copy of the RTL and every
run of the bench was run on it with seeds 1 to 3. All 36 runs passed, as its reason above says they must.

The sign-off's ``--only bench,mutants`` runs of both levels before and after this bench (commits ec30bbb and a488e38)
gave the same draws and survivors:

.. list-table::
   :header-rows: 1

   * - Level
     - Bench, mutants (s), before and after
     - All mutants
     - Control mutants
     - Survivors
   * - Partition
     - 91, 216 and 83, 201
     - 96.7% (29 of 30, 2 proved equivalent, 1 set aside)
     - 95% (19 of 20)
     - 14 (``scan_en`` in the clock gate test enable), 94 (holding register)
   * - Top
     - 198, 800 and 160, 774
     - 90% (27 of 30, 2 proved equivalent)
     - 100% (20 of 20)
     - 2 (bus clock gate), 4 (``ERROR`` bit 39), 18 (handshake ``start`` reset)

Results
-------

With the RTL of commit 13274b7 every run passes, also from a random start state (``+verilator+rand+reset+2``, runs
``frames`` and ``reset_sweep``). The figures are ``line_rate_pct`` 127.5 (65-byte frames kept or stripped, the lowest
segment at every port, against 159.1 for the 3-beat bursts) and ``latency_cycles`` 11 (10 at ports 0 to 3, 11 at ports
4 to 7). An earlier version of the registers' reset handling let an APB write caught by ``rst_n`` end without
``apb_pslverr`` on the second ``pclk`` edge after the fall, in the ``reset_sweep`` run. The specification now allows
this when the ``clk`` side had already answered, and the bench follows it.

Two survivors of the sign-off's mutant check are now caught, and a stronger form of a third. Each was put alone into a scratch copy of the RTL, and
every run of the bench was run on it (seed 1):

.. list-table::
   :header-rows: 1
   :widths: 35 15 40

   * - Mutant
     - Failing runs
     - First failure
   * - The reset of the ``clk`` half of the APB handshake lost for its whole state (top, a stronger form of the
       survivor below)
     - ``reset_core``, ``reset_sweep``
     - The first read after a ``rst_n`` that fell while an access waited on the ``clk`` side gets no
       ``apb_pready`` within 12 cycles, and neither does any later transfer.
   * - The configuration write strobe no longer needs the request, port 7 only (partition)
     - ``reset_core``, ``reset_sweep``
     - Port 7's last write is repeated after the reset, so its ``CTRL`` reads 0x1 instead of 0x3 and the next
       frames carry the written configuration.
   * - The count of landed frames not yet started resets to 16, port 7 only (partition)
     - ``latency``, ``live_config``, ``reset_core``, ``reset_apb``, ``random``
     - Port 7 presents the first beat of a frame with idle link cycles inside its header cell before that cell's last
       beat is captured.

The bench on the unchanged RTL passes every run with seed 1, with seeds 2 and 3 in the runs ``random``,
``late_cells``, ``latency``, ``reset_core``, ``reset_sweep``, ``reset_apb`` and ``long_frame``, and from the all-ones
and random start states (``+verilator+rand+reset+1`` and ``2``) in the runs ``frames``, ``reset_core``,
``reset_sweep`` and ``latency``. The survivor with the register block's bus clock gate always enabled was run the same
way and passes every run, as the reason under Known weaknesses says it must.

The sign-off's function checks (design, bench, coverage and mutants) then passed with this bench, and its mutant check
left four survivors: the bus clock gate, the counter bit, the beat FIFO pointer and the handshake reset of ``start``
alone. The scratch copy for the last one had lost the reset of the whole handshake state, which the bench now
catches, while the sign-off's mutant keeps it for everything but ``start``. Its reason under Known weaknesses was
worked out from the mutated statement and was not shown by a run of its own.

A check that fails on a bad input
---------------------------------

The bench was run once on a copy of the reference model with two deliberate errors, the ``ID`` reset value 0x4547_5251
and the FCS XORed with 0x0000_0100. The ``registers`` run then failed with four errors and
ended with ``BENCH FAIL``: the model's own check of the example frame's FCS and stomped FCS at time zero, and both reads
of ``ID``. The change was not kept.
