..
   ==========================================================================
   mbx_slice_route_2.rst -- detailed route with the scan_en leaves cut
   ==========================================================================

==================================
mbx_slice routing, second run
==================================

1 Run
=====

The global route of run ``mbx_slice_cts_10`` (``FLOW_VARIANT`` cts13, the
same database as the flow's, byte for byte) was taken through detailed
routing and fill cells with the ORFS steps ``do-5_2_route do-5_3_fillcell
do-5_route`` on eight threads (1,558 s). It was read as in the first
routing run: RCX extraction with the platform's rules, the SPEF read for
each corner and the flow constraints read again with ``clock_tree_built``
set, in a session of its own.

2 Result
========

The router again ended with 3 violations, the same M4 spacing at the
first read-data pin of three SRAMs, and no antenna violation.

.. code-block:: text

   Total wire length = 160274 um.
   Total number of vias = 236023.
   [INFO ANT-0002] Found 0 net violations.
   violation type: Metal Spacing
   	srcs: inst:u_data_banks/g_bank\[1\].u_sram/u_macro net:u_data_banks/read_data\[0\]

Setup now misses by 5.8 ps on 12 endpoints instead of 30.6 ps on 174, and
hold misses by 0.5 ps on one scan link at FF.

.. code-block:: text

   FIGURE setup_wns_ps -5.8
   FIGURE setup_tns_ps -37.2
   FIGURE hold_worst_ps -0.5
   FIGURE insertion_slow_ps min 169.5 mean 189.2 max 207.1 skew 37.6 sinks 4903
   FIGURE insertion_fast_ps min 98.7 mean 110.7 max 120.6 skew 21.9 sinks 4903
     port scan_en                                          10
     port xupd_flit[16]                                     1
     port xupd_flit[72]                                     1
   u_core_port/g_entry[3].done_q$_SDFF_PN0_/SI (SDFHx1_ASAP7_75t_R)  128.0  127.5   -0.5 (VIOLATED)

The remaining ``scan_en`` misses sit in the upper levels of its tree, whose
wires still cross the slice. The worst ends at a clock gate, whose clock
comes about 80 ps before the flops' mean.

.. code-block:: text

     16   46.6   35.9   30.6 1098.6 v input202/Y (BUFx12_ASAP7_75t_SL)
     36   48.5   56.1   89.3 1187.8 v place3363/Y (BUFx10_ASAP7_75t_SL)
      5    9.9   22.2   86.3 1274.1 v place3336/Y (BUFx24_ASAP7_75t_L)
     15   14.1   25.7   38.2 1312.3 v scan_enable_split_55/Y (BUFx6f_ASAP7_75t_L)
                       135.1 1385.1   clock network delay (propagated)
                              -5.8   slack (VIOLATED)

3 Figures
=========

The two routing runs are compared in the following table.

======================== =========== ===========
Figure                   Run 1       Run 2
======================== =========== ===========
Setup WNS, SS (ps)       -30.6       -5.8
Setup TNS (ps)           -1,801      -37
Failing endpoints        174         12
Hold WNS (ps)            +0.6        -0.5
Insertion, SS mean (ps)  189.0       189.2
Skew, SS (ps)            37.4        37.6
Skew, FF (ps)            22.0        21.9
Cell area (um2)          6,910       6,957
Utilization              54.3%       54.6%
Global route overflow    0           0
DRC violations           3           3
Wire length (um)         158,905     160,274
======================== =========== ===========

4 Open items
============

The upper levels of the ``scan_en`` tree need the same treatment as its
leaves, or a tree built short at placement. The hold repair's 6 ps margin
does not survive routing on the scan links, so the last miss of 0.5 ps
needs a larger margin or a repair after routing. The three SRAM pin
spacing violations remain. The flow's own folder holds this run's tree and
global route, and its detailed route was run only in the copy. Density
fill, the final report, the GDS and every sign-off check were not run on
this database.

The SRAM views are typical-only, so every figure here is an estimate.
