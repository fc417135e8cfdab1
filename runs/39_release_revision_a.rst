Release run of revision A, run 39
=================================

What ran
--------

``signoff run signoff/senlis_rxp.toml --release -j 6`` on commit d352d94, on revision A's build of run 33
(commit 8ec84f7). Every stage of revision A kept its record: the commits since change revision B's ECO,
the hand-off script and the documents, and ``make final`` on revision A kept each stage. The run applies the
release bars, under which an open item fails, and did not record figures; those of run 33 stand in
``runs/signoff.csv``. It took 2,725 s, beside revision B's buffer ECO at eight threads. It repeats the
release run of run 34 (commit 009fa4f) on the commit that this round's revision B work starts from.

Result
------

``SIGNOFF PASS``, 29 checks passed, five not applicable (nothing frozen, no antenna rules in the kit, no
rebuilt view listed, no hardened block, no fault listed), the same verdict, checks and figures as run 34.

Output
------

The tool's output, with figures on its last lines::

    signoff 1.6d: senlis_rxp (block, asap7); logs in /var/cache/senlis-rxp/build/signoff/senlis_rxp
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 47 s
    PASS  placement    4 of 4 items passed, 70 s
    PASS  structure    7 of 7 items passed, 71 s
            note: unread inputs that are listed: 36
    PASS  design       14 of 14 items passed, 73 s
    PASS  grid         7 of 7 items passed, 130 s
    PASS  coverage     3 of 3 items passed, 145 s
    PASS  crossings    5 of 5 items passed, 161 s
            note: declared related, and left to timing where the SDC times them together: cfg_clk, core_clk
            note: scan_en is taken as 0, so paths along the scan chains are not searched
            note: scan_in[0] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[1] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[2] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[3] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[4] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[5] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[6] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[7] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[8] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[9] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[10] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[11] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[12] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[13] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[14] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[15] is taken as 0, so paths along the scan chains are not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  equiv        6 of 6 items passed, 297 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
    PASS  bench        16 of 16 items passed, 491 s
    PASS  lvs          7 of 7 items passed, 534 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram_256x128, fakeram_256x64
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  power        4 of 4 items passed, 888 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: the power of fakeram_256x64, fakeram7_256x32, fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  parasitics   3 of 3 items passed, 1102 s
    PASS  electrical   13 of 13 items passed, 1102 s
            note: neither Liberty nor the SDC limits fanout
    PASS  corners      11 of 11 items passed, 1104 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  slack        48 of 48 items passed, 1106 s
            note: paths that touch fakeram7_256x32, fakeram_256x128, fakeram_256x64 are estimates: the timing views are typical only
    PASS  ir           2 of 2 items passed, 1182 s
            note: static, with ideal supplies: VDD over its 22 pin shapes on M9; VSS over its 22 pin shapes on M9
    PASS  macros       15 of 15 items passed, 1185 s
    PASS  gatesim      24 of 24 items passed, 1542 s
    PASS  routing      5 of 5 items passed, 1789 s
    PASS  rtl          7 of 7 items passed, 2086 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
            note: not a full proof: 20 of 58009 compare points rest on 20000 random cycles (u_coalesce.g_job[0].job_q[24], u_coalesce.g_job[1].job_q[24], u_coalesce.g_job[2].job_q[24] and 17 more)
    PASS  drc          3 of 3 items passed, 2557 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram_256x128, fakeram_256x64
            note: the deck ran on 126 of the die's 630 windows; --seed draws others
            note: 93483 markers lie in 17 rules that stock blocks break too, and are not judged
    PASS  exceptions   3 of 3 items passed, 2568 s
    PASS  constrained  19 of 19 items passed, 2569 s
    PASS  clocks       16 of 16 items passed, 2569 s
    PASS  sdc          21 of 21 items passed, 2570 s
    PASS  mutants      2 of 2 items passed, 2693 s
            note: all: set aside by rule, without proof, and redrawn: 15, 17. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: survivor 19 (all): u_packer.push_first[44] stuck at 0 in 'memwr_v2', in the logic of u_packer.element_entry (Yosys's $memwr_v2, pin DATA, bit 44 of 75)
            note: control: set aside by rule, without proof, and redrawn: 107. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: survivor 102 (control): rtl/rxp_regs.sv:409: 'start_table && !cfg_rst' stuck at 1 as the condition of 'if (start_table && !cfg_rst) begin', in the logic of u_regs.table_write
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    figures: bench_stream_beats_per_kcycle=994 bench_short_cycles_x100=341 bench_short_used_beats_x100=41 bench_used_latency_cycles=11 bench_odd_frame_beats_per_kcycle=1000 synth_cells=88396 die_area_um2=60845 core_area_um2=59719 cell_area_um2=16777 wire_length_um=9.2838e+05 power_mw=152.1 period_ns=0.941 setup_slack_ns=0.006855 hold_slack_ns=0.004846 timed_endpoints=98215 exceptions=1 excepted_endpoints=0 short_frame_cycles_x100=300
    SIGNOFF PASS senlis_rxp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
