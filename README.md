# senlis-rxp

senlis-rxp is a virtio-net mergeable receive-buffer packer with notification coalescing. It takes Ethernet
frames for 256 receive queues from a 256-bit AXI4-Stream, spreads each frame over the guest buffers that the
descriptor prefetcher has posted, writes data, used elements and used indexes through one 256-bit DMA write
channel, and raises per-queue notifications when `max_packets` is reached or a timer runs out. It is built
flat in ASAP7 at 1.0625 GHz (941 ps) at the slow corner, with 17 SRAM macros, and delivered in two
outlines, revision A and revision B.

![Revision A after routing, release 1.0](runs/final_a.png)

![Revision A of release 1.1, final layout, run 54](runs/54_final_a.png)

![Revision B after routing, release 1.0, run 43](runs/final_b.png)

**Release 1.1 is not signed off.** The RTL now holds release 1.1's register change (`STATUS.frame_drop`, `ID`
0x52585002) and the repairs of ten faults that a verification at the ports found (`doc/design_review.rst`, F1
to F10). Revision A's new layout (run 54, commit 7d88a1b, `runs/54_revision_a.rst`) ends `SIGNOFF OPEN`: 27
checks pass, setup +9.0 ps, hold +5.9 ps, clock slew 58.2 ps, and the only open item is the latency goal, a
listed miss (269 cycles over 64 buffers against 11 in the latency run of run 57, `signoff/pending`). Revision
B of release 1.1 is not finished. Run 58 routed it clean at +2.2 ps of setup, and after three ECO rounds it
stood at setup +7.1 ps and hold +3.0 ps with one pin over its slew limit (`runs/58_revision_b.rst`); its build
folder was then lost with the machine. Run 60 rebuilt revision A from an empty folder on a replaced one
(commit e75621a), with every stage's figures as in runs 54 and 59 through its final database and GDS, in 5.4
hours; its own checks `make check-vt`, `make check-clocks`, `make scan-shift` and the four-state run on its
final netlist passed, and its sign-off was not run (`runs/60_revision_a_rebuild.rst`). Revision B, which
starts from revision A's final netlist, was not started: its flow takes longer than the time left after
revision A's build. The last finished layouts are release 1.1's run 54 for revision A (commit 7d88a1b) and
release 1.0's run 43 for revision B (commit 72f560e); revision B's finished layout does not carry the repairs
F1 to F9. Revision B's netlist, which is not revision A's unchanged, stands as a second miss in
`signoff/pending`. The targets table gives release 1.1's figures for revision A and release 1.0's for revision
B, each with its run.

**Release 1.0: both revisions are signed off.** Revision A ends `SIGNOFF PASS` on its run-33 build (commit 8ec84f7, setup
+6.9 ps, hold +4.8 ps, `runs/33_signoff_revision_a.rst`), and `signoff run --release` on the same build passed
too (runs 34 and 39). Revision B starts from revision A's final netlist; its ECO splits register clock nets
over their slew limit at the typical corner (design review W19), routes every signal net again after each
buffer round on the round before's guides (W20), and closes each routed round by threshold voltage swaps of
clock buffers and data cells, which keep every wire (W18); a last stage times the paths between the two
clocks with the clock ports undriven, as the tile drives them, and swaps their data cells (W21). Revision
B's run 43 (commit 72f560e) ends `SIGNOFF PASS` with 29 checks passed: setup +5.4 ps, hold +4.2 ps, clock
slew 54.1 ps at the typical corner against 60 ps, and +8.0 ps between the clocks with the clock ports
undriven (`runs/43_revision_b.rst`, its ECO in `runs/42_revision_b.rst`). `signoff run --release` on the
same build (commit c2cd289) ends `SIGNOFF PASS` with 30 checks passed, the record check among them. `make
signoff` from a clean checkout with an empty build folder (run 44, commit b5c9ada, run in parts across
sessions) rebuilt every stage database and netlist of both revisions byte for byte as runs 33 and 43, passed
every own check, and ended `SIGNOFF PASS` for each (`runs/44_clean_checkout.rst`); `make handoff` from that
build passed. `signoff run --release` on that build (run 45, commit fa160c6) ends `SIGNOFF PASS` for both
revisions (`runs/45_release.rst`). Release 1.0 (`doc/release_1_0.rst`) is commit cd24d14, whose build
inputs are those of commit b5c9ada.

Release 1.1 was first planned as an ECO on the signed-off layouts. Its patches and layout scripts stay in
`eco/`, outside the build and CI, and run at commit 1d69dc8; the repairs change seven units, so release 1.1
is laid out again from its RTL.

## Targets and results

| Target | Specification | Result | Run |
|---|---|---|---|
| 1514-byte stream | at least 990 beats per 1000 cycles | 994 | bench `workload`, commit b1cccd2 |
| 64-byte frames, with used ring | at most 3.57 cycles per frame | 3.41 | bench `short`, commit b1cccd2 |
| 64-byte frames, without used ring | at most 3.00 cycles per frame | 3.00 | bench `short`, commit b1cccd2 |
| Last beat to used element, `max_packets` 1 | at most 11 cycles | 11 for one buffer; from the shortest stream 19 over 2, 24 over 3, 29 over 4, 34 over 5 and 4 more for each further buffer: 94 over 20, 269 over 64 buffers: miss, in `signoff/pending` | bench `latency`, run 57, commit c7dae6d |
| Mutants | 26 of 30, 14 of 20 caught | 29 of 30, 19 of 20 (release 1.0 the same, run 33) | `signoff run`, run 54, commit 7d88a1b |
| Coverage | 90% of lines and branches | 99.6% of lines, 99.2% of branches | `signoff run`, run 54, commit 7d88a1b |
| Setup after placement, slow corner | WNS no worse than about -47 ps | -0.2 ps (`func`), +6.46 ns (`shift`) | run 26, commit 65d69d0 |
| Setup, routed, slow corner | WNS 0 | A +9.0 ps (release 1.1, run 54, commit 7d88a1b); B +5.4 ps (release 1.0, run 43, commit 72f560e) | `signoff run` |
| Hold, routed | WNS 0 at every corner | A +5.9 ps (release 1.1, run 54), B +4.2 ps (release 1.0, run 43); fast corner, both modes | `signoff run` |
| Standard cells | about 50,000, at most 100,000 | A 89,318 after synthesis, 123,014 routed (release 1.1) | run 54, commit 7d88a1b |
| Starting utilization, aspect | A 50%, 2:1; B 55.6%, 20:9 | A 49.72%, 2:1 (run 30); B 55.54%, 20:9 on revision A's synthesized netlist (run 29, same outline) | `make check-floorplan` |
| SLVT share | at most 28% of cells | A 1.2% (release 1.1, run 54, commit 7d88a1b); B 2.6% (release 1.0, run 43, commit 72f560e) | `make check-vt` |
| Uncertainty, port budgets | 28/8 ps, 376 to 941 ps | in the SDC; `sdc` check of sign-off | run 33 |
| Static IR drop | at most 3% per rail | A 0.91% VDD, 0.97% VSS (release 1.1, run 54); B 0.76% VDD, 0.68% VSS (release 1.0, run 43) | `signoff run` |
| Pins of revision B | none moved | 972 signal pins and 64 supply shapes unchanged (revision A of run 33 against revision B of run 43) | `make compare-pins`, and the pin comparison of `make handoff` |
| Outline | A at most 60,845 um2, B at most 54,761 um2 | A 348.84 x 174.42 um, B 348.84 x 156.98 um | `goals` check of sign-off, runs 33 and 43 |
| Port registers | within 5% of the period of the clock's mean arrival | A `core_clk` -19.3 to +19.4 ps, `cfg_clk` -13.8 to +46.4 ps (release 1.1, run 54); B `core_clk` -31.6 to +2.8 ps, `cfg_clk` -37.5 to +12.5 ps (release 1.0, run 43) | `make check-clocks`, and the `clocks` check of sign-off |
| Clock slew at register clock pins | at most 60 ps at the typical corner | A 58.2 ps, 0 of 18,678 pins over (release 1.1, run 54); B 54.1 ps, 0 of 18,555 pins over (release 1.0, run 43; run 40 read 62.0 ps on 3 pins) | `clocks` check of sign-off |

## RTL freeze

Release 1.0's RTL was frozen at commit 62849e6. The RTL changed for release 1.1 (commits 77edd45 to
8b4e2e1: the register change and the repairs, each with its failing test), and it freezes again once the
new layouts of both revisions pass sign-off.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: the bench, coverage and mutants through `signoff run --only lock,design,bench,coverage,mutants`, beside the flow through placement with its checks, and `signoff run --early` on the placed database |
| `make bench` | The bench, coverage and the mutant check alone |
| `make synth`, `make floorplan`, `make pdn`, `make place` | One stage of the flow and those before it, each skipped when the content of its inputs is unchanged |
| `make check-floorplan`, `make check-floorplan-selftest` | Floorplan and scan targets on the placed design, and each check failing on a damaged copy |
| `make scan`, `make cts`, `make shift-hold`, `make grt`, `make route`, `make eco`, `make eco-route`, `make final`, `make gds` | Back-end stages of revision A: scan stitching, clock trees with repair and useful skew for the registers at the end of the longest paths (`flow/skew.tcl`), shift-mode hold and slew repair, global and detailed routing, threshold voltage swaps on the routed database, rounds of hold buffers and drive repair with the touched nets routed again (where the router stops on a pin without access point, or leaves violations, every signal net is routed again in a session of its own, `flow/eco_reroute.tcl`) and each routed round closed by threshold voltage swaps, final views and GDS |
| `make revb` | Revision B from revision A's final netlist without its clock tree and its repair and hold buffers, into `build/senlis_rxp_revb`; its tree stage delays the plan registers' clock (`flow/skew.tcl`), its global route stage repairs again, scan registers included, on estimates with the layers' capacitance scaled by `REVB_WIRE_SCALE` (`flow/revb_grt.tcl`), and its buffer ECO splits register clock nets over their slew limit at the typical corner (`flow/revb_clock_slew.tcl`), and closes each routed round by threshold voltage swaps of clock buffers (`flow/revb_swap.tcl`) before the data cell swaps; its crossing stage then times the paths between the two clocks with the clock ports undriven, as the tile drives them, and swaps their data cells where they miss the ECO's margin (`flow/revb_xclk.tcl`) |
| `make signoff` | Both revisions to GDS (revision B during revision A's checks), every own check below, and `signoff run` on each revision; then release 1.1 of both revisions, its own checks, its two sign-off runs and revision B's frozen check against revision A's 1.1; fails at the end if any failed |
| `make check-vt`, `make check-clocks`, `make compare-pins`, `make check-floorplan-b`, `make checks-selftest` | Own layout checks: SLVT share, clock arrival at the port registers, pins of both revisions, revision B's floorplan, and each of them failing on a damaged copy |
| `make scan-shift` | Shift through every scan chain of the final netlist in Icarus |
| `make model` | The two Murphi models and their broken variants (outside CI) |
| `make xcheck` | Four-state Icarus run with traffic in which no control output is unknown after reset, on the RTL and on the synthesized netlist (`make xcheck-rtl` for the RTL alone) |
| `make handoff` | The hand-off views of both revisions into `build/handoff/A` and `B` (see below) |

`make NUM_CTX=8 ...` builds with another context count, and `THREADS=N` sets the threads of every tool run.
The default is eight, the count of the runs of record. A stage's record of its inputs includes the count,
so another count reruns the stages, and the results repeat exactly only at the same count. The build goes to
`build/`, which you may point at a cache folder. `make signoff` builds revision B in the background while
revision A's own checks run, and starts each sign-off run once revision B is built, since revision B's
detailed routing (about 24 GB) beside a sign-off run (about 22 GB) overran this machine's 47 GB; leave
it about 32 GB.

The project needs these installed tools: the sign-off command `signoff`, Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout, and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`. `make model`
also needs rumur (Debian package `rumur`) and a C compiler. Only `SIGNOFF PASS` from `signoff run` is a
sign-off. The runs of this round used these versions:

| Tool | Version |
|---|---|
| `signoff` | 1.6d |
| Yosys | 0.69+post (v0.69) |
| OpenROAD | 26Q2 |
| KLayout | 0.30.8 |
| Verilator | 5.046 |
| Icarus Verilog | 13.0 |
| rumur | v2025.02.02-1 |

## Hand-off

`make handoff` gathers the views of both revisions from their final databases (`build/senlis_rxp` and
`build/senlis_rxp_revb`) into `build/handoff/A` and `build/handoff/B`, with the same file names in each.
`doc/integration.rst` is the guide for the tile owner.

| View | Files |
|---|---|
| Database, GDS, netlist | `senlis_rxp.odb`, `senlis_rxp.gds`, `senlis_rxp.v`, copied from the run |
| Netlist for LVS | `senlis_rxp_pwr.v` (`write_verilog -include_pwr_gnd`) |
| Parasitics | `senlis_rxp.spef`, one extraction with the kit's only RC rules, for SS, TT and FF |
| Constraints | `senlis_rxp_func.sdc`, `senlis_rxp_shift.sdc` (`write_sdc`, no file sourced), and `_model.sdc` copies without a driving cell on the clock ports |
| Abstract | `senlis_rxp.lef` (`write_abstract_lef`) |
| Timing models | `senlis_rxp_{func,shift}_{SS,TT,FF}.lib` (`write_timing_model`, one corner a session) |
| Pins | `pin_order.txt`, `pins.txt`, `compare_pins.txt` |
| Clocks, scan | `clocks.txt` (insertion delay and crossing slack per corner), `scan_chains.txt` |
| Manifest | `manifest.txt`: run, commit, and every file with size and SHA-256 |

The target also writes the manifests and both pin tables to `handoff/` for committing. `HANDOFF_REVISIONS=A`
(default `A B`; any other name fails) hands off one revision; it compares no pins and so ends FAIL. The
committed `handoff/manifest.txt`, `handoff/pins_a.txt` and `handoff/pins_b.txt` come from `make handoff` on
the clean-checkout build of run 44 (commit b5c9ada, 743 s at six threads, PASS), which wrote every view above
for both revisions and found no signal pin moved. Against the manifest of the run-33 and run-43 builds
(commit c2cd289) only the run, commit, GDS and SPEF lines differ (`runs/44_clean_checkout.rst`). An
existing GDS is taken as it stands, so run `make gds` and `make revb` first when the flow has changed. The kit's SRAM macros have no layout, so the GDS
holds them as empty cells, and timing through them rests on their typical-only view at every corner.

Two hand-offs from the same databases at the same thread count give the same bytes in every file but the
SPEF, whose header carries the time of extraction (`*DATE`), and the manifest, which lists the SPEF's hash
and the commit. The written netlist, abstract, constraints and timing models came out the same at one and
two threads a session (revision A). A rebuild from an empty build folder at eight threads (run 44) gave
every stage database and netlist of both revisions byte for byte again; its GDS differs only in the stream
times of its header and structures, so the GDS hash changes with each rebuild.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `senlis_rxp` (release 1.1) |
| `eco/` | Release 1.1's first form as an ECO on release 1.0's layouts: its patches, make targets, layout scripts and sign-off configurations, outside the build and CI, as they ran at commit 1d69dc8 |
| `tb/`, `model/` | Top-level bench, its simulation models, the reference model and the Murphi models |
| `constraints/` | SDC for the `func` and `shift` modes, and the pin order |
| `flow/`, `scripts/` | Yosys and OpenROAD stages, and the project's own checks |
| `signoff/` | Sign-off configuration, the specification's limits and the open items |
| `doc/` | Plan, interface, integration notes, design review, models and verification |
| `runs/` | Run records and the table of runs |

## Closed and open

Closed: the specification with its floorplan and clocking (`doc/plan.rst`), the interface
(`doc/interface.rst`), the design review table, the two protocol models, the reference model, every unit at
full size with all 17 macros, the twelve-run bench with all four figures within their goals, coverage and
the mutant check in CI, the constraints by mode, `NUM_CTX` set from synthesis, and `make handoff` with the
integration notes. Revision A's sign-off run (run 33) ends `SIGNOFF PASS` with 28 checks passed: RTL check,
equivalence, gate simulation, setup and hold in both modes at every corner, slew and capacitance, clocks,
LVS, DRC, routing, grid, static drop, power and the constraint checks. The own checks pass on it: scan
shift through all 16 chains, SLVT share, port registers and clock slew, the four-state reset run, and the
floorplan checks' damaged copies; the floorplan check itself passed on the same placed database in run 30.
`signoff run --release` on the same build ends `SIGNOFF PASS` with 29 checks passed (runs 34 and 39).

Revision B's run 43 (commit 72f560e) ends `SIGNOFF PASS` with 29 checks passed (setup +5.4 ps, hold
+4.2 ps, clock slew 54.1 ps at the typical corner), and `signoff run --release` on the same build with 30
(`runs/43_revision_b.rst`). The own checks pass on it: pin comparison, revision B's floorplan, SLVT share,
port registers, scan shift through all 16 chains, and the checks' damaged copies. With the clock ports
undriven, as the tile drives them, its paths between the two clocks have +8.0 ps of setup at the slow
corner (run 42's build, without the crossing stage, read -3.7 ps; design review W21). `signoff/pending` was
empty for release 1.0.

`make signoff` from a clean checkout with an empty build folder (run 44) ended `SIGNOFF PASS` for both
revisions with every own check passed. It began on commit fff5aa4 and was resumed on four later commits,
each after a stop (three by the kernel for memory beside other runs of this machine, one to take a commit),
with every stage run once and kept by the content of its inputs; the last part ran on commit b5c9ada. From
an empty folder it takes about seven hours at eight threads, more than one session (`runs/44_clean_checkout.rst`).
Release 1.0 is made (`doc/release_1_0.rst`): its release runs on run 44's build end `SIGNOFF PASS` with 29
checks for revision A and 30 for revision B (run 45).

Release 1.1 is open:

- The RTL with the register change and the repairs F1 to F9 passes the bench (16 of 16), coverage (99.6% of
  lines, 99.2% of branches) and mutants (29 of 30, 19 of 20) in run 48 (commit 0040a76); every new test failed
  on the RTL before its repair. The two new survivors of commit aac49f7 (the used pool's free map, the
  ingress's busy compare for `idle`) are caught by two more tests of the `queues` run; survivors 19 and 103
  are release 1.0's (`doc/verification.rst`).
- Latency over several buffers (F10) is 4 to 8 cycles more for each buffer beyond the first, 269 cycles over 64 buffers against 11 (verification plan, Latency over several buffers), listed in `signoff/pending` with its cause.
  One trial repair (run 51: a buffer taken each cycle from descriptors looked up together, release at the
  commit, an earlier list walk) reached 19 cycles over four buffers on the frames that the run sent then, and was not taken; the rest is set by the single-ported
  element pool and the counter pipeline.
- Revision B's netlist is not revision A's unchanged (F11), listed in `signoff/pending`; no attempt with
  revision A's netlist kept whole has been made on the new RTL.
- With `TICK_CYCLES` below 16, timers started together can expire several ticks late (up to 20 ticks with
  24 timers at 4 cycles a tick), which the interface page states; the expiry rule of one tick holds only
  while the wheel keeps up.
- The placement of the RTL with the register change alone met setup within 0.3 ps (run 47, four threads).
  Revision A's flow on the repaired RTL was started in run 48: its synthesis gave 87,525 cells (release
  1.0: 88,396), and its placement missed setup by 79.9 ps on two endpoints, at the ingress's drop verdict
  that repair F2 moved into the cycle of the first beat's handshake behind `s_axis_tuser`'s 376 ps input
  budget. The verdict is now judged in the cycle after the handshake from copies of the enables one cycle
  old (bench, coverage and mutants pass again; synthesis 88,819 cells), and its placement met setup within
  1.3 ps (run 49, commit f4da1f0). Its tree then missed setup by 49.8 ps, nearly all on paths from the
  `BUFFER_WAIT` and `BUFFER_LIMIT` registers of `cfg_clk` and from the context records (run 50). With
  `cfg_clk` balanced ahead of `core_clk` and useful skew for the registers at the end of the longest paths,
  a trial of the tree stage on run 50's database ended at -2.7 ps with hold repaired to its margin. Run 53
  laid revision A out from an empty build with the packer's flush request for a frame under way: tree +0.1
  ps, global route -1.9 ps, and a clean detailed route at -1.6 ps with hold -20.4 ps. Its ECO round then
  failed: the route of its 23 nets stopped on scan pins without access points, and after every scan enable
  net had been unrouted no route in that session, that of every signal net included, came below 1,433
  markers (`runs/53_revision_a.rst`, commit 10ad531). The ECO stage now routes every signal net again in
  a session of its own after a stop, as revision B's did: run 54 (commit 7d88a1b) routed them to 0
  violations, closed at setup +9.0 ps and hold +5.9 ps, and its sign-off ended `SIGNOFF OPEN` with only the
  latency goal open; every own check passed on its final database, `make xcheck-netlist` on the final
  netlist included (`runs/54_revision_a.rst`). Revision B's global route stage now runs its calibrated repair
  alone and routes every net again after congestion (design review W22). Run 56 (commit 420d468) routed
  revision B clean at -17.5 ps, and its ECO rounds stood at -11.0 and -13.9 ps, on a 27-cell path of SLVT
  cells into descriptor slot 1's enable that swaps cannot mend; the run was stopped as not converging
  (`runs/56_revision_b.rst`). Its global route stage now lets the repairs size and swap scan registers
  and repairs setup again after hold (design review W23), and no longer reads a congestion report that
  the incremental route did not write (W24): run 58 (commit b030791) reached global route at -23.1 ps with six
  failing endpoints (run 56: -29.0 ps, TNS -917 ps), a clean detailed route at +2.2 ps, and +7.1 ps with
  hold +3.0 ps and one pin over its slew limit after three ECO rounds, each of which stopped on DRT-1231 at a scan pin it had not touched and
  routed every signal net again (`runs/58_revision_b.rst`). Run 59 met the same stop in a new session on its
  round's database, so it comes from the wires that the database keeps (design review W10,
  `runs/59_revision_a_rebuild.rst`). No final layout or sign-off of revision B, hand-off or
  clean-checkout `make signoff` exists for release 1.1.
- A frame under way that a raised `BUFFER_LIMIT` lets take more buffers than were reserved at its start asks
  for forced flushes while it waits for a pool entry (run 53, commit 0997ccb, bench 16 of 16, mutants 29 of 30
  and 19 of 20).
- The interface page now states that the timer wheel holds at most 255 unwalked ticks and drops further
  ticks, so timers expire late under continuous starts and expiries at ticks of 4 to 6 cycles. The `coalesce`
  run keeps 205 queues in that state at 4, 5 and 6 cycles a tick: every timer expires and publishes its frame,
  at most 535 ticks late, a figure that is printed and not bounded (commit 9cce762, `doc/verification.rst`).
- A disable and a `QUEUE_COUNT` write are swept across the first-beat handshakes of a queue's frames (runs
  `queues` and `errors`): each frame is taken whole or dropped and counted once. The sweep cannot tell in which
  cycle between the write's acceptance and its response the enable falls, which the interface leaves open.

Release 1.0 has nothing open. Known limits:

- The cell count is 88,396 after synthesis, under the ceiling of 100,000 but well above the plan's estimate
  of 50,000 at every `NUM_CTX` (run 09).
- The forced flush picks its queue by size class, within a factor of two of the largest (`doc/plan.rst`).
