Release runs of release 1.0, run 45
====================================

What ran
--------

``signoff run --release -j 8`` on each revision in the working copy at commit fa160c6 (the records of run 44;
build inputs those of b5c9ada), with ``build/`` pointed at run 44's clean-checkout build, so that these runs
judge the databases, netlists and GDS that ``make signoff`` rebuilt from an empty folder. The working copy
holds the locked limits beside it, so ``lock`` ran, which it could not in run 44's clone. Revision A ran
beside ``.ci/run`` on a fresh clone of the same commit (pinned to other cores), revision B alone.

Results
-------

.. list-table::
   :header-rows: 1

   * - Revision
     - Time
     - Verdict
     - Not applicable
   * - A
     - 1,460 s
     - ``SIGNOFF PASS``, 29 checks passed, ``lock`` and ``record`` (20 of 20) among them
     - frozen, antenna, rebuilt, levels, faults
   * - B
     - 1,334 s
     - ``SIGNOFF PASS``, 30 checks passed, ``lock``, ``frozen`` and ``record`` (20 of 20) among them
     - antenna, rebuilt, levels, faults

::

    SIGNOFF PASS senlis_rxp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS senlis_rxp_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults

The figures are those of runs 33 and 43: revision A setup +6.9 ps, hold +4.8 ps, register clock slew
56.9 ps, drop 0.95%; revision B setup +5.4 ps, hold +4.2 ps, register clock slew 54.1 ps, drop 0.76%.
Sign-off's setup and hold reports of every mode and corner (``timing/MODE/CORNER/setup.rpt`` and
``hold.rpt``, twelve files a revision) equal byte for byte those of the earlier release runs on the
runs-of-record builds (revision A run 34, revision B run 43). The five worst ``core_clk`` setup paths at
the slow corner and hold paths at the fast corner recorded in ``runs/33_signoff_revision_a.rst`` (revision
A) and the five worst setup paths in ``runs/42_revision_b.rst`` (revision B) were read again in these runs'
``func`` reports: the same start and end points with the same slacks.

``.ci/run`` on a fresh clone of fa160c6 with an empty HOME: exit 0 in 1,187 s.
