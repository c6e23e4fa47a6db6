Closure run for release 1.1
===========================

The release 1.0 run left four items open: the partition's mutant bar (25 of 30), the top's slew at four STATUS input pins, the top's ``levels`` check that follows the partition, and flat timing in ``func`` on one scan input path. This record covers the fixes for all four and the whole run that judged them. Its top ``--release`` run also replaces the one of release 1.0, which the machine's shutdown cut off.

Fixes
-----

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - Cause
     - Fix
   * - Partition mutant bar
     - The bank clock gate's enable held at 1 changes only when the macro is clocked, which no port shows.
     - The bank model gives an ``$error`` when a clock edge reaches it in a cycle without an access, and the queue model does the same for each of its two clocks. The clock gate's purpose is stated in the specification (Clocking). The mutant is now caught, for 26 of 30.
   * - Top slew at SS
     - The placer drew each input's port buffer towards its loads, so the STATUS buffers sat at the spine, 136 um below their pins, and the outside driver saw the whole wire (343.4 ps).
     - ``flow/lectoure_rlc/port_buffers.tcl`` puts every input's port buffer beside its pin after global placement, and repair then buffers the wire behind it. In this run 237 buffers moved, the farthest from 173.4 um.
   * - Top ``levels``
     - Followed the partition's mutant bar.
     - Follows the partition.
   * - Flat timing, ``scan_in[7]``
     - The single-cycle setup check of ``func`` covered the wire from the south-edge scan pins to ``u_bearer0``, about 390 ps long, and the partition's hold delay cells behind its ``scan_in`` pins.
     - A scan input reaches only the SI pins of its chain's first flops, which ``scan_en`` = 0 deselects in ``func``. The ``func`` SDC now times it as a multicycle path of eight core periods (hold on the launching edge), and ``scripts/flat_timing.tcl`` checks both facts on the netlists in every ``func`` run. The flow keeps the single-cycle check, since it leaves ``scan_en`` free. The partition's scan ports were also given 650 ps of outside budget instead of 500, which the top's port buffer, wire and pin buffer need.

The top's path before the exception, after global route in this run's flow (``reports/.../5_global_route.rpt``):

::

   980.19 v scan_in[7] (in)                      input external delay 500.00
  1026.72 v scan_in_buffer_7/Y (BUFx4_ASAP7_75t_R)
  1161.36 v wire9601/Y (BUFx16f_ASAP7_75t_R)
  1373.89 v scan_receive_7_bearer0/Y (BUFx4_ASAP7_75t_R)
  1374.20 v u_bearer0/scan_in[7] (rlc_window)    data arrival time
                                  0.76   slack (MET)

Four first attempts failed and were changed during the run:

- The bank model also gave an ``$error`` on a write with any of bits 63:56 set, which caught the reserved-bit mutant as well (27 of 30). In the top's gate-level runs from random starts the partition is simulated from its RTL, whose write buffer drains its random state before the reset reaches it. Every run failed on such a write (``fakeram7_128x64.sv:40: Assertion failed in lectoure_rlc_tb.dut.u_u_bearer0.u_store.g_bank[5]``), and the model has no reset from which to judge. The check was taken out, and the reserved-bit mutant is a survivor again.
- The first form of the scan exception was ``set_false_path -setup``. Sign-off's crossing check then took the scan inputs as asynchronous: ``8 crossings with no [[crossing]] entry: scan_in[7] (asynchronous) to u_bearer0.scan_in[7] (clk)``. The multicycle path keeps a bound of one shift period.
- The models' clock check stopped the own checks' scan shift simulation, in which ``scan_en`` holds every clock gate open: ``bank clocked in a cycle with no access (row 127)``. The check now stands down when the simulation is started with ``+scan_shift``, which ``scripts/scan_shift.sh`` passes, and the own checks were run again.
- The flat timing check of the exception was seen to fail once, with the ``shift`` SDC loaded in a ``func`` session: ``flat_timing: FAIL: scan_in[7] reaches u_bearer0/u_queue.out_entry[0][41]$_DFFE_PP_/SI, whose SE is 1 in func``.

The run
-------

``make signoff SIGNOFF_RECORD=--record`` started at 22:45 in a clean clone at ``e3c6280`` with an empty ``build/``, on 8 threads for each flow. The clone was fast-forwarded while the run went on, each time before the step that reads the changed files:

.. list-table::
   :header-rows: 1

   * - Commit
     - Taken in
     - Changed files that the later steps read
   * - ``e3c6280``
     - at the start
     - the partition's scan port budget
   * - ``dddf693``
     - during the partition's flow
     - the top's port buffer step
   * - ``cdece0a``
     - during the partition's flow
     - the macro models with both pin checks, and the pending rows
   * - ``8d469fd``
     - during the top's detailed routing
     - the ``func`` SDC with ``set_false_path -setup`` on ``scan_in``, the flow SDC that undoes it, and the flat timing check
   * - ``025b9d2``
     - during the top's sign-off
     - the multicycle form of the exception, and the bank model without the reserved-bit check

The partition's flow reads none of the files changed after ``e3c6280``, and the top's flow none of those changed after ``cdece0a`` other than ``constraints/lectoure_rlc.flow.sdc``, whose exceptions come out the same. A rebuild at ``025b9d2`` therefore makes the same layouts at 8 threads. After the top's first sign-off had failed on the crossing and gate-level checks, ``make signoff`` was stopped during its DRC step, and both sign-off runs and the own checks were run again on the same build at ``025b9d2``.

.. list-table::
   :header-rows: 1

   * - Step
     - Ended
     - Result
   * - Partition flow (8 threads)
     - 23:46
     - GDS, setup +19.8 ps and hold +14.1 ps on the extracted routed partition (route repair: aims met before round 1)
   * - Partition sign-off at ``cdece0a`` (4 cores, beside the top's flow)
     - 00:13
     - SIGNOFF PASS, 28 checks passed, mutants 27 of 30
   * - ``signoff run signoff/rlc_window.toml --release -j 3`` at ``cdece0a``
     - 00:44
     - SIGNOFF PASS, 29 checks passed
   * - Top flow (8 threads)
     - 00:53
     - GDS, setup +14.1 ps in the flow's final report (single-cycle scan inputs)
   * - Top sign-off at ``8d469fd`` (8 cores)
     - stopped at 01:30
     - ``crossings`` and ``gatesim`` failed as above; the 27 other checks that had ended passed, ``drc`` had not ended
   * - ``signoff run signoff/rlc_window.toml -j 4 --record`` at ``025b9d2``
     - 01:53
     - SIGNOFF PASS, 28 checks passed, mutants 26 of 30
   * - ``signoff run signoff/rlc_window.toml --release -j 3`` at ``025b9d2``
     - 01:57
     - SIGNOFF PASS, 29 checks passed
   * - ``signoff run signoff/lectoure_rlc.toml -j 8 --record`` at ``025b9d2``
     - 02:39
     - SIGNOFF PASS, 29 checks passed, ``levels`` among them
   * - ``signoff run signoff/lectoure_rlc.toml --release -j 8`` at ``025b9d2``
     - 03:24
     - SIGNOFF PASS, 30 checks passed
   * - ``scripts/ownchecks.sh`` at ``361e3e7`` (the flat timing self-test commit after ``025b9d2``)
     - 03:04
     - 8 of 9 checks passed; the scan shift simulation stopped on the macro models' clock check, because ``scan_en`` holds every clock gate open in shift (``bank clocked in a cycle with no access (row 127)``)
   * - ``scripts/ownchecks.sh`` at ``d67d57b``, where the models' clock check stands down under ``+scan_shift``, which the shift simulation passes
     - 03:34
     - all 9 checks pass

The sign-off runs' own lines for the worst paths and the electrical check:

::

   rlc_window    setup/func/SS        0.019751 ns, u_walker.top_pos[5]$_DFFE_PP_/QN to u_store.buffer_data[2][55]$_DFFE_PP_/D
   rlc_window    hold/func/FF         0.010217 ns, pdu_data[43] to u_update.p_data[43]$_DFFE_PP_/D
   rlc_window    slew/func/SS         0 pins over; worst place6512/A 0.2631 ns (at most 0.32)
   lectoure_rlc  setup/func/SS        0.078299 ns, status_tkeep[12] to u_status_parser.port_beat[140]$_DFFE_PP_/D
   lectoure_rlc  hold/func/FF         0.010139 ns, status_tdata[115] to u_status_parser.skid_beat[115]$_DFFE_PP_/D
   lectoure_rlc  slew/func/SS         0 pins over; worst _26650_/B 0.2846 ns (at most 0.32)
   lectoure_rlc  port_skew/func/SS/clk 0.03801 ns (at most 0.0625), 0 of 549 port registers over

.. list-table:: Figures of the sign-off runs at ``025b9d2``, against the release 1.0 run
   :header-rows: 1

   * - Figure
     - rlc_window, 1.0
     - rlc_window, 1.1
     - lectoure_rlc, 1.0
     - lectoure_rlc, 1.1
   * - Setup at SS, func
     - +19.1 ps
     - +19.8 ps
     - +1.0 ps (``scan_in[7]``)
     - +78.3 ps (``status_tkeep[12]``)
   * - Hold at FF
     - +20.0 ps
     - +10.2 ps
     - +0.6 ps
     - +10.1 ps
   * - Worst slew at SS
     - under 320 ps
     - 263.1 ps
     - 343.4 ps (4 pins over)
     - 284.6 ps
   * - Port register skew at SS
     - 9.3 ps
     - 11.8 ps
     - 28.9 ps
     - 38.0 ps
   * - Clock slew at TT
     - 15.7 ps
     - 17.7 ps
     - 40.1 ps
     - 52.7 ps
   * - Static IR drop, VDD and VSS
     - 0.22%, 0.19%
     - 0.22%, 0.19%
     - 1.03%, 0.81%
     - 1.03%, 0.81%
   * - Power, sustained workload
     - 25.6 mW
     - 25.6 mW
     - 215.0 mW
     - 214.6 mW
   * - Mutants, control mutants
     - 83.3%, 100%
     - 86.7%, 100%
     - 90.0%, 85.0%
     - 90.0%, 85.0%
   * - Coverage, lines and branches
     - 99.8%, 98.8%
     - 100%, 99.0%
     - 98.9%, 97.8%
     - 98.9%, 97.8%

The partition's hold margin fell from 20.0 to 10.2 ps, on the input ``pdu_data[43]`` to ``u_update.p_data[43]`` at FF. It is still above the 10 ps that the route repair aims at, and its cause was not examined. The top's worst setup path is now a STATUS input, ``status_tkeep[12]`` to ``u_status_parser.port_beat[140]``, with the port buffers at the pins. Its clock slew at TT rose to 52.7 ps against 60 ps, at ``u_status_parser.slot_data[30]``, which was not examined further.

.. list-table:: Own checks, run at ``d67d57b``
   :header-rows: 1

   * - Check
     - Figure
   * - Flat timing, func
     - setup +19.6 ps (SS), +263.5 ps (FF); hold +27.2 ps (SS), +10.1 ps (FF); the reason of the scan input multicycle path holds for all 8 inputs
   * - Flat timing, shift
     - setup +601.9 ps (SS), +830.0 ps (FF); hold as in func
   * - Clock insertion and skew
     - latest 473.3 ps from the top's clock port, 74.8 ps of skew over the spine and all partition registers; in a partition latest 223.7 ps and 24.6 ps of skew
   * - Utilization, channels, SLVT
     - 54.2%; 11.968 um and a 20.230 um spine; 12.2% and 5.9%
   * - Four-state reset
     - 800 core and 100 ring samples, no unknown control or data output
   * - Scan shift
     - 8 chains, 47,208 flops, longest 6,110, 2,192 bits checked, no error

The flat ``func`` setup margin of 19.6 ps lies inside a partition. The scan input path that missed by 6.8 ps at release 1.0 is now timed over eight core periods.

``make handoff`` on this build, at ``361e3e7`` with ``runs/signoff.csv`` rewritten by the runs, wrote the 26 views of both levels, read back all but the kit setup script and its macro list, and listed them in ``build/handoff/MANIFEST``.

CI, ``make ci`` in a clean clone at ``e20ff60`` with an empty ``build/``, passed in 1,179 s (function checks of both levels 955 s, beside the partition's placement and early sign-off 918 s, the top's synthesis and early sign-off 210 s, and the own checks' self-tests 50 s).
