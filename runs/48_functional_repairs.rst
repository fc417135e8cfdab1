Run 48: release 1.1's RTL with the repairs
==========================================

Release 1.1's register change went into the RTL (commit 77edd45), and a verification at the ports found ten
faults in it (design review F1 to F10). Each fault got a bench test first, written from the interface page,
and each test was run on the RTL before its repair. The repairs then went into seven units. Commits 77edd45
to aac49f7.

Tests on the RTL before the repairs
-----------------------------------

Each new test failed in its run, with every older check of that run passing before it::

    offsets   [9663] DMA write to line 0000000000000000 with no strobe                          (F1)
    errors    queue 40: 4 credits returned while its frame waited for the stalled DMA channel   (F2)
    queues    PS1[90] reads index 0 300 cycles after 34748 was written while the queue was idle (F3)
    coalesce  TICK_CYCLES 2: no notification of queue 40 within 200 cycles                       (F4)
    queues    [8976] stream stopped for 2000 cycles with 22 frames still to send, 0 of 240 elements published (F5)
    errors    [13818] queue 210: frame 13 of 40 found no buffer, and 1501 cycles later its 64 elements are not published (F6)
    coalesce  [13482] queue 220 idle with used index covering 0 of 1 elements                   (F7)
    offsets   [9756] queue 250: 2 notifications for two used-index writes that met on ntf_, expected one (F8)
    latency   FIGURE used_latency_cycles 28                                                      (F10)

The four-state run with traffic on the synthesized netlist of the RTL before repair F9 read ``dma_wr_valid``
unknown from cycle 269 and ``ntf_valid`` from cycle 270, and the AXI4-Lite readies from cycle 697. With the
repair it passed (1,383 cycles, all ten control outputs known).

Repairs
-------

.. list-table::
   :header-rows: 1

   * - Fault
     - Units
     - Repair
   * - F1
     - ``rxp_ctx``
     - A held line stored in the cycle of its own read-back is forwarded to the read.
   * - F2
     - ``rxp_ingress``, ``rxp_desc_cache``, ``rxp_regs``
     - The queue is judged at the first beat's handshake; a first beat waiting in the ingress keeps the
       queue's descriptors and ``idle`` at 0.
   * - F3
     - ``rxp_packer``, ``rxp_pstate``
     - No PS1 access for a frame dropped at its first beat; PS2 counts added at the commit to the table's
       word.
   * - F4
     - ``rxp_timer_wheel``
     - Ticks of at least 4 cycles; walks and arms take turns; an arm taken while the walk is behind.
   * - F5
     - ``rxp_packer``, ``rxp_coalesce``
     - Forced flushes also while the packer waits for pool room (``pool_wait``).
   * - F6
     - ``rxp_packer``, ``rxp_coalesce``
     - A frame cut or lost for want of a buffer is released marked, and publishes its queue.
   * - F7
     - ``rxp_coalesce``
     - A ``COUNTERS`` write keeps the released list and the owed count.
   * - F8
     - ``rxp_coalesce``
     - The merge also takes the entry on ``ntf_`` unless it is popped in that cycle.
   * - F9
     - ``rxp_coalesce``
     - The mirror scan is held during reset and the cycle after, and the entry clears while the walk runs.

F10 has no repair. A scratch measurement over 1,400 frames with every buffer cached and both output
channels ready gave these cycles from the last beat to the first used element:

.. list-table::
   :header-rows: 1

   * - Buffers
     - Mean
     - Worst
   * - 1
     - 9.6
     - 11
   * - 2
     - 13.7
     - 19
   * - 3
     - 16.4
     - 24
   * - 4
     - 18.9
     - 28

The packer commits a frame only after its last buffer is taken, and each further buffer costs a serial
descriptor look-up of about four cycles; the coalescer then reads only a lone release's head element early
and walks the rest of the list through the pool. Even with a commit as early as for one buffer, two-buffer
frames would need about 12 cycles, so meeting 11 needs both the packer's look-ups and the coalescer's walk
rebuilt. The figure stands in ``signoff/pending``.

Sign-off function checks
------------------------

``signoff run signoff/senlis_rxp.toml --only lock,design,bench,coverage,mutants -j 14`` on aac49f7::

    PASS  bench        16 of 16 items passed, 52 s
    PASS  coverage     3 of 3 items passed, 60 s
    PASS  mutants      2 of 2 items passed, 376 s
            note: survivor 10 (all): rtl/rxp_used_pool.sv:274: '(fifo_count != 2'd2) && group_taken[group]' stuck at 1
            note: survivor 19 (all): u_packer.push_first[44] stuck at 0 in 'memwr_v2'
            note: survivor 21 (all): rtl/rxp_ingress.sv:189: u_ingress.skid_queue[0] inverted in 'skid_queue == status_queue'
            note: survivor 103 (control): rtl/rxp_regs.sv:421: 'start_table && !cfg_rst' stuck at 1
    figures: bench_stream_beats_per_kcycle=994 bench_short_cycles_x100=341 bench_short_used_beats_x100=41 bench_used_latency_cycles=28 bench_odd_frame_beats_per_kcycle=1000

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 33)
     - Run 48
   * - Mutants, all / control
     - 29 of 30, 19 of 20
     - 27 of 30, 19 of 20 (aac49f7); 29 of 30, 19 of 20 (0040a76)
   * - Coverage, lines / branches
     - 99.5%, 99.0%
     - 99.6%, 99.2%
   * - Simulation of the twelve runs
     - 23.6 s
     - 22.4 s (beside the mutant runs, so not comparable)
   * - Latency figure
     - 11 (one-buffer frames only)
     - 28 (one-buffer frames 11)

Survivors 10 and 21 were new. Two tests of the ``queues`` run were added for them (commit d54023b): ``idle``
of a queue whose first beat waits in the ingress skid and of its bit-0 neighbour, and 256 one-beat frames at
``max_packets`` 256 with ``POOL_LOW`` 0, which must give exactly one used-index write. Each failed on a copy of
the RTL with its mutant applied by hand. The check again on commit 0040a76::

    PASS  bench        16 of 16 items passed, 63 s
    PASS  coverage     3 of 3 items passed, 71 s
    PASS  mutants      2 of 2 items passed, 440 s
            note: survivor 19 (all): u_packer.push_first[44] stuck at 0 in 'memwr_v2'
            note: survivor 103 (control): rtl/rxp_regs.sv:421: 'start_table && !cfg_rst' stuck at 1

29 of 30 and 19 of 20, as release 1.0. Survivor 19 changes a stored copy of an element that is never read
(no element is pushed while another waits, checked by a probe over all twelve runs), as for release 1.0.
Throughput figures are unchanged.

Layout
------

The placement of the RTL with the register change alone (commit 77edd45, four threads, run 47) met setup
within 0.3 ps, as release 1.0's did. Revision A's flow on the repaired RTL was started at eight threads on
commit aac49f7. Its synthesis ended in 357 s::

    1_synth: 87525 standard cells and 17 macros, area 29395 um2, 18411 flops (18407 scan, 4 reset synchronizer)

against 88,396 cells for release 1.0 (run 33). Placement then missed setup, where run 47's RTL without the
repairs met it within 0.3 ps::

    4_place_before: mode func WNS -194.7 ps TNS -44634.4 ps hold WNS -28.0 ps
    final |       4 |     219 |        8 |      3 |     8 |    +0.0% |  -79.934 |  -104204.2 |     -140.2 |      2 | ctx_alloc_drop$_DFFE_PP_/D
    4_place: mode func WNS -79.9 ps TNS -140.2 ps hold WNS -28.0 ps

The worst endpoint is the ingress's drop verdict, which repair F2 moved into the cycle of the first beat's
handshake: ``s_axis_tuser``, with its 376 ps input budget, now selects one of 256 queue enables and compares
with ``QUEUE_COUNT`` ahead of that register. Only two endpoints are left failing after repair. The flow was stopped in its clock tree stage.

The verdict was then restructured (commit after 0040a76, ``rxp_ingress``): a beat is judged in the cycle
after its handshake, from copies of the 256 enables and of ``QUEUE_COUNT`` one cycle old, for the input
register and the skid alike, and keeps its verdict while it waits. The select now starts at registers, as in
release 1.0, and the rule is unchanged. The function checks passed again::

    PASS  bench        16 of 16 items passed, 69 s
    PASS  coverage     3 of 3 items passed, 75 s
    PASS  mutants      2 of 2 items passed, 419 s
            note: survivor 19 (all): u_packer.push_first[44] stuck at 0 in 'memwr_v2'
            note: survivor 103 (control): rtl/rxp_regs.sv:421: 'start_table && !cfg_rst' stuck at 1

and ``make xcheck`` passed on the RTL and on its synthesis::

    1_synth: 88819 standard cells and 17 macros, area 29462 um2, 18678 flops (18674 scan, 4 reset synchronizer)
    XCHECK PASS: netlist build/senlis_rxp/1_synth.v, ready inputs x

The 267 more flops are the copies of the enables and ``QUEUE_COUNT``. Placement of this netlist (run 49,
``make place THREADS=8`` on commit f4da1f0) met setup within 1.3 ps, as release 1.0's did::

    4_place: 107973 cells, 14624 um2 of cells, 16503 um2 of macros, utilization 52.1%, SLVT 0.5% of cells
    4_place: mode func WNS -1.3 ps TNS -1.3 ps hold WNS -28.0 ps

Hold is repaired after the tree. The later stages have not run. ``make xcheck`` then passed on the RTL and on this netlist::

    XCHECK PASS: 10 control outputs known in all 1136 cycles after reset took effect, traffic included
    XCHECK PASS: netlist build/senlis_rxp/1_synth.v, ready inputs x

 Scan stitching followed; the later stages had not ended when this record was written.

Run 49's placed layout is in ``runs/49_place_a.png`` (written by the placement stage).
