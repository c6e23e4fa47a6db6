Partition sizing at the first synthesis
=======================================

The plan sized ``rlc_window`` for 25,000 cells at 0.14 um2, about 4,000 um2, in 115 x 115 um. The first synthesis of the full RTL through the flow gave 49,582 cells with a 32-entry hole table, and placement in 115 x 115 um reached 76.1% of the free area. Timing was not the problem: worst setup slack after detailed placement was +46 ps at SS with ideal clocks.

The excess lies in two units. A quick synthesis per unit gave 14,778 cells for ``window_store``, whose write buffer forwards to three read ports and takes three write ports, and 10,653 cells for ``hole_cam``, whose 32 entries of 58 bits are each compared with the NACKs in cycles 1, 2 and 3. The hole table was set to its lower accepted size of 16 entries, which comes nearest the plan's cell count. Nothing was cut or padded beyond that.

With 16 entries, synthesis gave 44,392 cells and placement 42,008 standard cells of 5,682 um2, still 66.8% in 115 x 115 um. The partition was therefore resized from that placement. Adding the 8% of growth that the tree, hold repair and routing bring, 5,682 x 1.08 / 0.54 = 11,364 um2 of free area is needed, plus 4,198 um2 of macros with their 2 um halos, which is a core of about 125.7 um on a side. The partition is 128 x 128 um, and the die follows as 4 x 128 + 3 x 12 + 20 = 568 um by 2 x 128 + 20 + 8 = 284 um, still a 2:1 rectangle.

.. list-table::
   :header-rows: 1

   * - Run
     - Hole entries
     - Partition
     - Placed cells
     - Cell area (um2)
     - Utilization
     - Worst setup slack at SS
   * - first synthesis
     - 32
     - 115 x 115 um
     - 46,956
     - 6,472
     - 76.1%
     - +46 ps
   * - hole table at 16
     - 16
     - 115 x 115 um
     - 42,008
     - 5,682
     - 66.8%
     - +45 ps
   * - resized
     - 16
     - 128 x 128 um
     - 44,142 instances
     - 5,759
     - 49.5%
     - +44 ps

Utilization is the project's own figure (``scripts/utilization.tcl``): standard cells without fill, tap and decap over the core less the macros and their halos. The slack figures use the flow's SDC with ideal clocks and placement parasitics, so they are estimates until the tree is built. The SRAM views are typical only and carry a 10% derate.
