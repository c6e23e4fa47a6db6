# Lectoure-RLC

Lectoure-RLC is the transmit status engine of the RLC acknowledged mode in a 5G modem's uplink. It parses STATUS PDUs from the downlink L2, turns each NACK into retransmission descriptors for the MAC multiplexer, and releases acknowledged buffers to the buffer manager. The top level `lectoure_rlc` holds the parser, the dispatch and the merges, and the window partition `rlc_window` is hardened once and placed eight times, one per bearer, for 8,192 outstanding PDUs. It is built in the ASAP7 PDK for 800 MHz on the new SRAM release, with 72 macros (eight `fakeram7_128x64` banks and one `fakeregfile_128x64` queue in each partition).

![Routed top level: eight partitions about the spine](doc/images/lectoure_rlc_routed.png)

The routed partition, with its eight banks in two columns and the queue macro at the spine edge, is in `doc/images/rlc_window_routed.png`. Both pictures are written by `make lectoure_rlc-image` and show the signal layers up to M4.

**The design is not signed off.** The partition's whole sign-off run is SIGNOFF OPEN with 28 checks passed; its one open item is the RTL comparison of the hole table, which synthesis packed into wide registers (a proof with the registers paired by function found them equal; see `signoff/pending`). The top is routed to GDS with no router violation, and its whole sign-off run fails: setup on the scan inputs' unbuffered wires (-23 ps), hold by 0.5 ps on two north-edge inputs, static IR drop of 3.1% against 1.5%, clock slew at 17 pins at TT, the scan inputs of one partition against the netlist, and the gate-level runs, which failed on a bench power-up check that has since been corrected; with it, a run of the bench, gate-level and structure checks (`--only lock,design,bench,gatesim,structure`) passes on the same top. Every miss is listed with its figure and cause in `signoff/pending`.

**RTL freeze** was declared at commit `a06eb8e`. Later changes to `rtl/` need a reason from a report, a review or a failing test, given in the commit and in `runs/`.

## Targets and results

Figures name the run that gave them. The sign-off runs are `signoff run signoff/rlc_window.toml` and `signoff run signoff/lectoure_rlc.toml` on the databases that `make signoff` builds; flow figures come from the flow's own reports. Every timing figure rests on the SRAMs' typical-only views with their 10% derate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 1.25 ns, partition | slack >= 0 | +27.8 ps | partition sign-off |
| Hold, partition, every corner and mode | slack >= 0 | +17.4 ps | partition sign-off |
| Slew, capacitance, port buffers, partition | Liberty and SDC limits | no miss | partition sign-off |
| Setup at SS, top | slack >= 0 | -23.2 ps on 3 endpoints, all scan_in to the first partition (missed) | top sign-off (`signoff run signoff/lectoure_rlc.toml`, SIGNOFF FAIL, 20 checks passed) |
| Hold, top, every corner and mode | slack >= 0 | -0.5 ps at FF on 2 STATUS inputs (missed) | top sign-off |
| Flat timing across the hierarchy | slack >= 0 | hold +21.8 ps (SS) and +11.7 ps (FF) in both modes; setup met in shift mode and on every func path but scan_in into `u_bearer0` (-385 ps at SS) | `scripts/flat_timing.sh` on both routed netlists with sign-off's parasitics |
| Insertion from a partition clock pin | <= 350 ps | 204 ps (mean register arrival at SS) | partition sign-off |
| Skew in a partition | <= 80 ps | 34 ps (sign-off), 35.4 ps (own script, latest insertion 230 ps) | partition sign-off; `scripts/clock_insertion.tcl` |
| Insertion from the top clock port | <= 595 ps | spine registers 457 to 504 ps at SS, partition pins 273 ps and partition registers 468 ps | top flow, clock-tree step (`partition_clocks.tcl`) |
| Skew across the block | <= 100 ps | 80.8 ps over the spine and all partition registers at SS; 488.9 ps latest insertion from the port | `scripts/clock_insertion.tcl` on both routed netlists with sign-off's SS parasitics (`scripts/ownchecks.sh`) |
| Partition utilization | 54% | 56.0% routed | `scripts/utilization.tcl` on the routed partition |
| Channels between partitions | <= 12 um | 11.97 um, spine 20.2 um | `scripts/channel_widths.tcl` on the routed top |
| SLVT share per level | <= 25% | partition 15.8%, top 6.6% | `scripts/slvt_share.tcl` on both routed databases |
| Static IR drop, partition | <= 0.5% | 0.20% (1.4 mV), fed over its M6 pins | partition sign-off |
| Static IR drop, top | <= 1.5% | 3.11% VDD, 2.55% VSS, fed at 574 bump points (missed) | top sign-off |
| Power, sustained workload | | partition 25.9 mW (13.3 mW of it the SRAMs', from the stated figures); whole design 217.2 mW (207.5 mW of it the eight partitions) | partition sign-off; top sign-off |
| Retransmissions and releases per cycle | 1.0 | 4,096 and 4,096 in 4,096 cycles at both levels | both benches, `+test=workload` |
| NACK to `retx_valid`, empty queue | <= 7 cycles | 5 cycles | partition bench, `+test=workload` |
| One-bank NACK rate | one every two cycles | 125 NACKs in 243 cycles | partition bench, `+test=bank` |
| Benches | every run passes | partition 11 of 11, top 12 of 12, and every run of both on both netlists | sign-off bench and gatesim |
| Coverage | 90% of lines and branches | partition 100% and 98.8% | partition sign-off |
| Mutants | 85% of 30 and 70% of 20 in control | partition 86.7% and 100%; top both draws met | partition sign-off; `signoff run --only mutants` at the top |
| DRC, LVS, routing | clean | both levels 0 DRC, no router marker, LVS by metal trace | partition sign-off; top sign-off |
| Cells | 25,000 a partition, 16,000 top (plan) | 45,729 a partition and 21,976 at the top at synthesis; 346,527 logic cells over both levels | sign-off size check |



## Closed and open

Closed at both levels: the specification, interface and review table, the two protocol models, the reference model and both benches (every run passes, with coverage and mutants met), RTL freeze, both floorplans, scan with lockup latches and port buffers, both clock trees (the top's with the partitions' registers balanced to the spine's), power grids up to M9 with bumps as sources, routing to GDS with no router violation, partition views one corner a session from the routed partition, `make signoff`, and CI with coverage.

Open, each with its figure in `signoff/pending`:

- Partition: the RTL comparison of the hole table, whose synthesized registers are packed into wide words. Holding each entry's fields as registers in the generate block is the planned change.
- Top: the scan_in wires to the first partition (setup), two STATUS inputs (hold by 0.5 ps), one slew and 17 clock-slew misses, the static IR drop (3.1% against 1.5%), the eight scan inputs of `u_bearer4` against the netlist (the stitch puts the spine's west segment between bearers 3 and 4), 12 release-merge registers in the RTL comparison, and the partition's own open run.
- The top's whole run failed its gate-level runs at power-up, on a bench check that required the ring node quiet before `ring_rst_n` had passed its synchronizer. The bench now waits for the ring reset's entry, as its ring-reset task already did, and the gate-level runs then passed on both top netlists (24 of 24, `signoff run --only lock,design,bench,gatesim,structure`). The top's mutation check passes both draws with the changed bench (`signoff run --only lock,design,bench,mutants`).
- The Murphi model of the update pipeline still describes an earlier walker and was not run against the frozen RTL.
- Stored SN bits 63:56 of a window entry are written but never read; the SN is rebuilt from TX_Next_Ack and the window index.

## Using the repository

The test command, which CI runs (`.ci/run`), is

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` at both levels, takes the partition through detailed placement with the floorplan and scan check and an early sign-off, synthesizes the top with its early sign-off, and runs the self-tests of the project's own checks and the four-state reset simulation.

The whole build and sign-off is

    make signoff

which takes both levels from RTL to GDS (the partition on 8 threads in about an hour, its views one corner a session, then the top on 8 threads in about 50 minutes), runs `signoff run` at each level in both modes, and then `scripts/ownchecks.sh`: flat timing across the hierarchy in both modes at SS and FF, clock insertion and skew, partition utilization, channel widths, SLVT share, the four-state reset simulation and the scan shift simulation. `build/` is the only output folder.

| Target | What it does |
|---|---|
| `make rlc_window-final` | Partition from RTL to GDS |
| `make lectoure_rlc-views` | Partition LEF and Liberty (slow, fast, typical) and its mean register clock arrival, from its furthest database |
| `make lectoure_rlc-final` | Top from RTL to GDS |
| `make signoff` | Both levels, both sign-off runs and the own checks |
| `make ownchecks` | The own checks alone, on the last sign-off runs' netlists and parasitics |
| `make lectoure_rlc-image` | The routed pictures of both levels |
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
