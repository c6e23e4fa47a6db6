# Lectoure-RLC

Lectoure-RLC is the transmit status engine of the RLC acknowledged mode in a 5G modem's uplink. It parses STATUS PDUs from the downlink L2, turns each NACK into retransmission descriptors for the MAC multiplexer, and releases acknowledged buffers to the buffer manager. The top level `lectoure_rlc` holds the parser, the dispatch and the merges, and the window partition `rlc_window` is hardened once and placed eight times, one per bearer, for 8,192 outstanding PDUs. It is built in the ASAP7 PDK for 800 MHz on the new SRAM release, with 72 macros (eight `fakeram7_128x64` banks and one `fakeregfile_128x64` queue in each partition).

![Routed top level: eight partitions about the spine](doc/images/lectoure_rlc_routed.png)

The routed partition is in `doc/images/rlc_window_routed.png`. Both pictures come from the release 1.0 run (`make lectoure_rlc-image`, signal layers up to M4). The integrator's notes are in `doc/integration.rst`.

## Release 1.0

Release 1.0 is commit `48d0404`. Its record is one `make signoff SIGNOFF_RECORD=--record` from a clean clone at that commit (the release 1.0 run, `runs/release_1_0.rst`), followed by `signoff run --release` at both levels on that build, of which only the partition's ended.

**Release 1.0 is not signed off.** Both levels were built from RTL to GDS in one command, and at both levels the sign-off's timing, clock, power, IR, DRC, LVS, equivalence, RTL comparison, bench, gate-level and coverage checks pass. Four items stay open:

| Item | Figure | Cause |
|---|---|---|
| Partition mutant bar | 25 of 30 caught (83.3%), bar 26 (85%) | One survivor from the poll fix, `occupancy != 11'd0` stuck at 1 in `poll_claim`, only moves a poll retransmission one cycle earlier when a notification is accepted in the expiry's own cycle, which the interface leaves free, so no bench run can tell it apart at the ports. The RTL was not changed to remove it. |
| Top slew at SS | 4 pins over 320 ps, worst 343.4 ps (`input571/A`, `status_tdata[82]`) | The placer left four STATUS input buffers at the spine, 136 um from their pins on the north edge, and the flow does not hold input buffers at their pins. |
| Top `levels` | open | Follows the partition's open mutant bar. |
| Flat timing (own check) | func at SS -6.8 ps on one endpoint | `scan_in[7]` through two hold delay cells inside `u_bearer0` to the SI pin of a queue register, a path that carries data only in shift. The top's sign-off on the partition's Liberty view gives +1.0 ps there. |

The other own checks pass: clock insertion and skew across the levels, utilization in its window, channels, SLVT share, the four-state reset simulation and the scan shift.

The partition's `--release` run on that build failed on its mutant bar alone (28 checks passed). The top's `--release` run was stopped part way when the machine was shut down, and its build is gone, so it has no result.

**RTL freeze** was declared at commit `a06eb8e`. Later changes to `rtl/` have a reason from a report or a failing test or model run, given in the commit and in `runs/rtl_changes.rst`. The last ones fix four faults that the update-pipeline model found (a stale mark, a freed hole-table entry, a repeated segment NACK of a passed SN, and a poll retransmission over a released SN).

## Targets and results

Every figure is from the release 1.0 run unless the row says otherwise, and every timing figure rests on the SRAMs' typical-only views with their 10% derate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 1.25 ns | slack >= 0 | partition +19.1 ps, top +1.0 ps | sign-off of each level |
| Hold, every corner and mode | slack >= 0 | partition +20.0 ps, top +0.6 ps, both at FF | sign-off of each level |
| Slew, capacitance, port buffers | Liberty and SDC limits | partition no miss; top 4 STATUS input pins over at SS, worst 343.4 ps (missed) | sign-off of each level |
| Flat timing across the hierarchy | slack >= 0 | func at SS -6.8 ps on one scan input path through hold delay cells (missed); hold +12.2 ps (SS) and +8.4 ps (FF); shift mode met | `scripts/flat_timing.sh` in the own checks |
| Insertion from a partition clock pin | <= 350 ps | 201.7 ps mean register arrival at SS (sign-off), latest 221.2 ps (own script) | partition sign-off; `scripts/clock_insertion.tcl` |
| Skew in a partition | <= 80 ps | 21.8 ps (sign-off), 23.2 ps (own script) | partition sign-off; own checks |
| Insertion from the top clock port | <= 595 ps | 407.3 ps mean register arrival at SS, latest 455.0 ps | top sign-off; own checks |
| Skew across the block | <= 100 ps | 66.5 ps (sign-off), 68.9 ps over the spine and all partition registers at SS (own script) | top sign-off; own checks |
| Clock slew at TT | <= 60 ps | partition 15.7 ps, top 40.1 ps | sign-off of each level |
| Partition utilization | 54%, window 50% to 58% | 54.2% routed | `scripts/utilization.tcl` |
| Channels between partitions | <= 12 um | 11.97 um, spine 20.2 um | `scripts/channel_widths.tcl` |
| SLVT share per level | <= 25% | partition 12.2%, top 5.9% | `scripts/slvt_share.tcl` |
| Static IR drop, partition | <= 0.5% | 0.22% (1.6 mV), fed over its M6 pins | partition sign-off |
| Static IR drop, top | <= 1.5% | 1.03% (7.2 mV), fed at the bumps' points | top sign-off |
| Power, sustained workload | | partition 25.6 mW (13.3 mW of it the SRAMs'), block 215.0 mW (204.8 mW of it the eight partitions) | sign-off of each level |
| Retransmissions and releases per cycle | 1.0 | 4,096 and 4,096 in 4,096 cycles at both levels | both benches, `+test=workload` |
| NACK to `retx_valid`, empty queue | <= 7 cycles | 5 cycles at the partition, 17 through the top | benches, `+test=workload` |
| Benches | every run passes | partition 12 of 12, top 12 of 12; gate-level 24 of 24 at both levels | sign-off of each level |
| Coverage | 90% of lines and branches | partition 99.8% and 98.8%, top 98.9% and 97.8% | sign-off of each level |
| Mutants | 85% of 30 and 70% of 20 in control | partition 83.3% (missed) and 100%, top 90.0% and 85.0% | sign-off of each level |
| DRC, LVS, routing | clean | no marker beyond the stock classes, no router violation, LVS by metal trace, at both levels | sign-off of each level |
| Scan | 8 chains, shift at 100 MHz | 8 chains, 47,208 flops, longest 6,110, no bit error in the shift simulation | `scripts/scan_shift.sh` |
| Cells | 25,000 a partition, 16,000 top (plan) | 44,541 a partition and 22,024 at the top at synthesis | size check |

## Open items and known weaknesses

- The four items of the release table above (`signoff/pending`).
- The partition's RTL comparison passes with two lookup-range bits listed under `[[retimed]]`, because synthesis merges the update pipeline's copy into the hole table's equal registers. The hole-table registers behind them rest on random cycles in which they never changed, so the table is compared with the RTL only through the gate-level runs. The hole-table recoding (`runs/hole_table_recoding.patch`) would remove the duplicates.
- The partition bench's `pollrace` case, which replays the poll fault, was added after the release commit and is not in the release 1.0 run. It passes on the release RTL, and fails on the RTL before the fix.
- The update-pipeline model runs are cut at a depth of rules (`doc/specification.rst`, Models and checks), and three planted bugs are caught only outside the `update_pipe` run.
- From reading the RTL, a poll retransmission can restart t-PollRetransmit just after a good ACK_SN has stopped it, which differs from TS 38.322 (`doc/interface.rst`).
- The design review's DR-08 (a core reset's stale answer) is covered by no bench run.
- The northern VDD bump row covers two M8 straps a bump, and a 16 um pad reaches past the north edge (`doc/integration.rst`).

## Using the repository

The test command, which CI runs (`.ci/run`), is

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` at both levels, takes the partition through detailed placement with the floorplan and scan check and an early sign-off, synthesizes the top with its early sign-off, and runs the self-tests of the project's own checks and the four-state reset simulation.

The whole build and sign-off is

    make signoff

which takes both levels from RTL to GDS (the partition on 8 threads in about an hour, its views one corner a session, then the top on 8 threads in about 50 minutes, while the partition's `signoff run` goes on beside it on 4 cores), runs the top's `signoff run` in both modes, and then `scripts/ownchecks.sh`: flat timing across the hierarchy in both modes at SS and FF, clock insertion and skew, partition utilization, channel widths, SLVT share, the four-state reset simulation and the scan shift simulation. `make signoff SIGNOFF_RECORD=--record` also writes both runs' figures to `runs/signoff.csv`. `build/` is the only output folder.

| Target | What it does |
|---|---|
| `make rlc_window-final` | Partition from RTL to GDS |
| `make lectoure_rlc-views` | Partition LEF and Liberty (slow, fast, typical) and its mean register clock arrival, from its furthest database |
| `make lectoure_rlc-final` | Top from RTL to GDS |
| `make signoff` | Both levels, both sign-off runs and the own checks |
| `make ownchecks` | The own checks alone, on the last sign-off runs' netlists and parasitics |
| `make lectoure_rlc-image` | The routed pictures of both levels |
| `make handoff` | The hand-off views of both levels in `build/handoff/`, read back, with a manifest (after `make signoff`) |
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
