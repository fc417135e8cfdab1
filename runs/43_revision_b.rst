Revision B's clock crossings at the tile, run 43
================================================

Cause
-----

The hand-off of run 42's build (``make handoff``) timed revision B with ideal edges at both clock pins, as
the tile drives them, and read -3.7 ps of setup at the slow corner on one path from ``cfg_clk`` to
``core_clk`` (design review W21). Two analysis sessions on run 42's final database, the slow corner alone,
timed that path with the written ``func`` constraints and with their copy without the clock ports' driving
cell:

.. list-table::
   :header-rows: 1

   * - Constraints
     - ``cfg_clk`` launch
     - ``core_clk`` capture
     - Setup slack
   * - ``func``, a BUFx4 on each clock port (sign-off's)
     - 503.3 ps
     - 418.2 ps
     - +9.6 ps
   * - the same without the clock ports' driving cell (the timing models')
     - 497.8 ps
     - 399.3 ps
     - -3.7 ps

The path runs from ``status_queue[0]`` (``cfg_clk``) through six buffers and nine gates to
``u_coalesce.status_stored`` (``core_clk``), whose clock arrives 53 ps before ``core_clk``'s mean. The
BUFx4 into ``core_clk``'s larger pin load (7.1 fF against 0.86 fF) puts ``core_clk`` 13.4 ps later than
``cfg_clk``, so sign-off passes the path and no stage of the flow saw it miss.

The change
----------

``flow/revb_xclk.tcl``, a stage of revision B after its ECO (``6_5_xclk``), times the paths between the
two clocks with the functional constraints' driving cell kept off the clock ports, at the slow and fast
corners with the ECO's extraction, and swaps the data cells of the worst crossing path, from its end
back, to the next faster flavour, each kept only where the crossings' worst slack rises by more than 0.05 ps,
the design's worst setup slack stays at 0 or more (or where it was, when below) and hold at the fast corner
stays at 5 ps or more (or where it was, when below), until the crossings meet the ECO's 5 ps margin. Revision B's final stage reads its database through
``flow/revb_final.tcl``, which leaves ``flow/final.tcl``, an input of revision A's signed-off final stage,
as it is; revision A's stage hashes are unchanged (its final stage's hash computed again equals run 33's).

What ran
--------

#. ``make gds REVISION=B THREADS=8`` on the change, pinned to eight cores: every stage of both revisions
   through revision B's ECO kept run 42's records; the crossing stage (143 s), the final stage and the GDS
   ran.
#. ``signoff run signoff/senlis_rxp_revb.toml --record -j 6``, then ``--release -j 6`` on the committed
   result.
#. Revision B's own checks, and ``make handoff`` of both revisions.

Results
-------

The crossing stage, on run 42's ECO database:

.. list-table::
   :header-rows: 1

   * - Step
     - Crossings' worst setup, clock ports undriven (ps)
     - Design setup / hold, clock ports undriven (ps)
   * - Before
     - -3.7
     - -3.7 / +4.8
   * - ``_136955_`` AO21x1 LVT to SLVT (the path's last gate)
     - +3.8
     - +3.8 / +4.8
   * - ``_136761_`` OAI21x1 LVT to SLVT (the gate before it)
     - +8.0
     - +5.4 / +4.8

The final stage, with the written ``func`` constraints, read setup +5.4 ps and hold +4.2 ps, as run 42.

``signoff run --record`` (1,700 s): ``SIGNOFF PASS``, 29 checks passed, five not applicable (antenna,
rebuilt, levels, faults, record). Its figures are those of run 42 to the last digit that it records: setup
+5.39 ps (``u_coalesce.used_after_seq[3]`` to ``dma_wr_strb[23]``), hold +4.25 ps at the fast corner in
both modes, register clock slew 54.1 ps at the typical corner (0 of 18,555 pins over), port register skew
31.6 ps (``core_clk``, limit 47.05 ps) and 37.5 ps (``cfg_clk``, limit 94.1 ps), drop 0.76% (VDD) and
0.68% (VSS), 152.2 mW, 120,425 cells, 966,070 um of wire, 0 DRC and router violations. The five worst setup and
hold paths of each clock in sign-off's own reports are those of run 42 (``runs/42_revision_b.rst``), with
the same slacks: in sign-off's view the crossing path had +9.6 ps before the swaps.

``signoff run --release -j 6`` on the same build (commit c2cd289, ``signoff/pending`` empty):
``SIGNOFF PASS``, 30 checks passed, ``record`` among them (20 of 20 items equal to the recording run's),
1,707 s::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS senlis_rxp_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each own check passed on run 43's build at six threads: ``checks-selftest`` (136 s, each damaged copy
failed its check), ``compare-pins`` (972 signal pins and 64 supply pin shapes, none moved),
``check-floorplan-b``, ``check-vt`` (SLVT 2.6%, 3,095 of 120,425 cells), ``check-clocks`` (port registers
of ``core_clk`` -31.6 to +2.8 ps and of ``cfg_clk`` -37.5 to +12.5 ps of their mean) and ``scan-shift``
(16 chains).

``make handoff`` of revision A's run-33 build and revision B's run-43 build (commit c2cd289, six threads,
662 s): PASS, no signal pin moved. Revision B's timing models, written from the constraints without the
clock ports' driving cell, now read +5.4 ps of setup at the slow corner (run 42's read -3.7 ps) and
+4.8 ps of hold at the fast corner. Its ``clocks.txt`` gives the crossings, setup / hold in ps:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``core_clk`` to ``cfg_clk``
     - ``cfg_clk`` to ``core_clk``
   * - slow (SS)
     - 75.1 / 38.4
     - 8.0 / 70.7 (run 42: -3.7 / 70.7)
   * - typical (TT)
     - 278.0 / 23.2
     - 229.4 / 50.8
   * - fast (FF)
     - 383.5 / 12.7
     - 356.2 / 37.3

A later commit stops the crossing stage's list of data cells at an SRAM as well as at a register, so that a
path launched by an SRAM cannot hand its launch clock's buffers to the swaps; the stage, the final stage and
the GDS ran again on it and wrote ``6_5_xclk.odb``, ``6_final.odb`` and ``6_final.v`` byte for byte as run
43 did (the GDS differs in its stream time only), so run 43's sign-off figures stand for it.

The tile may so put ``cfg_clk``'s edge up to 8.0 ps after ``core_clk``'s or up to 37.3 ps before it, at the
pins (integration notes, Clocks).
