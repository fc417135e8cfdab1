Revision B to GDS
=================

What ran
--------

``make gds REVISION=B THREADS=8`` from revision A's final netlist of run 27, through placement. The tree
stage then stopped with signal 11 in the tree builder (``get1stSignalInput``): revision A's tree had left
511 dummy-load inverters on the clock nets, whose outputs drive nothing, and the floorplan script removed
only buffers. Commit 46e2ac1 makes the floorplan script remove them too. To keep within this round, the same
removal ran once by hand on the scanned database of this run (``5_1_scan.odb``), and the stages from the
tree to GDS then ran with the commands and settings that make gives them, at ten threads. A run of
``make revb`` from a clean checkout removes the dummy loads before placement, so its placement will differ
slightly from this one. Then ``make compare-pins``, ``make check-floorplan-b``, ``make check-vt
REVISION=B``, ``make check-clocks REVISION=B`` and ``signoff run signoff/senlis_rxp_revb.toml``.

What the tools said
-------------------

::

    floorplan: revision B without 5105 clock tree buffers and 175055 fill, tap and end cap cells
    2_floorplan: 117955 cells, 15655 um2 of cells, 16503 um2 of macros, utilization 60.0%
    check_floorplan: pass utilization: 55.54% of a 53635 um2 core from 1_synth.v, target 55.6% within one point
    check_floorplan: pass aspect: die 348.84 x 156.98 um, 2.2222, target 2.2222
    4_1_place: mode func WNS -127.2 ps TNS -87290.0 ps hold WNS 38.9 ps
    4_place: 104933 cells, 14264 um2 of cells, 16503 um2 of macros, utilization 57.4%, SLVT 1.2% of cells
    4_place: mode func WNS 1.1 ps TNS 0.0 ps hold WNS 38.9 ps
    undummy: 511 dummy loads removed
    5_2_cts: 10 buffers ahead of the cfg_clk tree, mean arrival core_clk 472.5 ps, cfg_clk 464.6 ps
    5_2_cts: scene func       setup WNS     -6.2 ps TNS        -29.9 ps, hold WNS    10.3 ps
    6_1_grt: global routing overflow 0
    6_1_grt: scene func       setup WNS    -48.1 ps TNS     -10768.2 ps, hold WNS    14.6 ps
    6_2_route: 0 router violations          (2,014 s)
    6_3_eco_before: scene func       setup WNS    -75.9 ps TNS     -22979.0 ps, hold WNS    21.7 ps
    6_3_eco: 87 cells swapped to another threshold voltage
    6_final: all 113026 nets with two or more pins extracted
    6_final: scene func       setup WNS    -52.4 ps TNS     -12329.8 ps, hold WNS    21.7 ps TNS        0.0 ps
    6_final: scene func_fast  setup WNS    192.3 ps TNS          0.0 ps, hold WNS    -2.0 ps TNS       -2.0 ps
    6_final: scene shift      setup WNS   5950.3 ps TNS          0.0 ps, hold WNS    21.7 ps TNS        0.0 ps
    compare_pins: 972 signal pins in revision A, 972 in revision B
    compare_pins: missing, extra or moved signal pins: 0
    compare_pins: supply pin shapes outside revision B's die (0 0) (348840 156978): 0
    check_vt: SLVT 1.3% of 112809 cells, limit 28%
    check_clocks: core_clk at 1302 port registers: arrival min 456.0, mean 466.2, max 490.7 ps, skew 34.7 ps, limit 47.0 ps from the mean
    check_clocks: cfg_clk at 117 port registers: arrival min 445.2, mean 466.1, max 478.9 ps, skew 33.7 ps, limit 94.1 ps from the mean
    check_clocks: PASS
    SCAN PASS: build/senlis_rxp_revb/6_final.v, 16 chains traced and shifted

Findings
--------

Revision B's die is 348.84 x 156.98 um, revision A's width at 0.9 of its height, and its starting
utilization on revision A's synthesized netlist is 55.54%. With revision A's repair and hold buffers kept
it started at 60.0%; the timing-driven placement removed 15,770 buffers that it judged unneeded, and the
placed design had 104,933 cells at 57.4%. All 972 signal pins and all 64 supply pin shapes are where
revision A has them.

The ECO stage's own figure after the swaps (0.0 ps) came from the resizer's estimates of the swapped cells'
nets, not from the extraction; the final stage's extraction read -52.4 ps, against -75.9 ps before the
swaps. The final stage's figures are the ones of record, for both revisions.

Setup misses by 52.4 ps at the slow corner, more than revision A's 30.2 ps, at a utilization of 60.7%
against 55.2%. Hold misses by 2.0 ps at the fast corner on one endpoint.

Sign-off
--------

``signoff run signoff/senlis_rxp_revb.toml --record`` on this layout::

    PASS  frozen       2 of 2 items passed
    PASS  lock, size, placement, structure, bench, design, crossings, equiv, coverage, grid, parasitics,
          corners, lvs, macros, power, gatesim, ir, routing, exceptions, clocks, constrained, sdc, drc,
          mutants, goals
    FAIL  electrical   slew/func/SS: 42 pins over; worst u_coalesce.update_size_mask[15]$_DFF_P_/D 9.645 ns
                       port_buffers: 19 ports meet logic with no buffer or pad between
    FAIL  slack        setup/func/SS: -0.052443 ns, u_ingress.beat_valid$_SDFFE_PP0P_/QN to
                       u_packer.next_id[15]$_DFFE_PP_/D; 771 of 39178 endpoints miss
                       hold/func/FF: -0.001971 ns; 1 of 39178 endpoints miss
    FAIL  rtl          (as in revision A)
    SIGNOFF FAIL senlis_rxp_revb (not signed off): 26 passed; failed: rtl, slack, electrical

The frozen check holds revision B's logic and pins to revision A's final database. Revision B passes the
clock checks that revision A misses (clock slew at the typical corner, and hold in the shift mode). Its
misses now stand in ``signoff/pending``, and the run was repeated without ``--record`` with those rows in
place::

    PASS  record       20 of 20 items passed
    SIGNOFF OPEN senlis_rxp_revb (not signed off): 27 passed; open: rtl, slack, electrical
