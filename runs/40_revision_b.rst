Revision B to sign-off, runs 40 and 41
======================================

What ran
--------

#. ``make gds REVISION=B THREADS=8`` on commit fff5aa4. Revision A and revision B's stages through the
   threshold voltage swaps (``6_3_eco``, run 35, commit 398ed4f) kept their records; the buffer ECO, the
   final stage and the GDS ran again: 4,056 s (ECO 3,733 s, final stage 308 s, GDS 15 s), beside another
   build on the other seven cores.
#. ``signoff run signoff/senlis_rxp_revb.toml --record -j 6`` on the result, with no row for revision B
   left in ``signoff/pending`` (1,854 s; the command refuses ``--release`` and ``--record`` in one run).
#. Revision B's own checks at eight threads: ``compare-pins``, ``check-floorplan-b``, ``check-vt`` and
   ``check-clocks`` with ``REVISION=B``, ``scan-shift`` on revision B's final netlist, and
   ``checks-selftest``.
#. ``signoff run signoff/senlis_rxp_revb.toml --release -j 6`` on run 40's build, with revision B's clock
   slew row in ``signoff/pending``.
#. Run 41: ``make gds REVISION=B THREADS=8`` on commit 340e8d6, which splits the clock net that run 40's
   sign-off failed on (below). Its final stage failed, and run 40's build was put back for the hand-off.

Before it, two analysis sessions on a copy of run 38's round-1 database (its whole design routed again in
a session of its own, -11.2 ps) tried the change: data cell swaps alone stopped at -11.2 ps with TNS
-66.7 ps, since every data cell of the worst path (``ctx_alloc_queue[0]`` to ``u_packer.next_plan[61]``,
26 cells) was SLVT already, its launch clock arriving 57 ps after its capture clock.

The change (commit fff5aa4)
---------------------------

A full reroute moves setup by about 8 ps (run 38: -2.8 to -11.2 ps), and each buffer round on revision B
needs one, since incremental attempts stop on DRT-1231. Threshold voltage swaps keep every pin and outline,
so the routed wires and their extraction stay valid and need no routing. Revision B's rounds now:

#. route a round's first attempt in its session, and any later attempt with every signal net unrouted on
   the round's guides in a session of its own (``flow/revb_eco_route.tcl``, ``flow/revb_reroute.tcl``);
#. swap clock buffers (``flow/revb_swap.tcl``): for each failing endpoint, up to four buffers above its
   register's clock pin take a slower flavour and those above its launching register a faster one, each
   kept only where setup TNS improves, the worst slack does not fall and hold at the fast corner stays at
   5 ps or more; no buffer above a port register or macro, or above more than 64 cells, is touched; the
   driver of each pin over its slew limit takes a faster flavour;
#. run the ECO stage's data cell swaps (``flow/eco.tcl``, unchanged) on the result, in a folder whose inputs
   are the round's database and guides;
#. start the next round, which ends the stage when setup, hold and the limits are met.

Revision A's stages keep their inputs.

Results
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS / TNS, slow corner (ps)
     - Hold WNS, fast corner (ps)
     - Pins over their slew limit
     - Time
   * - Round 1 start (run 35's swapped database)
     - -2.8 / -4.6
     - -5.6
     - 17
     -
   * - Round 1 routed: 19 hold buffers, 6 drivers sized up, first attempt stopped on DRT-1231
       (``table_queue[1]/SE``), every signal net routed again in a session of its own, 0 violations
     - -11.2 / -142.8
     - +5.9
     - 1
     - 12 min, then 40 min
   * - 25 clock buffers slower (13 plan-register skew buffers BUFx2, 12 leaf buffers BUFx8, LVT to RVT),
       one driver faster for the slew pin; no launch-side swap was kept
     - -9.4 / -12.0
     - +5.9
     - 0
     - 4 min
   * - 24 data cells swapped (``flow/eco.tcl``)
     - +0.4 / 0.0
     - +5.9
     - 0
     - 4 min
   * - Round 2: nothing to repair; final stage
     - +0.4 / 0.0 (``shift`` +6,092.9)
     - +5.9 (both modes)
     - 0
     - 3 min, then 5 min

The final database has 120,421 cells, 62.2% utilization and 2.6% SLVT cells. The round's figures repeat
those of the analysis sessions on run 38's database exactly, so round 1 and its reroute repeated run 38.

Run 40's sign-off
-----------------

``SIGNOFF FAIL``: 28 checks passed, one failed, five not applicable (antenna, rebuilt, levels, faults,
record). Every timing, electrical, layout and function check passed, ``rtl`` among them (7 of 7), with
setup +0.381 ps and hold +5.851 ps. The failure::

    FAIL  clocks       14 of 16 items passed, 1451 s
            fail slew/func/TT: 61.993 ps (at most 60), u_coalesce.g_job[1].job_q[68]$_DFF_P_/CLK; 3 of 18555 pins over
            fail slew/shift/TT: 61.993 ps (at most 60), u_coalesce.g_job[1].job_q[68]$_DFF_P_/CLK; 3 of 18555 pins over

The three pins hang on one gated leaf, ``clknet_4_7__leaf_u_coalesce.g_job[1].job_clk``: a BUFx12f with 18
registers, none of whose buffers the ECO had swapped. A session with the typical corner alone and the
round's extraction read 62.0 ps there, as sign-off did; the same leaf read 64.3 ps on run 35's detailed
route, before any ECO, so the tree stage's slew target (60 ps at the slow corner, on placement
estimates) left it short once routed. A faster flavour of its driver took it only to 60.8 ps: the wire
sets the slew.

The five worst paths of ``core_clk`` in sign-off's own reports (``func``; slack in ns; setup at the slow
corner, hold at the fast corner)::

    setup  u_packer.next_plan[78]$_DFFE_PP_            0.0004
    setup  u_packer.next_plan[173]$_DFFE_PP_           0.0007
    setup  u_packer.next_plan[49]$_DFFE_PP_            0.0007
    setup  u_packer.next_plan[56]$_DFFE_PP_            0.0008
    setup  u_desc_cache.queue_tail[240][1]$_SDFF_PP0_  0.0009
    hold   u_coalesce.g_mirror[70].holding_q$_DFF_P_   0.0059
    hold   u_coalesce.g_mirror[118].holding_q$_DFF_P_  0.0061
    hold   u_ingress.assembly_low[74]$_DFF_P_          0.0061
    hold   u_coalesce.g_mirror[79].holding_q$_DFF_P_   0.0063
    hold   u_coalesce.g_mirror[145].owed_q$_DFF_P_     0.0067

``cfg_clk``'s worst were 50.6 ps of setup (``s_axil_rdata[6]``) and 14.9 ps of hold
(``u_regs.write_decode[8]``).

Run 40's release run
--------------------

``signoff run --release -j 6`` on the same build (commit 340e8d6), with the clock slew row in
``signoff/pending`` (committed in 690977d): ``SIGNOFF FAIL``, 29 checks passed (``record`` among them: 20 of
20 figures equal to those recorded above), and ``clocks`` failed on the same three pins, marked open with
the pending row's reason; 1,654 s::

    FAIL  clocks       14 of 16 items passed, 1332 s
            fail slew/func/TT: 61.993 ps (at most 60), u_coalesce.g_job[1].job_q[68]$_DFF_P_/CLK; 3 of 18555 pins over [open: ...]
            fail slew/shift/TT: 61.993 ps (at most 60), u_coalesce.g_job[1].job_q[68]$_DFF_P_/CLK; 3 of 18555 pins over [open: ...]
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL senlis_rxp_revb (not signed off): 29 passed; failed: clocks; not applicable: antenna, rebuilt, levels, faults

Own checks of run 40
--------------------

``compare-pins`` (972 signal pins and the supply shapes unchanged against revision A's run-33 database),
``check-floorplan-b``, ``check-vt`` (2.6% SLVT), ``check-clocks`` (port registers of ``core_clk`` -31.1
to +1.7 ps and of ``cfg_clk`` -37.7 to +13.1 ps of their clock's mean, limits 47.0 and 94.1 ps) and
``scan-shift`` on revision B's final netlist passed. ``checks-selftest`` failed at its last step: the
damage script walked from ``dma_wr_data[0]`` back through buffers and inverters only, and revision A's
final netlist reaches its register through a hold buffer (HB4xp67). With the walk taking hold buffers too
(commit 340e8d6) it passed, each damaged copy failing its check.

Run 41: the clock net split
---------------------------

Commit 340e8d6 lists, before each round, the register clock nets over 55 ps at the typical corner on the
round's input (``flow/revb_clock_slew.tcl``, the typical corner alone with the input's extraction), and the
round gives each a copy of its driver for the eastern half of its registers, before its setup repair. Run
41 (ECO stage 6,831 s, then its final stage stopped):

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS / TNS (ps)
     - Hold WNS (ps)
     - Register clock slew, typical corner
   * - Round 1 start: three nets split (18, 13 and 10 registers; 65.3, 58.5 and 55.5 ps), 19 hold
       buffers, 6 drivers sized up; first attempt stopped on DRT-1231 (``table_queue[1]/SE``), every
       signal net routed again in a session of its own, 0 violations
     - -2.8 / -4.6 before
     - -5.6 before
     - 65.3 ps before
   * - Round 1 routed
     - -16.4 / -337.7
     - +4.9
     -
   * - 53 clock buffers slower, one driver faster; 17 data cells swapped
     - -3.8 / -4.5 (SRAM write enable of ``u_desc_cache.u_slot_1``)
     - +4.9
     - 54.5 ps
   * - Round 2: one hold buffer (4.9 ps against its 5 ps margin), repair +5.5 ps on estimates; first
       attempt stopped on DRT-1231 (``u_coalesce.scan_disabled[0]/SE``), every signal net routed again,
       0 violations
     - -1.5 / -1.5
     - +3.5
     -
   * - One clock buffer slower; round 3 found nothing to repair
     - +5.0 / 0.0
     - +3.5
     - 53.1 ps

The split cleared the slew: 53.1 ps at worst. The final stage then stopped: ``23 of 120578 nets with two or
more pins have no extracted parasitics``. The 23 are the nets that round 1 made (19 hold buffer nets, the
three split clock nets and one more): round 2 read ``6_1_grt.guide``, as ``flow/eco_route.tcl`` does in
every round, so its guides, written for the full reroute, had none for them, and the router left them
without a wire and without a violation. Rounds 2 and 3 timed them on placement estimates, so their +5.0 ps
is no routed figure. Run 40 had needed no second round and so did not meet it. Commit 665514b makes revision
B's later rounds read the previous round's guides, and fails a round that leaves a signal net without a
wire (``flow/revb_wires.tcl``; it failed on run 41's round-2 database and passed on its round-1 database).
The stage has not been run with it.

In round 1 the data cell swaps' repair named ``u_packer.next_plan[61]`` at -0.6 ps as its worst, while the
SRAM write enable stood at -3.8 ps on the same database and extraction (two analysis sessions), so that
repair reported register endpoints only; the next round's check read the -3.8 ps and repaired it.

What stays open
---------------

- Revision B's clock slew at the typical corner (run 40, 62.0 ps against 60 ps on three pins): the split of
  run 41 cleared it, and the stage with the guide fix (commit 665514b) is the next run.
- Run 40's setup margin is 0.4 ps at the slow corner, on ``u_packer.next_plan[78]``; sign-off read the same.
- Each buffer round on revision B routes the whole design again, and run 41's two reroutes moved setup by
  -13.6 ps (-2.8 to -16.4 ps) and +2.3 ps (-3.8 to -1.5 ps); the swaps then closed both.
- The clock-side swaps change the arrival of up to 12 leaves' registers by a few ps; no port register is
  among them (``check-clocks`` and sign-off's port skew read the port registers).
