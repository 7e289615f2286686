..
   =====================================================================
   integration.rst -- chip integration notes of Baikal-MBX
   =====================================================================

===============================
Baikal-MBX integration notes
===============================

1 Design
========

Baikal-MBX is handed to chip integration as one hard block, ``mbx_top``,
which contains eight instances of the hardened slice ``mbx_slice``. It is
built in ASAP7 for 800 MHz at the SS corner (0.63 V, 100 C) from the RTL
frozen at commit ``851dc8d``. A0 and B0 are two floorplans of that RTL, and
B0 is 25.281 um narrower at the east edge. The slice is the same in both
revisions. The function is specified in *Baikal-MBX plan*, and the ports and
registers in *Baikal-MBX interface*.

The sign-off state of each level is given in the following table.

.. table:: Sign-off state

   ================ ================================== ==========================
   Level            Verdict                            Run
   ================ ================================== ==========================
   ``mbx_slice``    SIGNOFF PASS                       ``mbx_slice_signoff_10``
   ``mbx_top`` A0   SIGNOFF PASS                       ``mbx_top_signoff_13``
   ``mbx_top`` B0   SIGNOFF PASS                       ``mbx_top_b0_signoff_4``
   ================ ================================== ==========================

A0 is judged on its second ECO round and B0 on its first. The own checks
pass on both, and B0's kept pins sit at A0's coordinates. These runs were
made one level at a time in the working build, not yet in one release
build from a clean clone.

Release 1.0 was built from the first freeze at ``a38254a`` (commit
``fb3d1ca``, run ``release_1_0``), without the mends of review rows R19 to
R21, and its three levels passed sign-off and the command's release bars.
The views in these notes are those of release 1.0 until a release of the
mended RTL is made, and each figure names its run. The outlines, pins, clock and reset
hookup, port budgets, supply pins and scan ports do not change.

2 Outline and pins
==================

2.1 Outline
-----------

The outlines of the two levels are given in the following table. The slice
is placed in two rows of four, the north row at R0 and the south row
mirrored about the x axis (MX), so that every slice's core port faces the
die edge.

.. table:: Outlines

   ====================== ====================== ====================== ======================
   Item                   ``mbx_slice``          ``mbx_top`` A0         ``mbx_top`` B0
   ====================== ====================== ====================== ======================
   Width (um)             113.400                505.624                480.343
   Height (um)            113.400                314.550                314.550
   Area (um2)             12,860                 159,044                151,092
   Signal layers          M1 to M6               M1 to M7               M1 to M7
   Supply pins            M6 straps              M9 straps              M9 straps
   ====================== ====================== ====================== ======================

M8 and M9 carry power only. The abstracts block every layer that the level
uses over its whole outline, so the chip routes nothing over the block.

2.2 Pins
--------

The top's signal pins are placed on the edges given in the following table.
Positions are pin centres. Every pin is a stub 24 nm wide and 480 nm deep
at the die edge.

.. table:: Top pin edges

   ========================================= ====== ===== ===== ==================================
   Ports                                     Edge   Layer Pins  Position (um)
   ========================================= ====== ===== ===== ==================================
   Core ports and wakes 0 to 3               north  M5    672   x = 26.604 to 459.948
   Core ports and wakes 4 to 7               south  M5    672   x = 26.604 to 459.948
   ``core_clk``, ``core_rst_n``              south  M5    2     x = 1.980 and 3.996
   ``cfg_*``                                 east   M4    70    y = 121.356 to 190.908
   ``scan_en``, ``scan_in``, ``scan_out``    west   M4    35    y = 129.324 to 181.548
   ========================================= ====== ===== ===== ==================================

The positions are the same in both revisions, except that the east pins
stand on the B0 east edge at x = 480.343 um. The easternmost core port lies
20.4 um inside that edge. The slice has 168 signal pins on its north edge
and 392 on its south edge, all on M5.

The pin maps list every signal pin with its direction, layer, box and edge,
ordered along each edge. The views targets write them from the routed
databases (section 7), and copies are kept as ``doc/pins_a0.csv`` and
``doc/pins_b0.csv``. The comparison of B0's kept pins with A0's is given in
section 9.

3 Clocks and resets
===================

3.1 Hookup
----------

The clock and reset ports are connected as given in the following table.
Both resets are asynchronous at the pins and are synchronized inside, so the
chip may drive them from any domain, and either may be asserted alone.

.. table:: Clock and reset hookup

   ============== ================================ =========================================
   Port           Place (A0 and B0)                Connection
   ============== ================================ =========================================
   ``core_clk``   South edge, x = 1.980 um         Chip clock spine at the south-west corner,
                                                   800 MHz, 100 MHz in scan shift
   ``cfg_clk``    East edge, y = 121.356 um        Management fabric clock, 400 MHz,
                                                   asynchronous to ``core_clk``
   ``core_rst_n`` South edge, x = 3.996 um         Core-domain reset, active low
   ``cfg_rst_n``  East edge, y = 122.364 um        Configuration-domain reset, active low
   ============== ================================ =========================================

A ``core_rst_n`` pulse that is low across a single rising edge of
``core_clk`` resets the whole core domain. After release the core ports take
requests again 261 edges after the first edge that samples ``core_rst_n``
high, and at most 270. ``coreN_req_ready`` and ``cfg_in_ready`` stay low
until then. The configuration side learns of a core reset through
synchronizers, so ``cfg_in_ready`` does not fall at once when
``core_rst_n`` falls. The latest ``cfg_clk`` edge from which it is sampled
low, and what becomes of a command accepted before then, are given in
*Baikal-MBX interface*, section 6. A ``cfg_rst_n`` pulse that spans one rising
edge of ``cfg_clk`` resets the configuration domain. A command accepted
before it acts either completes or is lost, which a status command tells,
and every command accepted after it is answered with its own result.

3.2 Insertion and skew
----------------------

``core_clk`` must reach every register of the block within 595 ps of the
port, with at most 100 ps of skew, so that the block balances with the
cores' port registers. The insertion measured flat over both routed levels
is given in the following table.

.. table:: core_clk insertion, A0 and B0

   ============================================ ============== ============== ==========================
   Item                                         SS (ps)        FF (ps)        Run
   ============================================ ============== ============== ==========================
   A0 insertion to all 47,367 register and      486.5 to 573.6 316.3 to 384.0 ``mbx_top_signoff_12``
   SRAM clock pins, slices included
   A0 skew over the same pins                   87.1           67.7           ``mbx_top_signoff_12``
   B0 insertion over the same pins              463.6 to 560.8 302.7 to 373.7 ``mbx_top_b0_signoff_4``
   B0 skew over the same pins                   97.2           71.0           ``mbx_top_b0_signoff_4``
   Slice tree, slice clock pin to its sinks     129.6 to 210.4                ``mbx_top_signoff_12``
   ============================================ ============== ============== ==========================

The figures are the flat check's on the extraction of the named sign-off
run, that is on A0's second ECO round (run ``mbx_top_eco_13``) and B0's
first (run ``mbx_top_b0_eco_7``). The ECO takes delay buffers out of the
tap of the top's registers, on the routed arrivals, until the centre of
the top registers' span lies within half a buffer of the centre of the
slices' span. It kept both of the tap's buffers in A0 and took one of
three (18.3 ps) out in B0. A leaf whose first register then comes more
than 50 ps before the top registers' mean gets a delay buffer, one in each
top (a clock gate of the update crossbar's input 7 in A0, of the request
crossbar's input 7 in B0). The latest sinks are registers of the line
pipeline, in slice 5 in A0 and slice 4 in B0. The slice clock pins are
reached at 356.9 to 364.0 ps in A0 and 337.9 to 350.0 ps in B0, later than
the plan's 330 ps split of the insertion between the levels, and the block's 595 ps limit is met with 21 ps (A0) and 34 ps (B0)
to spare. The flat figures read the top's single extraction at both
corners.

4 Port budgets
==============

The ports are budgeted as given in the following table. Delays are the time
outside the block and count from the mean clock arrival at its registers.
Every input is assumed to be driven by ``BUFx4_ASAP7_75t_R`` and every output
loaded with 4 fF. Minimum delays are zero.

.. table:: Port budgets

   ======================================== ========= ====== ========== ===========
   Ports                                    Clock     Mode   Input (ns) Output (ns)
   ======================================== ========= ====== ========== ===========
   ``coreN_req_*``, ``coreN_rsp_*``         core_clk  func   0.50       0.50
   ``coreN_wake_*``                         core_clk  func              0.56
   ``cfg_in_*``, ``cfg_out_*``              cfg_clk   func   1.25       1.25
   ``scan_in[15:0]``, ``scan_out[15:0]``    core_clk  func   0.50       0.50
   ``scan_in[16]``, ``scan_out[16]``        cfg_clk   func   0.50       0.50
   Every port                               both      shift  4.0        4.0
   ======================================== ========= ====== ========== ===========

``core_rst_n`` and ``cfg_rst_n`` have no budget and are bounded by 1.25 ns to
their synchronizers, with hold cut. ``scan_en`` is held low in functional
mode and high in shift mode. In release 1.0 (run ``release_1_0``) every
port budget is met at every corner on both tops, and flat timing across
both levels meets them too.

5 Power
=======

The block's grid ends in an M8 and M9 mesh of 1.7 um straps at a pitch of
5.4 um over the whole die, which the chip connects to its bumps. Over each
slice the top draws M7 pairs (0.544 um at 5.4 um) that drop onto the
slice's M6 supply straps. The supply nets are ``VDD`` and ``VSS``.

The static drop limit of 3% per rail is shared out as 2.0% for the top and
1.0% for a slice, because the drops of the two levels add. The feed points
and the drops measured at each level are given in the following table.

.. table:: Feed points and static IR drop

   ============= ================================================ ====== ======= ======= =========================
   Level         Feed points                                      Limit  VDD     VSS     Run
   ============= ================================================ ====== ======= ======= =========================
   ``mbx_top``   Bumps at 50 um a rail under 16 um pads, on the   2.0%   1.47%   1.67%   ``mbx_top_signoff_13``
   A0            M9 straps (1,620 points on VDD, 1,566 on VSS)
   ``mbx_top``   The same pitch and pads on the B0 grid           2.0%   1.31%   1.67%   ``mbx_top_b0_signoff_4``
   B0
   ``mbx_slice`` Crossings of the top's M7 straps with the        1.0%   0.59%   0.50%   ``mbx_slice_signoff_10``
                 slice's M6 straps (441 points a rail)
   Block A0      Sum of the two levels                            3.0%   2.06%   2.17%
   Block B0      Sum of the two levels                            3.0%   1.90%   2.17%
   ============= ================================================ ====== ======= ======= =========================

The drops are taken against the 0.70 V supply that the sign-off analysis
uses.

The feed points are kept in ``signoff/mbx_top.power.toml``,
``signoff/mbx_top_b0.power.toml`` and ``signoff/mbx_slice.power.toml`` and
are generated from the floorplans by ``make power-sources`` and
``make top-b0-power-sources``. On the sign-off workload at TT each slice draws 32.8 mW (run
``release_1_0``).

6 Scan
======

The block has 17 chains, which are given in the following table. ``scan_en``
is the shift enable and the test enable of every clock gate, and both clocks
shift at 100 MHz.

.. table:: Scan chains

   ========= ====== ========== =================================================== ==============
   Level     Chains Clock      Contents                                            Flops
   ========= ====== ========== =================================================== ==============
   slice     4      core_clk   ``scan_in[3:0]`` to ``scan_out[3:0]``               1,225 or 1,226
   top       16     core_clk   Chain *k* passes two chains of slice *k*/2 and a    2,956 to 2,958
                               share of the top's core_clk flops
   top       1      cfg_clk    Chain 16, ``scan_in[16]`` to ``scan_out[16]``,      63
                               the top's cfg_clk flops
   ========= ====== ========== =================================================== ==============

The chains hold 47,381 flops in all, and no chain ends on the first stage of
a synchronizer. The test-port wires to the eastern slices carry a repeater
every 120 um. All 17 chains of both routed tops shift without a mismatch
in the gate-level shift simulation, and the slice's four chains in its own
(run ``release_1_0``). The scan flops (``SDFH``) have only an inverted
output, so the data is inverted at every flop of a chain, and the chip's
test patterns must follow the netlist.

7 Views
=======

7.1 Targets
-----------

The views are built from the routed databases by the Makefile into
``build/views/LEVEL``, where LEVEL is ``mbx_slice``, ``mbx_top`` or
``mbx_top_b0``. The targets are given in the following table.

.. table:: View targets

   ================== ================================================= ================================
   Target             Source                                            Variable
   ================== ================================================= ================================
   ``views-slice``    The slice's final results (``6_final.*``)         ``VIEWS_SLICE_SOURCE``
   ``views-top``      The A0 top's ECO variant when it exists, else     ``VIEWS_TOP_VARIANT``,
                      its flow results                                  ``VIEWS_TOP_SOURCE``
   ``views-top-b0``   The B0 top, chosen in the same way                ``VIEWS_B0_VARIANT``,
                                                                        ``VIEWS_B0_SOURCE``
   ``views``          All three, the slice first, and the pin map        As above
                      copies in ``doc/``
   ================== ================================================= ================================

A top's models time the slice instances by the slice's own models, so
``views-slice`` must run before either top. The targets refuse to start when
a source file or a slice model is missing.

7.2 Files
---------

Each level is delivered with the files in the following table, where NAME is
``mbx_slice`` or ``mbx_top``. Build products are not kept in the repository.

.. table:: View files

   ========================== ================================================================
   File                       Made by
   ========================== ================================================================
   ``NAME.gds``               Copy of the flow's merged ``6_final.gds``. The top's holds the
                              slice layout.
   ``NAME.lef``               ``write_abstract_lef -bloat_occupied_layers`` on the final
                              database, with signal pins, supply pins and obstructions
   ``NAME_CORNER.lib``        ``write_timing_model`` for ``slow``, ``typical`` and ``fast``,
                              one corner a session, from the clocks alone with propagated
                              clocks and that corner's SPEF
   ``NAME_CORNER.spef``       OpenRCX with the platform's rules, one extraction a corner
   ``NAME.v``                 Copy of the flow's ``6_final.v``
   ``NAME_func.sdc``,         ``write_sdc`` after the mode's committed constraints were read
   ``NAME_shift.sdc``         on the final database with the slow SPEF
   ``NAME_pins.csv``          Pin map from the database (section 2.2)
   ========================== ================================================================

The models are written from an SDC that holds the clocks at their
functional periods and nothing else, because a driving cell on a clock port
would be counted into every arc, and the port budgets, uncertainty and
derates belong to the level that reads the model. Each session loads one
corner, since with several loaded every model gets the slow corner's
clock-to-output. The kit has one set of extraction rules, so the three SPEF
files of a level hold the same parasitics.

The slice's abstract has its supply pins on its M6 straps, where the top's
M7 straps meet them. The top's grid step makes the M9 straps of each supply
net its pins, box for box, beside the pins where the straps meet the die
edge (``flow/scripts/top_supply_pins.tcl``, after the grid is built), so
the DEF, the GDS and the abstract show the same pins. The same pins made on
a copy of A0's signed-off database (``make top-supply-pins-copy``) pass
sign-off as before (run ``mbx_top_signoff_10``), and both release databases
carry them. The databases signed off before that change (runs
``mbx_top_signoff_9`` and ``mbx_top_b0_signoff_3``) have the edge pins
only, and their views had the M9 pins added by the views session.

The written SDC files are self-contained. Each port delay names as its
reference pin the register clock pin nearest the mean clock arrival of its
clock, at the slow corner, so a chip-level flow that reads the block's
netlist times the budgets of section 4 as the block's sign-off does.

7.3 Runs
--------

The views of all three levels were built from the release databases (run
``release_1_0``). Against the earlier working views of the same databases
(run ``views_3``), the tops' GDS and LEF differ by the M9 supply pins, B0's
Liberty models list the timing groups of the two reset ports in the other
order with the same values, and every other file is the same but for
dates. The slice's abstract and models are byte for byte those that the
release's tops read in ``build/mbx_slice/views``.

8 Estimates
===========

The 48 SRAMs have only a typical view, which every corner uses, and the
slice's constraints derate it by 10%. The following figures rest on those
views or on the slice's abstract, and are estimates:

- the slice's slack, and the flat slack of the block
- the top's slack in its own sign-off, which times each slice by its
  Liberty model
- the insertion and skew of section 3.2, which include the SRAMs' clock pins
- the power of the block and of the slice, and the IR drops of section 5,
  which are taken at that power

Every slice port ends on a flop, so no arc of the slice's or the top's
Liberty models passes through an SRAM. The models see the SRAMs only as
loads on the clock tree, and they carry no derate.

9 B0
====

B0 differs from A0 only in the items of the following table. Everything else,
including the slice and its views, is the same.

.. table:: B0 differences

   ================================== ================= =================
   Item                               A0                B0
   ================================== ================= =================
   Die width (um)                     505.624           480.343
   Channels between slices (um)       10.008            4.008
   East margin (um)                   16.000            8.719
   West edge of slice *k* (um)        6 + 123.408\ *k*  6 + 117.408\ *k*
   East edge of the die, east pins    x = 505.624       x = 480.343
   Sign-off configuration             ``mbx_top``       ``mbx_top_b0``
   ================================== ================= =================

B0 is routed from the same scripts (run ``mbx_top_b0_route_3``) and
repaired by the same ECO round (run ``mbx_top_b0_eco_5``). B0's ECO computes
pin access before the trunk is held (``ECO_PIN_ACCESS separate``), because
its router, computing pin access itself with the trunk held, stopped while
writing it back (DRT-0300, run ``mbx_top_b0_eco_3``). The pin comparison
script reads the final DEFs of both ECO rounds and passes: every north,
south and west pin has the same name, layer and box to the database unit,
the east pins keep their order and y coordinates, and no pin was added or
lost (run ``release_1_0``, as in run ``views_3``). It refuses its bad cases (one pin moved by one
database unit, two east pins swapped). B0's equivalence with the frozen RTL
passes in its own sign-off configuration (run ``mbx_top_b0_signoff_2``).

10 Spare cells
==============

Every level holds spare cells in its base layers for a metal-only change,
one made in the metal masks of a later stepping while the base masks stay
(*Baikal-MBX plan*, section 19). The spares stand in clusters on a grid
over the standard-cell rows: 16 full clusters in the slice, and 30 full and
18 small clusters in the band of each top, the small ones over the
crossbars. A full cluster holds two ``INVx2``, a ``BUFx2``, two
``NAND2x1``, two ``NOR2x1``, an ``AOI22x1``, an ``OAI22x1``, an
``XOR2x1``, an ``AO22x1``, an ``SDFHx1`` scan flop, a ``TIELOx1`` and a
``TIEHIx1``, all RVT. The inventories ``doc/spares_slice.csv``,
``doc/spares_a0.csv`` and ``doc/spares_b0.csv`` give each spare's name,
cell, lower-left corner and cluster, and are written from the final
databases by ``scripts/spare_inventory.py``.

An unused spare has every input on its cluster's tie net
(``spare_cCC_rR_tielo``) and its outputs open. The gates, tie cells and
tie nets are dont_touch. To use a spare, the change takes its input pins
off the tie net and wires them to the logic, clears the dont_touch of the
cells it uses, takes the wires off every net whose pins changed, and
routes those nets again with the placement, the fill and the clock trunk
as they are. ``make top-spare-trial`` does so on a copy of the A0 top: it
drives one net with slack through the two inverters of the nearest full
cluster and routes it in a flow variant of its own, and ``make
top-spare-trial-signoff`` judges the copy with the base layers frozen
against the database it started from.

11 Open items
=============

The following items are open at hand-off.

- The 48 SRAMs have typical-only views, so the figures of section 8 are
  estimates.
