Partition clock tree and the macro clock gates
==============================================

The stock tree of ``rlc_window`` treated the clock pins of the ten macro clock gates (``clock_gate`` around an ICGx5 in each SRAM wrapper) as early leaves. The registers were reached at about 309 ps and the gates at about 147 ps, so the flow's first report after the tree showed the gates' enable paths short of setup:

::

   309.37 source latency u_update.p_data[6]$_DFFE_PP_/CLK ^
  -147.25 target latency u_store.g_bank[3].u_bank.u_clock_gate.u_icg/CLK ^
   202.11 setup skew
   -80.50 slack (VIOLATED)    u_store.g_bank[3].u_bank.u_clock_gate.u_icg

The macro clock pins themselves sat at 221 to 283 ps against a register mean of 265 ps, so the loss lay at the gates' own clock pins. The fix takes the gates' CLK pins off the clock before the tree (``flow/rlc_window/cts_pre.tcl``), builds the register tree with BUFx12 and clock wires estimated on M5, and then hangs each gate on a register-tree net chosen so that the macro's clock pin lands near the registers' mean arrival, adding BUFx2 stages where needed (``flow/rlc_window/macro_clocks.tcl``, five used).

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - Stock tree
     - Gates balanced
     - Limit
   * - Insertion from the partition clock pin
     - 267 ps
     - 241 ps
     - 350 ps
   * - Register skew
     - 40 ps
     - 37 ps
     - 80 ps
   * - Clock-pin slew at TT
     - 60.8 ps (two gate pins over)
     - 48.8 ps
     - 60 ps
   * - Macro clock pins against the register mean
     - -44 to +18 ps
     - -9 to +24 ps
     -
   * - Setup WNS before repair
     - -80 ps
     - -15 ps
     -
   * - Hold buffers (endpoints)
     - 4,866 (4,101)
     - 4,047 (4,147)
     -

After the post-tree repair the worst setup slack was +1.5 ps at SS in both modes and hold +19.9 ps at FF against a 20 ps margin. Global routing had no overflow (30.7% usage, 401.5 mm of wire) and no antenna violation. The ten worst setup paths start at ``u_walker.read_a_index[3]`` and run through an address compare into the bank clock-gate enables and ``u_store.buffer_data``, about 21 gate levels, which is RTL depth rather than clock. Of the hold endpoints, 3,856 are scan SI pins, 202 are D pins fed from ports with 0 ps minimum input delay and 5 are SE pins.

These figures come from the clock-insertion script and the flow's reports on the synthesis before the walker fixes, with placement or global-route parasitics, so they are estimates. Detailed routing was started on that database and stopped at 2,135 violations in its third iteration, still falling, to make room for the run on the fixed RTL.
