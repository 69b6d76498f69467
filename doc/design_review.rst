Design review
=============

The plan was reviewed against the requirements by working concrete cases through it: area and pin counts against the
floorplan, budgets across boundaries and corners, the clock and power plans, and the design's own hazards. Each finding
below comes with the case that fails, and the plan was changed as the table says. No fix eases a requirement. A second
review later worked six more cases through the plan and the specification, and those are in the second table.

The last column gives the test that each case calls for, then the run or record that covers it and its result. Bench
runs are those of the verification document, and all twelve passed in the sign-off bench check at both levels, which
printed ``line_rate_pct`` 127.5 and ``latency_cycles`` 11. A case that nothing covers yet is marked as such, with the
reason.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - **Stomp at a cell boundary.** The reader cut a frame whenever its next cell had not landed yet. A 200GbE
       cut-through source delivers a 256-byte cell every 11.5 cycles, so a cell two to four cycles late stomped frames
       whose every beat would still have reached the MAC in time.
     - serious
     - The reader waits for a beat that is not written and never cuts a frame. Only ``egr_mac_tx`` chooses a stomped
       ending, when the MAC takes a mid-frame beat and no next beat is queued. Each beat carries its running CRC, so the
       stomped FCS covers exactly the bytes sent.
     - Bench case with the next cell late by 1, 4 and 12 cycles, ready high and paced. Only a real gap at the MAC may
       stomp, and the stomped FCS is checked against the bytes sent. Run ``late_cells``, passed.
   * - **Lone beats across cell and frame boundaries.** With one address for both banks, the odd last beat of a tail
       cell took a whole access. Back-to-back 3-beat frames needed two writes in three cycles, reads fell to 0.67 beat
       per cycle (96-byte frames at 87% of line rate), and frames stripped to 65 bytes reached 95.6%.
     - serious
     - Each bank has its own address. Beats alternate banks by their position in the link's whole beat stream, with one
       bit per cell for the bank of beat 0, so a write can pair the last beat of one cell or frame with the first of the
       next. A beat is written alone only when the link idles.
     - Line-rate workload with back-to-back 65-byte frames, frames stripped to 65 bytes and bursts of 3-beat frames,
       ``line_rate_pct`` at least 100. Run ``workload``, passed with ``line_rate_pct`` 127.5 (65-byte frames kept or
       stripped, the lowest segment).
   * - **A read moved by a write leaves a hole.** The reader issued a read only when the data register had room, so it
       never ran ahead. A write that took the read slot left the register empty for a cycle, and a fully stored
       9000-byte frame was stomped with ready held high.
     - serious
     - The SRAM data register and its skid form a two-pair queue, and the reader issues whenever an entry will be free,
       counting reads in flight.
     - Bench case reading a 9000-byte frame with ready high while new frames start on the link at every phase. No stomp
       is allowed. Run ``long_frame``, passed.
   * - **Counter read not atomic.** The top can fetch a high word only with a second 32-bit read. A byte counter at
       0x1_FFFF_FFC0 that counts a frame between the two reads returns a value 4 GiB too high.
     - serious
     - ``egr_port_regs`` captures the high word in the cycle the low word is read. A read of another counter's low word
       replaces the capture.
     - Bench case reading a counter across a carry out of the low word, and one read interleaved with another counter's.
       The interleaved reads are in run ``live_config`` and every run's final counter check, passed. The bench cannot
       reach a carry (the byte counter needs about 4.3 GB of frames), so the carry is covered by the counter carry unit
       testbench (``make unit``), which preloads each counter just short of it and reads all 64 bits in each of ten
       cycles around it, passed. That bench stands outside the sign-off's mutant check.
   * - **Beat FIFO of two.** With the registered stall a two-entry FIFO runs empty one cycle after ``mac_tready``
       returns, and the missing beat stomps the frame. Setting the depth from the cell count alone could pick two.
     - serious
     - The stall loop needs three entries, so the usable depth is 3 to 6. Within that range the first synthesis sets it
       by cell count, and the count is reported.
     - Bench case toggling ready in every pattern of period up to 8 at the configured depth, with no stomp. Run
       ``ready_patterns`` at depth 3, passed. The depth was set by the record of the beat FIFO depth.
   * - **Reserved M6 overfilled.** Links to ports 5 to 7 (867 wires) take 91% of the 948 reserved tracks of a 182 um
       partition, 156 wires over capacity after the global routing derate of 0.25.
     - serious
     - Only the links to ports 6 and 7 (578 wires, 61%) use the bands. The links to ports 0 to 5 run in the spine, which
       grows to about 66 um.
     - Global route of the top with no overflow, and its congestion map in the run record. Not met. The top's
       congestion record gives 896 overflowing edges after two rounds of repair on the global routes (commit 64f9e3e),
       and 186 at best in earlier runs. The routed top of 48cb64e's flow, judged by the third whole sign-off run, left
       216 overflowing global-route edges and 190 router markers. The layout of 30501b8 ended global routing with 26
       tracks over on 24 edges and detailed routing with no marker, and the fifth whole sign-off run passed its
       routing check: met for detailed routing, not for a global route with no overflow.
   * - **One wide M6 band starves its cells.** A single 61 um band leaves only M5 straps to feed the cells under it,
       about 10 mV (1.4%) of drop at mid-band against the partition's share.
     - serious
     - The reserved third is split into bands of at most 30 um, with M6 straps and supply pins between them. At 182 um
       that takes three bands. The IR split becomes 0.75% for a partition and 2.25% for the top.
     - IR run of the partition at its share, with the drop map in the run record. The partition's third whole
       sign-off run measured 0.25% (1.7 mV) on the workload's power of 37.5 mW, within 0.75%, passed. The project's
       own estimate in the record of the M5 straps, at an assumed 20% activity, had given 0.51% of VDD and 0.58% of
       VSS.
   * - **Top IR with point sources.** At about 1.5 W/mm2, one source point per bump on a 50 um pitch puts about 2.5% of
       drop in the top alone, over its 2.25%.
     - serious
     - Each bump is modelled with supply points along the M9 straps under its footprint, and the M8 and M9 mesh is sized
       to the 2.25% share.
     - IR run of the top at its share, with the partition and top drops added together. The top's third whole
       sign-off run (layout of 48cb64e's flow) measured VSS 3.64% and VDD 2.47% with each partition at its own run's
       power (345 mW in all), against 2.25%, failed. The worst drop is at the repeaters in the channel between
       partitions 5 and 6. After the grid revision the fifth whole run (layout of 30501b8) measured VDD 2.02% and
       VSS 2.266% against 2.25%, failed on VSS, at a hold buffer in the west column. With one pair of M6 straps in
       each reserved band inside the west column, the seventh whole run (layout of 8da17e0) measured VSS 1.96% and
       VDD 1.90% (353.9 mW), passed. The ninth (layout of 35dd1dc) measured VSS 2.32%, failed, at port input buffers
       at the die's west edge north of the partition row, 48 um from the nearest VSS bump column and 35 um above the
       last bump row. With the bump rows centred on the die's height (same 95 bumps a rail), the tenth (layout of
       c67bade) measured VSS 2.00% and VDD 1.79% (354.7 mW), passed.
       The two levels' drops have not been added together.
   * - **Spare coverage at the top.** A group of about 1.7 um2 covers at most about 450 um2 under the 15 um rule. The
       top's cells are spread over about 50,000 um2, so about 150 groups are needed, 13% of the top's cell area against
       2%. The kit has no mux cell.
     - serious
     - The coverage rule sets the count at each level, about 28 groups per partition and 150 at the top, which is about
       2.5% of the block's cell area. A mux is an AO22 with an inverter and counts as two gates against each change's
       limit of 30.
     - Project script checking that every cell lies within 15 um of a group, with the spare area per level and for the
       block. The partition's floorplan check fails when a cell lies farther than 15 um from a group, and it passed
       in the partition's CI runs. The top's placement adds groups in up to five rounds and prints the cells left
       uncovered, but no run record gives that figure, and the spare area per level and for the block is not
       recorded.
   * - **Reset synchronizers and scan.** No ASAP7 scan flop has a reset pin, so a reset synchronizer's second stage
       cannot be a scan flop and still assert asynchronously, against the rule that every flop but a first stage is
       scannable.
     - minor
     - Both stages of every reset synchronizer are non-scan flops, and in ``test_mode`` the synchronizer passes its reset
       pin straight through.
     - Chain check script and the scan shift simulation through every chain. The six chains of the routed partition
       pass the scan shift check (record of the checks' first runs), and the partition's floorplan check, which fails
       on a synchronizer stage made a scan flop, passed in CI. On the routed top of 48cb64e's flow,
       ``make checks-scan-shift-top`` passed on all 52 chains (48 partition chains of 1,522 or 1,523 flops, top
       chains 48 to 51 of 1,619, 1,653, 1,762 and 87), as the top's third sign-off record gives. The same check
       failed as it must on a copy with chain 49's flop 800 cut from its scan input, on the layout of 949d426.
   * - **Two tags move IPv4 into beat 1.** With a tag inserted into a tagged frame, the TTL is at byte 30 and the
       checksum at bytes 32 and 33, outside the first beat.
     - minor
     - IPv4 is recognized only when the outgoing frame has at most one tag. A frame that leaves with two tags keeps its
       TTL and checksum.
     - Bench cases with an insert into a tagged frame and a double-tagged frame kept as it is. Run ``frames``,
       passed.
   * - **Cell count drift.** About 550 macro inputs need hold buffers, and cell area grows from placement to routing,
       so a partition sized at the first synthesis grows past 25,000 cells and 52%.
     - minor
     - Utilization is counted after placement and reported again after routing, and the outline from the first
       synthesis allows for the hold buffers at the 552 macro inputs. Counts are reported against the estimate.
     - Run table with cells and utilization at placement and at routing. The run table gives 31,382 cells at 51.2%
       placed (``port-07-fifo-depth-3-ci``) and 34,937 cells at 52.9% routed (``port-13-sram-clock``). The partition's
       routed sign-off counted 35,591 cells at 53.1% on the layout before it. The top of 48cb64e's flow has 8,859 cells
       synthesized, 33,299 placed and 46,633 routed at 70.3% (``top-28-signoff-3``), and the record of the top's cell
       count sorts them by kind.
   * - **Latency total.** The stage rows sum to 10 to 12 edges, not the 12 to 13 first stated.
     - minor
     - Total corrected. The pair write takes a second edge when the last beat waits for its partner, so the worst case
       is 13 edges at port 7, still within 14.
     - Latency run printing ``latency_cycles`` for port 7, at most 14. Run ``latency``, passed with 11 (10 at ports 0
       to 3).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - **An underrun drops the next frame.** Frame A's last beat lands late while a good frame B is queued. The reader
       reads A's last beat and moves on to B. A's last beat is still in rewrite or FCS when the MAC takes the beat
       before it with the FIFO empty, so A is stomped and the reader, told to drop A's rest, drops B instead.
     - serious
     - The reader never drops anything. It reads the stomped frame to its tail and frees its cells as usual, and
       ``egr_mac_tx`` discards that frame's remaining beats up to and including its last, then carries on with the next
       frame.
     - Bench case with A's tail cell late and B queued behind it. Only A is stomped, and B arrives whole with a good
       FCS. Run ``late_cells``, passed. The protocol message model, whose reader reads a stomped frame to its tail,
       runs without error, and its variant that sends a drop request instead loses a frame.
   * - **Credits after a reset.** A reset of ``rst_n`` alone while a port holds 20 cells loses those 20 credits, and a
       few such resets hang the port. If the traffic manager instead reloads 64 and sends in the first cycle after
       reset, the header beat reaches a partition that is still in reset and is lost.
     - serious
     - The traffic manager clears its credits while ``rst_n`` is low. Each partition returns 64 credits on consecutive
       cycles, starting 5 to 10 cycles after ``rst_n`` rises, and ignores beats until the next ``link_first``. The
       partition reset passes through as many register stages as its link, so early beats always meet the reset.
     - Bench cases with ``rst_n`` pulsed alone in mid-traffic, a beat sent in the first cycle after reset, and the
       credit count checked after each reset. Runs ``reset_core`` and ``reset_sweep``, passed.
   * - **A common stall freezes empty stages.** A long frame's header cell is read, the link pauses and the MAC lowers
       ready with the FIFO nearly full. The stall holds every stage, the two rewrite and two FCS stages among them
       empty. When ready returns, the next beat must cross four empty stages and arrives too late, so a frame whose data
       landed long before is stomped.
     - serious
     - Every stage from the reader's data register to the beat FIFO has its own valid bit and holds only when it is
       valid and stalled, so empty stages fill while the stall is raised.
     - Bench case replaying that sequence at the configured depth, expecting no stomp. Run ``ready_patterns``,
       passed.
   * - **Byte order of the stomp signature.** Revision B sends the FCS XOR 0x5354_4F4D, but nothing said how that
       value maps to the bytes on the wire. The all-ones mask of revision A is the same in either order, so no revision A
       test or silicon can show the error.
     - serious
     - The specification defines the FCS value as the one sent least significant byte first, so the stomped bytes are
       the good ones XOR 4D 4F 54 53 in transmission order, and it gives a complete example frame. That reading still
       has to be confirmed against the customer's NIC definition.
     - Revision B bench case on the specification's example frame, expecting its stated stomped FCS bytes. Revision
       B's run ``frames`` checks both stomp endings byte for byte (ingress error: A3 30 B8 E3) and passes in the
       revision B partition's whole sign-off run (runs/port_revb_signoff.rst); with revision A's mask it fails. The
       case stays open until the NIC definition is confirmed.
   * - **The signature ECO needs 32 gates.** Synthesis cancels the all-ones mask against the FCS's own final
       inversion, so the stomp registers' inputs keep no inverter to remove. Revision B then needs 16 new inverters at
       each of the two stomp registers, 32 against the limit of 30.
     - serious
     - ``egr_stomp_mask`` instantiates 32 inverters between the FCS net and each stomp register, and the flow keeps them
       and the FCS net through synthesis and layout. Revision B only rewires the 16 inputs where the new mask has a
       zero, with no spare gate.
     - Netlist check before RTL freeze that every stomp register input is driven by a kept inverter on the FCS net, and
       the revision B ECO's gate count. The stomp mask check (``scripts/check_stomp_mask.py``, target
       ``checks-stomp-mask``) finds all 64 inverters kept in the routed partition, each driving only its stomp flop's
       D pin. The revision B ECO rewires 16 D pins per stomp register and its spare count reads 0 gates for the
       signature (``make checks-revb``, runs/port_revb_signoff.rst).
   * - **A 48-bit address changed in live traffic.** APB and the configuration bus write 32 bits at a time. Between
       the two writes of a DA entry in use, several 64-byte frames leave with an address that was never configured, each
       with a good FCS. The SA has the same fault.
     - serious
     - A write to an ``_LO`` register goes to a staging register, and the ``_HI`` write commits all 48 bits in one
       cycle. The pipe samples the addresses once per frame, so a frame uses the whole old or the whole new value.
     - Bench case changing a DA entry and the SA while frames pass, checking that every frame carries exactly the old
       or the new address. Runs ``live_config`` and ``random``, passed.
