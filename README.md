# Lectoure-RLC

Lectoure-RLC is the transmit status engine of the RLC acknowledged mode in a 5G modem's uplink. It parses STATUS PDUs from the downlink L2, turns each NACK into retransmission descriptors for the MAC multiplexer, and releases acknowledged buffers to the buffer manager. The top level `lectoure_rlc` holds the parser, the dispatch and the merges, and the window partition `rlc_window` is hardened once and placed eight times, one per bearer, for 8,192 outstanding PDUs. It is built in the ASAP7 PDK for 800 MHz on the new SRAM release, with 72 macros (eight `fakeram7_128x64` banks and one `fakeregfile_128x64` queue in each partition).

![Routed top level of release 2.0: eight partitions about the spine](doc/images/lectoure_rlc_routed.png)

The routed partition is in `doc/images/rlc_window_routed.png`. Both pictures come from the release run of release 2.0 at commit `44da3fa` (`make lectoure_rlc-image`, signal layers up to M4). The ECO'd partition of release 1.2 is in `doc/images/rlc_window_eco_routed.png`. The integrator's notes are in `doc/integration.rst`.

## Release 2.1

Release 2.1 is to build the partition's clock tree for its register clock gates. **Its layout passes sign-off at both levels, but it is not handed off, so release 2.0 stays the signed-off and delivered release**, which `make release-2.0` rebuilds and judges from its hand-off commit. The targets of release 2.1 stand in the configurations and the own checks: skew at most 40 ps inside a partition and 75 ps across the block, a partition clock slew at TT of at most 30 ps, at most 4,177 hold buffers in the routed partition, a partition cell area of at most 5,465 um2 and power not above release 2.0's at either level. What is not met stands in `signoff/pending`.

The measurement of release 2.0's routed partition (`runs/clock_tree_2_1.rst`) found that 4,052 of its 4,679 hold buffers serve only scan shift paths. Even at zero skew 3,797 endpoints stay under the flow's 20 ps hold margin, so the hold-buffer goal is that count plus 10% rather than the 2,500 first asked. Copying each gate for every group of its registers met the skew and slew in a routed trial, but cost about 1 mW of clock power on the free-running clock, as the review of the plan found (design review, section Review of the clock tree of release 2.1). The tree of the configuration instead keeps one gate per entry and builds below it: a leaf buffer for each group of up to 10 fF of registers, a middle level where the leaves are many, one delay cell at the ungated registers' root and delay stages behind the early gates, so that every buffer below a gate switches only while it is open. Once the partition is routed and extracted, the route repair moves each gate's group to the ungated mean by swapping its cells between threshold-voltage flavours of the same footprint. The macro gates stand beside their pins, and the scan chains are ordered by clock leaf after the tree.

**Release 2.1 is laid out by run 6, at commit `b31fd2a`** (run record Segment repeat repair of release 2.1), one `make signoff SIGNOFF_RECORD=--record` from a clean clone with an empty `build/`, on 8 threads, which exited 0 after 7,870 s. It gave SIGNOFF PASS at `rlc_window` (28 checks passed) and at `lectoure_rlc` (29 checks passed, `levels` and `goals` among them), with the locked testbench unchanged, and wrote `runs/signoff.csv`. The own checks passed 10 of 10, so `signoff/pending` is empty. On the same build at commit `b5122e1`, whose partition sign-off also runs the extra bench's `overlap` and `reuse` runs, the partition's sign-off gave SIGNOFF PASS again with the same record, and `signoff run --release` gave SIGNOFF PASS at `rlc_window` (29 checks passed) and at `lectoure_rlc` (30 checks passed). At commit `9b77f6d`, whose testbench holds the locked reference model as it now stands, `signoff run --release` on the same build gave SIGNOFF PASS at both levels again (29 and 30 checks passed), every item as at `b5122e1`. The hand-off of release 2.1 and its integration tables were not made, so release 2.0 stays the signed-off and delivered release, and the integration notes keep its tables. The routed top and partition of run 6 are in `doc/images/lectoure_rlc_routed_2_1.png` and `doc/images/rlc_window_routed_2_1.png`.

Besides the clock tree, release 2.1 changes the partition's function in two corner cases of the NACK rules and the top's shift constraints. A segment NACK that repeats the highest kept SN alone offers no range to the walker's range queue. A segment NACK keeps the last SN of the previous NACK only while that SN is the highest SN that the STATUS has kept so far, after clipping, and any other is clipped like every NACK (interface specification, NACK command). The extra partition bench's `repeats`, `overlap` and `reuse` runs send the inputs that release 2.0 mishandles. The hold checks between `clk` and `ring_clk` are cut in `func` only. In `shift` the lockup transfers of scan chain 0 are timed for hold with both clocks driven together, and on run 6's build the chain tolerates `ring_clk` up to 5.01 ns later or 4.56 ns earlier than `clk` at the pins (SS and FF, `scripts/handoff/lockup_slacks.tcl`).

Run 5 (commit `f32f870`) stays the reference for latency, throughput and the layout targets. Run 6 gives the same bench rates and latency.

| Target | Run 6 (run 5, release 2.0) | Goal | Met |
|---|---|---|---|
| Skew inside a partition at SS (`scripts/clock_insertion.tcl`) | 23.8 ps (21.5, 59.2) | 40 ps | yes |
| Skew across the block at SS (same script, flat) | 72.6 ps (67.2, 83.2) | 75 ps | yes |
| Partition clock slew at TT (sign-off) | 20.6 ps (22.1, 47.0) | 30 ps | yes |
| Hold buffers in the routed partition (`scripts/hold_buffers.tcl`) | 3,709 (3,743, 4,679) | 4,177 | yes |
| Partition cell area (sign-off) | 5,362.1 um2 (5,427.9, 5,491.8) | 5,465 um2 | yes |
| Partition power on the workload (sign-off) | 18.891 mW (18.92, 18.9688) | 18.9688 mW | yes |
| Top power on the workload (sign-off) | 161.302 mW (161.510, 161.9004) | 161.9004 mW | yes |
| Latest register clock in the partition at SS | 262.2 ps (290.7, 286.0) | 350 ps | yes |
| Partition setup at SS, hold at FF (sign-off) | +18.4 ps, +13.5 ps (+11.1, +16.5) | 0 ps | yes |
| Top setup at SS, hold at FF (sign-off) | +29.0 ps, +13.4 ps (+56.5, +8.8) | 0 ps | yes |
| Flat timing, worst hold (`scripts/flat_timing.sh`) | +9.1 ps in func at FF, +10.3 ps in shift at FF (+13.9, +2.6) | 0 ps | yes |
| Synthesis cells of a partition (sign-off) | 34,603 (34,857) | 35,000 | yes |

The skew across the block keeps 2.4 ps of its target. It is met without a change to the top's tree, which the flow builds again against each partition layout, so it rests on this layout.

Earlier runs of release 2.1: run 1 (`739794f`) stopped in the partition's route repair at DRT-1231, after which the route repair aims at 5 ps of hold and routes again the nets at such a pin. Run 2 (run 1's build from its routed partition, `ead1ea4`) met every partition target but the skew (47.9 ps), since the gated groups, balanced on placement parasitics, spread once routed. Run 3 (`89d94fa`, clean clone) gave SIGNOFF PASS at the partition with the flavour balance and stopped at the top's slew stage, which a buffer halfway along the net now mends. Run 4 (`1061e11`, clean clone) gave SIGNOFF PASS at both levels and missed the skew across the block (87.8 ps) and the flat shift hold (-6.4 ps), both in the own checks (run record Clock tree of release 2.1, section Layout runs of release 2.1). Run 5 (a clean clone at `6d0443f`, taken on in its build at `f32f870` after two fixes of the partition's route repair) gave SIGNOFF PASS at both levels, also with `--release`, and met every target on the RTL before the segment repeat repair (run record Range queue repair and shift hold of release 2.1).

## Release 2.0

Release 2.0 takes area and power back out of the window partition at unchanged function, latency and throughput. Clock gates on the registers that keep their value, one-level selects into the gated registers, a 14-entry write buffer whose credits come back at the edge of their write, and a release FIFO kept in two halves bring the partition from 44,919 to 34,478 cells at synthesis and from 25.6 to 19.0 mW, and its outline from 128 to 122 um on a side, so the block shrinks from 568 x 284 um to 544 x 272 um and from 214.7 to 161.9 mW (`runs/area_recovery.rst`).

**Both levels of release 2.0 are signed off, at commit `44da3fa`.** One `make signoff SIGNOFF_RECORD=--record` from a clean clone at that commit, with an empty `build/`, exited 0 after 9,507 s. `rlc_window` gave SIGNOFF PASS with 28 checks passed and `lectoure_rlc` SIGNOFF PASS with 29 (`levels` and `goals` among them), the own checks passed 9 of 9, and the run wrote `runs/signoff.csv`. Every goal of this release passed: 34,478 cells at synthesis against 35,000, both outlines at their derived areas, and power not above release 1.2's at either level. `signoff run --release` on the same build gave SIGNOFF PASS at both levels (29 and 30 checks passed), and `make handoff` on it delivered and read back the 26 views of release 2.0. The locked testbench is unchanged and `signoff/pending` is empty. Later commits change no source of the design, its constraints, its flow or its layout.

What is closed in release 2.0:

- Every pad of the top's supply bumps lies inside the die, and the bump rows follow the die (`flow/lectoure_rlc/pdn.tcl`). The top's `[power]` sources are written from the layout, and `make signoff` checks them against it.
- The top's clock leaves are cut to the tree's 25 um cluster setting on both axes, and the top's clock slew at TT is 45.2 ps (52.7 ps in release 1.2, limit 60 ps).
- The top's floorplan check expects the scan chains in their stitched order, which it had not since release 1.1.
- `make lockstep` compares the partition's ports cycle by cycle with the RTL of an earlier commit (`scripts/lockstep/`), which checked the last area changes against the reviewed RTL.

The hand-off checks of release 2.0 changed no source of the design or its layout (`runs/release_2_0_checks.rst`). The integration notes give the release run's figures in every table, written by `make integration-tables` from that run's build. The last area changes were reviewed, with no fault found (design review, section Review of the selects and further clock gates). The project's own checks of the write buffer (`make checkers`, its selftest and `make store-proof`) and an extra port-level bench at each level (`tests/extra/`) were added and run in CI. They count for coverage and mutants but not at a release, and `signoff run --only lock,design,bench,coverage,mutants` passes at both levels with them.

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

Every figure is from the release run of release 2.0: `make signoff SIGNOFF_RECORD=--record` from a clean clone at commit `44da3fa`, with the sign-off runs of both levels and `scripts/ownchecks.sh` on its build. Release 1.2's figure follows in brackets where it moved. Every timing figure rests on the SRAMs' typical-only views with their 10% derate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 1.25 ns | slack >= 0 | partition +23.4 ps (+8.6), top +59.5 ps (+78.3) | sign-off of each level |
| Hold, every corner and mode | slack >= 0 | partition +12.2 ps (+10.6), top +19.4 ps (+10.1), both at FF | sign-off of each level |
| Slew, capacitance, port buffers | Liberty and SDC limits | no miss; worst slew at SS 297.9 ps (263.1, partition) and 282.8 ps (284.6, top) against 320 ps | sign-off of each level |
| Flat timing across the hierarchy | slack >= 0 | func at SS +19.1 ps (+8.4), hold +12.9 ps at FF (+11.0); shift setup +537.6 ps (+596.9), shift hold +12.6 ps at FF | `scripts/flat_timing.sh` in the own checks |
| Insertion from a partition clock pin | <= 350 ps | 250.1 ps mean register arrival at SS (203.3, sign-off), latest 286.0 ps (225.5, own script) | partition sign-off; `scripts/clock_insertion.tcl` |
| Skew in a partition | <= 80 ps | 59.2 ps alone (26.8), 59.1 ps in each of the eight copies in the flat run (own script) | own checks |
| Insertion from the top clock port | <= 595 ps | 434.6 ps mean register arrival at SS (425.5, sign-off), latest 501.8 ps (473.3, own script) | top sign-off; own checks |
| Skew across the block | <= 100 ps | 83.2 ps (74.8) over the spine and all partition registers at SS (own script) | own checks |
| Port register skew | 5% of the period (62.5 ps) | partition 28.6 ps (12.5), top 19.5 ps (38.0) | sign-off of each level |
| Clock slew at TT | <= 60 ps | partition 47.0 ps (17.7), top 45.2 ps (52.7) | sign-off of each level |
| Partition utilization | 54%, window 50% to 58% | 54.2% routed (54.5%) | `scripts/utilization.tcl` |
| Channels between partitions | <= 12 um | 11.97 um, spine 20.02 um (20.23) | `scripts/channel_widths.tcl` |
| SLVT share per level | <= 25% | partition 6.4% (12.4%), top 5.9% | `scripts/slvt_share.tcl` |
| Static IR drop, partition | <= 0.5% | 0.24% (1.66 mV) (0.22%), fed over its M6 pins | partition sign-off |
| Static IR drop, top | <= 1.5% | 0.79% (5.56 mV) (1.03%), fed at the bumps' points | top sign-off |
| Power, sustained workload | not above release 1.2's (goal) | partition 19.0 mW (25.6), block 161.9 mW (214.7) | sign-off of each level |
| Retransmissions and releases per cycle | 1.0 | 4,096 and 4,096 in 4,096 cycles at both levels | both benches, `+test=workload` |
| NACK to `retx_valid`, empty queue | <= 7 cycles | 5 cycles at the partition, 17 through the top | benches, `+test=workload` |
| One-bank NACKs | one every two cycles | 125 in 244 cycles (243) | partition bench, `+test=bank` |
| Benches | every run passes | partition 15 of 15 items, top 16 of 16; gate-level 24 of 24 at both levels | sign-off of each level |
| Coverage | 90% of lines and branches | partition 99.8% and 98.4% (98.5%), top 99.0% and 97.7% (97.8%) | sign-off of each level |
| Mutants | 85% of 30 and 70% of 20 in control | partition 90.0% and 100% (86.7% and 100%), top 86.7% and 90.0% (90.0% and 85.0%) | sign-off of each level |
| DRC, LVS, routing | clean | no marker beyond the stock classes, no router violation, LVS by metal trace, at both levels | sign-off of each level |
| Scan | 8 chains, shift at 100 MHz | 8 chains, 45,800 flops (47,200), longest 5,934 (6,110), no bit error in 2,192 checked bits | `scripts/scan_shift.sh` |
| Cells at synthesis | partition at most 35,000 (goal), plan 25,000 a partition and 16,000 top | 34,478 a partition (44,919); 22,024 at the top | size check, goals |
| Outline | partition and die area from the placement at 54% (goals) | partition 122 x 122 um (128 x 128), die 544 x 272 um (568 x 284) | goals |

## Open items and known weaknesses

- Release 2.0, the signed-off release, carries the range-queue stall: a STATUS whose NACKs repeat one acknowledged SN as segments more than seven times after a late STATUS stops its partition for good, and then its half of the spine. Its shift constraints also cut hold between `clk` and `ring_clk`, so its lockup transfers were never timed for hold. Both are repaired from commits `39364b6` and `6d0443f` (run record Range queue repair and shift hold of release 2.1).
- Release 2.0 and release 2.1's run 5 also take a segment NACK of the previous NACK's last SN as a repeat wherever that SN lies. After a NACK dropped because its SNs were named before, such a NACK can send an SN a second time and raise its count twice in one STATUS, or send a descriptor with the handle of the PDU that has taken the entry of an acknowledged SN. This is repaired from commit `b31fd2a` (run record Segment repeat repair of release 2.1).
- The locked partition bench's reference model moves TX_Next_Ack only at END, while the design moves it during an open STATUS. The extra bench's `reuse` run needs the design's form to fill the window past the entry of an acknowledged SN, so it checks values written in the bench, not the model.
- The protocol models did not find the stall. Only the `drain` run checks that the pipeline drains, and it has no segment NACKs, while the runs with segments are cut at a depth of rules. A stall of this kind can therefore pass `make model`. The models hold at most two NACKs a STATUS, so no run has a segment NACK behind a NACK dropped as named, and they could not show the repeat fault either.
- `make lockstep` against the RTL before the range-queue change stops at a first mismatch in 13 of its 33 runs, as expected from a walk that saves a cycle on each stale range, so it does not show the two forms equal after that cycle. The benches with the reference model pass on the new form. Against the RTL before the repeat repair it passes 31 of 33 runs. The two `steered` runs of seed 23 from all-zero and all-one starts stop at a difference in `retx_data` while `retx_valid` is low, so they compare nothing after that cycle.
- The partition's route repair at 8 threads kept the same 75 routing violations after a full route of every signal net, where the same full route on 6 threads, outside the flow, cleared them. Why was not found. The repair now skips the hold pass when hold meets its aim, which avoided them in run 5.
- Run 6's skew across the block is 72.6 ps against its 75 ps target, and run 5's flat shift hold at FF was +2.6 ps (+10.3 ps in run 6). Both are met without a change to the top's tree, so a later layout can miss them again.
- The last area changes (one-level selects and more clock gates) were reviewed after the release run and no fault was found. With `scan_en` pulsed high during functional traffic, which the interface excludes, some gated registers load 0 where the reviewed RTL held them (design review, C-1). No capture-mode simulation exists.
- The locked partition bench's random run fails on seeds 15 and 22, which the sign-off does not run, because its 16-cycle settling does not wait for a late walk to move TX_Next_Ack. Both pass with 200 cycles (`tests/extra/depth12.sh`, design review C-2).
- The outline rule with its 8% growth gives 120.2 um on a side for the final RTL's placement. The outline stayed at 122 um, first on a figure that subtracted too small a macro area (121.4 um), and the release run's 12.9% growth and 54.2% routed utilization support it. The die-area goals were set from the first layout run's RTL (`runs/area_recovery.rst`).
- The partition's clock tree takes 4,635 hold buffers (1,252 in release 1.2), and the placed standard cells grow by 12.9% to the routed partition, against the 8% of the outline's sizing rule. The registers behind the clock gates lost their hold multiplexer, so their data paths are short. Hanging the gates on the register tree by their delay moved the whole tree later and was dropped (`runs/area_recovery.rst`).
- Skew inside a partition rose from 26.8 to 59.2 ps (limit 80 ps), and the partition's clock slew at TT from 17.7 to 47.0 ps (limit 60 ps), with the number of clock gates. The partition's hold margin at FF is +12.2 ps.
- The partition's route repair stage could not serve the top: its incremental routing stopped twice with DRT-1231 at scan inputs that it had not touched. The top's slew stage only swaps drivers to their SLVT flavour, and fails if a miss is left (it swapped none in the release run).
- The update-pipeline model keeps 8 credits over 4 entries kept by index, so it cannot fill the write buffer or hold one index twice. The depth of 14 rests on the benches, the own checkers bound into them and the proof of one writer per entry, which holds `window_store` alone under constraints read from its callers (`scripts/checkers/`).
- In the random bench runs `pdu_ready` is low in more cycles than in release 1.2 (413 against 188 in one run). The interface allows it, and every rate is met.
- A trial with 12 write-buffer entries failed the random run of seed 2 on register 8 (`0dc6` against `0dc7`). That trial's form is in no commit. On today's RTL with 12 entries seed 2 passes, and seed 7 misses the bench's settling allowance by 7 cycles, which 200 cycles of settling cure (`tests/extra/depth12.sh`).
- The partition registers' mean clock arrival lies 23.6 ps (SS) to 31.6 ps (FF) after the spine registers', where the top's flow aimed at 10 ps, because it balanced with the view's latency at placement. Both levels and the flat timing pass with it (integration notes, Clocks).
- The partition's mutant draw keeps three survivors (27 of 30). Two are proved to change no port (`tests/extra/prove_survivors.sh`): the queue's read clock gate enable held at 1 at the macro's `ren_in` pin and the reset value of `poll_newer`. The third, a constant bit of the idle `older_front` value, rests on reasoning, and its proof was stopped undecided at frame 12. In a trial draw of an earlier form of the last area change, `!pdu_slot` held at 0 in the write buffer's walker term survived. In the taken form the locked bench kills it.
- The single-cycle check of the scan inputs in `func` is replaced by a multicycle path. Its reason is checked only by the flat timing script after layout, not by sign-off.
- The partition's RTL comparison passes with two lookup-range bits listed under `[[retimed]]`, because synthesis merges the update pipeline's copy into the hole table's equal registers.
- The update-pipeline model runs are cut at a depth of rules (`doc/specification.rst`, Models and checks), and under the poll rule of release 1.2 the partition bench's `pollrace` case no longer reaches the cycle of the fourth model fault.
- The locked `resets` run accepts the reset value of `POLL_PDU` as a good answer after a core reset, which only a request reaching the node after the reset should get. The top's extra bench (`pollreset`) fails on that answer and passes on the design, but does not count at a release.
- Release 1.2's own weaknesses (its ECO's duplicated cones and narrowed setup margin, the ECO router's DRT-1231 retry list, the top's `[frozen]` start from a DEF, the northern VDD pad past the die edge and the top's 52.7 ps clock slew) are in its record, `runs/eco_1_2.rst`, and the last two are closed in release 2.0.

## Using the repository

The test command, which CI runs (`.ci/run`), is

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on both levels with the extra benches, takes the partition through detailed placement with the floorplan and scan check and an early sign-off, synthesizes the top with its early sign-off, and runs the self-tests of the project's own checks, the four-state reset simulation, the write-buffer checkers with their selftest and the store proof.

The whole build and sign-off is

    make signoff

It takes the partition from RTL to GDS on 8 threads. The partition's `signoff run` (4 cores) then runs beside its views, written one corner a session, and the top's flow from RTL to GDS on 8 threads, which ends with a slew stage on the routed top. The top's `[power]` sources are checked against its layout and its `signoff run` follows, and `scripts/ownchecks.sh` runs on the hierarchy: flat timing across the hierarchy in both modes at SS and FF, clock insertion and skew, partition utilization, channel widths, SLVT share, the four-state reset simulation and the scan shift simulation. `make signoff SIGNOFF_RECORD=--record` also writes the runs' figures to `runs/signoff.csv`. `build/` is the only output folder.

| Target | What it does |
|---|---|
| `make rlc_window-final` | Partition from RTL to GDS |
| `make lectoure_rlc-views` | Partition LEF and Liberty (slow, fast, typical) and its mean register clock arrival, from its furthest database |
| `make lectoure_rlc-final` | Top from RTL to GDS |
| `make signoff` | Both levels, both sign-off runs and the own checks |
| `make ownchecks` | The own checks alone, on the sign-off runs' netlists and parasitics |
| `make lectoure_rlc-image` | The routed pictures of both levels |
| `make handoff` | The hand-off views in `build/handoff/`, read back, with a manifest (after `make signoff`) |
| `make release-2.0` | Release 2.0 as signed off: its hand-off commit `6a4e03c`, whose sources equal those of the release run at `44da3fa` and whose `runs/signoff.csv` is that run's (both checked with `git diff`), in a worktree under `build/release-2.0`, built and judged there by its own `make signoff` (about three hours, not run in CI) |
| `make release-1.2` | Release 1.2 as signed off: its commit `5044e3b` in a worktree under `build/release-1.2`, built and judged there by its own `make signoff` (about three hours, needs GNU `patch`, not run in CI) |
| `make lectoure_rlc-power-sources` | Writes the top's `[power]` sources from its floorplan into `signoff/lectoure_rlc.toml`, to be committed (`make signoff` fails where they differ from the layout) |
| `make area-report` | Cells, flip-flops, buffers and area by unit and by register, from a flat and a hierarchical synthesis of both levels, in `build/area/` |
| `make area-power` | Power by unit from a finished sign-off run's netlist, parasitics and workload activity, in `build/area/` |
| `make lockstep` | The partition of the working tree against the RTL of `LOCKSTEP_BASE` (default `b31fd2a`), every output port in every cycle, in Verilator and Icarus; `make lockstep-selftest` shows it failing on an inverted select (outside CI) |
| `make checkers` | Checkers bound into every `window_store` in both benches' 24 Verilator runs: no write-buffer entry has two writers, the credit count balances the 14 entries in every cycle, and every NACK and walker read returns the newest value of its index (`scripts/checkers/`, in CI, not counted at a release) |
| `make checkers-selftest` | Plants one fault for each checker in a copy of the RTL and passes only when each checker reports it (in CI) |
| `make store-proof` | SymbiYosys proof on `window_store` under its callers' credit and index rules that no write-buffer entry has two writers in one cycle, with the credit balance and one entry per index (in CI) |
| `make integration-tables` | The tables of the integration notes from a finished build given by `INTEGRATION_BUILD`, in `build/integration/` (about 15 minutes) |
| `tests/extra/prove_survivors.sh` | Proofs that two survivors of the partition's mutant draw change no port, each also seen to fail on a planted change (outside CI) |
| `tests/extra/depth12.sh` | The partition's random run on a 12-entry write buffer and the bench's settling allowance (outside CI) |
| `scripts/clock_tree/tree_trial.sh` | The partition's clock tree stage again on its placement, in a flow variant of its own, with the hooks and settings given; `scripts/clock_tree/route_probe.tcl` reads a trial at global routing (outside CI) |
| `scripts/clock_tree/vt_balance.tcl` | On a routed partition and its extracted SS parasitics: each gated group moved towards the ungated mean by swapping its cells between threshold-voltage flavours; prints the skew before and after and can write the database; the same procedures as the route repair's balance (`flow/rlc_window/gate_vt_balance.tcl`), run alone (outside CI) |
| `make model` | The two Murphi protocol models (outside CI) |
| `make bench` | The benches of both levels through the sign-off tool |

## Tools

The project needs the sign-off command `signoff` installed on the machine; only its SIGNOFF PASS counts as sign-off. It also uses OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD and OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog, SymbiYosys with Yices and Debian's `z3` for the proofs and, for `make model`, Debian's `rumur`. The kit setup script `kit/setup.sh` builds the list of macro views of the new release without the withdrawn `fakeram_256x64`, and `scripts/check_withdrawn_shape.sh` fails on any netlist or list that names it.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file: `common/` wrappers, `rlc_window/`, `lectoure_rlc/` |
| `macros/` | Behavioural models of the two SRAM macros |
| `tb/` | Reference model and the two self-checking benches |
| `tests/` | Extra port-level benches and survivor proofs (`tests/extra/`), and the own checks' test cases |
| `model/` | Murphi models of the ARQ messages and the update pipeline |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configurations and Tcl hooks of both levels, and the ECO stages of release 1.2 (`flow/eco/`), kept as the method for a later ECO |
| `kit/` | Kit setup for the SRAM release |
| `scripts/` | The project's own checks, and the area and power reports by unit (`scripts/area/`) |
| `signoff/` | Sign-off configurations, locked limits and pending items |
| `doc/` | Specification, interface, design review |
| `runs/` | Table and records of the runs |
