# Weloganite-BC7E

Weloganite-BC7E is the BC7 partition-prediction texture encoder of the console SoC.
It takes RGBA8 4x4 blocks on a 256-bit AXI4-Stream port and returns one 128-bit BC7 block (mode 1 or mode 7) per input block, in input order, on a 128-bit AXI4-Stream port: one block every two cycles, 8 Gtexel/s at 1.0 GHz.
Eight identical tiles (`bc7e_tile`) each finish a block every 16 cycles; the top (`bc7e`) holds the block distributor, the pattern SRAM with its sequencer and BIST, the mask broadcast, the output collector, the clock and reset unit with four staggered scan shift phases, and the scan pipeline.
The target is ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C, 5% OCV).

![Top routed (run P10 ECO3, from the flow's final report): 704.9 x 365.1 um, the tile placed eight times in two rows, the SRAM and the keep-out on the spine](runs/bc7e_routed_small.png)

**Status: the tile is signed off (`SIGNOFF PASS bc7e_tile`, run T6). The top was signed off as run P9 ECO11 at commit d4f14a9, but the self-test result register has changed since then (review row D10), and the top with the present register (run P10) is in its ECO passes and not yet signed off. There is no release.**
The change makes `bist_fail` settle two cycles before `bist_done` rises and change only while `bist_done` is low, since a SoC that synchronises the two pins separately could read an old `bist_fail` with `bist_done` high; the top bench's `bist_fault` run on the SRAM model with a stuck bit (`make bench-fault`) fails on the earlier register and passes on the present one.
Every figure of the top below is P9 ECO11's, with the earlier register.
The tile (run T6) gives `SIGNOFF PASS bc7e_tile` (27 checks), and its flow and ECO rebuilt the same netlist, parasitics and views from an empty `build/` three times (commits bdae433, 5aa2068 and 3698ad9).
The top (run P9) has its own clock structure, rows with a repeater in the channels beside the south tiles, and ECO passes on its routed database; the eleventh (P9 ECO11, on the ninth, which went on the seventh) is the flow's final database and gives `SIGNOFF PASS bc7e` (30 checks) at commit d4f14a9: setup +2.8 ps at SS, hold +8.6 ps at FF, no pin over the slew limit, DRC and LVS clean (runs/top_route.rst).
The eleventh pass took one hold buffer off each of 12 inputs of the texel port whose setup was short and whose hold had room, so that flat timing, which counts the port budgets from the mean arrival of all registers, tiles included, now passes (+1.2 ps at SS, where P9 ECO9 missed by 5.1 ps).
No run has yet gone from an empty `build/` through both levels to sign-off in one go: the tile takes about three hours and the top with its nine ECO passes longer than the rest of a session (runs/release.rst), so release 1.0 has not been made and there is no release commit.
Each figure below names the run that gave it; runs/runs.rst gives each run's commit (P9 ECO11: d4f14a9, P9 ECO9: 3698ad9, P9 ECO5: 21c3d13, P9 ECO4: ed26993, P9 ECO3b: 393dfe9, P9 ECO1: 1e36ff6, T6: 9b89d81).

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
| Top setup at SS | WNS at least 0 | +2.8 ps in func (station 1's result valid into the collector), +776.8 ps in the test modes (P9 ECO9: +2.3 ps on a texel input; P9 ECO2: -39.5 ps on `m_axis_tready`) | P9 ECO11 sign-off |
| Top hold, every corner | at least 0 | +8.6 ps at FF on a texel input in the test modes; func +12.9 ps at FF, outputs +31.4 ps (P9 ECO5: -6.6 ps on two texel inputs in the test modes; P9 ECO4: -4.7 ps) | P9 ECO11 sign-off |
| Top slew | at most 0.32 ns | no pin over at any corner, worst 0.3136 ns at SS (P9 ECO3b: 92 pins, 0.522 ns, on the wires across the south tiles, before their repeaters) | P9 ECO11 sign-off |
| Top clock | port registers within 50 ps, slew at most 60 ps | clocks pass; port skew 47.1 ps at SS, slew 48.8 ps; the top's registers 766 ps after `clk` at SS (P8: 1,006 ps) | P9 ECO11 sign-off |
| Top routing, LVS, grid, IR, power | no overflow; clean | 0 overflow, 0 router violations; lvs, grid and ir pass (1.13% VDD, 1.07% VSS); 327.7 mW with the tiles' and SRAM's views | P9 ECO11 sign-off |
| Top DRC | no class of error beyond a stock block's | pass, 0 violations beyond the stock markers | P9 ECO11 sign-off |
| Top's own cells | planned 14,000 | 14,361 logic cells from synthesis (15,372 in all); 29,294 placed, 4,435.0 um2, recorded in runs/signoff.csv | P9 ECO11 sign-off |
| Die | 704.912 x 365.12 um at most | 704.9 x 365.1 um, channels 9.97 to 10.03 um | P9 ECO11, floorplan targets |
| Shift and functional IR at 1.25 times | at most 3% per rail | shift 1.50% VDD, 1.39% VSS (estimate from an assumed 0.5 toggles a shift on every net; the check now reads the scan shift simulation's VCD, not yet run on a final netlist); functional 1.51% VDD, 1.42% VSS (406.1 mW) | P9 ECO11 with T6, own IR checks |
| SLVT share | at most 25% of cells | tile 12.3%, top 0.0%, partition 11.8% | P9 ECO11 with T6, vt_share |
| Scan chains | at most 300 flops, within one level | 450 chains at the top and 54 in the tile, longest 271, 0 errors | P9 ECO11 with T6, scan-chain description |
| Flat timing, both levels | met in every mode at SS and FF | pass: func setup +1.2 ps at SS on a texel input against the mean of all registers, tiles included (P9 ECO9: -5.1 ps); setup into the tiles +6.7 ps, hold out of the tiles +0.3 ps at FF, into them +2.9 ps, test-mode hold +6.7 ps; no endpoint unchecked (P9 ECO5: hold out of tile N1 -1.5 ps) | P9 ECO11 with T6, flat timing |
| Clock insertion, flat | each tile within 80 ps of its station | worst tile S2, 75.8 ps after station 2 at SS | P9 ECO11 with T6, clock latency check |
| Scan load and unload | every tile holds the shared pattern | 121,025 flops loaded, 123,811 bits unloaded in 545 shifts, 0 errors | P9 ECO11 with T6, scan shift simulation |
| Four-state reset | no control output unknown after reset | none in 120 cycles | P9 ECO11 with T6, reset simulation |
| Coverage, mutants | 90% of lines and branches; the bars | 100% at both levels; tile 29 of 30 and 20 of 20, top 30 of 30 and 19 of 20; both survivors shown unreachable by the benches' own checks | T6 and P9 ECO11 sign-off |

## What is closed and what is open

Closed:
- the reference model and the RTL of every unit at full size, frozen at commit 5891ba1 with two later changes for reasons from the runs (review rows D7 and D8 in `doc/design_review.rst`) and one for the order of the self-test's result pins (row D10);
- testbenches of both levels written from the interface document, every run passing, coverage 100% at both levels, mutants within the bars;
- constraints by mode for both levels, with a written reason for each exception;
- the tile T6: routed, its ECO, `SIGNOFF PASS bc7e_tile` (27 checks), also from an empty `build/`, and its views written one corner a session;
- the top's clock structure (a repeater trunk, a spoke to each tile pin, the register tree under its own root): registers 766 ps after `clk` at SS against 1,006 ps before, port skew and each tile's lag behind its station within their bars;
- the top's slew: rows with their rails in the channels beside the south tiles and a repeater on each net across them whose slew was near the limit, no pin over at any corner on P9 ECO11;
- the top P9 ECO11 at commit d4f14a9, with the earlier self-test result register: `SIGNOFF PASS bc7e` (30 checks: DRC, LVS, routing, grid, IR, power, slack, electrical, clocks, equivalence, gate-level runs, mutants and the rest), and `runs/signoff.csv` renewed from that run;
- the top's hold: each ECO route moves the long texel and test-pin nets by 10 to 30 ps (P9 ECO8 lost 20.8 ps of the test modes' launch reference that way), so the last pass went back to P9 ECO7, the best state in our own session, and gave its one slew miss a repeater, with guarded test-mode sessions after it, and the eleventh pass took the hold buffers that the routed texel inputs no longer needed off the ports whose setup was short (runs/top_route.rst);
- our own checks on P9 ECO11, every one passing: flat timing, clock latency, scan chains, SLVT share, floorplan targets, shift and functional IR, four-state reset and scan shift simulations, each seen to fail on a bad input; `make handoff` and the model comparison script.

Open (`signoff/pending` lists what the top at this commit has not passed):
- the top with the present self-test result register, run P10 (runs/top_route.rst): routed at commit 1709bfd, then ECO passes of its own (`flow/bc7e/bc7e.mk`; P9's second to eleventh passes are kept in `flow/bc7e/eco_p9.mk`, outside the build, and run from commit d4f14a9). Sign-off's timing groups found, after the first pass, setup -15.0 ps at SS, hold -48.0 ps at FF and 235 slew pins; after the second, every hold met, one slew pin (0.326 ns), setup -34.9 ps at SS on `s_axis_tuser` and `s_axis_tready`'s register 54.5 ps past the port registers' mean clock arrival (bar 50 ps). The third pass (P10 ECO3, commit 4272f23), made for those, passes sign-off's timing groups (setup +15.4 ps at SS, hold +8.1 ps at FF, no pin over the slew limit, port skew 38.0 ps); the whole sign-off and our own checks on it were running when this was written;
- shift IR from the scan shift simulation's VCD (`make checks` now runs it that way): not yet measured on a final netlist; on routed P10 before its ECO passes it gave 1.32% VDD and 1.22% VSS (runs/top_route.rst), where P9 ECO11's 1.50% and 1.39% came from an assumed rate; the 142 instances at the top that only the tiles' and the SRAM's outputs drive keep that assumed rate, since the timer carries no activity forward from an output without a Liberty function;
- release 1.0: no run yet from an empty `build/` through the top in one go; the tile takes about three hours and the top's layout with P10's three ECO passes (1 h 45 min to route, then 75 to 95 minutes a pass) about six more, longer than a session, so the sixth run from an empty folder (started at commit 3698ad9, runs/release.rst), which rebuilt the tile identically and gave `SIGNOFF PASS bc7e_tile` again and repeated the top's layout and first ECO pass, but not the second (its test-mode sessions differ from P9 ECO2's by up to 2.7 ps), cannot reach the top's sign-off in one session, and there is no release commit; the seventh (on a new machine, commit 1709bfd) rebuilt the tile with T6's sign-off figures and `SIGNOFF PASS bc7e_tile`, and had routed the new top P10 when its session ended (runs/release.rst);
- the hand-off views: `make handoff` built them from T6 and P9 ECO11 in the main build (every model comparison passes, runs/release.rst), but not yet from a release run;
- `make top-final` from the committed files does not rebuild P9 ECO11, which the new top P10 replaces: each ECO pass of the main build ran with the repair script of its own commit, and that script has changed since the second pass (re-run on P9 ECO2's own database, the script of P9 ECO2's commit repeats its report byte for byte, the present one does not; runs/release.rst), so a top rebuilt from an empty `build/` is a different layout that needs its own sign-off;
- a weakness, not a miss: flat timing passes on P9 ECO11 by thin margins (setup +1.2 ps at SS on `s_axis_tdata[54]`, whose capture hold left no room for a buffer less; hold out of the tiles +0.3 ps at FF), and the eleventh pass's route moved that untouched hold path by 1.1 ps, so a release run of the same passes can come out on either side.

## Using it

Tools the project needs, all on the build machine: `signoff` (the project's sign-off command), Verilator 5, Icarus Verilog, Yosys with read_slang, OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`, platform asap7), KLayout and Python 3.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: lock, benches, mutants and coverage at both levels, the tile's placement and the top's floorplan on the floorplanned tile's views, early sign-off at both levels, floorplan, scan, supply and grid checks, ending in one `N passed, N failed` line |
| `make tile-eco`, `make tile-views` | the tile to GDS with its ECO stage, then its LEF, Liberty for each corner (one session a corner) and GDS |
| `make top-final` | the top to GDS on those views, with its ECO passes (three for P10, each on the one before) |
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
