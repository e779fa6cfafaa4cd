Weloganite-BC7E specification
=============================

Weloganite-BC7E is the BC7 partition-prediction texture encoder of the console SoC.
It takes RGBA8 4x4 blocks from the memory fabric on a 256-bit AXI4-Stream port and returns one 128-bit BC7 block per input block, in input order, on a 128-bit AXI4-Stream port.
Eight identical tiles do the encoding.
Each tile finishes a block every 16 cycles, so the partition accepts one block every two cycles.
At the 1.0 GHz fabric clock that is 8 Gtexel/s, or the 32 GB/s of source texels that the SoC allots to the compressor.

The design is implemented in ASAP7 as two hardened levels, the tile (``bc7e_tile``, placed eight times) and the top (``bc7e``).
The ports, registers and every outcome seen outside the partition are in the interface document.
This document describes how the design works inside, with its budgets, floorplan and clocking.
The bit-exact arithmetic of the encoder is in the reference model (``model/bc7e_model.py``), and the sections below give the same rules in words.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Contents
     - Planned cells
     - Routing layers
   * - ``bc7e_tile``
     - texel store, classifier, four shape correlators, ranker, ``REFIT_LANES`` refit lanes, packer, result queue
     - 26,000
     - M1 to M6
   * - ``bc7e``
     - distributor, texel bus, configuration decoder, pattern SRAM with sequencer, mask broadcast and BIST, collector, clock and reset unit, scan pipeline
     - 14,000 of its own
     - M1 to M7, supply straps on M8 and M9

Shared parameters live in ``rtl/bc7e_pkg.sv``.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
     - Meaning
   * - ``REFIT_LANES``
     - 1
     - candidates fitted per block (1 to 3 allowed; 1 is nearest the planned tile size)
   * - ``RESULT_SLOTS``
     - 11
     - result queue entries per tile, which is also the tile's credit count
   * - ``TILE_CHAINS``
     - 54
     - scan chains per tile: 14,635 flops in the trial netlist need 49 chains of at most 300, and 10% spare gives 54
   * - ``TOP_CHAINS``
     - 18
     - scan chains of the top's own registers: about 4,600 scan flops need 16, and 10% spare gives 18

Encoding algorithm
------------------

A block is 16 texels of R, G, B and A, texel i in bits 32i+31 to 32i of the 512-bit block, R in the low byte.
The tile encodes an opaque block (every A equal to 255) in BC7 mode 1 and any other block in mode 7, unless the mode register forces one of them.
In mode 1 the tile replaces every A by 255 before any arithmetic, so alpha takes no part in the fit or the error.
All arithmetic is on integers, and a right shift of a signed value rounds towards minus infinity.

Moments
   For a set of n texels, the sums S\ :sub:`c` and the products M\ :sub:`ab` = sum of x\ :sub:`a` x\ :sub:`b`, for the ten pairs 00, 01, 02, 03, 11, 12, 13, 22, 23 and 33.
   S fits 12 bits and M fits 20 bits, unsigned.

Axis
   The scaled covariance is Q\ :sub:`ab` = n M\ :sub:`ab` - S\ :sub:`a` S\ :sub:`b` (25-bit signed).
   If its largest diagonal entry D is zero, the axis is zero.
   Otherwise every entry is shifted right by max(0, bits(D) - 7), which leaves each entry within 8-bit signed range because no off-diagonal entry exceeds D.
   The start vector is the column of the largest diagonal entry of the shifted matrix (the lowest channel on a tie).
   Two power iterations follow, v = Q v.
   After the start and after each iteration the vector is normalized: it is shifted right by max(0, bits(m) - 7), where m is its largest magnitude, so each component fits 8-bit signed.
   Eight bits are plenty for a direction: on our test workloads the encoded error came out the same as with 12-bit matrix entries and 10-bit vectors, at about half the multiplier area.

Classifier
   Moments and axis of all 16 texels, then a projection for each texel, p\ :sub:`i` = (16 (x\ :sub:`i` . v) - (S . v)) >> 10, a 12-bit signed value centred on the block mean.

Shape correlator
   For a mask m with n\ :sub:`1` texels in subset 1, P\ :sub:`1` is the sum of the projections in subset 1 and P the sum of all 16.
   The score is 0 when n\ :sub:`1` is 0 or 16, and otherwise (\|16 P\ :sub:`1` - n\ :sub:`1` P\| x K[n\ :sub:`1`]) >> 10, with K[n] = round(2048 / sqrt(n (16 - n))).
   This is the distance between the subsets' mean projections, times sqrt(n\ :sub:`0` n\ :sub:`1`), so it measures how well the mask separates the block along its axis.
   K is 529, 387, 328, 296, 276, 264, 258 and 256 for n = 1 to 8, and symmetric about 8. The score fits 16 bits.

Ranker
   The ranker keeps the ``REFIT_LANES`` best (score, partition) pairs of the 64.
   A higher score wins, and on equal scores the lower partition number wins, in the sort and in the merge alike.
   The result therefore depends only on the scores and never on the word at which the correlation window started.

Refit lane
   Each lane fits one candidate. For each subset it takes the subset's moments and axis, projects each texel of the subset on the axis (x\ :sub:`i` . v, no mean needed), and takes the texels with the lowest and the highest projection as the raw endpoints E0 and E1 (the lowest texel index on ties).
   An empty subset has both raw endpoints zero.
   A subset whose axis is zero has both endpoints equal to its first texel.

Quantization
   Mode 1 stores 6-bit endpoint codes and one p-bit per subset, mode 7 5-bit codes and one p-bit per endpoint.
   A code with its p-bit, u, expands to 8 bits as (u << 1) | (u >> 6) in mode 1 and (u << 2) | (u >> 4) in mode 7.
   For a given p-bit each channel takes the code whose expansion is nearest to the raw value, the lower code on ties.
   The p-bit is the one with the lower weighted squared error of the expanded endpoints that share it (both endpoints of the subset in mode 1, one endpoint in mode 7), 0 on ties.

Indices and error
   With the expanded endpoints e0 and e1 the palette entry j is ((64 - w\ :sub:`j`) e0 + w\ :sub:`j` e1 + 32) >> 6 per channel, with BC7's weights (0, 9, 18, 27, 37, 46, 55, 64 in mode 1, 0, 21, 43, 64 in mode 7).
   Each texel takes the entry with the least weighted squared distance, sum of w\ :sub:`c` (palette - texel)\ :sup:`2` over R, G, B (and A in mode 7), the lower index on ties.
   The lane's error is the sum of those distances, 24 bits.
   The channel weights w\ :sub:`c` (0 to 3) come from the mode register.

Anchor rule
   The anchor of subset 0 is texel 0 and the anchor of subset 1 is BC7's fixed anchor for the partition.
   If an anchor's index has its top bit set, the lane swaps that subset's endpoints (codes and, in mode 7, p-bits) and replaces each of its indices j by N - 1 - j.
   The error does not change, because BC7's weights are symmetric.

Packer
   The packer takes the lane with the lowest error, the lower partition number on equal errors, and writes the block in BC7 bit order: mode bits, partition, the endpoint codes channel by channel (subset 0 E0, E1, subset 1 E0, E1), the p-bits and the indices, each anchor index one bit shorter.

The model also holds a BC7 decoder written from the format's definition.
Every block that the model emits is decoded again, and its weighted error must equal the error that the refit lane measured.
With a pattern table other than BC7's own shapes the output is still well formed, but it decodes with BC7's shapes, so its error is no longer the measured one.

Tile pipeline
-------------

.. list-table:: Tile budgets
   :header-rows: 1

   * - Budget
     - Cycles
   * - Block interval per tile
     - 16
   * - First beat written to block taken from the texel store
     - at most 31, so that a first beat written at cycle 32 finds the buffer free
   * - Mask word from SRAM read to correlator input
     - exactly 4
   * - Candidate set update
     - one a cycle, a single-cycle loop
   * - Refit issue interval per lane
     - 16
   * - First beat to result at the tile's output port
     - 153, fixed (the first plan's 64 is replaced, see the design review table)

Each stage of the tile works on one block at a time and accepts the next block 16 cycles later.
Every moment, endpoint and index pass runs at one texel a cycle, which keeps the multipliers few (ten 8 x 8 multipliers for each moment pass), and every unit carries its block along to the next with a start pulse.
The chain is: texel store, classifier (moment pass, axis, projection pass), correlation window (16 mask words), ranker, refit stage (subset moments, two subset axes, endpoint pass, quantization, index pass, anchor rule), packer and result queue.

The classifier reads its block straight from the texel store during its moment pass and copies it into its own register at the end of that pass, 16 cycles after the block is complete.
The next block for the same tile can complete 16 cycles after the previous one at the earliest, so the store needs both of its buffers and has no cycle to spare.
Strict round-robin dispatch puts at least 16 beats between two blocks for one tile and 32 between two blocks for one buffer, so the store needs no credit.
An assertion in the store checks that no beat is ever written into a buffer that still holds a block.

At one texel a cycle the pipeline is longer than the plan's first estimate of 64 cycles from first beat to result.
Each further 16 cycles of latency costs one 512-bit block register and one result slot, while meeting 64 cycles would need four texels a cycle in every pass, about four times the multipliers.
The slower, smaller pipeline is the cheaper one in cells and in area, so the budget is set from the integrated tile (see the design review table).

.. list-table:: Tile latency, first beat at the tile's pin to ``res_valid``
   :header-rows: 1

   * - Unit
     - Cycles
   * - pin register and texel store
     - 2
   * - classifier (moment pass, axis, two-texel projection pass)
     - 42
   * - correlation window and ranker
     - 23
   * - refit stage (pass A, two axes, pass B, p-bits, pass C, anchor rule)
     - 83
   * - packer and result queue
     - 2

The units add up to 152 cycles, and the tile bench, which counts from the cycle in which it drives the first beat, measures 153.
With L = 153 the credit round trip is 162 cycles, so the tile needs eleven result slots, which it has.
Any further latency needs a twelfth slot, and the tile bench's workload run and the top bench's throughput figure show it at once.

The ranker's merge is the tile's one single-cycle loop.
The four scores of a word are sorted in a pipeline ahead of it, so the loop only merges two sorted lists of ``REFIT_LANES`` entries.

Results wait in a queue of ``RESULT_SLOTS`` entries until the collector takes them.
The pipeline never stalls, so the queue must hold every block that can be in flight, and the top dispatches a block only against a free slot (a result credit).
At full rate a tile receives a block every 16 cycles, so ``RESULT_SLOTS`` must cover the whole credit round trip divided by 16.
Counted from the distributor's dispatch of a second beat, the block reaches the tile's store three register stages later, spends the tile latency L (first beat at the tile to ``res_valid``) inside, and its credit comes back through nine more stages (station ``res_valid`` register, take register, station take register, tile take pin register, queue pop, ``credit_ret`` register, station credit register, distributor counter and its nonzero flag).
``RESULT_SLOTS`` is therefore ceil((L + 9) / 16) or more.

Top units and budgets
---------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Operation
   * - Block distributor
     - Input register at the west pins, beat pairing, strict round-robin dispatch (block n to tile n mod 8), per-tile result credits, configuration barrier, BIST request
   * - Texel bus
     - 256-bit beat plus two write strobes per tile, re-registered at each column's spine station and fanned out to the column's two tiles
   * - Configuration decoder
     - ``MODE`` and ``TABLE`` beats, applied only at the barrier
   * - Pattern SRAM
     - ``fakeram7_128x64`` behind a wrapper; words 0 to 15 hold the 64 masks
   * - Rotation sequencer
     - reads words 0 to 15 cyclically, one a cycle, so any 16 consecutive valid words deliver all 64 masks; it does not advance in a cycle taken by a write or by the BIST
   * - Mask broadcast
     - four register stages from the SRAM read to the correlators: SRAM output register, west or east half register, column station register and the tile's input register
   * - SRAM BIST
     - XNOR-feedback generator and 64-bit XNOR-feedback signature register, both seeded by synchronous reset at every start; two passes over all 128 words, the second with the pattern inverted
   * - Output collector
     - pipelined return bus with a merge register per station, strict round-robin order, ``m_axis`` output register, ``res_take`` pulses
   * - Clock and reset unit
     - quadrature divider on ``test_clk``, four group clock muxes, synchronisers for ``rst_n``, ``test_rst_n`` and ``bist_start``, pipelined synchronous reset to the tiles
   * - Scan pipeline
     - entry and exit flops on ``shift_ph0`` for every chain, in the station next to the chain's tile

The mask broadcast is the one fixed-latency path between the top and the tiles.
Every other top-to-tile interface carries its own valid or strobe, so a different number of register stages to each column changes nothing but latency.

The BIST writes each word with the generator's state, then reads all 128 words back into the signature register, and repeats both with the pattern inverted from the same seed.
Every cell therefore holds both a 0 and a 1 during the test, so a stuck cell fails whichever value it is stuck at.
The generator and the signature register use the feedback x^64 + x^63 + x^61 + x^60 + 1 through XNOR gates, as in "BILBO registers with nonlinear feedback", section 3, so the all-zero state that the synchronous reset gives is a valid seed.
The result register sets ``bist_fail`` two cycles before ``bist_done`` and changes it only while ``bist_done`` is low, since the SoC synchronises the two pins separately.

Floorplan
---------

The outline is a rectangle of about 2:1 with the tiles in two rows of four.
The spine between the rows holds all top logic and the SRAM, and the data flows west to east along it: the texel port enters at the west edge, the block port leaves at the east edge, and the test pins are on the south edge.

.. list-table::
   :header-rows: 1

   * - Item
     - Derivation
     - First plan
     - From the trial netlist
   * - Tile area
     - synthesized cell area at 58% starting utilization, 1.15:1
     - 26,000 cells at 0.155 um2, 90 x 78 um
     - 12,900 um2 of cells, 163.3 x 143.1 um
   * - Die width
     - four tiles and five channels of 10 um (at most 12)
     - about 410 um
     - 696.3 um
   * - Die height
     - two tile rows, the 70 um spine and two 5 um edge channels
     - about 216 um
     - 343.0 um
   * - Spine height
     - tracks past the keep-out (below)
     - about 50 um
     - 70 um

The trial tile is about 3.4 times the planned cell count (see the record of the refit lane count), so the die is 2.7 times the first estimate's area at the same 2:1 shape.

North tiles are placed R0 and south tiles MX, so that the pins of both rows face the spine in the same x order.
The SRAM sits just west of the die centre on the spine centreline, placed MY so that its pins face east towards the sequencer and the root of the mask broadcast.
The 30 x 30 um keep-out lies on the spine centreline immediately west of the SRAM, which is the hottest point of the partition. It takes no cells, no bump and no routing on M1 to M7, while M8 and M9 straps cross it.

The test pins on the south edge lie under the south tiles, about 150 um from the spine, where their registers are.
The south edge channel therefore keeps its rows, and each south pin's port buffer is placed next to its pin there, so that the long wire has a driver of its own at the pin end.
With the buffers on the spine, the pins' own drivers and the spine's buffers drove those wires, and 48 pins broke the slew limit at SS (run P8).
The wire's resistance sets the slew more than its driver does: the router took these nets down the 10 um channels between the south tiles on M3, where no row is kept for a repeater, and their far pins saw 0.43 to 0.53 ns at SS from BUFx16f drivers as from weak ones (run P9 after its first ECO pass, 249 of its 251 slew misses).
The ECO's second pass therefore routes every net whose pins reach from below a row of tiles to above it on M4 and up, which puts its vertical run on M5 in a channel or on M7 over the tiles, at a third of M3's resistance per um, and its repair sessions estimate those nets as M5 wires.
On M5 a 150 um run still carries 3 to 4 kohm, and 92 pins stayed over the limit after the third pass, so the fourth pass gives each of the five channels beside the south tiles a band of 64 rows halfway up (y = 67.5 to 84.8 um), with the followpins and the via stacks to the M5 straps that the grid builds in the south edge channel, and puts a BUFx12f repeater in the nearest band on every such net whose far pin sees more than 256 ps at SS (350 of the 528 nets).
The wire that each driver sees is then about half as long, and one pin in the partition stayed over the limit, on a spine net (run P9 ECO4).
A later pass's route can take such a net again and leave it a little over the limit, so each later pass first gives a repeater to every net across the south tiles then over 256 ps; on P9 ECO9 no pin is over the limit (worst 0.314 ns at SS).
A soft blockage keeps global placement out of the channel, and the channel's lowest row goes, since no strap reaches its VSS rail on the die edge.

At the keep-out the spine leaves two bands, above and below it.
The signals that must pass there are the texel bus to columns 2 and 3 (256 data bits and 8 strobes), the west half of the mask broadcast going west (69 bits), the return bus from columns 0 and 1 going east (129 bits) and the credit and take signals, about 480 in all.
The placed top has about twice that many nets across the keep-out's centreline (958 in run P6), because the hold buffers split paths, the scan inputs reach all four stations and the column 1 tiles' pins above the keep-out connect westwards through the same bands.
The horizontal layers M2, M4 and M6 give about 57 tracks per um of band after the rails and straps, and about 41 after the global router's derating.
With the first 50 um spine, the two 10 um bands held about 820 derated tracks against those 960 nets, and global routing overflowed there (run P6).
The spine is therefore 70 um high, and its two 20 um bands give about 1,640 derated tracks, 1.7 times the crossing nets.

The mask broadcast runs from the SRAM outwards: the half registers sit about a quarter of the die width from the centre, and each column register is at most about 60 um from its half register, so no stage spans more than about 110 um of wire, well within one cycle.

Clocking and test
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Modes
   * - ``clk``
     - port ``clk``
     - 1.0 ns
     - ``func``
   * - ``test_clk``
     - port ``test_clk``, asynchronous to ``clk``
     - 2.5 ns
     - all (divider only)
   * - ``shift_ph0`` to ``shift_ph3``
     - quadrature divider on ``test_clk``
     - 10.0 ns, rising at 0, 2.5, 5.0 and 7.5 ns
     - ``shift``, ``capture``

In ``func`` (``scan_mode`` = 0) every register of the top and the tiles runs on ``clk``.
With ``scan_mode`` = 1 each stagger group runs on its own phase, in both ``shift`` (``scan_en`` = 1) and ``capture`` (``scan_en`` = 0), so the clock structure never switches while patterns are applied.
``scan_mode`` changes only while both clocks are stopped, because the group clock muxes are not glitch-free.

.. list-table::
   :header-rows: 1

   * - Group
     - Phase
     - Tiles
   * - 0
     - ``shift_ph0``
     - N0, S2 and the top
   * - 1
     - ``shift_ph1``
     - N1, S3
   * - 2
     - ``shift_ph2``
     - N2, S0
   * - 3
     - ``shift_ph3``
     - N3, S1

Tiles are named by row (N north, S south) and column (0 west to 3 east); tile index k is N0 to N3 for k = 0 to 3 and S0 to S3 for k = 4 to 7.
Each quarter period thus draws current from two tiles two columns apart in opposite rows.

The divider's phase is not known outside from ``test_clk`` alone, because ``test_rst_n`` is asynchronous and its synchroniser may release the divider on either of two ``test_clk`` edges.
The top therefore forwards ``shift_ph0`` to the pin ``shift_ph0_out``, and the scan data pins are timed against it.
In the test modes the pin takes the phase back from group 0's clock tree through a second clock mux, so its edge follows the edge that clocks the scan entry flops and the top's registers by one mux and the pin's buffer.
The top's registers are clocked about 0.8 ns after the divider at SS (run P9 at the tree), because their tree is balanced against the tiles' own insertion, and a pin taken straight from the divider would leave the scan pins that much short of hold.
Outside the test modes the pin takes the divider's phase directly, so its waveform is the same in every mode.

Every register except the synchronisers and the divider is a scan flop.
Chains stay within one tile or the top and hold at most 300 flops each between their entry and exit pipeline flops.
The eight tiles share their scan-in pins chain by chain, and every chain has its own scan-out pin.
Because the top shifts on ``shift_ph0``, a group 1 to 3 tile captures its entry flop's new value in the same shift period, while a group 0 tile captures it a period later.
A group 1 to 3 tile's chain therefore enters through two entry flops and a group 0 tile's through one, so every tile loads the same bit on the same shift.
Every exit flop takes its chain's last bit on the next ``shift_ph0`` edge.

Registers that hold a block for many cycles sit behind clock gates whose test enable is ``scan_en``.

Scan chains
~~~~~~~~~~~

The flow swaps every plain flop for its scan twin right after the floorplan and stitches the chains once the flops have a first placement.
Each level's flops are cut into equal chains by x, west to east, and each chain runs up the west half of its strip and down the east half, so that it starts and ends near the pin edge.
Tile chain k runs from ``scan_in[k]`` to ``scan_out[k]`` of the tile, and the top's own chain c from ``scan_in[54 + c]`` to ``scan_out[432 + c]`` of the top.
The scan flop (SDFH) has only an inverted output, so every flop inverts the shifted bit, and a bit that passes n flops arrives inverted n times.
The trial netlist's 14,635 tile flops make 54 chains of 271 or 272 flops.

.. list-table::
   :header-rows: 1

   * - Chain
     - Scan-in pin
     - Scan-out pin
     - Pipeline flops
   * - tile chain k of tile index t (group 0)
     - ``scan_in[k]``, shared by all eight tiles
     - ``scan_out[54t + k]``
     - one entry, one exit
   * - tile chain k of tile index t (groups 1 to 3)
     - ``scan_in[k]``, shared by all eight tiles
     - ``scan_out[54t + k]``
     - two entry, one exit
   * - top chain c
     - ``scan_in[54 + c]``
     - ``scan_out[432 + c]``
     - none

The scan-chain and stagger description, a hand-off view, is written from the final netlists and lists every chain's pins, flops in order, group, phase and shift length.

Clock trees
~~~~~~~~~~~

The tile's tree is the tree builder's own, from the tile's ``clk`` pin, with LVT buffers (BUFx8 and BUFx12f) and clock wires estimated on M5, where they are routed.
Registers that hold a block for many cycles sit behind 45 clock gates, whose branches the builder balances against the ungated registers.
Right after the tree the chains are reordered so that flops on one clock leaf follow one another, since neighbours on one leaf meet shift hold without buffers.

The top's clock enters at ``clk`` on the west edge and runs to the four group clock muxes at the spine centre, next to the divider that makes the shift phases.
Group 0 carries the top's registers, the SRAM and tiles N0 and S2, and groups 1 to 3 each reach two tile pins.
The flow builds the tree as a structure around the builder's register tree:

.. list-table::
   :header-rows: 1

   * - Part
     - Built as
   * - trunk
     - five BUFx12f repeaters about 90 um apart along the spine, from the ``clk`` pin to the four muxes, passing north of the keep-out
   * - register tree
     - the builder's own, below a BUFx16f root beside group 0's mux, with the top's 24 clock gates sized up to ICGx4
   * - spokes
     - after the register tree, a head repeater beside each mux, then BUFx12f repeaters at most 100 um apart along a lane 20 um north or south of the spine centreline to a tap 4 um from each of the group's two tile pins

The builder skips every net that already holds a timing buffer of its own list, so it leaves the trunk alone.
The tile pins are off the tree while the builder runs, because its latency balancing reads the tiles' insertion from their timing view and would otherwise put delay buffers ahead of the muxes and the register tree.
The delay buffers that it puts inside the register tree, which balance the branches behind clock gates against the rest, stay.
The branches behind the gates set the register tree's latency, since each runs through a gate and a tree of up to 257 registers of its own.
With the RTL's one-strength gate (ICGx1, RVT) the gate alone took 121 ps at SS, and the builder delayed every ungated register to match.
The flow then balances the rest by hand:

.. list-table::
   :header-rows: 1

   * - Sink
     - Placed so that
   * - the register tree's root
     - the ungated registers' mean arrival meets the latest tile's registers within half a buffer (buffers ahead of the root, only if the registers are early)
   * - registers behind a clock gate
     - their mean arrival is within 15 ps of the ungated registers' (buffers at the gate's clock pin)
   * - SRAM clock pin
     - it hangs on the ungated leaf within 60 um whose arrival is nearest the register mean
   * - ``shift_ph0_out`` mux
     - the pin's edge falls between 40 ps before and 100 ps after the register mean, aiming at 30 ps after
   * - each tile
     - its clock pin arrival plus the tile's mean insertion meets the top's register mean within half a buffer (buffers at the tile's clock pin)

The last row follows from the scan pins' budgets, whose minimum is 0 both ways: outputs launched at the register mean reach their pins about 110 ps later, and inputs reach their entry flops about 60 ps after the pin.
After routing, the ECO delays the pin's test-mode edge by four more buffers (about 50 ps at FF and 90 ps at SS), because sign-off credits the common clock path of the pin and the port registers only up to group 0's clock mux.
The derates on the rest of the tree then asked more hold delay of the inputs than their func budgets allowed, while the outputs had room.
In the test modes each group's mux passes its shift phase into the same tree, so the stagger groups keep the balance of ``func`` a quarter period apart.

The flow repairs hold with 10 ps in hand everywhere, which covers the shift paths between neighbours on one clock leaf.
On the port paths the routed hold figure moved by up to 30 ps from the placement estimate that the repair had seen (run P8, texel inputs into the distributor's skid registers), so the flow's constraints give the ports' minimum delays another 20 ps, 30 ps in all.
Sign-off's constraints carry none of this margin.
The ECO passes on the routed top repair hold on the routed parasitics of the nets they leave alone and on placement estimates of those they change, with 10 ps in hand in ``func`` and 15 ps in the test modes; a buffer goes by hand in front of each endpoint still within 10 ps.
The test modes' sessions run after the functional one and leave every net of a functional path near setup at SS untouched (the guard).
Their route still moves the long texel and test-pin nets that it takes again by 10 to 30 ps: after the eighth pass the net from the phase mux towards ``shift_ph0_out`` came out 4 fF shorter and the pin's edge 20.8 ps earlier at FF, which took that much hold from every input timed on it (run P9 ECO8).
So the passes are judged on their routed result.
The same move runs the other way on the texel inputs: on P9 ECO9 the three inputs that flat timing found short of setup at SS kept 28 to 33 ps of hold at FF in capture, their binding mode, behind eight hold buffers each, about twice the margin they were repaired to.
So the last pass measures each functional input port's hold in capture at FF and in ``func`` on the routed parasitics, and takes hold buffers off each port under 20 ps of setup at SS, one at a time from the port, while 15 ps of hold stays in both modes (run P10 ECO3: one buffer off each of 31 ports).
``s_axis_tvalid`` and ``s_axis_tuser`` enter on the west edge and reach the distributor's ready logic 260 um along the spine; their buffer chains run on the upper layers, and ``s_axis_tready``'s register takes its clock one buffer later than its leaf (port skew 38.0 ps at SS against the 50 ps bar).
The signed-off top (run P10 ECO3) is the third pass on the top's routed database.

Power and IR budget
-------------------

The limit is 3% of the supply per rail at 1.25 times the load.
Static drop scales linearly with current, so sign-off at 1.0 times the load uses 2.4%.
The drops of the two levels add, and the budget is shared out as follows.

.. list-table::
   :header-rows: 1

   * - Level
     - At 1.0 times the load
     - At 1.25 times
   * - Tile, from its M6 pins
     - 0.3%
     - 0.375%
   * - Top, from the bumps to the tile pins and its own cells
     - 2.1%
     - 2.625%

The top takes the larger share because the checkerboard gives each rail only one bump per 5,000 um2 and one VDD bump is missing at the keep-out next to the SRAM.
Bumps sit at a 50 um pitch and alternate VDD and VSS, so that site (i, j) is VDD when i + j is even; each is a 16 x 16 um pad over the M9 straps, and the feed points are the M9 strap points under the pad.
Functional power comes from the sustained workload of noisy, high-detail texture at full rate, with the SRAM counted at 2 mW because its model has no power.
Shift power comes from a scan shift simulation on the final netlist, and each group's shift energy is counted within its own 2.5 ns quarter period, for each group in turn.
