Revision B's buffer ECO, run 33
===============================

What ran
--------

#. ``make revb THREADS=8`` in ``build/senlis_rxp_revb`` on commit 773329b (the flow of commit c02c401).
   Revision A's stages and revision B's stages through the threshold voltage swaps kept their records; the
   buffer ECO ran from its first round.
#. An OpenROAD session on revision B's routed and swapped database with the extracted parasitics of each
   round, reading the 40 worst setup endpoints and the three worst paths in full (``report_checks``).
#. A trial of the buffer ECO on the same database, in a folder of its own, with the change of this run to
   ``flow/eco_route.tcl`` (eight threads), then the final stage (four threads) and the GDS stream on its
   result. Its picture is ``runs/final_b.png``.
#. ``make gds THREADS=8`` in ``build/senlis_rxp`` on commit 8ec84f7, which keeps that change: revision A's
   buffer ECO and final stage ran again, every stage before them kept its record.
#. ``signoff run signoff/senlis_rxp.toml -j 8 --record`` on that revision A, with its own checks.
#. ``make handoff`` with ``HANDOFF_B`` set to the trial's folder and the kept files written outside the
   repository (``scripts/handoff.sh``, four threads): revision A's run-33 views and integration figures,
   and the pin comparison against the trial's revision B.
#. ``make revb THREADS=8`` on commit 8ec84f7, which starts revision B again from its floorplan on revision
   A's new final netlist, stopped once global route had read its setup.

What the tools said
-------------------

The buffer ECO of commit c02c401 on revision B, each round's figures from the extraction at its start::

    6_4_eco_1: scene func       setup WNS    -20.5 ps TNS       -427.5 ps, hold WNS     5.9 ps TNS        0.0 ps
    6_4_eco_1: scene func_fast  setup WNS    207.1 ps TNS          0.0 ps, hold WNS    -4.9 ps TNS       -9.1 ps
    [WARNING EST-0027] no estimated parasitics. Using wire load models.
        final |       0 |      66 |        0 |      5 |    18 |    +0.0% |   -5.035 | ...
    6_4_eco_1: 136 hold buffers, 4 drivers sized up, 1 nets buffered, 206 cells placed again, 442 nets routed again; DRT-1231 on u_packer.fifo_beat\[3\]\[90\]$_DFFE_PP_/SE: the 1036 nets on SE of every SDFHx* routed again
    6_4_eco_2: scene func       setup WNS    -39.1 ps TNS       -348.7 ps, hold WNS    -3.5 ps TNS       -6.7 ps
    6_4_eco_2: scene func_fast  setup WNS    206.2 ps TNS          0.0 ps, hold WNS    -8.5 ps TNS      -32.9 ps
        final |       0 |       4 |        0 |      0 |     7 |    +0.0% |    5.430 | ...
    6_4_eco_2: 85 hold buffers, 1 drivers sized up, 0 nets buffered, 90 cells placed again, 187 nets routed again; DRT-1231 ...
    6_4_eco_3: scene func       setup WNS     -9.0 ps TNS         -9.8 ps, hold WNS     9.4 ps TNS        0.0 ps
    6_4_eco_3: scene func_fast  setup WNS    207.1 ps TNS          0.0 ps, hold WNS     4.6 ps TNS        0.0 ps
    6_4_eco_3: 1 hold buffers, 0 drivers sized up, 0 nets buffered, 2 cells placed again, 22 nets routed again; DRT-1231 on u_rotator.stage1_beat\[107\]$_DFFE_PP_/SE: ...
    6_4_eco_3: 13 router violations
    6_4_eco: FAILED

The worst setup path after round 1 (extracted, slow corner)::

    place7175/Y (BUFx24_ASAP7_75t_L)    fanout 7, 43.6 fF
    clone30587/A (BUFx4_ASAP7_75t_R)    wire 55.6 ps, slew 168.4 ps
    clone30587/Y                        fanout 12, 15.4 fF, 113.3 ps
    u_coalesce.build_base[53]$_DFFE_PP_/D                          slack -39.1 ps

The same database in the trial, with the change of this run (no EST-0027 in any round)::

    6_4_eco_1: scene func       setup WNS    -20.5 ps TNS       -427.5 ps, hold WNS     5.9 ps TNS        0.0 ps
        final |       0 |      45 |        1 |      0 |     5 |    +0.0% |   -3.805 | ...
    6_4_eco_1: 136 hold buffers, 4 drivers sized up, 1 nets buffered, 186 cells placed again, 384 nets routed again; DRT-1231 on u_packer.fifo_beat\[3\]\[90\]$_DFFE_PP_/SE: the 1036 nets on SE of every SDFHx* routed again
    6_4_eco_1: 0 router violations
    6_4_eco_2: scene func       setup WNS     -7.3 ps TNS        -12.2 ps, hold WNS    -1.9 ps TNS       -3.5 ps
    6_4_eco_2: scene func_fast  setup WNS    207.1 ps TNS          0.0 ps, hold WNS    -7.7 ps TNS      -29.6 ps
        final |       0 |       3 |        3 |      0 |     0 |    +0.0% |    5.356 | ...
    6_4_eco_2: 9 hold buffers, 1 drivers sized up, 0 nets buffered, 16 cells placed again, 26 nets routed again; DRT-1231 on u_packer.next_wait\[12\]$_SDFFE_PP0P_/SE: ...
    6_4_eco_2: 0 router violations
    6_4_eco_3: scene func       setup WNS      2.9 ps TNS          0.0 ps, hold WNS    12.1 ps TNS        0.0 ps
    6_4_eco_3: scene func_fast  setup WNS    207.1 ps TNS          0.0 ps, hold WNS     5.0 ps TNS        0.0 ps
    6_4_eco_3: pins over their slew limit 0, over their capacitance limit 0
    6_4_eco_3: setup 2.9 ps, hold 5.0 ps, no pin over its limits: done

Revision A on commit 8ec84f7 (picture ``runs/final_a.png``)::

    6_4_eco_1: scene func       setup WNS     -0.1 ps TNS         -0.1 ps, hold WNS    16.7 ps TNS        0.0 ps
    6_4_eco_1: scene func_fast  setup WNS    215.6 ps TNS          0.0 ps, hold WNS    -4.2 ps TNS       -7.3 ps
    6_4_eco_1: 161 hold buffers, 1 drivers sized up, 0 nets buffered, 164 cells placed again, 316 nets routed again
    6_4_eco_2: scene func       setup WNS      6.9 ps TNS          0.0 ps, hold WNS     9.8 ps TNS        0.0 ps
    6_4_eco_2: scene func_fast  setup WNS    215.6 ps TNS          0.0 ps, hold WNS    -6.6 ps TNS      -13.8 ps
    6_4_eco_2: 11 hold buffers, 0 drivers sized up, 0 nets buffered, 11 cells placed again, 20 nets routed again
    6_4_eco_3: setup 6.9 ps, hold 4.8 ps, no pin over its limits: done
    6_4_eco: done in 2504 s
    6_final: 119760 cells, 16777 um2 of cells, 16503 um2 of macros, utilization 55.7%, SLVT 1.3% of cells
    6_final: scene shift_fast setup WNS   7181.8 ps TNS          0.0 ps, hold WNS     4.8 ps TNS        0.0 ps

The hand-off on revision A's run-33 database and the trial's revision B (``clocks.txt`` of each)::

    handoff: compare_pins: PASS
    handoff: PASS (both revisions in /var/cache/senlis-rxp/handoff_s33/out, 873 s)
    A: insertion SS  core_clk      18225     412.0     480.7     591.6
    A: crossing  SS  core_clk to cfg_clk       33.0      51.0
    A: crossing  FF  core_clk to cfg_clk      361.8      16.9
    B: insertion SS  core_clk      18225     418.2     463.0     549.4
    B: crossing  FF  core_clk to cfg_clk      385.9      12.6

The trial's final stage on revision B::

    6_final: 119728 cells, 16770 um2 of cells, 16503 um2 of macros, utilization 62.0%, SLVT 1.9% of cells
    6_final: scene func       setup WNS      2.9 ps TNS          0.0 ps, hold WNS    12.1 ps TNS        0.0 ps
    6_final: scene shift_fast setup WNS   7008.8 ps TNS          0.0 ps, hold WNS     5.0 ps TNS        0.0 ps
    6_final: pins over their slew limit 0, over their capacitance limit 0

Findings
--------

The repair saw no wires on the nets it touched. The ECO session reads the extracted parasitics and no
estimate, so every net that ``repair_timing`` or a hold buffer makes or changes is timed with no wire at
all (EST-0027). Round 1's setup repair ended at -5.0 ps by that count, and the routed result read -39.1 ps:
among its moves was a copy of a buffer (``clone30587``, BUFx4 at the regular threshold voltage) that drives
12 loads through a 55.6 ps wire and takes 113 ps, which the repair had timed without either wire. Round 2
then read +5.4 ps after four resizes and seven pin swaps, and the routed result was -9.0 ps. Revision A's
rounds had only one resize to make, which hid the fault there.

The ECO now estimates every net from the placement and then reads the extracted wires over the
estimates, so that untouched nets keep their extracted values and the nets that an edit changes are
estimated from their placement. In the trial, round 1's repair stopped at -3.8 ps on that count and
routing read -7.3 ps; round 2 read +5.4 ps and routing +2.9 ps. The estimate still misses the router's
detours, by 3.5 and 2.5 ps here, inside the repair's 5 ps margin.

The router's shorts. Every round on revision B stops once on DRT-1231 at a scan enable pin
(``fifo_beat[3][90]``, ``next_wait[12]``, ``stage1_beat[107]``) and routes the 1,036 scan enable nets
again, about 15 minutes a round. In round 3 of the run of record that routing ended with 11 shorts and two
spacing violations that the router did not clear, and the stage failed. A round that ends with violations
now routes every signal net again on its kept guides, once, before it gives up. The trial did not need
that step.

Revision A's stages before the ECO are untouched by this change, but its buffer ECO and final stage run
again, and revision B, which starts from revision A's final netlist, runs again from its floorplan. The
trial above started from revision B's database of run 32, whose floorplan read revision A's run-31 netlist;
it is evidence for the change, not revision B's run of record.

The paths that detailed routing slowed (-5.0 ps at global route, -27.7 ps routed) were read on the routed
database: the worst, ``ctx_alloc_queue[1]`` to ``u_packer.next_plan[4]``, runs through 24 cells, nearly all
at the super-low threshold voltage, and its loss lies in a few long wires (31 ps and 43.6 ps of wire delay
on two nets, slews up to 133 ps), not in the cells. Revision B's higher utilization (62.0% against 55.7%
after global route) leaves the router less room than in revision A.

The trial's revision B, read by the hand-off, leaves 12.6 ps of hold on the paths from ``core_clk`` to
``cfg_clk`` at the fast corner, against 16.9 ps in revision A, so the skew that the tile may leave between
the two clock pins would be tighter in revision B. Its ``core_clk`` tree is 18 ps shorter on the mean at the
slow corner (463.0 against 480.7 ps).

Revision B again from its floorplan on commit 8ec84f7, stopped before detailed routing::

    revb_buffers: revision B without 23578 of revision A's repair and hold buffers
    2_floorplan: 97579 cells, 13561 um2 of cells, 16503 um2 of macros, utilization 56.1%, SLVT 0.9% of cells
    4_place: mode func WNS -4.0 ps TNS -6.4 ps hold WNS -4.3 ps
    5_2_cts: scene func       setup WNS    -40.5 ps TNS      -1481.3 ps, hold WNS   -34.9 ps TNS     -248.4 ps
    5_3_shift: scene shift_fast setup WNS   6928.8 ps TNS          0.0 ps, hold WNS    30.2 ps TNS        0.0 ps
    6_1_grt: 119592 cells, 16779 um2 of cells, 16503 um2 of macros, utilization 62.1%, SLVT 1.9% of cells
    6_1_grt: scene func       setup WNS    -32.6 ps TNS      -2162.2 ps, hold WNS    24.9 ps TNS        0.0 ps
    6_1_grt: scene func_fast  setup WNS    184.3 ps TNS          0.0 ps, hold WNS    13.8 ps TNS        0.0 ps
    6_1_grt: pins over their slew limit 0, over their capacitance limit 0
    6_1_grt: global routing overflow 0

Stage times at eight threads, beside revision A's sign-off and the hand-off: floorplan 53 s, grid 135 s,
placement 498 and 181 s, tree 1,235 s, shift stage 197 s, global route 1,104 s.

Revision B is not stable against small changes of its input. Revision A's new final netlist differs from
run 31's in its ECO hold buffers, which revision B takes out (23,578 against 23,579), and in one more resize;
from that start revision B placed at -4.0 ps (run 32: -0.6 ps), left the tree stage at -40.5 ps (-9.3 ps)
and global route at -32.6 ps (-5.0 ps). Global route's repair started from -119.2 ps and stopped at -29.5 ps
against its 15 ps margin. Every endpoint within 8 ps of the worst is a ``u_packer.next_plan`` register, the
same logic that was worst after detailed routing in run 32 (``ctx_alloc_queue[1]`` to ``next_plan[4]``, 24
cells). The run was stopped before detailed routing: at -32.6 ps, with 20 to 25 ps more lost in routing as
in run 32, the ECO would have to mend about 55 ps.

The change was seen to work on revision A too: its rounds converged as in run 31, and its repair now
made two resizes where it made one. The step that routes every signal net again after router violations
has not yet run in any stage.

Next
----

A first reading of global route's database, on placement estimates (which put ``u_coalesce.used_after_seq[5]``
worst at -70.3 ps, so its figures are not global route's), shows the plan path from ``ctx_alloc_queue[0]``
to ``next_plan[67]``: 26 cells, all but the launch at the super-low threshold voltage, and a launch clock
that reaches ``ctx_alloc_queue[0]`` 76.7 ps after the capture clock reaches ``next_plan[67]`` (546.5 against
469.8 ps; 37.6 ps after the reconvergence credit of 39.1 ps). Run 32's worst routed path had the same shape
(507.2 against 428.2 ps). The tree's skew between the context allocation queue and the packer's plan
registers is thus worth as much as the miss, and the next run should look there first.

Revision B's stages through global route are kept under their input hashes, so the next ``make revb
THREADS=8`` would start at detailed routing. Before that, read the ``u_packer.next_plan`` paths at global
route (placement of the packer's plan logic in revision B's shorter die, and why the repair stops 45 ps
short of its margin there) and mend the cause before routing; then revision B's ECO, own checks and
sign-off, ``make handoff`` with the kept files, and the release run.

