Revision A rebuilt, run 59
==========================

Run 59 rebuilt revision A of release 1.1 from an empty build folder on a replaced machine, with ``make gds
THREADS=8`` at commit 090525e, whose flow inputs are those of run 54 (commit 7d88a1b). The build folder of
runs 54 and 58 was gone, so revision B's run 58 could not go on from its third ECO round.

Stages
------

Every stage gave run 53's and run 54's figures:

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 59
     - Runs 53 and 54
   * - ``1_synth``
     - 89,318 cells, 18,678 flops, 283 s
     - 89,318 cells
   * - ``5_1_scan``
     - setup -17.1 ps
     - -17.1 ps (run 53)
   * - ``6_1_grt``
     - 123,011 cells, setup -1.9 ps, hold +14.5 ps fast, overflow 0, 1,723 s
     - the same (run 53)
   * - ``6_2_route``
     - 0 violations in 5,274 s; extracted setup -1.6 ps (TNS -3.4 ps), hold -20.4 ps slow and -14.8 ps
       fast, 17 pins over their slew limit
     - the same, in 2,525 s (run 53)
   * - ``6_3_eco``
     - 3 cells swapped, 417 s
     - 3 cells swapped (run 53)
   * - ``6_4_eco``, round 1
     - 2 hold buffers, 6 drivers sized up, 1 net buffered, 23 nets routed again, setup +8.0 ps and hold
       -11.4 ps fast on estimates; DRT-1231 at ``table_write_data[57]``'s scan enable pin; every signal
       net routed again
     - the same (run 54)
   * - ``6_4_eco``, full reroute and round 2
     - 0 violations, all 123,074 signal nets wired; setup +4.9 ps, +9.0 ps after one swap; hold +5.9 ps
       fast; round 2 found nothing to mend; 123,014 cells; 8,034 s
     - the same, in 64 minutes (run 54)
   * - ``6_final``, ``6_gds``
     - 123,014 cells, 56.4%, SLVT 1.2%; setup +9.0 ps, hold +5.9 ps fast in both modes; no pin over its
       limits
     - the same (run 54)

The replaced machine takes about twice as long: detailed routing ran 5,274 s against run 53's 2,525 s at
the same eight threads, and the first ECO route stopped after 25 minutes, at 60% of its first pass, where
run 54's stopped after four.

Why the ECO route stops
-----------------------

Three sessions ran on a copy of the routed database (``6_3_eco.odb``) in a folder of their own, at four
threads, beside the run:

- The ECO round's own script, stopped where it calls the router, wrote the database with only the round's
  23 nets unrouted. Its edits matched the run's.
- A new session read that database and routed it. It stopped after 2,725 s with the same DRT-1231 at the
  same pin, so the stop does not come from the state of the round's session; it comes from the wires that
  the database keeps.
- A third session unrouted, on the same database, the nets of every ``SDFH*`` scan enable pin as well
  (1,050 nets), as run 35's rounds did after a stop in the stopped session, and routed. It was stopped at
  40% of its first pass, before the point where the others stopped, when the machine's free memory fell to
  6 GB beside the run's own route; it gave no result.

Reading the database at that point:

- The pin's cell (``SDFHx1``, at 202.28, 65.07 um) and every cell within 3 um of it are as detailed
  routing left them, and its net (23 scan enable pins) keeps its wire. The nearest edit is 30 um away,
  though the box of the unrouted net ``_002063_``'s pins reaches within 12 um.
- The scan enable pin of ``SDFHx1`` is one pin of two M1 ends joined by an M2 bar about 1 um long. Its
  preferred access point lies at the west end (die x about 202.51 um), and the wire that detailed routing
  made lands on the M2 bar by a VIA23 at its east end (203.48 um).

The router raises DRT-1231 when none of a pin's access points lies in the window that it routes (read in
the router's source, not traced in a run), so a window of the incremental route that holds the wire's
landing but not the pin's access points would stop it here. A full route starts from the access points,
and every full reroute of runs 54, 58 and 59 ended clean (design review W10). An incremental route also
walks every window of the die, so it costs about one pass of a full route.

State
-----

Every line of the final stage's report of run 59 gives run 54's figures. Sign-off and the own checks were
not run again on run 59's build. The database files were not compared byte for byte with run 54's, which
are gone. Revision B (``make gds REVISION=B THREADS=8``) was started on run 59's final database and was in
its placement stage, after its floorplan and power grid, when the session ended and stopped it.