Hand-off checks of release 2.0
==============================

Release 2.0 is signed off by its release run, one ``make signoff SIGNOFF_RECORD=--record`` from a clean clone at ``44da3fa`` (run record Area recovery for release 2.0). The work below changed no RTL, constraint, flow script or layout. It renewed the integration notes from that run's build, reviewed the last area changes, and added the project's own checks of the write buffer, port-level benches beside the locked ones and proofs of two mutant survivors. The checks added here are the project's own, and none of them counts at a release.

Integration notes
-----------------

The build of the release run was kept whole, so its figures were read from it and not from a new run. ``make integration-tables INTEGRATION_BUILD=<that build>`` took 14 min 16 s on 3 threads and wrote 31 tables and notes, with 902 port rows. Its 97 comparisons with the sign-off reports, the own checks and ``runs/signoff.csv`` found no difference, and a second run gave identical output. The generator fails on a missing file and on an unparsed line, and was seen to fail on a corrupted session line and a missing session file.

Three statements of the records did not hold against the build, and were corrected:

- The integration notes said that the top's delay buffers bring the spine registers' mean clock arrival within 10 ps of the partition registers' mean. In the routed build the partition registers are later by 23.6 ps at SS, 28.8 ps at TT and 31.6 ps at FF. The top's flow balanced with the view's latency of 242.2 ps and placement parasitics, against 250.1 ps at sign-off. Setup and hold pass at both levels and flat, and the port budgets refer to the spine alone. The notes now give the measured gap as an open item.
- The README called the 250.1 ps and 434.6 ps of its insertion rows a mean port-register arrival. They are the mean over all registers of each level. The port registers' distance from it is 28.6 ps and 19.5 ps.
- The README gave 59.2 ps of skew for each of the eight partition copies. The flat run gives 59.1 ps in each copy, and 59.2 ps is the partition's own run.

Review of the last area changes
-------------------------------

The selects and further clock gates (C5 and C6) were reviewed against the requirements, the specification, the interface specification and the change of ``rtl/`` from ``5c5a7e2`` to ``44da3fa``. The review found no fault in the change. Its cases and its two findings without a fix (C-1, a ``scan_en`` pulse in functional operation, and C-2, the locked bench's settling on seeds 15 and 22) are in the design review, section Review of the selects and further clock gates.

Write-buffer checkers and proof
-------------------------------

``make checkers`` builds both locked benches in Verilator with three checkers bound into every ``window_store`` and repeats their 24 runs (``scripts/checkers/``). All 24 passed on the RTL of ``3dc2312``, which equals that of ``44da3fa``:

::

   checkers: rlc_window, 339247 reads checked, 191183 writes checked and 273022 cycles balanced, summed over its instances
   checkers: lectoure_rlc, 1587495 reads checked, 219123 writes checked and 3681832 cycles balanced, summed over its instances

``make checkers-selftest`` applies each planted fault by sed to a copy of the RTL, and each checker reported its own:

::

   walker_highest  writers   +test=bank        caught: rlc_window_tb.dut.u_store.u_writer_check cycle 12042 (15051.88 ns): entry 12 chosen by more than one writer (posted 0, PDU 1, walker 1)
   credit_dropped  credits   +test=workload    caught: rlc_window_tb.dut.u_store.u_credit_check cycle 30 (36.88 ns): 13 free + 0 held + 0 taken (cycles 2 to 4 000, tokens 0, walker write 0) is not 14
   forward_cut     reads     +test=workload    caught: rlc_window_tb.dut.u_store.u_read_check cycle 63 (78.12 ns): NACK read of index 32 returned 0000000000000000, newest value 00fffc004b000021

``make store-proof`` proves on ``window_store`` alone, with its callers' credit and index rules as constraints, that no write-buffer entry is chosen by two writers in one cycle. One k-induction over all three properties did not finish (yices did not return, ``abc pdr`` timed out, and 6, 8 and 10 entries took 5 s, 45 s and over 2 min). The credit balance, one entry per index and one writer per entry are therefore proved separately, each with the others as assumptions, the balance with one entry per index of the cycle before, so that the assumptions follow by induction over time. All three completed at depth 2:

::

   balance  smtbmc yices  PASS, proved by k-induction at depth 2 in 28 s
   unique   smtbmc z3     PASS, proved by k-induction at depth 2 in 27 s
   writers  smtbmc yices  PASS, proved by k-induction at depth 2 in 1 s
   reach    smtbmc yices  PASS, covered at step 4 (all three writers take free entries in one cycle)
   fault    smtbmc yices  PASS, counterexample at step 3 (walker takes the highest free entry)

A fault that breaks one entry per index and the balance together is caught by the balance proof and not by the uniqueness proof alone. The three targets run in CI, where they added about 4 min 30 s.

Mutant survivors
----------------

The partition's draw keeps the same three survivors with the extra bench (``signoff run signoff/rlc_window.toml --only lock,design,bench,coverage,mutants``, 27 of 30 and 20 of 20 in control). None of them changes a port. ``tests/extra/prove_survivors.sh`` (3 min 20 s) proves two of them by k-induction and sees both proofs fail on a copy of the RTL with one line changed so that the mutant would show:

::

   prove_survivors: queue_read_bad: DONE (FAIL, rc=2)
   prove_survivors: poll_newer_bad: DONE (FAIL, rc=2)
   prove_survivors: PASS

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Survivor
     - Outcome
     - Evidence
   * - 12, the queue's read clock-gate enable held at 1 at the macro's ``ren_in`` pin
     - proved
     - k-induction on ``retx_queue`` with every input free, ``scan_en`` included
   * - 22, bit 4 of the idle value of ``older_front`` (2031 for 2047)
     - listed
     - The walker compares positions with this value only below ``end_pos`` or ``top_pos``, which never exceed 1,024. An ``abc pdr`` proof on the whole partition reached frame 12 in 20 minutes without a result and was stopped, so it is undecided.
   * - 29, the reset value of ``poll_newer``
     - proved
     - k-induction on ``rlc_window``

The top's draw with its extra bench caught 26 of 30 (86.7%, one set aside) and 18 of 20 in control, as before.

Write-buffer depth and the seed-2 miss
--------------------------------------

A trial with 12 entries failed the locked partition bench's random run of seed 2 (``0dc6`` against ``0dc7``). That trial also returned each credit one cycle after its write, and that form is in no commit, so its miss could not be run again. ``tests/extra/depth12.sh`` runs the random run of seeds 1 to 12 on the 12-entry form of today's RTL, where seed 2 passes and seed 7 fails in the same way:

::

   ERROR cycle 19541: register 00000008 reads 1737, expected 173b
   depth12: seed 7: read in cycle 19541, TX_Next_Ack reaches 173b in cycle 19548 (7 cycles later)

The bench's register checks wait 16 cycles after the last transfer it expects, and the walker still moves TX_Next_Ack after that. With 200 cycles every seed passes on 12 entries, so the miss is the bench's allowance at the lower rate of the smaller buffer, as the walker trial's misses were, and not a fault that 14 entries hide. The design's 14 entries meet the same allowance on seeds 15 and 22 of the locked bench, which the sign-off does not run, and pass both with 200 cycles (C-2). On the 12-entry form every checker stayed silent in all 12 partition runs, and the workload run missed its rate (4,067 descriptors and 3,821 releases in 4,096 cycles), as the run record gives for 12 entries.

The partition's extra bench runs ``depth``, which keeps the write buffer deep with back-pressure on ``retx_ready`` and NACKs of one bank or three in turn, against the model. A copy that read the buffer from inside, kept outside the repository, saw at most 11 of 14 entries held and one free credit at the lowest in both seeds, and the run passes on 12 entries as well. It fails on a store that no longer serves reads from held entries (``ERROR cycle 1579: rel_valid with no release expected: handle 69``).

POLL_PDU after a core reset
---------------------------

The top's extra bench runs ``pollreset``, which cuts a read of ``POLL_PDU`` with a core reset after the node has taken the request's last word, and fails on a good answer with the reset value. The design answered 5 and 6 such reads with the error bit and 27 and 26 with the held value (seeds 1 and 2), and never with the reset value. On a copy of ``reg_bridge.sv`` that keeps the request across the reset the run fails, where the locked ``resets`` run passes and takes 4 reset-value answers as good.

Sign-off runs
-------------

``signoff run --only lock,design,bench,coverage,mutants`` at both levels, with the extra benches and the locked testbench unchanged:

.. list-table::
   :header-rows: 1

   * - Level
     - Bench items
     - Mutants
     - Verdict
   * - ``rlc_window``
     - 15 of 15, extra bench 2 runs
     - 27 of 30 (90.0%), 20 of 20 in control
     - pass (SIGNOFF PARTIAL, as with every ``--only``)
   * - ``lectoure_rlc``
     - 16 of 16, extra bench 2 runs
     - 26 of 30 (86.7%, one set aside), 18 of 20 in control
     - pass (SIGNOFF PARTIAL)

CI
--

``make ci`` in a clean clone at ``d9fc59f``, with an empty ``HOME``, passed in 17 min 2 s. Its function branch ran both sign-off runs above with the extra benches in 901 s (the top's mutants 708 s of it), and ``ci-checks`` ran the own checks' selftests, the four-state reset simulation, ``make checkers``, its selftest and ``make store-proof`` in 303 s. Later commits of this work change only records.

Not run or open
---------------

- No capture-mode simulation exists (C-1).
- Survivor 22 rests on reasoning, and its proof is undecided at frame 12.
- The store proof holds ``window_store`` alone under constraints read from its callers, not the whole partition.
- ``make lockstep`` took 2 min 13 s on this machine (31.7 million cycles) and is not in CI.
