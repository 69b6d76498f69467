# Egress pipe

This is the eight-port cut-through egress pipe of a 25.6 Tb/s top-of-rack switch, in ASAP7 at 1.125 GHz. Each of its
eight ports takes 256-byte cells from the traffic manager over a credit-based link, buffers them in four
`fakeram_256x128` macros, rewrites the frame header (MAC addresses, one 802.1Q tag, IPv4 TTL and checksum), appends a
new FCS and sends the frame to its 200GbE MAC on 256-bit AXI4-Stream. One port partition, `egr_port`, is hardened
once and placed eight times under the top, `egr_top`, which holds the cell-link registers, the APB4 registers and the
counter readout.

![Routed port partition](runs/egr_port_routed.png)

The design is **not signed off**. The partition is routed and its layout, timing and deck checks pass; the top is
placed. The table gives each target against the latest measured figure and the commit that produced it.

| Target | Limit | Measured | Where | Commit |
|---|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 0.8888 ns, slack >= 0 | partition +36.7 ps (sign-off, routed); top +61 ps (placed, ideal clock) | runs/port_signoff_1.rst, runs/top_placement.rst | ea0b1d0, 3d10360 |
| Hold at FF | slack >= 0 | partition +9.9 ps (sign-off, routed); top not yet | runs/port_signoff_1.rst | ea0b1d0 |
| SLVT share | at most 25% of cells | partition 7.4% | runs/port_signoff_1.rst | ea0b1d0 |
| Partition outline | near 1:2 at 52% | 105.84 x 211.68 um core, 51.2% placed, 52.8% routed | runs/port_floorplan_sizing.rst | ea0b1d0 |
| Partition cells (estimate 25,000) | ceiling 50,000 | 31,382 placed, 34,907 routed | runs/runs.csv | ea0b1d0 |
| Top cells of its own (estimate 16,000) | ceiling 32,000 | about 30,000 placed | runs/runs.csv | 3d10360 |
| Latency, header cell to port 7 | at most 14 cycles | 11 (RTL bench) | doc/verification.rst | see below |
| Line rate, back-to-back 65-byte frames | at least 100% | 127.5% (RTL bench) | doc/verification.rst | see below |
| Static IR drop | 0.75% partition, 2.25% top | not measured yet | | |
| Spare groups | every cell within 15 um | partition 12.9 um farthest, 48 groups | runs/port_fifo_depth.rst | 2ec3a3e |
| Channels between partitions | at most 10 um | 8 um | doc/plan/top_floorplan.rst | 3d10360 |
| DRC and LVS, partition | no error beyond a stock block's | 0 router violations, DRC and LVS pass | runs/port_signoff_1.rst | ea0b1d0 |
| Sign-off | SIGNOFF PASS at both levels | partition FAIL on the bench-dependent checks; top not run | signoff/pending | ea0b1d0 |

Open items, each with its figure and cause, are listed in `signoff/pending`.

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
| `make top-place` | the top to placement, on the partition's views |
| `make signoff` | the whole sign-off run of the partition, then of the top |
| `make model` | the protocol models (outside CI; needs the Debian package `rumur`) |
