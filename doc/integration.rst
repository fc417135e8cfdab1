Integration notes
=================

senlis-rxp sits in the network-emulation tile between the stream source, the descriptor prefetcher, the DMA
engine and the packet-emulation engine. It is one flat hard block with 17 SRAM macros, clocked by
``core_clk`` at 1.0625 GHz (941 ps) and ``cfg_clk`` at half that rate, and it is delivered in two outlines
that share one netlist and one set of pin positions: revision A for the tile's current floorplan and
revision B, 17.44 um shorter, for its next one. These notes give what you need to place, clock, power,
time and test the block with the hand-off views alone. :doc:`interface` states its behaviour at the ports
and registers.

Views
-----

``make handoff`` writes the views of each revision into ``build/handoff/A`` and ``build/handoff/B``. Every
file name is the same in both folders, and each folder's ``manifest.txt`` lists its files with size and
SHA-256, the run that built the layout and the commit that wrote the views. The target also writes the
manifests and the two pin tables to ``handoff/``, to be kept in the repository.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``senlis_rxp.gds``
     - Layout, with the kit's cells as instances of its GDS. The 17 SRAMs are empty cells named after the
       kit's ``fakeram`` macros, which have no layout.
   * - ``senlis_rxp.lef``
     - Abstract: outline, pins, and the obstructions of every layer as drawn.
   * - ``senlis_rxp_func_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - Timing models of the functional mode at the slow, typical and fast corners.
   * - ``senlis_rxp_shift_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - Timing models of the scan shift mode.
   * - ``senlis_rxp.v``
     - Final netlist.
   * - ``senlis_rxp_pwr.v``
     - The same netlist with every instance's supply pins, for LVS.
   * - ``senlis_rxp.spef``
     - Parasitics of the final layout, which serve all three corners.
   * - ``senlis_rxp_func.sdc``, ``senlis_rxp_shift.sdc``
     - Constraints of each mode as the sign-off timing reads them, in ps and fF, with no file to source.
   * - ``senlis_rxp_func_model.sdc``, ``senlis_rxp_shift_model.sdc``
     - The same without a driving cell on the clock ports, as the timing models were written from.
   * - ``senlis_rxp.odb``
     - Final OpenROAD database.
   * - ``pin_order.txt``, ``pins.txt``, ``compare_pins.txt``
     - Pin order that both revisions are placed from, the pin table of the final database, and the
       comparison of the two revisions' pins.
   * - ``clocks.txt``
     - Insertion delay of each clock to its registers, and the slack between the two clocks, at each corner.
   * - ``scan_chains.txt``
     - The cells of each scan chain in order from ``scan_in`` to ``scan_out``.

The kit has one set of extraction rules, so one extraction serves the three corners, as it does in sign-off.
Each timing model was written in a session with its corner alone, because with several corners loaded every
model takes the slow corner's clock-to-output. The SRAMs have only a typical timing view, which the
constraints derate by 10% at every corner, so paths through them are estimates at the slow and fast corners.

Clocks
------

Drive ``cfg_clk`` from the tile's divide-by-two of ``core_clk``, with rising edges aligned at the block's two
clock pins. The block has no synchronizer between the clocks: it times every path between them as a
synchronous path, with both pins at time 0 and no skew between them. Any skew that you leave between the
pins adds directly to those paths. The block's timing includes 28 ps of setup and 8 ps of hold uncertainty on
both clocks, for jitter, and nothing beyond that.

The block balances the two trees to each other at its registers. The insertion delay below runs from each
clock pin, given an ideal edge, to the clock pins of the block's registers. It was measured by
``make handoff`` (``clocks.txt``) on the run 33 database of revision A and the run 43 database of revision B,
with the sign-off derates of 5%. Balance the tile's tree to the mean. The timing models carry each tree's earliest
and latest arrival, derates included, as its clock tree paths.

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock
     - Revision A min / mean / max (ps)
     - Revision B min / mean / max (ps)
   * - slow (SS)
     - ``core_clk``
     - 412.0 / 480.7 / 591.6
     - 390.6 / 452.3 / 536.9
   * - slow (SS)
     - ``cfg_clk``
     - 449.4 / 484.8 / 502.7
     - 439.1 / 476.5 / 491.2
   * - typical (TT)
     - ``core_clk``
     - 316.5 / 368.1 / 450.7
     - 302.3 / 347.1 / 407.9
   * - typical (TT)
     - ``cfg_clk``
     - 342.7 / 375.2 / 393.1
     - 337.2 / 370.4 / 384.9
   * - fast (FF)
     - ``core_clk``
     - 262.0 / 304.3 / 372.2
     - 252.4 / 287.7 / 335.8
   * - fast (FF)
     - ``cfg_clk``
     - 281.1 / 311.9 / 329.9
     - 278.5 / 309.1 / 323.6

The slack that the paths between the two clocks have left bounds the skew that the pins can take. A
``cfg_clk`` edge that arrives late at its pin costs setup on paths from ``cfg_clk`` to ``core_clk`` and hold
on paths from ``core_clk`` to ``cfg_clk``, and an early one the reverse. On the same databases:

.. list-table::
   :header-rows: 1

   * - Corner
     - Paths
     - Revision A setup / hold (ps)
     - Revision B setup / hold (ps)
   * - slow (SS)
     - ``core_clk`` to ``cfg_clk``
     - 33.0 / 51.0
     - 75.1 / 38.4
   * - slow (SS)
     - ``cfg_clk`` to ``core_clk``
     - 32.5 / 58.4
     - 8.0 / 70.7
   * - typical (TT)
     - ``core_clk`` to ``cfg_clk``
     - 245.8 / 29.8
     - 278.0 / 23.2
   * - typical (TT)
     - ``cfg_clk`` to ``core_clk``
     - 248.7 / 39.2
     - 229.4 / 50.8
   * - fast (FF)
     - ``core_clk`` to ``cfg_clk``
     - 361.8 / 16.9
     - 383.5 / 12.7
   * - fast (FF)
     - ``cfg_clk`` to ``core_clk``
     - 351.4 / 25.8
     - 356.2 / 37.3

A ``cfg_clk`` edge that reaches its pin after ``core_clk``'s is bounded by the setup of the paths from
``cfg_clk`` to ``core_clk`` at the slow corner and the hold of the paths from ``core_clk`` to ``cfg_clk`` at
the fast corner; an early one by the other two.

.. list-table::
   :header-rows: 1

   * - Revision
     - ``cfg_clk`` late by at most
     - ``cfg_clk`` early by at most
     - Middle of the window
   * - A (run 33)
     - 16.9 ps
     - 25.8 ps
     - ``cfg_clk`` 4.5 ps early
   * - B (run 43)
     - 8.0 ps
     - 37.3 ps
     - ``cfg_clk`` 14.7 ps early

Both revisions meet setup and hold with both edges at their pins at the same time. Revision B's crossing
stage made that so: with the edges aligned, run 42's build missed setup by 3.7 ps at the slow corner on
its worst path from ``cfg_clk`` to ``core_clk`` (``status_queue[0]`` to ``u_coalesce.status_stored``,
launched at 497.8 ps of ``cfg_clk`` insertion and captured at 399.3 ps of ``core_clk``'s), which sign-off
passed with 9.6 ps to spare, because the written ``func`` constraints drive each clock port with a
``BUFx4_ASAP7_75t_R``, and ``core_clk``'s larger pin load (7.1 fF against 0.86 fF on ``cfg_clk`` in the
slow-corner model of the run 33 database) puts its edge 13.4 ps later. Run 43 swapped two gates of that
path to SLVT (design review W21). Aim for the middle of the window above, measured at the pins with the
tile's own drivers, and give both pins the same slew.

In the written constraints each port delay refers to the clock pin of one register, the one nearest its
clock's mean arrival at all three corners, so the budgets hold at every corner without a number per corner.
The timing models give the same boundary as setup, hold and clock-to-output arcs at the pins.

Pins
----

The pins of both revisions lie at the same coordinates, which ``compare_pins.txt`` shows (972 signal pins
and 64 supply pin shapes, none moved, between revision A's run 33 database and revision B's run 43
database).
Each revision's ``pins.txt`` gives every pin's edge, layer, centre and width. Coordinates are in um from the
block's south-west corner.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - Span of pin centres (um)
     - Pitch (um)
   * - ``s_axis_``
     - south
     - M5
     - x 1.980 to 73.500
     - 0.24
   * - ``dma_wr_``
     - south
     - M5
     - x 76.140 to 159.660
     - 0.24
   * - ``desc_``
     - south
     - M5
     - x 162.300 to 201.180
     - 0.24
   * - ``ntf_``
     - south
     - M5
     - x 203.820 to 205.980
     - 0.24
   * - clocks, resets, scan
     - west
     - M4
     - y 1.980 to 15.804
     - 0.384
   * - ``s_axil_``
     - west
     - M4
     - y 16.188 to 59.580
     - 0.384

Every signal pin is 0.024 um wide and reaches 0.24 um into the block. The north and east edges have no pins.
The south pins are in bit order from west to east and the west pins from south to north, in the order of
``pin_order.txt``.

Power
-----

The supply pins are the block's top straps, VDD and VSS in pairs, 1.6 um wide at a pitch of 16.2 um:
22 pairs on M9 running north from y = 1.07 um to 155.98 um, the first at x = 3.08 um (VSS) and 5.68 um
(VDD), and 10 pairs on M8 running east from x = 1.08 um to 347.76 um, the first at y = 3.08 um (VSS) and
5.68 um (VDD), the last at 151.48 um (VDD). Both revisions have the same straps, drawn only inside
revision B's outline, so the tile can feed either revision from the same bumps. Inside, the grid runs from
these straps down through straps on M7, M6 and M5 to rails on M2 and M1.

Route no tile signal over the block on M1 to M7, which its own routing and grid fill. On M8 and M9 the block
has only its straps, so tile wiring may cross the block there between them, at the kit's spacing, as the
abstract's obstructions show.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - Power on the bench's sustained workload, typical corner
     - 152.1 mW (sign-off, run 33)
     - 152.2 mW (sign-off, run 43)
   * - Static drop, VDD
     - 0.91% (sign-off, run 33)
     - 0.76% (sign-off, run 43)
   * - Static drop, VSS
     - 0.95% (sign-off, run 33)
     - 0.68% (sign-off, run 43)

These figures are estimates, because they take the SRAMs at the specification's estimates of 4 mW per
256x128, 2.5 mW per 256x64 and 1.5 mW per 256x32 macro (51.5 mW of the total). The drop was computed with
every top strap fed as an ideal source, so it is the block's own share. The specification's limit of 3% per
rail covers the whole supply path, so the tile's grid, bumps and package must keep their own drop to the
block's straps within the rest, about 2%.

Scan
----

Scan is full and muxed. Every flip-flop but the four reset synchronizer stages is a scan flop on one of 16
chains, stitched by location. SRAM chip enables are forced off and the clock gates are held open while
``scan_en`` is high.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length (run 33 database)
   * - 0 and 7
     - ``core_clk``
     - 1214 each
   * - 1 to 6, 8 to 14
     - ``core_clk``
     - 1215 each
   * - 15
     - ``cfg_clk``
     - 328

To shift, hold both resets high, set ``scan_en`` to 1, and run both clocks in phase at 100 MHz (10 ns),
which is what the scan shift mode times, with 2 ns port budgets, and what ``make scan-shift`` simulates on
the final netlist. Each scan flop feeds the chain from its inverted output, so a chain can invert the data
that it shifts. ``scan_chains.txt`` lists the cells of each chain in order, and both revisions have the same
chains. Capture runs with ``scan_en`` at 0, which the functional mode times. Keep ``scan_en`` at 0 in
functional use.

Registers and queue control
---------------------------

The registers are reached over AXI4-Lite on ``cfg_clk`` and are listed in :doc:`interface`. The main ones:

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Use
   * - 0x0004
     - ``STATUS``
     - ``core_ready`` (bit 0), ``desc_overflow`` (bit 1, write 1 to clear)
   * - 0x0008 to 0x0018
     - ``QUEUE_COUNT``, ``BUFFER_LIMIT``, ``BUFFER_WAIT``, ``TICK_CYCLES``, ``POOL_LOW``
     - Global settings. ``TICK_CYCLES`` is 1062 for a 1 us tick at 1.0625 GHz.
   * - 0x0400 + 4q
     - ``QUEUE[q]``
     - ``enable`` (bit 0), ``ring_size_log2`` (bits 7:4), ``idle`` (bit 8)
   * - 0x1000 to 0x5FFF
     - ``PS0``, ``PS1``, ``PS2``, ``COUNTERS``, ``PARAMS``
     - Per-queue tables in SRAM, 64-bit entries read and written as two words, low word first

To take a queue out of service, clear ``QUEUE[q].enable`` and wait until ``QUEUE[q].idle`` reads 1. New
frames for the queue are then dropped, the frames that the block held have been published with their used
index and notification, and its cached descriptors have been discarded with their credits returned. Only then
rewrite ``PS0``, ``PS1``, ``COUNTERS`` or the ring size, and enable the queue again.

The DMA engine must keep the order of the block's posted writes, and must make every write that it has
accepted visible to the guest before it forwards a later notification from ``ntf_``, because the block raises
a notification right after the handshake of the used-index write that covers it. The prefetcher must never
have more than four descriptors outstanding for a queue. A fifth is dropped and recorded in
``STATUS.desc_overflow``. Credits come back on ``desc_credit_valid``, which has no ready, so the prefetcher
must always accept them.

Release 1.1 adds ``STATUS.frame_drop`` (bit 2, write 1 to clear), set by every frame that a drop counter of
``PS2`` counts, so that a driver sees a drop without reading the 256 counters, and reads 0x52585002 from
``ID`` (1.0: 0x52585001), by which software tells the two apart. Ports and pins are those of 1.0. Release
1.1 also carries repairs that change what software sees in a few cases (``TICK_CYCLES`` below 4, a queue
stopped with a frame waiting, ``PS2`` writes, a queue that runs out of buffers); :doc:`interface` states
the rules. Release 1.1 is laid out again, and its views are not delivered yet. Every figure of timing,
clocks and power below is release 1.0's and will be measured again on the new layouts.

Revisions A and B
-----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Revision A
     - Revision B
   * - Die
     - 348.84 x 174.42 um (60,845 um\ :sup:`2`)
     - 348.84 x 156.98 um (54,761 um\ :sup:`2`), same width and south-west origin
   * - Starting utilization
     - 49.72% (run 30)
     - 55.54% on the same synthesized netlist (run 29)
   * - North strip
     - 17.44 um at the top, with no macro, halo or supply pin
     - removed
   * - Netlist
     - revision A's final netlist
     - the same without revision A's clock tree and its 23,579 repair and hold buffers, which revision B's
       stages build and repair again (run 32)
   * - Macros, placement, clock tree
     - own
     - redone in the shorter die
   * - Signal and supply pins, scan chains
     - as in ``pin_order.txt`` and ``scan_chains.txt``
     - the same
   * - Setup, slow corner
     - +6.9 ps (sign-off, run 33)
     - +5.4 ps (sign-off, run 43)
   * - Hold, fast corner
     - +4.8 ps in both modes (sign-off, run 33)
     - +4.2 ps in both modes (sign-off, run 43)

Revision B's clock insertion delay differs from revision A's, since its tree is built again, so rebalance
the tile's tree when you change revision. The pins, port budgets, registers and scan chains are the same.

Known limits
------------

Both revisions are signed off: revision A by run 33 (commit 8ec84f7), revision B by run 43 (commit
72f560e), whose figures above are those of revision B. Revision B's tree delays the clock of the packer's
plan registers by about 25 ps against their neighbours, its ECO gave three gated clock leaves a second
driver for their slew at the typical corner, and its threshold voltage swaps slowed 53 clock buffers above
registers of failing paths, none of them above a port register, so these stay inside the block and change
none of its pins, budgets or the tile's tree.

- The design has 88,396 cells after synthesis (run 33) against the specification's estimate of 50,000.
- The forced flush that keeps the used-entry pool from filling chooses its queue by size class, exact up to
  7 pending elements and then one class per power of two, so the queue written out holds at least half as
  many pending elements as the largest, not always the most. The choice affects which queue's used index
  moves early and how many entries each flush frees. Notifications still follow ``max_packets`` and
  ``max_usecs``.
- Power, drop and the timing of paths through the SRAMs rest on the SRAMs' estimated power and typical-only
  timing views (see Power and Views).
