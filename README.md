# Lectoure-RLC

Lectoure-RLC is the transmit status engine of the RLC acknowledged mode in a 5G modem's uplink. It parses STATUS PDUs from the downlink L2, turns each NACK into retransmission descriptors for the MAC multiplexer, and releases acknowledged buffers to the buffer manager. The top level `lectoure_rlc` holds the parser, the dispatch and the merges, and the window partition `rlc_window` is hardened once and placed eight times, one per bearer, for 8,192 outstanding PDUs. It is built in the ASAP7 PDK for 800 MHz on the new SRAM release, with 72 macros (eight `fakeram7_128x64` banks and one `fakeregfile_128x64` queue in each partition).

![Placed top level: eight partitions about the spine](doc/images/lectoure_rlc_placed.png)

The partition, placed and routed, with its eight banks in two columns and the queue macro at the spine edge: `doc/images/rlc_window_placed.png`, `doc/images/rlc_window_routed.png`.

**The design is not signed off.** The partition is routed to GDS with no router violation and misses setup by 8 ps; the top is placed. The top's clock tree and routing and a whole sign-off run at either level are still open. The open items are listed in `signoff/pending`, and RTL freeze has not been declared.

## Targets and results

The figures come from the commit that carries this table. Flow figures are from the flow's own reports or the project's scripts on the named database, with the SRAMs' typical-only views and their 10% derate, so every timing figure is an estimate until sign-off has read the routed layout.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 1.25 ns, partition | slack >= 0 | -8.2 ps on 4 of 11,519 endpoints (missed) | whole `signoff run signoff/rlc_window.toml` on the routed partition |
| Hold, partition, every corner and mode | slack >= 0 | +16.9 ps | same sign-off run |
| Setup at SS, top | slack >= 0 | +237 ps placed, ideal clocks, partition views from its placement | `make lectoure_rlc-place` |
| Hold at SS and FF, top, both modes | slack >= 0 | not measured yet (no tree at the top) | |
| Insertion from a partition clock pin | <= 350 ps | 203 ps at SS (sign-off's mean register arrival); 272 ps latest sink at SS after the tree | same sign-off run; `scripts/clock_insertion.tcl` on 4_cts.odb |
| Skew in a partition | <= 80 ps | 22 ps (sign-off), 45 ps at SS after the tree (own script) | same |
| Insertion from the top clock port, skew across the block | <= 595 ps, <= 100 ps | not measured yet | |
| Partition utilization | 54% | 54.7% routed (49.5% placed) | `scripts/utilization.tcl` |
| Channels between partitions | <= 12 um | 11.97 um | `scripts/channel_widths.tcl` on the placed top |
| SLVT share per level | <= 25% | partition 12.0% routed | `scripts/slvt_share.tcl` |
| Static IR drop | <= 2% (0.5% partition, 1.5% top) | partition 0.23% (1.6 mV), fed over its M6 pins; top not measured | same sign-off run |
| Retransmissions and releases per cycle, partition | 1.0 | 4,096 and 4,096 in 4,096 cycles | partition bench, `+test=workload` |
| NACK to `retx_valid`, empty queue | <= 7 cycles | 5 cycles | partition bench, `+test=workload` |
| Retransmissions and releases per cycle, top | 1.0 | 4,096 and 4,096 in 4,096 cycles | top bench, `+test=workload` |
| One-bank NACK rate | one every two cycles | 1,279 cycles for 125 NACKs with 875 releases between them (missed) | partition bench, `+test=bank` |
| Benches | every run passes | partition 10 of 11 (also on both netlists), top 10 of 10 | `signoff run`, bench and gatesim |
| DRC, LVS, routing, antennas | clean | partition clean (0 DRC, LVS by metal trace) | same sign-off run |
| Power, partition, sustained workload | | 25.8 mW (estimate: SRAM power from Liberty and the stated 0.6 and 0.8 mW) | same sign-off run |
| Mutants, top | 85% and 70% | both draws met; survivors left in the walker's reset value and read generation and the pending check's wrap case | `signoff run --only mutants` |
| Mutants and coverage, partition | 85% and 70%, 90% | not run: they need every bench run to pass | |
| Cells | 25,000 a partition, 16,000 top (plan) | 44,392 a partition, about 18,800 top at synthesis | flow synthesis, yosys |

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
