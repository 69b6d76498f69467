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

The block is **not signed off**: the port partition passes its whole sign-off run, and the top's third whole sign-off
run passes 21 checks and fails on the items listed in `signoff/pending` (pin shorts at the partitions' north edges,
the partitions' M5 obstruction at their MAC pins, setup at port 6's repeater gate, hold from the MAC ready inputs,
clock slew and IR drop). The table gives each target against the latest measured figure and the commit that produced
it.

| Target | Limit | Measured | Record | Commit |
|---|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | runs/port_signoff_3.rst, runs/signoff.csv | 43f49f2 |
| Top sign-off | SIGNOFF PASS | FAIL: 21 checks pass; lvs, drc, routing, slack, clocks and ir fail | runs/top_signoff_3.rst, signoff/pending | 48cb64e |
| Core clock, setup at SS with 5% OCV | 0.8888 ns, slack >= 0 | partition +46.7 ps; top -80.7 ps (4 endpoints, port 6's repeater gate enable); flat -32.6 ps | runs/top_signoff_3.rst | 43f49f2, 48cb64e |
| Hold at FF | slack >= 0 | partition +13.6 ps; top -61.6 ps, only from mac0_tready to mac4_tready; flat -39.8 ps | runs/top_signoff_3.rst, runs/top_signoff_2.rst | 43f49f2, 48cb64e |
| Clock slew at TT | at most 60 ps | partition passes; top 105.4 ps at 604 of 5,131 clock pins | runs/top_signoff_3.rst | 48cb64e |
| SLVT share | at most 25% of cells | partition 3.8% | runs/port_signoff_3.rst | a9caa50 |
| Partition outline | near 1:2 at 52% | 105.84 x 211.68 um core, 51.2% placed, 52.9% routed | runs/port_floorplan_sizing.rst | a9caa50 |
| Partition cells (estimate 25,000) | ceiling 50,000 | 28,854 synthesized, 31,382 placed, 34,937 routed | runs/runs.csv | 43f49f2 |
| Top cells of its own (estimate 16,000) | synthesized logic at most 48,000 (1.5 times the limits' 32,000) | 8,859 synthesized (8,853 judged by the size check), 33,299 placed, 46,633 routed | runs/top_cell_count.rst, runs/runs.csv (top-28-signoff-3) | 48cb64e |
| Latency, header cell to port 7 | at most 14 cycles | 11 | sign-off bench, runs/signoff.csv | 48cb64e |
| Line rate, back-to-back 65-byte frames | at least 100% | 127.5% | sign-off bench, runs/signoff.csv | 48cb64e |
| Static IR drop | 0.75% partition, 2.25% top | partition 0.25% (37.5 mW); top VSS 3.64%, VDD 2.47% (345 mW) | runs/top_signoff_3.rst | 43f49f2, 48cb64e |
| Spare groups | every cell within 15 um | partition 48 groups, farthest cell 12.9 um; top 369 groups, all within 15 um | runs/port_fifo_depth.rst, runs/top_placement.rst | 2ec3a3e, 76b5225 |
| Channels between partitions | at most 10 um | 8 um | doc/plan/top_floorplan.rst | 76b5225 |
| DRC and LVS | no error beyond a stock block's | partition 0 DRC, LVS clean; top 13 DRC markers and 4 LVS shorts, all at the partitions' north-edge pins | runs/top_signoff_3.rst | 43f49f2, 48cb64e |
| Scan shift through every chain | no broken chain | partition 6 chains, top 52 chains intact | runs/top_signoff_3.rst | 48cb64e |
| Coverage and mutants | 90% lines and branches; 85% and 70% of mutants | partition 99.8% lines, 98.8% branches, 96.7% mutants; both levels pass in CI | runs/ci_function_checks.rst | a9caa50 |

Revision B is built from revision A's routed partition by a metal-only ECO, as the Egress pipe plan describes in its section Revision B. The
stomp signature needs no spare gate, and its partition passes every sign-off group that was run on it
(runs/port_revb_eco.rst). The start threshold is not in it yet.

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
| `make top-place`, `make top-gds` | the top to placement, then through routing, the ECO stage and GDS, on the partition's views |
| `make checks` | the project's own checks on the final netlists: scan shift, four-state reset, flat timing, stomp mask |
| `make signoff` | the whole sign-off run of the partition, then of the top |
| `make model` | the protocol models (outside CI; needs the Debian package `rumur`) |
| `make revb` | revision B: the frozen tree copied and patched by `eco/revb/*.patch` into `build/revb`, its synthesis, and the metal-only ECO on revision A's routed partition with its GDS and views in `build/egr_port_revb` |
| `make top-revb-gds` | revision A's routed top with the revision B partition merged into its GDS |
| `make checks-revb` | spare cells used by each revision B change, and the layout XOR of both levels against revision A |
| `make signoff-port-revb`, `make signoff-top-revb` | the whole sign-off runs of revision B |
| `make handoff` | the hand-off views of each level into `build/handoff/LEVEL/REV` |
| `make doc-pins` | the partition's pin table in the integration notes, from the pin order file |
