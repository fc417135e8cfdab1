Revision A to GDS
=================

What ran
--------

``make gds`` with eight threads at NUM_CTX 4, in ``build/rev_a`` (later moved to ``build/senlis_rxp``), on
the flow of commit 65d69d0 with the ECO stage of cb9c6a6 and its fix that followed. Then ``make check-vt``,
``make check-clocks`` and ``make scan-shift`` on the final database and netlist, and ``signoff run
signoff/senlis_rxp.toml``.

What the tools said
-------------------

::

    1_synth: 88974 standard cells and 17 macros, area 29453 um2, 18574 flops (18570 scan, 4 reset synchronizer)
    4_place: mode func WNS -0.2 ps TNS -0.2 ps hold WNS -28.1 ps
    5_2_cts: 9 buffers ahead of the cfg_clk tree, mean arrival core_clk 489.2 ps, cfg_clk 493.5 ps
    5_2_cts_tree: scene func       setup WNS   -185.4 ps TNS    -119018.6 ps, hold WNS  -151.6 ps
    [INFO RSZ-0032] Inserted 3600 hold buffers.
    5_2_cts: scene func       setup WNS    -26.1 ps TNS       -342.0 ps, hold WNS   -41.8 ps TNS    -1150.4 ps
    5_2_cts: scene func_fast  setup WNS    160.3 ps TNS          0.0 ps, hold WNS   -52.5 ps TNS   -12948.8 ps
    6_1_grt: global routing overflow 0
    [INFO RSZ-0032] Inserted 351 hold buffers.
    6_1_grt: scene func       setup WNS    -47.9 ps TNS      -2746.5 ps, hold WNS    10.5 ps TNS        0.0 ps
    6_1_grt: scene func_fast  setup WNS    166.8 ps TNS          0.0 ps, hold WNS     7.0 ps TNS        0.0 ps
    6_2_route: 0 router violations          (2,276 s)
    6_3_eco_before: scene func       setup WNS    -35.1 ps TNS      -3073.3 ps, hold WNS    -2.8 ps
    6_3_eco: 221 cells swapped to another threshold voltage
    6_final: all 116086 nets with two or more pins extracted
    6_final: 115981 cells, 16454 um2 of cells, 16503 um2 of macros, utilization 55.2%, SLVT 1.5% of cells
    6_final: scene func       setup WNS    -30.2 ps TNS      -1093.4 ps, hold WNS    -2.8 ps TNS       -2.9 ps
    6_final: scene func_fast  setup WNS    159.2 ps TNS          0.0 ps, hold WNS   -10.3 ps TNS      -85.1 ps
    6_final: scene shift      setup WNS   6393.6 ps TNS          0.0 ps, hold WNS   -38.4 ps TNS     -343.3 ps
    6_final: scene shift_fast setup WNS   7064.8 ps TNS          0.0 ps, hold WNS   -36.8 ps TNS     -412.8 ps
    check_vt: SLVT 1.5% of 115981 cells, limit 28%
    check_clocks: core_clk at 1302 port registers: arrival min 444.2, mean 456.6, max 505.9 ps, skew 61.7 ps
    check_clocks: cfg_clk at 117 port registers: arrival min 404.2, mean 469.4, max 496.2 ps, skew 92.0 ps
    check_clocks: FAIL (core_clk: 1 port registers beyond 47 ps; cfg_clk: 2 port registers beyond 47 ps)
    SCAN PASS: build/senlis_rxp/6_final.v, 16 chains traced and shifted

Findings
--------

Hold buffers. With the kit's HB1xp67 to HB4xp67 freed, the tree stage needed 3,600 hold buffers, against
17,320 plain buffers in run 25, and global routing closed hold at both corners. Detailed routing then took
10 to 17 ps of hold back at the fast corner (27 endpoints, scan inputs and the coalescer's job queue).

Clock gates. After the tree the worst setup endpoint was the enable of the ingress pending-word clock gate
(-185 ps): the gates sit on the tree's upper levels and are clocked 200 ps before the registers that
launch their enables. Repair after the tree brought it to -26 ps.

The ECO stage. The first version let ``repair_timing`` swap cells in the session and wrote that database.
Three faults showed: it crashed in the global router's callback (signal 11 in ``addDirtyNet``) until the
global routes were loaded; its ``set_dont_touch`` marks stayed in the database, so global connection
skipped 1,376 cells in the final stage (``6_final: 2752 supply pins unconnected``), among them the hold
buffers of the global route stage, which that stage had not joined to the supplies; and its swaps left 580
nets whose wires no longer reached their pins in the database. Sign-off's extraction skipped those 580 nets
and its layout comparison found them open, and the final stage's timing read -16.9 ps because they carried
no parasitics. The stage now decides the swaps in its session and applies them with a plain master swap to
a fresh copy of the routed database, which kept every net (116,086 extracted, the same as before the
swaps), and the final stage fails when any net with two or more pins has no extracted parasitics. The netlist
was the same both times, and revision B started from it.

Scan shift. After the tree, 6 of 16 chains failed to shift in zero-delay Icarus: a flop whose clock came
through more buffers took its neighbour's new value. The check now gives the flip-flop models 10 ps from
clock to output in a generated copy, and all 16 chains shift.

Port registers. Three port registers lie more than 47 ps from their clock's mean arrival
(``read_data[121]`` +49.3 ps, ``u_regs.read_decode[14]`` -65.2 ps, ``s_axil_rdata[21]`` -62.8 ps). The
tree builder does not place port registers near the mean by itself.

Open after this run: setup -30.2 ps (slow corner), hold -10.3 ps (fast corner) in the functional mode,
hold -38.4 ps in the shift mode (``scan_en`` to scan enables, which no stage repairs, since every stage
times only the functional mode), the port registers above, and what ``signoff run`` reports (run 28).
