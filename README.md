# Lectoure-RLC

Lectoure-RLC is the transmit status engine of the RLC acknowledged mode in a 5G modem's uplink. It parses STATUS PDUs from the downlink L2, turns each NACK into retransmission descriptors for the MAC multiplexer, and releases acknowledged buffers to the buffer manager. The top level `lectoure_rlc` holds the parser, the dispatch and the merges, and the window partition `rlc_window` is hardened once and placed eight times, one per bearer, for 8,192 outstanding PDUs. It is built in the ASAP7 PDK for 800 MHz on the new SRAM release, with 72 macros (eight `fakeram7_128x64` banks and one `fakeregfile_128x64` queue in each partition).

![Placed top level: eight partitions about the spine](doc/images/lectoure_rlc_placed.png)

**The design is not signed off.** Both levels are placed at full size; the clock trees, routing and a whole sign-off run are still open, and the open items are listed in `signoff/pending`.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 1.25 ns, partition | slack >= 0 | +44 ps after placement, ideal clocks (estimate) | `make rlc_window-place`, flow report |
| Setup at SS, 1.25 ns, top | slack >= 0 | +237 ps after placement, ideal clocks, partition views from its placement (estimate) | `make lectoure_rlc-place`, flow report |
| Hold at SS and FF, both modes | slack >= 0 | not measured yet (no clock tree) | |
| Insertion from the top clock port | <= 595 ps | not measured yet | |
| Insertion from a partition clock pin | <= 350 ps | not measured yet | |
| Skew across the block / in a partition | <= 100 ps / <= 80 ps | not measured yet | |
| Partition utilization | 54% | 49.5% placed (routed figure open) | `scripts/utilization.tcl` on the placed partition |
| Channels between partitions | <= 12 um | 11.97 um | `scripts/channel_widths.tcl` on the placed top |
| SLVT share per level | <= 25% | partition 10.1% placed | `scripts/slvt_share.tcl` |
| Static IR drop | <= 2% (0.5% partition, 1.5% top) | not measured yet | |
| Retransmissions per cycle, partition | 1.0 | 4,096 in 4,096 cycles | partition bench, `+test=workload` |
| Releases per cycle, partition | 1.0 | 4,096 in 4,096 cycles | partition bench, `+test=workload` |
| NACK to `retx_valid`, empty queue | <= 7 cycles | 5 cycles | partition bench, `+test=workload` |
| Retransmissions and releases per cycle, top | 1.0 | 4,096 and 4,095 in 4,096 cycles | top bench, `+test=workload` |

Figures marked as estimates rest on ideal clocks, placement parasitics or the typical-only SRAM views (with their 10% derate).

## Using the repository

The test command, which CI runs (`.ci/run`), is

    make ci

It runs `signoff run --only lock,design,bench,mutants` at both levels, takes the partition through global placement with the floorplan and scan check and an early sign-off, synthesizes the top with its early sign-off, and runs the self-tests of the project's own checks and the four-state reset simulation.

Other targets:

| Target | What it does |
|---|---|
| `make rlc_window-place` | Partition from RTL to detailed placement (8 threads) |
| `make rlc_window-cts` | Partition clock tree and post-tree repair |
| `make lectoure_rlc-views` | Partition LEF and Liberty (slow, fast, typical) for the top |
| `make lectoure_rlc-place` | Top from RTL to detailed placement (4 threads) |
| `make model` | The two Murphi protocol models (outside CI) |
| `make bench` | The benches of both levels through the sign-off tool |

## Tools

The project needs the sign-off command `signoff` installed on the machine; only its SIGNOFF PASS counts as sign-off. It also uses OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD and OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog and, for `make model`, Debian's `rumur`. The kit setup script `kit/setup.sh` builds the list of macro views of the new release without the withdrawn `fakeram_256x64`, and `scripts/check_withdrawn_shape.sh` fails on any netlist or list that names it.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file: `common/` wrappers, `rlc_window/`, `lectoure_rlc/` |
| `macros/` | Behavioural models of the two SRAM macros |
| `tb/` | Reference model and the two self-checking benches |
| `model/` | Murphi models of the ARQ messages and the update pipeline |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configurations and Tcl hooks of both levels |
| `kit/` | Kit setup for the SRAM release |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configurations, locked limits and pending items |
| `doc/` | Specification, interface, design review |
| `runs/` | Table and records of the runs |
