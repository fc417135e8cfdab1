Verification
============

The block is verified at the top level by a self-checking bench written from :doc:`interface`, against a
reference model of the function. The bench runs under the sign-off command (``make bench``), which builds
it with Verilator and runs each of its runs once. Two Murphi models check the ordering rules and the
read-modify-write pipelines (:doc:`models`), and an Icarus simulation checks that no control output is
unknown after reset.

Bench
-----

``tb/senlis_rxp_tb.sv`` drives the four core interfaces and the register interface from clocked processes.
``core_clk`` comes from ``+period_ns`` and ``cfg_clk`` runs at twice that period with rising edges aligned.
The prefetcher model keeps to the credits, the DMA sink keeps a sparse guest memory, and the notification
sink and the AXI4-Lite master check their handshakes. ``model/rxp_model.sv`` predicts, for every frame, the
buffers it uses, every guest byte, ``num_buffers``, the used elements and their slots, drops and cuts, the
``PS2`` counters and the final used index of each queue. How used-ring writes are batched depends on timing,
so the bench checks it by rule.

These checkers are on in every run.

.. list-table::
   :header-rows: 1

   * - Checker
     - Rule
   * - Guest memory
     - Every written byte lies in a posted buffer or a configured used ring, has the predicted value, and is
       written once.
   * - Order
     - A frame's used element is written only after all of its lines, elements of one queue complete in frame
       order, and a used-index write never covers an unwritten element nor moves back.
   * - Notification
     - ``ntf_valid`` rises only after an accepted used-index write of that queue, and stays stable until its
       handshake.
   * - Credits
     - No queue ever has more than four descriptors outstanding, and every credit comes back.
   * - Resets
     - No transfer is taken while a reset is active, and no core port is active during the table walk. The
       register interface's readies are first seen high at the fourth ``cfg_clk`` edge after ``cfg_rst_n``
       rises, after both stages of its synchronizer and the reset fan-out register.
   * - End state
     - Guest memory, used rings, ``PS1``, ``PS2``, ``COUNTERS``, credits and ``STATUS`` equal the model.
   * - Watchdog
     - A run that stops making progress fails.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``workload``
     - 1514-byte frames into 2 KB buffers on 16 queues, ``max_packets`` 32, DMA always ready. Prints
       ``stream_beats_per_kcycle`` and gives the activity for power.
   * - ``short``
     - 2000 back-to-back 64-byte frames on 16 queues. Prints ``short_cycles_x100`` and
       ``short_used_beats_x100`` (R5, R10).
   * - ``latency``
     - Single frames with ``max_packets`` 1 over every header offset and every used-slot position. Then, at
       ``BUFFER_LIMIT`` 64, long frames over two to four buffers, frames under 100 bytes over two to four
       buffers at every first-buffer line offset, and random and directed frames over 5 to 64 buffers (see
       Latency over several buffers). Asserts at most 11 cycles for each one-buffer frame, prints the worst
       for each buffer count with the frame that first reached it, and prints ``used_latency_cycles``, the
       worst over all frames (R4).
   * - ``offsets``
     - Header offsets 20, 21, 22, 24, 28 and 31 with one- and three-buffer frames, and buffer ends at every
       offset (R1).
   * - ``coalesce``
     - Same-queue bursts at ``max_packets`` 1, 2 and 4 with and without a timer, forced flushes inside the
       counter window, a forced flush followed by the timer, and the used-index write stalled while
       ``ntf_ready`` is high (R2, R3, S4). Then ``ntf_ready`` is held low while four queues fill the
       notification queue, so that 73 frames of a fifth queue at ``max_packets`` 1 owe their notifications.
       ``COUNTERS`` must show 63 owed notifications after each of the last three frames, and every frame is
       notified once ``ntf_ready`` rises. Last, 205 queues keep timers starting and expiring at
       ``TICK_CYCLES`` 4, 5 and 6 (see Timer wheel behind its ticks).
   * - ``stalls``
     - Random stalls on every interface, a stall right after line 0 of a short frame, stalls after held header
       lines, and a 68-byte stream that starts with a DMA stall (S1, S5). Then 24 queues fill the pool
       before ``POOL_LOW`` writes everything out without a notification, and two- and three-buffer frames
       meet late descriptors and DMA stalls.
   * - ``errors``
     - Disabled and out-of-range queues, descriptor overflow, buffer limits of 4, 32 and 64 while other queues
       run, drops and cuts by ``BUFFER_WAIT``, and a first buffer under 12 bytes (R8). Then the packer's
       heaviest lookup pattern (W4): the current frame waits for its second buffer and the next frame for its
       first, so the packer looks up both queues, while sixteen descriptors of four other queues arrive. Each
       descriptor must wait at most 4 cycles for ``desc_ready``, the two frames must not move until their
       buffers are offered, and both are then delivered whole. Last, a ``QUEUE_COUNT`` write swept across
       the first beats of four frames (F2).
   * - ``queues``
     - The register map, and a queue disabled while it holds descriptors and released entries, then
       reconfigured once idle. Resize and disable with a frame in flight (R7, S2). Six queues with 1 to 40
       pending elements, the idle bit of the queues one bit away from one of them, and the forced flush's
       choice when ``POOL_LOW`` is raised. Then, with ``POOL_LOW`` 0 and ``BUFFER_LIMIT`` 1, 256 one-buffer
       frames of one queue at ``max_packets`` 1000 must all be written with nothing published, so every pool
       entry is in use at once. ``COUNTERS`` of an idle queue is read throughout and must return its own value.
       Last, a disable swept across the first beats of four frames (F2).
   * - ``resets``
     - Core reset alone in mid-frame, mid-descriptor and mid-DMA with traffic offered from the first ready
       cycle, writes during the walk, ``cfg_rst_n`` alone with entries pending at a non-zero index, and both
       resets in mid-traffic (R6, R7, S3).
   * - ``minreset``
     - Both resets at their minimum length from a random start state, alone and together, and in every cycle
       of a table access that crosses between the clocks.
   * - ``random`` (seeds 1 and 2)
     - Twelve queues whose numbers pair up in every bit, with random ring sizes, indexes near the 16-bit
       wrap, misaligned ring bases and random ``max_packets``, with forced flushes and a small buffer limit in
       seed 2.

The counterexamples of the protocol models are directed cases in ``coalesce`` and ``stalls``, except a
register write to ``COUNTERS`` one to three cycles before a release of the same queue, whose outcome the
specification leaves free.

Timer wheel behind its ticks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The last test of ``coalesce`` sets up 205 queues at ``max_packets`` 65535 and ``max_usecs`` 1 to 3, with
``POOL_LOW`` 8, so that no forced flush runs while at most 205 elements are pending. Each queue sends its next
20-byte frame as soon as it is notified, so its frame count leaves zero again and every frame starts a timer.
The queues run like this for 6,000, 7,000 and 13,000 cycles at ``TICK_CYCLES`` 4, 5 and 6, and then drain.
Every frame must be notified within 20,000 cycles of the end of the starts, and the end-of-run checks hold
every queue to no pending element and a frame count of zero. The interface sets no bound on the lateness once
the wheel drops ticks, so the run prints it and checks none. Lateness is counted in whole ticks from the
frame's last data write to its notification, less ``max_usecs``, so it includes the few cycles from the data to
the timer start. The sign-off run on commit 9cce762 printed these figures:

.. list-table::
   :header-rows: 1

   * - ``TICK_CYCLES``
     - Timers
     - Worst lateness (ticks)
     - Mean lateness (ticks)
   * - 4
     - 740
     - 535
     - 331.8
   * - 5
     - 914
     - 424
     - 228.4
   * - 6
     - 1,657
     - 349
     - 192.4

The wheel holds at most 255 ticks, so a lateness beyond that shows dropped ticks. A probe of the wheel in a
copy of the bench, which was not kept, saw it hold 255 ticks at each setting and drop 449, 156 and 140 ticks.
A copy of the RTL whose wheel lost an arm taken while it held 255 ticks failed the test, since one queue's
frame was never notified.

Latency over several buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Only one-buffer frames meet the limit of 11 cycles from the last beat to the first used element, and
``used_latency_cycles`` stands as a miss in ``signoff/pending``. The packer takes a frame's further buffers one
at a time. Each take starts a look-up of the queue's next descriptor in the following cycle, the descriptor
cache answers two cycles after the request, and the packer takes the buffer in the cycle after the answer,
so each further buffer of up to four lines costs four cycles. A frame therefore lags its last beat most when
its stream is the shortest for its buffer count, with the header alone in a 12-byte first buffer and one
byte in each further buffer. Its first used element then waits for its used-ring line, which is written once
it holds its last word or the frame's last element. In a line-aligned ring, when the first element is at
slot s of four, the line waits for every element of a frame of up to 4 - s buffers, and at slot 3 for five
elements, because that element ends in the next line. The run sends its directed and short frames with the
first element at such a slot, moving the used index with one-buffer frames.

Run 57, the sign-off run on commit c7dae6d (seed 1), printed these worst figures, and seeds 1 to 48 of the run gave
the same. Buffers are given as length at line offset.

.. list-table::
   :header-rows: 1

   * - Buffers
     - Worst (cycles)
     - Frame that first reached it
     - First element's slot
   * - 1
     - 11
     - 64 bytes in 2048 at 21
     - 3
   * - 2
     - 19
     - 1 byte in 12 at 0, 1 at 10
     - 2
   * - 3
     - 24
     - 2 bytes in 12 at 0, 1 at 11, 1 at 12
     - 0
   * - 4
     - 29
     - 3 bytes in 12 at 0, 1 at 20, 1 at 14, 1 at 24
     - 0
   * - 5
     - 34
     - 4 bytes in 12 at 21, then 1 at 31 in each buffer
     - 3
   * - 6
     - 38
     - 5 bytes, as for 5 buffers
     - 3
   * - 8
     - 46
     - 7 bytes, as for 5 buffers
     - 3
   * - 12
     - 62
     - 11 bytes, as for 5 buffers
     - 3
   * - 16
     - 78
     - 15 bytes, as for 5 buffers
     - 3
   * - 20
     - 94
     - 19 bytes, as for 5 buffers
     - 3
   * - 32
     - 142
     - 31 bytes, as for 5 buffers
     - 3
   * - 48
     - 205
     - 47 bytes, as for 5 buffers
     - 3
   * - 64
     - 269
     - 63 bytes, as for 5 buffers
     - 3

A sweep in a copy of the bench, which was not kept, sent about 150,000 frames over one to 64 buffers with
random lengths, buffer lengths up to 8000 bytes and line offsets, every first-buffer offset and every line
position of the first element. No frame over N buffers took more than 4N + 9 + min(N, 5) cycles, or one cycle
less from 34 buffers on, where the frame needs a second beat. A frame over 64 buffers carries at least 63
bytes, so every one stays within 269 cycles: 3 cycles from its first beat to the packer's start, 4 for each
of the 63 further buffers, and 15 from the last take to the first used element, less the cycle between the
two beats. The four cycles a buffer follow from the RTL. A buffer of more than four lines costs a cycle a
line, but each of those lines also adds a beat to the stream. The 3 and 15 cycles are measured and not
proved. The figures hold while every descriptor is offered on ``desc_`` within 8 cycles of its credit, the
DMA channel and ``ntf_ready`` stay ready, and one frame is in flight. The bench's prefetcher offers each
descriptor in the cycle after its credit. In the same copy, a prefetcher 7 cycles slower left the figures
over 8 and 64 buffers as they were, and one 8 cycles slower added 3 and 45 cycles to them.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Command
     - Check
   * - ``make model``
     - Both Murphi models pass, and each of eight broken variants fails with its own error.
   * - ``make xcheck``
     - Four-state Icarus run from X, with both resets at their minimum length, then register accesses,
       descriptors and frames, in which every control output must be 0 or 1 after reset. It runs on the RTL
       and on the synthesized netlist (``build/senlis_rxp/1_synth.v``, which must exist); ``make xcheck-rtl``
       runs the RTL alone. ``make xcheck-damage`` shows it failing on a copy without the reset of
       ``dma_wr_valid``, and the netlist of the RTL before repair F9 failed it (run 48).
   * - ``make scan-shift``
     - Shifts a pattern through every scan chain of the stitched netlist and compares each chain with the
       flow's chain report.
   * - ``make check-floorplan``
     - Holds the placed design to the floorplan and scan targets. ``make check-floorplan-selftest`` shows each
       of its checks failing on a damaged copy.
   * - ``make check-floorplan-b``
     - Holds revision B's placed design to its outline (revision A's width, 0.9 of its height), 20:9, 55.6%
       starting utilization on revision A's synthesized netlist, and the same pin, macro and halo checks.
   * - ``make compare-pins``
     - Compares every signal pin of both revisions' final databases (layer and shapes), and holds every supply
       pin shape inside revision B's outline (design review R9).
   * - ``make check-vt``
     - Holds the SLVT share of the final design's cells to at most 28%.
   * - ``make check-clocks``
     - Reports the clock arrival at every register that a port reaches through logic alone, and fails where one
       lies more than 5% of its clock's period (47.0 ps on ``core_clk``, 94.1 ps on ``cfg_clk``) from the
       clock's mean there, in the functional mode. The SDC sets no clock slew limit, so the slew part only
       reports.

``make checks-selftest`` shows each of the last four failing on a damaged copy of a database. ``make signoff``
runs every check of this table but the models, on both revisions, and then the sign-off command on each.

Coverage
--------

The sign-off coverage check runs in ``make bench`` and so in CI. In the function checks on commit 273c157
(``signoff run signoff/senlis_rxp.toml --only lock,design,bench,coverage,mutants``), the twelve runs reach 99.5%
of the RTL's lines (2,414 of 2,425) and 99.0% of its branches (1,029 of 1,039), against a bar of 90% for each,
with no exclusion. Run 28 reached 2,412 lines and 1,027 branches. The two branches gained are the saturation of
the owed-notification count and a notification merged behind a waiting one. The branches not reached include
the forced flush's choice when a later group holds more entries, the packer's zero-capacity buffer and its wait
counter at its limit, the packer's staging reads with two in flight, the packer-state arbiter's starvation
limit, a register write with no byte strobe, and the timer wheel's default case. On commit 9cce762, with the
stop sweeps and the timer wheel test, the runs reach 2,522 of 2,533 lines (99.6%) and 1,086 of 1,095
branches (99.2%), and the mutant check catches 29 of 30 and 19 of 20 with survivors 19 and 103, as before
those tests.

Mutants
-------

The sign-off mutant check draws 30 mutants over all modules and 20 more in control logic. The draw depends
only on the RTL, which is frozen, so the run on commit 273c157 drew the same mutants as run 28 and set aside the
same three (15, 17 and 107, which change only idle macro pins or reads that no output uses).

.. list-table::
   :header-rows: 1

   * - Draw
     - Bar
     - Run 28
     - Commit 273c157
   * - All modules
     - 26 of 30 (85%)
     - 26 of 30
     - 29 of 30
   * - Control logic
     - 14 of 20 (70%)
     - 18 of 20
     - 19 of 20

Run 28 left six survivors. Four are now caught by a directed test, and the other two cannot change an output,
for the reasons given below.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Outcome
   * - 11
     - The used pool clears a free-map bit whenever it is the lowest free entry of its group, picked or not,
       so one entry is lost and the pool holds 255.
     - Caught by ``queues``: the 256th frame with ``POOL_LOW`` 0 never starts.
   * - 14
     - The first stage of the ``cfg_clk`` reset synchronizer is stuck at 1, so the register interface leaves
       reset one edge early, through a single synchronizing flip-flop.
     - Caught by the release check of every run that applies ``cfg_rst_n``.
   * - 19
     - Bit 10 of the length in the packer's stored copy of the first element pushed in a cycle is stuck at 0.
     - Cannot change an output (below).
   * - 26
     - The owed-notification count saturates at 61 instead of 63.
     - Caught by ``coalesce``: ``COUNTERS`` shows 61 or 62 owed notifications.
   * - 102
     - The table request fields of ``rxp_regs`` load at every ``cfg_clk`` edge, not only when an access starts
       outside ``cfg_rst``.
     - Cannot change an output (below).
   * - 106
     - The coalescer's held "parameters" flag of a table request turns to 1 once ``table_valid`` falls.
     - Caught by ``queues``: a ``COUNTERS`` read that waits a cycle at the entry stage returns ``PARAMS``.

The check's own proofs of 19 and 102 ran out of time, so both stay survivors in its count.

Survivor 19 acts only on a copy that is never read after reset. The pool's write port is always ready, so the
packer's element queue sends one element to the pool in every cycle in which it holds one, and an element
pushed into an empty queue goes to the pool in its own cycle while its stored copy is passed over. The queue
holds an element only in the cycle after a commit that pushed two (the last buffer's element, then the first
buffer's), and no push can happen in that cycle. Such a push would need a buffer change in the commit's cycle or
a second commit. The committed frame has all its buffers, or is cut and takes no more, so it makes no buffer
change, and the next frame becomes current two cycles after the commit at the earliest. Every element pushed
first in its cycle therefore leaves directly. A probe on a copy of the bench, which was not
kept, counted pushes behind a waiting element over the twelve runs: none after reset, and one in the first
cycle of the random start of ``minreset``, before any reset. That cycle is why the first analysis saw the copy
read once.

Survivor 102 loads values that no owner samples. The packer state and the coalescer take the table request
fields only at the ``core_clk`` edge on which ``table_valid`` is high. An access that starts at a ``cfg_clk``
edge raises ``table_request``, the next ``core_clk`` edge raises ``table_valid``, and the owners sample at the
edge after that, which is the next ``cfg_clk`` edge. They take the fields as they were before that edge, which
are the values loaded at the start in both designs, because no ``cfg_clk`` edge lies between. The access can
start only when the bridge is idle (``table_pending`` and ``table_ack`` low), so nothing holds ``table_valid``
back, and a core reset in between clears ``table_valid`` before any owner samples. ``table_valid`` is one cycle
long, so later loads are never sampled. An access that starts in a cycle of ``cfg_rst`` raises no request,
because ``cfg_rst`` clears ``table_request``.

Known gaps
----------

Verilator is two-state, so the bench's unknown-value checks cannot fire there, and ``make xcheck`` covers
that. Scan is exercised only by ``make scan-shift``. Frames in the bench are at most 9000 bytes, and no ring
receives more than 65,536 elements. The pool is filled to all 256 entries with ``POOL_LOW`` 0, but no frame is
offered beyond that, since it would wait until software raises ``POOL_LOW``. Timers under continuous starts
and expiries at ``TICK_CYCLES`` 4 to 6 are tested to expire and publish their frames, but their lateness is
only printed, because the interface does not bound it once the wheel drops ticks, and ``PARAMS`` writes,
``COUNTERS`` writes and ``TICK_CYCLES`` changes are not made while the wheel is behind.

Verilator 5.046 can lose an update made after a timing control inside a loop unless it is built with
``-fno-life`` (seen in small tests while the release 1.1 tests were written). The queue rotation in the inner
loop of ``minreset`` follows that pattern and may stay at one queue; this has not been checked.

Release 1.1
-----------

Release 1.1's register change and its tests are in the RTL, the bench and the model. The sign-off command
allows twelve runs and all twelve are used, so the new tests sit inside the existing runs:

.. list-table::
   :header-rows: 1

   * - Run
     - Checks of ``STATUS.frame_drop`` and ``ID``
   * - ``errors``
     - A delivered frame leaves the bit at 0. Each drop cause sets it: a disabled queue, a queue out of
       range, no buffer within ``BUFFER_WAIT``, a cut for lack of a second buffer, a cut at ``BUFFER_LIMIT``
       2, and a cut by a first buffer of 8 bytes. Each ``STATUS`` read starts more than four ``cfg_clk``
       cycles after ``PS2[q]`` shows the drop. Writes of 0x2, of 0xFFFFFFFB and of bit 2 without strobes
       leave it set, a write of bit 2 with one strobe clears it. A clear paired with a ``STATUS`` read is
       swept from six cycles before a drop onward; the points must read cleared, then exactly one point
       where the set and the clear meet and the bit stays set, then set.
   * - ``resets``
     - ``core_rst_n`` alone keeps the bit (read during the reset, in the walk and after it), and a frame
       lost to it sets nothing. ``cfg_rst_n`` alone, and both resets, clear it.
   * - ``queues``
     - ``ID`` reads 0x52585002, and the bit reads 0 after bring-up.
   * - ``random`` (both seeds)
     - One frame in 16 goes to a disabled queue. A watch reads ``PS2`` of every queue in turn, and each
       read that shows a new drop must be followed, more than four cycles later, by the bit set.
   * - every run
     - At the end the bit equals the model's, unless a reset or a clear could have crossed a drop.

Known gaps of these tests: the sweep assumes that the paired read is served in the cycle after the write;
the four-cycle limit is checked only loosely, since the ``STATUS`` read follows the ``PS2`` read's response;
the watch misses a drop between a clear and its next baseline read, and a bit set without a drop is caught
only by the delivered-frame check and the end-of-run comparison.

Repairs found at the ports
--------------------------

A verification of release 1.1 at the ports, at ``NUM_CTX`` 4 and 12, found nine functional faults and a
latency figure that did not cover frames over several buffers (design review F1 to F10). Each has a test in
the bench that failed on the RTL before its repair (run 48):

.. list-table::
   :header-rows: 1

   * - Fault
     - Run
     - Test
   * - F1, stale held line at ``BUFFER_LIMIT`` 1
     - ``offsets``
     - Twelve 100-byte frames cut in a 33-byte buffer at line offsets 20 to 31, each written whole and
       notified, with twelve drops in ``PS2``.
   * - F2, frames taken before a stop
     - ``queues``, ``errors``, ``resets``
     - A frame of q taken while every context is busy and the DMA channel stalled, then a disable, a
       ``QUEUE_COUNT`` write or ``cfg_rst_n``: ``idle`` reads 0 while it waits, no more than one credit of q
       comes back before its element, and it is published. A disable (``queues``) and a ``QUEUE_COUNT``
       write (``errors``) swept across the first beats of four frames of q (below).
   * - F3, tables written under drops
     - ``queues``
     - ``PS1``, ``COUNTERS`` and ``PS2`` written while the queue is idle and bursts of dropped frames run, read
       back as written (``PS2`` plus later drops), and elements start at the written slot.
   * - F4, short ticks
     - ``coalesce``
     - ``TICK_CYCLES`` 2, 1 and 0 notify within 200 cycles; four timed queues at 1 keep taking frames and a
       disabled one reaches ``idle``.
   * - F5, pool room
     - ``queues``
     - ``BUFFER_LIMIT`` 44, ``POOL_LOW`` 1, 240 short frames on four queues: the stream never stops. Then
       247 elements pending, ``POOL_LOW`` 0, and ``BUFFER_LIMIT`` raised from 8 to 64 (and from 2 to 16)
       after a frame's first buffer: the frame takes its 26 (16) buffers through forced flushes and the
       stream goes on.
   * - F6, a queue out of buffers
     - ``errors``
     - The 40 frames of 9000 bytes on a 64-entry ring: each frame that finds no buffer publishes the queue
       within 1500 cycles, and the model predicts the notifications.
   * - F7, ``COUNTERS`` writes
     - ``coalesce``, ``resets``
     - A write swept 0 to 24 cycles after a frame's last beat, and one with three frames pending: every
       element, index and notification still comes.
   * - F8, merge into ``ntf_``
     - ``offsets``
     - A second index write accepted while ``ntf_valid`` shows the queue gives one notification.
   * - F9, unknown state after reset
     - ``make xcheck``
     - The four-state run drives traffic after the walk, on the RTL and on the synthesized netlist.
   * - F10, latency over several buffers
     - ``latency``
     - Long frames and two frames under 100 bytes at every first-buffer line offset over two to four
       buffers, and six frames at each of 5, 6, 8, 12, 16, 20, 32, 48 and 64 buffers, beside the one-buffer
       sweep; a one-buffer frame over 11 cycles fails the run, and the figure is the worst over all frames.

The stop sweep queues the disable or the ``QUEUE_COUNT`` write from 12 cycles before to 10 cycles after a
train of four frames of q (one, three, one and two beats, back to back), one cycle a step, so that the
enable falls before, in and after each first beat's handshake and during later beats. The write always
starts in the same ``cfg_clk`` phase. Each frame must be delivered whole, with its element, used index and
notification, or dropped, and ``PS2`` must count it exactly once within 3,000 cycles. The bench predicts
every frame as taken and turns those that ``PS2`` counts as dropped into drops in the model. The enable falls
once, so the frames taken must be the first ones, and a frame taken behind a dropped one would land in the
wrong buffer. The interface decides a frame's outcome only outside the cycles from the write's acceptance
(its later address or data handshake) to its response. A frame whose first beat is no later than the
acceptance must be taken, and one whose first beat follows the response must be dropped. Between the two
the bench checks only the rules above. The sweep must also see a train taken whole, one dropped whole, and
one stopped after each of the first three frames. Both sweeps gave the same outcome in the sign-off run on
commit 9cce762:

.. list-table::
   :header-rows: 1

   * - Measure
     - Disable
     - ``QUEUE_COUNT``
   * - Response after the acceptance
     - 4 cycles
     - 4 cycles
   * - Latest first beat taken
     - 2 cycles after the acceptance
     - 2 cycles after the acceptance
   * - Earliest first beat dropped
     - 3 cycles after the acceptance
     - 3 cycles after the acceptance
   * - Trains of the 23 steps with 4, 3, 2, 1 and 0 frames taken
     - 12, 1, 3, 1 and 6
     - 12, 1, 3, 1 and 6

A copy of the RTL in which the ingress judged each later beat of a frame again, instead of keeping the first
beat's verdict, failed the sweep of ``errors`` with a two-beat frame whose second beat was never written. In
``queues`` an earlier test failed on that copy first, and the sweep failed in the same way when a copy of
the bench ran it first.

Two more tests in ``queues`` answer mutant survivors of the repaired RTL: ``idle`` of a queue whose first
beat waits in the ingress skid and of its bit-0 neighbour, and 256 one-beat frames at ``max_packets`` 256 with
``POOL_LOW`` 0, which must give exactly one used-index write (run 48).

Known gaps: each failing test stops its run, so a run showed only its first failure before the repairs; the F2
test counts the frames that fill the contexts while the DMA channel is stalled, and assumes that a waiting
80-byte frame cannot be taken whole; the stop sweep cannot tell in which cycle between the acceptance and the
response the enable falls, so copies of the RTL in which the ingress judged the enable one cycle earlier or one
cycle later passed it; the sweep runs with the stream port ready, so a first beat that waits in the ingress
skid register while the enable falls is not swept, and ``cfg_rst_n`` is not swept; the F3 test allows a drop to
be counted up to 64 cycles after the frame's last beat; the F7 sweep places the start of the register write,
not the table update; the model applies one ``BUFFER_LIMIT`` to a whole frame, so the raised-limit test gives
it the raised limit from the start, and a raise that lands before the end of a frame's first buffer at a
starting limit of 1 is not tested.

RTL freeze
----------

Release 1.0's RTL was frozen at commit 62849e6. The RTL changed for release 1.1 (the register change and the
repairs above), and it freezes again once the new layouts of both revisions pass sign-off. An RTL change needs
a reason from a report, a review finding or a failing test, and the runs that it affects are repeated.
