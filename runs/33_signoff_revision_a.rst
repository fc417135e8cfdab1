Sign-off of revision A, run 33
==============================

What ran
--------

``signoff run signoff/senlis_rxp.toml -j 8 --record`` on revision A's final database of run 33 (commit
8ec84f7, whose buffer ECO estimates changed nets under the extracted wires), with no row for revision A in
``signoff/pending``; 1,654 s beside revision B's placement. Then ``make xcheck``, ``make scan-shift``,
``make check-floorplan-selftest``, ``make check-vt`` and ``make check-clocks`` at eight threads, each
exiting 0.

What the tools said
-------------------

::

    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  placement    4 of 4 items passed
    PASS  design       14 of 14 items passed
    PASS  grid         7 of 7 items passed
    PASS  crossings    5 of 5 items passed
    PASS  coverage     3 of 3 items passed
    PASS  bench        16 of 16 items passed
    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  corners      11 of 11 items passed
    PASS  slack        48 of 48 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  macros       15 of 15 items passed
    PASS  rtl          7 of 7 items passed
    PASS  routing      5 of 5 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          21 of 21 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        5 of 5 items passed
    SIGNOFF PASS senlis_rxp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    setup/func/SS 0.006855 ns, hold/func/FF 0.004846 ns, hold/shift/FF 0.004846 ns, power 152.1 mW
    drop/VDD 0.90757 % (at most 3), drop/VSS 0.94729 % (at most 3)
    mutants: 29 of 30 caught (all), 19 of 20 (control); lines 99.546 %, branches 99.038 %
    check_vt: PASS
    check_clocks: core_clk at all 18225 registers: mean 500.8 ps; port registers from -32.3 to +24.3 ps of it, limit 47.0 ps
    check_clocks: cfg_clk at all 330 registers: mean 490.3 ps; port registers from -35.4 to +17.9 ps of it, limit 94.1 ps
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
     - 6.9
     - ``u_ctx.g_context[3].queue_q[7]``
     - ``u_packer.next_id[1]``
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
   * - setup, func, SS
     - 11.4
     - ``u_ctx.g_context[3].queue_q[7]``
     - ``u_desc_cache.queue_tail[49][1]``
   * - hold, func and shift, FF
     - 4.8
     - ``u_ingress.assembly_low[155]``
     - ``stage_write_data[155]``
   * - hold, func and shift, FF
     - 4.8
     - ``u_ingress.assembly_low[179]``
     - ``stage_write_data[179]``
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

Revision A is signed off on the current flow: every check passes, and the figures are recorded in
``runs/signoff.csv``. Against run 31 the new buffer ECO made two resizes where run 31 made one and 11
hold buffers in its second round where run 31 placed 12; setup moved from 6.8 to 6.9 ps, and hold, power,
drop, mutants and coverage read the same figures.

Not covered by this run: the floorplan check ran on the unchanged placed database in run 30 (its damaged
copies ran again here); the pin comparison needs revision B's final database, which this round did not
reach.
