Release 1.0
===========

Release 1.0 is senlis-rxp at ``NUM_CTX`` 4 in both outlines, built by the flow of this repository from the
RTL frozen at commit 62849e6. ``make gds`` builds revision A, ``make revb`` revision B from revision A's
final netlist, and ``make handoff`` writes the views of both (:doc:`integration` lists them).

Both revisions end ``SIGNOFF PASS``, and ``signoff/pending`` is empty. Release 1.0 is commit cd24d14. Its
build inputs are those of commit b5c9ada: the commits after it change documents, records and
the hand-off manifest only. Its release runs (run 45, ``signoff run --release`` on commit fa160c6 with
run 44's build) end ``SIGNOFF PASS`` for both revisions. ``make signoff`` from a clean checkout of b5c9ada
with an empty build folder (run 44) rebuilt both revisions byte for byte as their runs of record and ended
``SIGNOFF PASS`` for each, with every own check passed.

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
   * - A and B
     - run 44, ``make signoff`` from a clean checkout (commit b5c9ada), each database and netlist byte for
       byte those of runs 33 and 43
     - run 44 (plain runs of ``make signoff``)
     - run 45 (commit fa160c6), on run 44's build (``runs/45_release.rst``)
     - ``SIGNOFF PASS`` for both: run 44 A 28 and B 29 checks passed (``lock`` not applicable in the
       clone); run 45 A 29 and B 30, ``lock`` and ``record`` among them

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
     - 56.9 ps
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

``make handoff`` wrote every view of both revisions from the clean-checkout build of run 44 (commit b5c9ada,
743 s at six threads, PASS). ``handoff/manifest.txt`` lists each file with its size and SHA-256, and
``handoff/pins_a.txt`` and ``handoff/pins_b.txt`` give each revision's pin table; the pin comparison found
no signal pin moved. Against the manifest of the run-33 and run-43 builds (commit c2cd289), only the run
and commit lines, the GDS hashes (stream times) and the SPEF hashes (time of extraction) differ.

Open items
----------

None. ``make signoff`` from an empty build folder takes about seven hours at eight threads, more than one
session of this machine, so run 44 ran in five parts on five commits, each stage once; its record lists
the parts and why each stopped. The known limits of the design are in :doc:`integration` (Known limits).
