Design review
=============

The plan was reviewed against the specification before any design work, by reviewers who had no part in it
and who each worked concrete cases through it. A second review of the plan and the specification added cases
S1 to S5. The table keeps every case that held, its severity, the fix, and the test or run that covers it.
Bench runs are named by their ``+test`` argument (:doc:`verification`).

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A first buffer at offset 24 puts ``num_buffers`` (header bytes 10 and 11) in line 1, which left as a
       data line before the count was known. At offset 21 the field straddles lines 0 and 1.
     - high
     - The packer holds the line that contains the low byte of ``num_buffers`` (line 0 for offsets up to 21,
       line 1 for 22 to 31) until the last buffer is known. The high byte is always zero, since a frame uses
       at most 64 buffers, so at offset 21 line 1 goes in place.
     - ``offsets``, ``latency``
   * - R2
     - Two 64-byte frames of one queue with ``max_packets`` 2 read the counters at the last beat and wrote
       them nine cycles later, so the second started from a stale count, missed its notification and linked
       the queue into the timer wheel twice.
     - high
     - One update stage for every writer of the counters, read two cycles ahead, with forwarding from the
       update and write-back stages.
     - pipeline model; ``coalesce``
   * - R3
     - With ``max_packets`` 1 and ``dma_wr_ready`` low, the used-index write waited in the output register
       while ``ntf_`` completed, so the driver read the old index and slept.
     - high
     - ``ntf_valid`` rises only after the covering used-index write is accepted on ``dma_wr_``. The
       integration notes state the DMA engine's visibility rule.
     - message model; ``coalesce``
   * - R4
     - A single 64-byte frame with ``max_packets`` 1 took 12 to 14 cycles to its used element, against 11.
     - high
     - Staging bypass from the assembly register to the read register, early release with a sequence gate
       in the arbiter, and short frames send their header line in place.
     - ``latency`` (figure ``used_latency_cycles``)
   * - R5
     - A free list linked in UP1 needs three accesses per buffer, which loads UP1 to 100% and slows 64-byte
       frames.
     - medium
     - The free list is a 256-bit map in flip-flops.
     - ``short``
   * - R6
     - ``core_rst_n`` at beat 20 of 48 dropped the readies two edges late, took two beats in reset and lost the
       prefetcher's credits.
     - high
     - Readies and valids are forced low from the synchronizer output. ``core_rst_n`` is defined as the reset
       of the link partners too. Reset lengths and behaviour are in :doc:`interface`.
     - ``core_reset``, ``resets``
   * - R7
     - Software wrote queue sizes early in the table walk, which then erased them, and a resize during a
       frame was overwritten by the commit of a stale PS1 word.
     - high
     - Queue enables and sizes live in flip-flops that only software writes. Table accesses end with SLVERR
       during reset and walk, and ``STATUS.core_ready`` shows the end of the walk.
     - ``regs``
   * - R8
     - A 9000-byte frame into 32-byte buffers needed about 282 buffers, filled the pool with its own
       entries and stopped every queue.
     - high
     - A per-frame buffer limit (default 32, at most 64), and a frame starts only with that many free pool
       entries. Forced flushes count released entries only.
     - ``errors``
   * - R9
     - M8 and M9 straps drawn as supply pins change length when the north strip goes, so the pin comparison
       of the two revisions shows them moved.
     - medium
     - Supply pin shapes are drawn only inside revision B's outline in both revisions.
     - pin comparison of both revisions (not yet run)
   * - R10
     - Three data beats plus about 0.31 used-ring beats per 64-byte frame cannot hold one frame every three
       cycles, and the first 1514-byte goal hid the used-ring share.
     - high
     - Goals of at least 990 beats per 1000 cycles, at most 3.57 cycles per 64-byte frame with the used-ring
       share and at most 3.00 without it. :doc:`plan` states the arithmetic.
     - ``workload``, ``short``
   * - R11
     - Revision B with repair buffers kept starts at 57 to 63% utilization, and its aspect is 20:9, not 2:1.
     - medium
     - Starting utilization is measured on the synthesized netlist with scan flops in both revisions, and
       only clock-tree buffers are removed for revision B.
     - floorplan check, revision A (revision B not yet built)
   * - S1
     - A 64-byte frame at offset 0 with ``max_packets`` 1 sends line 0 in place, which was its last header
       line and released the used entry. With line 1 stalled in the output register, the arbiter could send
       the used element and index before line 2.
     - high
     - The arbiter holds each used-ring beat until its frame's last line of any kind has entered the output
       register. Releases stay in frame order.
     - message model; ``stalls``
   * - S2
     - A queue disabled and enabled again for a reloaded driver kept its old cached descriptors and released
       entries, so the next frame went to a freed buffer and old entries reached the new ring.
     - high
     - Disable is a stop: frames in flight finish, released entries are published with a notification,
       cached and late descriptors are discarded with their credits, and ``QUEUE[q].idle`` tells software
       when it may reconfigure.
     - ``regs``
   * - S3
     - ``cfg_rst_n`` alone reset the ring sizes that pending used-ring writes still need, so five elements
       went to slot 0.
     - high
     - ``cfg_rst_n`` clears only the queue enables, and ring sizes reset with ``core_rst_n`` alone.
     - ``cfg_reset``
   * - S4
     - A forced flush that zeroed the pending count lost the notification that the timer would have raised.
     - high
     - A forced flush leaves the frame count and the timer unchanged, and every notification comes with a
       used-index write even when the index has not moved.
     - message model; ``coalesce``
   * - S5
     - Three-beat (68-byte) frames took two staging words each, which capped the stream at 0.75 beats per
       cycle once a DMA stall had built a backlog.
     - medium
     - A staging word holds beats by ring position, so one word can hold the last beat of a frame and the
       first of the next.
     - ``odd``

Cases found during the work
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - After ``core_rst_n`` the units left reset one cycle before the walk ended their port gating. The
       ingress and the descriptor cache took the beat and the descriptor offered during the walk while the
       port's ready was still low, so frame boundaries shifted and one frame was written into another's
       buffer.
     - high
     - Each unit sees its partner's valid or ready only while its port is enabled, on all four core
       interfaces and the register interface.
     - ``resets``, ``minreset``
   * - W2
     - The 1,280 per-queue enable and ring-size flip-flops on ``cfg_clk`` made the single ``cfg_clk`` scan
       chain about 1,450 long against about 800 for the ``core_clk`` chains.
     - medium
     - The per-queue flip-flops run on ``core_clk``, written one core cycle after the register engine's
       store.
     - chain report of run 25 (15 chains of 1,711 or 1,712 flops, one of 317)
   * - W3
     - The first synthesis gave 130,000 cells against the plan's 50,000 and the ceiling of 100,000.
     - medium
     - The completion side was cut to a third, each context keeps one held line, and ``NUM_CTX`` is 4. The
       forced flush now picks its queue by size class, within a factor of two of the largest.
     - run 09
   * - W4
     - A packer that looks up another queue's descriptors in every cycle can hold an intake store back until
       the frame's buffer wait runs out.
     - low
     - Not fixed. The packer leaves at least one cycle in three free of lookups, so the store proceeds.
     - ``errors`` (sixteen stores while the packer looks up two queues)
   * - W5
     - Synthesis maps every constant 0 to one tie cell, so one net reaches 165 flop inputs across the die and
       its slew reaches 5.2 ns.
     - medium
     - The scan stage gives every constant input a tie cell of its own beside it (164 tie-low and 6
       tie-high cells, run 30).
     - sign-off ``electrical``, run 28; ``electrical`` passes from run 31
   * - W6
     - No stage repairs hold in the shift mode, since each times the functional mode, where ``scan_en`` is held
       at 0. ``scan_en`` reaches some scan enables 35 ps early.
     - medium
     - Hold of the shift mode is repaired in a stage of its own after the tree, limited to paths that only
       the shift mode times (run 30), and followed by a slew repair of the same mode (run 31).
     - sign-off ``slack``, run 28; sign-off ``electrical``, run 30
   * - W7
     - Swaps made by ``repair_timing`` on a routed database left 580 nets whose wires no longer reached their
       pins, which the router's own report does not show.
     - high
     - The ECO stage applies its swaps to a fresh copy of the routed database, and the final stage fails when
       a net with two or more pins has no extracted parasitics.
     - run 27, sign-off ``lvs`` and ``parasitics``, run 28
   * - W8
     - Revision B's floorplan left revision A's dummy-load inverters on the clock nets, and the tree builder
       stopped on them.
     - medium
     - The floorplan script removes them with the tree buffers.
     - run 29
   * - W9
     - ``extract_parasitics`` rewrites the routed wires that it reads. Detailed routing after it in the same
       session began with 3.9 million violations.
     - high
     - The ECO stages extract in a session of their own and edit a database read from file, and the final
       stage writes its views before it extracts.
     - trial of the buffer ECO, run 31
   * - W10
     - The buffer ECO's detailed routing on revision B stopped with DRT-1231 on scan enable pins of SDFHx1
       that untouched nets reach. The pin's M2 strap crosses the edge of a router window near one end, and
       its access point lies at the other. Unrouting the named net, then every net of the cells beside the
       new ones, met the same stop on other scan enable pins, and so did a free site around each new cell.
       Run 59 (revision A) stopped in a new session on the round's database as in the round's own, on
       the same pin, whose cell and neighbours within 3 um the round had not touched: the stop comes from
       the wires that the database keeps, not from the round's session.
     - high
     - On the first stop the round unroutes every net on that pin name of the cell's family (1,052 scan
       enable nets) and routes again; later stops unroute the named net, and the sixth every signal net.
       In run 35 one round stopped five times, on SE, SI and D pins of SDFHx1, and the sixth attempt ended
       with 5,079 router violations, counted in the stopped session (W16). The rounds of both revisions now
       run every attempt after the first in a session of its own, with every signal net unrouted (W16).
       Routing every signal net again there cleared revision B's round (run 38), but moved setup from -2.8
       to -11.2 ps, which threshold voltage swaps then closed (W18, run 40).
     - trial of revision B, run 31; runs 32, 35, 37, 38, 40
   * - W11
     - The buffer ECO timed every net that its edits made or changed with no wire (EST-0027), since the
       session read extracted parasitics and no estimate. Its setup repair on revision B read -5.0 ps where
       routing then gave -39.1 ps, through a buffer copy that drove 12 loads over a 55.6 ps wire.
     - high
     - The session estimates every net from the placement first and reads the extracted wires over the
       estimates, so that only changed nets carry an estimate. Trial on revision B: -3.8 ps estimated
       against -7.3 ps routed, then +2.9 ps after round 2.
     - run 33
   * - W12
     - After a round routed revision B's 1,036 scan enable nets again (W10), the router ended with 11 shorts
       and two spacing violations, and the stage failed.
     - medium
     - A round that ends with router violations routes every signal net again on its kept guides once
       before it fails.
     - run 33
   * - W13
     - Revision B's plan registers (``u_packer.next_plan``) were launched from the other half of the register
       tree, 70.5 ps after their capture clock at global route (34.0 ps of it credited as common path), and
       held global route at -32.6 ps.
     - high
     - Revision B's tree stage hangs them on a BUFx2 of their own on each of their 88 leaves (+25.4 ps).
       Global route then read -10.8 ps, with the plan registers no longer the bulk of the misses.
     - run 34
   * - W14
     - The buffer ECO's repairs on revision B kept splitting the loads of one routed net (``place5631``, 17
       to 18 buffer loads, 46 to 51 fF), whose changed net the session then timed on its placement estimate
       (49.7 ps of wire delay against 76.2 ps extracted). Rounds read -20.1, -49.8, -37.8 and -42.0 ps at
       their start while each repair estimated about 0.
     - high
     - Closed by the later approach, not by a fix of the estimate. A trial that estimated changed nets at
       M2's resistance and capacitance went from -20.1 to -26.7 and -10.3 ps, but stalled at -9.9 ps on a
       plan path with a 74.6 ps repair wire. Revision B's global route stage then repaired on scaled wire
       capacitance (W15), and each ECO round ends with threshold voltage swaps timed on the routed
       extraction (W18). In runs 42 and 43 the third round found nothing to repair, and setup ended at
       +5.4 ps. The estimate on changed nets still reads low, so the swaps are timed on extraction.
     - runs 34, 43
   * - W15
     - Global-route estimates with the platform's layer values read revision B's near-critical endpoints
       12.0 ps better at the median than the routed extraction (8.5 ps of spread), so global route's repair,
       which aims at a 15 ps margin, left detailed routing at -29.1 ps (run 34).
     - high
     - Revision B's global route stage repairs a second time on estimates with the layers' capacitance
       x1.07. Detailed routing then read -11.7 ps (TNS -34.8 ps) where global route read -12.4 ps. Revision
       A keeps the platform's values, since its sign-off stands on them.
     - run 35
   * - W16
     - A routing attempt after a DRT-1231 stop, in the same session, starts from the stopped attempt's
       markers. Routing every signal net of revision B again in the stopped session held exactly the 502
       violations that the stopped attempt had counted, through 60 iterations, on ordinary nets along the
       south and east edges.
     - high
     - After a stop, or with violations left, a round unroutes every signal net, writes the database and its
       guides, and routes it in a session of its own (``flow/eco_reroute.tcl``), which routed all 120,773
       nets of revision B to 0 violations in 57 minutes (run 38). Revision A's rounds kept the same-session
       retries until run 53, whose round 1 stopped four times and held 1,433 violations through its last
       attempt; they now take the same path. Run 54's round 1 stopped at the same pin, and a session of its
       own routed every signal net to 0 violations in 34 minutes (setup +4.9 ps, +9.0 ps after one swap).
     - runs 37, 38, 53, 54
   * - W17
     - An ECO round that only sized up a driver with ``replace_cell`` stopped at its setup repair with
       EST-0104 (inconsistent parasitics state): nothing had updated the estimator after the resize, as the
       hold buffers' insertion does in a round that places them. A timing query between the two did not
       clear it.
     - high
     - Revision B's rounds that place no buffer estimate every net from the placement and lay the extraction
       over it again before the repair. Probe on run 38's round-1 database: the repair then ran (-11.2 to +5.8 ps on its
       estimates). ``flow/eco_route.tcl`` does the same for both revisions.
     - run 38
   * - W18
     - A full reroute of revision B moved setup by about 8 ps (-2.8 to -11.2 ps, run 38), on the packer's
       plan paths, whose data cells were all SLVT already, so the data cell swaps alone stopped at -11.2 ps.
       Each further buffer round would need another full reroute, with the same spread.
     - high
     - Revision B closes each routed round by threshold voltage swaps alone, which keep every pin and wire:
       clock buffers first (``flow/revb_swap.tcl``: slower on the capture side of a failing register, faster
       on its launch side, above no port register or macro, kept only where TNS improves and hold stays at
       5 ps), then the ECO stage's data cell swaps. Run 40: 26 clock-side swaps took -11.2 to -9.4 ps
       (TNS -142.8 to -12.0 ps), 24 data cell swaps to +0.4 ps, hold +5.9 ps, and the next round found
       nothing to repair. Revision A's routed rounds close by the data cell swaps alone.
     - run 40
   * - W19
     - One gated clock leaf of revision B (``u_coalesce.g_job[1].job_clk``, a BUFx12f with 18 registers)
       read 64.3 ps at the typical corner after detailed routing (run 35) and 62.0 ps in sign-off after the
       ECO (run 40), over the specification's 60 ps, though the tree stage had met 60 ps at the slow corner
       on placement estimates. Its wire sets the slew: a faster driver took it only to 60.8 ps.
     - high
     - Each ECO round of revision B lists the register clock nets over 55 ps at the typical corner on its
       input (``flow/revb_clock_slew.tcl``) and gives each a copy of its driver for the eastern half of its
       registers, so the tree keeps its depth; the clock swaps keep a slower buffer's loads within 60 ps at
       the slow corner, and the stage fails where a pin stays over 60 ps. Run 41: the three
       nets listed (65.3, 58.5 and 55.5 ps) were split, and the worst pin read 53.1 ps after routing; run 41
       has no final database for W20. Run 42 split the same three nets and signed off at 54.1 ps.
     - runs 40, 41, 42
   * - W20
     - A later ECO round of revision B read ``6_1_grt.guide``, as every round of ``flow/eco_route.tcl`` does,
       so the guides that it wrote for its full reroute had none for the nets that earlier rounds had made.
       The router left those 23 nets (run 41: 19 hold buffer nets and the split clock nets) without a wire
       and without a violation, the rounds timed them on placement estimates, and only the final stage's
       extraction count caught them.
     - high
     - Later rounds of both revisions read the previous round's guides, and a routed round fails where a
       signal net with two or more pins has no wire (``flow/eco_wires.tcl``, seen to fail on run 41's round-2
       database). Run 42: every signal net had a wire after each of its two routed rounds (120,577 and
       120,578), and the final stage extracted them all.
     - runs 41, 42
   * - W21
     - Revision B's hand-off timing at the slow corner, with ideal edges at both clock pins and no driving
       cell on them, misses setup by 3.7 ps from ``cfg_clk`` to ``core_clk`` (``status_queue[0]`` to
       ``u_coalesce.status_stored``, launched at 497.8 ps of ``cfg_clk`` insertion, captured at 399.3 ps of
       ``core_clk``'s, whose means are 476.5 and 452.3 ps). Sign-off passes the path (+9.6 ps), since its
       constraints drive each clock port with a BUFx4 and ``core_clk``'s larger pin load puts its edge
       13.4 ps later. Run 40's hand-off read +2.6 ps on the same crossing.
     - high
     - Revision B's crossing stage (``flow/revb_xclk.tcl``, after its ECO) times the paths between the two
       clocks with the clock ports undriven and swaps the data cells of the worst one, from its end back,
       to a faster flavour until they meet the ECO's 5 ps margin. Run 43: two gates of that path went LVT
       to SLVT, and the crossings read +8.0 ps with the clock ports undriven; sign-off's figures did not
       move. Balancing the two trees with ideal pins at the tree stage would address the cause (``cfg_clk``'s
       mean insertion 24 ps after ``core_clk``'s at the slow corner); left for a run that changes the tree.
     - runs 42, 43
   * - W22
     - Revision B's global route stage ran two repairs, the stage's own on the platform's layer values and
       then the calibrated one (W15). On release 1.1's tree (run 55), the incremental route after the first
       repair stopped with GRT-0116, though the first route had no overflow, and wrote no congestion report.
     - high
     - Revision B's stage runs only the calibrated repair, from the shift database, and routes every net
       again when the incremental route leaves congestion. Run 56 reached -29.0 ps with no overflow, its
       incremental route clean. Its hold repair (550 buffers) took setup from -20.6 ps to -29.0 ps, with
       hold buffers on the paths into the context store's held-line read registers (``held_read_data``), whose capture clock
       arrives about 70 ps before their launch clock.
     - runs 55, 56
   * - W23
     - The flow's cell list keeps every SDF cell out of the repairs, so no repair could size or swap a scan
       register. On revision B's global route of run 56, the worst paths started at the context allocation
       queue's registers (SDFHx1 LVT, 80 ps from clock to output) and ran through 27 SLVT cells into the
       descriptor cache, so the repair stopped at -20.6 ps.
     - high
     - Revision B's global route stage frees the SDFH cells for its repairs, runs its hold repair within
       the setup margin and repairs setup again after it. Run 58 changed 57 scan registers (to SLVT, six to
       SDFHx4 and six to SDFHx2) and 22 hold buffers went in where run 56 placed 550; global route ended at
       -23.1 ps with six failing endpoints (TNS -45.7 ps), and detailed routing at +2.2 ps.
     - runs 56, 58
   * - W24
     - Revision B's global route stage took congestion after its incremental route from the router's
       GRT-0115 line and then read the congestion report, which that route does not write. Run 56 never
       took the branch; run 58's first attempt failed there.
     - medium
     - The stage prints the report only when it exists, routes every net again either way, and takes a
       report left by the incremental route as congestion too. Run 58's second attempt took the branch and
       routed every net with no overflow.
     - run 58

Cases that were checked and found to close: the macro row width (about 200 um of columns in 330 um), the
south and west pin counts against the edges and revision B's shorter west edge, stage timing at 941 ps
including the SRAM read, SRAM port load (at most about 0.8 accesses per cycle), and scan chain length.

Release 1.1
-----------

The frame-drop ECO of release 1.1 (:doc:`plan`, Release 1.1) was reviewed in the same way before its work
began. The review found no functional fault in the change itself. The cases below were fixed in the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A new SDFHx1 placed over removed fill blocks M2 where 1.0's M2 wires of other nets run, so those
       nets short and must be routed again. Revision B's router stopped on DRT-1231 at untouched scan
       enable pins in every 1.0 ECO round, and its recovery routes about 1,036 nets or all of them (run 38
       moved untouched paths from -2.8 to -11.2 ps). A ceiling of a few tens on ``nets_rerouted`` then
       fails, and repair limited to new cells cannot recover.
     - high
     - New cells go only on sites where none of their M1, V1 and M2 shapes comes within 36 nm of a 1.0
       wire, the fewest M2 wires above first. The edit is tried on a copy before the ceiling on
       ``nets_rerouted`` is set. Sizing and threshold voltage swaps are allowed on any path.
     - Run 46 (trial on revision A's routed database): all 28 cells on such sites, none with an M2 wire
       above it, 67 nets to route. Closed without a routed result: release 1.1 is now laid out again from
       its RTL (F1 to F10), and the ECO's scripts stay in ``eco/`` as they ran at commit 1d69dc8.
   * - E2
     - Release 1.0 of both revisions takes about seven hours from a clean checkout (run 44). The patched
       synthesis, two edits with routing, two final stages and two more sign-off runs, run one after
       another for memory, bring it to about 8.5 hours, past a session's end, and an edit without a hash
       would be redone.
     - high
     - The patched synthesis (``make eco-synth``) and each revision's edit, repair and final stages
       (``make frame-drop``) are make stages kept by the content of their inputs. A clean-checkout run
       takes two sessions, and its record names the parts.
     - Carried to the new layout: the clean-checkout ``make signoff`` of both revisions has not run.
   * - E3
     - Revision B's 1.0 configuration proves through ``[frozen]`` that it carries revision A's netlist. A
       1.1 table that starts from revision B's 1.0 database loses that link, and chains relinked by place
       in each revision give scan orders that functional-mode equivalence does not see.
     - medium
     - One edit list, which finds every object by register name and relinks each new flip-flop behind a
       named sibling, is applied to both revisions. A second configuration of revision B checks
       ``frozen`` (logic, pins) against revision A's 1.1 database, and revision B's scan shift uses
       revision A's 1.1 chain list (``make eco-checks-b``).
     - Closed without a run: revision B's 1.1 layout is built by its own flow from revision A's new netlist.
   * - E4
     - The new path from ``core_clk`` to ``cfg_clk``, repaired only in sign-off's view (clock ports driven
       by a BUFx4, which puts ``core_clk`` 13.4 ps later), can hold less than the late bound of 1.0's
       window (16.9 ps in revision A, 8.0 ps in revision B) with the ports undriven, so the published
       clock pin window becomes wrong.
     - medium
     - The repair stage times each 1.1 database with the clock ports undriven at both corners, both ways,
       for setup and hold, puts hold buffers on new paths until the window's late bound holds, and fails
       where any of the four figures is short of 1.0's window. ``clocks.txt`` and the integration notes
       are written again from 1.1.
     - Carried to the new layout: the window is measured again by ``make handoff`` on both new layouts,
       which have not been built yet.

Faults found at the ports
-------------------------

A verification of release 1.1 at the ports (at ``NUM_CTX`` 4 and 12) found the faults below after the plan
and RTL were complete. Each has a test in the bench that failed before its fix (:doc:`verification`, run 48).

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - ``BUFFER_LIMIT`` 1, a 33-byte buffer at line offset 25, a 100-byte frame: the held ``num_buffers``
       line is also the frame's last line, its store and read-back meet in one cycle, and the context
       returned its previous line, so a stale or power-up line was written.
     - high
     - ``rxp_ctx`` forwards a line being stored to a read-back of the same context in that cycle.
     - ``offsets``
   * - F2
     - A frame of q taken while every context is busy, then q disabled (or ``QUEUE_COUNT`` lowered, or
       ``cfg_rst_n``): the ingress judged the queue when the beat left its register, and the descriptor
       cache and ``idle`` saw only contexts, so the frame was dropped and q's credits came back.
     - high
     - The ingress judges each beat in the cycle after its handshake from copies of the enables and
       ``QUEUE_COUNT`` one cycle old, and keeps the verdict; a first beat waiting in the ingress keeps the
       queue's descriptors and holds ``idle`` at 0.
     - ``queues``, ``errors``, ``resets``
   * - F3
     - Frames dropped for an idle, disabled queue wrote back ``PS1`` and ``PS2`` as read at their entry,
       undoing a software write made in between.
     - high
     - A frame dropped at its first beat reads and writes no ``PS1``; every frame adds its count to
       ``PS2`` as the table holds it at the frame's end.
     - ``queues``
   * - F4
     - ``TICK_CYCLES`` 0, 1 or 2: the wheel took an arm only with no tick pending, so no timer started.
     - high
     - Values below 4 act as 4, and walks and arms take turns.
     - ``coalesce``
   * - F5
     - ``POOL_LOW`` 1 with ``BUFFER_LIMIT`` 44: the free count sat between the flush threshold and the
       packer's room, and the stream stopped for good. The same after ``BUFFER_LIMIT`` was raised under a
       frame that had started, which then needed more entries than were reserved at its start.
     - high
     - Forced flushes also run while the packer waits for pool room, for the frame in setup and for a
       frame under way.
     - ``queues``
   * - F6
     - A queue whose pending elements hold every buffer that its driver can post, with ``max_usecs`` 0 and
       ``max_packets`` not reached, was never published.
     - high
     - A frame dropped or cut because no buffer came publishes its queue's pending elements with a
       notification.
     - ``errors``
   * - F7
     - A ``COUNTERS`` write cleared the queue's released list and owed count, so elements were lost.
     - medium
     - The write changes only the published index and the frame count.
     - ``coalesce``, ``resets``
   * - F8
     - A used-index write accepted while the queue's notification was on ``ntf_`` gave a second
       notification.
     - low
     - The merge also considers the entry on ``ntf_`` unless it is taken in that cycle.
     - ``offsets``
   * - F9
     - The synthesized netlist, simulated four-state with traffic, left ``dma_wr_valid``, ``ntf_valid`` and
       the AXI4-Lite readies unknown after reset: the coalescer's scan loaded unreset mirrors during reset.
     - low
     - The scan is held during reset and the cycle after it, and the entry is cleared while the walk runs.
     - ``make xcheck`` on the netlist
   * - F10
     - Frames over several buffers take about 4 cycles more for each buffer beyond the first, from the
       last beat to the first used element, where the specification's Known risks give 11 and the bench
       measured one-buffer frames only.
     - medium
     - None: the packer takes one buffer at a time behind a serial look-up, and the coalescer walks the
       released list through the pool. Listed in ``signoff/pending``.
     - ``latency`` (open)
   * - F11
     - Revision B's flow takes out revision A's repair and hold buffers and repairs again, where the
       specification's Revision B asks for revision A's signed-off netlist unchanged.
     - medium
     - None: kept whole, revision A's netlist missed setup by 42.1 ps at revision B's global route (run
       32). The plan states what revision B is, and the miss is listed in ``signoff/pending``.
     - Open
