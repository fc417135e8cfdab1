Release 1.0
===========

Release 1.0 is senlis-rxp at ``NUM_CTX`` 4 in both outlines, built by the flow of this repository from the
RTL frozen at commit 62849e6. ``make gds`` builds revision A, ``make revb`` revision B from revision A's
final netlist, and ``make handoff`` writes the views of both (:doc:`integration` lists them).

Both revisions end ``SIGNOFF PASS``, and ``signoff/pending`` is empty. These notes are written ahead of the
release, which is not yet made: ``make signoff`` has not yet run from a clean checkout to its end, and
stands below as the open item.

Runs of record
--------------

.. list-table::
   :header-rows: 1

   * - Revision
     - Layout run
     - Sign-off run (``--record``)
     - Release run (``--release``)
     - Verdict
   * - A
     - run 33, commit 8ec84f7
     - run 33
     - runs 34 (commit 009fa4f) and 39 (commit d352d94), on the run-33 build
     - ``SIGNOFF PASS``, 29 checks passed
   * - B
     - run 43, commit 72f560e (its ECO from run 42, commit 7d3bd0f)
     - run 43
     - run 43 (commit c2cd289), on the run-43 build
     - ``SIGNOFF PASS``, 30 checks passed (record 20 of 20)

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Specification
     - Revision A (run 33)
     - Revision B (run 43)
   * - Setup, slow corner
     - WNS 0
     - +6.9 ps
     - +5.4 ps
   * - Hold, fast corner, both modes
     - WNS 0
     - +4.8 ps
     - +4.2 ps
   * - Register clock slew, typical corner
     - at most 60 ps
     - within the limit
     - 54.1 ps
   * - Setup between the clocks, clock ports undriven, slow corner
     - none (the tile's view)
     - +32.5 ps
     - +8.0 ps
   * - Static drop, VDD / VSS
     - at most 3% per rail
     - 0.91% / 0.95%
     - 0.76% / 0.68%
   * - Power, bench workload, typical corner (estimate)
     - none
     - 152.1 mW
     - 152.2 mW
   * - SLVT share
     - at most 28% of cells
     - 1.3%
     - 2.6%
   * - Standard cells after synthesis, buffers and ties aside (sign-off's ``size`` check)
     - at most 100,000
     - 88,378
     - 88,378 (revision A's netlist)
   * - Cells routed, with the tree, repair and hold buffers
     - none
     - 119,760
     - 120,425
   * - Signal pins moved from revision A
     - none
     - -
     - none of 972

The bench, coverage and mutant figures hold for both revisions, since they run on the RTL: 994 beats per
1000 cycles on the 1514-byte stream, 3.41 and 3.00 cycles per 64-byte frame with and without the used ring,
11 cycles from last beat to used element, 99.5% of lines and 99.0% of branches, 29 of 30 and 19 of 20
mutants caught.

Hand-off
--------

``make handoff`` wrote every view of both revisions from revision A's run-33 build and revision B's run-43
build (commit c2cd289, 662 s at six threads, PASS). ``handoff/manifest.txt`` lists each file with its size
and SHA-256, and ``handoff/pins_a.txt`` and ``handoff/pins_b.txt`` give each revision's pin table; the pin
comparison found no signal pin moved.

Open items
----------

- ``make signoff`` from a clean checkout. One began on commit fff5aa4 from an empty build folder in a clone of
  the repository and was stopped by the kernel for memory in revision A's detailed routing, beside revision
  B's sign-off run; resumed, it routed revision A to the same database as run 33, byte for byte. Resumed again
  on commit 7d3bd0f, it finished revision A's ECO and final stage, whose database and netlist are byte for
  byte those of run 33, and revision A's own checks passed; the kernel then stopped its revision A sign-off
  run and later revision B's detailed routing, each beside another run of this machine. ``make signoff`` now
  starts each sign-off run only once revision B is built (commit 76a4766). Resumed on that commit, it routed
  revision B and ran its threshold voltage swaps, and the kernel stopped its buffer ECO beside run 43's
  release run; its kept stages hold revision A to GDS and revision B through its swaps. The run is to be
  resumed from its kept stages, and the hand-off made from its build compared with the committed manifest.
- Release 1.0 itself is made once that run ends ``SIGNOFF PASS`` for both revisions.
