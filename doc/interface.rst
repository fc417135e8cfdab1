Ports and registers
===================

senlis-rxp takes Ethernet frames from a 256-bit AXI4-Stream, spreads each frame over the guest buffers that
the descriptor prefetcher has posted for its queue, and writes the data, the used-ring elements and the used
index through one DMA write channel. It raises a notification per queue when enough frames have been
completed or a timer runs out. This page states everything that you can observe at the ports and registers,
so that you can verify the block from it.

Clocks and resets
-----------------

``core_clk`` runs at 1.0625 GHz (941 ps). ``cfg_clk`` runs at half that rate and is divided from
``core_clk`` in the tile, with rising edges aligned, so the two are synchronous. Only the register interface
runs on ``cfg_clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - Datapath clock, 941 ps.
   * - ``cfg_clk``
     - in
     - Register clock, 1882 ps, rising edges aligned with ``core_clk``.
   * - ``core_rst_n``
     - in
     - Datapath reset, active low, asynchronous assertion. Hold it low for at least 4 ``core_clk`` cycles.
   * - ``cfg_rst_n``
     - in
     - Register reset, active low, asynchronous assertion. Hold it low for at least 4 ``cfg_clk`` cycles.
   * - ``scan_en``
     - in
     - Scan shift enable. Tie it low in functional use.
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - Scan chain ends. ``scan_out`` is driven only in scan shift.

Frame stream
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``s_axis_tdata[255:0]``
     - in
     - Frame bytes, byte 0 of a beat in bits 7:0.
   * - ``s_axis_tkeep[31:0]``
     - in
     - All ones on every beat but the last. On the last beat the ones are contiguous from bit 0.
   * - ``s_axis_tlast``
     - in
     - Last beat of a frame.
   * - ``s_axis_tuser[7:0]``
     - in
     - Receive queue of the frame, taken from its first beat.
   * - ``s_axis_tvalid``, ``s_axis_tready``
     - in, out
     - Handshake. The block takes one beat per cycle when it has room.

A frame is 1 to 65535 bytes long. The block drops a frame, accepting and discarding all of its beats, when in
the cycle of its first beat's handshake the queue is disabled or not below ``QUEUE_COUNT``. It also drops a
frame for which no buffer arrives within ``BUFFER_WAIT`` cycles of the packer reaching it. Every dropped frame
adds one to the queue's drop counter in ``PS2``. A frame's count is added to the value that ``PS2`` holds when
the block finishes with the frame, so a ``PS2`` write is never undone by a frame in flight. A frame dropped at
its first beat or for want of a buffer changes no other table.

Descriptor link
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``desc_data[127:0]``
     - in
     - Buffer address in bits 63:0, buffer length in bits 95:64, flags in bits 111:96, next in bits 127:112.
       The block does not use flags and next.
   * - ``desc_queue[7:0]``
     - in
     - Queue that the buffer belongs to.
   * - ``desc_id[15:0]``
     - in
     - Head index of the descriptor, returned in the used element.
   * - ``desc_valid``, ``desc_ready``
     - in, out
     - Handshake.
   * - ``desc_credit_valid``
     - out
     - One-cycle pulse that returns one credit. It has no ready.
   * - ``desc_credit_queue[7:0]``
     - out
     - Queue of the returned credit.

The link is credited per queue. After ``core_rst_n`` the prefetcher holds four credits for every queue and
may send one descriptor per credit. The block returns a credit for each cache slot that the packer consumes
or that the block discards. A descriptor that arrives for a queue that already has four cached is a protocol
error. The block drops it, returns no credit and sets ``STATUS.desc_overflow``. A descriptor for a disabled
or out-of-range queue is discarded and its credit is returned at once. The cached descriptors of a disabled or
out-of-range queue are discarded with their credits once no frame of it is in flight. ``desc_ready`` never
stays low because of one queue.

DMA write channel
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``dma_wr_addr[63:5]``
     - out
     - Address of one aligned 32-byte line.
   * - ``dma_wr_strb[31:0]``
     - out
     - Bytes of the line that are written.
   * - ``dma_wr_data[255:0]``
     - out
     - Line data, byte 0 in bits 7:0.
   * - ``dma_wr_valid``, ``dma_wr_ready``
     - out, in
     - Handshake. ``dma_wr_ready`` may stay low for any time.

The writes are posted. The DMA engine must keep their order and must make every write that it has accepted
visible to the guest before it forwards a later notification.

Notifications
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``ntf_queue[7:0]``
     - out
     - Queue to notify.
   * - ``ntf_valid``, ``ntf_ready``
     - out, in
     - Handshake.

While four notifications wait on ``ntf_``, no used-index write is issued, so a held ``ntf_ready`` stops the used
rings and, once the pool is full, the stream.

Register interface
------------------

The register interface is AXI4-Lite on ``cfg_clk`` with a 16-bit byte address and 32-bit data, without
``prot`` signals. Use aligned word accesses. A write with all strobes low writes nothing, and any other
strobe pattern writes the whole word. The write address and write data may arrive in either order. A read and
a write that arrive in the same cycle are both served, the write first.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``s_axil_awaddr[15:0]``, ``s_axil_awvalid``, ``s_axil_awready``
     - in, in, out
     - Write address.
   * - ``s_axil_wdata[31:0]``, ``s_axil_wstrb[3:0]``, ``s_axil_wvalid``, ``s_axil_wready``
     - in, in, in, out
     - Write data.
   * - ``s_axil_bresp[1:0]``, ``s_axil_bvalid``, ``s_axil_bready``
     - out, out, in
     - Write response.
   * - ``s_axil_araddr[15:0]``, ``s_axil_arvalid``, ``s_axil_arready``
     - in, in, out
     - Read address.
   * - ``s_axil_rdata[31:0]``, ``s_axil_rresp[1:0]``, ``s_axil_rvalid``, ``s_axil_rready``
     - out, out, out, in
     - Read data and response.

The response is OKAY, SLVERR for an access to a table window (0x1000 to 0x17FF, 0x2000 to 0x27FF, 0x3000 to
0x37FF, 0x4000 to 0x47FF and 0x5000 to 0x53FF) while ``STATUS.core_ready`` is 0, or DECERR for an address that
maps to nothing. Addresses between the table windows (such as 0x1800 to 0x1FFF and 0x5400 to 0x5FFF) map to
nothing. A read that fails returns zero.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x0000
     - ``ID``
     - RO
     - 0x52585002
     - Block identification. Release 1.0 reads 0x52585001.
   * - 0x0004
     - ``STATUS``
     - bit 0 RO, bits 2:1 W1C
     - 0
     - Bit 0 ``core_ready`` is 1 once the core is out of reset and its table walk has ended. Bit 1
       ``desc_overflow`` is set when a descriptor arrives for a queue that already has four cached. Bit 2
       ``frame_drop`` is set by every frame that adds one to a drop counter of ``PS2``, and reads 0 in
       release 1.0.
   * - 0x0008
     - ``QUEUE_COUNT``
     - RW, bits 8:0
     - 256
     - Queues 0 to ``QUEUE_COUNT`` - 1 are in range.
   * - 0x000C
     - ``BUFFER_LIMIT``
     - RW, bits 6:0
     - 32
     - Most buffers that one frame may use, 1 to 64. A write of a word outside 1 to 64 is ignored. A write
       applies to frames under way from their next buffer.
   * - 0x0010
     - ``BUFFER_WAIT``
     - RW, bits 15:0
     - 4096
     - Cycles of ``core_clk`` that a frame waits for its next buffer. With 0 a frame takes only buffers
       already cached when it needs them.
   * - 0x0014
     - ``TICK_CYCLES``
     - RW, bits 15:0
     - 1062
     - Cycles of ``core_clk`` per timer tick, which is 1 us at 1.0625 GHz. Values below 4 act as 4.
   * - 0x0018
     - ``POOL_LOW``
     - RW, bits 8:0
     - 96
     - The block flushes used entries without a notification while fewer pool entries are free, and while
       a frame waits for pool room (see Coalescing).
   * - 0x0400 + 4q
     - ``QUEUE[q]``
     - bit 0 RW, bits 7:4 RW, bit 8 RO
     - 0
     - Bit 0 ``enable``. Bits 7:4 ``ring_size_log2``, the used ring has 2\ :sup:`n` entries. Bit 8
       ``idle`` is 1 when the queue is disabled and the block holds nothing of it.

Write 1 to a W1C bit of ``STATUS`` to clear it. An event in the cycle of the clearing write wins, so the
bit stays set. ``cfg_rst_n`` clears both W1C bits, and ``core_rst_n`` alone leaves them as they are. No
event arises while the core is in reset. An event in the last 4 ``core_clk`` cycles before ``core_rst_n`` is
asserted may not reach ``STATUS``. ``desc_overflow`` is set no later than four ``cfg_clk`` cycles after the
descriptor's handshake. ``frame_drop`` is set no later than four ``cfg_clk`` cycles after
the drop counter's update, so a read of ``STATUS`` that starts more than four ``cfg_clk`` cycles after a
read of ``PS2`` has shown the new count returns the bit set.

The per-queue tables live in SRAM and are reached through the windows below. Each 64-bit entry is two words,
the low word at +0 and the high word at +4. A write of the low word is held in the block, and the write of
the high word then writes the whole entry. A read of the low word reads the entry, returns its low half and
holds its high half, which the next read of +4 returns. The block has one held word for writes and one for
reads, shared by all tables, so write or read the two halves of an entry back to back.

A write to ``QUEUE[q]`` waits while the core is in reset, because the reset would clear it. The register
interface serves one access at a time, so accesses behind that write wait too. A ``QUEUE`` write under way
when ``core_rst_n`` is asserted either takes effect after the reset or is cleared by it, and is answered OKAY
in both cases.

.. list-table::
   :header-rows: 1

   * - Address
     - Table
     - Content
     - After ``core_rst_n``
   * - 0x1000 + 8q
     - ``PS0[q]``
     - Used ring base address, a multiple of 4.
     - kept
   * - 0x2000 + 8q
     - ``PS1[q]``
     - Bits 15:0 used allocation index, the used-ring index of the queue's next used element. Bits 63:16
       have no effect.
     - cleared
   * - 0x3000 + 8q
     - ``PS2[q]``
     - Bits 31:0 frames delivered whole, bits 63:32 frames dropped or cut.
     - cleared
   * - 0x4000 + 8q
     - ``COUNTERS[q]``
     - Bits 15:0 published used index, bits 31:16 frames since the last notification, bits 63:58 owed
       notifications, which saturate at 63. The other bits are internal. A write sets bits 15:0 and clears the
       frame count. It keeps the timer state, the pending used elements and the owed notifications, so a queue
       is never on the wheel twice and its pending elements are written by the next flush.
     - cleared
   * - 0x5000 + 4q
     - ``PARAMS[q]``
     - Bits 15:0 ``max_packets``, bits 31:16 ``max_usecs``. One word.
     - kept

Operation
---------

Setting up a queue
~~~~~~~~~~~~~~~~~~

Wait for ``STATUS.core_ready``. Write ``PS0[q]`` with the used ring's guest address, ``PS1[q]`` and
``COUNTERS[q]`` with the same starting used index (zero for a new ring), ``PARAMS[q]``, and
``QUEUE[q]`` with the ring size and ``enable`` set. Then let the prefetcher post descriptors.

Frames and buffers
~~~~~~~~~~~~~~~~~~

The block writes a byte stream into the buffers of a frame. The stream is the 12-byte virtio-net header
followed by the frame. The header is zero except ``num_buffers`` in bytes 10 and 11, little-endian. Each
buffer receives consecutive bytes of the stream from its address up to its length, and is filled before the
next is used. ``num_buffers`` is the number of buffers that the frame used. A queue's buffers are used in the
order in which their descriptors arrived. The first buffer must be at least 12 bytes long. Every buffer after
the first must hold at least one byte.

The block writes one used element per buffer, ``{id, len}`` as two little-endian 32-bit words, where ``id``
is the descriptor's ``desc_id`` and ``len`` is the number of bytes written to that buffer. The first element
of a frame goes to used-ring index ``PS1[q]``, the next to that index plus one, and so on. Index ``i`` lies
at guest address ``PS0[q] + 4 + 8 * (i mod 2**ring_size_log2)``. The used index is a 16-bit write at
``PS0[q] + 2`` with only those two bytes strobed.

A frame is cut when it would need more than ``BUFFER_LIMIT`` buffers, when its first buffer is shorter than
12 bytes, or when its next buffer does not arrive within ``BUFFER_WAIT`` cycles. Every buffer that it has
used is then published with ``len`` 0, which the driver discards as a length error, and the rest of the
frame is discarded. The buffers that a cut frame used hold the stream bytes written to them, and the header
holds the number of buffers used. A cut frame counts in the drop counter of ``PS2``.

Order of writes
~~~~~~~~~~~~~~~

For each frame the block writes, in this order on ``dma_wr_``:

1. every line of the frame's buffers, where the line that holds the low byte of ``num_buffers`` follows once
   the last buffer is known (it goes in its natural place when the frame's length is known and the frame
   fits in its first buffer by the time that line is formed),
2. the frame's used elements,
3. the used-index write that covers them,
4. and then, after that write's handshake, the notification if one is due.

Used elements of one queue are published in frame order, and each posted buffer is used exactly once. The
order of writes and notifications between different queues is free.

Coalescing
~~~~~~~~~~

For each queue the block counts the frames completed since the last notification, cut frames included. Dropped
frames do not count. When the count reaches or passes ``max_packets`` (0 acts as 1), the block writes the
queue's pending used elements, then the used index, then raises ``ntf_valid`` with the queue, and clears the
count. When the count goes from 0 to 1 and ``max_usecs`` is not zero, a timer starts. When it expires,
``max_usecs`` ticks later to within one tick while the wheel keeps up (see below), and the count is not zero,
the block does the same. A timer that is still running from before the last notification keeps its deadline,
so a notification can come early, and late only as the next paragraph states. A ``PARAMS`` write leaves a
running timer's deadline as it is. Every notification comes with a used-index write, even when the index has
not moved. When a second used-index write of the same queue is accepted before a due notification has been
taken on ``ntf_``, the two merge into one notification. A notification taken on ``ntf_`` in the same cycle as
the second write's handshake does not merge, so a second notification follows. When a frame of a queue is
dropped or cut because no buffer came for it, and the queue has pending used elements, the block writes them,
then the used index, and raises a notification, as when the count reaches ``max_packets``.

A write to ``TICK_CYCLES`` takes effect from the next tick, so the tick that is running may end at its old
length. The wheel takes two cycles for each tick and for each timer start, so with ``TICK_CYCLES`` below 16,
timers that start within a few cycles of each other can expire late by several ticks (up to 20 ticks with 24
timers started within 100 cycles at 4 cycles a tick). The wheel holds at most 255 ticks that it has not yet
walked, and a further tick is dropped. Each expiry takes three cycles more, so under a continuous stream of
timer starts and expiries at ``TICK_CYCLES`` of 4 to 6 the wheel can fall that far behind, and running timers
then expire later by the dropped ticks.

The block keeps at most 256 pending used elements, and all 256 can be pending at once. While fewer than
``POOL_LOW`` are free, or while the packer holds back a frame because the pool lacks room for it as described
below, it writes out the queue with the most pending elements and moves its used index without a notification.
The queue is chosen by size class (exact up to 7 pending elements, then one class per power of two), so it
holds at least half as many pending elements as the largest. This leaves the frame count and the timer as they
were, so the queue is still notified when either limit is reached. The packer starts a frame only when the
pool has ``BUFFER_LIMIT`` free entries beyond what the frame ahead of it may still take, so the pool never
blocks a frame that has started while ``BUFFER_LIMIT`` stays as it was. A frame under way that a raised
``BUFFER_LIMIT`` lets take more buffers than were reserved at its start waits at its next buffer for a free
entry, and the block writes out queues as above until one is free.

Disabling a queue
~~~~~~~~~~~~~~~~~

Clearing ``QUEUE[q].enable`` stops the queue. New frames for it are dropped. Frames that the block already
holds finish and are published. The block holds a frame from its first beat's handshake, also while the frame
waits for a frame context, until it is published. When the queue has pending used elements, or frames completed since its last
notification, the block writes the elements and the used index and raises a notification. A descriptor that
arrives after the disable is discarded at once, so a frame in flight that needs more buffers than are cached
is cut. When all of this has happened, ``QUEUE[q].idle`` reads 1. ``idle`` also waits for a timer that the
queue has running, at most ``max_usecs`` ticks. Wait for it before you rewrite ``PS0``, ``PS1``, ``COUNTERS``
or ``ring_size_log2`` of the queue and enable it again.

Resets
~~~~~~

.. list-table::
   :header-rows: 1

   * - Event
     - Ports
     - Logic and tables
   * - ``core_rst_n`` alone
     - Every ``core_clk`` ready and valid output goes low in the cycle that the reset is asserted and stays
       low until ``STATUS.core_ready`` is 1. ``desc_credit_valid`` and ``ntf_valid`` are low too.
     - The datapath is reset, and a frame in flight is lost. After the reset ends, a 256-cycle walk clears
       ``PS1``, ``PS2``, ``COUNTERS`` and the timer wheel. ``PS0`` and ``PARAMS`` are kept. Queue enables and
       ring sizes reset to 0. Table accesses end with SLVERR until the walk is over. ``STATUS.core_ready``
       rises at the 260th ``core_clk`` rising edge after ``core_rst_n`` rises.
   * - ``cfg_rst_n`` alone
     - The AXI4-Lite ready and valid outputs go low in the cycle that the reset is asserted. ``awready``,
       ``wready`` and ``arready`` are first seen high at the fourth ``cfg_clk`` rising edge after
       ``cfg_rst_n`` rises, since the release passes two synchronizer stages and one more register.
     - The registers reset and every queue is disabled, but ring sizes are kept. The datapath keeps running,
       so frames in flight finish and are published at the right used-ring slots, and new ones are dropped.
       A table write under way keeps the entry's old value or takes the new one. A ``QUEUE`` write that waits
       for the core reset is dropped.
   * - both
     - As for each alone.
     - As ``core_rst_n``, and the registers reset.

``core_rst_n`` is also the reset of the stream source, the prefetcher and the DMA engine, so credits and
frame boundaries restart together on both sides of each link. ``cfg_rst_n`` is also the reset of the
AXI4-Lite master.

When requests meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two frames of one queue, the second entering the packer before the first has written ``PS1``
     - The second takes the allocation index from the first's update. Their elements are in frame order.
   * - A frame completion, a timer expiry, a forced flush and a register write to ``COUNTERS`` for one queue
       within a few cycles
     - They are applied one after another, each to the result of the one before. The order among them is
       free. No update is lost and the queue is never on the timer twice.
   * - A descriptor arrives for a queue while the packer consumes one of the same queue
     - Both take effect.
   * - ``QUEUE[q].enable`` is cleared, ``QUEUE_COUNT`` is written or ``cfg_rst_n`` is asserted while a frame
       of the queue is arriving or waits in the block
     - The state in the cycle of the frame's first-beat handshake decides whether the frame is taken or
       dropped. A frame that was taken finishes and is published.
   * - Software writes ``PS1`` or ``COUNTERS`` of a queue that is not idle
     - The write and the datapath's own update race, and the one that comes last stays. The order is free.
       Write these tables only while the queue is idle.
   * - A read and a write on the register interface in the same cycle
     - The write is served first.
   * - ``core_rst_n`` is asserted while a table access is under way
     - The access ends with SLVERR, and the entry may hold either the old or the new value. An OKAY response
       means that the write took effect.
   * - Notifications and credits of different queues
     - Their order is free.

Changes from release 1.0
------------------------

This page describes release 1.1. Release 1.0 differs in two registers only.

.. list-table::
   :header-rows: 1

   * - Register
     - Release 1.0
     - Release 1.1
   * - ``ID``
     - 0x52585001
     - 0x52585002
   * - ``STATUS`` bit 2
     - Reads 0
     - ``frame_drop``, W1C
