Revision A's tree on release 1.1, run 50
========================================

Run 50 continued run 49's placement of commit f4da1f0 (``make gds THREADS=8``) through scan stitching,
the clock tree and global route, and was stopped there::

    5_1_scan: mode func WNS -20.2 ps TNS -509.4 ps hold WNS -9.1 ps
    5_2_cts: mean arrival core_clk 490.7 ps, cfg_clk 252.1 ps
    5_2_cts: 10 buffers ahead of the cfg_clk tree, mean arrival core_clk 490.7 ps, cfg_clk 485.8 ps
    5_2_cts: 59 leaf buffers for registers with clock slew over 60.0 ps
    5_2_cts_tree: scene func       setup WNS   -258.3 ps TNS     -43075.9 ps, hold WNS  -157.9 ps
    5_2_cts: scene func       setup WNS    -49.8 ps TNS      -4215.8 ps, hold WNS   -98.9 ps TNS    -2022.6 ps
    5_3_shift: scene shift      setup WNS   5960.2 ps TNS          0.0 ps, hold WNS    77.6 ps TNS        0.0 ps
    6_1_grt_before: scene func       setup WNS   -249.0 ps TNS    -155206.4 ps, hold WNS   -87.9 ps
    6_1_grt: repair_timing final WNS -47.8 ps, 1,082 failing endpoints

Release 1.0's tree stage (run 30) ended at -5.9 ps with TNS -24.4 ps, and its global route at -5.2 ps. With
-47.8 ps left after the repair at global route, the run was not routed.

Cause
-----

The paths that failed after the tree's repair (1,466 endpoints, read from the stage's database with
placement parasitics) were sorted by the clocks of their start and end registers:

.. list-table::
   :header-rows: 1

   * - Launch
     - Capture
     - Endpoints
     - Mean launch minus capture arrival
   * - ``cfg_clk`` registers
     - ``core_clk`` registers
     - 956
     - 63 ps
   * - context records (``u_ctx``, behind their clock gates)
     - ``core_clk`` registers
     - 158
     - 134 ps
   * - ``core_clk`` registers
     - ``core_clk`` registers
     - 168
     - 5 ps
   * - registers and ports
     - ports and registers
     - 181
     -
   * - ``core_clk`` registers
     - registers behind clock gates
     - 3
     -

Every ``cfg_clk`` launch, 8 more paths to ports included, was a ``BUFFER_WAIT`` or ``BUFFER_LIMIT`` register, whose
compares decide the packer's descriptor pops and reach the descriptor cache's queue tails (the worst,
``cfg_buffer_wait[7]`` to ``u_desc_cache.queue_tail[168][0]``, -49.5 ps, launched at 625 ps against a
capture at 469 ps). The stage balances ``cfg_clk`` to the mean arrival of all ``core_clk`` registers, and
after the repair the ``cfg_clk`` registers read a median arrival of 600 ps against about 550 ps for the
``core_clk`` registers on the ungated tree. The worst path from ``core_clk`` into ``cfg_clk`` (``core_ready``
to ``s_axil_rdata``) had 59 ps to spare. The hold repair that follows a setup repair left short of zero
stopped at -98.9 ps on scan inputs, as the flow's settings describe.

Two trials on the built tree were read at the tree (no repair) and dropped. The tree builder's
``-balance_levels`` is obsolete in this OpenROAD (CTS-0132) and changed nothing. Leaf buffers that hung
170 clock pins of failing launch registers and clock gates on nets higher up the tree took the tree's setup
WNS from -214.6 to -339.7 ps and hold from -134.6 to -313.7 ps, since the extra loads and wires slowed
every branch below those nets.

Fix
---

Two changes went into the tree stage, each tried on a copy of the stage's database before the flow took
it up again (run 52):

.. list-table::
   :header-rows: 1

   * - Trial
     - Tree, before repair
     - After the tree's repair
   * - Run 50 (``cfg_clk`` balanced to the mean)
     - -258.3 ps, TNS -43,075.9 ps
     - -49.8 ps, TNS -4,215.8 ps, hold -98.9 ps
   * - ``cfg_clk`` 29 ps ahead (nine buffers)
     - -258.3 ps, TNS -28,388.8 ps
     - -49.8 ps, TNS -1,144.0 ps, hold -98.9 ps
   * - ``cfg_clk`` 77 ps ahead (seven buffers)
     - -258.3 ps, TNS -23,539.3 ps
     - -49.8 ps, TNS -4,904.1 ps, hold -98.9 ps
   * - 29 ps ahead, then useful skew
     -
     - -21.5 ps, TNS -24.9 ps at two endpoints, hold +15.0 ps
   * - 29 ps ahead, then useful skew with the pending-beat clock gate
     -
     - -2.7 ps, TNS -3.6 ps, hold +16.0 ps

``cfg_clk`` is now balanced to a lead of 45 ps on the mean ``core_clk`` arrival, which the buffers' steps
make 29 ps. A larger lead moved the failures to the paths from ``core_clk`` into ``cfg_clk``. The first
trial with that lead went on to global route, where it read -245.0 ps before repair and -42.2 ps after, with
919 failing endpoints, and it was stopped there.

The remaining failures ended at registers whose outputs had time to spare: the descriptor cache's queue
tails, the coalescer's line-builder job and the packer's plan registers. The tree stage now ends with
``flow/skew.tcl``, the useful-skew step that revision B used for its plan registers, which puts a buffer
on the clock leaf of those registers (868 on 289 leaves, mean clock arrival 507.0 to 532.8 ps, worst setup
slack at their inputs -49.8 to -24.0 ps) and repairs again. The hold repair after it reached its margin,
since setup was no longer far short. The ingress's pending-beat clock gate, whose registers the tree clocks
early, was then the last failure and is delayed too.

Run 52 ran the flow with both changes (``make gds THREADS=8`` at commit edf5fac, from run 50's scan stage).
Its tree stage ended at -2.7 ps, TNS -3.6 ps, hold +16.0 ps (fast corner +14.9 ps), with 869 clock pins
behind 290 leaf buffers. At global route, setup read -220.4 ps (TNS -113,747 ps) before repair and -20.4 ps
(TNS -853.8 ps, 425 endpoints) after it, hold +16.8 ps, the fast corner +199.4 ps setup and +14.2 ps hold,
121,144 cells at 56.1% and 1.8% SLVT, and no overflow. The last worst endpoint of the repair was the enable
of the ingress's assembly clock gate (-16.7 ps). Detailed routing was started and stopped at the session's
end, and the build was lost with the machine, so release 1.1's layout was run again from its RTL (run 53).
