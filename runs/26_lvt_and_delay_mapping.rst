LVT cells, delay mapping and repair at placement
================================================

What ran
--------

``make ci-flow`` at NUM_CTX 4 with four threads on the RTL of commit d8fa917, in four build folders, each with
one change to synthesis against run 10 (run c), then ``repair_timing -setup`` by hand on the last placed
database. All used the same floorplan, power grid and placement scripts.

.. list-table::
   :header-rows: 1

   * - Folder
     - Synthesis
     - Cells after synthesis
     - Cells placed
     - Placed WNS (ps)
     - Placed TNS (ps)
   * - run c (run 10)
     - RVT, ABC target 941 ps
     - 88,116
     - 110,834
     - -681.7
     - -1,659,013
   * - run_lvt
     - LVT, ABC target 941 ps
     - 88,047
     - 107,917
     - -350.8
     - -427,662
   * - run_lvt_d600
     - LVT, ABC target 600 ps
     - 88,113
     - 107,788
     - -324.8
     - -456,244
   * - run_lvt_d400
     - LVT, ABC target 400 ps
     - 88,974
     - 108,077
     - -168.7
     - -193,326

ABC targets of 250 ps and 150 ps gave a netlist identical to that of 400 ps, so those runs were stopped
after synthesis.

What the tools said
-------------------

The worst path of run_lvt ran from ``ring_read_data[20]`` through 24 AND3 gates in a row into
``u_coalesce.build_entry[68]`` (-351 ps). It is the ring-base incrementer, which ABC had mapped as a ripple
chain because its delay model, without wires or placement buffers, put the chain under the 941 ps target::

    ring_read_data[20]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)      58
    _096592_/Y (AND3x1_ASAP7_75t_L)                           250
    ...  (22 more AND3x1)
    _096611_/Y (AND3x1_ASAP7_75t_L)                          1141
    u_coalesce.build_entry[68]$_DFFE_PP_/D                   1231   slack -351

With the target at 400 ps, ABC maps every path for delay. The worst path of run_lvt_d400 is the line
advance of the used-ring writer, from ``u_dma_arb.done_seq`` through five placement buffers to 300 line
registers (-169 ps), and the descriptor cache's tail update fell from -303 ps to -67 ps.

Setup repair on that placed database (``repair_timing -setup -repair_tns 100 -max_passes 10000``, then
legalization) took 75 s::

    [INFO RSZ-0094] Found 3030 endpoints with setup violations.
    [INFO RSZ-0051] Resized 432 instances: 121 up, 0 up match, 0 down, 311 VT
    [INFO RSZ-0040] Inserted 20 buffers.
    after: 108092 cells, 14592 um2 of cells, 16503 um2 of macros, utilization 52.1%, SLVT 0.2% of cells
    after: mode func WNS -0.2 ps TNS -0.2 ps hold WNS -28.1 ps
    after: mode shift WNS 6462.9 ps TNS 0.0 ps hold WNS -28.1 ps

The same repair in the placement session, before legalization and within the default passes, counted
21,329 failing endpoints and stopped at -45.0 ps, and the placed design then read -58.7 ps. Moved after
legalization but still in that session, it stopped at -45.0 ps again. The repair now has a stage of its own
(``flow/resize.tcl``), which reads the legalized database, and the full flow in ``build/rev_a`` (eight threads)
then repeated the figures of the session by hand::

    4_1_place: mode func WNS -168.7 ps TNS -193326.0 ps hold WNS -28.1 ps
    [INFO RSZ-0094] Found 3030 endpoints with setup violations.
    4_place: done in 125 s
    4_place: 108092 cells, 14592 um2 of cells, 16503 um2 of macros, utilization 52.1%, SLVT 0.2% of cells
    4_place: mode func WNS -0.2 ps TNS -0.2 ps hold WNS -28.1 ps
    4_place: mode shift WNS 6462.9 ps TNS 0.0 ps hold WNS -28.1 ps

Why the placement session counts seven times the endpoints was not found.

Decision
--------

Synthesis maps in LVT with an ABC target of 400 ps, clock-tree buffers are LVT, and setup is repaired in a
stage of its own after legalization. Placed setup is -0.2 ps in the functional mode and +6.46 ns in the
shift mode, within the goal of about -47 ps. The kit's hold buffers (HB1xp67 to HB4xp67) are freed for hold repair
after the tree. The SLVT share after repair was 0.2% of cells, against a limit of 28%. The clock gates stay
RVT, as the RTL wrapper names the kit cell.
