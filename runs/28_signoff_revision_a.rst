Sign-off of revision A
======================

What ran
--------

``signoff run signoff/senlis_rxp.toml -j 6`` on the layout of run 27 (commit d6be791), twice: first on the
database that the first ECO stage wrote, then on the one that its fix wrote. The second run was repeated with
``--record``, which wrote ``runs/signoff.csv``.

What the tools said
-------------------

First run, on the database with 580 nets whose wires no longer reached their pins::

    FAIL  structure    fail unread_input: 36 unread inputs not listed under [[allow]] what = "unread_input"
    FAIL  crossings    fail unlisted/func: 44388 crossings with no [[crossing]] entry
    FAIL  lvs          fail opens: 580 of 116287 nets open
    FAIL  parasitics   fail SS: 580 of 116086 loaded nets have no or partial parasitics
    FAIL  drc          fail rule/V1.M2.EN.2: 36542 of 'enclosure of V1 by M2 on one side : 5nm' ...

Second run, on the fixed database::

    PASS  structure, placement, design, grid, crossings, equiv, coverage, bench, lvs, parasitics, corners,
          power, macros, ir, gatesim, routing, exceptions, constrained, sdc, drc, mutants, goals
    FAIL  electrical   slew/func/SS: 62 pins over; worst u_coalesce.update_size_mask[15]$_DFF_P_/D 5.238 ns
                       capacitance/func/SS: 1 pins over; worst u_regs.read_decode[11]$_DFFE_PP_/QN 53.11 fF
                       port_buffers: 28 ports meet logic with no buffer or pad between
    FAIL  slack        setup/func/SS: -0.03023 ns, ctx_alloc_queue[0]$_DFFE_PP_/QN to
                       u_ingress.u_pending_gate.u_cell/ENA; 152 of 39178 endpoints miss
                       hold/func/FF: -0.010306 ns; 25 of 39178 endpoints miss
                       hold/shift/SS: -0.035037 ns, scan_en to u_ingress.skid_data[17]$_DFF_P_/SE
    FAIL  rtl          registers: 3779 of 17223 registers' next states differ from the RTL
                       note: 1404 registers of the RTL have no partner
    FAIL  clocks       slew/func/TT: 104.06 ps (at most 60), s_axil_rdata[21]$_SDFFCE_PN0N_/CLK; 62 pins over
    ERROR record       runs/signoff.csv has no row for senlis_rxp
    figures: synth_cells=88974 die_area_um2=60845 core_area_um2=59719 cell_area_um2=16454 power_mw=151.44
    SIGNOFF FAIL senlis_rxp (not signed off): 24 passed; failed: rtl, slack, clocks, electrical, record

Findings and what follows
-------------------------

The structure and crossing misses of the first run were configuration: the descriptor's flags and next
fields and the two low AXI4-Lite address bits are unread by design, and ``cfg_clk`` is ``core_clk`` divided
by two with aligned edges, which the configuration now states (``related_clocks``). The layout misses of
the first run came from the ECO stage (run 27). The DRC deck, which samples 126 of the die's 630 windows,
found nothing on the fixed database.

Each remaining miss stands in ``signoff/pending`` with its cause:

.. list-table::
   :header-rows: 1

   * - Miss
     - Cause
     - Next step
   * - Setup -30.2 ps, 152 endpoints
     - A clock gate's enable, clocked 200 ps early on the tree, and the descriptor cache's tail update
     - Setup repair with margin at global route, before detailed routing
   * - Hold -10.3 ps at the fast corner
     - Detailed routing took 10 to 17 ps back after global route met hold
     - A larger hold margin at global route
   * - Hold -35 ps in the shift mode
     - ``scan_en`` to scan enables; every stage repairs hold in the functional mode only
     - Repair hold in the shift mode as well
   * - Slew 5.2 ns on one net
     - Synthesis maps every constant 0 to one tie cell (165 loads)
     - Split tie fan-out at the floorplan
   * - Slew on scan inputs, 28 ports without a buffer
     - No design repair after scan stitching; no port buffers
     - ``repair_design`` after stitching, ``buffer_ports``
   * - Clock slew 104 ps at the typical corner
     - Long leaf nets of the tree
     - A slew limit for the tree builder
   * - RTL against the netlist
     - Synthesis merges and renames registers, so 1,404 RTL registers have no partner
     - Keep register names through synthesis, or list what synthesis moved

The own port-register check of run 27 held both clocks to 47 ps. It now takes 5% of each clock's period, as
the specification's bound does (94.1 ps on ``cfg_clk``), and fails on one register, ``read_data[121]`` at
+49.2 ps from ``core_clk``'s mean. Sign-off's ``clocks`` check passes the same bound at every corner (31.4 ps
at the slow corner), on its own extraction; the own check reads the final stage's extraction and the mean of
early and late arrivals. The difference stays open in ``signoff/pending``.

The re-run with ``--record`` ended ``SIGNOFF OPEN senlis_rxp (not signed off): 24 passed; open: rtl, slack,
clocks, electrical``, with every miss listed. Static drop was 0.96% on VDD and 0.99% on VSS against 3%.

The static drop, power (151.4 mW on the workload), DRC, LVS, routing, grid, equivalence with the synthesized
netlist, gate simulation and the mutant check passed.
