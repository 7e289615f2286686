..
   ==========================================================================
   mbx_slice_place_9.rst -- slice placement with setup repair in the stage
   ==========================================================================

=================================
mbx_slice placement, ninth run
=================================

1 Run
=====

The resizer builds the ``scan_en`` tree for slew and capacitance only, and
its delay missed the 400 ps inside the slice by 2 to 77 ps from one
placement to the next. The place stage now repairs setup after the resizer
and before detailed placement (``POST_RESIZE_TCL``), so that the placed
database, the views and the clock tree start from the repaired slice. The
separate repair step of the earlier runs was dropped. The run was timed as
CI runs it, from an empty build folder on eight threads, on the RTL of
13:58 UTC.

2 Result
========

Every path meets timing at placement. The worst is the data bank read into
the watch state once more.

.. code-block:: text

   [INFO RSZ-0094] Found 2660 endpoints with setup violations.
   final |       0 |      65 |       11 |      2 |     0 |    +0.0% |   14.571 |        0.0 |        0.0 |      0 | cmd_rsp_data\[1\]$_DFF_P_/SE
   [INFO RSZ-0051] Resized 65 instances: 25 up, 0 up match, 0 down, 40 VT

   Startpoint: u_data_banks/g_bank[3].u_sram/u_macro
   Endpoint: u_watch/_09968_ (rising edge-triggered flip-flop clocked by core_clk)
        2   16.4   14.0  239.8  239.8 v u_data_banks/g_bank[3].u_sram/u_macro/rd_out[63] (fakeram_256x64)
                                 13.9   slack (MET)

The hold misses of up to 1.5 ps are the SRAM write data with ideal clocks,
which the repair after the clock tree handles.

3 CI path
=========

The CI steps took the times in the following listing, with the machine
lightly loaded.

.. code-block:: text

   make -f flow/flow.mk slice-place NUM_CORES=8      308 s   (resizer and repair 52 s)
   make -f flow/flow.mk check-floorplan                1 s   FLOORPLAN CHECK PASSED
   make -f flow/flow.mk check-floorplan-bad            1 s   fails as planted
   signoff run signoff/mbx_slice.toml --early ...     25 s   SIGNOFF PARTIAL, 5 passed
   total                                             335 s

4 Figures
=========

The figures of the eighth and ninth runs are given in the following table.

======================== =========== =========== ===========
Figure                   Run 8       Run 8,      Run 9
                                     repaired
======================== =========== =========== ===========
Setup WNS (ps)           -76.6       0.0         0.0
Setup TNS (ps)           -73,063     0           0
Hold WNS, ideal (ps)     -1.7        +0.5        -1.5
Global route overflow    0           0           0
Cell area (um2)          6,781       6,786       6,784
Utilization              53.2%       53.3%       53.3%
Instances                21,456      21,482      21,469
======================== =========== =========== ===========

The SRAM views are typical-only, so every figure here is an estimate. No
routing was run.
