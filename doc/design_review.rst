..
   =====================================================================
   design_review.rst -- plan review findings and their fixes
   =====================================================================

========================
Baikal-MBX design review
========================

The plan was reviewed before design work by working concrete cases through
it and recomputing its budgets (R1 to R10). Findings made later in the design
that changed the architecture or the specification are held to the same form
(R11 to R24). Every finding is listed in the following table with its fix and
the test or run that covers it. Sections refer to *Baikal-MBX plan* and
*Baikal-MBX interface*. A test in ``code`` is a run of the top-level
testbench, selected by ``+test=``, and a name such as ``mbx_slice_cts_6`` is a
run of the flow recorded with the design. A row marked open has no covering
run yet and names the run that will cover it.

.. list-table:: Findings
   :header-rows: 1
   :widths: 5 36 8 28 23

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
     - Line-pipeline Murphi model (plan, section 6.1). In ``watch`` an arm
       at every offset around a matching update, and two matching updates
       back to back, each give exactly one wake.
   * - R2
     - The set index ``line[4:0]`` repeated the home bits ``line[2:0]``, so
       the lines of one home could use only 4 of the 32 sets. A slice
       subscribed to lines of two homes was full at 32 lines with 96 slots
       empty.
     - high
     - Set ``line[7:3]`` and tag ``{line[11:8], line[2:0]}``, or set
       ``line[6:3]`` with 64 lines (interface, section 4.1).
     - In ``capacity`` slice 2 takes 128 lines of home 5 and slice 6 takes
       128 lines of homes 1 and 4, each answered ok, and a further line of
       a full set is answered full.
   * - R3
     - Narrowing each slice to 106.5 um for B0 put it at 54.7% after
       synthesis, 37 um2 under 55%. Scan flops (205 um2), hold buffers at the
       macro inputs (120 um2) and taps bring it to about 57%.
     - high
     - B0 keeps the slice outline and layout and takes its strip from the
       channels (10.008 to 4.008 um) and the east margin (16.000 to
       8.719 um). Utilization counts scan flops and taps, is reported at
       floorplan and after routing, and the routed A0 slice is held to 55%
       (plan, sections 11.2 and 16).
     - The floorplan check reports the placed slice in CI (53.3% in
       ``mbx_slice_place_10``), and the own check of the routed slice gives
       54.7% (``check_final_1`` on ``mbx_slice_route_4``). In release 1.0
       the routed slice holds 54.7%, and on the routed B0 top the six plain
       channels are 4.008 um wide with no rows (``release_1_0``).
   * - R4
     - With equal side margins of 11 um, slice 3's A0 core-port pins reached
       x = 477.8 um, beyond the 475 um B0 edge, so those ports could not keep
       their coordinates.
     - high
     - West margin 6 um and east margin 16 um. Core-port pins lie in the
       west 100 um of the slice edge. Each north and south port sits midway
       between its slice pin's A0 and B0 positions, with a jog of at most
       9 um and at least 5 um inside the B0 corner (plan, section 11.4).
     - The pin-map script passed on the A0 floorplans of
       ``mbx_top_place_4`` to ``mbx_top_place_6``, with the easternmost
       port 20.4 um inside the B0 edge and a largest jog of 9.024 um, and it
       fails on its two planted pin maps. On the signed-off tops the north,
       south and west pins of B0 sit at their A0 boxes to the database unit
       and the east pins keep their order (pin comparison on the ECO
       rounds' final DEFs of release 1.0, ``release_1_0``); the comparison
       refuses a pin moved by one database unit and two swapped east pins.
   * - R5
     - Giving the spare 14th cycle to one long link fails because mirrored
       slices share route lengths. A store can cross four lengthened links
       (17 cycles), and a two-cycle link has a 6-cycle credit loop, so its 4
       entries carry 0.67 words per cycle.
     - medium
     - The spare cycle is margin only. Every link, including the corner
       routes of about 240 um, closes in one cycle, and a link that does not
       is fixed in the floorplan (plan, section 3).
     - Met on the routed A0 levels. The slice's worst setup endpoint is
       the link input ``xupd_flit[62]`` at +18.2 ps, with +3.7 ps of hold
       (``mbx_slice_signoff_2``, ``mbx_slice_signoff_3``). In the top every
       link, credit and command-bus endpoint whose worst path starts or
       ends at a slice pin keeps at least 363.4 ps of setup at SS and
       17.3 ps of hold at FF. The 120 failing setup endpoints all fail on
       paths inside the crossbars (R16, ``mbx_top_signoff_1``). Flat, no
       endpoint between the top and a slice fails in either mode
       (``check_final_1``). ``latency`` measures 13 cycles. B0, whose
       slices move up to 18 um west, meets setup by 6.3 ps at SS and hold
       by 8.8 ps at FF in both modes, and A0 by 8.2 and 7.8 ps, and flat
       timing across both levels meets in both modes and corners on both
       tops (release 1.0, ``release_1_0``).
   * - R6
     - The home needs a multicast credit before its grant, so that loop is
       5 cycles. With 4 credits, a core storing every word of one line back
       to back got 4 grants in 5 cycles.
     - medium
     - The multicast link FIFO has 5 entries, and every FIFO is sized to its
       own credit loop (plan, section 4).
     - In ``order`` one core stores every word of one line on consecutive
       edges, and every matching watch wakes exactly 13 cycles after its
       store. ``workload`` measures 4,000 stores per 1,000 cycles.
   * - R7
     - Line-pipe writes always won the data banks. With one-word doorbells
       at word 0, a load to bank 0 starved under update traffic and blocked
       the core's in-order responses.
     - medium
     - A load that loses once wins the next cycle, and the line pipeline
       stalls for that cycle. The throughput window issues no loads
       (interface, section 3.2).
     - In ``loads`` the doorbells at words 0 and 4 keep bank 0 busy with
       updates, and every load of bank 0 in the free cycles is answered
       within 5 cycles.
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
     - ``cfg_reset`` resets the configuration domain during a subscribe,
       sends a status packet in the first cycle after the reset, and repeats
       the subscribe, which returns the same slot.
   * - R9
     - Insertion to the far slice with RVT tree buffers came to about
       560 ps, about 590 ps with the 5% derate, against 595 ps.
     - medium
     - Budget of 330 ps in the top and 220 ps in the slice at SS with
       derate, and LVT buffers on wide M6 and M7 wire for the trunk, H-tree
       and slice trees (plan, section 13).
     - Flat insertion and skew on the routed levels, over the 47,366
       register and SRAM clock pins of the block: 449.0 to 541.4 ps with
       92.4 ps of skew at SS, and 302.2 to 350.4 ps with 48.2 ps at FF,
       against 595 ps and 100 ps (``check_final_1``). At SS the top's part,
       from the port to the first cells behind each slice clock pin, is at
       most 327.7 ps against its 330 ps. On the routed tops after both ECO
       rounds insertion stays within 595 ps (A0 at most 546.0 ps, B0
       562.5 ps at SS), and the top's part is at most 312.9 ps, but skew
       is 102.9 ps (A0, ``check_final_4``) and 106.9 ps (B0, own check on
       ``mbx_top_b0_eco_2``) at SS, set by the top's own register tree.
       With the tap on the root's input and the ECO's tap delay trim, A0
       reads 468.6 to 563.8 ps with 95.2 ps of skew at SS after one ECO
       round (``check_final_5``), on a database that still fails routing
       beside the trunk, and its slice pins at up to 360.3 ps, over the
       top's 330 ps part. On the tops of release 1.0 insertion is 465.2
       to 560.7 ps with 95.6 ps of skew at SS and 72.1 ps at FF on A0, and
       469.7 to 555.2 ps with 85.5 ps at SS and 68.4 ps at FF on B0,
       against 595 ps and 100 ps (``release_1_0``). That run did not
       report the top's part at the slice clock pins. On the tops of the
       mended RTL, where the ECO round delays a leaf that starts more than
       50 ps before the top registers' mean, insertion is 486.5 to 573.6
       ps with 87.1 ps of skew at SS on A0 (``mbx_top_signoff_12``) and
       463.6 to 560.8 ps with 97.2 ps on B0 (``mbx_top_b0_signoff_4``).
   * - R10
     - A repeated subscribe is the natural recovery after a configuration
       reset has dropped the first response. If install zeroed a line that
       was already present, the repeat would erase live data and disarm the
       watch of a sleeping core.
     - high
     - An install that finds the line present returns its slot with
       success and leaves the words and the watch unchanged (interface,
       section 5.1).
     - In ``watch`` a repeated subscribe keeps the words and an armed
       watch. ``resubscribe`` adds a matching store swept around the
       repeat. Both are in the bench list that sign-off runs, whose bench
       check passes on both tops in release 1.0 (``release_1_0``).
   * - R11
     - The first interface table promised exactly one wake when an arm and
       an update meet on a slot in one cycle, and a zero copy after every
       subscribe. The line-pipeline model reached two wakes. An update taken
       ahead of a second arm woke the earlier watch, and the arm then found
       the new word and fired. The message model with a zero copy required
       failed when a slice left and rejoined a line while a store of its
       first subscription was on its way, because that store landed in the
       new copy.
     - medium
     - The interface states both outcomes. Each watch wakes at most once, so
       two wakes can follow, and a rejoined copy can start with such a store
       before it follows the home's order (interface, section 7). The RTL is
       unchanged.
     - Both Murphi models (plan, section 6.1). ``watch`` accepts the two
       wakes, and ``resubscribe`` accepts either copy.
   * - R12
     - With the slice's reset register alone, the crossbars and the command
       units left reset one cycle before the slices. A ``core_rst_n`` pulse
       low across one rising edge never reset both in the same cycle. The
       update crossbar took a multicast formed before the reset, slice 1
       counted a drop (status ``0x32000001`` for ``0x32000000``) and the
       home's credits came back while the word was still in the crossbar.
     - high
     - The crossbars, the command bus and the command sequencer take the
       synchronized reset through one register of their own, so every
       core-domain register sees the same reset edges. A request can first
       be accepted at edge 261 after release, against 270 (plan, section
       8.2).
     - The last trial of ``core_reset`` holds the pin low across one rising
       edge, and then checks that the lines are absent and that their masks
       and the drop counters are zero.
   * - R13
     - A core storing on every edge saw ``req_ready`` fall for two cycles
       after every four stores (0.67 stores per cycle). Ready counted
       returned credits one cycle after the link transmitter and asked for a
       spare credit. Taking the credit out of ready let a store without
       credit wait in the request queue, and a load behind it answered after
       6 cycles against its bound of 5.
     - medium
     - Ready asks for a credit at the link transmitter in the current
       cycle. A two-entry store buffer takes a store that finds no credit,
       so the loads and arms behind it go on, and the store is answered when
       it enters the buffer (plan, section 3.1).
     - ``order`` (one store on every edge), ``loads`` (bound of 5 cycles)
       and ``workload``.
   * - R14
     - After the clock tree and hold repair the slice holds 7,261 um2, 57.0%
       of its core, against the 55% that the routed A0 slice must meet and
       B0 inherits (``mbx_slice_cts_6``, and 57.2% and 57.4% in
       ``mbx_slice_cts_4`` and ``mbx_slice_cts_5``). The tree adds about
       390 um2 of clock buffers and dummy loads.
     - high
     - The tree builder gave each of the 330 gated nets a root and two
       leaf buffers. Gated nets are now left to their own clock gates,
       split into copies of at most 14 flops and sized in LVT, and only the
       path to the gates is buffered. The tree and repairs add 123 um2
       instead of 477 um2, and the slice comes to 54.2% after the tree
       (``mbx_slice_cts_9``) and 54.6% in the first routed trial
       (``mbx_slice_route_2``).
     - ``mbx_slice_cts_9``, and the own check of the routed slice, which
       gives 54.7% against 55% (``check_final_1`` on
       ``mbx_slice_route_4``).
   * - R15
     - The slice budgets leave an input about 125 ps of logic after the 1.00
       ns outside. Returned credits passed a full-adder counter (-124 ps,
       ``mbx_slice_place_4``), link valids the receive FIFO's occupancy
       adder, ``slice_id`` the command target compare, and ``core_rst_n``
       was the reset term of about 4,900 registers (-68 ps). After the first
       clock tree the link valids, which enabled the receive FIFOs' clock
       gates, missed by up to 86 ps, because a gate's clock is about 100 ps
       ahead of the registers (``mbx_slice_cts_1``).
     - medium
     - Every input reaches a flop through at most two cells, and no input
       enables a clock gate. ``core_rst_n`` and ``slice_id`` are registered
       at the slice edge, a returned credit is registered and counted a
       cycle later, and a FIFO counts a push a cycle after writing it
       (interface, section 9, and plan, section 14.2).
     - Every input other than ``scan_en`` meets its budget at placement
       (``mbx_slice_place_8``). The routed slice, ``scan_en`` included,
       meets setup and hold in both modes at every corner, with +18.2 ps of
       setup on the link input ``xupd_flit[62]`` and +3.7 ps of hold
       (``mbx_slice_signoff_2``).
   * - R16
     - Left free, the placer pulled every crossbar input FIFO and output
       register to its slice, so the long wire fell in the arbitration
       cycle. That cycle also held the receiver's parity check, the arbiter,
       the 8:1 select and the transmitter's new parity, about 26 levels. It
       missed by 389 ps after global placement and met only with 9.7% SLVT
       cells (``mbx_top_place_1``).
     - medium
     - The crossbars are held to the middle third of the band until global
       placement ends (plan, section 11.3). Parity is checked as a word
       enters a crossbar's input FIFO, and the crossbars pass the checked
       word on without a new parity.
     - ``mbx_top_place_4`` and ``mbx_top_place_6`` met at placement with
       8.9 and 3.2 ps to spare and about 5% SLVT cells. In
       ``mbx_top_place_5`` the transmitter's parity after the select missed
       by 40.4 ps, and the crossbars now pass the checked parity on
       instead. The first routed result is ``mbx_top_signoff_1``, on
       ``mbx_top_route_2`` without an ECO round: setup -47.6 ps at SS on
       120 endpoints, all in the crossbars' arbitration cycle (credit
       return and FIFO head into an input FIFO's head clock-gate enable),
       and hold -10.5 ps at FF on core-port inputs into slice 5. After
       two ECO rounds the routed top meets setup by 9.7 ps at SS and hold
       by 7.6 ps at FF in every mode (``mbx_top_signoff_4``), and flat
       timing across both levels meets too (``check_final_3``). With the
       trunk held in the ECO routes, A0 meets setup by 9.9 ps and hold by
       8.9 ps (``mbx_top_signoff_6``) and B0 by 9.8 and 8.8 ps
       (``mbx_top_b0_signoff_1``). After one ECO round of the present
       scripts both tops are signed off, A0 with 8.2 ps of setup and 7.8
       ps of hold (``mbx_top_signoff_9``) and B0 with 6.3 and 8.8 ps
       (``mbx_top_b0_signoff_3``), with the same figures in release 1.0
       (``release_1_0``). The tops of the mended RTL are signed off with
       4.6 ps of setup and 9.0 ps of hold on A0 after two ECO rounds
       (``mbx_top_signoff_13``) and 3.0 and 7.7 ps on B0 after one
       (``mbx_top_b0_signoff_4``). Closed for timing in both revisions.
   * - R17
     - Spare cells for metal-only changes (plan, section 19), worked
       through on the slice. A spare marked dont_touch refuses its tie net
       (ODB-0373), and ``global_connect`` skips every marked cell
       (ODB-0383), so marked before their supplies were joined the 224
       spares of the slice would have had open supply pins. A dont_touch
       spare flop stops the tree builder (ODB-0370). The slice's routed
       area had 38 um2 left under 55%, less than the 1% of its instances
       in full clusters would take with a margin for repair.
     - medium
     - Supplies are joined first and the gates, tie cells and tie nets
       marked last; the flops stay free, with their clocks tied low, so no
       tree or repair sees them. The slice takes 16 clusters, 25.4 um2, and
       its spare area is capped at 28 um2.
     - ``mbx_slice_signoff_7``: SIGNOFF PASS with 224 spares, routed at
       54.9%, inventory with every gate and tie cell dont_touch.
       ``spare_plan_1``: A0 with 564 spares placed and globally routed
       without overflow, worst path unchanged.
   * - R18
     - The spare flops' tied clocks are unclocked register pins, so
       ``check_setup`` in the placement checks failed the first placement
       with spares, and the scan trace failed on 16 scan flops on no
       chain. Relaxed by name alone, either check would also pass a wired
       spare, or an ordinary flop that lost its clock.
     - medium
     - An unused spare (every input on its cluster's tie net, outputs
       open) is counted on a line of its own by the placement checks, the
       scan-plan check, the scan trace, the SLVT, utilization and clock
       insertion scripts. Any other unclocked or unchained flop still
       fails, a wired spare flop included.
     - ``mbx_slice_signoff_7`` (placement check with one ordinary flop
       unclocked fails; 16 spare flops counted apart). ``make
       check-floorplan-bad`` (wired spare flop on no chain),
       ``scan-shift-spare-bad``, ``check-spares-bad``.
   * - R19
     - A zeroing install sets its tag at the end of stage L1 and zeroes the
       slot's two halves in the next two cycles. A load that lost a bank
       retries and wins over the line pipeline, which stalls the zeroing
       write, so in a run of loads a retry of the new line read the earlier
       line's word 4 and answered it ok (interface, sections 5.1 and 7).
     - high
     - A retry of a half whose zeroing write is still pending is answered
       with zero. A new load waits behind a retry and never meets a
       pending zeroing write at the banks, so every load still waits at
       most one cycle (plan, section 6).
     - ``loads``: a burst of loads of the new line at eight start offsets
       after its subscribe, two word patterns, every ok load reads zero
       (fails 2 of 16 trials on the earlier RTL).
   * - R20
     - A ``cfg_rst_n`` pulse of one or two cfg edges just after a
       subscribe was accepted. The sequencer took the request before it
       fell, the decoder came out of reset on an idle flag synchronized
       before that capture and accepted the next subscribe, and the
       sequencer missed the short low phase between the two requests. The
       second subscribe was answered with the first one's slot and never
       run (about half of 64 random trials).
     - high
     - The sequencer acknowledges only a command whose request stayed
       high while it ran and leaves its done state once it has seen the
       request fall, so a request high at the end is a new command. After
       a reset of either domain the decoder acts only on synchronized
       flags sampled from the second cfg edge after the reset (plan,
       section 8.1).
     - ``cfg_reset``: 16 pulses of 0.5 to 6 ns from 1.2 ns before to
       2.45 ns after the acceptance, the next subscribe offered from the
       release, one answer per command with its own result, status reads
       agree (fails 6 of 16 on the earlier RTL).
   * - R21
     - A ``core_rst_n`` pulse of one to eight core edges that spans a cfg
       edge. The decoder's copy of the reset rose before the sequencer's
       cleared idle flag had crossed, so ``cfg_in_ready`` was high for one
       cfg cycle inside the mask clear and a command was accepted there.
     - medium
     - Same trust window as R20, started by the decoder's copy of the core
       reset as well.
     - ``core_reset``: eight pulses of one to eight core edges with a
       command offered on every cfg cycle; ready low from the fifth cfg
       edge after the reset acts and after a fault answer until the clear
       ends (fails 2 of 8 on the earlier RTL).
   * - R22
     - The first trust window of R20 used idle samples from the first cfg
       edge after the reset. A request that the reset withdrew had risen
       5 ns before that sample, and the sequencer's capture, with a
       metastable first synchronizer stage, clears its idle flag up to
       5 ns after the rise, so ready could rise while the withdrawn command
       still ran. The next command would have waited, without a lost
       answer.
     - medium
     - The window starts at the second cfg edge after the reset, 2.5 ns
       after the latest capture (plan, section 8.1).
     - Written timing argument in plan section 8.1. A zero-delay
       simulation has no metastable stage, so no run shows the case.
   * - R23
     - Read without the RTL, the plan left out three rules on which the
       crossing depends, and cases built on their absence failed: a held
       command or response word cleared by a reset while a handshake was in
       flight, a core reset that the decoder's copy of the pin misses, and
       a configuration reset that only the core domain's copy sees.
     - low
     - The plan states that the held words have no reset, that a core
       reset is reported to the decoder until the request is seen low, and
       that the core domain's copy of ``cfg_rst_n`` only holds the capture
       and the acknowledge while it is low (section 8.2).
     - ``cfg_reset`` and ``core_reset`` with the short pulses of R20 and
       R21.
   * - R24
     - The interface gave bounds that in-order responses break (a store
       behind a load answers after 4 cycles, not 2), a ready rule that read
       as allowing three requests where four are allowed, and a ready delay
       on a core reset that a pulse spanning no cfg edge exceeds.
     - low
     - Interface sections 3.2, 3.3 and 6 state the latencies for a request
       with no earlier response to come, the ready rule for an edge that
       took nothing, and the fifth and seventh cfg edges.
     - ``latency`` and ``core_reset``.

The same review found the 13-edge stage count, the alternating-parity
throughput pattern, the band crossing of about 1,360 wires, the macro sizes
and clock-to-output, the macro columns (105.6 um of the slice's height), the
2.0% and 1.0% IR split and the 1.25 ns crossing bound sound.
