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

The RTL is frozen at commit 851dc8d (doc/plan.rst, section 18). It mends
three faults of the first freeze at a38254a, from which release 1.0 was
built (review rows R19 to R21, record `runs/rtl_repair_1.rst`): a load of
a newly installed line could return the words of the line that held its
way before, a `cfg_rst_n` pulse of one or two cfg_clk edges could give the
next command the answer of the one before it and leave it undone, and a
short `core_rst_n` pulse could raise `cfg_in_ready` for one cycle inside
the mask clear. Release 1.0 still has these faults. The slice, A0 and B0
are laid out anew from the mended RTL, with the spare cells below, rather
than changed by an ECO, because the change is in the logic of every slice
and of the top (the record gives the reasons). Each figure below names
the run that made it. Runs are recorded in `runs/` and listed in
`runs/runs.csv`, and sign-off figures are the command's own
(`runs/signoff.csv`).

The state of the new layout is as follows.

- **mbx_slice: SIGNOFF PASS** (28 checks, run `mbx_slice_signoff_10`,
  every figure equal to run `mbx_slice_signoff_9`),
  with the record check finding its 16 recorded figures within their
  tolerance: setup +3.8 ps at SS, hold +8.2 ps at FF, 54.8% routed, 32.8
  mW. The slice's ECO now also repairs slew on the routed database, since
  the first build of the mended RTL had one net of 96 loads at 349 ps
  against 320 ps (run `mbx_slice_signoff_8`). Scan shift, the spare
  inventory and utilization pass on the same database. B0 uses the same
  slice.
- **A0: SIGNOFF PASS** (run `mbx_top_signoff_13`) on its second ECO
  round (run `mbx_top_eco_13`): setup +4.6 ps and hold +6.8 ps on the
  flow's extraction, no router marker, static drop VDD 1.47% and VSS 1.67%
  against the top's 2.0%. Two faults of the earlier layout were traced to
  the ECO round and mended in its script (commit 072a83e): hold buffers
  of the core ports had gone into the two rows along the north die edge,
  whose shared rail has no strap via over a port row (VDD 2.05%, run
  `mbx_top_signoff_11`), and one clock gate's eight registers came 17 ps
  before every other leaf (flat skew 100.6 ps). New cells now stay out of
  the edge rows, and an early leaf gets a delay buffer (runs
  `mbx_top_eco_12` and `mbx_top_eco_13`). The own checks pass on the
  same database: flat timing in both modes and corners (func SS setup
  +4.6 ps, FF hold +8.1 ps), flat insertion 486.5 to 573.6 ps with 87.1
  ps of skew at SS (67.7 ps at FF), SLVT 1.8%, utilization, the spare
  inventory, the top's 17 scan chains and the four-state reset check.
- **B0: SIGNOFF PASS** (run `mbx_top_b0_signoff_4`) on its first ECO
  round (run `mbx_top_b0_eco_7`): setup +3.0 ps and hold +4.5 ps on the
  flow's extraction, no router marker, equivalence to the mended RTL. A
  second round lost setup in its route (-1.2 ps, run `mbx_top_b0_eco_8`),
  so B0 stays on its first. The own checks pass: flat timing (func SS
  setup +3.0 ps, FF hold +7.7 ps), flat insertion 463.6 to 560.8 ps with
  97.2 ps of skew at SS (71.0 ps at FF), SLVT 1.9%, utilization, the
  spare inventory and the 17 scan chains. B0's kept pins sit at A0's
  coordinates (`make pin-compare` on both judged databases).
- The function checks of the mended RTL pass on both levels (run
  `function_1`, a clean-clone CI trial): bench (11 runs), coverage (top
  99.6% of lines and 99.2% of branches) and mutants (top 30 of 30 and 20
  of 20, slice 26 of 30 and 19 of 20), with 4000 stores per 1,000 cycles
  and a wake latency of 13 cycles.

**Spare cells.** Every level carries spare cells in its base layers, for
metal-only changes (doc/plan.rst, section 19): clusters of RVT gates, a
scan flop and tie cells on a grid over the rows, inputs tied low and
outputs open. A trial metal-only change (`make top-spare-trial` and its
frozen sign-off, `make top-spare-trial-signoff`) was written for A0's
layout at commit 74cf1b6 and has not been run; it stays outside `make
signoff` and CI. Release 1.1 with spares is deferred behind the new
layout.

The picture at the top shows A0 of the mended RTL after its second ECO
round (run `mbx_top_eco_13`), with the spare clusters in green in the band
(made by `make top-route-image`). The spares of each level are given in the following table (areas from the
kit's LEF; inventories in `doc/spares_slice.csv`, `doc/spares_a0.csv` and
`doc/spares_b0.csv`).

| Level | Clusters | Cells | Area | Share | Run |
| --- | --- | --- | --- | --- | --- |
| slice | 16 full | 224 (about 1.0% of instances) | 25.4 um2 | 0.20% of the core; routed 54.8% | mbx_slice_signoff_9 |
| top A0 | 30 full, 18 small over the crossbars | 564 (about 1.3%), all unused and held | 65.0 um2 | 0.04% of the die | mbx_top_eco_13 |
| top B0 | 30 full, 18 small over the crossbars | 564 (about 1.3%), all unused and held | 65.0 um2 | 0.04% of the die | mbx_top_b0_eco_7 |

| Cell | Slice | Top A0 and B0 |
| --- | --- | --- |
| INVx2 | 32 | 78 |
| BUFx2 | 16 | 30 |
| NAND2x1 | 32 | 78 |
| NOR2x1 | 32 | 78 |
| AOI22x1 | 16 | 48 |
| OAI22x1 | 16 | 30 |
| XOR2x1 | 16 | 30 |
| AO22x1 (mux with an inverter) | 16 | 48 |
| SDFHx1 | 16 | 48 |
| TIELOx1, TIEHIx1 | 16 each | 48 each |

**Release 1.0** was made from commit fb3d1ca: one `make release` in a clean
clone of that commit, resumed across two working periods (record
`runs/release_1_0.rst`, run `release_1_0`). Every level gave SIGNOFF PASS
with the command's record check finding its recorded figures unchanged,
every own script passed, B0's kept pins sit at A0's coordinates, and the
views of all three levels were built from the release databases. Each
level then passed the command's release bars (`signoff run --release`)
on the release build with nothing left unrun. The run ended with make's
exit status 0.

- **mbx_slice: SIGNOFF PASS** (27 checks, run `release_1_0`; the record
  check's 16 figures unchanged). Its DEF and netlist are those of the
  signed-off build of run `mbx_slice_signoff_6` byte for byte. The lock
  check was not applicable in the clone, which had no locked limits beside
  it when the slice ran, and passed when run apart on the same commit.
  B0 uses the same slice.
- **mbx_top (A0): SIGNOFF PASS** (30 checks, run `release_1_0`) on ECO
  round 1: routing 0 markers, DRC clean on the sampled windows, setup
  +8.2 ps, hold +7.8 ps, worst slew 308.2 ps, IR drop 1.60% / 1.68%
  against 2%, record unchanged. Flat skew 95.6 ps at SS, flat timing in
  both modes at SS and FF, SLVT, utilization and all 17 scan chains pass
  on the same database. The database is that of run `mbx_top_eco_8` (and
  `mbx_top_eco_7` before it) but for the M9 supply pins, which the grid
  step now makes (run `mbx_top_signoff_10`).
- **mbx_top_b0: SIGNOFF PASS** (30 checks, run `release_1_0`) on ECO
  round 1: routing 0 markers, DRC clean on the sampled windows, setup
  +6.3 ps, hold +8.8 ps, worst slew 312.1 ps, IR drop 1.39% / 1.65%,
  record unchanged. Flat skew 85.5 ps at SS and every other own check
  pass. The database is that of run `mbx_top_b0_eco_5` but for the M9
  supply pins. B0's kept pins sit at A0's coordinates (pin comparison in
  the release).

Before the release, each level had passed sign-off and `signoff run
--release` on databases built stage by stage in a working copy (runs
`mbx_slice_signoff_6`, `mbx_slice_release_1`, `mbx_top_signoff_9`,
`mbx_top_release_1`, `mbx_top_b0_signoff_3`, `mbx_top_b0_release_1`). The
release gave the same figures key by key.
Figures that rest on the fakeram macros use their typical-only views with a
10% derate and are estimates.

Changes to the top's clock and ECO since A0's earlier sign-off, each aimed
at the skew or at B0's router stop:

- The tap of the top's registers takes the root's input, one trunk stage
  earlier, so that the tree stage's tap delay can set their mean on the
  slices' (it can only add delay, and fed from the root the top was 15 ps
  late before any delay).
- The ECO takes delay buffers out of the tap's chain, on routed arrivals,
  until the centre of the top registers' span lies within half a buffer
  of the centre of the slices' span (slice clock pin mean plus 167 ps).
  On A0 both delay buffers came out (18.8 and 25.8 ps), and the flat skew
  went from 116.0 ps on the base route to 95.2 ps.
- The ECO's detailed route runs in a process of its own
  (`make top-eco-route`). The router keeps the design that it first read,
  and reads a regular wire at the layer's default width whatever its wire
  rule, so a route after pin access in the same process spaced signal
  nets against a 24 nm trunk where the drawn wire is 72 nm (251 markers,
  run `mbx_top_signoff_7`). In release 1.0 A0 let the router compute pin
  access with the trunk held as special nets (`ECO_PIN_ACCESS router`) and
  B0 computed it in the repair step (`ECO_PIN_ACCESS separate`), since B0's
  router stopped writing its own pin access back (DRT-0300, run
  `mbx_top_b0_eco_3`). Main now does the latter on both tops, since A0's
  router with spare cells crashed there (run `mbx_top_eco_9`).
- Held trunk nets whose shapes on a rectangle-only layer do not merge into
  one rectangle get a patch of their bounding box (the M5 jog of
  `clk_root_out` from A0's base route).
- When the router stops on a pin without an access point (DRT-1231), the
  ECO unroutes that net and routes again in the same process. In runs
  `mbx_top_eco_7` and `mbx_top_eco_8` this left 660 markers that the
  router no longer worked on; the markers step, a new process, cleared
  them. This is a known
  weakness of the retry, not yet changed.

### Building release 1.0

Release 1.0 stays buildable from its own commit, without spares. In a clean
clone of the repository:

    git checkout fb3d1ca
    make release

The run rebuilds all three levels, their views and the pin comparison, and
runs the sign-off command at the release bars. It took about nine hours on
this machine's 15 cores over two working periods; a stopped run is resumed
by the same command with `STAGE_PERIOD=2` (record `runs/release_1_0.rst` in
that commit).

## Targets and results

Each row names the run that measured it. Every figure is of the mended
RTL and its signed-off layouts, A0 judged on its second ECO round (run
`mbx_top_eco_13`) and B0 on its first (run `mbx_top_b0_eco_7`), except the
last figure of the mutant row, which is release 1.0's and says so.

| Target | Limit | Result | Run |
| --- | --- | --- | --- |
| Clock, SS 0.63 V 100 C, slice | 1.25 ns | setup +3.8 ps, hold +8.2 ps (FF), func and shift, extracted | mbx_slice_signoff_9 |
| Clock, SS 0.63 V 100 C, top | 1.25 ns | A0 setup +4.6 ps (SS), hold +9.0 ps (FF); B0 setup +3.0 ps, hold +7.7 ps; func and shift, extracted | mbx_top_signoff_13, mbx_top_b0_signoff_4 |
| Clock across the hierarchy (flat) | 1.25 ns | A0 func SS setup +4.6 ps, FF hold +8.1 ps, shift FF hold +10.9 ps; B0 func SS setup +3.0 ps, FF hold +7.7 ps, shift FF hold +10.9 ps | mbx_top_signoff_12, mbx_top_b0_signoff_4 |
| Stores per 1,000 cycles, sustained | 4000 or more | 4000 (bench run `workload`) | mbx_slice_signoff_9, rtl_repair_1 |
| Store-to-wake latency, uncontended | 14 cycles or less | 13 (bench run `latency`) | mbx_slice_signoff_9, rtl_repair_1 |
| Core port input and output delay | 500 ps | constrained in func, met at every corner | mbx_top_signoff_13, mbx_top_b0_signoff_4 |
| Wake output delay | 560 ps | constrained in func, met at every corner | mbx_top_signoff_13, mbx_top_b0_signoff_4 |
| Configuration stream delay | 1.25 ns | constrained in func, met at every corner | mbx_top_signoff_13, mbx_top_b0_signoff_4 |
| core_clk insertion, block | 595 ps or less | A0 486.5 to 573.6 ps at SS over 47,367 register and SRAM clock pins, slices included (316.3 to 384.0 ps at FF); B0 463.6 to 560.8 ps (302.7 to 373.7 ps) | mbx_top_signoff_12, mbx_top_b0_signoff_4 |
| core_clk skew, block | 100 ps or less | A0 87.1 ps at SS, 67.7 ps at FF; B0 97.2 ps at SS, 71.0 ps at FF | mbx_top_signoff_12, mbx_top_b0_signoff_4 |
| Slice tree | 220 ps budget | 129.6 to 210.4 ps at SS from the slice pin to its sinks, mean 179.6 ps | mbx_top_signoff_12 |
| Top slew | 320 ps | no pin over in func and shift at SS, TT and FF; worst A0 317.6 ps, B0 298.2 ps (SS) | mbx_top_signoff_13, mbx_top_b0_signoff_4 |
| SLVT share | 35% or less per level | slice 0.2%, top A0 1.8%, B0 1.9% | mbx_top_eco_13, mbx_top_b0_eco_7 |
| Slice utilization | 52% at start, 55% or less routed | 53.3% placed, 54.8% routed | mbx_slice_signoff_9 |
| Plain channels | 12 um or less | 10.008 um A0, 4.008 um B0, no rows (own check `check-utilization`) | mbx_top_eco_13, mbx_top_b0_eco_7 |
| Top outline | 159,045 um2 or less (A0 at freeze) | 505.624 x 314.550 um, 159,044 um2 | mbx_top_signoff_13 |
| B0 outline and kept pins | 5% of the width given up | 480.343 x 314.550 um, 5.000% narrower than A0; north, south and west pins at their A0 boxes to the database unit, east pins in A0 order, none added or lost (own check `pin-compare` on the final DEFs of both judged layouts) | mbx_top_b0_signoff_4; mbx_top_eco_13 and mbx_top_b0_eco_7 |
| Static IR drop, slice | 1.0% | VDD 0.59% (4.1 mV), VSS 0.50%, fed at the top's M7 crossings | mbx_slice_signoff_9 |
| Static IR drop, top | 2.0% | A0 VDD 1.47% (10.3 mV), VSS 1.67% (11.7 mV); B0 1.31% and 1.67% | mbx_top_signoff_13, mbx_top_b0_signoff_4 |
| Power, workload at TT | none | slice 32.8 mW (mbx_slice_signoff_9); block A0 270.7 mW, B0 270.6 mW, each counting 262.5 mW in the slices | mbx_top_signoff_13, mbx_top_b0_signoff_4 |
| Slice cells | about 24,000 (estimate) | 19,387 at synthesis, 23,041 routed with taps and spares; `LOCAL_LINES` = 128 | mbx_slice_signoff_9 |
| Top cells, own logic | about 18,000 (estimate) | 32,873 at synthesis (30,366 buffers and ties aside; the plan derives the size, section 9.3); placed after the ECO rounds, spares included and taps and fill aside, A0 43,222 and B0 42,414 | mbx_top_signoff_13, mbx_top_b0_signoff_4 |
| Scan | full scan, chains flushed | top 17 chains shift clean in A0 and B0; slice 4 chains | mbx_top_eco_13, mbx_top_b0_eco_7 |
| Coverage | 90% of lines and branches | top 99.6% and 99.2%; slice 100% and 100% | function_1 |
| Mutants | 26 of 30, 14 of 20 | top 30 and 20; slice 26 and 19 with the top's bench (function_1); 26 and 18 by its own bench alone at the release bars of release 1.0 | function_1, release_1_0 |

## Open items

`signoff/pending` is empty: both misses of the earlier A0 layout were
mended. Every level of A0 and B0 of the mended RTL passed sign-off in
runs of this state, but not yet in one `make release` from a clean clone,
so release 1.1 of the mended RTL is still to be made. The views in
`doc/integration.rst` are release 1.0's until then.

- `make signoff` runs two ECO rounds on A0 and judges the second, and one
  on B0 (`make top-b0-eco2` is kept for a B0 first round that is left
  short).
- Six mutants of the slice survive where the top-level testbench alone
  scores the slice, as at the release bars (run `mbx_slice_signoff_9`, the
  same six as in release 1.0). No short test can catch them, and none was
  added (run `slice_mutants_1`): the core port's guards at
  `rtl/mbx_core_port.sv` lines 205, 207, 285 and 342 are redundant logic
  that no input can make matter, the clock gate's inverted clock
  (`rtl/mbx_clock_gate.sv`) gives the same result at every rising edge in
  a zero-delay simulation, and the link receiver's parity drop
  (`rtl/mbx_link_rx.sv` line 63) is caught by the slice's link bench but
  cannot be reached from the top's ports. The all-kinds score is at its
  floor (26 of 30). A seventh survivor of the mended RTL's draw, the line
  pipeline taking an arm in a cycle where stage L1 is held, is caught by
  a phase of `loads` added for it (arms behind loads that stall bank-0
  updates).
- The trunk runs on M4 to M6, which the router chose, where the plan first
  put it on M7; the plan (section 13) gives the arrival for each layer.
- The top's grid step makes the M9 straps supply pins
  (`flow/scripts/top_supply_pins.tcl`), so the release databases, their
  GDS and their LEF carry them. The databases of runs `mbx_top_signoff_9`
  and `mbx_top_b0_signoff_3`, built before it, have the die-edge supply
  pins only.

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
| `make top-eco`, `top-eco2` | The ECO round on the routed top (a repair, a route with the clock trunk held, a second route of the nets that the route left marked, the final report and GDS, and an open-net check), and the second round on its result, which A0's build runs (`top-b0-eco`, `top-b0-eco2` for B0) |
| `make check-floorplan`, `top-pin-map` | Floorplan and scan-plan check of the placed slice, A0 pin map with the R4 rule |
| `make check-own`, `scan-shift-slice`, `scan-shift-top` | Own checks: flat timing, flat insertion and skew, SLVT share, utilization and channels, scan shift simulation |
| `make power-sources` | Supply feed points of both levels for IR drop |
| `make top-b0-*`, `pin-compare`, `pin-compare-bad` | B0 flow stages on the same scripts, comparison of B0's kept pins with A0's and its failing cases |
| `make views` | Hand-off views of the slice and both tops (GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode, pin maps) |
| `make -j3 -k signoff` | Every level built to GDS with its ECO rounds (two on A0, one on B0), the A0 and B0 tops side by side (8 and 6 threads) with their detailed routes and sign-off runs one at a time under a lock, the slice judged on one thread, then `signoff run` on each top, the pin comparison, the own checks on both tops and their bad inputs. Each stage runs through `scripts/stage.sh`, which logs its start, end, threads and peak memory in `build/stages/stages.log`; with `RESUME=1` a stage that ended with status 0 earlier is kept, so a run cut off by a stop goes on from the stage that was cut off |
| `make release` | `make -j3 -k signoff RESUME=1`, the views of all three levels with the pin maps, then `signoff run --release` on each level that passed; the machine's used memory is sampled into `build/stages/memory.log`. `scripts/stage_table.py` prints the stage table of a run |
