# senlis-rxp

senlis-rxp is a virtio-net mergeable receive-buffer packer with notification coalescing. It takes Ethernet
frames for 256 receive queues from a 256-bit AXI4-Stream, spreads each frame over the guest buffers that the
descriptor prefetcher has posted, writes data, used elements and used indexes through one 256-bit DMA write
channel, and raises per-queue notifications when `max_packets` is reached or a timer runs out. It is built
flat in ASAP7 at 1.0625 GHz (941 ps) at the slow corner, with 17 SRAM macros, and delivered in two
outlines, revision A and revision B.

![Revision A after routing](runs/final_a.png)

**Revision A is signed off; revision B is not yet.** Revision A ends `SIGNOFF PASS` on its run-33 build
(commit 8ec84f7, setup +6.9 ps, hold +4.8 ps, `runs/33_signoff_revision_a.rst`), and `signoff run --release`
on the same build passed too (run 34, and again on commit d352d94 in run 39,
`runs/39_release_revision_a.rst`). Revision B starts from revision A's final netlist. Its tree stage delays
the clock of the packer's plan registers (run 34), and its global route stage repairs a second time on
estimates whose layer capacitance is scaled by 1.07 (run 35, commit 398ed4f). Detailed routing then gave
-11.7 ps of setup and -2.8 ps after the threshold voltage swaps (`runs/35_revision_b.rst`). The buffer ECO
that should mend the rest does not yet converge on revision B: its routing stops on DRT-1231 on pins of nets
it did not touch, and routing the whole design again, which a session of its own now does with no
violation, moves setup by about 8 ps (runs 37 and 38, `runs/38_revision_b_eco.rst`). `make signoff` has not
yet been run from a clean checkout, and release 1.0 is not made. The RTL is frozen (see below).

## Targets and results

| Target | Specification | Result | Run |
|---|---|---|---|
| 1514-byte stream | at least 990 beats per 1000 cycles | 994 | bench `workload`, commit b1cccd2 |
| 64-byte frames, with used ring | at most 3.57 cycles per frame | 3.41 | bench `short`, commit b1cccd2 |
| 64-byte frames, without used ring | at most 3.00 cycles per frame | 3.00 | bench `short`, commit b1cccd2 |
| Last beat to used element, `max_packets` 1 | at most 11 cycles | 11 | bench `latency`, commit b1cccd2 |
| Mutants | 26 of 30, 14 of 20 caught | 29 of 30, 19 of 20 | `signoff run`, run 33, commit 8ec84f7 |
| Coverage | 90% of lines and branches | 99.5% of lines (2,414 of 2,425), 99.0% of branches (1,029 of 1,039) | `signoff run`, run 33, commit 8ec84f7 |
| Setup after placement, slow corner | WNS no worse than about -47 ps | -0.2 ps (`func`), +6.46 ns (`shift`) | run 26, commit 65d69d0 |
| Setup, routed, slow corner | WNS 0 | A +6.9 ps (run 33, commit 8ec84f7); B open: no final database on the current flow; run 35 (commit 398ed4f) detailed route -11.7 ps, -2.8 ps after the threshold voltage swaps; its buffer ECO (runs 37 and 38) routed round 1 again in full to 0 router violations at -11.2 ps, and round 2 stopped (`runs/38_revision_b_eco.rst`) | `signoff run` |
| Hold, routed | WNS 0 at every corner | A +4.8 ps (fast corner, both modes; run 33, commit 8ec84f7); B open: -5.6 ps at the fast corner in `func` on run 35's swapped database, +5.9 ps after the buffer ECO's round 1 (run 38) | `signoff run` |
| Standard cells | about 50,000, at most 100,000 | 88,396 after synthesis, 119,760 routed | run 33, commit 8ec84f7 |
| Starting utilization, aspect | A 50%, 2:1; B 55.6%, 20:9 | A 49.72%, 2:1 (run 30); B 55.54%, 20:9 on revision A's synthesized netlist (run 29, same outline) | `make check-floorplan` |
| SLVT share | at most 28% of cells | A 1.3% (run 33, commit 8ec84f7); B 2.4% at detailed route (run 35, stage report) | `make check-vt` |
| Uncertainty, port budgets | 28/8 ps, 376 to 941 ps | in the SDC; `sdc` check of sign-off | run 33 |
| Static IR drop | at most 3% per rail | A 0.91% VDD, 0.95% VSS | `signoff run`, run 33, commit 8ec84f7 |
| Pins of revision B | none moved | 972 signal pins and 64 supply shapes unchanged (revision A of run 33 against revision B of run 33's ECO trial; revision A of run 31 against revision B of run 29 before) | pin comparison of `make handoff`, runs 33 and 32 |
| Outline | A at most 60,845 um2, B at most 54,761 um2 | A 348.84 x 174.42 um, B 348.84 x 156.98 um | `goals` check of sign-off, runs 31 and 29 |
| Port registers | within 5% of the period of the clock's mean arrival | A `core_clk` -32.3 to +24.3 ps, `cfg_clk` -35.4 to +17.9 ps (run 33, commit 8ec84f7); B no final database; on run 34's ECO round-3 database `core_clk` -29.6 to +11.4 ps, `cfg_clk` -39.4 to +14.3 ps | `make check-clocks` (`scripts/check_clocks.tcl` run by hand on that database) |

## RTL freeze

The RTL is frozen at commit 62849e6 (`rtl/` and `design.json` have not changed since). The back-end runs
of this round called for no RTL change: placed setup was closed by mapping and repair (run 26). Any
later RTL change needs a reason from a report, a review finding or a failing test.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: the bench, coverage and mutants through `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement with its checks, and `signoff run --early` on the placed database |
| `make bench` | The bench, coverage and the mutant check alone |
| `make synth`, `make floorplan`, `make pdn`, `make place` | One stage of the flow and those before it, each skipped when the content of its inputs is unchanged |
| `make check-floorplan`, `make check-floorplan-selftest` | Floorplan and scan targets on the placed design, and each check failing on a damaged copy |
| `make scan`, `make cts`, `make shift-hold`, `make grt`, `make route`, `make eco`, `make eco-route`, `make final`, `make gds` | Back-end stages of revision A: scan stitching, clock trees with repair, shift-mode hold and slew repair, global and detailed routing, threshold voltage swaps on the routed database, rounds of hold buffers and drive repair with the touched nets routed again (and, where the router stops on a pin without access point, the nets of that pin kind; revision B makes each later attempt in a session of its own), final views and GDS |
| `make revb` | Revision B from revision A's final netlist without its clock tree and its repair and hold buffers, into `build/senlis_rxp_revb`; its tree stage then delays the plan registers' clock (`flow/revb_skew.tcl`), its global route stage repairs again on estimates with the layers' capacitance scaled by `REVB_WIRE_SCALE` (`flow/revb_grt.tcl`), and its buffer ECO makes every routing attempt after a round's first in a session of its own (`flow/revb_eco_route.tcl`, `flow/revb_reroute.tcl`) |
| `make signoff` | Both revisions to GDS (revision B during revision A's checks), every own check below, and `signoff run` on each revision; fails at the end if any failed |
| `make check-vt`, `make check-clocks`, `make compare-pins`, `make check-floorplan-b`, `make checks-selftest` | Own layout checks: SLVT share, clock arrival at the port registers, pins of both revisions, revision B's floorplan, and each of them failing on a damaged copy |
| `make scan-shift` | Shift through every scan chain of the final netlist in Icarus |
| `make model` | The two Murphi models and their broken variants (outside CI) |
| `make xcheck` | Four-state Icarus run in which no control output is unknown after reset |
| `make handoff` | The hand-off views of both revisions into `build/handoff/A` and `B` (see below) |

`make NUM_CTX=8 ...` builds with another context count, and `THREADS=N` sets the threads of every tool run.
The default is eight, the count of the runs of record. A stage's record of its inputs includes the count,
so another count reruns the stages, and the results repeat exactly only at the same count. The build goes to
`build/`, which you may point at a cache folder. `make signoff` builds revision B in the background while
revision A's own checks and sign-off run; the buffer ECO's detailed routing takes about 24 GB, so leave the
machine about 48 GB.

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
committed `handoff/manifest.txt` and `handoff/pins_a.txt` come from such a run on revision A's run-33 build
(commit 5cc1dc5, 989 s at six threads), which wrote every view of revision A but `compare_pins.txt`; revision
B's pin table and the comparison wait on revision B's final database. An existing GDS is taken as it stands,
so run `make gds` and `make revb` first when the flow has changed. The kit's SRAM macros have no layout, so
the GDS holds them as empty cells, and timing through them rests on their typical-only view at every corner.

Two hand-offs from the same databases at the same thread count give the same bytes in every file but the
SPEF, whose header carries the time of extraction (`*DATE`), and the manifest, which lists the SPEF's hash
and the commit. The written netlist, abstract, constraints and timing models came out the same at one and
two threads a session (revision A). The copied database, GDS and netlist repeat only while the run is not
rebuilt: a new GDS carries a new stream time in its header.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `senlis_rxp` |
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

Open, each with its cause in `signoff/pending` and the run records:

- Revision B. Run 35 (commit 398ed4f) repairs a second time at global route on estimates with the layers'
  capacitance scaled by 1.07 (design review W15); detailed routing then read -11.7 ps of setup and -2.8 ps
  after the threshold voltage swaps, with -5.6 ps of hold at the fast corner and 17 pins over their slew
  limit. The buffer ECO's routing stops on DRT-1231 on pins of untouched nets (W10). Run 37 routed every
  signal net again in the stopped session and kept the stopped attempt's 502 markers (W16); run 38 routed
  them in a session of its own to 0 violations, which moved setup to -11.2 ps, and its round 2 stopped with
  EST-0104 after a resize-only edit (W17). A trial with every later attempt in a session of its own met a
  stop in each attempt (`runs/38_revision_b_eco.rst`). Earlier attempts: run 32's ECO, run 33's changed-net
  estimate and run 34's plan-register skew (W13, W14), each mending a measured cause. Revision B's ECO steps
  live in its own files (`flow/revb_eco_route.tcl`, `flow/revb_reroute.tcl`), so revision A's signed-off
  stages keep their inputs.
- `make signoff` has not been run from a clean checkout. It builds revision B during revision A's checks
  and sign-off (`scripts/signoff.sh`), and its length from an empty build folder is estimated at about six
  and a half hours at eight threads: revision A about three, then revision B, which needs revision A's
  final netlist, about three and a half with its sign-off.
- `make handoff` has not been run on a signed-off revision B. Revision A's views alone were written from its
  run-33 build (`handoff/manifest.txt`, `handoff/pins_a.txt`; that run ends FAIL, since it compares no
  pins), and the integration notes take revision A's figures from an earlier run on the same database.
- Release 1.0 is not made: it needs revision B's sign-off, `signoff run --release` on revision B (revision
  A's passed in runs 34 and 39) and the clean-checkout run.
- The cell count is 88,396 after synthesis, under the ceiling of 100,000 but well above the plan's estimate
  of 50,000 at every `NUM_CTX` (run 09).
- The forced flush picks its queue by size class, within a factor of two of the largest (`doc/plan.rst`).
