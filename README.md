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

![Placed slice](runs/mbx_slice_place.png)

## Status

The design is at the trial-netlist stage: both levels are synthesized at
full size and placed on the designed floorplan, and placed timing at SS
meets the 1.25 ns clock at both levels. The slice also has its clock tree
and a first routed trial; the top has neither. There is no GDS and no full
sign-off run. The design is **not signed off**. Figures that rest on the
fakeram macros use their typical-only views with a 10% derate and are
estimates.

## Targets and results

Each figure names the run that made it. Runs are recorded in `runs/`. The
RTL of every flow run named here is that of commit a38254a, the last RTL
change; each run's scripts are those of the commit that added its record.
The bench and mutant figures come from the CI run of commit a326a86.

The targets of the specification are given below against the measured
results. Runs are named as in `runs/runs.csv`; the bench figures come from
`signoff run --only lock,design,bench` on the commit that holds this file.

| Target | Limit | Result | Run |
| --- | --- | --- | --- |
| Clock, SS 0.63 V 100 C | 1.25 ns | slice WNS 0.0 ps placed, after the tree and at global route; -5.8 ps in a first routed trial with extracted parasitics | mbx_slice_place_10, mbx_slice_cts_10, mbx_slice_route_2 |
| | | top WNS +0.3 ps placed (slice views, ideal clocks) | mbx_top_place_7 |
| Stores per 1,000 cycles, sustained | 4000 or more | 4000 | bench run `workload` |
| Store-to-wake latency, uncontended | 14 cycles or less | 13 | bench run `latency` |
| Core port input and output delay | 500 ps | constrained, met at placement | mbx_top_place_7 |
| Wake output delay | 560 ps | constrained, met at placement | mbx_top_place_7 |
| Configuration stream delay | 1.25 ns | constrained, met at placement | mbx_top_place_7 |
| Every link in one cycle (R5) | 1.25 ns | top: worst corner link +450 ps over 193.5 um; slice: transmit registers to pins met after the tree | mbx_top_place_7, mbx_slice_cts_10 |
| core_clk insertion, block | 595 ps or less | not measured flat; slice tree 207 ps mean, 225 ps latest (171 ps mean without the port driver) against its 220 ps share; top trunk estimate 283 ps against 330 ps, no top tree yet | mbx_slice_cts_9, mbx_top_clock_1 |
| core_clk skew, block | 100 ps or less | not measured flat; slice 36 ps at SS, 21 ps at FF | mbx_slice_cts_9 |
| SLVT share | 35% or less per level | slice 0.3% placed; top 1.7% placed | mbx_slice_place_10, mbx_top_place_7 |
| Slice utilization | 52% at start, 55% or less routed | 52.2% first placement, 53.3% placed, 54.2% after the tree, 54.6% routed trial | mbx_slice_place_2, mbx_slice_place_10, mbx_slice_cts_9, mbx_slice_route_2 |
| Plain channels | 12 um or less | 10.008 um (A0), 4.008 um (B0, planned) | mbx_top_place_7 |
| Top aspect ratio | about 1.6 | 505.624 x 314.550 um, 1.61 | mbx_top_place_7 |
| North and south ports inside the B0 outline (R4) | 5 um or more from the corner | 20.4 um, largest jog 9.024 um | mbx_top_place_7 |
| Static IR drop | 3% (2.0% top, 1.0% slice) | not run | |
| Slice cells | about 24,000 (estimate) | 19,480 at synthesis, 21,469 placed with taps; `LOCAL_LINES` = 128 | mbx_slice_place_10 |
| Top cells, own logic | about 18,000 (estimate) | 32,858 at synthesis | mbx_top_place_7 |
| B0 revision | own sign-off, kept pins | not started | |

## Open items

The open items below are also listed in `signoff/pending` where an own
check stands for them.

- Routing, GDS and the full `signoff run` at both levels have not been run.
  The slice's first routed trial (`mbx_slice_route_2`) misses setup by
  5.8 ps on the scan-enable tree and two link inputs, misses hold by 0.5 ps
  on one scan link at FF, and has three M4 spacing faults at SRAM read pins.
- The top has no clock tree yet. Flat insertion and skew over the whole
  block, flat timing across the hierarchy and static IR drop have not been
  measured.
- The top's own registers are not yet stitched into scan chains
  (`scan_out[16]` is tied low), and no scan shift simulation exists.
- The top's own logic is 32,858 cells at synthesis against the estimate of
  18,000, because the crossbars' input FIFOs and output registers hold about
  7,400 flops of link words. The sign-off bar on synthesized cells is 54,000.
- The macros' clock pins stay behind their clock gates rather than on the
  register tree, which the plan asked for; moving them added about 290 hold
  buffers and 15 to 25 ps of skew (`mbx_slice_cts_8`).
- Mutants: the slice catches 26 of 30 (18 of 20 in control logic) and the
  top 29 of 30 (20 of 20), both over the bars. The slice's survivors change
  states that the ports cannot reach (a full response queue, a full store
  buffer, a parity error on an internal link) or a tag write that nothing
  reads before its valid bit; the top's changes ready only when the
  four-entry response queue is full, which the interface does not state.
  Coverage was last run before the `resubscribe` run was added: 99.3% of
  lines and 98.4% of branches at the top.
- The B0 revision has not been started.
- `make signoff` runs the sign-off command on both levels but does not yet
  build either level to GDS first.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | Own simulation models of the three macros and the clock gate |
| `tb/` | Self-checking top-level testbench |
| `model/` | Python reference model and the generator of the test vectors |
| `formal/` | Murphi models of the message protocol and the line pipeline |
| `tests/` | Reset X check, test vectors and bad inputs of the own checks |
| `constraints/` | SDC by level and mode |
| `flow/` | OpenROAD-flow-scripts settings and hooks of each level |
| `scripts/` | Floorplan and pin-map checks |
| `signoff/` | Sign-off configurations, locked limits and open items |
| `doc/` | Specification (`plan.rst`), interface (`interface.rst`), review table |
| `runs/` | Table of runs, run records and layout pictures |

## Tools

The project needs the tools installed on the build machine: Verilator,
Icarus Verilog, Yosys, OpenROAD with OpenROAD-flow-scripts (in
`$FLOW_HOME`), the ASAP7 platform, Python 3, and `signoff`, the sign-off
command, which judges every level. Only its verdict SIGNOFF PASS counts as
signed off. `make model` also needs Rumur (Debian package `rumur`), which it
does not run in CI.

## Test command

    bash .ci/run

This runs the checks of continuous integration in two parallel streams and
prints `CI: N passed, N failed`. The steps are the Makefile's `CI_STEPS`.

| Stream | Steps |
| --- | --- |
| Function (6 cores) | `signoff run --only lock,design,bench,mutants` on `mbx_top` and on `mbx_slice` (tested where it stands in the top's bench); the four-state reset check in Icarus and its bad copy; the pin-map check's bad cases; top synthesis and `signoff run --early` on its netlist |
| Flow (8 cores) | slice synthesis, floorplan and placement, failing on an unconstrained endpoint, an unmatched constraint, an illegal macro or an open supply; the floorplan and scan-plan check on the placed slice and on its bad case; `signoff run --early` on the placed slice |

A clean run takes about 15 minutes on this machine's 15 cores. `make
model` runs the two Murphi models (about 4.5 minutes) outside CI.

## Make targets

| Target | What it does |
| --- | --- |
| `make lint`, `make reset-x` | Verilator lint of the RTL, four-state reset check |
| `make model` | Murphi models of the message protocol and the line pipeline |
| `make slice-synth`, `slice-floorplan`, `slice-place`, `slice-cts`, `slice-grt`, `slice-route` | Slice flow stages, each from the saved database of the stage before |
| `make slice-abstract` | Slice LEF abstract and Liberty views, one corner a session |
| `make check-floorplan` | Floorplan and scan-plan check of the placed slice |
| `make top-synth`, `top-floorplan`, `top-place`, `top-band-check`, `top-pin-map` | Top flow stages, band global route and the A0 pin map with the R4 rule |
| `make signoff` | `signoff run` on both levels |
