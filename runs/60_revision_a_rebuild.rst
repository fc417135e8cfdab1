Revision A rebuilt again, run 60
===============================

Run 60 rebuilt revision A of release 1.1 from an empty build folder, with ``make gds THREADS=8`` at commit
e75621a, whose flow inputs are those of runs 54 and 59 (commit 7d88a1b). The build folder of run 59 was
gone with its machine, so revision B could not go on from run 59's start.

Stages
------

Every figure that run 59's record gives for a stage came out the same, and those are run 54's:

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 60
     - Time
   * - ``1_synth`` to ``5_3_shift``
     - 89,318 cells after synthesis; after the tree 121,384 cells, setup +0.1 ps, hold +15.0 ps fast (run
       59's record gives no tree figures)
     - 331 s, 32 s, 288 s, 920 + 210 s, 148 s, 2,294 s, 323 s
   * - ``6_1_grt``
     - 123,011 cells, setup -1.9 ps, hold +14.5 ps fast, overflow 0
     - 1,774 s
   * - ``6_2_route``
     - 0 violations
     - 4,739 s
   * - ``6_3_eco``
     - 3 cells swapped
     - 363 s
   * - ``6_4_eco``
     - round 1: 2 hold buffers, 6 drivers sized up, 1 net buffered, 23 nets routed again, setup +8.0 ps and
       hold -11.4 ps fast on estimates; DRT-1231 at ``table_write_data[57]``'s scan enable pin at 60% of
       the first pass, every signal net routed again to 0 violations, one swap; round 2: setup +9.0 ps,
       hold +5.9 ps, no pin over its limits
     - 7,549 s
   * - ``6_final``, ``6_gds``
     - 123,014 cells, 56.4%, SLVT 1.2%; setup +9.0 ps, hold +5.9 ps fast in both modes; no pin over its
       limits
     - 503 s, 24 s

The whole build took 19,498 s (5.4 hours) at eight threads.

Own checks
----------

Run on run 60's final database and netlist, ``check-vt`` and ``check-clocks`` at two threads, the selftest at
eight:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-vt``
     - PASS: SLVT 1.2% of 123,014 cells (limit 28%), LVT 86.0%, RVT 12.9%
   * - ``make check-clocks``
     - PASS: ``core_clk`` port registers within -19.3 to +19.4 ps of the mean (limit 47.0 ps), ``cfg_clk``
       within -13.8 to +46.4 ps (limit 94.1 ps)
   * - ``make scan-shift``
     - PASS: 16 chains (15 of 1,223 flops, one of 329) return the 56-bit pattern after exactly their lengths
   * - ``make xcheck-netlist XCHECK_NETLIST=build/senlis_rxp/6_final.v``
     - PASS: 10 control outputs known in all 1,136 cycles after reset, traffic included
   * - ``make check-floorplan-selftest THREADS=8``
     - PASS: every damaged copy of the placed design failed its check

``signoff run`` was not run on this build: the time left after the build was shorter than a sign-off run,
which takes about an hour. Revision B was not started, for the same reason. A first start of the selftest at
four threads began synthesis again, since every stage's hash holds its thread count; it was stopped before
Yosys wrote anything but its log, and the synthesis hash was written back by the Makefile's formula, which
reproduced the floorplan's stored hash.

Wires off the access points
---------------------------

A probe read every access point that the router wrote into a database, keyed by cell master, pin and
point relative to the cell, and every point where a signal net's wire lands on a standard cell's pin. On
run 60's routed database (``6_2_route.odb``) every landing lies on an access point of the routing session
(0 pins off them, 205 s). The probe found the one pin of a cell moved by 2 nm on the flow's example block
``gcd``, routed here, and none on that block as routed.

Two sessions ran the probe after a pin access of their own, beside the run:

- On the run's routed database, unedited and read only: 0 pins off the access points (pin access 2,315 s at
  two threads).
- Revision A's ECO round 1 on a copy of ``6_3_eco.odb`` in a folder of its own, its edits made as in the run
  and pin access run just before its route: 0 pins off the access points, although the run's own round stopped
  on DRT-1231 on that database.

The database gives each pin's access points only as one table for the whole block, without the class of
cells (master, orientation and track offset) that each set belongs to, so the probe compares a landing
with the points of every class of the cell's master. It cannot see a landing that lies on an access point
of another class only, which is what DRT-1231 at a kept wire would need. The round's route in the second
session was stopped with the session before it reached the point where the run's stopped; it gave no
result. The probe is not in the flow.
