# Lectoure-RLC

Lectoure-RLC is the transmit status engine of the RLC acknowledged mode in a 5G modem's uplink. It parses STATUS PDUs from the downlink L2, turns each NACK into retransmission descriptors for the MAC multiplexer, and releases acknowledged buffers to the buffer manager. The top level `lectoure_rlc` holds the parser, the dispatch and the merges, and the window partition `rlc_window` is hardened once and placed eight times, one per bearer, for 8,192 outstanding PDUs. It is built in the ASAP7 PDK for 800 MHz on the new SRAM release, with 72 macros (eight `fakeram7_128x64` banks and one `fakeregfile_128x64` queue in each partition).

![Routed top level: eight partitions about the spine](doc/images/lectoure_rlc_routed.png)

The routed partition is in `doc/images/rlc_window_routed.png`. Both pictures come from the closure run for release 1.1 (`make lectoure_rlc-image`, signal layers up to M4). The ECO'd partition of release 1.2 is in `doc/images/rlc_window_eco_routed.png`, and the top's own layout is unchanged. The integrator's notes are in `doc/integration.rst`.

## Release 1.2

Release 1.2 fixes the t-PollRetransmit fault of release 1.1 by a functional ECO on the signed-off layouts: a good ACK_SN above POLL_SN now stops the timer in every order of the ACK and a poll retransmission's restart, and the restart makes the retransmitted SN POLL_SN. The release's patch was applied to a copy of the sources and synthesized with the frozen script, the changed registers' fan-in cones are copied into the released routed partition and routed incrementally, and the top's own layout stays as released while its GDS is streamed again with the ECO'd partition.

**Both ECO configurations are signed off.** One `make signoff SIGNOFF_RECORD=--record` at commit `84e6efa` (`runs/eco_1_2.rst`) gave SIGNOFF PASS for `rlc_window_eco` (29 checks passed) and `lectoure_rlc_eco` (30 checks passed, `levels` and `frozen` among them), and the project's own checks passed on the ECO'd hierarchy. `signoff run --release` on the same build passed at both levels (30 and 31 checks passed), and `make handoff` on it delivered and read back the 26 views of release 1.2. The ECO added 884 cells and removed 357 in the partition, moved and resized none, and rerouted 1,858 nets. The top's own layout has no cell added, removed or moved and no net rerouted. That run's clone had built the partition's release 1.1 stages with `make rlc_window-final` before, from the same frozen sources. A second `make signoff SIGNOFF_RECORD=--record` at the same commit, from a clean clone with an empty `build/`, repeated it in 10,073 s (2 h 48 min, beside other runs): the same verdicts, the own checks passed, the ECO'd partition's database came out equal byte for byte, and `runs/signoff.csv` was rewritten unchanged.

The top bench's `resets` run now covers the design review's DR-08 with a read that a good answer of 0 fails. Release 1.1 passes it, so the released RTL needed no fix there.

Since release 1.2 the patch stands applied in `rtl/` and `tb/`, so the sources hold release 1.2's function, and the configurations `rlc_window` and `lectoure_rlc` are the product's. Release 1.2 itself is rebuilt and judged from its own commit by `make release-1.2`.

## Release 1.1

Release 1.1 rests on two runs. The closure run (`runs/release_1_1.rst`) made the fixes, and was fast-forwarded and stopped on its way, so its sign-off runs and own checks were made again on its build at commit `025b9d2`. One uninterrupted `make signoff SIGNOFF_RECORD=--record` from a clean clone at commit `a4b9907` then repeated it (`runs/closure_rerun.rst`), with `signoff run --release` at both levels on the same build. Every verdict and figure came out the same, and `runs/signoff.csv` was rewritten unchanged.

**Both levels are signed off.** In the uninterrupted run, `rlc_window` and `lectoure_rlc` each give SIGNOFF PASS (28 and 29 checks passed), their `--release` runs give SIGNOFF PASS as well (29 and 30 checks passed), and the project's own checks pass (flat timing, clock insertion and skew, utilization, channels, SLVT share, four-state reset and scan shift). After that run the bank model took back its reserved-bit check, which raises the partition's mutant count from 26 to 27 of 30. The checks that read the model were run again on the same build at commit `a09aa5f`, as the record of the uninterrupted run describes.

Release 1.0 (commit `48d0404`, `runs/release_1_0.rst`) was not signed off. Its four open items were closed as follows:

| Item at release 1.0 | Fix for release 1.1 |
|---|---|
| Partition mutant bar, 25 of 30 against 26 | The SRAM models give an error when a clock edge reaches them in a cycle without an access, which catches the bank clock gate's enable held at 1: 26 of 30. |
| Top slew at SS on four STATUS input pins, worst 343.4 ps | Each input's port buffer is placed beside its pin after global placement (`flow/lectoure_rlc/port_buffers.tcl`). Worst input slew now 284.6 ps against 320 ps. |
| Top `levels` | Follows the partition and passes. |
| Flat timing in `func`, -6.8 ps from `scan_in[7]` | A scan input reaches only SI pins, which `scan_en` = 0 deselects in `func`, so `func` times it as a multicycle path of eight core periods. The flat timing script checks both facts on the netlists. The partition's scan ports also take 650 ps of outside budget. |

**RTL freeze** was declared at commit `a06eb8e`. Later changes to `rtl/` have a reason from a report or a failing test or model run, given in the commit and in `runs/rtl_changes.rst`. The last ones fix four faults that the update-pipeline model found (a stale mark, a freed hole-table entry, a repeated segment NACK of a passed SN, and a poll retransmission over a released SN). The RTL did not change for release 1.1.

## Targets and results

Every figure is from the release 1.2 run at commit `84e6efa` (`make signoff SIGNOFF_RECORD=--record`, the ECO configurations `rlc_window_eco` and `lectoure_rlc_eco` and the own checks on the ECO'd hierarchy) unless the row says otherwise. Release 1.1's figure follows in brackets where the ECO moved it. Every timing figure rests on the SRAMs' typical-only views with their 10% derate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 1.25 ns | slack >= 0 | partition +8.6 ps (+19.8), top +78.3 ps | sign-off of each level |
| Hold, every corner and mode | slack >= 0 | partition +10.6 ps (+10.2), top +10.1 ps, both at FF | sign-off of each level |
| Slew, capacitance, port buffers | Liberty and SDC limits | no miss; worst slew at SS 263.1 ps (partition) and 284.6 ps (top) against 320 ps | sign-off of each level |
| Flat timing across the hierarchy | slack >= 0 | func at SS +8.4 ps (+19.6), hold +11.0 ps at FF (+10.1); shift +596.9 ps; the scan inputs' multicycle reason holds for all 8 | `scripts/flat_timing.sh` in the own checks |
| Insertion from a partition clock pin | <= 350 ps | 203.3 ps mean port-register arrival at SS (sign-off), latest 225.5 ps (own script) | partition sign-off; `scripts/clock_insertion.tcl` |
| Skew in a partition | <= 80 ps | 26.8 ps (own script, each of the eight copies) | own checks |
| Insertion from the top clock port | <= 595 ps | 425.5 ps mean port-register arrival at SS (sign-off), latest 473.3 ps (own script) | top sign-off; own checks |
| Skew across the block | <= 100 ps | 74.8 ps over the spine and all partition registers at SS (own script) | own checks |
| Port register skew | 5% of the period (62.5 ps) | partition 12.5 ps, top 38.0 ps | sign-off of each level |
| Clock slew at TT | <= 60 ps | partition 17.7 ps, top 52.7 ps | sign-off of each level |
| Partition utilization | 54%, window 50% to 58% | 54.5% routed (54.2%) | `scripts/utilization.tcl` |
| Channels between partitions | <= 12 um | 11.97 um, spine 20.23 um | `scripts/channel_widths.tcl` |
| SLVT share per level | <= 25% | partition 12.4% (12.2%), top 5.9% | `scripts/slvt_share.tcl` |
| Static IR drop, partition | <= 0.5% | 0.22% (1.55 mV), fed over its M6 pins | partition sign-off |
| Static IR drop, top | <= 1.5% | 1.03% (7.23 mV), fed at the bumps' points | top sign-off |
| Power, sustained workload | | partition 25.6 mW, block 214.7 mW | sign-off of each level |
| Retransmissions and releases per cycle | 1.0 | 4,096 and 4,096 in 4,096 cycles at both levels | both benches, `+test=workload` |
| NACK to `retx_valid`, empty queue | <= 7 cycles | 5 cycles at the partition, 17 through the top | benches, `+test=workload` |
| Benches | every run passes | partition 12 of 12, top 12 of 12; gate-level 24 of 24 at both levels | sign-off of each level |
| Coverage | 90% of lines and branches | partition 99.8% and 98.5%, top 99.0% and 97.8% | sign-off of each level |
| Mutants | 85% of 30 and 70% of 20 in control | partition 86.7% and 100%, top 90.0% and 85.0% | sign-off of each level |
| DRC, LVS, routing | clean | no marker beyond the stock classes, no router violation, LVS by metal trace, at both levels | sign-off of each level |
| Scan | 8 chains, shift at 100 MHz | 8 chains, 47,200 flops, longest 6,110, no bit error in 2,200 checked bits | `scripts/scan_shift.sh` |
| ECO size, partition | 900 added, 357 removed, none moved or resized, 2,300 nets rerouted (targets) | 884 added, 357 removed, 0 moved, 0 resized, 1,858 nets rerouted | partition sign-off (`frozen`, goals) |
| ECO size, top | nothing added, removed, moved or rerouted | nothing | top sign-off (`frozen`, goals) |
| Cells | 25,000 a partition, 16,000 top (plan) | 44,919 a partition (patched synthesis) and 22,024 at the top at synthesis | size check |

## Open items and known weaknesses

- The partition's mutant draw of release 1.2 keeps four survivors (26 of 30): the queue's read clock gate enable held at 1 at the macro's `ren_in` pin, which leaves the macro reading in the same cycles, the idle value of `older_front`, which no compare of a reachable position tells apart, `occupancy != 11'd0` held at 1 in `poll_claim`, and the reset value of the new `poll_newer` inverted. The third shows at the ports only on a timer expiry with an empty window and a notification in the two cycles after the tick, where the interface allows either outcome. The fourth is read only at a poll retransmission's restart, and every restart follows an injection that clears it, so by reading the RTL no test can tell it apart (not proved by a tool). The bank model's reserved-bit check leaves each bank's first 16 writes unchecked, because from a random start the partition writes its start state into the banks before its reset acts.
- The single-cycle check of the scan inputs in `func` is replaced by a multicycle path. Its reason is checked only by the flat timing script after layout, not by sign-off.
- The partition's RTL comparison passes with two lookup-range bits listed under `[[retimed]]`, because synthesis merges the update pipeline's copy into the hole table's equal registers. The hole-table registers behind them rest on random cycles in which they never changed, so the table is compared with the RTL only through the gate-level runs. The hole-table recoding (`runs/hole_table_recoding.patch`) would remove the duplicates.
- The update-pipeline model runs are cut at a depth of rules (`doc/specification.rst`, Models and checks), and three planted bugs are caught only outside the `update_pipe` run.
- Under the poll rule of release 1.2 an expiry can no longer meet the walker's release of the last SN from the ports, so the partition bench's `pollrace` case no longer reaches the cycle of the fourth model fault, which only the update-pipeline model's `options` run covers now.
- The ECO copies each changed register's whole cone and reuses no unchanged gate, so logic shared with unchanged registers is duplicated (864 gates added against 336 removed). Two of the copied gates load `u_walker.read_ptr[0]`'s output, which slows a walker path that the ECO does not otherwise touch: the partition's setup margin fell from +19.8 ps to +8.6 ps, and the flat one from +19.6 ps to +8.4 ps. The ECO's route repair aims at sign-off's bar, because with the released flow's 10 ps aim it moved 106 unchanged cells.
- The ECO's router stopped with DRT-1231 (a pin without an access point) at the scan input of `u_store.buffer_valid[14]`, which the ECO does not touch, in three of three first attempts. Its net is put on the retry list from the start, and the cause was not found.
- The top's `[frozen]` table starts from the released top's DEF rather than its database, because signoff refuses a start database equal byte for byte to the final one, which an unchanged top gives.
- The `resets` run accepts the reset value of `POLL_PDU` as a good answer after a core reset, which only a request reaching the node after the reset should get. It never saw that answer.
- The partition's hold margin is +10.6 ps (+10.2 ps at release 1.1 and +20.0 ps at release 1.0). The worst path is still the input `pdu_data[43]`, whose capturing register is clocked 15.1 ps after the budget's reference register. The flow read +14.7 ps after the ECO's routing, above the route repair's aim of 10 ps, so it added no buffer. The top's clock slew at TT is 52.7 ps against 60 ps, on a leaf net whose buffer stands 9 um beyond one end of its 21 sinks (37 um to the farthest), wider than the tree's 25 um cluster setting.
- The northern VDD bump row covers two M8 straps a bump, and a 16 um pad reaches past the north edge (`doc/integration.rst`).

## Using the repository

The test command, which CI runs (`.ci/run`), is

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on both levels, takes the partition through detailed placement with the floorplan and scan check and an early sign-off, synthesizes the top with its early sign-off, and runs the self-tests of the project's own checks and the four-state reset simulation.

The whole build and sign-off is

    make signoff

It takes the partition from RTL to GDS on 8 threads. The partition's `signoff run` (4 cores) then runs beside its views, written one corner a session, and the top's flow from RTL to GDS on 8 threads. The top's `signoff run` follows, and `scripts/ownchecks.sh` runs on the hierarchy: flat timing across the hierarchy in both modes at SS and FF, clock insertion and skew, partition utilization, channel widths, SLVT share, the four-state reset simulation and the scan shift simulation. `make signoff SIGNOFF_RECORD=--record` also writes the runs' figures to `runs/signoff.csv`. `build/` is the only output folder.

| Target | What it does |
|---|---|
| `make rlc_window-final` | Partition from RTL to GDS |
| `make lectoure_rlc-views` | Partition LEF and Liberty (slow, fast, typical) and its mean register clock arrival, from its furthest database |
| `make lectoure_rlc-final` | Top from RTL to GDS |
| `make signoff` | Both levels, both sign-off runs and the own checks |
| `make ownchecks` | The own checks alone, on the sign-off runs' netlists and parasitics |
| `make lectoure_rlc-image` | The routed pictures of both levels |
| `make handoff` | The hand-off views in `build/handoff/`, read back, with a manifest (after `make signoff`) |
| `make release-1.2` | Release 1.2 as signed off: its commit `5044e3b` in a worktree under `build/release-1.2`, built and judged there by its own `make signoff` (about three hours, needs GNU `patch`, not run in CI) |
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
| `flow/` | ORFS configurations and Tcl hooks of both levels, and the ECO stages of release 1.2 (`flow/eco/`), kept as the method for a later ECO |
| `kit/` | Kit setup for the SRAM release |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configurations, locked limits and pending items |
| `doc/` | Specification, interface, design review |
| `runs/` | Table and records of the runs |
