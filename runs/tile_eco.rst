Tile sign-off and ECO
=====================

Run T4 (commit e93953e) routed the tile in 1 h 58 min of detailed routing at eight threads, with no violation left and 29.9 GB at its peak.
Sign-off on it (``signoff run signoff/bc7e_tile.toml -D tile_final=build/bc7e_tile/results --record``, 40 minutes) passed drc (no class of error beyond the stock block's), lvs, grid, routing, placement, crossings, parasitics, corners, clocks (latency 355 ps at SS, skew 93 ps, port registers within 49.7 ps of the mean, slew 24.6 ps), sdc, constrained, exceptions, design, bench, coverage and mutants, and failed eight checks:

.. code-block:: text

   OPEN  size         fail cells: 85585 cells (at most 78000), buffers and ties aside
   FAIL  structure    fail constant_output: res_data[0]
   FAIL  equiv        fail registers: 42 of 14635 registers' next states differ from the synthesised netlist
   FAIL  rtl          fail registers: 2800 of 13683 registers' next states differ from the RTL
   FAIL  gatesim      (the workload on the final netlist: "block 4: expected 369f5dca..., got 36bf5fc8...")
   ERROR power, ir    (the workload on the final netlist stopped at 566 ns, too short for the activity)
   FAIL  slack        setup/func/SS -0.007955 ns, 1 of 29291 endpoints; hold/*/FF -0.001217 ns, 1 endpoint
   FAIL  electrical   slew 31 pins over; worst _140272_/C 0.3611 ns (at most 0.32)

res_data[0] is constant by design (the lowest mode bit, 0 in modes 1 and 7) and is now listed under ``[[allow]]``; structure passes on the same layout.

Equivalence at each saved stage placed the fault at the clock tree step: 3_place passes, 4_1_cts and 5_1_grt fail on the same 42 registers.
Comparing the two netlists pin by pin found one pin swap (A1 and A2 of an AOI21, which is symmetric) and one clone with the same inputs, neither a fault.
The cause was ours: the chain reorder after the tree moved the scan-out end from the old last flop to the new one by moving the first buffer on the way, and on seven chains that buffer also drove the old last flop's functional loads (``u_classifier.moments.products[110]``, whose loads are products[111] to [119], among them).
The bench on the final netlist and the power and IR checks failed for the same reason.
The reorder now moves only the port's own buffer (commit 5891ba1).

The routed database keeps the fault, since rerunning from the tree would cost another two hours of routing, so the ECO stage (``make tile-eco``, flow/bc7e_tile/eco.tcl) repairs it in place: it puts the seven buffers back on their old flops, moves the port buffers to the new last flops, repairs slew and the last setup and hold misses on the extracted parasitics, and reroutes the nets that changed inside one incremental global route.
On a clean rebuild its scan-out part finds nothing to do.

Three ECO runs did not finish:

- the first stopped in detailed routing with DRT-0222 (two moved buffers' outputs on no guide), because the scan-out edits came before the incremental global route began;
- the second stopped with DRT-1231 (an SE pin next to a moved cell without an access point), so the ECO now also takes the wiring off the nets of every cell within 1 um of a new, moved or resized cell (548 cells, 11,245 nets);
- the third was killed by the out-of-memory killer at 90% of the first routing pass (29.9 GB), when the top's sign-off started a gate-level build beside it;
- the fourth, alone on the machine, stopped after 43 minutes at DRT-1231 on the same pin as the second (``u_classifier.moments.products[183]``, SE), although every net within 1 um of a moved cell had lost its wiring, so the pin itself has no access point after the ECO's detailed placement. The next run must find the cell that legalisation put against it and keep a site of padding there.

The fifth run (commit 64808fb) clears the wiring of each net that DRT-1231 names and routes again, at most three times.
Its first route stopped as before on ``products[183]``'s SE pin (net ``net13929``), and the second got past it but stopped in its third iteration on another pin of a net that had kept its wiring:

.. code-block:: text

   [INFO FLW-0944] net13929 loses its wiring for the access of u_classifier.moments.products\[183\]$_SDFFCE_PN0P_/SE.
       Completing 100% with 17397 violations.      (first iteration of the second route)
   [ERROR DRT-1231] Pin u_refit.line_texel\[32\]\[25\]$_DFF_P_/SI does not have access point
   [INFO FLW-0944] _007218_ loses its wiring for the access of u_refit.line_texel\[32\]\[25\]$_DFF_P_/SI.

The third route was stopped after 3 h 10 min in all, in its second iteration with 11,733 violations, at 33.7 GB, because the top's detailed route (14.5 GB) had started beside it and the machine had no memory left.
Each route of the ECO costs about an hour here, since 11,245 nets lose their wiring and the first iterations leave 8,000 to 17,000 violations to repair.
The tile's whole reroute from the fixed reorder (about two hours of detailed routing, as T4) now looks no dearer than further ECO rounds.

So the tile's sign-off figures in the README are T4's, before the ECO, and the ECO's are still to come.
Each ECO run costs about 45 minutes, nearly all of it in the first pass of detailed routing over the whole tile, whatever the number of nets to route.

Run T5: the tile rerouted
-------------------------

Run T5 (the flow at commit 2ecf732, the tile's synthesis unchanged: a fresh synthesis of the current RTL gives the same netlist as T4's, comments aside) starts again from T4's placement, with the chain reorder that moves only the port's own buffer, and keeps 15 ps of setup (``SETUP_SLACK_MARGIN``) and 20% of the slew limit (``SLEW_MARGIN``) in hand when it repairs on the global route's parasitics, since T4 missed both after detailed routing.
The tree step's repair ended at +15.0 ps, the global route's at +15.1 ps after 40 slew buffers and 150 hold buffers.
Detailed routing took 2 h 20 min at eight threads with 30.1 GB at its peak and left no violation (28,421, 3,712, 2,326 ... 6, 0 over its iterations, as T4).

Sign-off on it (``signoff run signoff/bc7e_tile.toml -D tile_final=build/bc7e_tile/results --record -j 4``, 59 minutes, beside the top's ECO):

.. code-block:: text

   PASS  equiv        14635 of 14635 registers' next states proved equal to the synthesised netlist
   PASS  gatesim      all ten benches on the synthesised and the final netlist, from four starts each
   PASS  power        38.12 mW, workload, func, TT; 100% of 337,410 pins annotated
   PASS  ir           VDD 0.188% (1.32 mV), VSS 0.141% (0.99 mV), at most 0.3%
   PASS  electrical   slew worst 0.3185 ns at SS (at most 0.32), no pin over
   PASS  clocks       port registers within 49.4 ps of the mean at SS, clock slew 24.7 ps
   PASS  drc, lvs, routing, grid, parasitics, corners, bench, coverage, mutants and the rest
   OPEN  slack        setup +6.4 ps at SS; hold -1.74 ps at FF on 3 of 29,291 endpoints in every mode
   OPEN  size         85,585 logic cells against 78,000
   OPEN  rtl          2,756 of 13,682 registers do not match the RTL

The run's verdict was FAIL because the pending rows for equiv, gatesim, power, ir and electrical no longer had anything to hold; they are gone.
So the chain reorder fault (review row D5) is gone from the tile, and the ECO stage is not needed for it.

The rtl check's own list (``points.txt``) shows what its 2,756 registers are: 1,952 RTL registers (``u_classifier.moments.sums`` among them) find no register of their name in the netlist, where synthesis gave 2,441 registers generated names (``_158199_`` and on), and 804 registers that read them differ; 392 more are undecided.
Since the final netlist is proved equal to its synthesis, the difference lies between the RTL and synthesis's register names, and T4's figure (2,800) had the same cause, not the moved buffers that this record first blamed.
It stays open; keeping register names through synthesis is the next step for it.
The count of generated names in this paragraph is wrong: only 36 registers had them, and most of the unpaired registers came from register arrays that synthesis widened (tile_names.rst, which also gives the fix).
In T5's netlist ``u_refit.line_texel[27][18]`` is RTL word 54, bit 18, for the same reason.

The three hold misses (-1.74 ps, ``u_refit.line_texel[27][18]`` to ``u_refit.extremes_texel[18]`` and two others) are left for the tile's ECO stage, which was not run on T5: a reroute costs about an hour at 30 GB, which could not share the machine with the top's ECO route and sign-off in this session.

Run T6: the tile from synthesis on a new machine
------------------------------------------------

The build folder did not move with the checkout, so run T6 builds the tile again from synthesis with the flow at commit 801f170.
Synthesis now keeps the RTL's register names (tile_names.rst), which changes the netlist, so T6 starts from a new placement rather than T5's.
A first pass with the old synthesis (commit 7175b32) was stopped in detailed routing once the cause of the rtl misses was known.

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes at eight threads
     - Result
   * - synthesis
     - 3.8
     - 90,645 cells, 14,631 flip-flops, none with a generated name
   * - global placement
     - 13.8
     -
   * - clock tree and its repair
     - 7.2
     - setup +15.1 ps, hold +8.0 ps (flow's estimate), 565 hold buffers
   * - global route and its repair
     - 20.0
     - setup +5.7 ps, hold +8.0 ps (estimate), 134 hold buffers
   * - detailed route
     - 75.0
     - no violation (28,723, 3,496, 2,402, 82, 3, 3, 0), 29.6 GB at its peak

Detailed routing took about half T5's time, because nothing else ran on the machine this time.
The routed tile holds 96,352 cells besides fill and taps (13,892 um2).
``signoff run signoff/bc7e_tile.toml --only rtl,equiv -D tile_final=build/bc7e_tile/results`` on T6 passed both:

.. code-block:: text

   PASS  equiv        5 of 5 items passed, 45 s
   FAIL  rtl          6 of 7 items passed, 355 s
           fail pending/*: nothing fails under the pending row bc7e_tile:rtl: remove the row
           note: not a full proof: 201 of 44352 compare points rest on 20000 random cycles

The only failing item was the pending row, which is gone.

The ECO stage (``make tile-eco``) then read T6's SPEF at both corners and found one slew miss and 192 endpoints under its 8 ps hold margin, and added one buffer and 163 hold buffers.
Those and their neighbours within 1 um made 725 new, moved or resized cells and 12,159 nets to reroute.
Detailed routing of those took 41 minutes at eight threads (32.1 GB at its peak) and left no violation (14,275, then 763 in the second pass, 2 and 0 in the last ones); the whole stage took 52 minutes.
The views for the top come from the ECO's layout, one session a corner, with the tile's insertion at 311.0 ps at SS, 234.7 ps at TT and 190.5 ps at FF (T5: 321.4 ps at SS).
The ECO's layout is the tile's sign-off layout; its sign-off runs in the release run beside the top's layout.

Sign-off on T6 after its ECO (``SIGNOFF_RECORD=1 make signoff``, its tile step ``signoff run signoff/bc7e_tile.toml -j 4 --record``, 27 minutes beside the top's flow) leaves only the cell ceiling open:

.. code-block:: text

   PASS  slack        45 of 45 items passed: setup +24.0 ps at SS, hold +6.6 ps at FF, in every mode
   PASS  rtl          6 of 6 items passed (201 of 44,352 points on random cycles)
   PASS  equiv, gatesim (20 of 20), bench, coverage (100% lines and branches), mutants (29 of 30, 20 of 20)
   PASS  power        38.29 mW, workload, func, TT
   PASS  ir           0.151% (1.06 mV), at most 0.3%
   PASS  clocks       latency 346.9 ps at SS, skew 87.0 ps, port registers within 33.4 ps, clock slew 46.6 ps
   PASS  electrical, drc, lvs, routing, grid, placement, parasitics, corners, sdc, constrained, exceptions, crossings, structure
   OPEN  size         85,608 cells (at most 78000), buffers and ties aside; 52000 planned
   SIGNOFF OPEN bc7e_tile (not signed off): 25 passed; open: size

The mutant that survived sticks the result queue's load enable term ``push & occupied_padded[entry]`` at 0 (rtl/bc7e_result_queue.sv, line 52); whether a test can reach it has not been settled here, and the bars allow it.
The run renewed runs/signoff.csv for the tile.
The release script counts only ``SIGNOFF PASS`` as a pass, so its tile step reads FAIL.
