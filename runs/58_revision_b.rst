Revision B of release 1.1, run 58
=================================

Run 58 is revision B of release 1.1 from revision A's final database of run 54, with eight threads and
``make gds REVISION=B THREADS=8``. Every stage up to ``5_3_shift`` kept run 56's databases (run 55's tree),
since their inputs were unchanged.

Scan registers free to resize at global route
---------------------------------------------

On run 56's global route, the worst paths started at the context allocation queue's registers
(``ctx_alloc_queue``, SDFHx1 LVT, 80 ps from clock to output) and ran through 27 SLVT cells into the
descriptor cache's queue tails and slot enables. The flow's cell list keeps every SDF cell out of the
repairs, so no repair could size or swap these registers. A trial on a scratch copy of run 56's global
route (four threads, not a flow stage) ran one setup repair and one hold repair in two sessions: with the
SDFH cells free, 26 registers changed (18 to SDFHx1 SLVT, 7 to SDFHx4 SLVT, 1 to SDFHx2 SLVT) and setup
ended at +15.0 ps, the stage's margin, with TNS 0; without them, the same repair stopped at -20.8 ps.

Revision B's global route stage (``flow/revb_grt.tcl``) now frees the SDFH cells for its repairs, runs its
hold repair within the setup margin, and repairs setup again after the hold repair (commit 6ea3bf5).

First attempt: the fallback route had no report to read
--------------------------------------------------------

The stage's repairs worked as the trial said. Setup went from -132.2 ps on the calibrated estimates to
+3.1 ps, the hold repair added 22 hold buffers (run 56: 550), and the second setup repair reached +5.3 ps.
The incremental route of the repaired nets then ended with congestion::

    [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
    Error: revb_grt.tcl, 94 couldn't open "build/senlis_rxp_revb/6_1_grt_congestion_calibrated.rpt": no such file or directory

This was the first time that the stage's fallback ran. It read the congestion report, which the incremental
route had not written, and the stage failed after 24 minutes. The fallback now prints the report only when
it exists and then routes every net again, and it also takes a report left by the incremental route as
congestion (commit b030791). A trial session on run 56's global route database confirmed that a full route
after an incremental route in one session runs and prints the overflow line that the stage parses.

Second attempt: global route
----------------------------

The stage (commit b030791) repeated the same repairs, found congestion after the incremental route again,
and routed every net with no overflow, in 1,711 s::

    revb_grt: incremental route left congestion (GRT-0115) and wrote no congestion report
    revb_grt: every net routed again, overflow 0
    6_1_grt: scene func       setup WNS    -23.1 ps TNS        -45.7 ps, hold WNS    24.1 ps TNS        0.0 ps
    6_1_grt: scene func_fast  setup WNS    202.6 ps TNS          0.0 ps, hold WNS     3.2 ps TNS        0.0 ps
    6_1_grt: pins over their slew limit 0, over their capacitance limit 0

Against run 56 (-29.0 ps, TNS -917.1 ps, 550 hold buffers), six endpoints fail instead of hundreds. The
repairs changed 57 scan registers (45 to SDFHx1 SLVT, 6 to SDFHx2 SLVT, 6 to SDFHx4 SLVT). The full route
after the repair moved the two worst endpoints from the repair's +5.3 ps:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
     - Path
   * - ``u_packer.cur_final``
     - -23.1
     - from ``u_ingress.beat_keep[16]``; a hold buffer (HB4xp67, 116.7 ps) and 15 LVT cells, one BUFx3
       driving 25.8 fF at 75 ps slew into a NAND2x1 of 152 ps
   * - ``cmd_split``
     - -16.2
     - from ``beats_written[4]``; a fan-out tree of BUFx4f and two BUFx12f whose long wires take 102 ps
       and 85 ps
   * - ``u_used_pool.u_chain`` address, ``u_packer.line_last``, ``u_ctx`` length, ``held_read_data``
     - -2.5 to -0.3
     - one endpoint each

The paths were read in a session that routed the stage's database again (``report_checks`` with the
clocks expanded); that session gave the same WNS and TNS as the stage.

Detailed routing and the ECO rounds
-----------------------------------

Detailed routing ended with 0 violations in 3,103 s. The extraction of the routed database (the ECO stage's
first report) read setup met and hold missed by a few picoseconds::

    6_3_eco_before: scene func       setup WNS      2.2 ps TNS          0.0 ps, hold WNS    -4.5 ps TNS       -4.5 ps
    6_3_eco_before: scene func_fast  setup WNS    222.6 ps TNS          0.0 ps, hold WNS    -8.5 ps TNS      -22.6 ps
    6_3_eco_before: pins over their slew limit 4, over their capacitance limit 0

The routed swaps changed 11 cells, nine of them to a higher threshold voltage on paths that missed hold.
ECO round 1 started at +4.6 ps with hold at -4.7 ps at the fast corner, placed 25 hold buffers and sized up
four drivers. Its route stopped on DRT-1231 at a scan enable pin that the round had not touched
(``u_ctx.g_context[1].strb_q[7]``), so every signal net was routed again on the round's guides in a session
of its own, to 0 violations. The full route read -0.0 ps with hold +2.9 ps at the fast corner; two data
buffers swapped to SLVT for the slew at their loads (``place12023``, ``place16553``) and the data cell swaps
brought round 2's start to +5.0 ps. Round 2 placed five hold buffers and
sized up two drivers over their slew limit, and its route stopped on DRT-1231 again
(``u_coalesce.current_word[25]``, a scan input), with every signal net routed again.
The full route read +1.1 ps with hold +4.3 ps at the fast corner and one pin over its slew limit; the
round's threshold voltage swaps found nothing to change::

    6_4_eco_2_clock: scene func       setup WNS      1.1 ps TNS          0.0 ps, hold WNS    19.5 ps TNS        0.0 ps
    6_4_eco_2_clock: scene func_fast  setup WNS    230.4 ps TNS          0.0 ps, hold WNS     4.3 ps TNS        0.0 ps
    6_4_eco_2_clock: pins over their slew limit 1, over their capacitance limit 0

Round 3 placed three hold buffers within the ECO's margin and sized up the driver of the pin over its slew limit
(``place16553`` to BUFx5 SLVT). Its route stopped on DRT-1231 at another untouched scan enable pin
(``u_dma_arb.skid_addr[21]``), and the full route of every signal net read::

    6_4_eco_3_clock: scene func       setup WNS      7.1 ps TNS          0.0 ps, hold WNS    18.8 ps TNS        0.0 ps
    6_4_eco_3_clock: scene func_fast  setup WNS    229.3 ps TNS          0.0 ps, hold WNS     3.0 ps TNS        0.0 ps
    6_4_eco_3_clock: pins over their slew limit 1, over their capacitance limit 0

One pin is still over its slew limit, so round 4 started; the session ended there, and the stage has no
``6_4_eco.odb``. Against run 56, whose rounds stood at -11.0 and -13.9 ps, each full route of run 58 left
setup met (-0.0, +1.1 and +7.1 ps): the scan registers that the global route stage sized took the paths
that the full routes moved. Each round took about 50 minutes, nearly all of it the full route after
DRT-1231.

.. figure:: 58_route_b.png

   Revision B after ECO round 2 of run 58 (``6_4_eco_2_clock.odb``), without the power grid.
