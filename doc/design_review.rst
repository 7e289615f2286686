..
   =====================================================================
   design_review.rst -- plan review findings and their fixes
   =====================================================================

========================
Baikal-MBX design review
========================

The plan was reviewed before design work by working concrete cases through
it and recomputing its budgets. Every finding is listed in the following
table with its fix and the test or run that covers it. Sections refer to
*Baikal-MBX plan* and *Baikal-MBX interface*, and the tests are runs of the
top-level testbench.

.. list-table:: Findings
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Watch state was tested in one stage and written in the next. An arm
       one cycle ahead of a matching update was armed only after the update
       had tested it, so the wake was lost. Two matching updates back to back
       both found the watch armed, so one arm woke twice.
     - high
     - When the macros sample at edge 11, an update reads the compare value
       and an arm writes it. At edge 12 every operation sets or clears the
       armed flop. Each operation reads the state where the one ahead writes
       it, with no bypass (plan, section 6).
     - Line-pipeline Murphi model, ``+test=r1_watch``
   * - R2
     - The set index ``line[4:0]`` repeated the home bits ``line[2:0]``, so
       the lines of one home could use only 4 of the 32 sets. A slice
       subscribed to lines of two homes was full at 32 lines with 96 slots
       empty.
     - high
     - Set ``line[7:3]`` and tag ``{line[11:8], line[2:0]}``, or set
       ``line[6:3]`` with 64 lines (interface, section 4.1).
     - ``+test=r2_sets``
   * - R3
     - Narrowing each slice to 106.5 um for B0 put it at 54.7% after
       synthesis, 37 um2 under 55%. Scan flops (205 um2), hold buffers at the
       macro inputs (120 um2) and taps bring it to about 57%.
     - high
     - B0 keeps the slice outline and layout and takes its strip from the
       channels (10 to 4 um) and the east margin (16 to 9 um). Utilization
       counts scan flops and taps, is reported at floorplan and after
       routing, and the routed A0 slice is held to 55% (plan, sections 11.2
       and 16).
     - Utilization script on the placed and the routed slice, B0 top
       floorplan run
   * - R4
     - With equal side margins of 11 um, slice 3's A0 core-port pins reached
       x = 477.8 um, beyond the 475 um B0 edge, so those ports could not keep
       their coordinates.
     - high
     - West margin 6 um and east margin 16 um. Core-port pins lie in the
       west 100 um of the slice edge. Each north and south port sits midway
       between its slice pin's A0 and B0 positions, with a jog of at most
       9 um and at least 5 um inside the B0 corner (plan, section 11.4).
     - Pin-map script on the A0 floorplan run, then the B0 pin comparison
   * - R5
     - Giving the spare 14th cycle to one long link fails because mirrored
       slices share route lengths. A store can cross four lengthened links
       (17 cycles), and a two-cycle link has a 6-cycle credit loop, so its 4
       entries carry 0.67 words per cycle.
     - medium
     - The spare cycle is margin only. Every link, including the corner
       routes of about 240 um, closes in one cycle, and a link that does not
       is fixed in the floorplan (plan, section 3).
     - Placed link timing at SS after the first placement,
       ``+test=latency``
   * - R6
     - The home needs a multicast credit before its grant, so that loop is
       5 cycles. With 4 credits, a core storing every word of one line back
       to back got 4 grants in 5 cycles.
     - medium
     - The multicast link FIFO has 5 entries, and every FIFO is sized to its
       own credit loop (plan, section 4).
     - ``+test=r6_line``
   * - R7
     - Line-pipe writes always won the data banks. With one-word doorbells
       at word 0, a load to bank 0 starved under update traffic and blocked
       the core's in-order responses.
     - medium
     - A load that loses once wins the next cycle, and the line pipeline
       stalls for that cycle. The throughput window issues no loads
       (interface, section 3.2).
     - ``+test=r7_load``
   * - R8
     - A reset of the cfg_clk domain alone during a subscribe returned only
       the handshake to idle. The sequencer went on, and its late response
       was taken as the answer to the next packet. Had the sequencer been
       reset, a tag would have leaked and a retry would have taken a second
       way.
     - medium
     - A command that has reached the core domain completes and its
       response is dropped. ``cfg_in_ready`` stays low until the sequencer
       is idle, and install looks the line up first (interface, section 6).
     - ``+test=r8_cfg_reset``, ``+test=resubscribe``
   * - R9
     - Insertion to the far slice with RVT tree buffers came to about
       560 ps, about 590 ps with the 5% derate, against 595 ps.
     - medium
     - Budget of 330 ps in the top and 220 ps in the slice at SS with
       derate, and LVT buffers on wide M6 and M7 wire for the trunk, H-tree
       and slice trees (plan, section 13).
     - Flat insertion and skew script after the first clock tree at both
       levels
   * - R10
     - A repeated subscribe is the natural recovery after a configuration
       reset has dropped the first response. If install zeroed a line that
       was already present, the repeat would erase live data and disarm the
       watch of a sleeping core.
     - high
     - An install that finds the line present returns its slot with
       success and leaves the words and the watch unchanged (interface,
       section 5.1).
     - ``+test=resubscribe``

The same review found the 13-edge stage count, the alternating-parity
throughput pattern, the band crossing of about 1,360 wires, the macro sizes
and clock-to-output, the macro columns (105.6 of 112 um), the 2.0% and 1.0%
IR split and the 1.25 ns crossing bound sound.
