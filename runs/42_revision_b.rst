Revision B signed off, run 42
=============================

What ran
--------

#. ``make gds REVISION=B THREADS=8`` on commit 7d3bd0f, pinned to eight cores. Revision A and revision B's
   stages through the threshold voltage swaps (``6_3_eco``) kept their records; the buffer ECO, the final
   stage and the GDS ran again: ECO 6,899 s, final stage 284 s, GDS 13 s. A clean-checkout build ran on
   the other seven cores beside it (see the README).
#. ``signoff run signoff/senlis_rxp_revb.toml --record -j 6`` on the result, with ``signoff/pending``
   empty (1,722 s).
#. Revision B's own checks: ``checks-selftest``, ``compare-pins``, ``check-floorplan-b``, ``check-vt`` and
   ``check-clocks`` with ``REVISION=B``, and ``scan-shift`` on revision B's final netlist.
#. ``signoff run signoff/senlis_rxp_revb.toml --release -j 6`` on the same build, commit e6b5a6b.

The flow is that of run 41 (commit 340e8d6: the clock net split of design review W19) with the guide fix
of W20 (commit 665514b): a round after the first reads the guides that the round before it wrote, and a
routed round fails where a signal net with two or more pins has no wire.

ECO rounds
----------

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS / TNS, slow corner (ps)
     - Hold WNS, fast corner (ps)
     - Register clock slew, typical corner
   * - Round 1 start (run 35's swapped database): three clock nets split (18, 13 and 10 registers), 19
       hold buffers, 6 drivers sized up; first attempt stopped on DRT-1231 (``table_queue[1]/SE``), every
       signal net routed again in a session of its own, 0 violations, all 120,577 signal nets wired
     - -2.8 / -4.6 before
     - -5.6 before
     - 65.3 ps before
   * - Round 1 routed
     - -16.4 / -337.7
     - +4.9
     -
   * - 53 clock buffers slower (30 plan-register skew buffers BUFx2, 23 leaf buffers BUFx8, LVT to RVT),
       the slew pin's driver faster (``place15122``, BUFx4 to SLVT), then 17 data cells swapped
     - -3.8 / -4.5
     - +4.9
     - 54.5 ps
   * - Round 2: one hold buffer (``u_ingress.assembly_low[74]``, 4.9 ps against its 5 ps margin); first
       attempt stopped on DRT-1231 (``u_coalesce.scan_disabled[0]/SE``), every signal net routed again on
       round 1's guides, 0 violations, all 120,578 signal nets wired
     - +2.1 / 0.0
     - +4.2
     -
   * - No clock swap needed; 17 data cells swapped; round 3 found nothing to repair
     - +5.4 / 0.0
     - +4.2
     - 54.1 ps

Round 1 repeated run 41's round 1 figure for figure (-16.4 ps after its reroute, -3.8 ps after its swaps).
Round 2 now routed on round 1's guides, and the final stage extracted all 120,578 nets with two or more
pins. The final database has 120,425 cells, 62.2% utilization and 2.6% SLVT cells; setup in ``shift``
reads +6,095.1 ps.

Sign-off
--------

``signoff run --record``: ``SIGNOFF PASS``, 29 checks passed, five not applicable (antenna, rebuilt,
levels, faults, record; the record check writes the figures to ``runs/signoff.csv`` in a recording run).

.. list-table::
   :header-rows: 1

   * - Figure (sign-off's own report)
     - Limit
     - Run 42
     - Run 40
   * - Setup, ``func``, slow corner
     - 0
     - +5.39 ps
     - +0.38 ps
   * - Hold, both modes, fast corner
     - 0
     - +4.25 ps
     - +5.85 ps
   * - Register clock slew, typical corner
     - 60 ps
     - 54.1 ps (``u_coalesce.g_job[3].job_q[5]``), 0 of 18,555 pins over
     - 62.0 ps, 3 pins over
   * - Port register skew, ``core_clk``, slow corner
     - 47.05 ps
     - 31.6 ps
     - passed
   * - Port register skew, ``cfg_clk``, slow corner
     - 94.1 ps
     - 37.5 ps
     - passed
   * - Static drop, VDD / VSS
     - 3%
     - 0.76% / 0.68%
     - 0.76% / 0.68%
   * - Power, workload, typical corner (estimate)
     - none
     - 152.2 mW
     - 152.2 mW
   * - Wire length, vias
     - none
     - 966,070 um, 1,293,118
     - 966,026 um
   * - DRC, router violations
     - 0
     - 0, 0
     - 0, 0

The five worst paths of ``core_clk`` in sign-off's own reports (``func``; slack in ns; setup at the slow
corner, hold at the fast corner)::

    setup  u_coalesce.used_after_seq[3] -> dma_wr_strb[23]$_DFFE_PP_                   0.0054
    setup  u_coalesce.used_after_seq[3] -> u_coalesce.build_base[3]$_DFFE_PP_          0.0057
    setup  u_coalesce.used_after_seq[3] -> dma_wr_data[1]$_DFFE_PP_                    0.0058
    setup  u_coalesce.used_after_seq[3] -> dma_wr_data[12]$_DFFE_PP_                   0.0059
    setup  u_coalesce.used_after_seq[3] -> u_dma_arb.skid_data[11]$_DFF_P_             0.0073
    hold   u_coalesce.mirror_holding_data -> u_coalesce.g_mirror[70].holding_q$_DFF_P_  0.0042
    hold   u_coalesce.mirror_holding_data -> u_coalesce.g_mirror[118].holding_q$_DFF_P_ 0.0043
    hold   u_coalesce.mirror_holding_data -> u_coalesce.g_mirror[79].holding_q$_DFF_P_  0.0048
    hold   held_read_addr[45] -> u_ctx.g_context[2].addr_q[45]$_DFF_P_                 0.0049
    hold   u_coalesce.update_payload[19] -> u_coalesce.g_job[0].job_q[131]$_DFF_P_     0.0055

``cfg_clk``'s worst were 57.1 ps of setup (``s_axil_rdata[6]``) and 14.9 ps of hold
(``u_regs.write_decode[8]``). The five worst setup paths all start at one register and end at the DMA
write port's output registers and their neighbours: the worst path has moved from the packer's plan
registers (run 40) to the coalescer's used-ring sequence.

Release run
-----------

``signoff run --release -j 6`` on the same build (commit e6b5a6b, ``signoff/pending`` empty):
``SIGNOFF PASS``, 30 checks passed, ``record`` among them (20 of 20 items equal to the recording run's),
1,697 s::

    PASS  clocks       16 of 16 items passed, 1392 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS senlis_rxp_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults

Own checks
----------

Each own check passed on run 42's build, at six threads, with no stage rebuilt:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Time
   * - ``checks-selftest``
     - each damaged copy failed its check
     - 132 s
   * - ``compare-pins``
     - 972 signal pins and 64 supply pin shapes, none moved, against revision A's run-33 database
     - 3 s
   * - ``check-floorplan-b``
     - utilization 55.36% (target 55.6%), aspect 2.2222, outline, halos, pins, supply pins, layers
     - 5 s
   * - ``check-vt REVISION=B``
     - SLVT 2.6% of 120,425 cells (limit 28%)
     - 4 s
   * - ``check-clocks REVISION=B``
     - port registers of ``core_clk`` -31.6 to +2.8 ps of its mean (limit 47.0 ps), of ``cfg_clk`` -37.5 to
       +12.5 ps (limit 94.1 ps)
     - 48 s
   * - ``scan-shift`` on revision B's final netlist
     - 16 chains (two of 1,214 flops, 13 of 1,215, one of 328 on ``cfg_clk``) return the 56-bit pattern
       after exactly their lengths
     - 85 s

What stays open
---------------

- Hold at the fast corner is +4.2 ps, under the ECO's own 5 ps margin but over the specification's 0:
  round 2's reroute took it from +4.9 to +4.2 ps, and the stage ends once hold is at 0 or more, so no
  later round adds a buffer for it.
- Each buffer round on revision B still routes the whole design again: round 1 moved setup from -2.8 to
  -16.4 ps and round 2 from -3.8 to +2.1 ps, and the swaps closed both.
- The hand-off of run 42's build (``make handoff``) reads -3.7 ps of setup at the slow corner from
  ``cfg_clk`` to ``core_clk`` with ideal edges at both clock pins, on ``status_queue[0]`` to
  ``u_coalesce.status_stored``; sign-off, whose constraints put a BUFx4 on each clock port, passes it with
  +9.6 ps (design review W21). The tile must lead ``cfg_clk`` by 3.7 to 37.3 ps (integration notes).
- The better fix for W19 lies at the tree stage (a routed-slew margin for revision B's leaves); the ECO's
  split stands in for it.
