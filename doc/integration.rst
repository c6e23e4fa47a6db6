Integration
===========

``lectoure_rlc`` is delivered as a hard block of 544 x 272 um in the ASAP7 PDK, timed for ``clk`` at 800 MHz and ``ring_clk`` at 100 MHz. It contains the spine logic of the top level and eight placements of the hardened window partition ``rlc_window`` (``u_bearer0`` to ``u_bearer7``), each with eight ``fakeram7_128x64`` banks and one ``fakeregfile_128x64`` queue. The block has one supply pair (VDD and VSS) fed from bumps over its own M8 and M9 mesh, two clocks, two asynchronous resets, eight scan chains and the register ring. Its ports, registers and protocols are given in the interface specification and are not repeated here.

Release 2.0 is signed off at both levels by its release run, one ``make signoff SIGNOFF_RECORD=--record`` from a clean clone at commit ``44da3fa``. The run exited 0 after 9,507 s with SIGNOFF PASS at the partition (28 checks) and at the top (29 checks, ``levels`` among them), and the project's own checks passed 9 of 9. ``signoff run --release`` on the same build passed at both levels with 29 and 30 checks, and ``make handoff`` on it wrote the 26 views. Every measured figure below is a figure of that run, the release run of release 2.0, at ``44da3fa``, and each table names it. Figures of release 1.2 appear only beside release 2.0's, in the table of the next section. The verdicts and the open items are listed at the end of this document.

The tables that are written from the run's build carry a comment that names their generator, ``scripts/handoff/integration_tables.py``. ``make integration-tables`` runs it on the build folder given by ``INTEGRATION_BUILD`` (default ``build/``) and writes to ``build/integration/``. Its timing comes from ``scripts/handoff/port_slacks.tcl`` and ``scripts/handoff/clock_arrival.tcl``, which read the signed-off netlists, the sign-off's parasitics and the partition views with one corner a session, and it compares its figures with the sign-off reports, the own checks and ``runs/signoff.csv``, failing on any difference. Since release 2.1's run 6 at ``b31fd2a``, ``runs/signoff.csv`` on the main line holds that run's figures. Release 2.0's table is the one at its hand-off commit ``6a4e03c``, which ``make release-2.0`` uses, and the tables below are release 2.0's until release 2.1 is handed off.

Release 2.0
-----------

Release 2.0 takes area and power out of the partition at unchanged function. The write buffer has 14 entries, the register arrays that are written in few cycles and several registers of ``update_pipe`` and the NACK skid buffer have clock gates, and the release FIFO keeps its entries in an even and an odd half (specification, sections Window store and Register clock gates). The partition's flat synthesis falls from 44,919 to 34,478 cells and its outline from 128 x 128 um to 122 x 122 um, so the block's outline falls from 568 x 284 um to 544 x 272 um (specification, Floorplan). Every supply bump now has its pad inside the die (see Bumps), and the top's clock leaves are cut to the tree's 25 um cluster setting on both axes. The ports, the register map, the order of the pins along each edge, and the protocols, latency and rates of the interface specification are unchanged.

.. list-table:: Release 2.0 against release 1.2, from ``runs/signoff.csv`` (release 1.2 at commit ``84e6efa``, release 2.0 from the release run of release 2.0, at ``44da3fa``)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2
     - Release 2.0
   * - Die
     - 568 x 284 um
     - 544 x 272 um
   * - Partition outline
     - 128 x 128 um
     - 122 x 122 um
   * - Partition cells at synthesis
     - 44,919
     - 34,478
   * - Worst setup slack at SS, partition and top
     - +8.6 and +78.3 ps
     - +23.4 and +59.5 ps
   * - Worst hold slack, partition and top
     - +10.6 and +10.1 ps
     - +12.2 and +19.4 ps
   * - Power on the sustained workload at TT, partition and block
     - 25.6 and 214.7 mW
     - 19.0 and 161.9 mW

An integrator of release 1.2 must take these views again:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Why
   * - LEF of the partition
     - Outline of 122 x 122 um, with its pins at new positions in the same order along the north edge
   * - Liberty of the partition and of the block
     - Written again from the new layouts
   * - GDS of the block
     - New partition in all eight places, and the top laid out again in the smaller outline
   * - Netlists and SPEF of both levels
     - New synthesis of the partition, and both levels placed and routed again
   * - LEF of the block
     - Outline of 544 x 272 um, with the pins at new positions in the same order along each edge
   * - Bump centres
     - New rows and columns for the smaller die (see Bumps)

The figures of the release run and of the first layout run of release 2.0 are compared in the run record Area recovery for release 2.0.

Release 1.2
-----------

Release 1.2 changes the partition's t-PollRetransmit logic by ECO on the signed-off layout of release 1.1. A good ACK_SN above POLL_SN now stops the timer whatever the order of the ACK and a poll retransmission's restart, and that restart makes the retransmitted SN POLL_SN (interface specification, Poll). Nothing else in the function changes, and the register map, pin list, pin order, outline, placement of every unchanged cell and the clock tree of the partition stay as released. The top's own layout does not change. Its GDS is streamed again with the ECO'd partition in all eight places.

An integrator of release 1.1 must take these views again:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Why
   * - GDS of the block
     - Carries the ECO'd partition in all eight places
   * - Liberty of the block and of the partition
     - Written again from the ECO'd partition, one corner a session
   * - Partition netlist and SPEF
     - Cells added and removed in the partition by the ECO, and their nets routed again
   * - Manifest
     - Names release 1.2 and the ECO's patch with its checksum

The block's LEF, pin list and outline stayed as in release 1.1, and so did the top's own netlist and SPEF. Release 1.2 is rebuilt and judged from its own commit by ``make release-1.2``.

Views
-----

The integrator takes the views that ``make handoff`` collects in ``build/handoff/``, the partition abstracts and the kit setup script.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - View
     - Contents
     - Made by
   * - GDS
     - Top level with the eight partitions merged. The SRAM macros are empty cells (see SRAM release).
     - ``make handoff``
   * - LEF
     - Abstract of the top level
     - ``make handoff``
   * - Liberty
     - Timing views of the top level at the slow, fast and typical corners
     - ``make handoff``
   * - Netlists
     - Gate-level Verilog
     - ``make handoff``
   * - SPEF
     - Parasitics at SS and FF
     - ``make handoff``
   * - SDC
     - Modes ``func`` and ``shift``
     - ``make handoff``
   * - Manifest
     - List of the handed-over files
     - ``make handoff``
   * - Partition abstracts
     - ``rlc_window`` LEF, Liberty at the slow, fast and typical corners, and the mean register clock arrival behind its clock pin at each corner
     - ``make lectoure_rlc-views``
   * - Kit setup
     - List of the SRAM macro views of the new release
     - ``kit/setup.sh``

``make handoff`` on the build of the release run of release 2.0, at ``44da3fa``, wrote these 26 files and listed them in its manifest, which names release 2.0 and commit ``44da3fa``. The tree differed from that commit only in ``runs/signoff.csv``, which the run's ``--record`` had rewritten. Every file was read back by the tool that uses it, except ``kit/setup.sh`` and the ``macros.mk`` that it wrote, whose listed views were read back instead.

The corners are SS (0.63 V, 100 C), FF (0.77 V, 0 C) and TT (0.70 V, 25 C). OCV is 5% at every corner, and the SRAM macros carry a 10% derate because their only view is typical.

Outline
-------

Two rows of four partitions face a horizontal spine that runs the width of the die. The south row (bearers 0 to 3) is placed R0 (N in DEF) and the north row (bearers 4 to 7) is mirrored about the x axis (MX, FS in DEF), so that every partition's pins face the spine. The spine holds the top's own cells and carries its horizontal buses. The channels are planned at 12 um at most, and the column pitch is rounded down to whole M5 tracks, so they come out slightly under that width.

.. generated by scripts/handoff/integration_tables.py from the build of the release run of release 2.0, at ``44da3fa``

.. list-table:: Outline as placed, routed DEF of the release run of release 2.0, at ``44da3fa``
   :header-rows: 1
   :widths: 40 60

   * - Quantity
     - Release 2.0
   * - Die
     - 544 x 272 um
   * - Core inset from the die edge
     - 1.080 um west and south, 1.084 um east, 1.190 um north
   * - Partition
     - 122 x 122 um
   * - Channels between partition columns
     - 11.968, 11.968, 11.968 um
   * - Spine
     - 20.020 um, from y = 126.050 to 146.070 um
   * - Partition columns, west edge x
     - 10.080, 144.048, 278.016, 411.984 um
   * - South row, south edge y
     - 4.050 um, ``u_bearer0``, ``u_bearer1``, ``u_bearer2``, ``u_bearer3``, placed N
   * - North row, south edge y
     - 146.070 um, ``u_bearer4``, ``u_bearer5``, ``u_bearer6``, ``u_bearer7``, placed FS

Pins
~~~~

Every signal pin stands on the die edge, and the port buffer of every input is placed beside its pin. Pins on the north and south edges are on M5 and pins on the west and east edges on M4, each 0.024 um wide and 0.192 um deep. The north edge has 190 signal pins, the west edge 148, the east edge 98 and the south edge 17. The bits of every bus run in increasing index from west to east or from south to north, and the buses are listed below in their order along the edge.

.. generated by scripts/handoff/integration_tables.py from the build of the release run of release 2.0, at ``44da3fa``

.. list-table:: Signal pins in the routed DEF of the release run of release 2.0, at ``44da3fa``, in order along each edge (pin centres)
   :header-rows: 1
   :widths: 10 8 30 12 40

   * - Edge
     - Layer
     - Port
     - Bits
     - Position along the edge (um)
   * - North
     - M5
     - ``rst_n``
     -
     - x = 238.572
   * - North
     - M5
     - ``ring_clk``
     -
     - x = 239.436
   * - North
     - M5
     - ``ring_rst_n``
     -
     - x = 240.300
   * - North
     - M5
     - ``ring_in``
     - 15:0
     - x = 241.164 to 242.604
   * - North
     - M5
     - ``ring_in_valid``
     -
     - x = 243.468
   * - North
     - M5
     - ``ring_in_sof``
     -
     - x = 244.332
   * - North
     - M5
     - ``ring_out``
     - 15:0
     - x = 245.196 to 246.636
   * - North
     - M5
     - ``ring_out_valid``
     -
     - x = 247.500
   * - North
     - M5
     - ``ring_out_sof``
     -
     - x = 248.364
   * - North
     - M5
     - ``status_tdata``
     - 127:0
     - x = 255.372 to 267.564
   * - North
     - M5
     - ``clk``
     -
     - x = 271.980
   * - North
     - M5
     - ``status_tkeep``
     - 15:0
     - x = 279.948 to 281.388
   * - North
     - M5
     - ``status_tlast``
     -
     - x = 282.252
   * - North
     - M5
     - ``status_tdest``
     - 2:0
     - x = 283.116 to 283.308
   * - North
     - M5
     - ``status_tvalid``
     -
     - x = 284.172
   * - North
     - M5
     - ``status_tready``
     -
     - x = 285.036
   * - West
     - M4
     - ``rel_ready``
     -
     - y = 126.300
   * - West
     - M4
     - ``rel_valid``
     -
     - y = 127.164
   * - West
     - M4
     - ``rel_data``
     - 31:0
     - y = 128.028 to 131.004
   * - West
     - M4
     - ``pdu_poll``
     - 7:0
     - y = 131.868 to 132.540
   * - West
     - M4
     - ``pdu_full``
     - 7:0
     - y = 133.404 to 134.076
   * - West
     - M4
     - ``pdu_ready``
     -
     - y = 134.940
   * - West
     - M4
     - ``pdu_valid``
     -
     - y = 135.804
   * - West
     - M4
     - ``pdu_data``
     - 95:0
     - y = 136.668 to 145.788
   * - East
     - M4
     - ``retx_ready``
     -
     - y = 130.620
   * - East
     - M4
     - ``retx_valid``
     -
     - y = 131.484
   * - East
     - M4
     - ``retx_data``
     - 95:0
     - y = 132.348 to 141.468
   * - South
     - M5
     - ``scan_en``
     -
     - x = 270.444
   * - South
     - M5
     - ``scan_in``
     - 7:0
     - x = 271.308 to 271.980
   * - South
     - M5
     - ``scan_out``
     - 7:0
     - x = 272.844 to 273.516

The west and east pins lie within the spine's height, at the ends of the spine that they serve.

Layers
~~~~~~

The block uses every metal layer over its whole area. Signals are routed on M2 to M7, and the top crosses the partitions only on M7. The supply mesh takes M1, M2, M5, M6, M7, M8 and M9, and M8 and M9 carry the block's supply only.

Partition abstract
~~~~~~~~~~~~~~~~~~

The partition LEF is a ``CLASS BLOCK`` of 122 x 122 um, and the top derives its die from the LEF's SIZE. Its signal pins are on M5 along its north edge, its supply pins are horizontal M6 straps (0.288 um, one of each net every 5.4 um), and it obstructs M1 to M6 and the threshold-voltage layers over its core. M7 and above are free, which is where the top's M7 straps join the M6 supply pins and where the top's signals cross. Along the north edge, from west to east, the pins are grouped as release, new PDU, command, ``clk``, ``rst_n`` and ``tick``, registers, scan and retransmission.

Supplies
--------

The block has one voltage domain with VDD and VSS. Its static drop budget is 2% per rail from the bump to the cell, shared as 0.5% in a partition and 1.5% at the top, because the two levels' drops add. The package and the bumps themselves are outside this budget.

.. list-table:: Supply grid
   :header-rows: 1
   :widths: 12 14 18 26 30

   * - Layer
     - Direction
     - Width (um)
     - Pitch of one net
     - Use
   * - M1, M2
     - horizontal
     - 0.018
     - each cell row
     - Cell rails, both levels
   * - M5
     - vertical
     - 0.12
     - 5.4 um
     - Straps in the spine, channels and partitions
   * - M6
     - horizontal
     - 0.288
     - 5.4 um
     - Straps in the spine and channels, and the partitions' supply pins
   * - M7
     - vertical
     - 0.544
     - 5.4 um
     - Straps over the whole die, joined to the partitions' M6 pins where they cross them
   * - M8
     - horizontal
     - 2.0
     - groups of three straps 5 um apart, one group every 40 um
     - Bump mesh
   * - M9
     - vertical
     - 2.0
     - groups of three straps 5 um apart, one group every 40 um
     - Bump mesh

The block's VDD and VSS pins are the ends of its M7, M8 and M9 straps at the die edge (M7 and M9 at the north and south edges, M8 at the west and east edges). Power is meant to enter from the bumps on M9, not through these pins.

Bumps
~~~~~

A supply bump of each net stands every 40 um along both axes, with the bumps of the other net halfway between in both directions. Each bump covers one group of three M9 straps and one group of three M8 straps of its net, and feeds the M9 straps at their nine crossings. The rows and columns of bumps are centred on the die with VSS first, and as many are placed as fit with every 16 um pad inside the die. The pads therefore keep 4 um from the west and east edges and 8 um from the south and north edges, and every bump has nine feed points.

The sign-off takes the supplies as ideal at exactly these crossings, so the bumps must stand on the centres below for its IR drop figures to hold. ``make lectoure_rlc-power-sources`` writes the points into the top's sign-off configuration from the floorplan with ``scripts/bump_sources.tcl``, and ``make signoff`` fails where the configuration and the layout differ.

.. list-table:: Bump centres of the 544 x 272 um die
   :header-rows: 1
   :widths: 10 25 25 12 28

   * - Net
     - Centre x (um)
     - Centre y (um)
     - Bumps
     - Feed points
   * - VDD
     - 32 + 40 i, i = 0 to 12
     - 36 + 40 j, j = 0 to 5
     - 78
     - 702
   * - VSS
     - 12 + 40 i, i = 0 to 13
     - 16 + 40 j, j = 0 to 6
     - 98
     - 882

.. generated by scripts/handoff/integration_tables.py from the build of the release run of release 2.0, at ``44da3fa``

.. list-table:: Power and static IR drop, sustained workload at TT, the release run of release 2.0, at ``44da3fa`` (estimates, see Figures on typical-only SRAM views)
   :header-rows: 1
   :widths: 40 45 15

   * - Figure
     - Release 2.0
     - Limit
   * - Whole block
     - 161.9 mW (about 231 mA at 0.70 V)
     -
   * - Eight partitions, of the whole block
     - 151.8 mW (18.97 mW each)
     -
   * - Top's own cells
     - 10.2 mW
     -
   * - SRAM macros of one partition
     - 13.3 mW
     -
   * - Top, VDD
     - 0.77% (5.37 mV at ``u_bearer6``, 339.009, 209.393 um)
     - 1.5%
   * - Top, VSS
     - 0.79% (5.56 mV at ``u_bearer4``, 71.073, 207.077 um)
     - 1.5%
   * - Partition, VDD, fed over its M6 pins
     - 0.24% (1.66 mV at ``clkbuf_leaf_1_clk``, 20.358, 101.250 um)
     - 0.5%
   * - Partition, VSS, fed over its M6 pins
     - 0.19% (1.36 mV at ``clkbuf_leaf_10_clk``, 86.778, 106.920 um)
     - 0.5%

The activity comes from a bench run without cell delays, so glitch power is left out. Each partition counts in the block's power with the 18.97 mW of the partition's own sign-off run.

Clocks
------

``clk`` enters at the centre of the north edge. Inside the block the partition clock pins have a branch of their own from the port. The flow adds delay buffers until the mean arrival of the spine registers is within 10 ps of the mean arrival of the partitions' registers, which it takes as the arrival at each partition clock pin plus the mean register arrival written with the partition's slow view, with placement parasitics. To the chip the block is one group of registers on ``clk`` and one on ``ring_clk``, each with a mean arrival behind its port.

Every port budget in the constraints is referred to that mean register arrival (``at_mean_arrival`` in the SDC), which assumes that the register outside the pin is clocked at the same time as the block's mean. The constraints take the mean over the top's own flops and latches, midway between each one's early and late arrival with the OCV derate. A neighbour that drives or captures ports of ``clk``, such as the PDCP engine or the MAC multiplexer, must therefore be balanced so that its registers receive the edge later than the block's ``clk`` pin by the mean arrival below. The same holds for ``ring_clk`` and the ring nodes on either side of the block.

The earliest and latest arrivals and the skews below are late arrivals without derates, as the own checks measure the tree (``scripts/clock_insertion.tcl``). At SS they equal the own checks' figures of the run. The figures at TT and FF, and the partition registers' arrival from the block's pin, were measured on the same netlists and parasitics by ``scripts/handoff/clock_arrival.tcl``, with the partitions' netlist and SPEF read into all eight copies.

.. generated by scripts/handoff/integration_tables.py from the build of the release run of release 2.0, at ``44da3fa``

.. list-table:: Clock arrival behind the block's clock pins (ps), the release run of release 2.0, at ``44da3fa``
   :header-rows: 1
   :widths: 52 12 12 12 12

   * - Figure
     - SS
     - TT
     - FF
     - Limit
   * - ``clk``, mean arrival at the top's 3,879 flops and latches, as the constraints take it (sign-off)
     - 434.6
     - 322.1
     - 258.9
     -
   * - ``clk``, largest distance of a port register from that mean, over 550 registers (sign-off)
     - 19.5
     - 17.0
     - 16.0
     - 62.5
   * - ``clk``, earliest to latest of the top's registers
     - 417.6 to 462.2
     - 307.2 to 344.9
     - 245.0 to 279.2
     -
   * - ``clk``, partition clock pins
     - 205.4 to 215.1
     - 161.6 to 171.1
     - 137.2 to 146.6
     -
   * - ``clk``, mean arrival at the 41,680 partition registers, midway between early and late as the constraints take it
     - 458.2
     - 351.0
     - 290.6
     -
   * - ``clk``, earliest to latest of all 45,559 register and 72 macro clock pins
     - 417.6 to 501.8
     - 307.2 to 386.1
     - 245.0 to 321.6
     - latest 595
   * - ``clk``, skew over all registers
     - 83.2
     - 78.9
     - 76.6
     - 100
   * - ``clk``, skew over the registers of one partition copy, largest of the eight
     - 59.1
     - 45.3
     - 39.5
     - 80
   * - ``ring_clk``, mean arrival at its 243 flops and latches, as the constraints take it (sign-off)
     - 194.8
     - 145.8
     - 120.3
     -
   * - ``ring_clk``, earliest to latest
     - 180.6 to 223.4
     - 136.5 to 174.1
     - 113.3 to 147.7
     -
   * - ``ring_clk``, largest distance of a port register from the mean, over 36 registers (sign-off)
     - 15.5
     - 10.7
     - 8.3
     - 500
   * - Clock slew at a register pin (sign-off)
     -
     - 45.2
     -
     - 60

.. generated by scripts/handoff/integration_tables.py from the build of the release run of release 2.0, at ``44da3fa``

.. list-table:: Clock arrival behind the partition's clock pin (ps), the release run of release 2.0, at ``44da3fa``
   :header-rows: 1
   :widths: 52 12 12 12 12

   * - Figure
     - SS
     - TT
     - FF
     - Limit
   * - Mean register arrival, as the constraints take it (sign-off)
     - 250.1
     - 183.7
     - 147.3
     -
   * - Mean register arrival, as written with the partition views for the top's clock tree
     - 242.2
     - 181.7
     - 147.6
     -
   * - Largest distance of a port register from the mean, over 640 registers (sign-off)
     - 28.6
     - 23.1
     - 20.5
     - 62.5
   * - Earliest to latest of the 5,210 register and 9 macro clock pins
     - 225.9 to 286.0
     - 166.5 to 211.5
     - 132.2 to 171.3
     - latest 350
   * - Skew over the registers
     - 59.2
     - 45.0
     - 39.1
     - 80
   * - Clock slew at a register pin (sign-off)
     -
     - 47.0
     -
     - 60

The flow balanced the two means with placement parasitics and with the mean arrival written with the partition's slow view, 242.2 ps, against 250.1 ps in the partition's sign-off. In the routed block the partition registers' mean is later than the spine's by more than the flow's 10 ps, as the table below gives. The port budgets refer to the spine's registers alone, which drive and capture every port, and the paths between the spine and the partitions are timed by both sign-off levels and by the flat timing.

.. generated by scripts/handoff/integration_tables.py from the build of the release run of release 2.0, at ``44da3fa``

.. list-table:: Balance against the block's neighbours (ps), the release run of release 2.0, at ``44da3fa``
   :header-rows: 1
   :widths: 16 28 28 28

   * - Corner
     - Neighbour register after the block's clk pin
     - Ring node register after the block's ring_clk pin
     - Partition registers' mean after the top's
   * - SS
     - 434.6
     - 194.8
     - +23.6
   * - TT
     - 322.1
     - 145.8
     - +28.8
   * - FF
     - 258.9
     - 120.3
     - +31.6

The mean arrival falls from SS to FF by 175.7 ps for ``clk`` and by 74.4 ps for ``ring_clk``. A balance made at one corner holds at the others only if the neighbour's clock tree scales in the same ratio (0.596 for ``clk`` from SS to FF), and any difference is skew in the chip's budget.

The distance limit of a port register from the mean is 500 ps in ``shift`` mode. In ``shift`` mode both clocks run at 10 ns, and the clock trees are the same as in ``func``.

Port budgets
------------

Each functional port of ``clk`` is launched from or captured in a flop beside its pin. A budget is the part of the period that the outside takes, given as the maximum input or output delay against the mean register arrival. The minimum delays are 0 ps, the driver is ``BUFx4_ASAP7_75t_R`` and the load is 5 fF. The setup uncertainty is 40 ps and the hold uncertainty 10 ps on both clocks in both modes.

.. list-table:: Port budgets of the constraints (ps)
   :header-rows: 1
   :widths: 18 34 12 12 12 12

   * - Interface
     - Ports
     - Clock
     - ``func``
     - ``shift``
     - Left to the block in ``func``
   * - STATUS
     - ``status_*``
     - ``clk``
     - 650
     - 4,000
     - 600
   * - New PDU
     - ``pdu_data``, ``pdu_valid``, ``pdu_ready``, ``pdu_full``, ``pdu_poll``
     - ``clk``
     - 450
     - 4,000
     - 800
   * - Release
     - ``rel_data``, ``rel_valid``, ``rel_ready``
     - ``clk``
     - 550
     - 4,000
     - 700
   * - Retransmission
     - ``retx_data``, ``retx_valid``, ``retx_ready``
     - ``clk``
     - 500
     - 4,000
     - 750
   * - Scan
     - ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk``
     - 500
     - 4,000
     - 750
   * - Register ring
     - ``ring_in*``, ``ring_out*``
     - ``ring_clk``
     - 4,000
     - 4,000
     - 6,000
   * - Resets
     - ``rst_n``, ``ring_rst_n``
     - none
     - 1,250 from the pin to the first synchronizer stage
     - 1,250
     -

The scan budget is 40% of the ``clk`` period in each mode, and every ``clk`` port takes 40% of the 10 ns period in ``shift``. ``scan_en`` is held at 0 in ``func`` and at 1 in ``shift`` by case analysis, so the sign-off does not time its transitions. The flow times them as a multicycle path of eight core periods, which is one shift period, so ``scan_en`` must change at least one shift period before the first clock edge that depends on its new value. Inside the block, every partition port gives 500 ps to the spine register that drives or captures it, in both modes. The partition's scan ports give 650 ps in ``func``, because they are driven from the block's scan pins through two buffers and a wire across the spine rather than from a spine register. In ``func`` the paths from ``scan_in`` are multicycle paths of eight core periods, because ``scan_en`` = 0 deselects the SI pins that they reach.

The port slacks below were found with each port searched on its own, with ``find_timing_paths -from`` an input or ``-to`` an output on the routed top with its SPEF and the partition views, one corner a session (setup at SS, hold at FF). A port path that lies behind a worse path to the same endpoint is therefore seen, which the sign-off's timing tables, keeping the worst path of each endpoint, do not show. In this run the hold slack at FF of ``rel_ready`` is +23.8 ps (to ``u_release_merge.u_root.u_output.out_data[6]``) and of ``retx_ready`` +20.6 ps (to ``u_retx_merge.u_root.u_output.out_data[74]``), and both are the worst input hold of their interface. The worst input setup path and the worst output paths agree with the sign-off's.

.. generated by scripts/handoff/integration_tables.py from the build of the release run of release 2.0, at ``44da3fa``

.. list-table:: Worst port slack in ``func`` (ps), each port searched on its own, the release run of release 2.0, at ``44da3fa``
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Interface
     - Input setup, SS
     - Output setup, SS
     - Input hold, FF
     - Output hold, FF
   * - STATUS
     - +59.5 (``status_tkeep[13]``)
     - +270.4 (``status_tready``)
     - +23.3 (``status_tdata[67]``)
     - +137.4 (``status_tready``)
   * - New PDU
     - +268.9 (``pdu_data[95]``)
     - +241.5 (``pdu_poll[7]``)
     - +38.8 (``pdu_data[50]``)
     - +49.9 (``pdu_full[1]``)
   * - Release
     - +323.0 (``rel_ready``)
     - +415.0 (``rel_data[18]``)
     - +23.8 (``rel_ready``)
     - +49.6 (``rel_data[1]``)
   * - Retransmission
     - +236.0 (``retx_ready``)
     - +445.9 (``retx_data[94]``)
     - +20.6 (``retx_ready``)
     - +71.9 (``retx_data[52]``)
   * - Scan
     - +8,834.4 (``scan_in[4]``)
     - +392.6 (``scan_out[7]``)
     - +185.1 (``scan_in[7]``)
     - +92.6 (``scan_out[2]``)
   * - Register ring
     - +5,618.8 (``ring_in[8]``)
     - +5,571.7 (``ring_out[9]``)
     - +72.9 (``ring_in[7]``)
     - +134.4 (``ring_out_sof``)
   * - Resets
     - +569.8 (``rst_n``)
     -
     - not timed
     -

.. generated by scripts/handoff/integration_tables.py from the build of the release run of release 2.0, at ``44da3fa``

.. list-table:: Worst port slack in ``shift`` (ps), each port searched on its own, the release run of release 2.0, at ``44da3fa``
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Interface
     - Input setup, SS
     - Output setup, SS
     - Input hold, FF
     - Output hold, FF
   * - STATUS
     - +5,459.5 (``status_tkeep[13]``)
     - +5,670.4 (``status_tready``)
     - +23.3 (``status_tdata[67]``)
     - +137.4 (``status_tready``)
   * - New PDU
     - +5,468.9 (``pdu_data[95]``)
     - +5,441.5 (``pdu_poll[7]``)
     - +38.8 (``pdu_data[50]``)
     - +49.9 (``pdu_full[1]``)
   * - Release
     - +5,623.0 (``rel_ready``)
     - +5,715.0 (``rel_data[18]``)
     - +23.8 (``rel_ready``)
     - +49.6 (``rel_data[1]``)
   * - Retransmission
     - +5,486.0 (``retx_ready``)
     - +5,695.9 (``retx_data[94]``)
     - +20.6 (``retx_ready``)
     - +71.9 (``retx_data[52]``)
   * - Scan
     - +5,334.4 (``scan_in[4]``)
     - +5,642.6 (``scan_out[7]``)
     - +185.1 (``scan_in[7]``)
     - +92.6 (``scan_out[2]``)
   * - Register ring
     - +5,618.8 (``ring_in[8]``)
     - +5,571.7 (``ring_out[9]``)
     - +72.9 (``ring_in[7]``)
     - +134.4 (``ring_out_sof``)
   * - Resets
     - +569.8 (``rst_n``)
     -
     - not timed
     -

The reserved bits have no timed path: ``pdu_data[92:53]`` are read by no register, and ``rel_data[28:20]`` and ``retx_data[92:72]`` are tied to 0. ``scan_en`` is held by case analysis in both modes. The resets are timed for setup only, by their maximum delay of one core period, and their hold is cut. In ``func`` the scan inputs are multicycle paths of eight core periods, so their setup slack is large.

Resets
------

``rst_n`` resets the core and ``ring_rst_n`` the register ring. Both are active low and asynchronous at the pins, and each pin reaches only the first stages of two ``sync_2ff`` synchronizers, one in each clock domain. No other flop has an asynchronous reset, because no ASAP7 scan flop has one. The constraints bound each reset pin by a maximum delay of one core period, ignoring clock latency, and cut its hold check.

To reset the block, both clocks are started, both resets are held low for at least 40 ns, and both are released. A reset takes effect only while the clocks of the domains that it clears are running, and ``rst_n`` also clears the ring side of the register crossing, so ``ring_clk`` must run during ``rst_n`` as well. Either reset can also be applied alone, with the effects given in the interface specification, section Resets. The valid and ready outputs of each domain are low from the fourth edge of its clock after its reset pin falls (interface specification, section Resets).

.. list-table:: Resets
   :header-rows: 1
   :widths: 14 10 34 16 26

   * - Reset
     - Domain
     - Synchronizers
     - Minimum low
     - Outputs active after release
   * - ``rst_n``
     - ``clk``
     - ``u_reset_pipe.u_core_sync`` on ``clk``, ``u_reset_pipe.u_core_to_ring`` on ``ring_clk``
     - 40 ns
     - within 16 ``clk`` cycles
   * - ``ring_rst_n``
     - ``ring_clk``
     - ``u_reset_pipe.u_ring_sync`` on ``ring_clk``, ``u_reset_pipe.u_ring_to_core`` on ``clk``
     - 40 ns
     - within 16 ``ring_clk`` cycles

The 40 ns of ``rst_n`` is the sum of its steps in series, 10 ns in the core (edge phase, synchronizer, the two ``reset_pipe`` stages, the partition's input register and two cycles low at the partition) and 30 ns for the synchronizer into ``ring_clk``. The steps of ``ring_rst_n`` add to 35 ns, and it is specified at 40 ns as well. The derivation is in the specification, section Resets and crossings.

.. generated by scripts/handoff/integration_tables.py from the build of the release run of release 2.0, at ``44da3fa``

.. list-table:: Reset checks, the release run of release 2.0, at ``44da3fa``
   :header-rows: 1
   :widths: 55 45

   * - Check
     - Result
   * - Top bench, ``resets`` run (each reset alone and both, at the minimum length), on the RTL and the synthesized and final netlists
     - Pass, the netlists from four start states (seed1, seed2, seed3, ones)
   * - Partition bench, ``reset`` run, on the RTL and both netlists
     - Pass
   * - Four-state reset simulation of the RTL in Icarus, both resets low for 40 ns from an unknown state (own checks, ``scripts/reset_xsim.sh``)
     - 0 unknown control and 0 unknown data outputs in 800 ``clk`` and 100 ``ring_clk`` samples
   * - Reset crossings found by the sign-off's crossing check
     - 4, each into the first stage of a listed synchronizer

Scan
----

Every flop of both levels is a scan flop, and every clock gate has its test enable on ``scan_en``. In shift, ``scan_en`` is 1 and both ``clk`` and ``ring_clk`` run at 10 ns (100 MHz). Chain i runs from ``scan_in[i]`` through chain i of ``u_bearer0`` to ``u_bearer7`` in that order, then through the top's own flops in an east and a west segment, to ``scan_out[i]``. Each chain starts and ends on a ``BUFx4_ASAP7_75t_R`` beside its port, and one more stands beside each partition scan input. A segment with an odd number of flops ends on an inverter, because ``SDFH`` has only an inverting output, so every chain shifts its data through unchanged. Inside a partition, chain i runs between the partition's ``scan_in[i]`` and ``scan_out[i]``, and all its flops are on ``clk``.

.. generated by scripts/handoff/integration_tables.py from the build of the release run of release 2.0, at ``44da3fa``

.. list-table:: Scan chains of the release run of release 2.0, at ``44da3fa``, from the scan stitch of both flows
   :header-rows: 1
   :widths: 10 14 15 14 15 14 18

   * - Chain
     - One partition
     - Eight partitions
     - Top, clk
     - Top, ring_clk
     - Total
     - Lockup latches
   * - 0
     - 651
     - 5,208
     - 484
     - 242
     - 5,934
     - 2
   * - 1
     - 651
     - 5,208
     - 485
     - 0
     - 5,693
     - 0
   * - 2
     - 651
     - 5,208
     - 485
     - 0
     - 5,693
     - 0
   * - 3
     - 652
     - 5,216
     - 485
     - 0
     - 5,701
     - 0
   * - 4
     - 651
     - 5,208
     - 484
     - 0
     - 5,692
     - 0
   * - 5
     - 651
     - 5,208
     - 485
     - 0
     - 5,693
     - 0
   * - 6
     - 651
     - 5,208
     - 485
     - 0
     - 5,693
     - 0
   * - 7
     - 652
     - 5,216
     - 485
     - 0
     - 5,701
     - 0
   * - All
     - 5,210
     - 41,680
     - 3,878
     - 242
     - 45,800
     - 2

The own checks traced the same eight chains through both final netlists, and a full load or unload takes as many shift cycles as the longest chain has flops.

The ``ring_clk`` flops all sit on chain 0, as one run after the first flop of its west segment, so that the latch ahead of them is fed by a top register and not by a partition's late output. A lockup latch is open while its launching clock is low, so the flop behind it captures the bit that the other clock launched only while the rising edges of the two clocks stay within about half a shift period of each other. In shift, ``clk`` and ``ring_clk`` must therefore be driven from one source at the same 10 ns period, with their rising edges together at the block's pins. The shift constraints time the two lockup transfers with both clocks so driven, and the skew that the chain tolerates between the two pins is the worst of their slacks. On the build of release 2.1's run 6, at ``b31fd2a``, ``scripts/handoff/lockup_slacks.tcl`` gave hold slacks of +5,267.3 ps (``clk`` to ``ring_clk``) and +4,782.6 ps (``ring_clk`` to ``clk``) at SS and +5,147.4 and +4,871.2 ps at FF, and setup slacks against the 10 ns shift period of +4,558.6 and +5,044.7 ps at SS and +4,730.4 and +5,006.1 ps at FF. The chain therefore tolerates ``ring_clk`` up to 5.01 ns later or 4.56 ns earlier than ``clk`` at the pins.

.. list-table:: Lockup latches
   :header-rows: 1
   :widths: 22 24 14 40

   * - Instance
     - Cell
     - Clock
     - Place in chain 0
   * - ``scan_lockup_0_0``
     - ``DLLx1_ASAP7_75t_R``
     - ``clk``
     - Ahead of the first ``ring_clk`` flop
   * - ``scan_lockup_0_1``
     - ``DLLx1_ASAP7_75t_R``
     - ``ring_clk``
     - After the last ``ring_clk`` flop, where the chain returns to ``clk``

.. generated by scripts/handoff/integration_tables.py from the build of the release run of release 2.0, at ``44da3fa``

.. list-table:: Shift checks, the release run of release 2.0, at ``44da3fa``
   :header-rows: 1
   :widths: 55 45

   * - Check
     - Result
   * - Shift time of the longest chain (5,934 flops) at 100 MHz
     - 59.34 us
   * - Top sign-off, ``shift`` mode, setup at SS
     - +569.8 (``rst_n`` to its synchronizer)
   * - Top sign-off, ``shift`` mode, worst output setup at SS
     - +5,441.5 (``pdu_poll[7]``)
   * - Top, ``shift`` mode, worst scan input setup at SS (each port searched on its own)
     - +5,334.4 (``scan_in[4]``)
   * - Top sign-off, ``shift`` mode, hold at FF
     - +19.5 (``u_status_parser.port_beat[122]`` to ``u_status_parser.slot_data[270]``)
   * - Partition sign-off, ``shift`` mode, setup at SS and hold at FF
     - +8,773.4 and +12.2
   * - Flat timing across the hierarchy, ``shift`` mode, setup (own checks, ``scripts/flat_timing.sh``)
     - +537.6 at SS and +793.0 at FF
   * - Flat timing across the hierarchy, ``shift`` mode, hold (own checks)
     - +46.4 at SS and +12.6 at FF
   * - Scan shift simulation of both final netlists without cell delays (own checks, ``scripts/scan_shift.sh``)
     - 8 chains, 45,800 flops, 2,192 bits checked, 0 errors

The SRAM models take a clock edge without an access as an error. In shift, ``scan_en`` holds every clock gate open, so the models leave that check out when the simulation passes ``+scan_shift``.

Register ring
-------------

The register ring reaches the top registers and the registers of each partition. Its pins are on the north edge, west of the STATUS pins, and run on ``ring_clk``, which is asynchronous to ``clk``. The frame format, the registers and the rules of the ring master are in the interface specification, sections Registers and Register ring.

.. list-table:: Register ring at the chip level
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Node number of the block
     - 0x01
   * - Targets
     - 0 to 7 for the partitions, 8 for the top
   * - Clock
     - ``ring_clk``, 10 ns
   * - Pass-through delay of a word
     - One ``ring_clk`` cycle, or up to three while a response frame is leaving
   * - Requests outstanding to the node
     - At most one

The ring crosses into ``clk`` in the register bridge by a four-phase request and acknowledge, each on a ``sync_2ff``. Address, write data and read data are held in registers without reset that load only while the handshake is idle. The constraints bound every path between the two clocks to one core period, ignoring clock latency. In ``func`` they cut the hold check of every such path. In ``shift`` they cut it only on paths that end at a D pin, which ``scan_en`` deselects, and time the lockup transfers of chain 0 for hold.

.. generated by scripts/handoff/integration_tables.py from the build of the release run of release 2.0, at ``44da3fa``

.. list-table:: Crossings found by the sign-off's crossing check in ``func``, the release run of release 2.0, at ``44da3fa``
   :header-rows: 1
   :widths: 20 40 25 15

   * - Scheme
     - From
     - Clocks
     - Crossings
   * - Reset
     - ``ring_rst_n``, ``rst_n``
     - asynchronous to clk, asynchronous to ring_clk
     - 4
   * - Synchronizer
     - ``u_reg_bridge.acknowledge``, ``u_reg_bridge.request``
     - clk to ring_clk, ring_clk to clk
     - 2
   * - Qualified data
     - ``u_reg_bridge.rdata_hold``, ``u_reg_bridge.transfer_address``, ``u_reg_bridge.transfer_target``, ``u_reg_bridge.transfer_wdata`` and 1 more
     - clk to ring_clk, ring_clk to clk
     - 43

SRAM release
------------

The block is built on the new SRAM release, which withdraws ``fakeram_256x64``. The release has a LEF and one typical NLDM Liberty of each macro, and neither a GDS nor a usable simulation model. The project keeps its own simulation models with the Liberty's pin names, used only in simulation.

.. list-table:: SRAM macros
   :header-rows: 1
   :widths: 24 18 14 10 34

   * - Macro
     - Size (um)
     - Per partition
     - In the block
     - Use
   * - ``fakeram7_128x64``
     - 16.72 x 21.60
     - 8
     - 64
     - Window banks, single port
   * - ``fakeregfile_128x64``
     - 8.36 x 33.60
     - 1
     - 8
     - Retransmission queue, ``wclk`` and ``rclk`` both on ``clk``

Because the release has no GDS of either macro, the block's GDS holds the 72 macros as empty cells, and their layout must come from outside this release. DRC and LVS took them as their LEF pins. The sign-off adds 0.6 mW for each ``fakeram7_128x64`` and 0.8 mW for each ``fakeregfile_128x64`` to what their Liberty states.

Kit setup
~~~~~~~~~

``kit/setup.sh OUTPUT_DIR`` writes ``macros.mk``, the list of macro views that the flow reads, from the platform in ``$PLATFORM_DIR`` or ``$FLOW_HOME/platforms/asap7``. The Makefile makes ``build/kit/macros.mk`` with it.

.. list-table:: ``macros.mk``
   :header-rows: 1
   :widths: 30 70

   * - Variable
     - Value
   * - ``MACRO_NAMES``
     - ``fakeram7_128x64 fakeregfile_128x64``
   * - ``MACRO_LEFS``
     - The platform's LEF of each macro
   * - ``MACRO_LIBS``
     - The platform's NLDM Liberty of each macro, which serves every corner
   * - ``MACRO_GDS_ALLOW_EMPTY``
     - ``fake.*``, since neither macro has a GDS

The script fails without ``FLOW_HOME``, on an output folder inside the repository but outside ``build/``, on a LEF or Liberty that is missing, empty or does not define its macro, and on a list that names ``fakeram_256x64``. A failed run leaves no list behind. ``scripts/check_withdrawn_shape.sh`` fails on any netlist or list that names the withdrawn macro, and CI runs it on the kit list and the synthesized netlists of both levels, and on a small netlist that it must fail.

Figures on typical-only SRAM views
----------------------------------

The macros have timing and power only at the typical corner. They are used at SS and FF with a 10% derate, so every figure that passes through a macro is an estimate, and so is the read budget of the update pipeline's cycle 2 (specification, section Update pipeline).

.. generated by scripts/handoff/integration_tables.py from the build of the release run of release 2.0, at ``44da3fa``

.. list-table:: Figures that rest on the typical-only views, the release run of release 2.0, at ``44da3fa`` (all estimates)
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - Release 2.0 (ps unless given)
     - How the typical view enters
   * - Partition setup and hold at SS and FF
     - +23.4 and +38.7 at SS, +368.1 and +12.2 at FF
     - Macro arcs and checks from the typical Liberty with the 10% derate
   * - Minimum period of the queue macro's read clock
     - +1,093 of slack at every corner
     - Check from the typical Liberty
   * - Top setup, hold and port slack, at every corner
     - +59.5 setup at SS, +19.4 hold at FF
     - Through the partition's Liberty views, which are written from the same macro arcs
   * - Flat timing across the hierarchy
     - +19.1 setup at SS, +12.9 hold at FF
     - Macro arcs as in the partition
   * - Clock arrival and skew that include the 72 macro clock pins
     - latest 501.8 at the block, 286.0 in a partition
     - Clock pin loads from the typical view
   * - Power of the partition and the block
     - 18.97 and 161.9 mW
     - Macro power from the typical Liberty plus 0.6 and 0.8 mW a macro
   * - Static IR drop of both levels
     - 0.24% and 0.79%, worst rail
     - Follows from that power

The outline, pins, grid, bump centres, DRC, LVS, the scan chains and the bench results do not depend on the macros' timing or power views.

Sign-off status and open items
------------------------------

.. generated by scripts/handoff/integration_tables.py from the build of the release run of release 2.0, at ``44da3fa``

.. list-table:: Sign-off of the release run of release 2.0, at ``44da3fa``
   :header-rows: 1
   :widths: 40 30 30

   * - Run
     - Verdict
     - Checks not passed
   * - Partition sign-off (``signoff run signoff/rlc_window.toml``)
     - SIGNOFF PASS, 28 checks passed
     - None
   * - Partition release run on the same build (``--release``)
     - SIGNOFF PASS, 29 checks passed
     - None
   * - Top sign-off (``signoff run signoff/lectoure_rlc.toml``)
     - SIGNOFF PASS, 29 checks passed
     - None
   * - Top release run on the same build (``--release``)
     - SIGNOFF PASS, 30 checks passed
     - None
   * - Own checks (``scripts/ownchecks.sh``)
     - 9 of 9 checks passed
     - None

Both partition runs read the same routed partition, and the top's runs read the partition through its views and its report. Releases 1.1 and 1.2 were signed off by their own runs, as their run records give.

.. generated by scripts/handoff/integration_tables.py from the build of the release run of release 2.0, at ``44da3fa``

.. list-table:: Flat timing across the hierarchy (own checks, ``scripts/flat_timing.sh``), the release run of release 2.0, at ``44da3fa``
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - SS
     - FF
   * - ``func``, setup
     - +19.1
     - +242.1
   * - ``func``, hold
     - +34.5
     - +12.9
   * - ``shift``, setup
     - +537.6
     - +793.0
   * - ``shift``, hold
     - +46.4
     - +12.6

The own checks time the hierarchy flat, with the partition's netlist and SPEF read into all eight copies. In ``func`` they also check that each scan input reaches only SI pins of its chain's first flops, which the multicycle path of the scan inputs needs.

.. list-table:: Open items, the release run of release 2.0, at ``44da3fa``
   :header-rows: 1
   :widths: 32 40 28

   * - Item
     - Figure
     - Status
   * - Hold margin of the partition
     - +12.2 ps at FF, with 4,635 hold buffers from the clock tree stage
     - Met. The registers behind the new clock gates lost their hold multiplexer, so their data paths are short.
   * - Clock tree of the partition
     - Skew 59.2 ps against 80 ps, clock slew at TT 47.0 ps against 60 ps
     - Met. Both rose with the number of clock gates.
   * - Spine and partition registers
     - Partition registers' mean 23.6 ps (SS) to 31.6 ps (FF) after the spine's, against the flow's aim of 10 ps
     - Timed by both levels and flat. The port budgets refer to the spine alone.
   * - Last area changes (one-level selects and further clock gates)
     - Reviewed after the release run, with no fault found (design review, section Review of the selects and further clock gates). A ``scan_en`` pulse during functional traffic loads 0 into some gated registers, which the interface excludes.
     - No capture-mode simulation
   * - Outline sizing
     - The placed standard cells grow by 12.9% to the routed partition, against the 8% of the sizing rule
     - The outline stayed at 122 um, with 54.2% routed utilization

Some checks did not run, or ran only in part.

.. generated by scripts/handoff/integration_tables.py from the build of the release run of release 2.0, at ``44da3fa``

.. list-table:: Checks left out or partial, the release run of release 2.0, at ``44da3fa``
   :header-rows: 1
   :widths: 24 76

   * - Check
     - Extent
   * - Macro timing and power
     - Typical-only views, so every figure through a macro is an estimate
   * - Macro layout
     - None in the GDS
   * - DRC
     - Ran on 308 of the top's 1,540 windows and on 36 of the partition's 169. The markers in the rules that stock blocks also break (280,815 in 17 rules at the top and 13,073 in 16 rules in the partition) were not judged.
   * - LVS
     - Metal and vias traced to the cells' pins, because the kit has no LVS deck, and no device extracted. The partitions were not traced inside at the top.
   * - Antennas
     - Not checked, because the kit has no antenna rules
   * - Partition RTL comparison
     - Not a full proof. 32 of 17,167 compare points rest on 64 random runs of 20,000 cycles, which found no difference. 56 macro write-data inputs that the RTL leaves unknown in those runs were not compared there.
   * - Mutants at the top
     - 17 drawn mutants were set aside by rule, without proof, and redrawn. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode.
   * - Crossings
     - Searched in ``func`` only, because ``shift`` only shifts the chains, and for structure only. Gray coding, pulse widths and the stability of the data are left to the bench.
   * - Scan capture
     - No capture mode is constrained (only ``func`` and ``shift``). The equivalence checks compared the netlists with ``scan_en`` at 0, and the chains were checked by a simulation without cell delays.

