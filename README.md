# Weloganite-BC7E

Weloganite-BC7E is the BC7 partition-prediction texture encoder of the console SoC.
It takes RGBA8 4x4 blocks on a 256-bit AXI4-Stream port and returns one 128-bit BC7 block (mode 1 or mode 7) per input block, in input order, on a 128-bit AXI4-Stream port: one block every two cycles, 8 Gtexel/s at 1.0 GHz.
Eight identical tiles (`bc7e_tile`) each finish a block every 16 cycles; the top (`bc7e`) holds the block distributor, the pattern SRAM with its sequencer and BIST, the mask broadcast, the output collector, the clock and reset unit with four staggered scan shift phases, and the scan pipeline.
The target is ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C, 5% OCV).

![Top routed (run P10 ECO3, from the flow's final report): 704.9 x 365.1 um, the tile placed eight times in two rows, the SRAM and the keep-out on the spine](runs/bc7e_routed_small.png)

**Status: both levels are signed off: the tile (`SIGNOFF PASS bc7e_tile`, run T6) and the top with the present self-test result register (`SIGNOFF PASS bc7e`, run P10 ECO3, commit 09a2326), and every check of our own passes on them, the hand-off views' model comparisons among them. There is no release.**
The self-test result register changed after the earlier top (P9 ECO11) was signed off: `bist_fail` now settles two cycles before `bist_done` rises and changes only while `bist_done` is low, since a SoC that synchronises the two pins separately could read an old `bist_fail` with `bist_done` high; the top bench's `bist_fault` run on the SRAM model with a stuck bit (`make bench-fault`) fails on the earlier register and passes on the present one (review row D10).
The tile (run T6) gives `SIGNOFF PASS bc7e_tile` (27 checks), and its flow and ECO rebuilt the same netlist, parasitics and views from an empty `build/` four times (commits bdae433, 5aa2068, 3698ad9 and 1709bfd).
The top (run P10) was laid out anew from synthesis with the present RTL, on P9's clock structure and flow, and then took three ECO passes on its routed database (runs/top_route.rst): P9's first pass; a second that takes up at once what P9's later passes had settled (repeaters in the channels beside the south tiles, the nets across a row of tiles on the upper layers, the guarded test-mode sessions) with a later clock for `s_axis_tready`'s register; and a third that takes the hold buffers that the routed input ports no longer need off them, keeps one buffer ahead of that register's clock within the port skew bar, and routes the buffer chains after `s_axis_tvalid` and `s_axis_tuser` on the upper layers.
P10 ECO3 gives `SIGNOFF PASS bc7e` (30 checks): setup +15.4 ps at SS, hold +8.1 ps at FF, no pin over the slew limit, DRC and LVS clean, and our own flat timing, clock latency, scan, reset and IR checks pass on it with T6.
P9's second to eleventh passes are kept in `flow/bc7e/eco_p9.mk`, outside the build and CI; they run from commit d4f14a9, where P9 ECO11 was signed off with the earlier register.
No run has yet gone from an empty `build/` through both levels to sign-off in one go: the tile takes about three and a half hours and the top with its three ECO passes about six more (runs/release.rst), so release 1.0 has not been made and there is no release commit.
Each figure below names the run that gave it; runs/runs.rst gives each run's commit (P10 ECO3: 4272f23 for the layout, 09a2326 for its sign-off; P10 ECO2: 93c37c1; P10: 1709bfd; P9 ECO11: d4f14a9; T6: 9b89d81).

## Targets and measured results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | at least 8.0 Gtexel/s | 8.0 Gtexel/s | top bench, workload run |
| Tile setup at SS, routed | WNS at least 0 | +24.0 ps | T6 sign-off |
| Tile hold, every corner | at least 0 | +6.6 ps in every mode | T6 sign-off |
| Tile slew, DRC, LVS | at most 0.32 ns; clean | no pin over; drc and lvs pass, 0 router violations | T6 sign-off |
| Tile equivalence and gate-level benches | pass | equivalence with synthesis and the RTL, all 20 gate-level runs pass | T6 sign-off |
| Tile power and IR | IR share at most 0.3% | 38.3 mW (workload, TT), 0.15% (1.06 mV) | T6 sign-off |
| Tile clock | port registers within 5% or 30 ps of the mean, slew at most 60 ps | latency 346.9 ps at SS, skew 87.0 ps, port registers within 33.4 ps, slew 46.6 ps | T6 sign-off |
| Tile cells | about 26,000 estimated; 1 to 3 refit lanes | 85,608 logic cells from synthesis at one lane, 3.3 times the estimate; 12% more error on noise than two lanes | T6 |
| Top setup at SS | WNS at least 0 | +15.4 ps in func (a texel input), +786.9 ps in the test modes (P10 ECO2: -34.9 ps on `s_axis_tuser`; P10 ECO1: -15.0 ps on `s_axis_tvalid`) | P10 ECO3 sign-off |
| Top hold, every corner | at least 0 | +8.1 ps at FF on a texel input in the test modes; func +8.1 ps at FF, outputs +38.9 ps (P10 ECO1: -48.0 ps at FF in the test modes) | P10 ECO3 sign-off |
| Top slew | at most 0.32 ns | no pin over at any corner, worst 0.3146 ns at SS (P10 ECO2: one pin, 0.326 ns; P10 ECO1: 235 pins, before the channel repeaters) | P10 ECO3 sign-off |
| Top clock | port registers within 50 ps, slew at most 60 ps | clocks pass; port skew 38.0 ps at SS (`s_axis_tready`'s register, one buffer ahead of its clock; P10 ECO2 with two: 54.5 ps), slew 53.2 ps at TT; the top's registers 758 ps after `clk` at SS | P10 ECO3 sign-off |
| Top routing, LVS, grid, IR, power | no overflow; clean | 0 overflow, 0 router violations; lvs, grid and ir pass (1.13% VDD, 1.07% VSS); 327.5 mW with the tiles' and SRAM's views | P10 ECO3 sign-off |
| Top DRC | no class of error beyond a stock block's | pass, 0 violations beyond the stock markers | P10 ECO3 sign-off |
| Top's own cells | planned 14,000 | 14,375 logic cells (15,387 from synthesis in all); 28,869 after the ECO passes, 4,436.7 um2, recorded in runs/signoff.csv | P10 ECO3 sign-off, SLVT share check |
| Die | about 2:1, channels at most 12 um; the frozen outline, 704.912 x 365.12 um at most | 704.9 x 365.1 um (1.93:1), channels 9.97 to 10.03 um | P10 ECO3, floorplan targets |
| Shift and functional IR at 1.25 times | at most 3% per rail | shift 1.32% VDD, 1.22% VSS in the worst window (111.7 mW), from the scan shift simulation's activity on the final netlists, the 251 instances at the top that only the tiles' and SRAM's outputs drive at an assumed 0.5 toggles a shift (P9 ECO11, all nets assumed: 1.50% and 1.39%); functional 1.51% VDD, 1.42% VSS (405.8 mW) | P10 ECO3 with T6, own IR checks |
| SLVT share | at most 25% of cells | tile 12.3%, top 0.0%, partition 11.85% | P10 ECO3 with T6, vt_share |
| Scan chains | at most 300 flops, within one level | 450 chains at the top and 54 in the tile, 0 errors | P10 ECO3 with T6, scan-chain description |
| Flat timing, both levels | met in every mode at SS and FF | pass: func setup +3.2 ps at SS against the mean of all registers, tiles included; setup into the tiles +11.3 ps, hold +5.3 ps at FF, into the tiles +5.3 ps, out of them +7.3 ps, test-mode hold +6.7 ps; no endpoint unchecked (P9 ECO11: setup +1.2 ps, hold out of the tiles +0.3 ps) | P10 ECO3 with T6, flat timing |
| Clock insertion, flat | each tile within 80 ps of its station | pass at SS and FF in every mode; worst tile N3, 65.5 ps after station 3 at SS in func (its pin arrival plus its mean inside) | P10 ECO3 with T6, clock latency check |
| Scan load and unload | every tile holds the shared pattern | 121,026 flops loaded, 123,810 bits unloaded in 545 shifts, 0 errors | P10 ECO3 with T6, scan shift simulation |
| Four-state reset | no control output unknown after reset | none in 120 cycles; `bist_fail` low from the second `clk` edge after `rst_n` falls, as the interface states | P10 ECO3 with T6, reset simulation |
| Coverage, mutants | 90% of lines and branches; the bars | 100% at both levels; tile 29 of 30 and 20 of 20, top 30 of 30 and 19 of 20; both survivors shown unreachable by the benches' own checks | T6 and P10 ECO3 sign-off |

## What is closed and what is open

Closed:
- the reference model and the RTL of every unit at full size, frozen at commit 5891ba1 with two later changes for reasons from the runs (review rows D7 and D8 in `doc/design_review.rst`) and one for the order of the self-test's result pins (row D10);
- testbenches of both levels written from the interface document, every run passing, coverage 100% at both levels, mutants within the bars;
- constraints by mode for both levels, with a written reason for each exception;
- the tile T6: routed, its ECO, `SIGNOFF PASS bc7e_tile` (27 checks), also from an empty `build/` on two machines, and its views written one corner a session;
- the top's clock structure (a repeater trunk, a spoke to each tile pin, the register tree under its own root): registers 758 ps after `clk` at SS on P10 ECO3, port skew and each tile's lag behind its station within their bars;
- the top's slew: rows with their rails in the channels beside the south tiles and a repeater on each net across them whose slew was near the limit, no pin over at any corner on P10 ECO3;
- the top P10 ECO3, with the present self-test result register: `SIGNOFF PASS bc7e` (30 checks: DRC, LVS, routing, grid, IR, power, slack, electrical, clocks, equivalence, gate-level runs, mutants and the rest) at commit 09a2326, and `runs/signoff.csv` renewed from that run;
- our own checks on P10 ECO3 with T6, every one passing: flat timing, clock latency, scan chains, SLVT share, floorplan targets, shift IR from the scan shift simulation's activity and functional IR, four-state reset and scan shift simulations, each seen to fail on a bad input;
- the hand-off views of T6 and P10 ECO3: `make handoff` at commit b00dd04 ran to its end, writing every view, scan-chain description, IR map and manifest, and each of the top's nine Liberty views matches the routed top within 0.001 ps on its input setup and hold arcs and clock tree paths (1,192 arcs in func, 5 in each test mode; tolerance 5 ps or 2%; clock-to-output arcs are not compared) (runs/release.rst);
- the earlier top P9 ECO11 (commit d4f14a9, the earlier register) was signed off the same way; its passes are kept in `flow/bc7e/eco_p9.mk`.

Open (`signoff/pending` lists what the top at this commit has not passed; it is empty):
- release 1.0: no run yet from an empty `build/` through the top in one go; the tile takes about three and a half hours and the top's layout with P10's three ECO passes (1 h 45 min to route, then 75 to 95 minutes a pass) about six more, longer than a session, so no release run can reach the top's sign-off in one session and there is no release commit; the seventh run from an empty folder (commit 1709bfd, on a new machine) rebuilt the tile with T6's sign-off figures and `SIGNOFF PASS bc7e_tile` and routed P10, whose ECO passes, sign-off and our own checks then ran in the next session on the same folder, by make and by hand, not through the release script (runs/release.rst);
- `make top-final` rebuilds P10 ECO3 only if each pass repeats: the first pass's route was run by hand from its repaired database, and the first two passes' results were dated after later changes to the repair scripts (a skew step and port chains on the upper layers, which those passes do not use) rather than run again; no second build of P10 has been compared with this one;
- the tile's size: 85,608 logic cells from synthesis at one refit lane (T6), 3.3 times the requirements' estimate of about 26,000; not tried, each a change of the encoding rules: a projection-based index search in place of the exhaustive palette search, one power iteration in place of two, and sharing the block's total moments between the classifier and the lane (runs/refit_lanes.rst);
- a weakness, not a miss: the shift IR check keeps an assumed 0.5 toggles a shift for the 251 instances at the top that only the tiles' and the SRAM's outputs drive (0.45 mW), since this version of the timer carries no activity forward from an output without a Liberty function, and it counts no power on the nets that the tiles drive (1,509 nets on routed P10, about 0.06 mW at that rate); the simulation has no delays, so glitches are not counted;
- a weakness, not a miss: hold margins are thin at the top (+8.1 ps at FF in sign-off, +5.3 ps flat), and each ECO route moves the long texel and test-pin nets by 10 to 30 ps (runs/top_route.rst), so a rebuild of the same passes can come out on either side.

## Using it

Tools the project needs, all on the build machine: `signoff` (the project's sign-off command), Verilator 5, Icarus Verilog, Yosys with read_slang, OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`, platform asap7), KLayout and Python 3.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: lock, benches, mutants and coverage at both levels, the tile's placement and the top's floorplan on the floorplanned tile's views, early sign-off at both levels, floorplan, scan, supply and grid checks, ending in one `N passed, N failed` line |
| `make tile-eco`, `make tile-views` | the tile to GDS with its ECO stage, then its LEF, Liberty for each corner (one session a corner) and GDS |
| `make top-final` | the top to GDS on those views, with its three ECO passes, each on the one before |
| `make bench-fault` | the top bench's `bist_fault` run on the SRAM model with the stuck bit of `tests/faults` |
| `make checks` | our own checks: scan-chain description, four-state reset and scan shift simulations, SLVT share, floorplan targets, shift and functional IR, flat timing and clock latency |
| `make handoff` | the hand-off views of both levels into `build/handoff/` (GDS, LEF, Liberty and SDC per mode and corner, netlists, SPEF, scan chains, IR maps, manifest) |
| `make signoff` | all of the above from a clean checkout, `signoff run` at both levels and `make checks` (scripts/signoff.sh); `SIGNOFF_RECORD=1` renews `runs/signoff.csv` |

`build/` holds every result and is never committed; a stage is redone when the content of its inputs changes, not their dates (scripts/restamp.py).
The test command took 1,589 s in CI at commit dea1b4f.

## Documents

- `doc/specification.rst`: the design, its encoding rules, budgets, floorplan, clocking, scan chains and clock trees
- `doc/interface.rst`: ports, beats, registers and every outcome seen outside
- `doc/design_review.rst`: the review table
- `doc/integration.rst`: pins, keep-out, clocks, port budgets, resets, test sequences, power and hand-off views for the SoC
- `runs/`: the table of runs and a record of each run that decided something; `signoff/pending`: every check that is not met
