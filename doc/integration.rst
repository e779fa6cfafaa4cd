Weloganite-BC7E integration notes
=================================

The partition ``bc7e`` is one hard macro of 704.912 x 365.12 um in ASAP7.
It holds eight copies of the tile ``bc7e_tile`` (163.728 x 142.56 um) in two rows of four.
Between the rows runs a 70 um spine with the top logic, the pattern SRAM and a 30 x 30 um keep-out for the SoC's thermal sensor and process monitor.
Texels enter on the west edge, BC7 blocks leave on the east edge, and the test pins are on the south edge.
Signals use M1 to M7, and the supply comes in on M8 and M9 from the SoC's bump array.

The ports and every outcome seen at them are specified in the interface document, and the design inside in the specification.
Both levels are signed off (the tile in run T6, the top in run P10 ECO3), there is no release yet, and the open items are listed at the end.
The routed timing figures below are those of run P9 (the top with its present clock structure) after the ECO pass that each names, until a release run replaces them.

Pins
----

Coordinates are in um from the lower left corner of the die.
The tiles stand 10 um apart in x and 5 um from the north and south edges, so the spine runs from y = 147.560 to y = 217.560.

.. list-table:: Pin groups of ``bc7e``
   :header-rows: 1

   * - Edge and span
     - Layer
     - Ports
     - Pins
   * - west, y = 147.560 to 217.560
     - M4
     - ``clk``, ``rst_n``, ``s_axis_tdata[255:0]``, ``s_axis_tuser``, ``s_axis_tvalid``, ``s_axis_tready``
     - 261
   * - east, y = 147.560 to 217.560
     - M4
     - ``m_axis_tdata[127:0]``, ``m_axis_tvalid``, ``m_axis_tready``
     - 130
   * - south, x = 10.000 to 173.728 (column 0)
     - M5
     - ``scan_out[53:0]`` (N0) and ``scan_out[269:216]`` (S0)
     - 108
   * - south, x = 183.728 to 347.456 (column 1)
     - M5
     - ``scan_out[107:54]`` (N1) and ``scan_out[323:270]`` (S1)
     - 108
   * - south, x = 357.456 to 521.184 (column 2)
     - M5
     - ``scan_out[161:108]`` (N2) and ``scan_out[377:324]`` (S2)
     - 108
   * - south, x = 531.184 to 694.912 (column 3)
     - M5
     - ``scan_out[215:162]`` (N3) and ``scan_out[431:378]`` (S3)
     - 108
   * - south, x = 183.728 to 521.184 (columns 1 and 2)
     - M5
     - ``test_clk``, ``test_rst_n``, ``scan_mode``, ``scan_en``, ``scan_in[71:0]``, ``scan_out[449:432]`` (the top's chains), ``shift_ph0_out``, ``bist_start``, ``bist_done``, ``bist_fail``
     - 98

The pin script of the flow fixes only the edge and the span of each group.
Within a span the OpenROAD pin placer sets the order and the spacing, after a first global placement of the cells.
It puts each pin on a routing track of its layer where the net to the placed cells is shortest, with its default minimum spacing, because the flow passes it no other options.
Pin positions can therefore move from one run to the next, and the LEF of the release run is the reference.

The scan outputs of each column lie under that column, and their wires run straight down over the south tile on M7.
When the placer had the whole south edge, it put the outputs of columns 1 and 2 at the ends of their spans, and global routing overflowed in the channel between S1 and S2 (run P5).
The south pins stand under the south tiles, about 150 um from the spine where their registers are.
Their nets run up the 10 um channels beside the south tiles, where a band of rows halfway up holds a repeater for each of them whose wire would otherwise be over the slew limit.

Inside the partition the tile has all its pins on its south edge on M5, in a fixed order from west to east (texel bus, credit return, mask broadcast, mode, reset, result, scan, clock), spread evenly over the edge.
North tiles are placed R0 and south tiles MX, which turns the pins of both rows towards the spine in the same x order.

Keep-out
--------

The keep-out lies on the spine centreline against the west edge of the SRAM, which is the hottest point of the partition.
It spans x = 303.740 to 333.740 and y = 167.560 to 197.560, with its centre at (318.740, 182.560).
The floorplan derives these coordinates from the tile outline and the width of the SRAM, and they hold as long as the outline does.
The partition puts no cell, no wire on M1 to M7 and no bump inside the keep-out.
The M8 and M9 supply straps of the partition cross it, and the VDD bump that would sit at its centre is missing (see Power).

Clocks
------

``clk`` (1.0 GHz) clocks every register of the partition in ``func``.
``test_clk`` (400 MHz, asynchronous to ``clk``) drives only a divider, whose four 100 MHz phases clock the four stagger groups in ``shift`` and ``capture``.
``shift_ph0_out`` returns phase 0 to the tester as its timing reference.

The clock enters at the west pin and runs along the spine to four group clock muxes at the spine centre.
Group 0 carries the top's registers, the SRAM and tiles N0 and S2, and groups 1 to 3 each feed two tile clock pins.
The flow balances the register tree of the top and delays the clock pin of each tile, so that the registers inside the tiles see the edge together with those of the top.

The port budgets below are counted from the edge as it reaches the port registers (their mean arrival), not from the ``clk`` pin.
The registers of the SoC at the texel and block ports must therefore be clocked in step with the port registers of the partition, or the boundary is timed with the clock latency that the hand-off SDC gives.

.. list-table:: Clock arrival at SS in ``func``, ps after the edge at the ``clk`` pin
   :header-rows: 1

   * - Sink
     - Run P8 ECO3, routed
     - Run P9 at the tree
     - Run P9 ECO1, routed
   * - group clock mux outputs
     - 314 to 504
     - 265 to 269
     -
   * - tile clock pins
     - 633 to 742
     - 472 to 498
     -
   * - top registers, mean
     - 1,006
     - 810
     - 772.7 (sign-off's mean: 773)

Inside a tile the edge takes another 311.0 ps at SS, 234.7 ps at TT and 190.5 ps at FF from the clock pin to the mean of its registers (timing views of run T6 after its ECO).
On routed P9 after its first ECO pass sign-off gave the mean arrival at the top's registers as 773, 598 and 498 ps after ``clk`` in ``func`` at SS, TT and FF, and 810, 599 and 479 ps in the test modes; our own clock session put each tile's registers within 70.5 ps of its station's at SS (tile S2 the latest).
On the signed-off P10 ECO3 sign-off gives that mean as 758.3, 582.7 and 482.3 ps in ``func`` at SS, TT and FF and 840.4, 622.9 and 500.2 ps in the test modes, with port skew 38.0 ps at SS; the tiles' registers average 782.1 to 810.1 ps at SS in our own session (each tile's pin arrival plus its mean inside), within 65.5 ps of their stations' (tile N3 the latest).

In ``shift`` and ``capture`` each group clock mux passes its phase into the same tree, and each group keeps the insertion of ``func``, a quarter period after the group before it.
``shift_ph0_out`` then takes phase 0 back from the tree of group 0 through a second clock mux.
Its edge comes with the edge at the registers and scan entry flops of the top, not with the divider.
The first ECO pass delays that edge by four more buffers (46.9 ps at FF and 89.9 ps at SS on the routed run P8), because sign-off credits the common clock path of the pin and the port registers only up to the group clock mux.
In ``func`` the pin takes the phase straight from the divider, and its waveform is the same in all modes.

The constraints take 30 ps of setup and 10 ps of hold uncertainty on ``clk``, 300 ps and 10 ps on the test clocks, and 5% OCV derates.
The SRAM's arcs carry 10% instead, since its timing model has a typical view only.

Port budgets
------------

Each input is registered at the pin and each output comes from a register.
The only combinational path from a port is ``m_axis_tready``, which reaches the valid flop and load enable of the output register through a few gates.
The constraints drive each input from a ``BUFx4_ASAP7_75t_R`` and load each output with 5 fF.
In the table, the maximum is the share of the period taken outside the partition, in both directions of each handshake.

.. list-table:: Budgets outside the partition
   :header-rows: 1

   * - Ports
     - Mode
     - Reference
     - Maximum
     - Minimum
   * - ``s_axis_tdata``, ``s_axis_tuser``, ``s_axis_tvalid`` (in), ``s_axis_tready`` (out)
     - ``func``
     - ``clk`` at the port registers
     - 450 ps
     - 0
   * - ``m_axis_tdata``, ``m_axis_tvalid`` (out), ``m_axis_tready`` (in)
     - ``func``
     - ``clk`` at the port registers
     - 400 ps
     - 0
   * - ``scan_in``, ``s_axis_*`` inputs, ``m_axis_tready``
     - ``shift``, ``capture``
     - rising edge of ``shift_ph0_out``
     - 4.0 ns
     - 0
   * - ``scan_out``, ``s_axis_tready``, ``m_axis_*`` outputs
     - ``shift``, ``capture``
     - rising edge of ``shift_ph0_out``
     - 4.0 ns
     - 0
   * - ``rst_n``, ``test_rst_n``, ``bist_start``
     - all
     - first synchroniser stage
     - 1.0 ns path delay
     - no hold check
   * - ``bist_done``, ``bist_fail``
     - all
     - the pin
     - 1.0 ns path delay
     - none
   * - ``scan_in``
     - ``func``
     - scan entry flops
     - 6.0 ns path delay
     - no hold check
   * - ``scan_out``
     - ``func``
     - the pin
     - 1.0 ns path delay
     - none

``bist_done`` and ``bist_fail`` are levels that the SoC synchronises.
``bist_fail`` settles two cycles of ``clk`` before ``bist_done`` rises, and each pin's path lies within 0 to 1.0 ns of its register, so at the pins ``bist_fail`` is steady at least 1.0 ns before ``bist_done`` rises, less the clock skew between the two registers.
In ``func`` the SoC holds ``scan_mode`` and ``scan_en`` low and ``scan_in`` steady.
The 6.0 ns bound on ``scan_in`` in ``func`` is what ``shift`` leaves the same paths (the 10 ns period less the tester's 4.0 ns), since these paths must also carry the hold delay of ``shift`` across the spine.

Resets
------

``rst_n`` and ``test_rst_n`` are active low, asserted asynchronously and released through two-stage synchronisers.
At power-up both are held low with ``clk`` and ``test_clk`` running, ``rst_n`` for at least 16 cycles of ``clk`` and ``test_rst_n`` for at least 8 cycles of ``test_clk`` (interface document, section Resets).
In ``func`` they may be released in either order, because ``test_rst_n`` clears only the divider.

When ``rst_n`` falls, ``s_axis_tready``, ``m_axis_tvalid`` and ``bist_done`` fall at once, and ``bist_fail`` is cleared at the second rising edge of ``clk`` after that.
``rst_n`` is the reset of both stream ports (their ARESETn), so the texel source and the block sink are reset with it. A transfer in the cycle in which ``rst_n`` falls has no defined outcome.
After ``rst_n`` rises, the top leaves reset first and the tiles follow through the reset pipeline.
Each tile then returns its result credits, and ``s_axis_tready`` rises so that the first beat is taken at the 21st rising edge of ``clk`` after the release, or the 22nd when the release meets a ``clk`` edge.
A beat offered earlier waits.

The SRAM powers up with unknown contents and keeps them through every reset.
Before the first block the SoC loads the pattern table (``TABLE`` beats for words 0 to 15) and sends a ``MODE`` beat that sets ``TABLE_VALID``.
Blocks sent before that return all-zero blocks in their places.

The synchroniser of ``rst_n`` runs on the clock of group 0, which is ``shift_ph0`` in the test modes.
There ``test_rst_n`` must be released before ``rst_n``, and the 16 cycles are counted on ``shift_ph0_out``.

Scan test
---------

All registers except the synchronisers, the divider and the scan pipeline flops are scan flops, in 450 chains of at most 300 flops.
Each tile has 54 chains (432 in all) and the top has 18.
The eight tiles take the same patterns, and chain k of all eight starts at ``scan_in[k]`` (k = 0 to 53), while top chain c starts at ``scan_in[54 + c]``.
Each chain has a scan-out pin of its own, ``scan_out[54t + k]`` for chain k of tile index t (N0 to N3 are 0 to 3, S0 to S3 are 4 to 7) and ``scan_out[432 + c]`` for top chain c.
The tiles shift in four groups of two, a quarter period apart, and the top shifts with group 0 (specification, Clocking and test).
A chain of a group 1 to 3 tile enters through two entry flops and a chain of a group 0 tile through one, which makes all eight tiles load the same bit on the same shift.

The longest chains hold 271 scan flops.
With their entry flops a load takes 272 shifts, and a bit needs 273 shifts from ``scan_in`` to ``scan_out``.
The scan shift simulation on the netlists of P8 ECO3 and T6 loaded all 121,025 scan flops and unloaded 123,811 scan-out bits in 545 shifts (one load and one full unload) with no error.
The scan flops have an inverted output only, which inverts the bit at each flop, and the scan-chain description gives the polarity of each chain and flop.

A test session runs as follows:

#. Stop ``clk`` low and hold ``test_rst_n`` low for at least 8 cycles of ``test_clk``.
#. Set ``scan_mode`` to 1 and ``scan_en`` to 1. ``scan_mode`` changes only while ``clk`` is stopped low and ``test_rst_n`` is low, since the group clock muxes are not glitch-free and ``shift_ph0_out`` would otherwise show a false edge.
#. Release ``test_rst_n``. ``shift_ph0_out`` first rises on the third or fourth rising edge of ``test_clk`` after the release, and each of its rising edges starts a 10 ns shift.
#. Shift. The tester changes ``scan_in`` no earlier than the rising edge of ``shift_ph0_out`` and has it settled 4.0 ns after it. ``scan_out`` is settled 4.0 ns before the next rising edge and holds until that edge. Our scan shift simulation drives at 4.0 ns and strobes at 9.5 ns.
#. Capture. With ``test_clk`` stopped, set ``scan_en`` to 0, run ``test_clk`` for the capture edges, and stop it again before ``scan_en`` goes back to 1. The constraints hold ``scan_en`` static in each mode, and its transition across the die is not timed. The texel and block ports are driven and strobed against ``shift_ph0_out`` like the scan pins.
#. Leave with ``clk`` still stopped low by asserting ``test_rst_n`` for at least 8 cycles of ``test_clk`` and setting ``scan_mode`` to 0. A core reset with ``rst_n`` follows before any traffic, because the scan load leaves pattern data in the registers. A scan session can write the SRAM, so the table is loaded again after it.

Self-test of the pattern SRAM
-----------------------------

The self-test runs at speed on ``clk`` in ``func``.
It writes and reads back all 128 words twice, the second time with the pattern inverted, and compares a signature over both passes with a constant.

#. Stop the texel source at a block boundary, so that no block is split by the test.
#. Raise ``bist_start`` at least three cycles of ``clk`` after ``rst_n`` rises. An edge while ``rst_n`` is low or before the first rising edge of ``clk`` after it rises is ignored, and one in between may be either. It is synchronised on the clock of group 0, and our testbench holds it high for 16 cycles.
#. The distributor serves the request at the next block boundary, lets the tiles drain and holds ``s_axis_tready`` low until the test ends.
#. ``bist_done`` rises at the end and stays high until the next test starts, after the drain that follows its request, or ``rst_n`` falls. ``bist_fail`` (1 for a failing memory) is valid while ``bist_done`` is high. It settles two cycles of ``clk`` before ``bist_done`` rises and changes only while ``bist_done`` is low, so the SoC can take it as soon as it sees ``bist_done`` high.
#. The test leaves the inverted pattern in the SRAM and clears ``TABLE_VALID``. The SoC loads the table again and sends a ``MODE`` beat before the next block.

A request while a test runs is ignored, but an edge less than three ``clk`` cycles before ``bist_done`` rises may start another test.
A second edge while a request waits is part of that request.

Power
-----

The partition has one supply pair (``VDD``, ``VSS``) in one voltage domain.
Its grid is built around the bump array of the SoC at 50 um pitch, in which the sites alternate VDD and VSS in both directions and the centre of the keep-out is a VDD site.
The sites lie at x = 18.740 + 50i (i = 0 to 13) and y = 32.560 + 50j (j = 0 to 6), 98 in all.
The VDD site at the centre of the keep-out (318.740, 182.560) carries no bump, which leaves 48 VDD and 49 VSS bumps.
Each bump lands on a 16 x 16 um pad over the M9 straps, and the IR analysis feeds the grid at points on the M9 straps of its net under each pad.

.. list-table:: Supply straps
   :header-rows: 1

   * - Layer
     - Top
     - Tile
   * - M9 (vertical)
     - 1.6 um in VDD and VSS pairs 1 um apart, 5.2 um pitch, over the whole die
     -
   * - M8 (horizontal)
     - as M9
     -
   * - M7 (vertical)
     - 0.544 um, 2.7 um pitch, over the die except the keep-out, landing on the M6 straps of the tiles
     -
   * - M6 (horizontal)
     - 0.288 um, 10.8 um pitch, spine and channels
     - 0.288 um, 5.4 um pitch, the supply pins of the tile
   * - M5 (vertical)
     - 0.12 um, 2.16 um pitch, spine and channels
     - 0.12 um, 2.7 um pitch
   * - M1, M2
     - 0.018 um rails on every row
     - 0.018 um rails on every row

The M8 and M9 pairs are aligned to the bump grid, with VDD 1.3 um below or west of each site's centreline and VSS 1.3 um above or east of it.
The supply pins of the SRAM are M4 straps under the M5 straps of the spine.

The drop limit is 3% of the supply per rail at 1.25 times the load, shared between the levels (specification, Power and IR budget).
Drops are in percent of 0.70 V.
Functional power comes from the testbench's sustained workload of noisy, high-detail texture at full rate.

.. list-table:: Static IR drop
   :header-rows: 1

   * - Check
     - Load
     - Drop
     - Limit
     - Run
   * - sign-off ``ir``, top from the bumps, at the workload's load
     - 327.5 mW, tiles and SRAM included
     - VDD 1.13% (7.9 mV), VSS 1.07%
     - 2.1%
     - P10 ECO3 sign-off
   * - sign-off ``ir``, tile from its M6 pins
     - 38.29 mW
     - 0.151% (1.06 mV)
     - 0.3%
     - T6 after its ECO
   * - ``func``, both levels, at 1.25 times
     - 405.8 mW
     - VDD 1.51%, VSS 1.42%
     - 3%
     - P10 ECO3 with T6
   * - ``shift``, both levels, worst of the four windows, at 1.25 times
     - 111.7 mW in window 0, from the scan shift simulation of the final netlists
     - VDD 1.32%, VSS 1.22%
     - 3%
     - P10 ECO3 with T6

In ``shift`` the shift energy of each group is counted within the group's 2.5 ns quarter period, for each group in turn.
The shift activity now comes from the scan shift simulation of the final netlists, which dumps every cell pin of the top and of one tile over ten shift periods with random data in every chain.
That simulation has no delays, so it counts no glitches.
The timer carries no activity forward from an output without a Liberty function, so the 251 instances at the top that only the tiles' and the SRAM's outputs drive take an assumed 0.5 toggles a shift (0.45 mW), and it counts no power on the nets that the tiles drive (1,509 nets and 3.06 pF of wire on routed P10, about 0.06 mW at that rate).
P9 ECO11's figure with every net at the assumed rate was 175.5 mW in window 0, 1.50% on VDD and 1.39% on VSS.
The VDD maps of both modes for P10 ECO3 with T6 (``runs/ir_func_VDD.png`` and ``runs/ir_shift_VDD.png``, from ``make handoff``) show the drop in 2 um bins.

Hand-off views
--------------

``make handoff`` builds the views of each level from the final databases in ``build/`` into ``build/handoff/bc7e_tile/`` and ``build/handoff/bc7e/``.
The SoC places ``bc7e`` only.
The views of the tile come along because the GDS, netlist and parasitics of the top refer to the tile as a cell.

.. list-table::
   :header-rows: 1

   * - View
     - Contents and use
   * - GDS
     - The layout. The top holds the layout of the tile eight times. The kit has no layout for the SRAM, and its cell is empty.
   * - LEF
     - Outline, pins, supply pins and obstructions. The top's LEF blocks M1 to M7 over the whole die, the keep-out included, and shows only the M8 and M9 straps above, so a sensor placed in the keep-out is the SoC's own cell in an area that the abstract marks as blocked.
   * - Liberty
     - A timing model per mode (``func``, ``shift``, ``capture``) and corner (SS, TT, FF), one corner per session, from the routed netlist and SPEF with the clock trees propagated. The modes set different constants and clocks, and the SoC times each mode with the models of that mode. In the test modes the top's registers run on the phases that the divider makes from ``test_clk`` inside the block, and the timing model writer keeps only arcs of clocks defined on ports, so the top's ``shift`` and ``capture`` models hold only ``test_rst_n``, the ``shift_ph0_out`` clock-to-output arc and the divider's clock tree path. The scan, texel and block pins are timed in the test modes by the 4.0 ns budgets against ``shift_ph0_out`` in the test-mode SDC. The clock tree paths of ``clk`` in the top's models give the earliest and latest register, tile registers included. In ``func`` the 6 ns bound on the scan inputs appears as setup arcs to ``clk``, each the largest over the port's registers of the data's arrival less their clock latency plus their setup time (up to 436 ps at SS).
   * - Verilog
     - The netlist with supply pins, for LVS and power, and without them, for simulation and timing.
   * - SPEF
     - Parasitics extracted from the routed level, at the one RC corner that sign-off extracts for ASAP7.
   * - SDC
     - One per mode and corner, with the port budgets above. The budgets count from a virtual clock whose source latency is the mean clock arrival at the registers at that corner, so that they hold with the clock trees of the block propagated. Sign-off measures the budgets from one register near the mean with its clock path derated, so no single latency matches it both ways: on P8 at SS in ``func`` the hand-off SDC was 64.9 ps looser on every input and as much tighter on every output.
   * - Scan-chain and stagger description
     - For every chain its scan-in and scan-out pins, level, stagger group and phase, entry and exit flops, the flops in shift order with the shift at which each loads and its polarity, and the shift length.
   * - IR maps
     - The static drop of both modes over the die in 2 um bins, the top's and each tile's own drop added, in the top's folder only.
   * - Manifest
     - The list of the files.

For timing across both levels, the netlist and SPEF of the top are read with the netlist and SPEF of the tile in each of the eight instances, as our flat timing check does.
The views are those of the run last built in ``build/``.
``make handoff`` compares the input setup and hold arcs and the clock tree paths of each of the top's Liberty views with the routed top's own timing in the same mode and corner, arc by arc, within 5 ps or 2%; the clock-to-output arcs are not compared: for P10 ECO3 with T6 all nine views pass, with a largest difference of 0.001 ps (1,192 arcs in ``func``, 5 in each test mode).

Open items and estimates
------------------------

Every check that is not met stands in ``signoff/pending`` with its figure.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Run
   * - top setup
     - met in every mode (+15.4 ps at SS)
     - P10 ECO3 sign-off
   * - top hold
     - met at every corner (+8.1 ps at FF)
     - P10 ECO3 sign-off
   * - top slew, DRC, LVS
     - no pin over the limit; DRC and LVS pass
     - P10 ECO3 sign-off
   * - hand-off views of the top
     - all nine Liberty views within 0.001 ps of the routed top
     - P10 ECO3 with T6
   * - flat timing
     - met in every mode at SS and FF: ``func`` setup +3.2 ps at SS against the mean arrival of all registers, tiles included; hold +5.3 ps at FF, out of the tiles +7.3 ps
     - P10 ECO3 with T6

The tile (T6) and the top with the present self-test result register (P10 ECO3) were signed off, and our own checks pass on them, flat timing and the clock balance between each tile and its station among them (worst tile N3, 65.5 ps at SS).
No release run has yet gone from an empty ``build/`` to the end in one go.

Some figures rest on estimates:

- The SRAM (``fakeram7_128x64``) has an abstract timing model at the typical corner only, which sign-off uses at SS and FF with a 10% derate on its arcs. Timing through the SRAM is an estimate at all corners.
- The SRAM model has no power, and the power and IR figures count it at an assumed 2 mW, read every cycle.
- The SRAM has no layout in the kit, and the GDS holds an empty cell in its place.
- The ``shift`` IR figure comes from the scan shift simulation's activity, which has no delays and so counts no glitches; the instances that only the tiles' and the SRAM's outputs drive keep an assumed rate.
- The clock figures of the table above are those of P9 ECO1; P10 has the same clock structure, and its figures are in the paragraph after the table.
