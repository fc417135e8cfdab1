make signoff from a clean checkout, run 44
==========================================

What ran
--------

``make signoff THREADS=8`` in a clone of the repository, begun with an empty build folder (``build/`` a plain
folder in the clone, no stage kept from elsewhere). It ran in parts: each time it stopped, the clone took the
newer commits by ``git pull`` and ``make signoff`` ran again, and each stage whose inputs' content was
unchanged kept its database (the stage hash, not the file dates). Every stage ran once.

.. list-table::
   :header-rows: 1

   * - Start (UTC)
     - Commit
     - What ran
     - How it ended
   * - 27 Dec 15:25
     - fff5aa4
     - revision A from synthesis through global route, and into detailed route
     - stopped by the kernel for memory in revision A's detailed route, beside revision B's sign-off run of
       another build
   * - 27 Dec 19:28
     - 690977d
     - revision A's detailed route (2,201 s)
     - stopped at the start of revision A's ECO, to take commit 7d3bd0f
   * - 27 Dec 20:31
     - 7d3bd0f
     - revision A's ECO, final stage and GDS; revision A's own checks; revision B from its floorplan through
       global route, and into detailed route
     - the kernel stopped revision A's sign-off run and revision B's detailed route, beside run 42's reroute
       and sign-off
   * - 27 Dec 23:29
     - 76a4766
     - revision A's own checks again; revision B's detailed route and threshold voltage swaps (``6_3_eco``),
       and into its buffer ECO
     - the kernel stopped the buffer ECO's reroute beside run 43's release run (the clone's processes had
       ``oom_score_adj`` 1000, so that the runs of record were never the ones stopped)
   * - 28 Dec 02:12
     - b5c9ada
     - revision A's own checks again; revision B's buffer ECO (6,845 s), crossing stage (148 s), final stage
       (281 s) and GDS (13 s); revision B's own checks beside revision A's sign-off run; revision B's
       sign-off run
     - ended, with nothing else heavy on the machine (``make handoff`` at six threads beside revision A's
       sign-off run)

The stages' own times, each stage once (from make's ``done in`` lines, and for revision B's stages before
its ECO from the times of their hash files):

.. list-table::
   :header-rows: 1

   * - Stage
     - Revision A (s)
     - Revision B (s, to a few seconds)
   * - synthesis (revision B takes revision A's netlist)
     - 169
     - -
   * - floorplan, grid
     - 168
     - 142
   * - placement, repair
     - 599
     - 798
   * - scan, clock tree, shift-mode repair
     - 1,187
     - 1,459
   * - global route
     - 906
     - 1,362
   * - detailed route
     - 2,201
     - about 2,400
   * - threshold voltage swaps, buffer ECO
     - 2,676
     - 7,036
   * - crossing stage (revision B), final stage, GDS
     - 280
     - 442
   * - total
     - 8,186 (2.3 h)
     - about 13,650 (3.8 h)

With revision B after revision A and each sign-off run about 22 minutes, ``make signoff`` from an empty
folder takes about seven hours at eight threads on this machine, more than one session, which is why it
ran in parts.

Results
-------

Every stage database and netlist of both revisions equals the runs of record byte for byte: revision A's
``1_synth.v`` through ``6_final.odb`` and ``6_final.v`` equal run 33's, and revision B's ``2_floorplan.odb``
through ``6_final.odb`` and ``6_final.v`` equal run 43's (sha256 of each file). The two GDS files differ
from the runs' in their stream times only: compared record by record with the library and structure
times left out, no record differs (18,858,105 records in revision A's, 19,010,122 in revision B's). The
comparison script is an analysis aid outside the repository; it reported one record on a copy with one
byte changed.

Revision A's ``signoff run signoff/senlis_rxp.toml -j 8`` (1,384 s, from ``make signoff``, beside revision
B's own checks)::

    SIGNOFF PASS senlis_rxp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    setup/func/SS 0.006855 ns, hold/func/FF 0.004846 ns, hold/shift/FF 0.004846 ns, power 152.1 mW

Its figures equal run 33's: setup +6.9 ps, hold +4.8 ps at the fast corner in both modes, register clock
slew 56.9 ps at the typical corner against 60 ps, drop 0.95% on the worse rail, 29 of 30 and 19 of 20
mutants, 99.5% of lines and 99.0% of branches; ``record`` passed with 20 of 20 items equal to the recorded
figures.

Revision B's ``signoff run signoff/senlis_rxp_revb.toml -j 8`` (1,302 s, from ``make signoff``, alone)::

    SIGNOFF PASS senlis_rxp_revb: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Its figures equal run 43's: setup +5.4 ps, hold +4.2 ps at the fast corner in both modes, register clock
slew 54.1 ps at the typical corner, drop 0.76% on the worse rail, 152.2 mW, 120,425 cells; ``record``
passed with 20 of 20 items.

The last part, from 02:12 to 04:59, took 2 h 46 min; ``make signoff`` ended on ``signoff: every own check
passed, and both sign-off runs ended SIGNOFF PASS``, which the script prints only when no check failed,
and make reported no error (the exit status itself was not kept).

The ``lock`` check is not applicable in the clone, which has no locked limits beside it. In the working
copy, ``signoff run --only lock`` on each configuration passed (2 of 2 items each), and the release runs
compare it again.

Every own check passed: ``xcheck``, ``scan-shift`` (16 chains of revision A), ``check-floorplan-selftest``,
``check-vt`` (revision A), ``check-clocks`` (revision A: port registers of ``core_clk`` -32.3 to +24.3 ps of
its mean), then ``checks-selftest`` (every damaged copy failed its check), ``compare-pins``,
``check-floorplan-b``, ``check-vt`` (revision B: SLVT 2.6%, 3,095 of 120,425 cells), ``check-clocks``
(revision B: ``core_clk`` -31.6 to +2.8 ps, ``cfg_clk`` -37.5 to +12.5 ps) and ``scan-shift`` (16 chains of
revision B). ``build/signoff_failed.txt`` was not written.

Hand-off
--------

``make handoff THREADS=6`` in the same clone on commit b5c9ada, from the build above: PASS in 743 s, every
view of both revisions written, no signal pin moved. Its manifest against the one committed before (run 33
and run 43 builds, commit c2cd289) differs in these lines only:

.. list-table::
   :header-rows: 1

   * - Line
     - Why
   * - ``run`` and ``commit`` of each revision
     - the run and the clone's commit
   * - ``senlis_rxp.gds`` of each revision
     - the GDS stream times; no other record differs
   * - ``senlis_rxp.spef`` of each revision
     - the time of extraction in its ``*DATE`` line; the files are equal without that line

Every other file (databases, netlists, netlists with supplies, abstracts, constraints, timing models, pin
tables, clock figures, scan chains) has the same size and sha256. The pin tables ``handoff/pins_a.txt`` and
``handoff/pins_b.txt`` are unchanged, and ``handoff/manifest.txt`` is now this hand-off's.
