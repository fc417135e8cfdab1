Release 1.0
===========

Release 1.0 is senlis-rxp at ``NUM_CTX`` 4 in both outlines, built by the flow of this repository from the
RTL frozen at commit 62849e6. ``make gds`` builds revision A, ``make revb`` revision B from revision A's
final netlist, and ``make handoff`` writes the views of both (:doc:`integration` lists them).

These notes are written ahead of the release, which is not yet made: revision B has one open sign-off item,
and ``make signoff`` has not yet run from a clean checkout to its end. Both stand below, and revision B's
item also in ``signoff/pending``.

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
     - run 40, commit fff5aa4
     - run 40
     - run 40 (``--release``), on the run-40 build, with the pending row of commit 690977d
     - ``SIGNOFF FAIL``: 29 checks passed, ``clocks`` open (typical-corner clock slew)

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Specification
     - Revision A (run 33)
     - Revision B (run 40)
   * - Setup, slow corner
     - WNS 0
     - +6.9 ps
     - +0.4 ps
   * - Hold, fast corner, both modes
     - WNS 0
     - +4.8 ps
     - +5.9 ps
   * - Register clock slew, typical corner
     - at most 60 ps
     - within the limit
     - 62.0 ps on 3 of 18,555 pins (open)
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
   * - Standard cells, routed
     - at most 100,000
     - 119,760
     - 120,421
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

``make handoff`` wrote every view of both revisions from revision A's run-33 build and revision B's run-40
build (commit 690977d, 656 s at six threads, PASS). ``handoff/manifest.txt`` lists each file
with its size and SHA-256, and ``handoff/pins_a.txt`` and ``handoff/pins_b.txt`` give each revision's pin
table; the pin comparison found no signal pin moved.

Open items
----------

- Revision B's register clock slew at the typical corner: 62.0 ps against 60 ps on three pins of one gated
  leaf (run 40). Run 41 split that leaf in the ECO and read 53.1 ps, but left nets of its first round
  unrouted in its second; the flow now reads each round's guides from the round before (commit 665514b),
  and its next run of revision B is the one to sign off.
- ``make signoff`` from a clean checkout: one began on commit fff5aa4 and was stopped by the kernel for
  memory in revision A's detailed routing, beside revision B's sign-off run; resumed, it routed revision A
  to the same database as run 33, byte for byte, and was stopped at the end of the session.
- Release 1.0 itself: these notes, the hand-off and the release runs are to be repeated on the build that
  ends ``SIGNOFF PASS`` for both revisions.
