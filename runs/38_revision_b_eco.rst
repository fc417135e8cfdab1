Revision B's buffer ECO, runs 37 and 38
=======================================

What ran
--------

#. ``make eco-route REVISION=B THREADS=8`` on commit e7840d4 (run 37) and on commit d352d94 (run 38). Both
   started from run 35's swapped database (``6_3_eco``, kept with its record), so round 1's repair was run
   35's: 19 hold buffers, 6 drivers sized up, 155 cells placed again, 433 nets marked for routing.
#. Three probe sessions on run 38's round-1 database at four threads, and a trial of rounds 2 onward on a
   copy of it with the next change (commit 31e0f50 but for its last step, below) at eight threads. The
   trial is no run of record.

Revision A's stage inputs did not change: ``make final`` on revision A kept every stage.

Run 37: every signal net routed again in the stopped session
------------------------------------------------------------

Commit e7840d4 wraps the router in revision B's rounds (``flow/revb_eco_route.tcl``): on the first DRT-1231
stop it unroutes every signal net and routes again on the kept guides, the step that ``signoff help
closing`` gives for DRT-1231. Round 1's first attempt stopped as in run 35, 2 min 30 s into the first
iteration at 40%, on ``table_queue[1]/SE`` and two other scan enable pins, with 502 violations counted. The
attempt that followed routed every signal net: 30,299 violations after the first iteration, 690 after the
fourth, and then exactly 502 in each of the last 60 iterations, the count at which the stopped attempt had
ended. The 502 lay in two strips, along the south edge between x = 80 and 160 um and along the east edge,
on ordinary logic nets. The round then began a second full reroute in the same session, and the run was
stopped there, since the same markers would stand.

Run 38: the reroute in a session of its own
-------------------------------------------

Commit d352d94 writes the database with every signal net unrouted, and its guides, at the first stop, and
routes it in a new session (``flow/revb_reroute.tcl``). That session routed all 120,773 nets in 57 minutes
to 0 violations (29,902, 7,367, 5,764, 159, 2 after the first five iterations), so the 502 of run 37 came
from the stopped session, not from the nets. The whole-design reroute moved the timing, as a new detailed route does:

.. list-table::
   :header-rows: 1

   * - Database
     - Setup WNS / TNS, slow corner (ps)
     - Hold WNS, fast corner (ps)
     - Pins over their slew limit
   * - Round 1 start (run 35's swapped database)
     - -2.8 / -4.6
     - -5.6
     - 17
   * - Round 2 start (round 1 routed again in full)
     - -11.2 / -142.8
     - +5.9
     - 1

Round 2 sized up one driver (``place15122``) with ``replace_cell`` and then stopped at its setup repair with
EST-0104 (inconsistent parasitics state), and the stage failed. A probe session on the same database
repeated the stop; a timing query between the resize and the repair did not clear it; estimating every net
from the placement and reading the extraction over it again did, and the repair then went from -11.2 ps to
+5.8 ps with two threshold voltage swaps and a pin swap, on estimates that warned of ten missing global
routes (EST-0026). In round 1 the hold buffers' insertion had updated the estimator, which is why the stop
came only in a round without hold buffers. ``flow/eco_route.tcl``, which revision A shares, has the same
sequence; revision A's two editing rounds of run 33 each placed hold buffers (161 and 11).

Trial of rounds 2 onward, every attempt after the first in a session of its own
-------------------------------------------------------------------------------

Commit 31e0f50 keeps ``flow/eco_route.tcl``'s step at a stop (the first unroutes the scan enable nets of
every SDFHx cell, later ones the named net) but runs every routing attempt after the round's first in a
session of its own, one attempt a session, and re-estimates before the setup repair (design review W16,
W17). On a copy of run 38's round-1 database:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Round 2 start
     - -11.2 ps / TNS -142.8 ps setup, +5.9 ps hold, 1 pin over its slew limit (as run 38)
   * - Round 2 repair
     - ``place15122`` sized up; two threshold voltage swaps and one pin swap: +5.8 ps on the repair's
       estimates; 3 cells placed again, 8 nets marked for routing
   * - First attempt, in the round's session
     - DRT-1231 on ``cfg_queue_enable[201]/SE`` after 5 minutes of the first iteration (39 violations
       counted); the round unrouted the 1,026 scan enable nets
   * - Second attempt, a session of its own
     - 6,250 violations after the first iteration and 384 after the second, then DRT-1231 in the third
       iteration on two D pins, ``held_read_data[39]`` and ``u_coalesce.g_mirror[149].count_q[1]``; the
       step unrouted the first pin's net only
   * - Third attempt, a session of its own
     - 6,249 violations after the first iteration and 384 after the second, as in the second attempt,
       so the stopped attempt had written nothing back; then DRT-1231 in the third iteration on
       ``u_coalesce.g_mirror[149].count_q[1]/D`` and ``u_packer.fifo_beat[1][19]/D``, whose nets the
       step unrouted for a fourth attempt. The trial was stopped there to land the session.

So the stopped session's markers no longer carry over, and the scan enable nets routed from 6,250 to 384
violations in one iteration where run 35's stopped session had held 5,079. But the router still stops on
pins of untouched nets as its iterations rip up around them, and each stop costs the attempt's whole
routing, about 20 minutes here, since a stopped attempt writes nothing back. ``flow/revb_reroute.tcl`` now
unroutes the nets of every pin that a stop names (the last step of commit 31e0f50, which the trial's third
attempt ran); the fourth attempt, which it would have started, was not run.

What is open
------------

Revision B has no final database on the current flow. The route after a DRT-1231 stop is mended: a session
of its own routes the whole design to 0 violations in about an hour, with no stale markers. What stays open
is the ECO's convergence on revision B: routing the whole design again moves setup by some 8 ps (-2.8 to
-11.2 ps in run 38), more than the repair's 5 ps margin, and an incremental attempt stops on DRT-1231 every
20 minutes or so. Next: either a setup margin in revision B's ECO repair that covers a full reroute, with
each round routed in full in a session of its own, or fewer edits that need routing: run 35's swapped
database missed hold by 5.6 ps and had 17 pins over their slew limit, and threshold voltage swaps, which
keep every wire, mended setup from -11.7 to -2.8 ps there.

The picture of run 38's round-1 database, routed again in full, is ``runs/38_revision_b.png`` (``save_image``
with the final stage's options, run by hand). The logs of runs 37 and 38 and of the trial are in the build
cache, not in the repository.
