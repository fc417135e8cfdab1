Sign-off of revision A, run 31
==============================

What ran
--------

``signoff run signoff/senlis_rxp.toml -j 10 --record`` on the final database of run 31 (commit 688add7),
with no row for revision A in ``signoff/pending``. Then ``make check-vt``, ``make check-clocks``,
``make scan-shift`` and ``make xcheck`` on the same database and RTL.

What the tools said
-------------------

::

    PASS  structure    7 of 7 items passed
    PASS  crossings    5 of 5 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  lvs          7 of 7 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        48 of 48 items passed
    PASS  power        4 of 4 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  routing      5 of 5 items passed
    PASS  mutants      2 of 2 items passed
    PASS  rtl          7 of 7 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          21 of 21 items passed
    PASS  goals        5 of 5 items passed
    SIGNOFF PASS senlis_rxp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    setup_slack_ns=0.006848 hold_slack_ns=0.004846 power_mw=152.1 cell_area_um2=16778 wire_length_um=9.2838e+05
    drop/VDD 0.90757 % (at most 3), drop/VSS 0.94729 % (at most 3)
    mutants: 29 of 30 caught (all), 19 of 20 (control); lines 99.546 %, branches 99.038 %
    check_vt: SLVT 1.3% of 119761 cells, limit 28%
    check_clocks: core_clk at all 18225 registers: mean 500.8 ps; port registers from -32.3 to +24.3 ps of it, limit 47.0 ps
    check_clocks: cfg_clk at all 330 registers: mean 490.3 ps; port registers from -35.4 to +18.0 ps of it, limit 94.1 ps
    check_clocks: PASS
    SCAN PASS: build/senlis_rxp/6_final.v, 16 chains traced and shifted
    XCHECK PASS: RTL (design.json), ready inputs x

Worst paths
-----------

Five worst endpoints of sign-off's reports, slack in ps. The shift mode's five worst hold paths are the same
as the functional mode's.

.. list-table::
   :header-rows: 1

   * - Check
     - Slack
     - Startpoint
     - Endpoint
   * - setup, func, SS
     - 6.8
     - ``u_ctx.g_context[3].queue_q[7]``
     - ``u_packer.next_id[1]``
   * - setup, func, SS
     - 8.2
     - ``core_ready``
     - ``s_axil_rdata[8]``
   * - setup, func, SS
     - 9.4
     - ``u_ctx.g_context[3].queue_q[7]``
     - ``u_packer.next_id[11]``
   * - setup, func, SS
     - 9.5
     - ``u_desc_cache.intake_queue[2]``
     - ``u_desc_cache.write_read_head[1]``
   * - setup, func, SS
     - 10.7
     - ``u_ctx.g_context[3].queue_q[7]``
     - ``u_desc_cache.queue_tail[47][1]``
   * - hold, func and shift, FF
     - 4.8
     - ``u_ingress.assembly_low[179]``
     - ``stage_write_data[179]``
   * - hold, func and shift, FF
     - 4.8
     - ``u_ingress.assembly_low[155]``
     - ``stage_write_data[155]``
   * - hold, func and shift, FF
     - 4.9
     - ``u_ingress.assembly_low[150]``
     - ``stage_write_data[150]``
   * - hold, func and shift, FF
     - 5.0
     - ``u_ingress.assembly_low[157]``
     - ``stage_write_data[157]``
   * - hold, func and shift, FF
     - 5.0
     - ``u_ingress.assembly_low[183]``
     - ``stage_write_data[183]``

Findings
--------

Revision A is signed off: every check passes, and the figures are recorded in ``runs/signoff.csv``. Setup
(6.8 ps) and hold (4.8 ps at the fast corner, both modes) equal the final stage's own extraction to the
tenth of a picosecond. The worst hold endpoints sit at the ECO stage's 5 ps margin, as expected of
endpoints that it buffered or that rerouting moved. The scan enables, which run 30 left up to 369 ps, pass
the slew limit.

Not covered by this run: the floorplan check and its damaged copies ran on the same placed database in run
30 and were not repeated; the pin comparison and the checks' self-test need revision B's database, which
was not rebuilt. The hand-off views were not rebuilt from this database.
