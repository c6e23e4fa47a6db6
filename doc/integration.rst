Integration
===========

``lectoure_rlc`` is delivered as a hard block of 544 x 272 um in the ASAP7 PDK, timed for ``clk`` at 800 MHz and ``ring_clk`` at 100 MHz. It contains the spine logic of the top level and eight placements of the hardened window partition ``rlc_window`` (``u_bearer0`` to ``u_bearer7``), each with eight ``fakeram7_128x64`` banks and one ``fakeregfile_128x64`` queue. The block has one supply pair (VDD and VSS) fed from bumps over its own M8 and M9 mesh, two clocks, two asynchronous resets, eight scan chains and the register ring. Its ports, registers and protocols are given in the interface specification and are not repeated here.

Releases 1.1 and 1.2 are signed off at both levels. In the closure run for release 1.1, whose sign-off runs were made at commit ``025b9d2`` on the layouts of that run's ``make signoff``, the partition passed all 28 of its checks and the top all 29 of its own, ``levels`` among them. The partition's ``--release`` run on the same build passed with 29 checks. The top's ``--release`` run on that build passed with 30 checks, and the project's own checks passed. An uninterrupted ``make signoff`` from a clean clone at commit ``a4b9907`` repeated that run, with both ``--release`` runs on its build, and gave the same verdicts and the same figures, so every figure below holds for both. The verdicts and the remaining open items are listed at the end of this document. Every measured figure below stands in a table that names the run that made it. Where the closure run gave no counterpart, the figure of the release 1.0 run (commit ``48d0404``) is kept and named as such.

Release 2.0
-----------

Release 2.0 takes area and power out of the partition at unchanged function. The write buffer has 14 entries, the register arrays that are written in few cycles and several registers of ``update_pipe`` and the NACK skid buffer have clock gates, and the release FIFO keeps its entries in an even and an odd half (specification, sections Window store and Register clock gates). The partition's flat synthesis falls from 44,919 to 34,478 cells and its outline from 128 x 128 um to 122 x 122 um, so the block's outline falls from 568 x 284 um to 544 x 272 um (specification, Floorplan). Every supply bump now has its pad inside the die (see Bumps), and the top's clock leaves are cut to the tree's 25 um cluster setting on both axes. The ports, the register map, the order of the pins along each edge, and the protocols, latency and rates of the interface specification are unchanged.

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

The sentences and tables of this document that give a figure of a layout run (pin positions, timing, clock arrival, power, IR drop, scan chain lengths and the sign-off verdicts) name the run of release 1.0, 1.1 or 1.2 that made it, and hold that release's figures until the layout run of release 2.0 replaces them. Release 2.0 is signed off by its release run, one ``make signoff SIGNOFF_RECORD=--record`` from a clean clone at commit ``44da3fa``, whose figures and the first layout run's are given in the run record Area recovery for release 2.0. Its hand-off views are written by ``make handoff`` on that run's build.

Release 1.2
-----------

Release 1.2 changes the partition's t-PollRetransmit logic by ECO on the signed-off layout of release 1.1. A good ACK_SN above POLL_SN now stops the timer whatever the order of the ACK and a poll retransmission's restart, and that restart makes the retransmitted SN POLL_SN (interface specification, Poll). Nothing else in the function changes, and the register map, pin list, pin order, outline, placement of every unchanged cell and the clock tree of the partition stay as released. The top's own layout does not change. Its GDS is streamed again from the released DEF with the ECO'd partition in all eight places.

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
     - 884 cells added and 357 removed in the partition, and their nets routed again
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

For release 1.2, ``make handoff`` on the build of the release run wrote the same 26 files from the ECO'd layouts and read every one back as before, and its manifest names the release and the patch. In the closure run for release 1.1, ``make handoff`` on the signed-off build wrote 26 files and listed them in its manifest. Every one was read back by the tool that uses it, except ``kit/setup.sh`` and the ``macros.mk`` that it wrote, whose listed views were read back instead.

The corners are SS (0.63 V, 100 C), FF (0.77 V, 0 C) and TT (0.70 V, 25 C). OCV is 5% at every corner, and the SRAM macros carry a 10% derate because their only view is typical.

Outline
-------

Two rows of four partitions face a horizontal spine that runs the width of the die. The south row (bearers 0 to 3) is placed R0 and the north row (bearers 4 to 7) is mirrored about the x axis (MX, FS in DEF), so that every partition's pins face the spine. The spine holds the top's own cells and carries its horizontal buses. The column pitch is rounded down to whole M5 tracks, so the channels come out slightly under their planned width.

.. list-table:: Outline of release 2.0 as planned, and of release 1.1 as placed in its closure run (commit ``025b9d2``), with the partition corners and the spine's edges from the release 1.0 run of ``make signoff`` (commit ``48d0404``)
   :header-rows: 1
   :widths: 46 27 27

   * - Quantity
     - Planned, release 2.0
     - As placed, release 1.1
   * - Die
     - 544 x 272 um
     - 568 x 284 um
   * - Core inset from the die edge
     - 1.08 um
     - 1.08 um
   * - Partition
     - 122 x 122 um
     - 128 x 128 um
   * - Channel between partition columns
     - at most 12 um
     - 11.968 um
   * - Spine
     - 20 um
     - 20.230 um, from y = 131.780 to 152.010 um
   * - Partition columns, west edge x
     -
     - 10.080, 150.048, 290.016, 429.984 um
   * - Partition rows, south edge y
     -
     - 3.780 um (R0), 152.010 um (MX)

Pins
~~~~

Every signal pin stands on the die edge, and the port buffer of every input is placed beside its pin. Pins on the north and south edges are on M5, 0.024 um wide and 0.192 um deep. Pins on the west and east edges are on M4, 0.024 um wide and 0.192 um deep. The bits of a bus run in increasing index from west to east or from south to north, and buses are listed below in their order along the edge.

.. list-table:: Signal pins in the routed DEF of the release 1.0 run of ``make signoff`` (commit ``48d0404``)
   :header-rows: 1
   :widths: 10 8 52 30

   * - Edge
     - Layer
     - Ports in order
     - Span along the edge
   * - North
     - M5
     - ``rst_n``, ``ring_clk``, ``ring_rst_n``, ``ring_in``, ``ring_in_valid``, ``ring_in_sof``, ``ring_out``, ``ring_out_valid``, ``ring_out_sof``
     - x = 250.572 to 260.364 um
   * - North
     - M5
     - ``status_tdata``
     - x = 267.372 to 279.564 um
   * - North
     - M5
     - ``clk``
     - x = 283.980 um
   * - North
     - M5
     - ``status_tkeep``, ``status_tlast``, ``status_tdest``, ``status_tvalid``, ``status_tready``
     - x = 291.948 to 297.036 um
   * - West
     - M4
     - ``rel_ready``, ``rel_valid``, ``rel_data``, ``pdu_poll``, ``pdu_full``, ``pdu_ready``, ``pdu_valid``, ``pdu_data``
     - y = 132.156 to 151.644 um
   * - East
     - M4
     - ``retx_ready``, ``retx_valid``, ``retx_data``
     - y = 136.476 to 147.324 um
   * - South
     - M5
     - ``scan_en``, ``scan_in``, ``scan_out``
     - x = 282.444 to 285.516 um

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

.. list-table:: Power and static IR drop, sustained workload at TT, closure run for release 1.1 (commit ``025b9d2``)
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Measured
     - Limit
   * - Whole block
     - 214.6 mW (about 307 mA at 0.70 V)
     -
   * - Eight partitions, of the whole block
     - 204.6 mW (25.57 mW each)
     -
   * - SRAM macros of one partition
     - 13.3 mW
     -
   * - Top, VDD
     - 1.03% (7.22 mV at ``u_bearer1``, 214.04, 67.86 um)
     - 1.5%
   * - Top, VSS
     - 0.81% (5.67 mV at ``u_bearer4``, 74.07, 216.32 um)
     - 1.5%
   * - Partition, VDD and VSS, fed over its M6 pins
     - 0.22% (1.55 mV) and 0.19%
     - 0.5%

The activity comes from a bench run without cell delays, so glitch power is left out.

Clocks
------

``clk`` enters at the centre of the north edge. Inside the block the partition clock pins have a branch of their own from the port, and delay buffers bring the mean arrival of the spine registers within 10 ps of the mean arrival of the partitions' registers, not of their clock pins. To the chip the block is therefore one group of registers on ``clk`` and one on ``ring_clk``, each with a mean arrival behind its port.

Every port budget in the constraints is referred to that mean register arrival (``at_mean_arrival`` in the SDC), which assumes that the register outside the pin is clocked at the same time as the block's mean. A neighbour that drives or captures ports of ``clk``, such as the PDCP engine or the MAC multiplexer, must therefore be balanced so that the block's ``clk`` pin receives the edge earlier than the neighbour's registers by the mean arrival below. The same holds for ``ring_clk`` and the ring nodes on either side of the block. The mean differs between corners, so a balance made at one corner leaves the difference at the others as skew in the chip's budget.

.. list-table:: Clock arrival behind the block's clock pins (ps), closure run for release 1.1 (commit ``025b9d2``), except the rows that name the release 1.0 run (commit ``48d0404``)
   :header-rows: 1
   :widths: 52 12 12 12 12

   * - Figure
     - SS
     - TT
     - FF
     - Limit
   * - ``clk``, mean register arrival (top sign-off)
     - 425.5
     - 320.2
     - 260.0
     -
   * - ``clk``, largest distance of a port register from the mean, over 549 registers (top sign-off)
     - 38.0
     - 37.3
     - 37.6
     - 62.5
   * - ``ring_clk``, mean register arrival (top sign-off)
     - 207.5
     - 160.6
     - 135.0
     -
   * - ``ring_clk``, largest distance of a port register from the mean, over 36 registers (top sign-off)
     - 13.2
     - 9.0
     - 7.0
     - 500
   * - ``clk``, earliest of 46,967 register and 72 macro clock pins, derates removed (own checks, ``scripts/clock_insertion.tcl``, release 1.0 run)
     - 386.0
     -
     -
     -
   * - ``clk``, latest of the register and macro clock pins, derates removed (own checks, ``scripts/clock_insertion.tcl``)
     - 473.3
     -
     -
     - 595
   * - ``clk``, skew over the block (top sign-off, release 1.0 run)
     - 66.5
     -
     -
     - 100
   * - ``clk``, skew over the spine and all partition registers (own checks)
     - 74.8
     -
     -
     - 100
   * - Clock slew at a register pin (top sign-off)
     -
     - 52.7
     -
     - 60
   * - Partition clock pins behind ``clk``, after the tree with placement parasitics (top flow log, release 1.0 run)
     - 273.4 to 275.1
     -
     -
     -
   * - Partition registers behind the partition clock pin, mean (partition sign-off)
     - 201.9
     - 148.9
     - 119.4
     -
   * - Partition registers behind the partition clock pin, latest (own checks)
     - 223.7
     -
     -
     - 350
   * - Partition registers behind the partition clock pin, mean, as written with the partition views and used by the top's clock branch (release 1.0 run)
     - 193.3
     - 146.0
     - 118.9
     -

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

.. list-table:: Worst port slack in ``func`` (ps), release 1.0 run of ``make signoff`` (commit ``48d0404``), sign-off timing tables
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Interface
     - Input setup, SS
     - Output setup, SS
     - Input hold, FF
     - Output hold, FF
   * - STATUS
     - +75.7
     - +256.8
     - +0.6
     - +149.9
   * - New PDU
     - +284.6
     - +282.6
     - +46.1
     - +45.8
   * - Release
     - +310.7
     - +413.4
     - not seen
     - +52.5
   * - Retransmission
     - +123.5
     - +440.6
     - not seen
     - +64.9
   * - Scan
     - +1.0
     - +373.5
     - +212.9
     - +101.5
   * - Register ring
     - +5,612.4
     - +5,561.9
     - +90.2
     - +151.6
   * - ``rst_n``, ``ring_rst_n``
     - +581.0, +800.1
     -
     - not timed
     -

The timing tables keep the worst path of each endpoint, so a port path that lies behind a worse path to the same endpoint is not seen (``rel_ready`` and ``retx_ready`` for hold). The table was made before the scan inputs became multicycle paths in ``func``, and the closure run gives only the worst paths of the block. In the closure run for release 1.1, both are STATUS input paths. Setup at SS is +78.3 ps from ``status_tkeep[12]`` to ``u_status_parser.port_beat[140]``, now that the port buffers stand at the pins, and hold at FF is +10.1 ps from ``status_tdata[115]`` to ``u_status_parser.skid_beat[115]``. The worst output paths of that run are +299.8 ps for setup at SS (``status_tready``) and +41.5 ps for hold at FF (``pdu_poll[4]``). In ``shift`` the resets and hold are as in ``func``, and the port setup slacks are given with the shift checks.

Resets
------

``rst_n`` resets the core and ``ring_rst_n`` the register ring. Both are active low and asynchronous at the pins, and each pin reaches only the first stages of two ``sync_2ff`` synchronizers, one in each clock domain. No other flop has an asynchronous reset, because no ASAP7 scan flop has one. The constraints bound each reset pin by a maximum delay of one core period, ignoring clock latency, and cut its hold check.

To reset the block, both clocks are started, both resets are held low for at least 40 ns, and both are released. A reset takes effect only while the clocks of the domains that it clears are running, and ``rst_n`` also clears the ring side of the register crossing, so ``ring_clk`` must run during ``rst_n`` as well. Either reset can also be applied alone, with the effects given in the interface specification, section Resets. While a domain is in reset, every valid and ready output of that domain is low.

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

.. list-table:: Reset checks, closure run for release 1.1 (commit ``025b9d2``)
   :header-rows: 1
   :widths: 50 50

   * - Check
     - Result
   * - Top bench, ``resets`` run (each reset alone and both, at the minimum length), on the RTL and both gate-level netlists
     - Pass
   * - Four-state reset simulation of the RTL in Icarus, both resets low for 40 ns from an unknown state (own checks, ``scripts/reset_xsim.sh``)
     - No unknown control or data output in 800 ``clk`` and 100 ``ring_clk`` samples
   * - Reset crossings found by the sign-off's crossing check
     - 4, all on the listed synchronizers

Scan
----

Every flop of both levels is a scan flop, and every clock gate has its test enable on ``scan_en``. In shift, ``scan_en`` is 1 and both ``clk`` and ``ring_clk`` run at 10 ns (100 MHz). Chain i runs from ``scan_in[i]`` through chain i of ``u_bearer0`` to ``u_bearer7`` in that order, then through the top's own flops in an east and a west segment, to ``scan_out[i]``. Each chain starts and ends on a ``BUFx4_ASAP7_75t_R`` beside its port, and one more stands beside each partition scan input. A segment with an odd number of flops ends on an inverter, because ``SDFH`` has only an inverting output, so every chain shifts its data through unchanged. Inside a partition, chain i runs between the partition's ``scan_in[i]`` and ``scan_out[i]``, and all its flops are on ``clk``. The table gives the flops of the eight partitions together.

.. list-table:: Scan chains of the release 1.0 run of ``make signoff`` (commit ``48d0404``), from the scan stitch of both flows
   :header-rows: 1
   :widths: 16 17 17 17 17 16

   * - Chain
     - In partitions
     - Top, ``clk``
     - Top, ``ring_clk``
     - Total
     - Lockup latches
   * - 0
     - 5,384
     - 484
     - 242
     - 6,110
     - 2
   * - 1, 2, 5, 6
     - 5,384
     - 485
     - 0
     - 5,869
     - 0
   * - 3, 7
     - 5,392
     - 485
     - 0
     - 5,877
     - 0
   * - 4
     - 5,384
     - 484
     - 0
     - 5,868
     - 0
   * - All
     - 43,088
     - 3,878
     - 242
     - 47,208
     - 2

The own checks of the closure run for release 1.1 found the same eight chains, with 47,208 flops in all and 6,110 in the longest. A full load or unload takes as many shift cycles as the longest chain has flops.

The ``ring_clk`` flops all sit on chain 0, as one run after the first flop of its west segment, so that the latch ahead of them is fed by a top register and not by a partition's late output. A lockup latch is open while its launching clock is low, so the next clock captures the bit that the previous clock launched whatever the skew between the two clocks.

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

.. list-table:: Shift checks, closure run for release 1.1 (commit ``025b9d2``), except the rows that name the release 1.0 run (commit ``48d0404``)
   :header-rows: 1
   :widths: 55 45

   * - Check
     - Result
   * - Shift time of the longest chain (6,110 flops) at 100 MHz
     - 61.10 us
   * - Top sign-off, ``shift`` mode, setup at SS
     - +603.0 ps (``rst_n`` to its synchronizer)
   * - Top sign-off, ``shift`` mode, worst output setup at SS
     - +5,551.8 ps (``ring_out[9]``)
   * - Top sign-off, ``shift`` mode, worst input setup at SS (release 1.0 run)
     - +5,251.0 ps (``scan_in[7]``)
   * - Top sign-off, ``shift`` mode, hold at FF
     - +10.1 ps (``status_tdata[115]``, as in ``func``)
   * - Partition sign-off, ``shift`` mode, setup at SS and hold at FF
     - +8,769.8 ps and +10.2 ps
   * - Flat timing across the hierarchy, ``shift`` mode, setup (own checks, ``scripts/flat_timing.sh``)
     - +601.9 ps at SS and +830.0 ps at FF
   * - Flat timing across the hierarchy, ``shift`` mode, hold (own checks)
     - +27.2 ps at SS and +10.1 ps at FF
   * - Scan shift simulation of both final netlists without cell delays (own checks, ``scripts/scan_shift.sh``)
     - 8 chains, 47,208 flops, 2,192 bits checked, 0 errors

In the closure run the scan shift simulation stopped at first on the bank model's clock check, which takes a clock edge without an access as an error. In shift, ``scan_en`` holds every clock gate open, so the models leave that check out when the simulation passes ``+scan_shift``. The repeated simulation, at ``d67d57b``, gave the figures above.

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

The ring crosses into ``clk`` in the register bridge by a four-phase request and acknowledge, each on a ``sync_2ff``. Address, write data and read data are held in registers without reset that load only while the handshake is idle. The constraints bound every path between the two clocks to one core period, ignoring clock latency, and cut its hold check.

.. list-table:: Crossings found by the sign-off's crossing check, closure run for release 1.1 (commit ``025b9d2``)
   :header-rows: 1
   :widths: 40 40 20

   * - Scheme
     - Names
     - Crossings
   * - Reset
     - ``rst_n``, ``ring_rst_n``
     - 4
   * - Synchronizer
     - ``u_reg_bridge.request``, ``u_reg_bridge.acknowledge``
     - 2
   * - Qualified data
     - ``u_reg_bridge.transfer_*``, ``u_reg_bridge.rdata_hold*``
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

The macros have timing and power only at the typical corner. They are used at SS and FF with a 10% derate, so every figure that passes through a macro is an estimate.

.. list-table:: Figures that rest on the typical-only views, closure run for release 1.1 (commit ``025b9d2``)
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - How the typical view enters
   * - Partition setup and hold at SS and FF, and the minimum period of the queue macro's clocks
     - Macro arcs and checks from the typical Liberty with the 10% derate
   * - Partition Liberty views at the slow and fast corners
     - Written from the same macro arcs
   * - Top setup, hold and port slack, at every corner
     - Through the partition's Liberty views
   * - Flat timing across the hierarchy
     - Macro arcs as in the partition
   * - Clock arrival and skew that include the 72 macro clock pins
     - Clock pin loads from the typical view
   * - Power of the partition and the block
     - Macro power from the typical Liberty plus 0.6 and 0.8 mW a macro
   * - Static IR drop of both levels
     - Follows from that power
   * - Read budget of the update pipeline's cycle 2 (specification, section Update pipeline)
     - Macro clock to read data from the typical Liberty with the derate

The outline, pins, grid, bump centres, DRC, LVS, the scan chains and the bench results do not depend on the macros' timing or power views.

Sign-off status and open items
------------------------------

.. list-table:: Sign-off of release 1.2, ``make signoff`` at commit ``84e6efa``
   :header-rows: 1
   :widths: 22 22 56

   * - Run
     - Verdict
     - Checks not passed
   * - Partition ECO sign-off (``signoff run signoff/rlc_window_eco.toml``)
     - SIGNOFF PASS, 29 checks passed
     - None
   * - Partition ECO release run on the same build (``--release``)
     - SIGNOFF PASS, 30 checks passed
     - None
   * - Top ECO sign-off (``signoff run signoff/lectoure_rlc_eco.toml``)
     - SIGNOFF PASS, 30 checks passed, ``levels`` and ``frozen`` among them
     - None
   * - Top ECO release run on the same build (``--release``)
     - SIGNOFF PASS, 31 checks passed
     - None
   * - Own checks (``scripts/ownchecks.sh``, variant ``eco``)
     - 9 of 9 checks passed
     - None

A second ``make signoff`` at the same commit, from a clean clone with an empty ``build/``, gave the same verdicts and figures. In release 1.2 the partition's setup margin at SS is +8.6 ps (+19.8 ps in release 1.1) and the flat one +8.4 ps (+19.6 ps), because two gates that the ECO copied load the output of ``u_walker.read_ptr[0]`` on an unchanged walker path. Its hold at FF is +10.6 ps. The record of the ECO (``runs/eco_1_2.rst``) gives the cause and the other figures. The tables below are those of release 1.1.


.. list-table:: Sign-off, closure run for release 1.1 (commit ``025b9d2``); the uninterrupted run at commit ``a4b9907`` gave the same verdicts
   :header-rows: 1
   :widths: 22 22 56

   * - Run
     - Verdict
     - Checks not passed
   * - Partition sign-off (``signoff run signoff/rlc_window.toml``)
     - SIGNOFF PASS, 28 checks passed
     - None
   * - Partition release run on the same build (``signoff run signoff/rlc_window.toml --release``)
     - SIGNOFF PASS, 29 checks passed
     - None
   * - Top sign-off (``signoff run signoff/lectoure_rlc.toml``)
     - SIGNOFF PASS, 29 checks passed, ``levels`` among them
     - None
   * - Top release run on the same build (``signoff run signoff/lectoure_rlc.toml --release``)
     - SIGNOFF PASS, 30 checks passed
     - None
   * - Own checks (``scripts/ownchecks.sh``), at ``d67d57b``
     - 9 of 9 checks passed
     - None. A first run stopped in the scan shift simulation on a macro model check (see Scan)

Both partition runs read the same routed partition. The four items that the release 1.0 run left open were closed by the following changes, whose causes are given in the run record:

- Top input slew at SS. Every input's port buffer is now placed beside its pin after global placement (``flow/lectoure_rlc/port_buffers.tcl``), so the driver outside the block no longer sees the wire to the spine.
- Flat timing in ``func``. The paths from ``scan_in`` are a multicycle path of eight core periods in ``func``, with hold on the launching edge, and ``scripts/flat_timing.tcl`` checks that exception on the netlists in every ``func`` run. The partition's scan ports were given 650 ps of outside budget instead of 500.
- Partition mutant bar. The bank and queue macro models give an error when a clock edge reaches the macro in a cycle without an access, which catches the bank clock gate's enable stuck at 1. The partition then caught 26 of 30 mutants (86.7%). After the uninterrupted run the bank model also checks that bits 63:56 of every write after a bank's first 16 are zero, and the partition catches 27 of 30 (90.0%).
- Top ``levels``. It follows the partition and now passes.

.. list-table:: Flat timing across the hierarchy in ``func`` (own checks, ``scripts/flat_timing.sh``), closure run for release 1.1 (commit ``025b9d2``)
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - SS
     - FF
   * - Setup
     - +19.6 ps
     - +263.5 ps
   * - Hold
     - +27.2 ps
     - +10.1 ps

In this run the partition's hold at FF fell to +10.2 ps (``pdu_data[43]`` to ``u_update.p_data[43]``) from +20.0 ps in the release 1.0 run, and the top's clock slew at TT rose to 52.7 ps against its limit of 60 ps (``u_status_parser.slot_data[30]``). The partition's worst hold path is the input's port buffer and one gate, 39.8 ps, into a register clocked 15.1 ps after the budget's reference register, and the flow read +14.1 ps after routing, above the route repair's aim of 10 ps, so it added no buffer. The top's clock slew comes from one leaf net, whose buffer ``clkbuf_leaf_129_clk`` stands 9 um west of its 21 sinks and 37 um from the farthest.

.. list-table:: Open items, closure run for release 1.1 (commit ``025b9d2``)
   :header-rows: 1
   :widths: 32 40 28

   * - Item
     - Figure
     - Planned fix
   * - Northern VDD bump row
     - Two M8 straps a bump instead of three, and a 16 um pad reaches past the north edge
     - Release 2.0 places every pad inside the die over three straps of each layer (see Bumps)

Some checks did not run, or ran only in part.

.. list-table:: Checks left out or partial, closure run for release 1.1 (commit ``025b9d2``)
   :header-rows: 1
   :widths: 24 76

   * - Check
     - Extent
   * - Macro timing and power
     - Typical-only views, so every figure through a macro is an estimate
   * - Macro layout
     - None in the GDS
   * - DRC
     - Ran on 331 of the top's 1,653 windows and on 36 of the partition's 169. The markers in the rules that stock blocks also break (311,173 in 18 rules at the top and 13,676 in 14 rules in the partition) were not judged.
   * - LVS
     - Metal and vias traced to the cells' pins, because the kit has no LVS deck, and no device extracted. The partitions were not traced inside at the top.
   * - Antennas
     - Not checked, because the kit has no antenna rules
   * - Partition RTL comparison
     - Not a full proof. 1,015 of 17,729 compare points were left to 64 random runs of 20,000 cycles, which found no difference. 960 of them lie behind the retimed logic (``u_holes.commit_ago1`` and the ``u_holes.hole_end`` entries) and never changed in those runs.
   * - Mutants at the top
     - 16 drawn mutants were set aside by rule, without proof, and redrawn. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode.
   * - Crossings
     - Searched in ``func`` only, because ``shift`` only shifts the chains, and for structure only. Gray coding, pulse widths and the stability of the data are left to the bench.
   * - Scan capture
     - No capture mode is constrained (only ``func`` and ``shift``). The equivalence checks compared the netlists with ``scan_en`` at 0, and the chains were checked by a simulation without cell delays.
