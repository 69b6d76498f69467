# Egress pipe

This is the eight-port cut-through egress pipe of a 25.6 Tb/s top-of-rack switch, in ASAP7 at 1.125 GHz. Each of its
eight ports takes 256-byte cells from the traffic manager over a credit-based link, buffers them in four
`fakeram_256x128` macros, rewrites the frame header (MAC addresses, one 802.1Q tag, IPv4 TTL and checksum), appends a
new FCS and sends the frame to its 200GbE MAC on 256-bit AXI4-Stream. One port partition, `egr_port`, is hardened
once and placed eight times under the top, `egr_top`, which holds the cell-link registers, the APB4 registers and the
counter readout.

![Routed port partition](runs/egr_port_routed.png)

The RTL is frozen at commit 13274b7. A later RTL change needs a reason from a report, a review or a failing test,
named in its commit.

The block is **not released**. The build folder was rebuilt from empty by make. Both revisions of the port partition
came out with their recorded figures and pass their whole sign-off runs, revision B's now with `mac_tready`'s window at
-60 to 500 ps as revision A's. The top came through routing as on record, but its final stage no longer repeated the
layout of c67bade: the layout tool's routed repair parted from the record, one detailed route left 2,360 markers and
the stage stopped at extraction. The final stage now calls a detailed route again where one call leaves markers
(ac03836), and the new layout reads setup +5.0 ps at SS and hold +4.4 ps at FF on the flow's timer. Its whole sign-off run (twelfth, `--record`) gives SIGNOFF PASS, 29 checks: setup +4.9 ps at SS, hold +4.5 ps at FF, VSS drop 2.00%, port skew 38.8 ps at FF.
Revision B's top has not had a whole run on this layout. The SLVT share is measured on the final databases of both
levels and revisions under `make signoff` (block 3.9%). Release 1.0 has not been made: it needs SIGNOFF PASS at every
level from one `make signoff` in a clean checkout, which has not been run. The tables give each target against the
latest measured figure and the commit that produced it.

### Revision A

| Target | Limit | Measured | Record | Commit |
|---|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, on the partition rebuilt from an empty build folder (figures as recorded) | runs/port_revb_signoff.rst, runs/port_signoff_4.rst, runs/signoff.csv | 761c347 |
| Top sign-off | SIGNOFF PASS | twelfth run SIGNOFF PASS, 29 checks, on the layout rebuilt with the final stage's second route calls | runs/top_signoff_11.rst, runs/signoff.csv | ac03836 |
| Core clock, setup at SS with 5% OCV | 0.8888 ns, slack >= 0 | partition +16.6 ps; top +4.9 ps | runs/port_revb_signoff.rst, runs/top_signoff_11.rst | 761c347, ac03836 |
| Hold at FF | slack >= 0 | partition +11.8 ps; top +4.5 ps | runs/port_revb_signoff.rst, runs/top_signoff_11.rst | 761c347, ac03836 |
| Slew | at most 320 ps | partition passes; top passes at SS, TT and FF (0 pins over, worst 316.8 ps at SS) | runs/top_signoff_11.rst | ac03836 |
| Clock slew, port skew | at most 60 ps, 44.4 ps | partition 32.4 ps, 11.8 ps; top clock slew 45.3 ps at TT, port skew 20.5 / 32.5 / 38.8 ps at SS / TT / FF (0 of 2,312 port registers over); the project's own clock check reads clock pin slew at most 56.3 ps at SS and passes | runs/top_signoff_11.rst | ac03836 |
| SLVT share | at most 25% of cells | final layouts: partition 4.7% (1,662 of 35,120 cells), top's own cells 0.0% (0 of 57,941), block as a whole 3.9% (13,296 of 338,901) | runs/vt_share_final.rst | edd142e, ac03836 |
| Partition outline | near 1:2 at 52%, at most 22,750 um2 | 106.92 x 212.76 um die (22,748 um2), 51.2% placed, 52.9% routed | runs/port_floorplan_sizing.rst | a9caa50 |
| Block outline | channels at most 10 um, at most 275,310 um2 | 952.29 x 285.12 um (271,517 um2), 8 um channels | doc/plan/top_floorplan.rst | 76b5225 |
| Partition cells (estimate 25,000) | ceiling 50,000 | 28,854 synthesized, 31,382 placed, 34,937 routed | runs/runs.csv | 43f49f2 |
| Top cells of its own (estimate 16,000) | synthesized logic at most 48,000 (1.5 times the limits' 32,000) | 8,859 synthesized (8,853 judged by the size check), 33,299 placed, 46,633 routed | runs/top_cell_count.rst, runs/runs.csv (top-28-signoff-3) | 48cb64e |
| Latency, header cell to port 7 | at most 14 cycles | 11 | sign-off bench, runs/signoff.csv | b69ab0d |
| Line rate, back-to-back 65-byte frames | at least 100% | 127.5% | sign-off bench, runs/signoff.csv | b69ab0d |
| Static IR drop | 0.75% partition, 2.25% top | partition 0.25% (37.5 mW); top VSS 2.00%, VDD 1.80% (354.5 mW), with the bump rows centred | runs/top_signoff_11.rst | 43f49f2, ac03836 |
| Spare groups | every cell within 15 um | partition 48 groups, farthest cell 12.9 um; top 369 groups, all within 15 um | runs/port_fifo_depth.rst, runs/top_placement.rst | 2ec3a3e, 76b5225 |
| DRC and LVS | no error beyond a stock block's | partition 0 DRC, LVS clean; top 0 DRC markers, LVS clean | runs/top_signoff_11.rst | 761c347, ac03836 |
| Hand-off views | built by `make handoff` | both levels and revisions: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC by mode, on the top layout of ac03836 | runs/handoff_1.rst | a686b64 |
| Scan shift through every chain | no broken chain | partition 6 chains, top 52 chains intact | runs/top_signoff_3.rst | 48cb64e |
| Coverage and mutants | 90% lines and branches; 85% and 70% of mutants | partition 99.8% lines, 98.8% branches, 96.7% mutants; top mutants check passes with 4 survivors, listed in the verification notes | runs/ci_function_checks.rst, runs/top_signoff_4.rst | a9caa50, b69ab0d |

### Revision B

Revision B is built from revision A's routed partition by a metal-only ECO (`make revb`), as the plan describes in
its section Revision B, with the RTL and test changes as patches in `eco/revb/`. The top of revision B is revision A's
routed top with the revision B partition.

| Target | Limit | Measured | Record | Commit |
|---|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | third run SIGNOFF PASS, 29 checks, with `mac_tready`'s window at -60 to 500 ps as revision A's | runs/port_revb_signoff.rst, runs/signoff.csv | 761c347 |
| Top sign-off | SIGNOFF PASS | not run on the current top layout (that of ac03836); on the former layout of c67bade, which the flow no longer makes, the third run gave SIGNOFF PASS, 29 checks | runs/top_signoff_10.rst, runs/top_signoff_11.rst | c67bade |
| Setup at SS, hold at FF (partition) | slack >= 0 | +15.3 ps, +11.2 ps | runs/port_revb_signoff.rst | 761c347 |
| SLVT share | at most 25% of cells | partition after its ECO 4.7% (1,662 of 35,120 cells), block as a whole 3.9% | runs/vt_share_final.rst | edd142e, ac03836 |
| Spare cells, stomp signature | at most 30 gates | 0 gates, 0 flops (16 D pins rewired on each stomp register) | runs/port_revb_signoff.rst | bcb0e39 |
| Spare cells, start threshold | at most 30 gates, a few flops | 20 gates, 2 flops | runs/port_revb_signoff.rst | 5410440 |
| Cells added or moved, clock tree | none; the tree stands | 0 added, removed, resized or moved; frozen check passes | runs/port_revb_signoff.rst | bcb0e39 |
| Layout XOR against revision A | differences only on M1 and above | partition 4,891 and top 39,128 differences, all on M2 to M6 and V1 to V5 | runs/top_signoff_11.rst | ac03836 |
| Latency with the start threshold set | as the interface specification states | 12 cycles (11 with it clear) | runs/port_revb_signoff.rst | bcb0e39 |

The stomped FCS of revision B is the good FCS XOR 0x5354_4F4D, sent least significant byte first, so the stomped bytes
are the good bytes XOR 4D 4F 54 53 in transmission order. That byte order is an assumption that the customer's NIC
definition must confirm.

The top's own logic is 8,859 cells as synthesized, and that netlist is all that the sign-off's size check judges
(8,853 cells without buffers and ties, against 1.5 times the 32,000 of the limits). The layout places more than four
times as many cells around it. Of the 46,633 cells of the routed top of 48cb64e's flow, 12,705 are repeaters on the
long nets to the partitions, 11,395 hold buffers, 5,640 spare cells in 376 groups, 4,784 port buffers, 2,577 repair
buffers and 668 clock tree buffers, and 8,864 are the synthesized logic, five tie cells included. No check judges the
placed or routed count. The run record of the top's cell count gives the count at each stage.

Open items are listed in `signoff/pending` when a sign-off run leaves any. The figures of the SRAM paths rest on the
kit's typical-only SRAM model and are estimates.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level testbench and its reference model |
| `tests/unit/` | unit testbenches of the storage side, output side, registers and APB crossing |
| `model/` | Murphi models of the cell link, credits and buffer manager |
| `constraints/` | SDC for each level and mode (`func`, `shift`) |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing and hand-off scripts of each level |
| `scripts/` | the project's own checks (floorplan and scan targets, SLVT share, clock tree) |
| `signoff/` | sign-off configurations, the specification's limits and the open items |
| `designs/` | design descriptions of both levels for the sign-off command |
| `doc/` | the plan, the interface specification, the design review, integration and verification notes |
| `runs/` | the run table, run records and layout pictures |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools, with their versions |

## Building and testing

The flow needs the tools named in `tools/README.rst`, the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`, and
the sign-off command `signoff`, which judges the design and which the project does not change. `build/` holds every
result, and `make` rebuilds them from the committed files.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench and design checks of both levels, the partition flow through global placement with its checks, equivalence of that netlist with the RTL, and the early sign-off check of both levels |
| `make port-place`, `make port-gds port-views` | the partition to placement, then to GDS and its hand-off views |
| `make top-place`, `make top-gds` | the top to placement, then through routing, the ECO stages and GDS, on the partition's views once they exist |
| `make top-gds-views` | the partition's flow and views, then the top to GDS on them (as `make` and `make signoff` do) |
| `make checks` | the project's own checks on the final netlists and layouts: scan shift, four-state reset, flat timing, stomp mask, SLVT share of each level and of the block, clock trees |
| `make -k signoff` | the whole sign-off runs of both levels of revision A, then of revision B, then the project's own checks and the revision B checks |
| `make model` | the protocol models (outside CI; needs the Debian package `rumur`) |
| `make revb` | revision B: the frozen tree copied and patched by `eco/revb/*.patch` into `build/revb`, its synthesis, and the metal-only ECO on revision A's routed partition with its GDS and views in `build/egr_port_revb` |
| `make top-revb-gds` | revision A's routed top with the revision B partition merged into its GDS |
| `make checks-revb` | spare cells used by each revision B change, the layout XOR of both levels against revision A, and the SLVT share of revision B's partition and block |
| `make signoff-port-revb`, `make signoff-top-revb` | the whole sign-off runs of revision B |
| `make handoff` | the hand-off views of each level and revision (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC by mode) into `build/handoff/LEVEL/REV` (A or B) |
| `make doc-pins` | the partition's pin table in the integration notes, from the pin order file |
