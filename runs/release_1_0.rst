Whole runs for release 1.0
==========================

Two whole ``make signoff SIGNOFF_RECORD=--record`` runs were made from clean clones with an empty ``build/``, on a machine of 15 cores shared with other work. The first, at commit ``1206cc2``, checked the closure flow at both levels. The RTL then changed for the poll fault, so the second run, at commit ``48d0404``, is the one that release 1.0 rests on.

Run at 1206cc2
--------------

This run held the three fixes for the update-pipeline model's first faults (stale mark, freed hole entry, passed repeat). It ran from 16:45 to 19:50 on cores 0 to 11, with the partition on 8 threads and its sign-off on 4 cores beside the top's flow. It ended with exit status 2.

.. list-table::
   :header-rows: 1

   * - Step
     - Ended
     - Result
   * - Partition flow
     - 17:46
     - GDS, setup +14.8 ps in the flow's final report
   * - Partition sign-off
     - 18:05
     - SIGNOFF PASS, 28 checks passed
   * - Top flow
     - 18:46
     - GDS
   * - Top sign-off
     - 19:34
     - SIGNOFF FAIL on ``slack``, ``clocks`` and ``electrical``, 26 checks passed, ``levels`` passed
   * - Own checks
     - 19:50
     - flat timing and flat clock skew fail, the other six pass

.. list-table:: Partition figures, run at 1206cc2
   :header-rows: 1

   * - Figure
     - Value
   * - Setup at SS, func
     - +14.8 ps
   * - Hold at FF
     - +16.3 ps
   * - Clock skew, latency, slew at TT
     - 20.8 ps, 201.8 ps, 14.6 ps
   * - Static IR drop
     - 0.27% (1.9 mV)
   * - Power, sustained workload
     - 25.7 mW (13.3 mW of it the SRAMs')
   * - Mutants, control mutants
     - 86.7%, 100%
   * - Cells at synthesis
     - 44,896

All top misses came from one register. The placer left ``u_status_parser.skid_beat[102]``, a port register of the STATUS input, beside its pin on the north edge, 135 um from the rest of its group at the spine. The tree builder hung it straight on a branch buffer above the leaves:

::

   fail slew/func/TT: 1 pins over; worst u_status_parser.skid_beat[102]$_DFFE_PP_/CLK 0.378 ns (at most 0.32)
   fail hold/func/FF: -0.010177 ns (at least 0), status_tdata[102] to u_status_parser.skid_beat[102]$_DFFE_PP_/D
   fail port_skew/func/FF/clk: 0.069645 ns (at most 0.0625), u_status_parser.skid_beat[102]$_DFFE_PP_/CLK at 0.3189, mean 0.2493

The clock leaf step of the top's tree (``flow/lectoure_rlc/clock_leaves.tcl``) cut only the leaf nets. It now also gives a register more than 30 um from the driver of any clock net its own leaf buffer at its place. On this run's tree it moves two registers, ``skid_beat[102]`` and ``skid_beat[110]``. ``skid_beat[103]`` also missed the port skew at SS by 3.8 ps (0.0663 ns against 0.0625), with a clock 66 ps ahead of the mean, and the change does not touch it.

Flat timing failed at SS in ``func`` by 14.2 ps, on ``status_tdata[102]`` to ``u_status_parser.port_beat[102]``, whose input path runs from the hold buffers beside the pin back to the spine. Setup in the top's sign-off had +1.9 ps on the same path, against +51.2 ps in the release run before the closure. The flat clock skew was 125 ps against 100. Utilization (54.6%), channels, SLVT share (15.0% and 6.0%), the four-state reset simulation and the scan shift (8 chains, 47,200 flops, no bit error) passed.

Release 1.0 run at 48d0404
--------------------------

The run started at 18:54 in a clean clone at commit ``ae4602a`` (the poll fix), on cores 3 to 14, while the run at ``1206cc2`` was still in its top stage. During the partition's flow the clone was fast-forwarded to ``48d0404``. That adds the stray-register step of the top's clock tree, the pending rows for the partition's mutant bar and the levels that follow it, the model and its documents, and run records. The partition reads none of the changed files, and the top's flow and both sign-off runs started at ``48d0404``. The partition bench's ``pollrace`` case came after this commit and is not in the run.

.. list-table::
   :header-rows: 1

   * - Step
     - Ended
     - Result
   * - Partition flow (8 threads)
     - 20:30
     - GDS, setup +19.1 ps in the flow's final report
   * - Partition sign-off (4 cores, beside the top's flow)
     - 20:49
     - SIGNOFF OPEN, 27 checks passed, ``mutants`` open (25 of 30)
   * - Top flow (8 threads)
     - 21:33
     - GDS, setup +9.0 ps in the flow's final report, two stray registers moved to leaf buffers of their own
   * - Top sign-off (8 cores)
     - 22:17
     - SIGNOFF FAIL, 27 checks passed, ``electrical`` failed, ``levels`` open
   * - Own checks
     - 22:33
     - flat timing fails in ``func`` at SS by 6.8 ps on one scan input path; clock insertion and skew, utilization (54.2%), channels, SLVT share (12.2% and 5.9%), the four-state reset simulation and the scan shift (8 chains, 47,208 flops, no bit error) pass
   * - ``signoff run signoff/rlc_window.toml --release -j 3 --out build/signoff/release-rlc_window``
     - 21:29
     - SIGNOFF FAIL, 28 checks passed, ``mutants`` failed
   * - ``signoff run signoff/lectoure_rlc.toml --release -j 8 --out build/signoff/release-lectoure_rlc``
     - not ended
     - no result: the machine was shut down during the run, and the build went with it

.. list-table:: Figures of the release 1.0 run
   :header-rows: 1

   * - Figure
     - rlc_window
     - lectoure_rlc
   * - Setup at SS, func
     - +19.1 ps
     - +1.0 ps
   * - Hold at FF
     - +20.0 ps
     - +0.6 ps
   * - Clock latency, skew, slew at TT
     - 201.7 ps, 21.8 ps, 15.7 ps
     - 407.3 ps, 66.5 ps, 40.1 ps
   * - Port skew
     - 9.3 ps
     - 28.9 ps
   * - Static IR drop
     - 0.22% (1.6 mV)
     - 1.03% (7.2 mV)
   * - Power, sustained workload
     - 25.6 mW (13.3 mW of it the SRAMs')
     - 215.0 mW (204.8 mW of it the eight partitions)
   * - Cells at synthesis
     - 44,541
     - 22,024, and 337,749 over both levels
   * - Coverage, lines and branches
     - 99.8%, 98.8%
     - 98.9%, 97.8%
   * - Mutants, control mutants
     - 83.3%, 100%
     - 90.0%, 85.0%
   * - DRC markers beyond the stock classes
     - 0
     - 0

The top's only failure is slew at SS on four STATUS input pins, worst 343.4 ps at ``input571/A`` (``status_tdata[82]``) against 320 ps. The placer put their input buffers at the spine, 136 um below their pins on the north edge, so the external driver of the budget sees the whole wire. The flow does not hold an input buffer at its pin, and the run at ``1206cc2`` had one such pin at 339 ps. This was found only in this run and stands in ``signoff/pending``. Setup and hold at the top are met by 1.0 ps and 0.6 ps, so a rebuild can move them either way.

The flat timing miss runs from ``scan_in[7]`` through two hold delay cells (``HB4xp67``) inside ``u_bearer0`` to the SI pin of ``u_queue.out_entry[0][46]``. It carries data only in shift, where it meets the 10 ns period easily, and the top's sign-off, which reads the partition's Liberty view, gives +1.0 ps on the same input. The flat clock skew over the spine and every partition register was 68.9 ps, against 125 ps in the run at ``1206cc2`` before the stray-register step.

``make handoff`` on this build (2 cores, finished at 22:26, after a first attempt that stopped because the top's report did not yet exist) wrote, read back and listed all 26 views in ``build/handoff/MANIFEST``. The manifest names commit ``48d0404`` with one changed file in the tree, ``runs/signoff.csv``, which the run's ``--record`` had rewritten.
