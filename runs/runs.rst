Table of runs
=============

Setup figures are at the slow corner (SS, 0.63 V, 100 C) with 5% derate and 30 ps uncertainty, hold at the fast corner, both with ideal clocks and placement parasitics until a clock tree exists.
Overflow and DRC count stay empty until a level is routed.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
   * - T1
     - ``bc7e_tile``, two refit lanes
     - 548e1f7 and uncommitted refit RTL
     - synthesis
     -
     -
     -
     -
     -
     - 128,636
     - 16,648
   * - T2
     - ``bc7e_tile``, one refit lane
     - 19039db
     - global placement
     - -192.6
     - -9,920.8
     - -2.5
     -
     -
     - 97,109 and 2,586 taps
     - 13,540
   * - T3
     - ``bc7e_tile``, one refit lane, re-pipelined
     - 8872bb3
     - global placement
     - -3.0
     - -5.5
     - -2.5
     -
     -
     - 89,310 and 2,616 taps
     - 13,189
   * - P1
     - ``bc7e``, placeholder tile view of 90 x 78 um
     - 6e7f3a4
     - detailed placement
     - +67.2
     - 0
     - -88
     -
     -
     - 15,283 own
     -
   * - P2
     - ``bc7e``, views of the placed tile T3
     - 5a771f3
     - detailed placement
     - -95.3
     - -506.8
     - -10.1
     -
     -
     - 16,242 own and 2,880 taps
     -
   * - P3
     - ``bc7e``, scan flops, collector skid entry
     - 154c01a
     - detailed placement
     - +30.8
     - 0
     - -6.5
     -
     -
     - 17,877 own and 2,880 taps
     -

   * - T4
     - ``bc7e_tile``, chains stitched, clock tree, routed
     - e93953e
     - GDS, sign-off
     - -8.0
     - -8.0
     - -1.2
     - 0
     - 0
     - 97,709 placed (85,585 logic)
     - 13,994
   * - T4-ECO
     - ``bc7e_tile``, ECO on T4: seven scan-out ends, slew, last misses
     - eff33b8
     - see runs/tile_eco.rst
     -
     -
     -
     -
     -
     -
     -
   * - T5
     - ``bc7e_tile``, rerouted from the tree with the fixed chain reorder, 15 ps and 20% slew kept in hand after the global route
     - 2ecf732
     - GDS, sign-off
     - +6.4
     - 0
     - -1.7
     - 0
     - 0
     - 85,585 logic
     - 14,006
   * - P4
     - ``bc7e``, routed tile's views
     - 538743c
     - clock tree (stopped)
     - -185.6
     - -185.6
     - -75.1
     -
     -
     -
     -
   * - P5
     - ``bc7e``, collector skid gate from a register
     - 5891ba1
     - global route (failed)
     -
     -
     -
     - GRT-0116
     -
     -
     -
   * - P6
     - ``bc7e``, south pins under their columns
     - eff33b8
     - global route (stopped, overflow)
     - -111.7
     - -111.7
     - met
     - 8,374 gcells after 15 extra iterations
     -
     -
     -
   * - P7
     - ``bc7e``, 70 um spine, output gate from registers, scan-touched buffer trees rebuilt after the tree
     - c3825e6
     - GDS
     - -136.5
     - -2,680
     - -18.8
     - 0 (after 17 extra iterations)
     - 0
     - 25,072 and 4,198 taps
     - 3,843
   * - T6
     - ``bc7e_tile``, synthesis with the RTL's register names, from synthesis on a new machine, then its ECO stage
     - 801f170, ECO at af35009
     - GDS after ECO
     - +5.7 (flow's estimate at global route)
     -
     - +8.0 (ECO's estimate)
     - 0
     - 0
     - 90,645 synthesised, 96,352 placed besides fill and taps
     - 13,892
   * - P8 trial
     - ``bc7e``, flow changes on views of the clock tree database of T6's first, stopped pass
     - 5dcb421
     - global route
     - +0.7 (estimate)
     - 0
     - +10.0 (estimate)
     - 0 (after 17 extra iterations)
     -
     - 24,400
     -
   * - P8
     - ``bc7e``, T6's views, flow changes of 5dcb421, in the release run
     - 9673e77
     - GDS before its ECO
     - -0.4 (flow's estimate)
     - -0.4
     - +10.0 (estimate)
     - 0 (after 18 extra iterations)
     - 0 (router)
     -
     -
   * - P8 ECO
     - ``bc7e``, P8 after its ECO stage, in the release run
     - aae3392
     - GDS, sign-off
     - -115.6 (scan_in bound in func)
     - -1,511
     - -26.7 (shift), -10.9 (func)
     - 0 (global route of the 10,002 changed nets)
     - 0 (router and sign-off's deck)
     - 26,494 besides the tiles
     - 3,952.8
   * - P8 ECO2 trial
     - ``bc7e``, a second ECO pass on P8 ECO's routed result and parasitics
     - 7448531
     - GDS, sign-off stopped before DRC
     - -104.5 (103 input paths in func)
     - -2,842
     - -14.3 (shift), -9.1 (func)
     - 0
     - 0 (router)
     -
     -
   * - P8 ECO3 pass 1
     - ``bc7e``, P8 with the port step and the estimated sessions
     - 93a370d
     - GDS, our own timing sessions on the flow's extraction
     - -5.3 (1 endpoint)
     -
     - -43.3 (shift), -19.1 (func)
     - 0
     - 0 (router)
     -
     -
   * - P8 ECO3
     - ``bc7e``, second ECO pass on pass 1's routed result and parasitics
     - eeb0deb
     - GDS, sign-off
     - met
     - 0
     - -24.7 at SS (func), -16.9 at SS (shift outputs)
     - 0
     - 0 (router)
     -
     -
   * - P9
     - ``bc7e``, the clock structure (trunk, spokes, register root, ICGx4 gates), test pin buffers in the south edge channel, port hold margin
     - 1e36ff6 (nets renamed as at b7f2db3)
     - GDS, our own timing sessions on the flow's extraction
     - -33.0 (texel inputs, after the flow's hold margin)
     -
     - -9.9 (func, clk port); -129.7 at SS (scan_in, test modes)
     - 0
     - 0 (router)
     -
     -
   * - P9 ECO1
     - ``bc7e``, first ECO pass on routed P9
     - 1e36ff6
     - GDS, sign-off without DRC
     - -14.2 (texel inputs)
     -
     - -5.5 at FF (func), -23.3 at FF (scan_in, test modes)
     - 0
     - 0 (router)
     -
     -
   * - P9 ECO2
     - ``bc7e``, second pass: nets across the south tiles on M4 to M7, test-mode hold margin 15 ps
     - 5aa2068
     - GDS, sign-off's timing groups
     - -39.5 (``m_axis_tready``)
     -
     - -7.3 at FF (func, texel inputs), -6.4 at FF (test modes, SRAM into BIST)
     - 0
     - 0 (router)
     -
     -
   * - P9 ECO3a
     - ``bc7e``, third pass: test sessions first, tile-crossing nets toward M7 (70% of M5 taken), weak drivers upsized, 10 ps hold margins in func and at the tiles' clock pins
     - ebdb1f5
     - GDS, sign-off's timing groups
     - +8.7
     -
     - -71.5 at SS (``m_axis_tdata`` outputs, test modes); every register met
     - 0
     - 0 (router)
     -
     -
   * - P9 ECO3b
     - ``bc7e``, third pass again: forwarded clock's net kept, no M5 capacity taken
     - 393dfe9
     - GDS, sign-off's timing groups
     - +9.2
     -
     - -1.6 at FF (1 texel input, test modes)
     - 0
     - 0 (router)
     -
     -
   * - P9 ECO4
     - ``bc7e``, fourth pass: rows with their rails in the channels beside the south tiles and a BUFx12f repeater on 350 nets across them; registers behind the tiles' outputs with the tiles' hold margin
     - ed26993
     - GDS, sign-off stopped during DRC
     - -4.0
     -
     - -4.7 at FF (1 scan hop)
     - 0
     - 0 (router)
     -
     -
   * - P9 ECO5
     - ``bc7e``, fifth pass on P9 ECO4's parasitics; route step run again in a new session after DRT-1231
     - 21c3d13
     - GDS, whole sign-off
     - +6.2
     - 0
     - -6.6 at FF (2 texel inputs, test modes)
     - 0
     - 0
     - 29,126 placed
     - 4,419.3
   * - P9 ECO6
     - ``bc7e``, sixth pass: guard step, then shift and capture sessions kept off nets of functional paths within 50 ps of setup
     - d3dfee5
     - GDS, no sign-off (own OpenSTA session only)
     - +7.8 (own session)
     -
     - +4.3 at FF (own session)
     - 0
     - 0 (router)
     -
     -
   * - P9 ECO7
     - ``bc7e``, seventh pass: repeaters on 17 more nets across the south tiles in the bands already placed, then the guarded test-mode sessions
     - 6113178
     - GDS, no sign-off (own OpenSTA session only)
     - +8.0 (own session)
     -
     - +1.9 at FF (own session)
     - 0
     - 0 (router)
     -
     -
   * - P9 ECO8
     - ``bc7e``, eighth pass: a repeater on each of the 161 nets across the south tiles still without one, then the guarded test-mode sessions
     - b66ce3b
     - GDS, no sign-off (own OpenSTA session only)
     - -2.8 (own session)
     -
     - -8.9 at FF (capture, texel inputs; own session)
     - 0
     - 0 (router)
     -
     -
   * - P9 ECO9
     - ``bc7e``, ninth pass on P9 ECO7: a repeater on the one net across the south tiles over 256 ps, then the guard and the guarded test-mode sessions with hand mending within 10 ps
     - 3698ad9
     - GDS, whole sign-off: ``SIGNOFF PASS bc7e``
     - +2.3
     - 0
     - +8.5 at FF (texel input, test modes)
     - 0
     - 0
     - 29,306 placed
     - 4,435.9
   * - P9 ECO10
     - ``bc7e``, tenth pass on P9 ECO8: a functional session, then the guard and the guarded test-mode sessions, without the earlier passes' guard marks
     - 3698ad9
     - stopped in its route (repair sessions only)
     - +10.7 (session estimate)
     -
     - +1.6 at FF (capture, session estimate)
     -
     -
     -
     -
   * - P9 ECO11
     - ``bc7e``, eleventh pass on P9 ECO9: each functional input port's hold measured in capture at FF, then one hold buffer off each of 12 ports under 20 ps of setup at SS whose hold kept 15 ps in both modes
     - d4f14a9
     - GDS, whole sign-off: ``SIGNOFF PASS bc7e``
     - +2.8
     - 0
     - +8.6 at FF (texel input, test modes)
     - 0
     - 0
     - 29,294 placed
     - 4,435.0
   * - P10
     - ``bc7e``, from synthesis with the self-test result register of review row D10, P9's flow
     - 1709bfd
     - routed, GDS; sign-off's slack, electrical and clocks only
     - -35.1
     - -1,468
     - -131.3 at SS (``scan_in``, test modes); func -19.6 at FF
     - 0
     - 0
     - 199,755 with fill
     -
   * - P10 ECO1
     - ``bc7e``, P9's first pass on routed P10
     - dea1b4f
     - GDS; sign-off's slack, electrical and clocks only
     - -15.0
     - -19.8
     - -48.0 at FF (texel input, test modes); func -22.8 at FF
     - 0
     - 0
     -
     -
   * - P10 ECO2
     - ``bc7e``, second pass: channel repeaters, upper layers, skew on ``s_axis_tready``'s register, func, guard, guarded test-mode sessions
     - 93c37c1
     - GDS; sign-off's slack, electrical and clocks only
     - -34.9
     - -64.6
     - +4.0
     - 0
     - 0
     -
     -
   * - P10 ECO3
     - ``bc7e``, third pass: hold buffers off 31 short input ports, one skew buffer, the buffer chains after ``s_axis_tvalid`` and ``s_axis_tuser`` on the upper layers, func, guard at 100 ps, guarded test-mode sessions
     - 4272f23 (sign-off 09a2326)
     - GDS, whole sign-off: ``SIGNOFF PASS bc7e``
     - +15.4
     - 0
     - +8.1 at FF (texel input, test modes)
     - 0
     - 0
     - 28,869
     - 4,436.7

Runs T4 to P10 ECO3: eight threads. P10's figures are sign-off's before its ECO passes; P10 ECO1's and ECO2's are sign-off's slack group on the route step's database. T4's, T5's, P7's, P8 ECO's, P8 ECO2's, P8 ECO3's, P9 ECO1's to P9 ECO5's, P9 ECO9's and P9 ECO11's slack and hold figures, and their DRC figures where it ran, are sign-off's at SS and FF with extracted parasitics (P7's DRC column is the router's count); P4 to P6's are the flow's after the tree.
Top trials before P4 ran on the tile with its tree but unrouted, and are in top_clock_tree.rst.

Records: refit_lanes.rst (T1 and the lane count), tile_place.rst (T2 and what followed), top_place.rst (P1 to P3), tile_clock_tree.rst (T4's tree and scan order), tile_eco.rst (T4's sign-off, the ECO, T5 and T6), top_clock_tree.rst (the top's tree trials), top_route.rst (P4 to P10 and their ECO passes), release.rst (the release runs), tile_names.rst (the register names behind T6's synthesis).
