Design review table
===================

The plan was reviewed before design work by reading concrete cases through it: area and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's own hazards.
Each row below is a fault that was shown with a failing case, with the fix that went into the specification and what covers it now.
Rows R1 to R5 come from the first review of the plan, rows S1 to S3 from a second reading of the plan, and rows D1 and D2 from our own work on the design, rows D3 to D5 from the first clock tree runs, after which the two changes were read again by a reader who had no part in them, and rows D6 to D8 from the first top routing runs and sign-off runs, after the RTL freeze.
Row D9 is a case raised in verification after the freeze, which the design turned out to handle, and row D10 a fault found at the top's pins after sign-off.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The store buffer was released up to 30 cycles after the first beat with a credit back to the distributor. Counting the texel bus and credit registers, a buffer could be rewritten only 34 to 37 cycles after its first beat instead of 32, so the whole stream ran at 7.3 to 7.5 Gtexel/s against 8.
     - high
     - The store buffers have no credit. Strict round-robin dispatch at one beat a cycle puts 32 beats between two blocks for one buffer, and the store hands the block on in the cycle after its second beat.
     - ``FIGURE gtexel_per_s`` of the bench's workload run, and the store's assertion that no beat lands in a buffer still holding a block
   * - R2
     - With one ``shift_ph0`` entry flop per chain, tiles N0 and S2 (group 0) loaded every pattern one flop behind the other six tiles, which share their scan-in pins.
     - medium
     - A group 1 to 3 tile's chain enters through two entry flops and a group 0 tile's through one.
     - scan shift simulation on the final netlist (not built yet)
   * - R3
     - With result credits initialised in the top, ``s_axis_tready`` rose while the tiles were still in reset, and a beat could be lost.
     - medium
     - Credits start at zero in the top; each tile returns its credits once it has left reset, and ``s_axis_tready`` rises only when every tile has done so.
     - bench reset runs (``rst_n`` alone, together with ``test_rst_n``, a beat offered in the first cycle after release) and the four-state reset simulation (not built yet)
   * - R4
     - With the BIST registers seeded only by the core reset, a second ``bist_start`` began from the first run's end state and failed a good memory.
     - medium
     - Every start applies the synchronous reset (the seed) to both registers.
     - bench BIST run with two tests back to back
   * - R5
     - The checkerboard bump array with one missing VDD bump gave about 3.0% of top-level drop against the top's former 1.8% share.
     - high
     - The shares became 0.3% for the tile and 2.1% for the top, and the M8 and M9 straps are sized for the top's share with a dense mesh at the missing bump.
     - signoff's ir check at each level and the project's own shift-window IR analysis (not built yet)
   * - S1
     - The BIST wrote each cell with one fixed value in every run, so a cell stuck at that value always passed, and about half of all stuck cells escaped.
     - medium
     - A second pass writes and reads all 128 words with the generator's output inverted, from the same seed, and the signature covers both passes.
     - bench BIST runs and a fault entry with a stuck SRAM bit, which must make the bench fail
   * - S2
     - For a block whose 64 scores are equal (a flat block), the kept shapes depended on the word at which the correlation window started, so identical blocks could encode differently after a stall.
     - medium
     - Equal scores go to the lower partition number in the sort and in the merge, and equal errors to the lower partition number in the packer. The model follows the same rule.
     - edge-case workload with flat blocks and tied shapes, under random gaps that move the window's start word
   * - S3
     - The scan pins were timed against ``shift_ph0``, which is internal; ``test_rst_n`` is asynchronous, so the divider could start one ``test_clk`` edge later and move ``shift_ph0`` by 2.5 ns against the tester's assumption.
     - medium
     - The top forwards ``shift_ph0`` to the output ``shift_ph0_out`` on the south edge, and the scan data pins are constrained against it.
     - shift and capture constraints, and the bench's stagger run, which drives the fabric ports from ``shift_ph0_out``
   * - D1
     - The plan's budget of 64 cycles from first beat to result needs every texel pass at four texels a cycle: about 40 multipliers for each moment pass and 16 for each projection pass, in the classifier and in every refit lane, far over the 26,000-cell tile.
     - medium
     - Every pass runs at one texel a cycle and the latency budget is set from the integrated tile. Each extra 16 cycles costs one block register and one result slot, which is less area than the multipliers it saves. Throughput is unchanged.
     - the bench's throughput figure and the tile's measured latency
   * - D2
     - The plan did not say what happens to blocks sent before the pattern table is loaded. The SRAM powers up with unknown contents and keeps them through a core reset, so such blocks would be encoded with garbage masks.
     - low
     - A ``TABLE_VALID`` bit, cleared by ``rst_n`` and by every BIST and set by a ``MODE`` beat. Blocks dispatched while it is clear return an all-zero block (BC7's reserved mode) in their place. An earlier form of this fix held such blocks at the input, which deadlocks AXI4-Stream because the ``MODE`` beat can never pass a held beat, so the barrier now also waits for the return bus to empty and the collector zeroes the results.
     - bench configuration run, which offers blocks before the table is marked valid
   * - D3
     - The top's registers are clocked about 1 ns after the divider, because group 0's tree is balanced against the tiles' own insertion, while ``shift_ph0_out`` came straight from the divider. With the scan pins' minimum of 0, every scan input and every port input in the test modes missed hold by up to 709 ps.
     - high
     - In the test modes the pin takes its phase back from group 0's clock through a second clock mux, and the flow places that tap so that the pin's edge falls 0 to 40 ps after the registers' mean. After routing, the ECO delays the test-mode edge by four buffers more, since sign-off's timer credits the common clock path only up to the group clock mux. The second reading found that the new mux gives a false edge of about 1 ns on the pin when ``scan_mode`` changes while ``clk`` is stopped high, so ``scan_mode`` changes with ``clk`` stopped low and ``test_rst_n`` low (interface, test pins).
     - sign-off timing in ``shift`` and ``capture``; top bench (the divider checks at the pin)
   * - D4
     - The distributor's head and skid clock gates and the collector's skid clock gate took their enables from ``s_axis_tvalid`` or ``m_axis_tready``. A gate enable must settle before the gate's own clock, a subtree ahead of the registers, so after the port budget these paths missed setup by 180 to 186 ps.
     - medium
     - Each of these entries' clocks now runs whenever the entry may take a beat (the head when it pops or is empty, a skid entry when it is empty), and the valid flops decide what was taken. The collector's output gate still takes ``m_axis_tready`` through one gate and is watched in sign-off.
     - top bench, all runs; sign-off setup in ``func``
   * - D5
     - The chain reorder after the tile's tree moved the first buffer after a chain's old last flop to the new last flop, together with that buffer's functional loads, on seven of the 54 chains, so 42 registers took wrong data. Sign-off's equivalence and gate-level bench runs failed on the routed tile.
     - high
     - The reorder moves only the port's own buffer. The routed tile was repaired by its ECO stage, which puts the seven buffers back.
     - sign-off ``equiv``, ``rtl`` and ``gatesim`` on the tile
   * - D6
     - The plan counted about 480 signals past the keep-out. In the placed top (run P6) about 960 nets cross the keep-out's centreline, with the hold buffers, the scan inputs that reach every station and the clock tree, and global routing overflowed on 8,374 gcells around the keep-out in its two 10 um bands.
     - high
     - The spine is 70 um high, so each band is 20 um (about 820 derated tracks) and the die is 704.9 x 366.2 um.
     - top global routing (run P7)
   * - D7
     - The collector's output clock gate took ``m_axis_tready`` through ``output_free`` into its enable, and missed setup by 111.7 ps after the top's tree (run P6), the gate that row D4 watched.
     - medium
     - The gate runs while a result waits (skid entry full or a result moving), and ``output_free`` selects load or hold at the output register's data inputs. The register takes the same values on the same cycles as before.
     - top bench, all runs; sign-off setup in ``func``
   * - D8
     - In the top's gate-level runs from random starts, the result queue's overflow assertion in tile S2 fired at the first clock edge, while the tile's ``rst`` input was still the random state of a station register and the queue's flops were random too. The logic was not at fault.
     - low
     - The result queue's and the texel store's assertions are judged only from the first reset on, by a flag that exists only in simulation.
     - sign-off ``gatesim`` at the top
   * - D9
     - A core reset of minimum length while a result credit is on its way from a tile to the distributor. If the top counted that credit after the reset, on top of the ``RESULT_SLOTS`` credits that the tile returns once it has left reset, the tile's result queue could overflow, and a lost credit would hold the configuration barrier for ever.
     - none
     - No change. The top's registers enter reset three cycles before the tiles' and leave it three cycles earlier, so a credit sent before the tile's own reset reaches the station and the distributor while they are still in reset and is dropped, and the tile sends no credit while it is in reset.
     - bench reset runs, which first hold the sink until every credit is spent, let one result go and assert ``rst_n`` for 16 cycles with its credit in flight, then check that the port takes as many blocks as after power-up before it stalls and exactly one block for each result let go
   * - D10
     - With a defective pattern SRAM, the self-test's result register set ``bist_done`` and ``bist_fail`` on the same ``clk`` edge, and the grant of a new test and the reset cleared both on one edge. The SoC synchronises each pin on its own, and the pins could arrive up to 1 ns apart, so a reader that takes the result as soon as it sees ``bist_done`` high could read ``bist_fail`` = 0 and pass a defective SRAM.
     - high
     - ``bist_fail`` takes its value two cycles before ``bist_done`` rises (the drain state is two cycles longer) and changes only while ``bist_done`` is low: the grant no longer clears it, and the synchronous reset clears it at the second ``clk`` edge after ``rst_n`` falls, while ``bist_done`` falls at once. Both pin paths lie within 0 to 1.0 ns of their registers.
     - the top bench's order checks in every run, and its ``bist_fault`` run on the SRAM model with the stuck bit (``make bench-fault``), which fails on the earlier register
