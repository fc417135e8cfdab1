Revision A with a routed-database ECO
=====================================

What ran
--------

``make gds THREADS=8`` in ``build/senlis_rxp`` on the flow of commit 0905be4 up to the ECO stage's threshold
voltage swaps (the stages up to scan stitching were kept from run 30, whose inputs did not change), then
the buffer ECO stage of commit 688add7 and the final stage. A copy of the tree started at the same time
from a fresh clone with an empty build folder (``make signoff``) and repeated synthesis, floorplan and
placement byte for byte before it was stopped for the ECO change. Two trials of the ECO stage ran on copies
of the routed database in their own folders. Then the own checks and
``signoff run signoff/senlis_rxp.toml --record`` on the final database.

What the tools said
-------------------

::

    5_3_shift: scene shift_fast setup WNS   7119.1 ps TNS          0.0 ps, hold WNS    30.0 ps TNS        0.0 ps
    6_1_grt: scene func       setup WNS      0.1 ps TNS          0.0 ps, hold WNS    17.0 ps TNS        0.0 ps
    6_1_grt: scene func_fast  setup WNS    172.0 ps TNS          0.0 ps, hold WNS     8.5 ps TNS        0.0 ps
    6_1_grt: pins over their slew limit 0, over their capacitance limit 0
    6_2_route: 0 router violations          (2,239 s)
    6_3_eco_before: scene func       setup WNS     -9.9 ps TNS        -14.4 ps, hold WNS    16.7 ps TNS        0.0 ps
    6_3_eco_before: scene func_fast  setup WNS    214.1 ps TNS          0.0 ps, hold WNS    -7.8 ps TNS      -79.2 ps
    6_3_eco: 30 cells swapped to a higher threshold voltage on paths that miss hold
    6_3_eco: 35 cells swapped to another threshold voltage
    6_4_eco_1: scene func       setup WNS     -0.1 ps TNS         -0.1 ps, hold WNS    16.7 ps TNS        0.0 ps
    6_4_eco_1: scene func_fast  setup WNS    215.6 ps TNS          0.0 ps, hold WNS    -4.2 ps TNS       -7.3 ps
    6_4_eco_1: pins over their slew limit 1, over their capacitance limit 0
    6_4_eco_1: 161 hold buffers, 1 drivers sized up, 0 nets buffered, 163 cells placed again, 310 nets routed again
    6_4_eco_2: scene func_fast  setup WNS    215.6 ps TNS          0.0 ps, hold WNS    -6.7 ps TNS      -14.3 ps
    6_4_eco_2: 12 hold buffers, 0 drivers sized up, 0 nets buffered, 12 cells placed again, 22 nets routed again
    6_4_eco_3: setup 6.8 ps, hold 4.8 ps, no pin over its limits: done
    6_final: all 119803 nets with two or more pins extracted
    6_final: 119761 cells, 16778 um2 of cells, 16503 um2 of macros, utilization 55.7%, SLVT 1.3% of cells
    6_final: scene func       setup WNS      6.8 ps TNS          0.0 ps, hold WNS    17.2 ps TNS        0.0 ps
    6_final: scene func_fast  setup WNS    215.6 ps TNS          0.0 ps, hold WNS     4.8 ps TNS        0.0 ps
    6_final: scene shift_fast setup WNS   7181.8 ps TNS          0.0 ps, hold WNS     4.8 ps TNS        0.0 ps
    6_final: pins over their slew limit 0, over their capacitance limit 0

Findings
--------

Scan enable slew. On run 30's tree, the shift-mode stage's hold buffers left scan enables up to 361 ps at
placement estimates (369 ps routed, 1 to 2% apart). A slew repair in the shift mode after the hold repair
took 39 buffers on 21 nets and cut shift hold at the fast corner from +30.0 to +10.6 ps, so hold is
repaired again after it (2 buffers, +30.0 ps). In that trial no data pin was over its limit after the stage;
the 35 pins that the stage's report counts were clock buffer inputs at placement estimates, which pass after
routing.

The same database through routing, before any ECO, read by sign-off (``--only slack,electrical``):

::

    fail slew/func/SS: 1 pins over; worst _105903_/A1 0.3335 ns (at most 0.32)
    fail setup/func/SS: -6.4e-05 ns (at least 0), core_ready$_SDFFE_PP0P_/QN to s_axil_rdata[8]$_DFFE_PN_/D
    fail hold/func/FF: -0.004207 ns (at least 0), u_coalesce.update_size_mask[0]$_DFF_P_/QN to u_coalesce.g_job[0].job_q[9]$_DFF_P_/D

The scan enables now pass. Global route met hold by 8.5 ps, not 15, because its repair left the three
``job_q[9]`` endpoints of the coalescer's job queues (``RSZ-0064``, 3 buffers). Their capture clock comes
95 ps after the launch at the fast corner, and the path shares its driver (a hold buffer and an RVT
inverter) with setup-critical loads, so the threshold voltage walk of the ECO stage found nothing to swap.
The setup miss is a core-to-register-interface path that ends in a hold buffer from global route.

Buffer ECO. The new stage 6_4_eco works on the routed database in rounds. Each round extracts the database
it reads in a session of its own, puts a hold buffer (HB1 up to HB4, keeping 60 ps of setup) in front of
every endpoint within 5 ps of hold at the fast corner, sizes up the driver of every pin over its slew or
capacitance limit, repairs setup with the swaps' 5 ps margin, legalizes only new and changed cells with
every other cell locked, destroys the wires of the nets it touched and routes them again. The stage ends
at the first round with nothing to mend.

Two trials found the traps on the way. Extracting in the same session rewrote the wires, and detailed
routing began with 3.9 million violations (the extraction now runs in a session of its own). repair_design
on the extracted database has no wire estimate for the nets it makes (EST-0027): its 13 buffers on long
nets drove 469 ps once routed, so a driver over its limit is now sized up instead.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 30
     - Run 31, before the buffer ECO
     - Run 31, final
   * - Setup, func, SS
     - +9.7 ps
     - -0.1 ps
     - +6.8 ps
   * - Hold, func and shift, FF
     - +0.6 ps
     - -4.2 ps
     - +4.8 ps
   * - Pins over the slew limit (func or shift, SS)
     - 52
     - 1
     - 0
   * - Cells
     - 119,857
     - 119,588
     - 119,761
   * - Utilization
     - 55.8%
     - 55.7%
     - 55.7%

Reproducibility. The clone built from an empty folder gave the same bytes as the cached build for the
synthesized netlist and the placed database (``cmp``). Its later stages were not compared, since it was
stopped for the ECO change. The buffer ECO stage of the run of record gave the same figures in every
round as its trial on a copy of the same database.

Revision B trial
----------------

This round's flow ran on revision A's run-30 netlist for revision B in a separate folder at four threads
(``make revb THREADS=4``, with revision A's run-30 final views copied in). It is not a run of record.

::

    2_floorplan: 121254 cells, 15926 um2 of cells, 16503 um2 of macros, utilization 60.5%
    4_place: mode func WNS -0.6 ps TNS -1.1 ps hold WNS 36.0 ps
    5_2_cts: scene func       setup WNS     -6.0 ps TNS        -47.1 ps, hold WNS   -64.4 ps
    6_1_grt: scene func       setup WNS     -5.2 ps TNS        -12.5 ps, hold WNS    18.9 ps TNS        0.0 ps
    6_1_grt: scene func_fast  setup WNS    198.2 ps TNS          0.0 ps, hold WNS    10.4 ps TNS        0.0 ps
    6_2_route: 0 router violations          (4,542 s at four threads)
    6_3_eco_before: scene func       setup WNS     -6.8 ps TNS        -18.9 ps, hold WNS     0.8 ps TNS        0.0 ps
    6_3_eco_before: scene func_fast  setup WNS    207.7 ps TNS          0.0 ps, hold WNS    -5.0 ps TNS       -5.5 ps
    6_4_eco_1: scene func       setup WNS     -0.1 ps TNS         -0.1 ps, hold WNS    10.7 ps TNS        0.0 ps
    6_4_eco_1: scene func_fast  setup WNS    207.7 ps TNS          0.0 ps, hold WNS     0.3 ps TNS        0.0 ps
    6_4_eco_1: pins over their slew limit 8, over their capacitance limit 0
    [ERROR DRT-1231] Pin u_coalesce.g_job\[1\].job_q\[88\]$_DFF_P_/SE does not have access point

The strip of logic left above revision B's macro row works: setup after routing went from -52.4 ps (run
29) to -6.8 ps before the ECO stages, at 61.3% utilization. The buffer ECO's first round (27 hold buffers,
two drivers sized up, one hold buffer's net buffered) stopped in detailed routing on a scan enable pin
without an access point, on a net it had not touched. A retry with that pin's net unrouted met the same
error on another flop's scan enable, and a retry with every signal net of the cells beside the new ones
unrouted met it on a third. Neither retry is in the flow. Until the stage routes revision B, revision B
has no ECO of record.
