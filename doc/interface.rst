Weloganite-BC7E interface
=========================

The partition takes 4x4 RGBA8 blocks on a 256-bit AXI4-Stream input and returns one 128-bit BC7 block per input block, in input order, on a 128-bit AXI4-Stream output.
In-band configuration beats on the input write the mode register and the pattern SRAM.
This document gives everything that is seen at the ports of ``bc7e`` and of the tile ``bc7e_tile``, fully enough to verify from.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     - west
     - fabric clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - west
     - core reset, active low, asynchronous assertion, synchronised release
   * - ``s_axis_tdata``
     - in
     - 256
     - west
     - texel beat or configuration beat
   * - ``s_axis_tuser``
     - in
     - 1
     - west
     - 1 marks a configuration beat
   * - ``s_axis_tvalid``
     - in
     - 1
     - west
     - beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - west
     - beat accepted when valid and ready are both high at a rising edge of ``clk``
   * - ``m_axis_tdata``
     - out
     - 128
     - east
     - one BC7 block
   * - ``m_axis_tvalid``
     - out
     - 1
     - east
     - block valid
   * - ``m_axis_tready``
     - in
     - 1
     - east
     - sink ready
   * - ``test_clk``
     - in
     - 1
     - south
     - 400 MHz test clock, asynchronous to ``clk``
   * - ``test_rst_n``
     - in
     - 1
     - south
     - test clock reset, active low, asynchronous assertion, synchronised release
   * - ``scan_mode``
     - in
     - 1
     - south
     - 1 selects the stagger phase clocks for every register; static. Change it only with ``clk`` stopped low and after ``test_rst_n`` has been low for at least 8 cycles of ``test_clk``, so that ``shift_ph0_out`` shows no false edge. Groups 2 and 3 take one clock edge when it rises, before the first shift
   * - ``scan_en``
     - in
     - 1
     - south
     - 1 shifts the scan chains; static within a mode
   * - ``scan_in``
     - in
     - ``TILE_CHAINS + TOP_CHAINS``
     - south
     - bit k below ``TILE_CHAINS`` feeds chain k of all eight tiles, the rest the top's chains
   * - ``scan_out``
     - out
     - ``8 * TILE_CHAINS + TOP_CHAINS``
     - south
     - one per chain, tile t chain k at bit ``t * TILE_CHAINS + k``, then the top's chains
   * - ``shift_ph0_out``
     - out
     - 1
     - south
     - ``shift_ph0`` forwarded to the pin, the reference for the scan data pins
   * - ``bist_start``
     - in
     - 1
     - south
     - a rising edge requests a pattern SRAM self-test; asynchronous, synchronised. Hold it high, and low before the rising edge, for at least two ``clk`` cycles each. An edge while ``rst_n`` is low or before the first rising edge of ``clk`` after it rises is ignored, one three or more cycles after it rises is served, and one in between may be either
   * - ``bist_done``
     - out
     - 1
     - south
     - high once a self-test has finished, until the next test starts, after the drain that follows its request, or ``rst_n``
   * - ``bist_fail``
     - out
     - 1
     - south
     - result of the last finished self-test, valid while ``bist_done`` is high. It settles two ``clk`` cycles before ``bist_done`` rises and changes only while ``bist_done`` is low

Every input is registered at the pin and every output comes straight from a register, so no combinational path runs from an input port to an output port.
The one exception is ``m_axis_tready``, which reaches the output register's valid flop and load enable through a few gates, because a result offered on ``m_axis`` must stay unchanged until it is taken.

Block beats
-----------

A block takes exactly two beats with ``s_axis_tuser`` = 0: texels 0 to 7 in the first and texels 8 to 15 in the second.
Texel i of a beat occupies bits 32i+31 to 32i, with R in bits 7 to 0, G in 15 to 8, B in 23 to 16 and A in 31 to 24.
Texel 0 is the top-left texel of the 4x4 block and the texels follow in rows.

The output carries one BC7 block per input block, in input order, in mode 1 or mode 7 as the interface's mode register and the block's alpha decide (see the specification for the encoding rules).
Block n of the stream is encoded by tile n mod 8, and the collector returns results in that same order, so order never depends on timing.

Configuration beats
-------------------

A beat with ``s_axis_tuser`` = 1 is a configuration beat.
Bits 3 to 0 hold the opcode.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Name
     - Fields
     - Effect
   * - 1
     - ``MODE``
     - bits 17 to 8: mode register value; bit 24: ``TABLE_VALID``
     - writes the mode register and ``TABLE_VALID``
   * - 2
     - ``TABLE``
     - bits 14 to 8: SRAM address; bits 127 to 64: data word
     - writes one pattern SRAM word
   * - other
     - none
     - none
     - no register changes; the beat still acts as a barrier

Other bits of a configuration beat are ignored.

Mode register
-------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Reset
     - Meaning
   * - 1 to 0
     - ``FORCE``
     - 0
     - 0 or 3: mode 1 for opaque blocks, mode 7 otherwise; 1: always mode 1 (alpha dropped); 2: always mode 7
   * - 3 to 2
     - ``WEIGHT_R``
     - 1
     - weight of R in the p-bit choice, the index choice and the error, 0 to 3
   * - 5 to 4
     - ``WEIGHT_G``
     - 1
     - weight of G
   * - 7 to 6
     - ``WEIGHT_B``
     - 1
     - weight of B
   * - 9 to 8
     - ``WEIGHT_A``
     - 1
     - weight of A, used in mode 7 only

``TABLE_VALID`` is a separate bit, cleared by ``rst_n`` and by every self-test, and written by ``MODE``.
The reset value of the whole mode register is 0x154.

Pattern SRAM
------------

Words 0 to 15 hold the 64 shape masks of BC7's two-subset partitions, four 16-bit masks a word: shape 4w + s is in bits 16s+15 to 16s of word w, and bit i of a mask is the subset of texel i.
Words 16 to 127 are written and tested but never read by the encoder.
The SRAM is not cleared by any reset, so after power-up its contents are unknown.
A scan session can write the SRAM, so the table is loaded again after it.

Flow control and ordering
-------------------------

This section gives the outcome wherever two requests meet on one resource.

Blocks before the table is valid
   While ``TABLE_VALID`` is 0, blocks are accepted and encoded as usual, but each of them returns an all-zero 128-bit block in its place in the output.
   That is BC7's reserved mode, which a BC7 encoder never emits for real data and which decoders show as transparent black. We emit it on purpose here, so a stream sent before the table is loaded keeps its count and order and shows the fault plainly.
   The port never holds a block beat waiting for ``TABLE_VALID``, because under AXI4-Stream a held beat cannot be withdrawn and the ``MODE`` beat behind it could never arrive.

Configuration against blocks in flight (the barrier)
   A configuration beat is applied only when every tile is empty.
   The distributor stops dispatching at the configuration beat, waits until every tile has returned all its result credits, applies the beat and then resumes.
   Every block before the beat is encoded with the old configuration and every block after it with the new one.

A configuration beat between the two beats of a block
   The first beat is discarded and no output is produced for it.
   The configuration beat is applied at the barrier as usual, and the next block beat is the first beat of a new block, which goes to the tile that the discarded block was meant for.

SRAM write against the rotation
   A ``TABLE`` write takes the SRAM for one cycle, in which the rotation sequencer does not read and the mask broadcast carries no valid word.
   Because it happens only at the barrier, no tile is correlating then.

Self-test against traffic and against a pending barrier
   A ``bist_start`` rising edge is held as a request and served at the next block boundary.
   If the distributor holds the first beat of a block, ``s_axis_tready`` stays high until the second beat (or a configuration beat) arrives; then it falls, the tiles drain and the test runs, and ``s_axis_tready`` stays low until the test ends.
   Because ``s_axis_tready`` comes from a register, one more beat can be accepted in the cycle in which the request is seen, so a source that wants no block split by a test stops at a block boundary before it raises ``bist_start``.
   A configuration beat already held at the input is applied before the test.
   The test writes and reads all 128 words twice, the second time with the pattern inverted, and compares a signature over both passes with a constant.
   It leaves the SRAM holding the inverted pattern and clears ``TABLE_VALID``, so the table must be loaded again.
   A request while a test runs is ignored, but an edge less than three ``clk`` cycles before ``bist_done`` rises may start another test.
   A second edge while a request waits is part of that request.

Long back-pressure
   ``m_axis_tready`` may stay low for any time.
   Results wait in the tiles' result queues, the credits run out, and ``s_axis_tready`` falls until results drain. Nothing is lost or reordered.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Minimum low time
     - Effect
   * - ``rst_n``
     - ``clk``
     - 16 cycles of ``clk``
     - clears the distributor, collector, decoder, mode register, BIST, result credits, every tile and every block and result in flight; the SRAM keeps its contents
   * - ``test_rst_n``
     - ``test_clk``
     - 8 cycles of ``test_clk``
     - clears the quadrature divider at the first rising edge of ``test_clk`` after it falls; in ``scan_mode`` = 0 nothing else changes, so it can be pulsed in mid-traffic without effect. After release, ``shift_ph0_out`` first rises on the third or fourth ``test_clk`` rising edge

``s_axis_tready``, ``m_axis_tvalid`` and ``bist_done`` fall as soon as ``rst_n`` falls, without waiting for a clock edge, and stay low until the reset has been released.
``rst_n`` is the reset of both stream ports (their ARESETn), so the texel source and the block sink are reset with it. A transfer in the cycle in which ``rst_n`` falls has no defined outcome.
``bist_fail`` is cleared at the second rising edge of ``clk`` after ``rst_n`` falls.
``clk`` must run for the reset's minimum length, so that the synchronous reset reaches every register.
After ``rst_n`` rises, the top leaves reset first and the tiles later through the reset pipeline.
Each tile then returns its credits, and ``s_axis_tready`` rises only when every tile has done so: the first beat is taken at the 21st rising edge of ``clk`` after the release, or the 22nd when the release meets a ``clk`` edge.
A beat offered in the first cycle after the release therefore waits, and is never accepted by logic still in reset.
The minimum length of ``rst_n`` covers its two-stage synchroniser, the reset pipeline to the tiles and the tiles' own registered reset input.

Drivers and loads
-----------------

The SoC drives every input from a buffer of drive 4 or less and loads every output with about 5 fF.
The constraints use ``BUFx4_ASAP7_75t_R`` as the driving cell and 5 fF as the load on every port.

Tile ports
----------

The tile ``bc7e_tile`` is a hardened partition placed eight times.
Every input is registered at the pin and every output comes from a register.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - the tile's clock: ``clk`` in ``func``, its group's phase in the test modes
   * - ``tile_rst``
     - in
     - 1
     - synchronous reset, active high
   * - ``tex_data``
     - in
     - 256
     - texel bus beat
   * - ``tex_wr``
     - in
     - 2
     - bit 0 writes the beat as the first half of a block, bit 1 as the second half, which completes it
   * - ``cfg_mode``
     - in
     - 10
     - mode register, static while the tile holds a block
   * - ``mask_word``
     - in
     - 64
     - four shape masks of one pattern SRAM word
   * - ``mask_index``
     - in
     - 4
     - the word's address, 0 to 15
   * - ``mask_valid``
     - in
     - 1
     - ``mask_word`` and ``mask_index`` are valid; a tile's correlation window takes the next 16 valid words after its block is classified, and skips a cycle without one
   * - ``res_data``
     - out
     - 128
     - oldest result held by the tile
   * - ``res_valid``
     - out
     - 1
     - ``res_data`` holds a result
   * - ``res_take``
     - in
     - 1
     - one-cycle pulse: the collector has taken ``res_data``
   * - ``credit_ret``
     - out
     - 1
     - one-cycle pulse for each result slot that is free again, ``RESULT_SLOTS`` of them after reset
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``
     - in
     - ``TILE_CHAINS``
     - chain inputs
   * - ``scan_out``
     - out
     - ``TILE_CHAINS``
     - chain outputs

The tile registers ``res_take`` at its pin, and ``res_valid`` and ``res_data`` change two cycles after the collector drives ``res_take``, so the collector takes from one tile at most once in three cycles.
