Revision A of release 1.1, run 53
=================================

Run 53 laid out revision A from release 1.1's RTL with the packer's flush request for a frame under way
(commit 10ad531), on an empty build folder of a replaced machine, with eight threads (``make grt
THREADS=8``, then ``make gds THREADS=8``). The constraints and flow are those of run 52: ``cfg_clk``
balanced 45 ps ahead of the mean ``core_clk`` arrival and the useful-skew step at the end of the tree stage.

Stages
------

The stage reports, slow corner, functional mode::

    1_synth: 89318 standard cells and 17 macros, area 29531 um2, 18678 flops (18674 scan, 4 reset synchronizer)
    4_place: 108781 cells, 14715 um2 of cells, 16503 um2 of macros, utilization 52.3%, SLVT 0.3% of cells
    4_place: mode func WNS 0.0 ps TNS 0.0 ps hold WNS -28.1 ps
    5_1_scan: mode func WNS -17.1 ps TNS -1260.5 ps hold WNS -9.2 ps
    5_2_cts: 8 buffers ahead of the cfg_clk tree, mean arrival core_clk 489.9 ps, cfg_clk 439.1 ps
    5_2_cts_tree: scene func       setup WNS   -214.7 ps TNS     -30813.8 ps, hold WNS  -132.7 ps
    skew: 869 registers on 297 clock leaves behind BUFx2_ASAP7_75t_L (0 port registers left alone): mean clock
        arrival 513.6 -> 539.4 ps, setup slack worst -22.7 -> 0.4 ps, mean 44.3 -> 66.6 ps
    5_2_cts: scene func       setup WNS      0.1 ps TNS          0.0 ps, hold WNS    15.4 ps TNS        0.0 ps
    6_1_grt_before: scene func       setup WNS   -219.9 ps TNS     -10159.5 ps, hold WNS   -12.7 ps
    6_1_grt: scene func       setup WNS     -1.9 ps TNS         -1.9 ps, hold WNS    23.3 ps TNS        0.0 ps
    6_1_grt: global routing overflow 0
    6_2_route: 0 router violations
    6_3_eco_before: scene func       setup WNS     -1.6 ps TNS         -3.4 ps, hold WNS   -20.4 ps TNS      -20.4 ps
    6_3_eco_before: scene func_fast  setup WNS    226.9 ps TNS          0.0 ps, hold WNS   -14.8 ps TNS      -14.8 ps
    6_3_eco_before: pins over their slew limit 17, over their capacitance limit 0
    6_3_eco: 3 cells swapped to another threshold voltage
    6_4_eco_1: scene func       setup WNS      8.0 ps TNS          0.0 ps, hold WNS    -8.5 ps TNS       -8.5 ps

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 52 (commit edf5fac)
     - Run 53 (commit 10ad531)
   * - Tree, after repair
     - -2.7 ps, TNS -3.6 ps, hold +16.0 ps
     - +0.1 ps, hold +15.4 ps
   * - Global route, before repair
     - -220.4 ps, TNS -113,747 ps
     - -219.9 ps, TNS -10,159.5 ps
   * - Global route, after repair
     - -20.4 ps, TNS -853.8 ps, 425 endpoints
     - -1.9 ps, TNS -1.9 ps, one endpoint
   * - Detailed route
     - stopped
     - -1.6 ps, TNS -3.4 ps, hold -20.4 ps, 0 router violations

The new netlist has 499 cells more than run 52's after synthesis, and its tree stage ended a few
picoseconds better. The global route's repair ended at the enable of the ingress's assembly clock gate in
both runs, but at -0.7 ps here. The detailed route took 2,525 s.

ECO
---

The ECO's first round placed two hold buffers and sized six drivers. Its route of the 23 touched nets
stopped four times on scan pins without an access point in the router's window (DRT-1231), and the flow
routed those nets again as it does: the 1,051 scan enable nets of every ``SDFHx*`` first, then one scan
input net at a time. The fifth attempt ended after 64 iterations with 1,433 markers (693 unchecked
regions, 404 metal spacing, 177 end-of-line keep-out, 130 shorts, among them shorts of signal nets with
``cfg_clk`` leaf nets on M2), and the flow then routed every signal net again on its kept guides.
That route ended after 64 iterations with the same 1,433 markers, and the stage stopped::

    6_4_eco_1: 1433 router violations: every signal net routed again
    6_4_eco_1: 1433 router violations
    Error: eco_route.tcl, 316 6_4_eco_1: 1433 router violations after the ECO
    6_4_eco: FAILED

The markers lie in the lower half of the die, mostly on M2 and M3, and 532 of them name ``VSS``. The nets
most often named are scan enable leaf nets of the ``SDFHx1`` registers (for example the rotator's
``stage1_beat`` and the coalescer's ``g_mirror`` nets), which the first stop had unrouted and which had
routed clean in the detailed route. Every attempt after that unroute converged to about 1,433 markers, the
route of every signal net in the same session included, so the state that blocks them outlasts the
unroute. The stored routing layers of the database are M2 to M7 (clock M4 to M7), as in the detailed route.

Not yet tried, and the candidates for the next run of the stage: route again in a session of its own after
a round's first attempt, as revision B's ECO does (design review W20), and on a stop unroute only the net
named instead of every scan enable net of the family. The stage's database 6_3_eco.odb, the routed
database after the threshold voltage swaps, is the last database of this run; its picture is
``runs/53_route_a.png``. No final stage, GDS, sign-off run or own layout check exists for release 1.1.

Other checks of the run's commit
--------------------------------

``make xcheck`` passed on the RTL and on the run's synthesized netlist (89,318 cells). ``.ci/run`` on a
fresh clone of commit f711cb4 with an empty home folder passed in about 18 minutes.
