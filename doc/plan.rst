Implementation plan
===================

senlis-rxp is the virtio-net mergeable receive-buffer packer of the network-emulation tile. The DPU carries
four of them, one for each 200 GbE port. Frames arrive on a 256-bit AXI4-Stream with the queue in ``tuser``.
Prefetched split-ring descriptors arrive on a 128-bit credited link. The block spreads each frame over as
many posted buffers as it needs, aligning the data to each buffer's offset through a byte rotator, and issues
256-bit writes with 64-bit addresses on one DMA write channel. Once a frame's last buffer is known it writes
``num_buffers`` into the first buffer's header, and only then releases the frame's used-ring entries. A
coalescer batches the used-ring writes and raises a per-queue notification when ``max_packets`` is reached or
a timer wheel reaches ``max_usecs``. :doc:`interface` states the behaviour at the ports and registers.

The block is implemented flat in ASAP7 at 1.0625 GHz (941 ps) at the slow corner (SS, 0.63 V, 100 C), with
17 SRAM macros and about 89,000 standard cells after synthesis, against the specification's estimate of
50,000 (see Planned size). It is delivered in two outlines, revision A and revision B, from one netlist.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Target
   * - Clocks
     - ``core_clk`` 941 ps, ``cfg_clk`` 1882 ps (divided by 2, rising edges aligned)
   * - Uncertainty
     - 28 ps setup, 8 ps hold
   * - Derates
     - 5% early and late on cells and nets, 10% on the SRAM macros (typical view only)
   * - Input delay
     - 376 ps on ``s_axis_``, 423 ps on ``desc_``
   * - Output delay
     - 376 ps on ``dma_wr_``, 470 ps on ``ntf_``
   * - AXI4-Lite
     - 941 ps each way, on ``cfg_clk``
   * - Other ports
     - half a ``core_clk`` period (470 ps), 2 ns in scan shift
   * - SLVT share
     - at most 28% of cells
   * - Outline
     - 2:1, long side south, 50% starting utilization (revision B 20:9, 55.6%)
   * - Static IR drop
     - within 3% of the supply on each rail
   * - Throughput
     - at least 990 input beats per 1000 cycles with 1514-byte frames, at most 3.57 cycles per 64-byte frame
       with its used-ring share, at most 3.00 without it
   * - Latency
     - at most 11 cycles from a frame's last beat to its used-element write, ``max_packets`` 1

Port budgets count from the mean clock arrival at the clock's registers, and every port register must lie
within 5% of the period of that mean. A 376 ps input budget leaves
941 - 376 - 28 = 537 ps, less derate and the register's setup, for the path from the pin to the input
register, so every port of the four wide interfaces goes straight to or from a register.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``rxp_ingress``
     - Input register and skid, queue check, context allocation, pairing of beats into 512-bit staging words
       by ring position
   * - ``rxp_staging``
     - 16 KB frame ring of 512 beats in four 256x128 macros as one 512-bit word, written on even cycles and
       read on odd cycles, with a bypass from the assembly register to the read register
   * - ``rxp_desc_cache``
     - Descriptor intake, four slots per queue (macro k holds slot k, address = queue), head and count per
       queue in flip-flops, credit return
   * - ``rxp_ctx``
     - ``NUM_CTX`` frame contexts: queue, length, staging pointer, buffer count, and one held header line
   * - ``rxp_packer``
     - Drains frames in arrival order, splits them at buffer ends, computes addresses and strobes, writes the
       header line with ``num_buffers``, writes pool elements, releases frames
   * - ``rxp_rotator``
     - Two-stage byte rotator with a residue register
   * - ``rxp_pstate``
     - Packer state tables with a same-queue bypass for the read-modify-write
   * - ``rxp_used_pool``
     - 256 pending used elements, linked per frame and queue, free map in flip-flops
   * - ``rxp_coalesce``
     - Counters and parameters, the one-cycle update, used-ring beat builder, used-index write, notifications
   * - ``rxp_timer_wheel``
     - 256-slot wheel at 1 us per tick, with a round count for deadlines beyond 255 us
   * - ``rxp_dma_arb``
     - Chooses between packer lines and used-ring beats, output registers and skid buffer
   * - ``rxp_regs``
     - AXI4-Lite registers on ``cfg_clk``, queue enables and ring sizes in flip-flops, indirect table access,
       the reset walk
   * - wrappers
     - ``rxp_sram_256x128``, ``rxp_sram_256x64``, ``rxp_sram_256x32``, ``rxp_clock_gate``,
       ``rxp_reset_sync``

A frame's buffer never receives more than 65,547 bytes, so the used element's length is kept in 17 bits in
the pool. The forced flush picks its queue by a 4-bit size class per queue, exact up to 7 pending elements
and then one class per power of two, so the queue written out holds at least half as many pending elements as
the largest. Exact counts would cost about 2,600 cells. A flush that finds the coalescer's job queue full is
owed: the queue's list stays in place, a count of owed notifications is kept in ``COUNTERS`` bits 63:58, and
the next pass of the scan writes the elements once and the used index once for each owed notification.

Planned size
------------

``NUM_CTX``, the number of frame contexts, sets most of the logic area that can be traded. It may be 4 to 12
and was to be chosen from synthesis so that the design comes nearest the specification's estimate of 50,000
standard cells. No setting comes near it:

.. list-table::
   :header-rows: 1

   * - ``NUM_CTX``
     - Cells after synthesis
     - Flip-flops
     - Run
   * - 4
     - 86,202
     - 18,399
     - 09
   * - 8
     - 90,535
     - 19,997
     - 09
   * - 12
     - 96,580
     - 21,595
     - 09
   * - 4, frozen RTL
     - 88,974
     - 18,574
     - 27

A context costs about 1,100 cells and 400 flip-flops. Most of the rest are the 256-bit datapath registers
and the per-queue arrays in flip-flops (queue enables and ring sizes, descriptor heads and counts, the pool's
free map), which the estimate did not allow for. ``NUM_CTX`` is therefore 4, and the planned size is
corrected to about 89,000 cells. That is under the ``cells`` setting of 100,000 in the locked limits and
under the size bar of 150,000, 1.5 times that setting. Four contexts still keep the 1514-byte stream at 994
beats per 1000 cycles and the 64-byte stream at 3.00 cycles per frame.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Table
     - Macros
     - Content
     - Accesses per 64-byte frame
   * - Frame staging
     - 4 x 256x128
     - frame ring, 512-bit words of two beats
     - one write slot and one read slot every two cycles
   * - Descriptor cache
     - 4 x 256x128
     - slot k of every queue
     - one write per descriptor, one read per buffer
   * - Packer state
     - 3 x 256x64
     - PS0 used ring base, PS1 used allocation index, PS2 frame and drop counters
     - PS0 one read per flush, PS1 one read and one write per frame that takes buffers, PS2 one read and
       one write per frame
   * - Used-entry pool
     - 2 x 256x64
     - UP0 ``{link, last, cut, len, id, slot}`` with ``len`` in 17 bits, UP1 the link from a frame's last
       element to the next released frame of its queue
     - one UP0 write and one UP0 read per buffer, one blind UP1 write per frame
   * - Coalescing counters
     - 1 x 256x64
     - published used index, frames since notification, released list, timer state
     - one read and one write
   * - Timer wheel
     - 2 x 256x32
     - TW0 slot list head and tail, TW1 per-queue next link and rounds
     - one read-modify-write per arm or expiry
   * - Coalescing parameters
     - 1 x 256x32
     - ``max_packets``, ``max_usecs``
     - one read

Every macro is single-port and has one owner unit that arbitrates its accesses. None is loaded above about
0.8 accesses per cycle at the 64-byte frame rate. Configuration that only software writes (queue enable and
ring size) is kept in flip-flops, never in a word that the datapath writes back.

Ordering and hazards
--------------------

1. For each frame, every line of its buffers (the line that carries the low byte of ``num_buffers`` once
   the last buffer is known), then its used elements, then the used-index write that covers them, then the
   notification, which waits for that write's handshake. The arbiter holds each used-ring beat until the
   frame that it depends on has had its last line, data or header, accepted into the output register. This
   gate is what keeps the order, so a frame is released to the coalescer as soon as it commits (its last
   buffer is known or it is cut) and all of its elements are in the pool, usually before its last line is
   issued. A gate on the header line alone would let a short frame's used element overtake its data lines
   behind a stalled channel.
2. Used elements of one queue are published in frame order, and each posted buffer is used exactly once.
3. PS1 is read when a frame enters the packer and written when it commits. A frame of the same queue that
   enters before that write completes takes the value from the bypass, never from the macro.
4. The coalescing update (16-bit increment, compare with ``max_packets``, merge of the timer expiry) is one
   pipeline stage, shared by every writer of the counters. The counters are read two cycles before the
   update, and forwarding from the update and write-back stages serves every same-queue access inside that
   window.

Two Murphi models check these rules (:doc:`models`). Writing them settled the following points, which
are part of this plan.

- Frames are released to the coalescer in the order in which they entered the packer.
- A frame uses at most 64 buffers, so the high byte of ``num_buffers`` (header byte 11) is always zero. At a
  first-buffer offset of 21, where the field straddles two lines, line 1 therefore goes in place with byte 11
  zero and only line 0 is held. Every frame holds at most one line, and each context stores one.
- The coalescer writes the elements of whole released frames only, so a used index never splits a frame.
- A second handshake of a used-index write of the same queue, before the notification is taken, merges into
  that notification.
- A release that reaches ``max_packets`` does not arm the timer, and a wheel entry that remains after such a
  flush expires without effect while the packet count is zero.
- The commit's write to PS1 has the port, and an entry read waits while a commit writes. A commit that
  writes PS1 also writes its value into every younger context of the same queue. A frame dropped at its
  first beat reads and writes no PS1.
- Each frame adds one to a count of PS2 at its commit, to the word that the table holds then, or to an update
  of the same queue not yet written. A table access to PS2 waits until that write is done, so a software
  write is never undone by a frame in flight.
- The write-back of the coalescing counters has the port, so an operation waits at most three cycles at the
  entry of the counter pipeline.
- A register write to ``COUNTERS`` keeps the timer state, so a queue that is still on the wheel is never linked
  again. The timer is linked only by an update that finds the armed bit clear, and the bit is cleared by the
  update of the expiry, not when the wheel unlinks the queue.

Throughput and latency
----------------------

A 64-byte frame with its 12-byte header needs three DMA beats. The used ring adds a batch of 8-byte elements,
four to a line, plus one used-index write, which is about 0.31 beats per frame at ``max_packets`` 32 (32
elements in 8 or 9 lines and one index write per 32 frames). The channel therefore bounds the short-frame rate
at about 3.31 cycles per frame, inside the 200 GbE line rate of 3.57 cycles (84 bytes on the wire at
25 GB/s is 3.36 ns). With 1514-byte frames, 48 lines per frame plus 0.31 used-ring beats give a ceiling of
48 / 48.31, or 993 input beats per 1000 cycles.

Staging words hold beats by ring position, so a word may hold the last beat of one frame and the first of the
next. A three-beat frame (68 bytes, the shortest with a VLAN tag) therefore costs 1.5 write slots, not 2, and
the stream keeps one beat per cycle after a backlog builds.

.. list-table::
   :header-rows: 1

   * - Step from the last beat's handshake
     - Cycles
   * - Input register
     - 1
   * - Staging bypass to the read register
     - 1
   * - Rotator
     - 2
   * - Output register
     - 1
   * - Tail line of a frame that ends in a later line than its last input beat
     - 1
   * - Used element (one more when it crosses a line)
     - 1 to 2
   * - Total
     - 7 to 8

Clocking
--------

Both clocks enter on the west edge. ``cfg_clk`` has its own port with edges aligned to ``core_clk``, so paths
between the two are timed as single-cycle ``core_clk`` paths and need no synchronizer. The ``cfg_clk`` tree is
balanced to the ``core_clk`` tree at the registers that cross. SRAM clock pins hang on the register tree, not
on a separate macro tree. Clock gates (``rxp_clock_gate``, the kit's ICG cell with its test enable on
``scan_en``) gate the context banks, the held header lines, the staging word assembly and the table
registers.

Resets
------

Each reset passes through a two-flop synchronizer (``rxp_reset_sync``) and a registered fan-out, and every
other flip-flop has a synchronous reset, so that all of them can be scan flops. Every ready and valid output
of a domain is forced low from its synchronizer output in the cycle that the reset is asserted. After
``core_rst_n`` ends, a 256-cycle walk clears the dynamic tables while every ``core_clk`` port stays not ready.
The minimum reset length is 4 cycles of the reset's own clock: the synchronizer output falls at once, the
fan-out register takes it at the next edge and the logic at the one after, and the fourth cycle covers the
deassertion through the synchronizer's two stages.

Test
----

Scan is full, with 16 chains (15 on ``core_clk`` and 1 on ``cfg_clk``) stitched by location. No chain ends on
a synchronizer's first stage. SRAM chip enables are forced off while ``scan_en`` is high. The synchronizer
flip-flops have asynchronous clears and are the only flip-flops outside the chains.

Cells
-----

Synthesis maps the logic and flip-flops to LVT cells, with ABC's delay target at 400 ps. ABC's delay model
has no wires or placement buffers, so a target of the full period let it map incrementers as ripple chains
that missed the period by 350 ps once placed. Clock-tree buffers are LVT as well, and the clock gates are the
kit's RVT ICGx1 that the wrapper names. Setup repair after placement and after the tree may swap cells to
SLVT, which stays far under the limit of 28% of cells (0.2% after placement, run 26).

Floorplan
---------

The macros take 16,503 um\ :sup:`2` (8 x 16.72 x 84 for the 256x128, 6 x 16.72 x 42 for the 256x64 and
3 x 8.36 x 42 for the 256x32). The core is sized so that the standard-cell area of the synthesized netlist,
scan flops included, plus the macro area is 50% of the core, inside a margin of four rows (1.08 um) on every
side. The floorplan script computes this from the netlist at every run. At the frozen RTL it gives revision A
a die of 348.84 by 174.42 um and a core of 346.68 by 172.26 um (59,719 um\ :sup:`2`), filled to 49.9%
(run 26).

The outlines of both revisions are fixed from then on:

.. list-table::
   :header-rows: 1

   * - Revision
     - Die
     - Area
     - Aspect
     - Starting utilization
   * - A
     - 348.84 x 174.42 um
     - 60,845 um\ :sup:`2`
     - 2:1
     - 49.9% (run 26)
   * - B
     - 348.84 x 156.98 um
     - 54,761 um\ :sup:`2`
     - 20:9
     - 55.54% (run 29)

Each area is a goal on ``die_area_um2`` in its revision's locked limits (at most 60,845 and 54,761
um\ :sup:`2`), so a run whose netlist would grow the die fails sign-off rather than move the pins.

- South edge, west to east: ``s_axis_``, ``dma_wr_``, ``desc_``, ``ntf_``, each bus in bit order, on M5.
  The 821 pins average a 0.4 um pitch, eight M5 tracks.
- West edge: ``s_axil_``, clocks, resets and scan, 151 pins in the southern 85% of the edge, so that
  revision B keeps them. No pins on the north and east edges.
- Macros stand in one row of 84 um columns under the north strip, in orientations N and FN only, with the
  pins of mirrored pairs facing a shared channel. A column is one 256x128, or two stacked 256x64 or 256x32.
  The eight 256x128 columns, three 256x64 columns and two 256x32 columns take about 200 um. Staging sits above
  the boundary of the ``s_axis_`` and ``dma_wr_`` pins, the descriptor cache above ``desc_``, and the state,
  pool and coalescing macros toward the east.
- The south band below the macros holds the datapath in the order of the pins. Soft blockages keep the mouths
  of the macro channels clear.
- The north strip, one tenth of the die height (17.44 um), holds no macro or halo in revision A.

Power
-----

Rails run on M1 and M2, straps on M5 and M6 (M5 also over the macros, to reach their M4 supply pins), and top
straps on M8 and M9, which are the block's supply pins. Supply pins are drawn only inside revision B's
outline in both revisions. Signals use M2 to M7. The static drop limit is 3% of 0.63 V, 18.9 mV per rail,
with the macros taken at 4 mW per 256x128, 2.5 mW per 256x64 and 1.5 mW per 256x32 (estimates, 51.5 mW in
all).

Revision B
----------

The packet-emulation engine north of the block grew, and the tile adopts its floorplan at its next revision.
Revision B reads revision A's final netlist and takes out its clock tree and its repair and hold buffers. The
logic, the scan chains and the port buffers stay. Revision B's own stages then repair with buffers and sizing
and swap the threshold voltage of data cells, and its global route stage also sizes and swaps scan
registers, so its netlist has revision A's logic and registers but not revision A's cells. This misses the
specification's Revision B, which asks for revision A's signed-off netlist unchanged, and it stands as a
miss in ``signoff/pending``. With revision A's netlist kept whole, revision B's
placement missed setup by 30.6 ps and its global route by 42.1 ps, because revision A's chains of repair
buffers to the direct-write registers at the south edge were sized and placed for revision A's outline (run
32). The die keeps its width and south-west origin and loses its north strip, so its height is 0.9 of revision
A's (aspect 20:9) and its starting utilization, on the same synthesized netlist, is 55.6%. Macros, placement
and the clock tree are redone. The south and west pins are placed from the same pin-order file at the same
coordinates.

Release 1.1
-----------

Release 1.1 adds one status bit and changes the identification value (see :doc:`interface`, Changes from
release 1.0), and carries the repairs of the faults found at the ports (:doc:`design_review`, F1 to F9). It
is built from its RTL by the same flow as release 1.0. It was first planned as an ECO on release 1.0's
layouts, whose patches and scripts stay in ``eco/`` as they ran at commit 1d69dc8.

The logic change is small. The packer's commit of a frame that is not delivered whole, the moment at which a
drop counter of ``PS2`` is incremented, gives a one-cycle ``core_clk`` pulse. Like the descriptor overflow
event, it is stretched over two ``core_clk`` cycles (``drop_stretch``, two flip-flops) and sets a sticky
flip-flop on ``cfg_clk`` in the register block (``frame_drop``). ``cfg_clk`` is ``core_clk`` divided by two
with aligned edges, so the path is a timed synchronous one. The read data of ``ID`` and ``STATUS`` change
with it.