..
   =====================================================================
   interface.rst -- ports, registers and ordering rules of Baikal-MBX
   =====================================================================

==========================
Baikal-MBX interface
==========================

Baikal-MBX is a write-update mailbox cache shared by eight cores. A core
stores a 64-bit word to a mailbox line, and every slice that subscribes to
that line receives the word and overwrites its local copy. A core that has
armed a watch on a word of a local line is woken when an update makes the
watch condition true. This document gives everything that is visible at the
ports of the block (``mbx_top``) and of its hardened slice (``mbx_slice``),
and the outcome wherever two requests meet on one address or resource.

1 Conventions
=============

All core-side ports are synchronous to the rising edge of ``core_clk``, and
the configuration stream is synchronous to ``cfg_clk``. A transfer on a
valid/ready interface takes place at a rising edge where both are high.
Latencies are counted in rising edges: an event sampled at edge *n* after the
accepting edge 0 has a latency of *n* cycles.

A line number is 12 bits (4,096 lines of 64 bytes). A word number is 3 bits
(eight 64-bit words per line). The home slice of line *L* is ``L[2:0]``.

2 Top-level ports
=================

The ports of ``mbx_top`` are listed in the following table. N is 0 to 7.
Core ports 0 to 3 are on the north edge and 4 to 7 on the south edge.

.. table:: Top-level ports

   ======================== ===== ===== ========= ==================================================
   Port                     Dir   Width Clock     Function
   ======================== ===== ===== ========= ==================================================
   ``core_clk``             in    1     --        Core clock, 800 MHz
   ``core_rst_n``           in    1     async     Core-domain reset, active low
   ``coreN_req_valid``      in    1     core_clk  Request valid
   ``coreN_req_ready``      out   1     core_clk  Request accepted when high with valid
   ``coreN_req_op``         in    2     core_clk  0 load, 1 store, 2 arm, 3 reserved
   ``coreN_req_addr``       in    15    core_clk  ``{line[11:0], word[2:0]}``
   ``coreN_req_data``       in    64    core_clk  Store data, or arm compare value
   ``coreN_req_mask``       in    8     core_clk  Arm byte mask (bit *i* enables byte *i*)
   ``coreN_req_cond``       in    2     core_clk  Arm condition (section 4.3)
   ``coreN_rsp_valid``      out   1     core_clk  Response valid, one cycle, no back-pressure
   ``coreN_rsp_status``     out   2     core_clk  Response status (section 3.2)
   ``coreN_rsp_data``       out   64    core_clk  Load data, zero for other responses
   ``coreN_wake_valid``     out   1     core_clk  Wake pulse, one cycle, no back-pressure
   ``coreN_wake_slot``      out   7     core_clk  Slot of the watch that fired
   ``cfg_clk``              in    1     --        Configuration clock, 400 MHz
   ``cfg_rst_n``            in    1     async     Configuration-domain reset, active low
   ``cfg_in_valid``         in    1     cfg_clk   Command valid
   ``cfg_in_ready``         out   1     cfg_clk   Command accepted when high with valid
   ``cfg_in_data``          in    32    cfg_clk   Command word (section 5.1)
   ``cfg_out_valid``        out   1     cfg_clk   Response valid, held until accepted
   ``cfg_out_ready``        in    1     cfg_clk   Response accepted when high with valid
   ``cfg_out_data``         out   32    cfg_clk   Response word (section 5.2)
   ``scan_en``              in    1     core_clk  Scan shift enable, low in functional mode
   ``scan_in``              in    17    --        Scan chain inputs, chain 16 is on cfg_clk
   ``scan_out``             out   17    --        Scan chain outputs
   ======================== ===== ===== ========= ==================================================

3 Core port
===========

3.1 Requests
------------

A core issues one request per cycle at most. Requests are accepted in
order. ``coreN_req_ready`` does not depend on ``coreN_req_valid`` or on the
request fields. Every accepted request receives exactly one response.

The request operations are listed in the following table.

.. table:: Request operations

   == ======= ==================================================================
   op Name    Effect
   == ======= ==================================================================
   0  load    Reads word ``word`` of line ``line`` from the local copy
   1  store   Sends ``data`` to word ``word`` of line ``line`` at every subscriber
   2  arm     Arms the watch of the local line ``line`` on word ``word``
   3  --      Reserved, no effect, answered with status fault
   == ======= ==================================================================

A store does not need the line to be present at the producer's slice. The
producer's own slice receives the update like every other subscriber when its
bit is set in the line's subscriber mask.

3.2 Responses
-------------

Responses return in request order, one per cycle at most, as a one-cycle
pulse of ``coreN_rsp_valid``. The response codes are listed in the following
table.

.. table:: Response status

   ====== ====== ============================================================
   Status Name   Meaning
   ====== ====== ============================================================
   0      ok     Load data returned, store sent, or watch armed
   1      miss   Load or arm to a line that is not present at this slice
   2      fired  Arm whose condition held at once: the wake is issued, the
                 watch is not left armed
   3      fault  Reserved operation
   ====== ====== ============================================================

``coreN_rsp_data`` is the word for a load with status ok, and zero for every
other response.

The response latencies in the following table are design values that the
testbench checks. They hold for a request with no earlier response still to
come. Because responses return in order, a response also waits for the
responses of earlier requests, and an arm response waits for the line
pipeline.

.. table:: Response latency (cycles from acceptance)

   ========= ============== ============================================
   Operation Uncontended    Bound
   ========= ============== ============================================
   store     2              2 plus the wait for a link credit
   load      4              5 under any update traffic (R7)
   arm       5              8, or more only behind commands and updates
   reserved  2              2
   ========= ============== ============================================

3.3 Ready
---------

``coreN_req_ready`` is low while the core domain is in reset and until the
home's subscriber-mask clear has finished, at most 270 cycles after
``core_rst_n`` is released. It is also low while the port's response queue is
full, or while the store link has no credit or a store still waits for one
in the port's two-entry store buffer. Ready is also low while a request
waits in the port's two-entry request queue, as an arm does while the line
pipeline takes a command, an update's turn, a load retry or a zeroing
install first.

Ready is a register that does not look at ``coreN_req_valid``, so every
edge at which ready is high counts as an acceptance when the port reserves
its response entries. Ready is low at edge *k+1* when ready was high at
edge *k* and nothing was taken there, and three requests are without a
response at edge *k+1*. Under the sustained workload (section 8) ready stays
high.

The response queue has four entries. A request holds an entry from the edge
at which it is accepted to the edge at which its response is given, so at no
edge are more than four accepted requests without a response, and a fifth
request is held. When requests are offered on every cycle behind four that
wait, the fifth is accepted at the edge at which the oldest response is
given, if no other condition above holds ready low.

3.4 Wake
--------

``coreN_wake_valid`` pulses for one cycle when a watch of that slice fires,
with ``coreN_wake_slot`` naming the slot. A slice issues at most one wake
per cycle. A watch fires once and is then disarmed.

4 Local lines and watches
=========================

4.1 Slots
---------

Each slice holds 128 local lines in 32 sets of 4 ways. The set of line *L*
is ``L[7:3]``, so the lines of any one home spread over every set. A slot is
``{set[4:0], way[1:0]}`` and is returned by the subscribe command. With the
sizing parameter ``LOCAL_LINES`` at 64 the set is ``L[6:3]`` and the slot
has 6 significant bits.

4.2 Updates
-----------

An update writes one word of the local copy. An update whose line is not
present is dropped and counted (section 5.3). Updates to one line are
applied in the order in which the home read the line's mask.

4.3 Watches
-----------

Each local line has one watch: an armed flag, a word number, a byte mask, a
condition and a 64-bit compare value. Let *m* be the byte mask expanded to 64
bits, *W* the word and *C* the compare value. The conditions are listed in
the following table.

.. table:: Watch conditions

   ==== ===== ===================================
   cond Name  Holds when
   ==== ===== ===================================
   0    eq    ``(W & m) == (C & m)``
   1    ne    ``(W & m) != (C & m)``
   2    ge    ``(W & m) >= (C & m)``, unsigned
   3    any   every update of the word; never at arm time
   ==== ===== ===================================

An arm to a present line first tests the condition against the current word.
If it holds, the arm responds fired, the slice pulses its wake with the slot,
and the watch is left disarmed. That wake is sampled four edges after the
arm's acceptance when uncontended, and at least one edge before the arm's
response. Otherwise the watch is armed, replacing any
earlier watch of that line, and the arm responds ok. An arm to a line that is
not present responds miss and changes nothing.

An update to the watched word of an armed line tests the condition against
the new word. If it holds, the slice pulses the wake and disarms the watch.
Updates to other words of the line leave the watch alone.

5 Configuration stream
======================

5.1 Commands
------------

The configuration stream carries one 32-bit word per command. The decoder
takes one command at a time: ``cfg_in_ready`` falls after a command is
accepted and rises again in the cycle after its response has been accepted
on ``cfg_out``. The command word is given in the following table. Bits not
listed are ignored.

.. table:: Command word

   ======= ======= ===============================================
   Bits    Field   Meaning
   ======= ======= ===============================================
   31:28   op      1 subscribe, 2 unsubscribe, 3 status, other: fault
   26:24   slice   Subscriber slice
   11:0    line    Line number
   ======= ======= ===============================================

The commands are:

- Subscribe installs the line at the slice (allocate a way of its set, zero
  its eight words, disarm its watch), then sets the slice's bit in the
  line's subscriber mask at the home, then responds ok with the slot. If the
  line is already present, the slice keeps its slot, its words and its watch
  unchanged, the mask bit is set again, and the response is ok with that
  slot. If the set is full, nothing changes and the response is full.
- Unsubscribe clears the slice's bit in the line's mask first and then
  removes the line from the slice, disarming its watch without a wake. It
  responds ok with the former slot, or absent if the line was not present
  (the mask bit is cleared either way).
- Status reads the line's subscriber mask at the home and the slice's drop
  counter, and looks the line up at the slice. It responds ok with the slot,
  or absent.

5.2 Responses
-------------

Every accepted command gets one response word, given in the following table.
Unlisted bits are zero.

.. table:: Response word

   ======= ======= ===============================================
   Bits    Field   Meaning
   ======= ======= ===============================================
   31:28   op      The command's op field
   25:24   code    0 ok, 1 full, 2 absent, 3 fault
   22:16   slot    Slot of the line at the slice (ok; zero otherwise)
   15:8    mask    Status: the line's subscriber mask; zero otherwise
   7:0     drops   Status: the slice's drop counter; zero otherwise
   ======= ======= ===============================================

``cfg_out_data`` holds while ``cfg_out_valid`` is high and
``cfg_out_ready`` is low.

5.3 Drop counter
----------------

Each slice has an 8-bit drop counter that saturates at 255. It counts updates
that found no local line and link words dropped for a parity error. Core
reset clears it.

6 Resets
========

``core_rst_n`` and ``cfg_rst_n`` are asserted asynchronously and are
synchronized into their own domains by two flip-flops. The configuration
reset acts two to three cycles of ``cfg_clk`` after the pin changes. The
synchronized core reset is registered once more at each slice's edge and at
the top's own core-domain units, so it acts three to four cycles of
``core_clk`` after the pin changes, at the same edge in every register of
the domain. A reset pulse that spans one rising edge of its clock is
enough.

A core reset returns the core domain to its reset state: all local lines
become absent, every watch is disarmed, every queue, credit and drop
counter returns to its reset value, and each home then clears its 256 mask
words, which ends at most 270 cycles after the reset pin is released.
Requests caught in the block are lost without a response. A command caught in the core domain is abandoned,
and the configuration side answers it with fault. A command that reaches the
core domain before the clear has finished waits for it.

A configuration reset clears the decoder and the configuration side of the
crossing. A command that has already reached the core domain runs to
completion there, and its response is dropped. A command still in the
configuration domain is lost. Seen at the ports, a command accepted before
the configuration reset acts either completes or is lost, and a status read
tells which. Every command accepted after the reset is answered with its own
result.

``coreN_req_ready`` is low until the mask clear has finished.
``cfg_in_ready`` is low while the configuration domain is in reset, while
the core domain is clearing, and until the core-side sequencer is idle. The
configuration side learns of a core reset through synchronizers, so
``cfg_in_ready`` is sampled low at the latest from the fifth ``cfg_clk``
edge after ``core_rst_n`` falls, or from the seventh when the pulse spans no
``cfg_clk`` edge. A command accepted before then is either answered fault
or waits for the clear and runs. Either outcome can occur,
depending on the phase of the two clocks.

7 Ordering and collisions
=========================

Where requests meet on one address or resource, the outcome is given in the
following table.

.. table:: Outcome of meeting requests

   =============================================== ===========================================================
   Case                                            Outcome
   =============================================== ===========================================================
   Two cores store to one line in one cycle        Order free; every subscriber applies both in the same order
   One core stores twice to one line               Applied in issue order at every subscriber
   One core stores to two homes                    No order between them
   Load and update to one word in one cycle        The load returns the old or the new word, never a mix
   Arm and update to one slot in one cycle         Order free. If the arm goes first, it replaces any earlier
                                                   watch and the update is tested against it. If the update
                                                   goes first, it is tested against the earlier watch and the
                                                   arm then tests the new word. Each watch wakes at most once
   Arm one cycle ahead of a matching update        Exactly one wake
   Two matching updates back to back               Exactly one wake (the first); the second sees it disarmed
   Subscribe against stores to the line            Stores ordered at the home before the mask bit is set are
                                                   not delivered; later ones are. The copy starts at zero,
                                                   except that a slice subscribing again can first apply a
                                                   store ordered during its earlier subscription. From then
                                                   on the copy follows the home's order
   Unsubscribe against stores to the line          Updates delivered before the removal are applied; later
                                                   ones are dropped and counted
   Arm against unsubscribe                         After the removal the arm responds miss
   Load or arm against a subscribe of its line     Miss before the install. After it, the load reads and the
                                                   arm tests the zeroed copy with any later updates, never
                                                   another line's words
   Update and slice command of one line waiting    Order free; both are applied
   together at a slice
   Subscribe to a full set                         Response full; no way, no mask change
   Repeated subscribe                              Same slot, words and watch unchanged, response ok
   Command caught by a core reset                  Response fault
   Command caught by a configuration reset         Completes in the core domain or is lost; response dropped
   Link word with a parity error                   Dropped at the receiver and counted; its credit returns
   =============================================== ===========================================================

8 Throughput and latency
========================

With a line's subscribers at two slices and stores spread evenly over the
homes, the block accepts four stores per cycle. The sustained workload uses
the pattern of the plan: home *h* has subscribers *h+1* and *h+2* (modulo 8),
core *h* stores only to lines of home *h*, and the even and odd cores issue
on alternate cycles. No loads or arms are issued in the measurement window.

The latency from a store's acceptance to the wake at a subscriber is 13
cycles without contention, against a limit of 14. Under contention the
latency has no bound, and every store is still delivered.

9 Slice boundary
================

The hardened slice ``mbx_slice`` has the core port of section 3 without the
index N, and the ports in the following table. Every output is driven
directly by a flip-flop. Every input reaches a flip-flop through a few gate
levels at most (a write enable or a credit counter), except ``slice_id``,
``scan_en`` and ``scan_in``.

.. table:: Slice link, command and test ports

   ==================== ===== ===== ===========================================
   Port                 Dir   Width Function
   ==================== ===== ===== ===========================================
   ``xreq_valid``       out   1     Store to the request crossbar
   ``xreq_flit``        out   80    Link word
   ``xreq_credit``      in    1     One credit returned
   ``hreq_valid``       in    1     Store into this slice's home
   ``hreq_flit``        in    80    Link word
   ``hreq_credit``      out   1     One credit returned
   ``hupd_valid``       out   1     Multicast to the update crossbar
   ``hupd_flit``        out   80    Link word
   ``hupd_dest``        out   8     Subscriber mask of the update
   ``hupd_credit``      in    1     One credit returned
   ``xupd_valid``       in    1     Update into this slice
   ``xupd_flit``        in    80    Link word
   ``xupd_credit``      out   1     One credit returned
   ``cmd_valid``        in    1     Command broadcast, one-cycle pulse
   ``cmd_op``           in    3     Slice command (table below)
   ``cmd_target``       in    3     Slice that executes the command
   ``cmd_line``         in    12    Line number
   ``cmd_arg``          in    3     Subscriber slice, for mask commands
   ``cmd_rsp_valid``    out   1     Command done, one cycle
   ``cmd_rsp_code``     out   2     As the response code of section 5.2
   ``cmd_rsp_data``     out   16    Slot, mask or drop count
   ``cmd_ready``        out   1     High once the mask clear has finished
   ``slice_id``         in    3     Slice number, tied at the top
   ``core_clk``         in    1     Core clock
   ``core_rst_n``       in    1     Synchronized core reset, active low,
                                    registered again inside
   ``scan_en``          in    1     Scan shift enable
   ``scan_in``          in    4     Scan chain inputs
   ``scan_out``         out   4     Scan chain outputs
   ==================== ===== ===== ===========================================

A link word is ``{parity, word[2:0], line[11:0], data[63:0]}`` with even
parity: the exclusive OR of all 80 bits is zero. Each credit is a one-cycle
pulse. A sender starts with as many credits as the receiving FIFO has
entries, which are given in the following table.

.. table:: Link receiving FIFOs

   ============================== ======= ============================
   Link                           Entries Receiver
   ============================== ======= ============================
   Store, slice to crossbar       4       Request crossbar input
   Store, crossbar to home        4       Home input FIFO
   Multicast, home to crossbar    5       Update crossbar input
   Update, crossbar to slice      4       Slice update FIFO
   ============================== ======= ============================

A store to a line whose subscriber mask is zero is not multicast.

The slice commands are given in the following table. Only the slice whose
``slice_id`` equals ``cmd_target`` executes a command and responds. The
sequencer issues one command and waits for its response. The slot field of
``rsp_data`` is zero unless the code is ok, so a lookup of an absent line
gives ``{drops, 1'b0, 7'd0}``.

.. table:: Slice commands

   ====== ========== ==================================================== =======================
   cmd_op Name       Action                                               rsp_data
   ====== ========== ==================================================== =======================
   0      install    Look up, else allocate, zero and disarm (4.1)        slot
   1      remove     Invalidate and disarm; code absent if not present    former slot
   2      lookup     Look up; code absent if not present                  ``{drops, 1'b0, slot}``
   3      mask_set   Set bit ``cmd_arg`` of the line's mask               mask after
   4      mask_clear Clear bit ``cmd_arg`` of the line's mask             mask after
   5      mask_read  Read the line's mask                                 mask
   6, 7   --         None; code fault                                     zero
   ====== ========== ==================================================== =======================
