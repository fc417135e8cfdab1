Revision B of release 1.1, runs 54 to 56
========================================

Revision B of release 1.1 starts from revision A's final database of run 54. Each run below used eight
threads and ``make ... REVISION=B``. Every stage up to ``4_place`` kept run 54's database, since its inputs
were unchanged.

Run 54: the plan registers alone delayed
----------------------------------------

Revision B's skew step delayed only the packer's plan registers (228 registers on 86 leaves), as in release
1.0 (commit 7d88a1b). The tree stage ended at -21.6 ps (TNS -684.9 ps) with 22 clock pins over their slew
limit, in 2,673 s. Global route, with both repairs (the stage's own, then the calibrated one), ended at
-25.7 ps with a TNS of -5,808 ps, in 3,257 s::

    6_1_grt: scene func       setup WNS    -25.7 ps TNS      -5808.4 ps, hold WNS    28.3 ps TNS        0.0 ps
    6_1_grt: scene func_fast  setup WNS    203.1 ps TNS          0.0 ps, hold WNS    15.0 ps TNS        0.0 ps

The worst endpoints were the descriptor cache's queue tails (``u_desc_cache.queue_tail``), the frame count
memory's write data and the descriptor slots' enables, which revision A's skew set delays or feeds. Detailed
routing was stopped by hand, because global route was not nearly met.

Run 55: revision A's register set
---------------------------------

The skew step of revision B was given revision A's register set (commit 9ce0e3a: queue tails, line-builder
job, plan registers and pending-beat gate). It delayed 869 registers on 290 leaves::

    skew: 869 registers on 290 clock leaves behind BUFx2_ASAP7_75t_L (0 port registers left alone): mean
        clock arrival 545.4 -> 571.3 ps, setup slack worst -37.0 -> -16.7 ps, mean -3.5 -> 18.8 ps
    5_2_cts: scene func       setup WNS    -15.0 ps TNS       -321.9 ps, hold WNS    20.7 ps TNS        0.0 ps

The tree stage took 2,842 s and left TNS at a twentieth of run 54's. Global route then failed. The first
route had no overflow (M2 47%, M3 45%), the stage's first repair reached -8.0 ps, and the incremental route
of the repaired nets stopped::

    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
    Error: grt.tcl, 50 GRT-0116

The incremental route writes no congestion report when it stops, so the place of the overflow is not known.

Run 56: one calibrated repair, and a full route after congestion
----------------------------------------------------------------

Revision B's global route stage now runs only its calibrated repair, from the shift database, and routes
every net again if the incremental route after the repair leaves congestion (commit 420d468). The first
repair of the stage had worked on the platform's layer values, which read revision B's paths about 12 ps
better than extraction (design review W15), and the calibrated repair repeated it. Run 56 kept run 55's tree
and shift stages. Its incremental route met no congestion, so the full route was not needed. The stage took
3,246 s::

    6_1_grt_calibrated_before: scene func       setup WNS   -132.2 ps TNS     -20025.2 ps
    (setup repair) final | ... |  -20.570 |  -56.7 |  -174.8 |  787 | u_desc_cache.u_slot_1.u_macro/ce_in
    [INFO RSZ-0032] Inserted 550 hold buffers.
    6_1_grt: scene func       setup WNS    -29.0 ps TNS       -917.1 ps, hold WNS    28.8 ps TNS        0.0 ps
    6_1_grt: scene func_fast  setup WNS    207.7 ps TNS          0.0 ps, hold WNS    13.5 ps TNS        0.0 ps
    6_1_grt: pins over their slew limit 5, over their capacitance limit 0

The setup repair reached -20.6 ps, and the hold repair's 550 buffers took it to -29.0 ps. The worst endpoint
after the hold repair, ``held_read_data[11]``, has two hold buffers (HB4xp67, 108 ps and 114 ps) on its path
from ``held_read_ctx[0]`` through a five-buffer fan-out tree, and its capture clock arrives 71 ps before the
launch clock (492.6 ps against 563.5 ps, in a session that routed the stage's database again). The 35 failing
endpoints of ``held_read_data`` share that path. Other groups: the frame count memory (-35.1 ps), descriptor
slot 1's enable (-30.7 ps), ``cmd_split`` (-28.6 ps), ``u_packer.cur_final`` (-22.4 ps) and the assembly clock
gate's enable (-20.8 ps).

A trial on a scratch copy of the shift database (four threads, not a flow stage) ran the same stage with a
setup margin on the hold repair and a second setup repair after it, with buffer removal off so that the
hold buffers stay. The hold repair placed the same 550 buffers, since their setup cost is not seen before
the placement is legalized and routed. The second setup repair took global route from -29.0 ps to -21.1 ps
(TNS -417.6 ps), with hold at -0.2 ps at the fast corner::

    6_1_grt: scene func       setup WNS    -21.1 ps TNS       -417.6 ps, hold WNS    28.8 ps TNS        0.0 ps
    6_1_grt: scene func_fast  setup WNS    207.6 ps TNS          0.0 ps, hold WNS    -0.2 ps TNS       -0.2 ps

It was not taken into the flow in this run, whose detailed routing had already started on the stage's
database.

Detailed routing and the first ECO round
----------------------------------------

Detailed routing of run 56 ended with no violation in 3,079 s (42 minutes of routing, 21 GB at its peak).
The routed extraction read setup 11.5 ps better than global route, and the routed stage's threshold
voltage swaps (68 cells) took it to -8.6 ps::

    6_3_eco_before: scene func       setup WNS    -17.5 ps TNS       -418.7 ps, hold WNS    -7.0 ps TNS       -7.0 ps
    6_3_eco_before: pins over their slew limit 11, over their capacitance limit 0
    6_4_eco_1: scene func       setup WNS     -8.6 ps TNS        -90.9 ps, hold WNS    -7.0 ps TNS       -7.0 ps

Round 1 of the ECO stage split one register clock net (55.5 ps at the typical corner), placed 28 hold
buffers and sized 5 drivers. Its first route stopped on DRT-1231 at ``u_coalesce.current_word[25]``'s scan
input, and the session of its own then routed every signal net to no violation. The full reroute moved
setup to -11.0 ps, and neither the 3 clock buffer swaps nor the 21 data cell swaps moved the worst path::

    6_4_eco_1_clock_before: scene func       setup WNS    -11.0 ps TNS        -72.0 ps, hold WNS    20.5 ps TNS        0.0 ps
    6_4_eco_1_clock_before: scene func_fast  setup WNS    223.4 ps TNS          0.0 ps, hold WNS     2.8 ps TNS        0.0 ps
    6_4_eco_2: scene func       setup WNS    -11.0 ps TNS        -50.8 ps, hold WNS    20.5 ps TNS        0.0 ps

A session on round 2's input and its extraction found three failing groups: descriptor slot 1's enable
(-11.0 ps), the frame count memory (-9.0 ps, 7 endpoints) and descriptor slot 3 (-4.8 ps). The worst path
runs from ``ctx_alloc_queue[0]`` through 27 cells, every one of them SLVT already, to ``ce_in`` of
``u_desc_cache.u_slot_1``, whose clock arrives 30.7 ps before the launch clock (497.0 ps against
527.7 ps). Its last gate, an AOI21x1, drives the enable pin with a 96 ps slew and 90.6 ps of delay. Swaps
cannot mend such a path. It needs a stronger driver at the macro pin, or a later clock at the macro.

Round 2 placed 4 hold buffers and sized one driver. Its first route stopped on DRT-1231 at
``u_ctx.g_context[1].strb_q[7]``'s scan enable, and the session of its own routed every signal net to no
violation. That reroute moved setup from -11.0 ps to -14.5 ps (TNS -335.1 ps), and 50 clock buffer swaps
and 45 data cell swaps brought it back to -13.9 ps (TNS -84.2 ps)::

    6_4_eco_2_clock_before: scene func       setup WNS    -14.5 ps TNS       -335.1 ps, hold WNS    20.0 ps TNS        0.0 ps
    6_4_eco_3: scene func       setup WNS    -13.9 ps TNS        -84.2 ps, hold WNS    20.0 ps TNS        0.0 ps
    6_4_eco_3: scene func_fast  setup WNS    222.9 ps TNS          0.0 ps, hold WNS     2.4 ps TNS        0.0 ps

The rounds did not converge, since each full reroute moves setup by a few picoseconds while the swaps
cannot reach the SLVT paths at the descriptor slots. The run was stopped at the start of round 3. Revision
B of release 1.1 has no final database. The best routed figure is round 1's -8.6 ps before its reroute
(``6_3_eco``), and -11.0 ps after a routed round. Picture of round 2's routed and swapped database:
``runs/56_route_b.png``.

The next run should take the changes that these figures support: the second setup repair after the hold
repair at global route (-21.1 ps in the trial against -29.0 ps), and a stronger driver or a buffer at the
descriptor slots' enable pins, or a later clock at those macros, so that the ECO rounds start with margin.
