Release runs
============

``make signoff`` (scripts/signoff.sh) builds every stage that is out of date, runs sign-off at both levels and then our own checks, and records each step in ``build/release``.

First run on the new machine
----------------------------

Started at commit 9673e77 with ``SIGNOFF_RECORD=1``, after run T6 and its ECO had been built from an empty ``build/`` with the same make targets (tile_eco.rst).

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Seconds
   * - tile_layout (``make tile-eco``, reused)
     - PASS
     - 47
   * - tile_views (``make tile-views``, reused)
     - PASS
     - 47
   * - tile_signoff
     - FAIL: ``SIGNOFF OPEN bc7e_tile``, 25 passed, open: size
     - 1,622
   * - top_layout (``make top-final``)
     - P8 routed to GDS after 2 h 8 min (no router violation); the run ended in its ECO route
     -

The tile's layout from synthesis to its ECO took about 3 hours at eight threads (synthesis 4 minutes, placement 15, clock tree 7, global route 20, detailed route 75, final report and GDS 10, ECO 52).
The reused steps took 47 s each, which the flow spends reading its logs.
The run ended in the top's ECO route, before the top's sign-off and our own checks.

Second and third runs
---------------------

The second run (commit e44b2e3, ``SIGNOFF_RECORD=1``) reused every stage up to routed P8 and ran the top's ECO stage, whose route stopped on 961 nets without wiring (top_route.rst); the top's sign-off and our own checks then failed for want of the final database, after 4,653 s in all.

The third run (commit aae3392, ``SIGNOFF_RECORD=1``) followed the route step's fix, with our own checks beside the top's sign-off:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Seconds
   * - tile_layout (``make tile-eco``, reused)
     - PASS
     - 44
   * - tile_views (``make tile-views``, reused)
     - PASS
     - 43
   * - tile_signoff
     - FAIL: ``SIGNOFF OPEN bc7e_tile``, 25 passed, open: size
     - 1,532
   * - top_layout (``make top-final``: P8's ECO stage, route and GDS)
     - PASS
     - 3,177
   * - top_signoff
     - FAIL: ``SIGNOFF FAIL bc7e``, 24 passed; failed: gatesim, drc, clocks, whose pending rows still named P7 and no longer failed; open: slack, electrical, levels
     - 3,385
   * - own_checks (all but functional IR, beside the top's sign-off)
     - FAIL: scan-chain description, reset simulation, SLVT share, floorplan targets and shift IR pass; flat timing and clock latency fail; the scan shift simulation's compiler was stopped by the kernel for memory (11.8 GB beside the sign-off run)
     - 2,306
   * - own_checks_ir_func
     - PASS
     - 567

The run took 7,216 s (2 h 0 min).
After it, the pending rows were renewed from its figures and a run of sign-off's ``slack``, ``electrical``, ``clocks``, ``gatesim`` and ``levels`` checks on the same databases ended ``SIGNOFF PARTIAL`` with slack, electrical and levels open under their new rows and clocks and gatesim passing; the scan shift simulation ran again on its own (``make scan-shift``, trace and compile 92 s, simulation 1,551 s) and passed: ``PASS scan shift: 121025 flops loaded and 123811 scan-out bits unloaded in 545 shifts``, 0 errors.

Our own checks on P8 after its ECO with T6 after its ECO:

.. code-block:: text

   PASS scan chains: 54 chains (tile), 450 chains (top), 0 errors; longest chain 271
   PASS four-state reset: no control output unknown in 120 cycles after reset
   pass: tile SLVT 12.29% (11862 of 96516 cells), top 0.00%, partition 11.88%, at most 25%
   pass: tile 163.728 x 142.560 um, aspect 1.148; starting utilization 57.9%; channels 5.000 to 10.032 um, at most 12 um
   pass: VDD shift window 0, 169.4 mW: 1.496% (10.47 mV), 9.49 mV in the top and 0.99 mV in the tile; at most 3%
   pass: VDD functional, 405.8 mW: 1.508% (10.56 mV), 9.32 mV in the top and 1.24 mV in the tile; at most 3%
   mode     corner    setup     into   out of     hold     into   out of   failing unchecked
   func     slow     -115.6    -89.7    383.6    -23.5      7.4    -23.5     46/76       452
   func     fast      185.4    294.5    661.4    -27.8     -9.3    -27.8     0/344       452
   shift    slow      581.3   1004.1   1820.8    -19.2     26.3     24.4       0/8         2
   shift    fast      722.6   1446.3   2019.6    -26.7     -9.3     -5.2     0/107         2
   FAIL top func slow: u_tile_s2 mean arrival +89.0 ps from station 2 (pin 734.1 + tile 346.9), limit 80

That run's IR maps of both modes were committed as runs/ir_func_VDD.png and runs/ir_shift_VDD.png (2 um bins, colour scale 0 to 21.0 mV); they now hold P10 ECO3's maps (below).

Since that run, the netlist simulations (reset and scan shift) run after the top's sign-off with functional IR, not beside it, since the kernel stopped the simulator's compiler there for memory.

Fourth run, from an empty build folder
--------------------------------------

A fresh clone of commit bdae433 (the locked limits at RTL freeze in ``signoff/``) with ``build/`` linked to an empty folder ran ``SIGNOFF_RECORD=1 make signoff``.
The tile came out of its flow and ECO with the same netlist as T6 (the same ``6_final.v``; the SPEF differs in its date line only) and passed sign-off.
The top's layout step of that run would have built P8's clock tree, which the main checkout was replacing at the time (top_clock_tree.rst), so it was stopped by hand after 555 s, during the top's global placement, and the top's sign-off and our own checks then failed for want of the top's database.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Seconds
   * - tile_layout (``make tile-eco`` from nothing)
     - PASS
     - 10,905
   * - tile_views
     - PASS
     - 323
   * - tile_signoff
     - PASS: ``SIGNOFF PASS bc7e_tile: 26 passed``
     - 2,416
   * - top_layout
     - stopped by hand
     - 555
   * - top_signoff, own_checks, own_checks_after
     - FAIL, no top database
     - 932, 413, 67

The run took 14,643 s (4 h 4 min).
No run has yet taken the top from an empty folder to sign-off in one go.

Fifth run, from an empty build folder
-------------------------------------

A fresh clone of commit 5aa2068 (the second ECO pass's upper-layer route) with ``build/`` linked to an empty folder started ``SIGNOFF_RECORD=1 make signoff`` beside the main build's top ECO passes.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Seconds
   * - tile_layout (``make tile-eco`` from nothing)
     - PASS
     - 11,591
   * - tile_views
     - PASS
     - 280
   * - tile_signoff (beside the top's layout)
     - PASS: ``SIGNOFF PASS bc7e_tile``
     - 7,301
   * - top_layout (``make top-final``)
     - routed to GDS (the flow's P9, with the first ECO pass of commit 5aa2068 following); still running when this was written
     -

The tile came out with the same netlist, parasitics (but for the SPEF's date line) and Liberty views as the main build's T6 and the fourth run's, so the tile's flow repeats exactly at eight threads from an empty folder.
Its layout took 11,591 s against the fourth run's 10,905 s, with the main build's ECO passes beside it.
The top's layout in this run was paused (SIGSTOP to its process group) during its global placement at 11:51 so that the main build's third ECO route would not meet it and the tile's sign-off in memory (the tile's detailed route peaked at 27 GB beside a 15.5 GB ECO route), and resumed at 13:20; the top was routed, with its GDS, at 14:42, and its first ECO pass was running when this was written, so this run too stops short of the top's sign-off.
The tile's sign-off took 7,301 s here against 2,416 s in the fourth run, beside the top's layout and the main build's ECO passes.
The routed top's netlist differs from the main build's P9 at least in the names of the clock structure's nets, which the main build renamed after routing (top_route.rst); the two were not compared further.
A run from an empty folder takes about three hours for the tile and, on the P9 flow, about two for the top's layout and 1.5 for each of its three ECO passes, besides the two sign-off runs, which is longer than one eight-hour session; release 1.0 therefore waits for a session whose runs can go on from a folder that a previous session left, or for a faster flow.

Hand-off views from P9 ECO9 (main build, not a release)
-------------------------------------------------------

``make handoff`` at commit 0f0fcff built the views of T6 and P9 ECO9 from the main build's final databases, with the IR maps from our own checks on the same pair, in 26 minutes at two threads a session:

.. code-block:: text

   bc7e_tile: 581 pins, layers M1 M2 M3 M4 M5 M6, exact on none
   PASS
   keep-out 303.74 167.56 333.74 197.56
   bc7e: 923 pins, layers M1 M2 M3 M4 M5 M6 M7 M8 M9, exact on M8 M9
   PASS
   func slow: 1192 arcs compared, largest difference 2.544 ps, tolerance 5 ps or 2%
   func typical: 1192 arcs compared, largest difference 3.033 ps, tolerance 5 ps or 2%
   func fast: 1192 arcs compared, largest difference 3.492 ps, tolerance 5 ps or 2%
   shift slow: 5 arcs compared, largest difference 0.000 ps, tolerance 5 ps or 2%
   capture fast: 5 arcs compared, largest difference 0.000 ps, tolerance 5 ps or 2%
   manifest of bc7e_tile: 24 files from .../bc7e_tile/eco/results/6_final.odb at 0f0fcffe6cfb
   manifest of bc7e: 32 files from .../bc7e/final.odb at 0f0fcffe6cfb

Each of the nine model comparisons passed (the six test-mode ones with 5 arcs each).
These views are not release 1.0's: they come from the main build, which was built stage by stage over several sessions, not from one run in an empty folder.
The IR maps runs/ir_func_VDD.png and runs/ir_shift_VDD.png were then this build's.


Hand-off views from P9 ECO11 (main build, not a release)
--------------------------------------------------------

``make handoff`` on the tree of commit d4f14a9 with the records of its sign-off not yet committed (the manifest says so) built the views of T6 and P9 ECO11 from the main build's final databases, with the IR maps from our own checks on the same pair, in 21 minutes:

.. code-block:: text

   bc7e_tile: 581 pins, layers M1 M2 M3 M4 M5 M6, exact on none
   PASS
   keep-out 303.74 167.56 333.74 197.56
   bc7e: 923 pins, layers M1 M2 M3 M4 M5 M6 M7 M8 M9, exact on M8 M9
   PASS
   func slow: 1192 arcs compared, largest difference 2.544 ps, tolerance 5 ps or 2%
   func typical: 1192 arcs compared, largest difference 3.033 ps, tolerance 5 ps or 2%
   func fast: 1192 arcs compared, largest difference 3.492 ps, tolerance 5 ps or 2%
   shift slow, typical, fast; capture slow, typical, fast: 5 arcs compared each, largest difference 0.000 ps
   manifest of bc7e_tile: 24 files from .../bc7e_tile/eco/results/6_final.odb at d4f14a902331 with uncommitted changes
   manifest of bc7e: 32 files from .../bc7e/final.odb at d4f14a902331 with uncommitted changes

All nine model comparisons passed, with the same largest differences as P9 ECO9's views to the last digit shown.
The IR maps runs/ir_func_VDD.png and runs/ir_shift_VDD.png were then this build's.
These views are not release 1.0's either.


Sixth run, from an empty build folder
-------------------------------------

A fresh clone of commit 3698ad9 (the ninth ECO pass as the final database) with ``build/`` linked to an empty folder started ``SIGNOFF_RECORD=1 make signoff`` at 00:16, beside the main build's sign-off of P9 ECO9 and our own checks; the clone's tree was moved to commit b7dbd17 (records and the pending list only, no file that the flow reads) before any step read them.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Seconds
   * - tile_layout (``make tile-eco`` from nothing)
     - PASS
     - 8,911
   * - tile_views
     - PASS
     - 170
   * - tile_signoff (beside the top's layout)
     - PASS: ``SIGNOFF PASS bc7e_tile: 27 passed``
     - 1,632
   * - top_layout (``make top-final``)
     - P9 routed to GDS at 04:10, 83 minutes into the step; its first ECO pass done at 05:25, the second routed at 06:18; stopped with the session
     -

The tile came out with the same netlist, the same parasitics but for the SPEF's date line, and the same Liberty views as the main build's T6, the third time from an empty folder.
Its layout took 8,911 s, beside the main build's sign-off and own checks; its detailed route peaked near 32 GB.
The top's layout with its eight ECO passes (first to seventh, then the ninth) takes about eight hours more on the evidence of the main build (about 45 minutes a pass), so this run cannot reach the top's sign-off within the session that started it.
The routed top (P9 before its ECO passes) has the same set of net capacitances in its SPEF as the main build's (the sorted list of its 27,051 ``*D_NET`` totals is identical), and its netlist differs from the main build's only in 2,768 lines, every one of them naming a net of the register tree's root (``clock_register_root`` in the main build, ``clock_register_root_out`` here, the name that the clock structure script now gives), so the top's layout repeats too up to that name; whether the ECO passes, which read names, repeat as well is for the rest of this run to show.
The first ECO pass then repeated too: each of its 17 sessions wrote the same report as the main build's, and its routed result (``eco1``) has the same set of net capacitances as the main build's P9 ECO1 and a netlist that differs only in the register root's net names; the pass took 75 minutes.
The second pass did not repeat: its clock and functional sessions wrote the same reports as the main build's P9 ECO2, but its first shift session (at SS) already differs, by 0.75 ps in the required time of a tile's scan configuration input and in which scan entry registers come nearest to hold (16.2 ps here, 18.9 ps in the main build), and the later test-mode sessions differ with it.
Either the register root's net names, which the sessions' repairs may visit in name order, or a change to the repair script since P9 ECO2 was built (several sessions ago) can give that; neither has been tested.
So this run's top will not come out as the signed-off P9 ECO9, and its own sign-off, which the run makes at its end, decides; the run stopped with the session after the second pass's route, and its folder can go on in a later session, since the flow redoes a stage only when its inputs' content changes.

The cause was tested afterwards in the main build, on P9 ECO2's own database after its functional session, with the first shift session run twice on its own: with the repair script of commit 5aa2068, at which P9 ECO2 was built, the session wrote P9 ECO2's report byte for byte; with the present script it wrote this run's figure (``u_tile_s0/cfg_mode[6]`` required at 5,267.81 ps against P9 ECO2's 5,267.06 ps), and its repairs then differed from this run's by about 0.5 ps in the entry registers' hold.
So the divergence starts with the changes to the repair script since P9 ECO2 was built (among them the timer's delays invalidated after nets are estimated one by one, commit a454e1f), not with the register root's net names; the remaining half picosecond after the repairs was not traced.
Each pass in the main build ran with the scripts of its own commit (runs/runs.rst: P9 ECO1 1e36ff6, ECO2 5aa2068, ECO3b 393dfe9, ECO4 ed26993, ECO5 21c3d13, ECO6 d3dfee5, ECO7 6113178, ECO9 3698ad9, ECO11 d4f14a9), and the repair script changed between most of them, so ``make top-final`` from the committed files rebuilds a top that differs from P9 ECO11 from the second pass on; such a top needs its own sign-off.
Rebuilding P9 ECO11 itself would need each pass to run with the scripts of its own commit.
As a trial of that, the whole second pass was run again with the flow of commit 5aa2068 (a detached work tree of that commit, its own make rule, P9 ECO1 from the main build as input, the tile's views of T6): all nine of its sessions wrote the same reports as P9 ECO2, byte for byte, and its detailed route had the same violation counts after its first two iterations (21,623 and 1,095); the trial was stopped there, about 25 minutes before its route would have ended, so whether its routed result equals P9 ECO2 was not seen.


Length of a release run with the eleventh pass
----------------------------------------------

With P9 ECO11 as the top's final database, ``make signoff`` from an empty folder runs, one after the other: the tile's layout (8,911 s in the sixth run), its views (170 s), the top's layout to its routed database (83 minutes in the sixth run), nine ECO passes (the first to seventh, the ninth and the eleventh; 46 to 75 minutes each in the records, 52 for the eleventh), the top's sign-off (67 minutes for P9 ECO11 at eight jobs) and the own checks that follow it (104 minutes for P9 ECO11, the scan shift simulation and the flat timing sessions the longest); the tile's sign-off and the light checks run beside.
That is 14 to 18 hours, about twice a session, so release 1.0 cannot be made in one ``make signoff`` within a session on this flow.
A run whose folder goes on in a later session would finish, since the flow redoes a stage only when its inputs' content changes, but it would not be the one run in one go that the release asks for, and the sixth run shows that the passes do not yet repeat the main build exactly from the second pass on.


Seventh run, on a new machine, with the new self-test result register
--------------------------------------------------------------------

The checkout moved to a new machine with an empty ``build/``.
At commit 1709bfd, whose self-test result register lets ``bist_fail`` settle two cycles before ``bist_done`` (review row D10), the tile was built first with ``make tile-eco tile-views`` (eight threads, 3 h 27 min from synthesis to its views), and ``SIGNOFF_RECORD=1 make signoff`` then ran on that folder:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Seconds
   * - tile_layout, tile_views (reused)
     - PASS
     - 20, 18
   * - tile_signoff (beside the top's layout)
     - PASS: ``SIGNOFF PASS bc7e_tile: 27 passed``, setup +24.0 ps, hold +6.6 ps, 38.289 mW, the same 13 figures as T6 in ``runs/signoff.csv``
     - 2,344
   * - top_layout (``make top-final``, run P10)
     - see below
     -

The tile came out with T6's sign-off figures to the last digit recorded, so its flow repeats on this machine too.
P10 is the top from synthesis with the present RTL, on the same flow as P9 and the same ECO passes after it (top_route.rst).
P10's synthesis, placement, tree, global and detailed routes and final report took 1 h 44 min (top_route.rst), with the tile's sign-off beside them, and the run then started the first ECO pass.
The session's end stopped it there, so this run too stops short of the top's sign-off.

The next session found ``build/`` in place.
P10's first pass was finished by hand from its repaired database with the commands that make gives, its later passes were made new for P10 (``flow/bc7e/bc7e.mk``; top_route.rst) and run by make, and the top's sign-off and our own checks were run by hand on the third pass's result, so the release script itself did not go on.

``make handoff`` on T6 and P10 ECO3 (after the top's sign-off, commit 763e54d) wrote the tile's views and the top's GDS, LEF, netlists and Liberty views for each mode and corner, and stopped at its first comparison of a top view with the routed top:

.. code-block:: text

   func slow: 1192 arcs compared, largest difference 12.534 ps, tolerance 5 ps or 2%
   FAIL: setup scan_in[34] rise to clk: model 70.575 ps, routed 58.300 ps
   FAIL: build/handoff/bc7e/lib/bc7e_func_slow.lib differs from the routed top on 13 of 1192 arcs

The 13 arcs are setup of seven ``scan_in`` ports (11, 18, 22, 26, 29, 34, 38) to ``clk``, each 10 to 12.5 ps above the routed figure; the other modes and corners were not compared, and the scan, IR map and manifest steps after the comparisons did not run.
The cause was not looked into in the session; on P9 ECO11 every comparison passed.

The comparison's cause
~~~~~~~~~~~~~~~~~~~~~~

Our own OpenSTA session, set up as the comparison sets up the routed top (``func``, SS, input delay 0 on the port against ``clk``), listed each endpoint that ``scan_in[34]`` rise reaches:

.. code-block:: text

   end u_station_3/u_scan_north/entry_q[0][34]$_DFF_P_/D arr=746.797 tgt=702.948 margin=14.452 slack=5238.752
   end u_station_3/u_scan_south/entry_q[0][34]$_DFF_P_/D arr=746.794 tgt=690.412 margin=14.193 slack=5239.013

Both are paths of the 6 ns bound (``set_max_delay -ignore_clock_latency``), whose slack leaves out the capture clock's latency.
The model writer takes, for each input, the largest over its endpoints of the data's arrival less the capture clock's latency plus the setup time: 746.794 - 690.412 + 14.193 = 70.575 ps at the south register, the model's figure.
The comparison read only the endpoint with the least slack, the north register, whose clock is 12.5 ps later: 746.797 - 702.948 + 14.452 = 58.300 ps.
For a register-to-register check the two orders agree, since there the slack holds the capture latency; the same session listed each of the seven ports whose arcs differed, and each reaches the north and south entry registers of station 3 within 0.5 ps of each other, the north register clocked 11.1 to 12.6 ps later on P10 ECO3.
So the model was right and the comparison's choice of path was wrong.
The comparison now reads each endpoint's worst path (``-group_path_count 1000000 -endpoint_path_count 1``) and takes the largest margin, for hold too (commit de5226a).

Seen failing on a bad input: the SS ``func`` view with ``scan_in[34]`` rise setup lowered by 6 ps and ``scan_in[33]`` fall setup raised by 6.8 ps failed on exactly those two arcs:

.. code-block:: text

   func slow: 1192 arcs compared, largest difference 6.776 ps, tolerance 5 ps or 2%
   FAIL: setup scan_in[34] rise to clk: model 64.575 ps, routed 70.575 ps
   FAIL: setup scan_in[33] fall to clk: model 317.000 ps, routed 310.224 ps
   FAIL: build/dbg/cmp_bad/bad.lib differs from the routed top on 2 of 1192 arcs

Hand-off views from P10 ECO3
----------------------------

``make handoff`` at commit b00dd04 built the views of T6 and P10 ECO3 from the main build's final databases, with the IR maps from our own checks on the same pair, in 31 minutes at two threads a session, and ran to its end:

.. code-block:: text

   bc7e_tile: 581 pins, layers M1 M2 M3 M4 M5 M6, exact on none
   PASS
   keep-out 303.74 167.56 333.74 197.56
   bc7e: 923 pins, layers M1 M2 M3 M4 M5 M6 M7 M8 M9, exact on M8 M9
   PASS
   func slow: 1192 arcs compared, largest difference 0.001 ps, tolerance 5 ps or 2%
   func typical: 1192 arcs compared, largest difference 0.001 ps, tolerance 5 ps or 2%
   func fast: 1192 arcs compared, largest difference 0.001 ps, tolerance 5 ps or 2%
   shift slow, typical, fast; capture slow, typical, fast: 5 arcs compared each, largest difference 0.000 ps
   manifest of bc7e_tile: 24 files from .../bc7e_tile/eco/results/6_final.odb at b00dd043c86a
   manifest of bc7e: 32 files from .../bc7e/final.odb at b00dd043c86a

All nine model comparisons passed; the scan-chain descriptions (450 chains at the top, 0 errors) and the IR maps of both modes (shift VDD 1.316% in window 0, functional from the same checks) were written.
The IR maps runs/ir_func_VDD.png and runs/ir_shift_VDD.png are now this build's.
These views are not release 1.0's: they come from the main build, whose P10 passes were run by make and by hand over two sessions.
