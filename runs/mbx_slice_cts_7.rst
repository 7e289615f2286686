..
   ==========================================================================
   mbx_slice_cts_7.rst -- clock gates driving their flops directly
   ==========================================================================

=================================
mbx_slice clock tree, seventh run
=================================

1 Cause
=======

After the sixth run the tree added 400 um2 and held the slice at 57.0%.
Of its 1,242 clock buffers, about 1,000 sat below the 330 clock gates, three
BUFx12f on every gated net however few flops it had. The builder treats
each gated net as a clock of its own and always builds the first level of
its H-tree before it tests the sink count, so a net of 13 flops within
7 um got a root and two leaves. The log of the sixth run shows it for one
watch setting.

.. code-block:: text

   [INFO CTS-0027] Generating H-Tree topology for net u_watch\/g_setting\[9\].setting_clk.
   [INFO CTS-0028]  Total number of sinks: 13.
    Level 1
       Sinks per sub-region: 7
   [INFO CTS-0032]  Stop criterion found. Max number of sinks is 15.
   [INFO CTS-0051] Sink buffer is BUFx12f_ASAP7_75t_L.

The builder sizes its sink buffer for a wire as long as the core's side,
which gives BUFx12f on every leaf. The cluster settings of the third run
and ``CTS_BUF_DISTANCE`` act on the sink clusters and the trunk, not on
these branches. The RTL's ICGx1 in RVT is weak as well (88 ps on 10 fF at
SS), so the gates could not simply take the buffers' place.

2 Fix
=====

``slice_cts.tcl`` now does the following before the tree is built:

* Each gated net of more than 14 flops (21 nets of 64 to 94 flops) is
  split by bisection into compact groups of at most 14, and each group
  gets a copy of the gate on the same enable and test enable, placed at the
  group's centre. This added 106 gates.
* Each of the 436 gates becomes the LVT ICGx3, ICGx4 or ICGx5, chosen from
  its load (clock pins and the bounding-box wire on M5) so that its own
  delay is about 32 to 42 ps at SS.
* Each gated net is left out of the builder (``cts::set_skip_clock_nets``),
  so a gate drives its flops directly.

The builder then takes the 436 gates and the 6 SRAMs as macro sinks and the
368 ungated flops as register sinks. Two settings of the macro clusters were
compared on a copy of the tenth placement (``FLOW_VARIANT`` cts7 and cts8,
hooks and ``CTS_ARGS`` given on the ``make do-cts`` command line, the
sixth run's repair after the tree), both without dummy loads.

.. code-block:: text

   [INFO FLW-0951] Clock gates: 106 copies added for groups of up to 14 registers.
   [INFO FLW-0952] Clock gates: 436 sized to LVT, ICGx3 174 ICGx5 144 ICGx4 118.
   [INFO CTS-0011]  Clock net "core_clk" for macros has 442 sinks.
   [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 368 sinks.
   [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 8 and with maximum cluster diameter of 25.0 um.
   [INFO CTS-0018]     Created 70 clock buffers.
   [INFO CTS-0018]     Created 28 clock buffers.

3 Result
========

The two variants are compared with the sixth run in the following table.
All three read the same placement with ``make -f flow/flow.mk
slice-cts-report``. Insertion counts from the ``core_clk`` port and
includes its ``BUFx4_ASAP7_75t_R`` driver.

============================ =========== =========== ===========
Figure                       Run 6       4 gates     8 gates
                                         in 92 um    in 25 um
============================ =========== =========== ===========
Setup WNS (ps)               -3.7        -3.9        -4.9
Setup TNS (ps)               -3.7        -94         -57
Hold WNS (ps)                +0.3        +6.1        +6.2
Insertion, SS min (ps)       223.1       186.8       187.1
Insertion, SS mean (ps)      265.4       205.6       206.4
Insertion, SS max (ps)       308.6       230.8       229.9
Skew, SS (ps)                85.4        44.0        42.8
Skew, FF (ps)                49.6        22.3        23.8
Clock buffers (um2)          322.1       39.8        25.6
Dummy loads (um2)            66.9        0           0
Clock gates (um2)            91.4        133.1       133.1
Hold buffers (um2)           59.6        57.0        55.0
Cell area (um2)              7,261       6,933       6,913
Utilization                  57.0%       54.4%       54.3%
Global route usage           20.3%       21.4%       21.4%
============================ =========== =========== ===========

Every failing endpoint is ``scan_en`` into a clock gate's test enable. The
repair after the tree closed them to +0.3 ps, and detailed placement and
the fresh reading of the port budgets took up to 5 ps again.

.. code-block:: text

                         228.9  228.9   clock network delay (propagated)
                         850.0 1078.9 ^ input external delay
        25   28.3   58.2   70.0 1310.1 ^ place3335/Y (BUFx6f_ASAP7_75t_SL)
                   60.1    5.9 1316.0 ^ u_tags/g_set[27].g_way[3].u_tag_gate/u_icg/SE (ICGx4_ASAP7_75t_L)
                         156.3 1406.3   clock network delay (propagated)
                         -55.2 1311.2   library setup time
                                 -4.9   slack (VIOLATED)

4 Decision
==========

The flow takes the 8-gate clusters within 25 um, which save 14 um2 of
clock buffers for the same insertion and skew. The repair after the tree
keeps 10 ps of setup in hand (``post_cts.tcl``). The SRAMs stay with the
clock gates at the builder's macro level, 14 to 43 ps ahead of the flops'
mean; hanging them on the register tree was tried in run
``mbx_slice_cts_8``.

The SRAM views are typical-only, so every figure here is an estimate. No
routing was run in this record.
