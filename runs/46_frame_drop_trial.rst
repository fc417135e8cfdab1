Release 1.1 first trials, run 46
================================

What ran
--------

The build folder was empty on this machine, so revision A's release 1.0 was rebuilt from its committed
inputs (``make gds THREADS=8``, commit 7f561f0; the flow and RTL are those of b5c9ada). Beside it ran the
first trials of release 1.1: the patched copy's synthesis and bench, the edit list's logic against the
sign-off equivalence check on a placed copy, and the edit with its routing on a copy of the routed database.

Revision A's release 1.0 ended at 20:07 UTC. Its ``6_final.odb`` and ``6_final.v`` have the sha256 of the
hand-off manifest's ``senlis_rxp.odb`` and ``senlis_rxp.v`` (runs 33 and 44), and its scan chain list that of
the manifest's ``scan_chains.txt``: the rebuild on this machine is byte for byte the database of record.
Setup +6.9 ps and hold +4.8 ps in the final stage's report, as in run 33. The stage times (synthesis 356 s,
placement 963 s, tree 2,235 s, global route 1,731 s, detailed route 5,726 s, buffer ECO 6,258 s, final 517 s)
are longer than run 44's, since the trials and benches below ran beside them.

Patched copy
------------

``make eco-synth`` synthesized the copy in 338 s: 87,640 cells and 17 macros, 18,558 flip-flops (three more
than 1.0's 18,555). The four-state reset run of the copy (``make eco-xcheck``, RTL patch alone) passed: ten
control outputs known in all 664 cycles after reset. The copy's bench (``signoff run --only
design,bench,coverage,mutants -j 4`` with a scratch configuration whose design was a copy like
``build/eco``, on the committed bench patch):

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.1 copy
     - Release 1.0, same run conditions
   * - bench
     - 16 of 16
     - 16 of 16
   * - coverage, lines / branches
     - 99.5% (2,426 of 2,437) / 99.0% (1,035 of 1,045)
     - 99.5% (2,414 of 2,425) / 99.0% (1,029 of 1,039)
   * - mutants, all / control
     - 29 of 30 / 19 of 20
     - 29 of 30 / 19 of 20
   * - time, beside the layout flow
     - 11 min 50 s
     - 10 min 27 s

The new tests failed where they should: on the 1.0 RTL with the bench patch (bench 10 of 16, ``register
0000 reads 52585001, expected 52585002``), on a copy where the clear wins over the set (the sweep read
``01 01 01 01 01 01 01 00 00 00``, no point kept the bit) and on a copy where ``core_rst_n`` clears the bit
(``register 0004 reads 00000000, expected 00000004 under mask 00000007``).

Edit list and equivalence
-------------------------

The edit (``eco/frame_drop_edit.tcl``, routing left out) was run on revision A's placed database
(``4_1_place.odb``) and the result given to ``signoff run --only equiv`` against the copy's synthesis, a
check of about two minutes. The first list built the new read and clear terms from the register decode bit
alone and failed::

    fail registers: 3 of 18558 registers' next states differ from the synthesised netlist: s_axil_rdata[1], s_axil_rdata[2], u_regs.frame_drop

The decode's ``registers``, ``mapped`` and ``table_access`` bits are separate registers. In a state where
``registers`` is set and ``mapped`` is not, which the decode never makes, the RTL returns DECERR and reads
zero, while the first list read the new value. Bit 0 passed only because its change clears a bit. The
second list keeps every term of the RTL's decision (mapped, a register, not a table access while
``core_ready`` is low) and passed, ``PASS  equiv  6 of 6 items passed``. It has 28 cells: three scan
flip-flops and 25 gates.

Edit on the routed database
---------------------------

The full edit ran on a copy of ``6_2_route.odb`` (routed, before 1.0's ECO stages; a trial, not the
database that release 1.1 starts from). A first placement search, which checked every free site of a
24 um window against every wire shape of three rows, placed six cells in 15 minutes and was stopped. The
search now takes free sites nearest first and stops at the first with no short and no M2 wire above; it
placed all 28 cells in under two minutes, each with no short and no M2 wire above it, from 0.4 to 40.7 um
from its target. Each new flip-flop followed its sibling on its chain (``frame_write_valid``,
``overflow_stretch[1]``, ``desc_overflow``); two of the three relinks moved a hold buffer's input. The edit
left 67 nets to route.

The detailed router's first pass worked over the whole die: 17 minutes into it, at 90%, it counted 793
violations and held 21.7 GB. With revision A's 1.0 buffer ECO beside it the machine had 1 GB free, so the
trial was stopped before the router's later passes, and no ``nets_rerouted`` figure came out of it.

CI
--

``.ci/run`` on a fresh clone of commit 404c70f with an empty HOME ended with status 0 in 1,996 s, with the
two benches beside the flow through placement. It ran beside revision A's 1.0 buffer ECO stage (eight
threads), so its time on a quiet machine is not known; CI at release 1.0's landing, with one bench, took
1,183 s.

Open
----

- The ceiling on ``nets_rerouted`` is not set (the configurations hold a provisional 60). The trial must be
  repeated on revision A's final database with nothing else heavy on the machine, its violations read, and
  the ceiling set from its frozen check.
- The repair and final stages of release 1.1 have not run, and no 1.1 sign-off run has been made.
- Revision B's release 1.0 is not rebuilt on this machine.
- The edit was not run on revision A's rebuilt final database: it was ready 35 minutes before this
  session's end, and the edit's routing alone takes longer.
