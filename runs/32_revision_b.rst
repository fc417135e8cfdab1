Revision B on the buffer ECO, run 32
====================================

What ran
--------

#. Trials of the buffer ECO's routing on revision B's trial database of run 31 (revision A's run-30 netlist,
   four threads up to the threshold voltage swaps), round 1 only, the last one at eight threads:
   ``flow/eco_route.tcl`` with a free site around each new cell, then with the recovery that commit ec07eb4
   keeps.
#. ``make gds THREADS=8`` in ``build/senlis_rxp`` on commit ec07eb4. Revision A's stages up to the threshold
   voltage swaps kept their records; the buffer ECO, whose script had changed, and the final stage ran again.
   A first attempt was killed by the kernel for memory (a sign-off run started by mistake beside it) and
   repeated from the start of the stage.
#. ``make revb THREADS=8`` on commit ec07eb4 in a separate work tree, from revision A's final netlist of run
   31, stopped in detailed routing once global route had read its setup.
#. The same floorplan and placement at four threads in another work tree, with revision A's repair and hold
   buffers taken out after the floorplan.
#. ``make revb THREADS=8`` in ``build/senlis_rxp_revb`` on commit c02c401, which keeps that change.

What the tools said
-------------------

Revision A, run again on commit ec07eb4::

    6_4_eco_1: 161 hold buffers, 1 drivers sized up, 0 nets buffered, 163 cells placed again, 310 nets routed again
    6_4_eco_2: 12 hold buffers, 0 drivers sized up, 0 nets buffered, 12 cells placed again, 22 nets routed again
    6_4_eco_3: setup 6.8 ps, hold 4.8 ps, no pin over its limits: done
    6_4_eco: done in 2823 s
    6_final: 119761 cells, 16778 um2 of cells, 16503 um2 of macros, utilization 55.7%, SLVT 1.3% of cells

``cmp`` and ``sha256sum`` against run 31's final views: the database, DEF, netlist, SDC, picture and log are
the same bytes. The GDS and the SPEF differ; both are written from that same database, and the SPEF's header
carries the time of extraction.

Buffer ECO trial on revision B, round 1::

    6_4_eco_1: 27 hold buffers, 2 drivers sized up, 1 nets buffered, 32 cells placed again, 73 nets routed again
    [ERROR DRT-1231] Pin u_coalesce.g_job\[1\].job_q\[88\]$_DFF_P_/SE does not have access point
    6_4_eco_1: u_coalesce.g_job\[1\].job_q\[88\]$_DFF_P_/SE has no access point in the router's window: the 1052 nets on SE of every SDFHx* routed again
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 01:42:14, elapsed time = 00:14:07, memory = 22296.10 (MB), peak = 23706.01 (MB)
    [INFO ANT-0002] Found 0 net violations.
    6_4_eco_1: 0 router violations

Revision B on commit ec07eb4, with revision A's buffers::

    2_floorplan: 121158 cells, 15908 um2 of cells, 16503 um2 of macros, utilization 60.4%, SLVT 1.2% of cells
    4_place: mode func WNS -30.6 ps TNS -4898.2 ps hold WNS 35.4 ps
    5_2_cts: scene func       setup WNS    -57.8 ps TNS     -26376.7 ps, hold WNS   -72.2 ps TNS     -472.4 ps
    6_1_grt: scene func       setup WNS    -42.1 ps TNS      -8652.3 ps, hold WNS   -60.4 ps TNS      -60.4 ps

The same placement with revision A's buffers taken out (four threads)::

    floorplan: revision B without 23579 of revision A's repair and hold buffers
    2_floorplan: 97579 cells, 13561 um2 of cells, 16503 um2 of macros, utilization 56.1%, SLVT 0.9% of cells
    4_place: 108251 cells, 14584 um2 of cells, 16503 um2 of macros, utilization 58.0%, SLVT 1.2% of cells
    4_place: mode func WNS -0.3 ps TNS -0.6 ps hold WNS -2.8 ps

Findings
--------

The router's stop. Detailed routing after the buffer ECO stops with DRT-1231 when a router window takes in a
pin of a net that is already routed and finds none of the pin's access points inside the window. All three
pins met (``job_q[88]``, ``cfg_queue_enable[171]`` and ``data_q[185]``) were scan enables of SDFHx1: the pin's
M2 strap runs almost the width of the cell, and the edge of a router window (seven global-route cells of
0.57 um) crossed it 11 to 29 nm from one end while its access point lay at the other. A free site around the
new cells met the same stop on the same pin, and unrouting the named net met it on the next such pin, about
13 minutes a stop at four threads. Unrouting every net on a scan enable of any SDFH cell at the first stop
(1,052 nets) let the round route clean in 14 minutes at eight threads. Revision A's rounds never stop there,
so its result is unchanged.

Revision B's start. With revision A's final netlist as it stood, revision B's placement missed setup by 30.6
ps and global route by 42.1 ps, and every endpoint within 38 ps of the worst was a register of the direct-write
data or strobe at the south edge. Their paths run through revision A's chains of ``rebuffer`` and ``clone``
cells, which revision A's repair sized and placed for its own outline; one wire of such a chain took 49 ps.
Taking out revision A's 23,579 repair and hold buffers, and keeping its port buffers, lowered the starting
utilization from 60.4% to 56.1%, and placement met setup within 0.3 ps. Run 29's revision B, which added
buffers of its own, passed sign-off's check of frozen logic; this run's sign-off shows whether taking buffers
out passes it too.

Revision B of record, commit c02c401, through global route::

    revb_buffers: revision B without 23579 of revision A's repair and hold buffers
    2_floorplan: 97579 cells, 13561 um2 of cells, 16503 um2 of macros, utilization 56.1%, SLVT 0.9% of cells
    4_place: mode func WNS -0.6 ps TNS -1.6 ps hold WNS -2.7 ps
    5_2_cts: scene func       setup WNS     -9.3 ps TNS        -77.3 ps, hold WNS   -78.0 ps TNS     -757.8 ps
    5_3_shift: scene shift_fast setup WNS   7006.2 ps TNS          0.0 ps, hold WNS    29.9 ps TNS        0.0 ps
    6_1_grt: 119578 cells, 16761 um2 of cells, 16503 um2 of macros, utilization 62.0%, SLVT 1.8% of cells
    6_1_grt: scene func       setup WNS     -5.0 ps TNS        -16.3 ps, hold WNS    25.9 ps TNS        0.0 ps
    6_1_grt: scene func_fast  setup WNS    193.5 ps TNS          0.0 ps, hold WNS     9.5 ps TNS        0.0 ps
    6_1_grt: pins over their slew limit 0, over their capacitance limit 0
    6_1_grt: global routing overflow 0

Detailed routing, the threshold voltage swaps and the buffer ECO's first round::

    6_2_route: 0 router violations          (2,472 s)
    6_3_eco_before: scene func       setup WNS    -27.7 ps TNS      -1550.5 ps, hold WNS     5.9 ps TNS        0.0 ps
    6_3_eco_before: scene func_fast  setup WNS    207.1 ps TNS          0.0 ps, hold WNS   -12.7 ps TNS     -215.1 ps
    6_3_eco_before: pins over their slew limit 7, over their capacitance limit 0
    6_3_eco: 178 cells swapped to another threshold voltage
    6_4_eco_1: scene func       setup WNS    -20.5 ps TNS       -427.5 ps, hold WNS     5.9 ps TNS        0.0 ps
    6_4_eco_1: scene func_fast  setup WNS    207.1 ps TNS          0.0 ps, hold WNS    -4.9 ps TNS       -9.1 ps
    6_4_eco_1: 136 hold buffers, 4 drivers sized up, 1 nets buffered, 206 cells placed again, 442 nets routed again

Stage times at eight threads: floorplan 50 s, grid 148 s, placement 585 and 129 s, tree 1,240 s, shift
stage 203 s, global route 1,759 s, detailed route 2,472 s, swaps 242 s.

Detailed routing took 22.7 ps of setup back from global route (-5.0 to -27.7 ps), against 10 ps in
revision A's run 31 (+0.1 to -9.9 ps). The swaps won 7.2 ps of it, and the first round's setup repair ended
at -5.0 ps on its estimates for the nets it made, with two endpoints left (``u_packer.next_plan[4]`` the
worst). That round's detailed routing stopped on DRT-1231 at ``u_packer.fifo_beat[3][90]``'s scan enable,
and the stage went on to unroute the scan enable nets and route again.

Next
----

Revision B's run on commit c02c401 was stopped in the buffer ECO's first round, during the routing that
followed the recovery from DRT-1231; its later rounds, final database, own checks and sign-off are not on
record. Its stages through the swaps are kept in the build folder under the hashes of their inputs, so the
next run of ``make revb`` starts at the buffer ECO. Before that, read the paths that detailed routing took
22.7 ps from (``u_packer.next_plan`` and the direct-write data registers).
