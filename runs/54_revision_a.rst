Revision A of release 1.1, run 54
=================================

Run 54 finished revision A of release 1.1 from run 53's routed database (``6_3_eco.odb``, kept in the build
folder), with the ECO stage's later routing attempts in a session of their own (commit 7d88a1b), eight
threads: ``make eco-route THREADS=8``, ``make gds THREADS=8``, then ``signoff run signoff/senlis_rxp.toml
--record -j 6`` beside revision B's first stages. Every stage up to ``6_3_eco`` kept run 53's database, since
its inputs were unchanged.

ECO
---

Round 1 placed and sized the same cells as in run 53. Its first routing attempt stopped again on DRT-1231
at ``table_write_data[57]``'s scan enable pin, after four minutes. The round then unrouted every signal net
and ended; a new session routed all of them on the round's guides, in 34 minutes, to no violation::

    6_4_eco_1: scene func       setup WNS      8.0 ps TNS          0.0 ps, hold WNS    -8.5 ps TNS       -8.5 ps
    6_4_eco_1: scene func_fast  setup WNS    226.9 ps TNS          0.0 ps, hold WNS   -11.4 ps TNS      -11.4 ps
    6_4_eco_1: pins over their slew limit 17, over their capacitance limit 0
    6_4_eco_1: 2 hold buffers, 6 drivers sized up, 1 nets buffered, 9 cells placed again, 23 nets routed again;
        DRT-1231 on table_write_data\[57\]$_SDFFCE_PN0P_/SE: every signal net routed again on its kept guides
        in a session of its own
    6_4_eco_1: 0 router violations
    eco_wires: build/senlis_rxp/6_4_eco_1.odb: all 123074 signal nets with two or more pins have wires
    6_3_eco_before: scene func       setup WNS      4.9 ps TNS          0.0 ps, hold WNS    25.6 ps TNS        0.0 ps
    6_4_eco_1_swap: 1 cells swapped to another threshold voltage
    6_4_eco_2: scene func       setup WNS      9.0 ps TNS          0.0 ps, hold WNS    25.6 ps TNS        0.0 ps
    6_4_eco_2: scene func_fast  setup WNS    226.4 ps TNS          0.0 ps, hold WNS     5.9 ps TNS        0.0 ps
    6_4_eco_2: setup 9.0 ps, hold 5.9 ps, no pin over its limits: done

The full reroute moved setup from +8.0 ps (estimated on the edits) to +4.9 ps, and one threshold voltage
swap took it to +9.0 ps. The second round found nothing to mend. The stage took 64 minutes.

Final stage and sign-off
------------------------

The final stage read 123,014 cells, 56.4% utilization, SLVT 1.2% of cells, setup +9.0 ps and hold +5.9 ps,
no pin over its limits. Picture: ``runs/54_final_a.png``.

``signoff run signoff/senlis_rxp.toml --record`` ended ``SIGNOFF OPEN``: 27 checks passed, and the one open
item is the latency goal that ``signoff/pending`` lists (254 cycles against 11). It took 41 minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 54
   * - Setup slack, slow corner
     - +9.0 ps (``ctx_alloc_queue[1]`` to the allocation index memory)
   * - Hold slack, fast corner
     - +5.9 ps
   * - Register clock slew, typical corner
     - 58.2 ps (limit 60)
   * - Port register skew, ``core_clk`` / ``cfg_clk``, slow corner
     - 19.4 ps / 46.4 ps (limits 47.1 and 94.1)
   * - Cells after synthesis / placed
     - 89,318 / 123,014
   * - Cell area, utilization (sign-off)
     - 17,184 um2, 56.8%
   * - Wire length, vias
     - 948,450 um, 1,284,332
   * - Power, IR drop
     - 153.0 mW, 0.97%
   * - DRC (windows drawn by the deck), router violations
     - 0 judged markers, 0
   * - Bench, coverage, mutants
     - 16 of 16; 99.6% lines, 99.2% branches; 29 of 30 and 19 of 20 (survivors 19 and 103)
   * - Latency goal
     - 254 cycles against 11 (open, listed)

The DRC deck ran on 126 of the die's 630 windows, as the command draws them; 92,817 markers lie in rules
that the command does not judge. Paths that touch the memories are timed on their typical views.

Own checks
----------

Run on run 54's final database and netlist (four threads each):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-vt``
     - PASS: SLVT 1.2% of 123,014 cells (limit 28%), LVT 86.0%, RVT 12.9%
   * - ``make check-clocks``
     - PASS: ``core_clk`` port registers within -19.3 to +19.4 ps of the mean (limit 47.0 ps), ``cfg_clk``
       within -13.8 to +46.4 ps (limit 94.1 ps)
   * - ``make scan-shift``
     - PASS: 16 chains (15 of 1,223 flops, one of 329) return the 56-bit pattern after exactly their lengths
   * - ``make xcheck``
     - PASS on the RTL and on the synthesized netlist
   * - ``make xcheck-netlist XCHECK_NETLIST=build/senlis_rxp/6_final.v``
     - PASS: 10 control outputs known in all 1,136 cycles after reset, on the final netlist
   * - ``make check-floorplan-selftest``
     - PASS: every damaged copy of the placed design failed its check
