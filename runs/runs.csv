run,date,commit or state,stage,num_ctx,cells,area_um2,utilization_pct,wns_ps,tns_ps,hold_ps,overflow,drc,note
01_mode_scenes,2026-12-25,placeholder netlist (not committed),floorplan,8,61911,25264,50.1,,,,,,shift scene timed nothing until scenes were defined after both SDCs were read
02_pdn_m7_straps,2026-12-25,placeholder netlist (not committed),pdn,8,68959,25470,50.5,,,,,,PDN-0179 on M6 without M7 straps; M7 straps and via cut pitches added; drop 0.70% VDD 0.70% VSS
03_place_runtime,2026-12-25,placeholder netlist (not committed),place,8,64406,25365,50.3,-2146.8,-11430747.7,-34.6,0.0994,,two timing-driven iterations took 20.6 min; one at 30% overflow took 19.4 min; rebuffering of every driver dominates
04_abc_script,2026-12-25,rtl_packer alone,synth,8,18862,2440,,-750.3,,,,,map -D 941 in one ABC run replaced the default script; worst slack with ideal wires -1035.4 before
05_rtl_first_synthesis,2026-12-25,RTL at a7a6464 plus working tree,pdn,8,130462,35010,50.04,,,,,,2.6 times the planned cells; die 379.08 x 189.54 um; drop 0.69% VDD 0.60% VSS
06_scan_enable_tree,2026-12-25,RTL at a7a6464 plus working tree,place,8,164376,37889,53.6,-919.9,-12764340.4,-34.8,0.0991,,fanout limit 24 in repair; -3653.6 ps and TNS -44518936.4 ps before
07_flow_checks,2026-12-25,RTL at a7a6464 plus working tree,place,8,164376,37889,53.6,,,,,,every check failed once on a damaged copy; per-port unconstrained check replaced check_setup
08_placed_rtl,2026-12-25,RTL at a7a6464 plus working tree,place,8,164318,37885,53.6,-874.3,-4691059.1,-34.7,0.0996,,scan_en held low in func; shift WNS 6751.0 ps; goal of -47 ps missed by logic depth in the RTL
09_num_ctx_4,2026-12-25,before 65a7a7a,synth,4,86202,29074,,,,,,,NUM_CTX chosen: nearest the planned 50000 cells
09_num_ctx_8,2026-12-25,before 65a7a7a,synth,8,90535,29914,,,,,,,
09_num_ctx_12,2026-12-25,before 65a7a7a,synth,12,96580,30820,,,,,,,
10_run_a,2026-12-25,65a7a7a,place,4,108600,31018,52.6,-879.6,-1775606.6,-34.6,0.0996,,coalescer line builder through the job-queue read
10_run_c,2026-12-25,62849e6,place,4,110834,31238,52.6,-681.7,-1659013.0,-34.5,0.0995,,packer line planning and descriptor cache tail update lead
20_scan_stitching,2026-12-25,stand-in (not committed),scan,8,31856,20164,41.4,,,,,,16 chains by location; core chains 169 to 170 flops; scan shift passed on the stitched netlist
20_scan_stitching,2026-12-25,RTL before 65a7a7a (working tree),scan,8,165899,38230,53.5,,,,,,core chains 1711 to 1712 flops and cfg_clk chain 317; shift check passed on the netlist after the tree; pre-tree trace stopped after 15 min
21_port_delays_after_tree,2026-12-25,stand-in (not committed),cts,8,38638,20744,42.6,-451.3,-58397.4,-434.3,,,both modes in one session: reference pins of port delays dropped; false hold misses at every port
21_port_delays_after_tree,2026-12-25,stand-in (not committed),cts,8,29275,20352,41.8,-469.8,-27345.5,9.9,,,one mode a session at slow and fast; fast hold 7.5 ps; cfg_clk balanced with 8 buffers
22_standin_to_gds,2026-12-25,stand-in (not committed),final,8,29912,20398,41.9,-465.6,-31032.6,-20.9,0,4,stand-in routed and streamed; markers at abutting stacked macros; hold after extraction -20.9 slow and -18.8 fast
23_revision_b_floorplan,2026-12-25,stand-in (not committed),place,8,31081,20104,46.0,-189.8,-10314.5,-10.8,,,revision B die 315.36 x 141.91 um; pins and macros at revision A's places; north_strip and supply_pins checks fail by definition
24_sram_clocks_and_eco,2026-12-25,stand-in (not committed),cts,8,28977,20333,41.7,-480.9,-43038.4,10.8,,,SRAM clocks on own leaf buffers and repair_clock_nets; far SRAMs 75 to 206 ps after the register mean; ECO stops with RSZ-0074
25_rtl_tree_and_global_route,2026-12-25,RTL before 65a7a7a (working tree),grt,8,181358,40314,56.4,-1161.0,-5893578.9,-41.6,0,,tree with cfg_clk balanced to 509.6 ps against 503.1 ps; 17320 hold buffers left -33.7 slow and -41.6 fast (RSZ-0064); no setup repair; scan shift passed after the tree
26_run_lvt,2026-12-25,d8fa917 with LVT synthesis,place,4,107917,31026,52.3,-350.8,-427662.4,-28.1,0.0996,,LVT at ABC target 941 ps; ring-base incrementer mapped as a 24-gate ripple chain
26_run_lvt_d600,2026-12-25,d8fa917 with LVT synthesis,place,4,107788,31032,52.3,-324.8,-456243.8,-28.1,0.0991,,ABC target 600 ps
26_run_lvt_d400,2026-12-25,d8fa917 with LVT synthesis,place,4,108077,31090,52.1,-168.7,-193326.0,-28.1,0.0997,,ABC target 400 ps; 250 and 150 ps gave the same netlist
26_rev_a_place,2026-12-25,working tree of the next commit,place,4,108092,31095,52.1,-0.2,-0.2,-28.1,0.0997,,setup repair in a session of its own after legalization: 3030 endpoints repaired in 125 s; SLVT 0.2%
27_revision_a_cts,2026-12-25,65d69d0,cts,4,114603,32817,55.0,-26.1,-342.0,-52.5,,,9 cfg_clk balance buffers; 3600 hold buffers (HB cells); clock-gate enable worst after the tree
27_revision_a_grt,2026-12-25,65d69d0,grt,4,115981,32957,55.2,-47.9,-2746.5,7.0,0,,351 hold buffers; hold met at both corners
27_revision_a_final,2026-12-25,cb9c6a6 and its ECO fix,final,4,115981,32957,55.2,-30.2,-1093.4,-10.3,0,0,221 threshold voltage swaps; 0 router violations; shift hold -38.4 ps; port registers 3 beyond 47 ps
28_signoff_revision_a,2026-12-25,d6be791,signoff,4,115981,32957,55.2,-30.2,,-36.0,0,0,SIGNOFF OPEN: rtl slack clocks electrical open; drop 0.96% VDD 0.99% VSS; power 151.4 mW
29_revision_b_place,2026-12-25,46e2ac1 (dummy loads removed by hand after placement),place,4,104933,30767,57.4,1.1,0.0,38.9,0.0997,,revision B die 348.84 x 156.98 um; 55.54% starting utilization on revision A's netlist
29_revision_b_final,2026-12-25,46e2ac1 (dummy loads removed by hand after placement),final,4,112809,32570,60.7,-52.4,-12329.8,-2.0,0,0,87 threshold voltage swaps; 972 signal pins and 64 supply shapes unchanged from revision A
29_signoff_revision_b,2026-12-25,5038cf7,signoff,4,112809,32570,60.7,-52.4,,-2.0,0,0,SIGNOFF OPEN: rtl slack electrical open; frozen logic and pins pass
30_trial_gate_copies,2026-12-25,working tree (run 27 placement),cts,4,107274,32070,53.7,-363.2,-150322.3,-151.8,,,87 clock-gate copies; tree setup -363 ps against -185 ps without them; dropped
30_trial_shift_hold,2026-12-25,working tree (run 27 placement),grt,4,132541,34627,58.0,-971.7,-1450896.0,-2.1,0,,shift-mode hold repair of every input took 10550 buffers; kept to shift-only paths in trial 3: 580 buffers
30_revision_a_cts,2026-12-25,dfb3eac,cts,4,117644,33069,55.4,-5.9,-24.4,-58.9,,,3819 hold buffers; 10 leaf buffers for slow clock leaves
30_revision_a_grt,2026-12-25,608643e,grt,4,119857,33298,55.8,0.7,0.0,14.1,0,,setup repaired on the global routes; 20 hold buffers at a 15 ps margin
30_revision_a_final,2026-12-25,48c3fd8,final,4,119857,33298,55.8,9.7,0.0,0.6,0,0,3 hold and 2 setup threshold voltage swaps in the ECO stage; shift hold +0.6 ps
30_signoff_revision_a,2026-12-25,48c3fd8,signoff,4,119857,33298,55.8,9.7,,0.6,0,0,SIGNOFF OPEN: 27 passed; electrical open (52 scan-enable pins up to 369 ps at SS); drop 0.91% VDD 0.95% VSS; power 152.1 mW
31_trial_shift_slew,2026-12-26,working tree (run 30 tree),shift-hold,4,118244,33131,55.5,,,30.0,,,slew repair in the shift mode after its hold repair: 39 buffers on 21 nets; hold repaired again after it (+10.6 to +30.0 ps at FF)
31_revision_a_grt,2026-12-26,0905be4,grt,4,119588,33270,55.7,0.1,0.0,8.5,0,,hold repair left the job queue bit 9 endpoints within its margin (RSZ-0064)
31_revision_a_route,2026-12-26,0905be4,eco,4,119588,33270,55.7,-0.1,-0.1,-4.2,0,0,"sign-off --only slack,electrical: setup -0.064 ps, hold -4.2 ps, 1 pin at 333.5 ps slew"
31_trial_b,2026-12-26,688add7 (run 30 netlist of revision A; four threads),route,4,116175,32874,61.3,-6.8,-18.9,-5.0,0,0,revision B after routing before the ECO stages; run 29 read -52.4 ps
31_revision_a_final,2026-12-26,688add7,final,4,119761,33281,55.7,6.8,0.0,4.8,0,0,"buffer ECO in three rounds: 173 hold buffers, one flop sized up; no pin over its slew or capacitance limit"
31_signoff_revision_a,2026-12-26,688add7,signoff,4,119761,33281,55.7,6.8,,4.8,0,0,SIGNOFF PASS: 28 passed; drop 0.91% VDD 0.95% VSS; power 152.1 mW
32_revision_a_final,2026-12-26,ec07eb4,final,4,119761,33281,55.7,6.8,0.0,4.8,0,0,buffer ECO and final stage run again on the new ECO script: database netlist DEF and SDC the same bytes as run 31
32_trial_b_eco,2026-12-26,ec07eb4 (run 30 netlist of revision A; four threads to the swaps),eco,4,116175,32874,61.3,,,,0,0,round 1 stopped on DRT-1231 at a scan enable pin; with the 1052 scan enable nets unrouted it routed clean in 14 min
32_revision_b_with_a_buffers,2026-12-26,ec07eb4,grt,4,116152,32878,61.3,-42.1,-8652.3,-60.4,0,,revision A's repair buffers kept: placement -30.6 ps; stopped in detailed routing
32_trial_b_without_a_buffers,2026-12-26,ec07eb4 (floorplan change of c02c401; four threads),place,4,108251,31087,58.0,-0.3,-0.6,-2.8,,,23579 of revision A's repair and hold buffers taken out after the floorplan
32_revision_b_grt,2026-12-26,c02c401,grt,4,119578,33264,62.0,-5.0,-16.3,9.5,0,,revision A's repair and hold buffers taken out: placement -0.6 ps; routed and stopped in the buffer ECO (row 32_revision_b_route)
32_revision_b_route,2026-12-26,c02c401,eco,4,119578,33264,62.0,-20.5,-427.5,-4.9,0,0,after detailed routing (-27.7 ps) and 178 threshold voltage swaps; buffer ECO stopped in round 1
33_revision_b_eco_old,2026-12-26,773329b (flow of c02c401),eco,4,119805,33279,62.0,-9.0,-9.8,4.6,0,13,buffer ECO without estimates for changed nets: -39.1 ps after round 1 (-5.0 ps estimated); round 3 failed on 13 router violations after the scan enable nets were routed again
33_trial_b_eco,2026-12-26,8ec84f7 ECO on run 32's revision B database (not a run of record),final,4,119728,33273,62.0,2.9,0.0,5.0,0,0,changed nets estimated under the extracted wires: -7.3 ps after round 1 (-3.8 ps estimated) and +2.9 ps / +5.0 ps after round 2; shift hold +5.0 ps; no pin over its limits
33_revision_a_final,2026-12-26,8ec84f7,final,4,119760,33280,55.7,6.9,0.0,4.8,0,0,buffer ECO with changed nets estimated under the extracted wires and final stage run again; sign-off PASS (runs/33_signoff_revision_a.rst)
33_revision_b_grt,2026-12-26,8ec84f7,grt,4,119592,33282,62.1,-32.6,-2162.2,13.8,0,,from revision A's run-33 final netlist: placement -4.0 ps (run 32 -0.6); tree -40.5 ps (-9.3); every near-worst endpoint u_packer.next_plan; stopped before detailed routing
34_release_a,2026-12-26,009fa4f (revision A build of 8ec84f7),signoff,4,119760,33280,55.7,6.9,0.0,4.8,0,0,signoff run --release: SIGNOFF PASS with 29 checks passed (runs/34_release_revision_a.rst)
34_revision_b_grt,2026-12-26,009fa4f,grt,4,120308,33350,62.2,-10.8,-140.6,14.7,0,,plan registers' clock delayed +25.4 ps by a BUFx2 on each of their 88 leaves: tree -31.0 ps (run 33 -40.5); global route -10.8 ps (run 33 -32.6)
34_revision_b_eco,2026-12-27,009fa4f,eco,4,120370,33354,62.2,-42.0,-4253.3,5.2,0,0,detailed route -29.1 ps; 230 threshold voltage swaps -20.1 ps; buffer ECO rounds started at -20.1/-49.8/-37.8/-42.0 ps through one routed net (place5631) timed on its placement estimate once changed; stopped in round 4
34_trial_b_eco,2026-12-27,009fa4f ECO with changed nets estimated on M2 (not a run of record),eco,4,120367,33354,62.2,-9.9,-108.3,5.3,0,0,on a copy of run 34's swapped database: rounds started at -20.1/-26.7/-10.3/-9.9 ps (run 34: -20.1/-49.8/-37.8/-42.0); stalled on u_packer.next_plan[188] with a 74.6 ps repair wire; stopped in round 4
35_revision_b_grt,2026-12-27,398ed4f,grt,4,120401,33363,62.2,-12.4,-335.6,15.0,0,,second setup and hold repair on global-route estimates with the layers' capacitance x1.07 (platform values read near-critical endpoints 12.0 ps better than run 34's extraction at the median); -16.9 ps before it
35_revision_b_route,2026-12-27,398ed4f,route,4,120401,33363,62.2,-11.7,-34.8,-7.4,,0,detailed route on the calibrated repair: -11.7 ps (run 34 -29.1); 7 endpoints below zero; 32 threshold voltage swaps then -2.8 ps TNS -4.6
35_trial_b_retree,2026-12-27,398ed4f with 14 buffers hung on a nearer ancestor net (not a run of record),grt,4,120378,33361,62.2,-40.0,-612.6,14.9,0,,buffers moved beside their loads: -24.6 ps before the calibrated repair (-16.9 without); -15.0 after setup repair; three read_data registers at -40.0 after hold and slew repair; dropped
35_revision_b_eco,2026-12-27,398ed4f,eco,4,120401,33363,62.2,-2.8,-4.6,-5.6,,5079,after 32 threshold voltage swaps: -2.8 ps; buffer ECO round 1 (19 hold buffers and 6 drivers sized up) stopped five times on DRT-1231 in its routing; the sixth attempt ended with 5079 router violations; stopped at the full reroute before its routed timing was read
36_revision_b_grt,2026-12-27,69f57ac (reverted),grt,4,,,,,,,,,second clock buffer for 50 plan registers at global route: the stage stopped with EST-0104 (inconsistent parasitics state) at the first repair after the insertion; reverted in 0d249b8
37_revision_b_eco,2026-12-27,e7840d4,eco,4,120401,33363,62.2,-2.8,-4.6,-5.6,,502,buffer ECO round 1 (run 35's repair); DRT-1231 stop as in run 35; every signal net routed again in the stopped session: held at exactly the stopped attempt's 502 violations through 60 iterations; stopped at the second full reroute
38_revision_b_eco,2026-12-27,d352d94,eco,4,120421,33365,62.2,-11.2,-142.8,5.9,,0,round 1 routed again in full in a session of its own: 0 router violations in 57 min; round 2 started at -11.2 ps (round 1 -2.8) and stopped at its setup repair with EST-0104 after a resize-only edit; stage failed
38_trial_b_eco,2026-12-27,31e0f50 on a copy of run 38's round-1 database (not a run of record),eco,4,120421,33365,62.2,-11.2,-142.8,5.9,,,round 2 repair +5.8 ps on its estimates after re-estimating; first attempt stopped on DRT-1231 (SE); scan enable nets routed in a session of their own 6250 -> 384 violations then DRT-1231 on two D pins
39_release_a,2026-12-27,d352d94 (revision A build of 8ec84f7),signoff,4,119760,33280,55.7,6.9,0.0,4.8,0,0,signoff run --release: SIGNOFF PASS with 29 checks passed in 2725 s beside revision B's ECO (runs/39_release_revision_a.rst)
40_trial_b_swap,2026-12-27,fff5aa4's swaps on a copy of run 38's round-1 database (not a run of record),eco,4,120421,33365,62.2,0.4,0.0,5.9,,0,data cell swaps alone stopped at -11.2 ps (TNS -66.7) with every data cell of the worst path SLVT; 26 clock buffer swaps then -9.4 / -12.0 and 24 data cell swaps +0.4 ps in analysis sessions
40_revision_b_eco,2026-12-27,fff5aa4,eco,4,120421,33365,62.2,0.4,0.0,5.9,,0,round 1 as in run 38 (full reroute in a session of its own: 0 violations; -11.2 / -142.8); 26 clock buffer swaps -9.4 / -12.0; 24 data cell swaps +0.4; round 2 found nothing to repair; 3733 s
40_signoff_b,2026-12-27,fff5aa4,signoff,4,120421,33365,62.2,0.4,0.0,5.9,0,0,signoff run --record: SIGNOFF FAIL with 28 passed; clocks failed on 62.0 ps of clock slew at the typical corner on 3 register clock pins of u_coalesce.g_job[1].job_clk (runs/40_revision_b.rst)
40_release_b,2026-12-27,340e8d6 with the pending row of 690977d (revision B build of fff5aa4),signoff,4,120421,33365,62.2,0.4,0.0,5.9,0,0,signoff run --release: SIGNOFF FAIL with 29 passed (record 20 of 20); clocks failed on the pending clock slew row (runs/40_revision_b.rst)
41_revision_b_eco,2026-12-27,340e8d6,eco,4,120425,33365,62.2,5.0,0.0,3.5,,0,three clock nets split for their typical-corner slew (worst 65.3 -> 53.1 ps); round 1 -16.4 after its reroute and -3.8 after swaps; round 2 -1.5 then +5.0; final stage failed: 23 nets made in round 1 left unrouted by round 2 (guides from 6_1); timing of rounds 2 and 3 on placement estimates for them
42_revision_b_eco,2026-12-27,7d3bd0f,eco,4,120425,33365,62.2,5.4,0.0,4.2,,0,three clock nets split for their typical-corner slew (worst 65.3 -> 54.1 ps); round 1 -16.4 after its reroute and -3.8 after 53 clock buffer swaps and 17 data cell swaps; round 2 (one hold buffer; rerouted on round 1's guides with every signal net wired) +2.1 and +5.4 after 17 data cell swaps; round 3 found nothing to repair (runs/42_revision_b.rst)
42_signoff_b,2026-12-27,7d3bd0f,signoff,4,120425,33365,62.2,5.4,0.0,4.2,0,0,signoff run --record: SIGNOFF PASS with 29 passed; clock slew 54.1 ps at the typical corner (limit 60); drop 0.76% / 0.68% (runs/42_revision_b.rst)
42_release_b,2026-12-27,e6b5a6b (revision B build of 7d3bd0f),signoff,4,120425,33365,62.2,5.4,0.0,4.2,0,0,signoff run --release: SIGNOFF PASS with 30 passed (record 20 of 20) (runs/42_revision_b.rst)
43_revision_b_xclk,2026-12-28,72f560e,final,4,120425,33365,62.2,5.4,0.0,4.2,0,0,crossing stage on run 42's ECO database: paths between the clocks timed with the clock ports undriven read -3.7 ps (status_queue[0] to u_coalesce.status_stored) and +8.0 ps after two gates went LVT to SLVT; sign-off's view unchanged (runs/43_revision_b.rst)
43_signoff_b,2026-12-28,72f560e,signoff,4,120425,33365,62.2,5.4,0.0,4.2,0,0,signoff run --record: SIGNOFF PASS with 29 passed; figures equal to run 42's (runs/43_revision_b.rst)
43_release_b,2026-12-28,c2cd289 (revision B build of 72f560e),signoff,4,120425,33365,62.2,5.4,0.0,4.2,0,0,signoff run --release: SIGNOFF PASS with 30 passed (record 20 of 20) (runs/43_revision_b.rst)
44_clean_signoff_a,2026-12-28,b5c9ada (clean checkout begun on fff5aa4 with an empty build folder),signoff,4,119760,33280,55.7,6.9,0.0,4.8,0,0,make signoff: every stage database and netlist byte for byte run 33's; signoff run SIGNOFF PASS with 28 passed (lock not applicable in the clone) in 1384 s; own checks pass (runs/44_clean_checkout.rst)
44_clean_signoff_b,2026-12-28,b5c9ada (clean checkout begun on fff5aa4 with an empty build folder),signoff,4,120425,33365,62.2,5.4,0.0,4.2,0,0,make signoff: every stage database and netlist byte for byte run 43's; signoff run SIGNOFF PASS with 29 passed (lock not applicable in the clone) in 1302 s; own checks pass; make handoff PASS in 743 s (runs/44_clean_checkout.rst)
45_release_a,2026-12-28,fa160c6 (revision A build of run 44),signoff,4,119760,33280,55.7,6.9,0.0,4.8,0,0,signoff run --release: SIGNOFF PASS with 29 passed (lock and record 20 of 20 among them) in 1460 s; timing reports equal run 34's (runs/45_release.rst)
45_release_b,2026-12-28,fa160c6 (revision B build of run 44),signoff,4,120425,33365,62.2,5.4,0.0,4.2,0,0,signoff run --release: SIGNOFF PASS with 30 passed (lock and record 20 of 20 among them) in 1334 s; timing reports equal run 43's release run (runs/45_release.rst)
46_trial_equiv_a,2026-12-28,702773d (edit list on revision A's 4_1_place.odb),placement,4,,,,,,,,,release 1.1 edit without routing: signoff equiv failed 3 registers with the first list (decode terms left out) and passed 6 of 6 with the second (28 cells) (runs/46_frame_drop_trial.rst)
46_trial_edit_a,2026-12-28,404c70f (edit list on revision A's 6_2_route.odb),route,4,,,,,,,,,release 1.1 edit: 28 cells on sites with no short and no M2 wire above; 67 nets to route; detailed route stopped for memory at 90% of its first pass with 793 violations (runs/46_frame_drop_trial.rst)
46_rebuild_a,2026-12-28,7f561f0 (build inputs of b5c9ada; empty build folder on a replaced machine),gds,4,119760,33280,55.7,6.9,0.0,4.8,0,0,revision A's release 1.0 rebuilt: 6_final.odb 6_final.v and scan_chains.txt equal the hand-off manifest's sha256 (runs 33 and 44); stages slower beside the trials (runs/46_frame_drop_trial.rst)
47_trial_place_a,2026-12-29,77edd45 (release 1.1 register change in the RTL; four threads),place,4,106464,14448,51.8,-0.3,-0.3,-27.7,,,placement of the RTL with the frame-drop change before the functional repairs: setup as release 1.0 (-0.2 ps at run 26); hold is repaired after the tree
48_bench_repairs,2026-12-30,aac49f7 and 0040a76 (release 1.1 RTL with the repairs F1 to F9),bench,4,,,,,,,,,bench 16 of 16; coverage 99.6% lines 99.2% branches; mutants 27 of 30 and 19 of 20 (aac49f7) then 29 of 30 and 19 of 20 with two more tests (0040a76); latency figure 28 over several buffers (one-buffer 11) (runs/48_functional_repairs.rst)
48_place_a,2026-12-30,aac49f7 (release 1.1 RTL with the repairs; eight threads),place,4,106390,14524,52.0,-79.9,-140.2,-28.0,,,placement misses setup at ctx_alloc_drop (ingress drop verdict judged in the first beat's handshake cycle behind s_axis_tuser's 376 ps input budget; repair F2); scan stitched; later stages stopped by the session's end (runs/48_functional_repairs.rst)
49_place_a,2026-12-30,f4da1f0 (ingress verdict judged the cycle after the handshake; eight threads),place,4,107973,14624,52.1,-1.3,-1.3,-28.0,,,placement of release 1.1 with the repairs meets setup within 1.3 ps after the ingress restructuring (run 48: -79.9); later stages not run (runs/48_functional_repairs.rst)
50_bench_refactor,2026-12-30,82c25dc (bench set-up of two tests shared),bench,4,,,,,,,,,bench 16 of 16; coverage and mutants pass with survivors 19 and 103 as in run 48; simulation 27.7 s beside the flow
50_tree_a,2026-12-30,f4da1f0 (run 49 placement; eight threads),cts,4,118325,16716,55.6,-49.8,-4215.8,-98.9,,,tree: 956 of 1466 failing endpoints from the BUFFER_WAIT and BUFFER_LIMIT registers of cfg_clk clocked about 50 ps after their core_clk loads; global route -249.0 ps before repair and -47.8 ps after; stopped before detailed routing (runs/50_revision_a_tree.rst)
51_latency_trial,2026-12-30,side branch from 3d4cd21 (not in the release),bench,4,,,,,,,,,latency figure 28 to 19 cycles (buffers taken one a cycle from descriptors looked up together; release at the commit; earlier list walk); not taken (runs/51_latency_attempt.rst)
52_trial_lead29,2026-12-30,c683b4a cfg_clk lead only (trial on run 50's placement),cts,4,118285,16707,55.6,-49.8,-1144.0,-98.9,,,cfg_clk balanced 29 ps ahead of core_clk: tree TNS -28388.8 ps before repair; global route -42.2 ps after repair with 919 failing endpoints; stopped
52_trial_lead77,2026-12-30,cfg_clk lead of 77 ps (scratch copy of the tree stage; six threads),cts,4,,,,-49.8,-4904.1,-98.9,,,larger lead moves the failures to paths from core_clk into cfg_clk
52_trial_skew,2026-12-30,c683b4a skew step by hand on the lead-29 tree database (four threads),cts,4,,,,-2.7,-3.6,16.0,,,869 clock pins delayed behind 290 BUFx2 leaf buffers; hold repaired to its margin
52_grt_a,2026-12-30,edf5fac (cfg_clk lead and useful skew; from run 50 scan stage; eight threads),grt,4,121144,,56.1,-20.4,-853.8,16.8,0,,tree -2.7 ps TNS -3.6 ps hold +16.0 ps; global route -220.4 ps before repair; 425 failing endpoints after it; worst the assembly clock gate enable; detailed route stopped at the session end and the build lost with the machine (runs/50_revision_a_tree.rst)
53_bench,2026-12-30,0997ccb (packer flushes for a frame under way; latency over 1 to 64 buffers),bench,4,,,,,,,,,bench 16 of 16; coverage 99.6% lines 99.2% branches; mutants 29 of 30 and 19 of 20 with survivors 19 and 103; latency 254 cycles over 64 buffers (11 one buffer; 28 over four); raised-limit pool test fails on 93304a1 (frame stopped after 9 of 26 buffers)
53_route_a,2026-12-31,10ad531 (packer flush for a frame under way; empty build; eight threads),route,4,123011,33687,56.4,-1.6,-3.4,-20.4,0,0,tree +0.1 ps hold +15.4; global route -1.9 ps after repair (one endpoint); detailed route clean in 2525 s; VT swaps of 3 cells; the ECO round's route stopped on DRT-1231 and ended with 1433 markers after the scan enable nets were unrouted; stage failed (runs/53_revision_a.rst)
54_eco_a,2026-12-31,7d88a1b (from run 53's 6_3_eco.odb; eight threads),eco,4,123014,33687,56.4,9.0,0.0,5.9,,0,round 1 stopped on DRT-1231 at a scan enable pin and routed every signal net again in a session of its own to 0 violations (34 min); setup +4.9 ps after the reroute and +9.0 after one VT swap; round 2 found nothing to mend (runs/54_revision_a.rst)
54_signoff_a,2026-12-31,7d88a1b (revision A build of run 54),signoff,4,123014,33687,56.8,9.0,0.0,5.9,0,0,signoff run --record: SIGNOFF OPEN with 27 passed; open only the listed latency goal (254 cycles against 11); clock slew 58.2 ps; 2475 s (runs/54_revision_a.rst)
57_bench,2026-12-31,c7dae6d (latency run with the worst layouts over 1 to 64 buffers),bench,4,,,,,,,,,signoff run --only lock design bench coverage mutants: bench 16 of 16; coverage 99.6% lines 99.2% branches; mutants 29 of 30 and 19 of 20 with survivors 19 and 103; latency 269 cycles over 64 buffers (19 over two; 24 over three; 29 over four); seeds 1 to 48 gave the same
54_grt_b,2026-12-31,7d88a1b (revision B from run 54's revision A; plan registers alone delayed; eight threads),grt,4,121929,,62.7,-25.7,-5808.4,15.0,0,,tree -21.6 ps TNS -684.9 ps with 22 clock pins over their slew limit; both global route repairs; worst the descriptor cache's queue tails; detailed route stopped by hand (runs/56_revision_b.rst)
55_grt_b,2026-12-31,9ce0e3a (revision A's skew set for revision B; eight threads),grt,4,120740,,62.4,-15.0,-321.9,15.0,,,tree -15.0 ps after 869 registers on 290 leaves were delayed; global route failed with GRT-0116 in the incremental route after the first repair (first route overflow 0); stage failed (runs/56_revision_b.rst)
56_grt_b,2026-12-31,420d468 (calibrated repair alone; run 55's tree; eight threads),grt,4,122701,,62.8,-29.0,-917.1,13.5,0,,setup repair -20.6 ps then 550 hold buffers on held-line read paths; 3246 s (runs/56_revision_b.rst)
56_trial_grt_b,2026-12-31,420d468 with a second setup repair after the hold repair (scratch copy; four threads),grt,4,,,,-21.1,-417.6,-0.2,0,,not taken into the flow; same 550 hold buffers
56_route_b,2026-12-31,420d468,route,4,122701,,62.8,-8.6,-90.9,-7.0,,0,detailed route clean in 3079 s at -17.5 ps; 68 VT swaps to -8.6 ps; ECO round 1 stopped on DRT-1231 and routed every signal net again to 0 violations at -11.0 ps; swaps did not move the worst path (27 SLVT cells into descriptor slot 1's enable); round 2 rerouted to -14.5 ps and swaps to -13.9 ps; stopped at round 3 as not converging
58_grt_b,2026-12-31,b030791 (scan registers free to resize; second setup repair; full route after congestion; run 56's tree; eight threads),grt,4,122577,,62.7,-23.1,-45.7,3.2,0,,setup repair -132.2 to +5.3 ps on estimates with 57 scan registers changed and 22 hold buffers; the incremental route left congestion and every net was routed again; six failing endpoints (u_packer.cur_final and cmd_split worst); first attempt (6ea3bf5) failed reading a congestion report that was not written; 1711 s (runs/58_revision_b.rst)
58_route_b,2026-12-31,b030791,route,4,122577,,62.7,2.2,0.0,-8.5,,0,detailed route clean in 3103 s at +2.2 ps (hold -8.5 ps fast corner); 11 VT swaps (9 for hold); ECO round 1 (25 hold buffers; 4 drivers sized) stopped on DRT-1231 and routed every signal net again to 0 violations at -0.0 ps (hold +2.9 ps); swaps to +5.0 ps; round 2 (5 hold buffers; 2 drivers sized for slew) stopped on DRT-1231 again and its full route read +1.1 ps with hold +4.3 ps and one pin over its slew limit; round 3 (hold buffers; that pin's driver sized) DRT-1231 again; full route +7.1 ps; hold +3.0 ps; one pin still over its slew limit; round 4 started when the session ended (runs/58_revision_b.rst)
59_route_a,2027-01-01,090525e (revision A from an empty build folder on a replaced machine; eight threads),route,4,123011,17184,56.4,-1.6,-3.4,-20.4,,0,"every stage as in runs 53 and 54: synthesis 89318 cells, scan -17.1 ps, global route -1.9 ps, detailed route clean in 5274 s with hold -20.4 ps slow and -14.8 ps fast (run 53: 2525 s), 3 VT swaps; ECO round 1 stopped on DRT-1231 at the same scan enable pin and routed every signal net again; a new session on the round's database with only its 23 nets unrouted stopped on the same pin (runs/59_revision_a_rebuild.rst)"
59_final_a,2027-01-01,090525e (run 59 build),final,4,123014,17184,56.4,9.0,0.0,5.9,,0,ECO full reroute 0 violations; +4.9 ps after it and +9.0 ps after one VT swap; round 2 found nothing to mend; final stage as run 54 (setup +9.0 ps; hold +5.9 ps fast in both modes; no pin over its limits); ECO stage 8034 s (run 54: 64 min) (runs/59_revision_a_rebuild.rst)
60_route_a,2027-01-01,e75621a (revision A from an empty build folder on a replaced machine; eight threads),route,4,123011,17184,56.4,,,,,0,every figure of run 59's record the same: synthesis 89318 cells; global route -1.9 ps and overflow 0 in 1774 s; detailed route clean in 4739 s; 3 VT swaps (runs/60_revision_a_rebuild.rst)
60_final_a,2027-01-02,e75621a (run 60 build),final,4,123014,17184,56.4,9.0,0.0,5.9,,0,ECO round 1 stopped on DRT-1231 at the same scan enable pin and routed every signal net again; final stage as runs 54 and 59; check-vt; check-clocks; scan-shift; xcheck-netlist and check-floorplan-selftest passed; sign-off not run; build 19498 s (runs/60_revision_a_rebuild.rst)
