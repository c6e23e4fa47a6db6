Partition closure
=================

The release run of ``make signoff`` left the partition failing its RTL comparison, setup at SS by 5.3 ps and slew on one net. Each miss was traced to its cause and fixed in the flow, and the partition was rebuilt from synthesis with all of the fixes (the closure partition, built at the content of commit ``881a0d1`` with 8 threads). Its whole sign-off, ``signoff run signoff/rlc_window.toml -j 7``, passed every check except ``record``, whose figures moved with the rebuild, and the pending rows that nothing failed under any more. The top was not rebuilt on this partition, so the top's run, flat timing and the other own checks were not made on it.

RTL comparison
--------------

::

   fail registers: 2,531 of 5,078 registers' next states differ from the RTL ... u_holes.hole_end[1][0] and on

Synthesis collected the hole table's field arrays into memories, and its memory passes merged entries written together into wider words (``hole_end`` became 8 words of 32 bits, named after the first entries). Pairing registers by name then went wrong in the table and in everything that it feeds. The canonicalize step of synthesis now maps every register array to one word an entry before the memory passes run (``flow/rlc_window/synth_canonicalize.tcl``), so ``hole_end[0]`` to ``hole_end[15]`` keep the RTL's names. The RTL and its mutant draw are unchanged by this.

The comparison of the rebuilt partition then found two registers of the RTL with no partner:

::

   note: 2 registers of the RTL have no partner: u_update.s2_end[14], u_update.s3_end[14]
   note: every difference comes through those registers

The update pipeline and the hole table both register the lookup range for cycles 2 and 3, and synthesis merges the equal copies into the hole table's registers. Every other bit is paired as a merged register. These two bits are listed under ``[[retimed]]`` in the partition's configuration with that reason, and the comparison passes. The RTL's hole-table registers that these bits feed were then judged on the random runs, in which they never changed:

::

   note: behind [[retimed]], and never changed in the random cycles: u_holes.commit_ago1, u_holes.hole_end[0][0] ... and 943 more
   note: not a full proof: 1030 of 17552 compare points rest on 20000 random cycles

So the hole table's next state is compared with the RTL only through the gate-level runs (24 of 24 on the final netlist, with the ``holes`` run filling all 16 entries), not by proof. This is a weakness of the closure. The hole-table recoding of ``runs/hole_table_recoding.patch`` removes the duplicate registers in the RTL and would make it a proof.

Slew on one net
---------------

In the release run 41 to 44 pins of ``net8348`` were over the 320 ps limit at SS (374 ps worst). The net was a register's output behind one BUFx10 placement buffer with 93 loads. Neither Liberty nor the SDC limited fanout, so no repair step split it, and the slew estimate at placement passed where the routed wire did not. The partition's flow SDC now sets a fanout limit of 32. The placement repair of the rebuilt partition found 435 fanout violations and split them, and no slew or capacitance miss is left after routing.

Setup after detailed routing
----------------------------

The flow's last repair works on global-route estimates. The release partition was +22.6 ps at global route and -5.3 ps once routed and extracted, on ``u_update.post_index[0]`` to ``u_store.buffer_data[10][45]``. A repair stage now runs on the routed database (``flow/common/route_repair.tcl``, made by ``make`` and ``make signoff`` between routing and the final stage). It extracts the routed design in a session of its own, reads the parasitics at both corners, and stops when setup and hold are at least 10 ps and no slew or capacitance miss is left. Otherwise it repairs slew, capacitance, setup and hold, routes again every net whose terminals changed, and extracts again, for up to three rounds.

Run on the release run's routed partition (3 threads), one round gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After one round
   * - Setup at SS
     - -5.3 ps
     - +15.0 ps
   * - Hold
     - +10.6 ps
     - +19.9 ps
   * - Slew misses
     - 44
     - 0
   * - Cells changed
     -
     - 2 resized, 10 slew buffers, 49 hold buffers; 276 nets routed again

That trial stopped afterwards in the end-stub fold below, before writing its database, and was not signed off. On the rebuilt partition the stage found +24.0 ps of setup, +18.3 ps of hold and no slew miss before any repair, and changed nothing but the end stubs. The ``post_index`` path is therefore not cut in the RTL.

Failed attempts
---------------

* The stage first extracted in its own session. ``extract_parasitics`` drops the router's patches from the database it works on, and the database written afterwards had 5,000 routing-rule violations (``Corner_Spacing`` on M2 to M6 and others) and 11,967 markers of ``V1.M2.EN.2`` in the deck. In the same trial the router stopped with a segmentation fault after ``checkConnectivity break, net nack_data[57]``. Extraction now runs in a separate session on a written copy.
* The first GDS of the rebuilt partition lacked four short pieces of M2 (``gds/wires``). The router had ended those wires with a stub of 3 nm and no extension after a point with the default extension, which the database draws 6 nm longer than the DEF reader that streams the GDS. The stage now folds such a stub into an extension of the point before it (``flow/common/end_stubs.tcl``). With the patches kept, one wire had the pattern and the GDS reader gave no warning.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release run
     - Closure partition
   * - Verdict
     - FAIL, 24 checks passed
     - every check passed but ``record``
   * - RTL comparison
     - 2,531 registers and 593 macro inputs differ
     - pass (two merged bits listed, see above)
   * - Setup at SS
     - -5.3 ps
     - +24.0 ps
   * - Hold at FF
     - +13.9 ps
     - +18.3 ps
   * - Slew misses
     - 41 to 44
     - 0
   * - Cells at synthesis
     - 45,728
     - 44,299
   * - Registers
     - 5,472
     - 5,325 (bits 63:56 of the write buffer are now constant)
   * - Cell area
     - 6,424 um2
     - 6,300 um2
   * - Wire length
     - 322,220 um
     - 305,933 um
   * - Clock skew, latency at SS
     - 27 ps, 203 ps
     - 23 ps, 202 ps
   * - IR drop
     - 0.24%
     - 0.23%
   * - Power, sustained workload
     - 25.9 mW
     - 25.5 mW
   * - Coverage, mutants
     - 100% and 99.0%, 86.7% and 100%
     - 100% and 99.0%, 86.7% and 100%
   * - DRC beyond the stock classes, router violations, LVS
     - 0, 0, pass
     - 0, 0, pass
