..
   ==========================================================================
   mbx_slice_route_1.rst -- first detailed route of the slice
   ==========================================================================

=================================
mbx_slice routing, first run
=================================

1 Run
=====

The global route of run ``mbx_slice_cts_9`` (no overflow, setup 30 ps
short on ``scan_en``) was taken through detailed routing and fill cells
with the ORFS steps ``do-5_2_route do-5_3_fillcell do-5_route`` on eight
threads, since its global route was already written. Detailed routing took
1,555 s and peaked at 10.9 GB. The routed database was extracted with the
platform's RCX rules, the SPEF was read for each corner, and the flow
constraints were read again after ``clock_tree_built`` was set, as in the
clock tree reports. That reading was a session of its own, not a flow
target.

2 Result
========

The router ended after its 64 iterations with 3 violations, all of M4
metal spacing at the first read-data pin of three SRAMs, where the pin
sits at the macro's edge. Antenna checking found no violation.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 8373.
   [INFO DRT-0199]   Number of violations = 1065.
   [INFO DRT-0199]   Number of violations = 3.
   Total wire length = 158905 um.
   Total number of vias = 233340.
   [INFO ANT-0002] Found 0 net violations.
   violation type: Metal Spacing
   	srcs: inst:u_data_banks/g_bank\[1\].u_sram/u_macro net:u_data_banks/read_data\[0\]
   	bbox = (16.9660, 49.4880) - (16.9900, 49.5360) on Layer M4

Hold is met at both corners and the tree keeps its shape after routing.
Setup misses by 30.6 ps, on 171 ``scan_en`` endpoints and 3 link inputs.

.. code-block:: text

   FIGURE setup_wns_ps -30.6
   FIGURE setup_tns_ps -1800.5
   FIGURE hold_worst_ps 0.6
   FIGURE insertion_slow_ps min 169.3 mean 189.0 max 206.7 skew 37.4 sinks 4903
   FIGURE insertion_fast_ps min 98.6 mean 110.6 max 120.5 skew 22.0 sinks 4903
     port scan_en                                         171
     port xupd_flit[34]                                     1

The worst path shows the ``scan_en`` tree that placement repair built: a
root that spreads 17 buffers over 113 um, and leaf nets of up to 78 scan
enables over 30 to 68 um, whose wire sets most of the stage delays.

.. code-block:: text

     17   53.8   28.1   25.2 1094.9 v input202/Y (BUFx16f_ASAP7_75t_SL)
      5    7.8   20.2   85.5 1180.4 v place3401/Y (BUFx12f_ASAP7_75t_SL)
     56   69.3   33.5   38.7 1219.1 v place3375/Y (BUFx24_ASAP7_75t_L)
     12   13.8   43.6  128.6 1347.7 v clone4330/Y (BUFx4_ASAP7_75t_SL)
                43.8    1.5 1349.1 v u_watch/g_setting[88].setting_q[10]$_DFF_P_/SE (SDFHx1_ASAP7_75t_R)
                             -30.6   slack (VIOLATED)

3 Figures
=========

The figures of the clock tree, the global route and the detailed route of
the same run are given in the following table.

======================== =========== =========== ===========
Figure                   Clock tree  Global      Detailed
                                     route       route
======================== =========== =========== ===========
Setup WNS, SS (ps)       0.0         -30.0       -30.6
Setup TNS (ps)           0           -1,429      -1,801
Hold WNS (ps)            +6.2        +6.0        +0.6
Insertion, SS mean (ps)  207.4                   189.0
Skew, SS (ps)            35.8                    37.4
Skew, FF (ps)            21.0                    22.0
Cell area (um2)          6,905       6,910       6,910
Utilization              54.2%       54.3%       54.3%
Overflow                 0           0
DRC violations                                   3
======================== =========== =========== ===========

4 Open items
============

The ``scan_en`` tree must be rebuilt so that its leaf nets are short
before the slice can meet setup after routing. Its wire is not seen at
placement, where the estimate gives these paths 5 to 25 ps of slack. The
three spacing violations at the SRAM pins are the next routing item.
Hold at FF keeps only 0.6 ps of the 6 ps that repair left for flat timing
of the block. Density fill, the final report and the GDS were not run, and
no sign-off check was run on this database.

The SRAM views are typical-only, so every figure here is an estimate.
