Revision B with calibrated global-route estimates, run 35
=========================================================

What ran
--------

#. Analysis sessions on revision B's run-34 databases: the routed database (``6_2_route``) timed on its
   extraction, and the global-route database (``6_1_grt``) routed again in the session and timed on the
   global-route estimates, compared endpoint by endpoint; then the same estimates with the layers'
   resistance, capacitance or via resistance scaled.
#. A trial of the new step on a copy of run 34's global-route database at four threads.
#. ``make grt REVISION=B THREADS=8`` on commit 398ed4f, then ``make route``, ``make eco`` and
   ``make eco-route`` (the last two from a work tree at the same commit). Stages before global route kept
   run 34's records. The buffer ECO was stopped in its first round.
#. Two trials at global route and run 36 (``make grt REVISION=B`` on commit 69f57ac in a build folder of
   its own), below.

Cause
-----

Run 34's global route ended at -10.8 ps and its detailed routing at -29.1 ps. The 1,348 endpoints that came
within 30 ps of setup on the extraction were read again on global-route estimates (routed again in the
session, platform values):

.. list-table::
   :header-rows: 1

   * - Estimate
     - Extracted minus estimated slack, median (ps)
     - 10th / 90th percentile (ps)
     - Standard deviation (ps)
     - Worst estimated endpoint (ps)
   * - Platform values
     - -12.0
     - -23.8 / -4.9
     - 8.5
     - -2.1
   * - Resistance x1.2
     - +0.1
     - -13.7 / +10.2
     - 10.1
     - -24.0
   * - Capacitance x1.06
     - -1.1
     - -11.9 / +7.2
     - 8.4
     - -14.6
   * - Resistance x1.1, capacitance x1.03
     - -0.2
     - -13.0 / +8.0
     - 9.0
     - -17.3
   * - Via resistance x3
     - +7.5
     - -2.0 / +17.9
     - 8.6
     - -24.9

So the global-route estimates read the near-critical paths 12 ps better than the extraction, as a bias
with about 8.5 ps of spread around it. The worst routed endpoint, ``u_desc_cache.queue_tail[79][1]``, read
+6.6 ps on the estimates and -29.1 ps extracted: its data path was 29.8 ps slower on the extraction (14.2 ps
of it on the net of ``place5631``) and its clock difference 4.7 ps worse. Both clocks arrived about 20 ps
earlier on the extraction than on the estimates. The global-route repair aims at a 15 ps margin, and so its
target lay inside the bias.

Fix
---

``flow/revb_grt.tcl`` runs after ``flow/grt.tcl`` in revision B's global-route stage. It routes again,
scales the platform's layer capacitance by 1.07 (``REVB_WIRE_SCALE`` in the Makefile: resistance,
capacitance and via resistance factors), and repairs slew, setup and hold on those estimates as
``flow/grt.tcl`` does, then routes the changes incrementally. Capacitance was chosen over resistance since
it removed the bias without widening the spread. Revision A's stages keep their hashes.

Results
-------

Stage reports of revision B, run 34 (commit 009fa4f) against run 35 (commit 398ed4f), slow corner,
``func``; the tree stage and those before it kept run 34's databases:

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 34 setup WNS / TNS (ps)
     - Run 35 setup WNS / TNS (ps)
     - Run 35 hold, fast corner (ps)
   * - Global route, platform values, after repair
     - -10.8 / -141
     - the same
     - +14.7
   * - The same routes again, capacitance x1.07, before repair
     -
     - -16.9 / -701
     - +3.0
   * - Global route, end (capacitance x1.07)
     - -10.8 / -141
     - -12.4 / -336
     - +15.0
   * - Detailed route (no router violations)
     - -29.1 / -1,530
     - -11.7 / -34.8
     - -7.4
   * - Threshold voltage swaps
     - -20.1 / -673 (230 cells)
     - -2.8 / -4.6 (32 cells)
     - -5.6

The second repair made 9 buffers for slew, resized 388 cells (272 of them to another threshold voltage),
inserted 27 buffers, cloned 2 cells and placed 9 hold buffers. On the routed database only 7 endpoints
missed setup; the worst was an SRAM address input, ``u_desc_cache.u_slot_1.u_macro/addr_in[5]``, at -11.7 ps
(+21.5 ps on the calibrated estimates), then plan registers at -6.5 and -5.4 ps. Read again endpoint by
endpoint, the extraction against the global routes gave a median of -4.4 ps with the platform's values
and +2.7 ps with capacitance x1.07 (standard deviation 8.2 and 9.6 ps). Detailed routing took 3,030 s at
eight threads, beside the trials below.

Buffer ECO, not finished
------------------------

Round 1 of the buffer ECO started from the swapped database at -2.8 ps of setup (TNS -4.6 ps), -5.6 ps of
hold at the fast corner (TNS -6.7 ps) and 17 pins over their slew limit. Its repair placed 19 hold buffers
and sized up 6 drivers, placed 155 cells again and marked 433 nets for routing. Its detailed routing then
stopped five times on DRT-1231 (a pin with no access point in the router's window), each time on a pin of
an SDFHx1 that the round had not touched, and each stop cost 10 to 15 minutes:

.. list-table::
   :header-rows: 1

   * - Stop
     - Pin
     - What the round then routed again
   * - 1
     - ``table_queue[1]/SE`` (with two other SE pins)
     - the 1,026 nets on SE of every SDFHx cell
   * - 2
     - ``held_read_data[212]/SI``
     - its net
   * - 3
     - ``u_coalesce.g_mirror[168].holding_q/D``, the second pin named by stop 2
     - its net
   * - 4
     - ``dma_wr_strb[3]/D``
     - its net
   * - 5
     - ``u_rotator.stage1_beat[23]/D``
     - its net

The sixth attempt, after the fifth stop, routed without a stop but ended after 64 iterations with 5,079
violations that no iteration reduced (2,726 to recheck, 845 end-of-line keep-out, 778 metal spacing, 505
shorts, 149 end-of-line spacing, 73 cut spacing, 3 cut shorts; the worst nets held 40 to 62 each). The round
then began to route every signal net again on its kept guides (design review W12), about as long as a detailed
route, and the run was stopped there to land the session; the round's routed timing was not read. The second
stop named two pins and the round unrouted the net of the first only; the third stop came on the second. So
the step by named nets (design review W10) costs a routing attempt for each pin. Of the 5,079 violations,
4,148 involve one of the 1,026 scan enable nets that the first stop had unrouted (the five nets with the most,
40 to 62 each, are all scan enable nets of 19 to 25 pins), read from the router's report against the scan
enable nets of the swapped database. So the first stop's step, routing every scan enable net again, left nets
that the router could not finish in this database, as it left 13 violations in run 33 (design review W12).

Trials at global route, not adopted
-----------------------------------

Both ran on copies of the global-route database at four threads and are no runs of record.

* **Buffers hung nearer their loads.** The trial's worst path on the calibrated estimates (-22.9 ps, into
  ``u_packer.element_entry[0][59]``) ran from a buffer tree root at y = 56 um up to a BUFx12f at y = 146 um
  and back down to its loads at y = 52 to 74 um: 77 ps of wire on one path. A script found 14 buffers whose
  loads lay far from them while an ancestor buffer of their tree stood near the loads, and hung each on that
  ancestor's net beside its loads (1,237 um of wire less in all). Global route then read -24.6 ps before
  repair (-16.9 without the change) and -15.0 ps after setup repair (-12.5), and the stage ended at
  -40.0 ps on three ``read_data`` registers after hold and slew repair. The change was dropped.
* **A second skew buffer for the plan registers.** On this run's global-route database with calibrated
  estimates, 42 of the 66 failing endpoints were ``u_packer.next_plan`` registers (worst -13.0 ps). The
  74 plan registers within 5 ps of setup had 25.0 to 44.1 ps of hold at their data inputs, and every plan
  register's output had at least 140.5 ps of setup to spare. A BUFx2 on the clock net of the 54 that had
  more than 33 ps of hold (32 buffers) left each of them at +4.1 ps or more, with 22.7 ps of hold at the
  least; the design's TNS went from -435.9 to -208.7 ps. As a step of the stage (run 36, commit 69f57ac) it
  chose 50 registers behind 31 buffers and then stopped with EST-0104 (inconsistent parasitics state) at the
  first repair; the new clock nets had no global route at that point, the likely cause (not tested). Run 35
  had by then reached detailed routing at -11.7 ps, and the change was reverted (commit 0d249b8).

What is open
------------

Revision B has no final database on the current flow. The calibrated repair at global route is kept: it took
detailed routing from -29.1 to -11.7 ps and the swapped database to -2.8 ps, so the buffer ECO's repair had a
few picoseconds to mend instead of tens. What stopped the run is the ECO's routing: DRT-1231 on untouched pins
five times in one round, and then 5,079 violations that the router did not reduce. Routing every signal net
again on its kept guides, the remedy that ``signoff help closing`` gives for DRT-1231, comes only at the sixth
stop in ``flow/eco_route.tcl``, which is shared with revision A; taking it at the first stop, in place of
routing the scan enable nets again, changes an input of revision A's ECO stage and, through revision A's final
hash, reruns revision B from its floorplan. The picture of the swapped routed database is
``runs/35_revision_b.png`` (``save_image`` with the final stage's options, run by hand).
