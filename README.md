# Baikal-MBX

Baikal-MBX is the write-update mailbox cache of an eight-core network
processor, built in ASAP7 for 800 MHz at the SS corner (0.63 V, 100 C). A
store from any core goes to the home slice of its 64-byte line, which orders
it, reads the line's subscriber mask and multicasts the word. Every
subscriber overwrites its local copy and wakes its core when an armed watch
on that word matches. The block is eight copies of one hardened partition
(`mbx_slice`: core port, 4-way tags, line pipeline, four data macros, a
watch macro and the home unit with its mask macro) and a top level
(`mbx_top`: two 8x8 crossbars of 80 bits with credits, the configuration
decoder and the command bus).

![Routed top](runs/mbx_top_route.png)

## Status

The RTL is frozen at commit a38254a (doc/plan.rst, section 18). Each figure
below names the run that made it. Runs are recorded in `runs/` and listed
in `runs/runs.csv`, and sign-off figures are the command's own
(`runs/signoff.csv`).

- **mbx_slice: SIGNOFF PASS** (run `mbx_slice_signoff_6`, 28 checks),
  rebuilt on a new build machine from committed files: the command's record
  check found all 16 recorded figures of run `mbx_slice_signoff_5`
  unchanged. It also passes `signoff run --release` (run
  `mbx_slice_release_1`). B0 uses the same slice.
- **mbx_top (A0): SIGNOFF PASS** (run `mbx_top_signoff_6`, 29 checks) on
  databases built from commit 3120622 with the ECO steps up to commit
  ee5af36 (run `mbx_top_eco_5`). Of the own scripts, flat timing in every
  mode and corner, SLVT, utilization and the top's scan shift pass, and
  **flat skew misses at SS (102.9 ps against 100 ps, run
  `check_final_4`)**, so A0 is not signed off as a whole. The clock
  scripts have changed since (the top registers' tap, below); A0's rebuild
  with them was killed for memory in detailed route (run
  `mbx_top_route_5`) and has not been repeated, so A0's verdicts belong to
  the older scripts.
- **mbx_top_b0: not signed off.** Its last complete sign-off run,
  `mbx_top_b0_signoff_1`, fails routing (14 markers beside the trunk, then
  held as FIXED wires) and slew (one pin at 337.4 ps); equivalence with the
  frozen RTL and timing in every mode and corner pass. B0 has been rebuilt
  with the current clock scripts (run `mbx_top_b0_route_3`); its first ECO
  round stopped after its route on a router copy of a held net (run
  `mbx_top_b0_eco_4`), which the ECO now recognises and drops (test
  `eco_hold_copies_1`). No B0 ECO round has finished with the current
  scripts.

Changes to the top's clock and ECO since A0's sign-off, each aimed at the
skew or at B0's router stop:

- The tap of the top's registers takes the root's input, one trunk stage
  earlier, so that the tree stage's tap delay can set their mean on the
  slices' (it can only add delay, and fed from the root the top was 15 ps
  late before any delay).
- The ECO takes delay buffers out of the tap's chain while the routed top
  registers' mean stays more than half a buffer after the slices' (on B0's
  base route, one buffer of 18.4 ps, mean 536.2 to 518.5 ps against a
  target of 516.1 ps).
- The ECO computes pin access before it holds the trunk and routes with
  that pin access (`detailed_route -no_pin_access`): with the held nets
  special, the router's own pin access write-back stopped B0's rounds
  (DRT-0300, run `mbx_top_b0_eco_3`) and crashed in a short route of B0's
  base database. Routed that way, the router copies the held special
  wires back as regular wires; the release drops a copy whose shapes all
  lie on the held shapes and stops on any other wire.

No release has been made: the verdicts come from databases built stage by
stage, and one clean `make -j3 -k signoff` of all three levels has not run.
Figures that rest on the fakeram macros use their typical-only views with a
10% derate and are estimates.

## Targets and results

| Target | Limit | Result | Run |
| --- | --- | --- | --- |
| Clock, SS 0.63 V 100 C, slice | 1.25 ns | setup +2.3 ps, hold +5.0 ps (FF), func and shift, extracted | mbx_slice_signoff_5, mbx_slice_signoff_6 |
| Clock, SS 0.63 V 100 C, top | 1.25 ns | A0 setup +9.9 ps (SS), hold +8.9 ps (FF); B0 setup +9.8 ps, hold +8.8 ps; func and shift, extracted, after two ECO rounds | mbx_top_signoff_6, mbx_top_b0_signoff_1 |
| Clock across the hierarchy (flat) | 1.25 ns | A0 func SS setup +9.9 ps, hold +29.8 ps; func FF hold +4.2 ps; shift SS and FF met (hold +34.8 and +5.1 ps) | check_final_4 |
| Stores per 1,000 cycles, sustained | 4000 or more | 4000 | bench run `workload` |
| Store-to-wake latency, uncontended | 14 cycles or less | 13 | bench run `latency` |
| Core port input and output delay | 500 ps | constrained in func, met | mbx_top_signoff_6 |
| Wake output delay | 560 ps | constrained in func, met | mbx_top_signoff_6 |
| Configuration stream delay | 1.25 ns | constrained in func, met | mbx_top_signoff_6 |
| core_clk insertion, block | 595 ps or less | A0 441.4 to 544.3 ps at SS over 47,366 register and SRAM clock pins, slices included (306.5 to 380.0 ps at FF); B0 455.6 to 562.5 ps at SS | check_final_4, own check on mbx_top_b0_eco_2 |
| core_clk skew, block | 100 ps or less | **A0 102.9 ps, B0 106.9 ps at SS (miss)**; A0 73.4 ps at FF | check_final_4, own check on mbx_top_b0_eco_2 |
| Slice tree | 220 ps budget | 188.1 ps mean at SS from the slice pin, skew 40.9 ps | mbx_slice_signoff_5 |
| Top slew | 320 ps | A0 no pin over; **B0 one pin at 337.4 ps (miss)** | mbx_top_signoff_6, mbx_top_b0_signoff_1 |
| SLVT share | 35% or less per level | slice 0.3%, top 2.0% | check_final_4 |
| Slice utilization | 52% at start, 55% or less routed | 53.2% placed, 54.7% routed | mbx_slice_route_5, mbx_slice_signoff_5 |
| Plain channels | 12 um or less | 10.008 um A0, 4.008 um B0, no rows | mbx_top_route_4, mbx_top_b0_route_2 |
| Top outline | 159,045 um2 or less (A0 at freeze) | 505.624 x 314.550 um, 159,044 um2 | mbx_top_signoff_6 |
| B0 outline and kept pins | 5% of the width given up | 480.343 x 314.550 um; north, south and west pins at their A0 boxes to the database unit, east pins in order (routed tops) | mbx_top_b0_route_2 |
| Static IR drop, slice | 1.0% | 0.59% (4.1 mV), fed at the top's M7 crossings | mbx_slice_signoff_5 |
| Static IR drop, top | 2.0% | A0 VDD 0.92% (6.5 mV), VSS 1.01% (7.0 mV) of 0.70 V; B0 1.40% and 1.41% | mbx_top_signoff_6, mbx_top_b0_signoff_1 |
| Power, workload at TT | none | slice 32.8 mW; block 270.2 mW (B0 270.5 mW), of which 262.5 mW in the slices | mbx_slice_signoff_5, mbx_top_signoff_6 |
| Slice cells | about 24,000 (estimate) | 19,480 at synthesis, 22,854 routed with taps; `LOCAL_LINES` = 128 | mbx_slice_route_6 |
| Top cells, own logic | about 18,000 (estimate) | 32,858 at synthesis, derived in the plan (section 9.3); 44,756 instances after the ECO rounds | mbx_top_eco_3 |
| Scan | full scan, chains flushed | top 17 chains (47,381 flops) shift clean (check_final_4); slice 4 chains (check_final_2) | check_final_4, check_final_2 |
| Coverage | 90% of lines and branches | top 99.6% and 99.2%; slice 100% and 100% | CI, mbx_slice_signoff_5 |
| Mutants | 26 of 30, 14 of 20 | top 30 and 20; slice 26 and 19 | CI |

## Open items

Each is also listed in `signoff/pending` with its figure and cause.

- Flat skew at SS: A0 102.9 ps (`check_final_4`), B0 106.9 ps
  (`check_final_b0_1`), against 100 ps. The top's own registers came out
  later than the slices' once routed: on B0's rebuilt base route the top's
  flops' mean is 11.6 ps after the slices' and its latest flops (575.0 ps)
  set a skew of 106.1 ps (run `mbx_top_b0_route_3`). The tap changes above
  are the fix; they have not yet given a judged top.
- B0 routing and slew: 14 M4 markers beside the trunk, held as FIXED wires
  in its judged rounds, and one inverter at 337.4 ps (run
  `mbx_top_b0_signoff_1`). The rounds with the trunk as special wires
  stopped twice in B0's router with DRT-0300 after a clean route (run
  `mbx_top_b0_eco_3`); the ECO now computes pin access before the hold
  and drops the router's copies of the held wires. The first round routed
  that way took 70 minutes and left 32 markers for the markers step (run
  `mbx_top_b0_eco_4`), against 28 minutes and none in B0's earlier rounds.
- B0's own checks: flat timing, SLVT, utilization and the 17-chain scan
  shift pass (run `check_final_b0_1`); only the skew misses.
- Release 1.0 (one clean `make -j3 -k signoff` of all three levels) has not
  run. With the tops built one at a time (A0's route alone peaked at 27 GB
  of the machine's 47 GB), it is estimated at nine to ten hours, longer
  than a working session. Only the slice has passed the release bars
  (`mbx_slice_release_1`).
- A0 has not been rebuilt with the current clock and ECO scripts, so the
  scripts on main have not yet produced A0's SIGNOFF PASS.
- The trunk runs on M4 to M6, which the router chose, where the plan first
  put it on M7; the plan (section 13) gives the arrival for each layer.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | Own models of the three macros and the clock gate; ASAP7 cell models generated for the scan shift simulation |
| `tb/` | Self-checking top-level testbench and the slice-level link testbench |
| `model/` | Python reference model and the generator of the test vectors |
| `formal/` | Murphi models of the message protocol and the line pipeline |
| `tests/` | Reset X check, test vectors and the bad inputs of the own checks |
| `constraints/` | SDC by level and mode |
| `flow/` | OpenROAD-flow-scripts settings and hooks of each level, scan and own-check targets |
| `scripts/` | Floorplan, pin-map, flat timing, clock insertion, SLVT, utilization, scan shift and supply feed-point scripts |
| `signoff/` | Sign-off configurations, locked limits, feed points and open items |
| `doc/` | Specification (`plan.rst`), interface (`interface.rst`), review table, integration notes |
| `runs/` | Table of runs, run records, sign-off outputs and layout pictures |

## Tools

The project needs the tools installed on the build machine: Verilator,
Icarus Verilog, Yosys, OpenROAD with OpenROAD-flow-scripts (in
`$FLOW_HOME`), the ASAP7 platform, KLayout, Python 3, and `signoff`, the
sign-off command, which judges every level. Only its verdict SIGNOFF PASS
counts as signed off. `make model` also needs Rumur (Debian package
`rumur`), which CI does not run.

## Test command

    bash .ci/run

This runs the checks of continuous integration in two parallel streams and
prints `CI: N passed, N failed`. The steps are the Makefile's `CI_STEPS`.

| Stream | Steps |
| --- | --- |
| Function (6 cores) | `signoff run --only lock,design,bench,mutants,coverage` on `mbx_top` and on `mbx_slice` (tested where it stands in the top's bench, with its own link bench); the four-state reset check in Icarus and its bad copy; the pin-map check's bad cases; top synthesis and `signoff run --early` on its netlist |
| Flow (8 cores) | slice synthesis, floorplan and placement, failing on an unconstrained endpoint, an unmatched constraint, an illegal macro or an open supply; the floorplan and scan-plan check on the placed slice and on its bad case; `signoff run --early` on the placed slice |

A clean run on this machine took about 14 minutes (commit 5ad7983), with the sign-off run of the top sharing its cores. `make model` runs the two Murphi models (about 4.5 minutes) outside CI.

## Make targets

| Target | What it does |
| --- | --- |
| `make lint`, `make reset-x` | Verilator lint of the RTL, four-state reset check |
| `make model` | Murphi models of the message protocol and the line pipeline |
| `make slice-synth` ... `slice-route`, `slice-eco`, `slice-final` | Slice flow stages, each from the saved database of the stage before; the ECO stage repairs the routed slice and routes it again |
| `make slice-abstract` | Slice LEF abstract and Liberty views from the final slice, one corner a session |
| `make top-synth` ... `top-place`, `top-cts`, `top-grt`, `top-route`, `top-final` | Top flow stages |
| `make top-eco`, `top-eco2` | The two ECO rounds on the routed top, each a repair, a route with the clock trunk held, a second route of the nets that the route left marked, the final report and GDS, and an open-net check |
| `make check-floorplan`, `top-pin-map` | Floorplan and scan-plan check of the placed slice, A0 pin map with the R4 rule |
| `make check-own`, `scan-shift-slice`, `scan-shift-top` | Own checks: flat timing, flat insertion and skew, SLVT share, utilization and channels, scan shift simulation |
| `make power-sources` | Supply feed points of both levels for IR drop |
| `make top-b0-*`, `pin-compare`, `pin-compare-bad` | B0 flow stages on the same scripts, comparison of B0's kept pins with A0's and its failing cases |
| `make views` | Hand-off views of the slice and both tops (GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode, pin maps) |
| `make -j3 -k signoff` | Every level built to GDS with both ECO stages, the A0 and B0 tops one at a time (8 and 6 threads) while the slice is judged on one, then `signoff run` on each top, the pin comparison, the own checks on both tops and their bad inputs |
