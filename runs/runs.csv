run,date,commit,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,notes
first_placement,2026-12-25 13:35,67831b0,placement,-24.4,-125.5,-7.2,,,9123,ideal clocks; PV control broadcast (fixed in 448f873)
cts_1,2026-12-25 14:14,working tree,clock tree,-5.8,-13.6,10.5,,,10270,memories on leaf nets at 392 ps against 305 ps at the registers; hold margin 15 ps took 11115 hold buffers
cts_2,2026-12-25 14:16,working tree,clock tree,13.0,0.0,9.8,,,10233,memories on buffers of their own (309 to 337 ps); hold margin 10 ps; 9052 hold buffers
route_1,2026-12-25 14:18,working tree,detailed route,11.7,0.0,-25.0,0,2,,figures at global route before its repair; M4 spacing between abutting memory pairs; no SLVT fillers; stopped at fill
run_1,2026-12-25 14:20,a67c269 + working tree,GDS,30.5,0.0,-3.5,0,0,10361,first routed DEF and GDS; quick sign-off: hold -4.2 ps at FF into kstore wd_in; rst_n without port buffer; 11108 hold buffers
run_2,2026-12-25 14:37,a67c269 + working tree,GDS,29.9,0.0,10.0,0,0,10031,chains ordered by clock leaf; rst_n buffer; hold repair on extracted wires; 7402 hold buffers; full sign-off 1
run_3,2026-12-25 15:05,fd71ee7 + working tree,GDS,29.9,0.0,10.0,0,0,9825,"scan-enable nets named apart from their buffers; full sign-off 2 and 3 (3: SIGNOFF OPEN, crossings only); sign-off SS setup +30.5 ps, FF hold +9.7 ps; 7402 hold buffers; IR 2.77% with bumps on every second strap"
signoff_final,2026-12-25 16:29,fc486ee,sign-off,30.5,0.0,9.7,0,0,9825,clean rebuild from synthesis on the frozen RTL and the fixed outline; layout identical to run_3; SIGNOFF PASS; scan shift; idle power 1.2%; SLVT 5.8%
hold_1,2026-12-25 18:20,working tree,GDS,29.7,0.0,8.9,0,0,9758,delay cells for hold; memory tap two levels up beside the memory; chains by leaf latency; 3487 hold cells; skew 73 ps at SS
hold_2,2026-12-25 18:55,working tree,GDS,36.0,0.0,12.1,0,0,9707,hold repaired on extracted wires only with delay cells; 2887 hold cells; skew 73.5 ps at SS
hold_3,2026-12-25 19:10,working tree,GDS,94.0,0.0,11.7,0,0,9745,memory clock buffer beside the tree buffer one level up; skew 40.6 ps; 3029 hold cells
hold_4,2026-12-25 19:15,68be910,GDS,58.7,0.0,12.4,0,0,9729,PV chunk gates one BUFx4 later; 2866 hold cells; quick sign-off failed slew on the scan-enable tree (delay cell as repeater)
grid_1,2026-12-25 20:20,73a4e77,ir check,,,,,,,M8/M9 2.0 um at 10.8 um per rail on the routed layout; first bump plan; drop 1.39% VDD and 1.65% VSS
record_1,2026-12-25 20:40,ae358b9,sign-off,,,,0,0,,clean rebuild; SIGNOFF FAIL: rst_n buffer removed by repair (electrical) and chain 6 ending on the reset synchronizer (crossings)
record_2,2026-12-25 21:20,b10ccf0,sign-off,71.4,0.0,11.8,0,0,9530,clean rebuild; SIGNOFF PASS (30 passed); runs/signoff.csv renewed; 2691 hold cells; IR 1.79% VDD and 1.92% VSS on the first bump plan; own checks pass
release_1_0,2026-12-25 21:45,6a0c554,release,71.4,0.0,11.8,0,0,9530,clean checkout; make release; SIGNOFF PASS with the release bars (31 passed; record 25 of 25); own checks pass; 2112 s
release10_at_800,2026-12-25 23:45,187d9bd,routed timing,-23.3,,,,,9530,release 1.0 layout timed at 800 ps in the flow (make path-classes with the grade's constraints); misses in PV multiplier score lanes softmax exp2 requant PV accumulators and the input ports (-1.1)
grade_1,2026-12-25 23:50,187d9bd,sign-off (slack electrical clocks),57.6,0.0,11.6,0,0,,1.25 GHz grade synthesized and repaired at 800 ps; placed +17.8 ps; SIGNOFF FAIL on port skew at SS: 41.1 ps against 40.0 on a chain head behind a delayed PV chunk gate
grade_2,2026-12-26 00:30,83e040f,sign-off,63.5,0.0,9.7,0,0,9637,chains start and end off the delayed gates; SIGNOFF PASS (30 passed) with --record; port skew 18.8 ps; IR 2.10% VDD 2.00% VSS; 3206 hold cells; own checks pass
record_3,2026-12-26 01:00,83e040f,sign-off,66.3,0.0,12.7,0,0,9535,1.125 GHz grade with the new chain ends; SIGNOFF PASS (30 passed) with --record; port skew 19.3 ps; 2730 hold cells; own checks pass
release_1_1,2026-12-26 02:05,69cb198,release,66.3,0.0,12.7,0,0,9535,1.125 GHz grade; clean checkout; make release; SIGNOFF PASS with the release bars (31 passed; record 25 of 25); own checks pass; 2786 s
release_1_1_1g25,2026-12-26 02:27,69cb198,release,63.5,0.0,9.7,0,0,9637,1.25 GHz grade; clean checkout; make release-1g25; SIGNOFF PASS with the release bars (31 passed; record 25 of 25); own checks pass; an earlier run at 6878eec apart from the lock folder gave the same with lock not applicable
record_12,2026-12-26 03:20,c88d679,sign-off,93.0,0.0,10.1,0,0,9779,release 1.2 spares (96 groups; 1.66% of cell area; registers within 14.0 um); SIGNOFF PASS (30 passed) with --record; 3340 hold cells; own checks pass incl. check-spares
record_12_1g25,2026-12-26 04:08,c88d679,sign-off,56.5,0.0,10.7,0,0,9846,release 1.2 spares in the 1.25 GHz grade (1.65%; 14.1 um); SIGNOFF PASS (30 passed) with --record; faults 3 of 3 incl. spare_group_removed
release_1_2,2026-12-26 04:48,f3c0616,release,93.0,0.0,10.1,0,0,9779,1.125 GHz grade; clean checkout; make release; SIGNOFF PASS with the release bars (31 passed; record 25 of 25); own checks pass; rebuilt DEF has the digest of eco/base_1g125.sha256; 2892 s
eco_record,2026-12-26 05:13,bc79484,sign-off,92.1,0.0,10.1,0,0,9779,ECO level flambeau_attn_eco; SIGNOFF PASS (31 passed) with --record; frozen 10 of 10 (0 cells added/removed/resized/moved; 24 nets rerouted); faults 4 of 4; patch setup +452.4 ps SS and hold +71.9 ps FF
release_1_2_1g25,2026-12-26 05:39,f3c0616,release,56.5,0.0,10.7,0,0,9846,1.25 GHz grade; clean checkout; make release-1g25; SIGNOFF PASS with the release bars (31 passed; record 25 of 25); own checks pass; rebuilt DEF has the digest of eco/base_1g25.sha256; 2927 s
eco_record_1g25,2026-12-26 06:04,5da6d35,sign-off,56.5,0.0,10.7,0,0,9846,ECO level flambeau_attn_1g25_eco; SIGNOFF PASS (31 passed) with --record; frozen 10 of 10 (0 cells added/removed/resized/moved; 25 nets rerouted); faults 4 of 4; patch setup +280.5 ps SS and hold +48.7 ps FF
release_1_3,2026-12-26 06:31,9aefe4a,release,92.1,0.0,10.1,0,0,9779,ECO level flambeau_attn_eco; clean checkout; make ECO=1 release (rebuilds release 1.2's layout and matches its digest); SIGNOFF PASS with the release bars (32 passed incl. frozen; record 25 of 25); own checks pass; 2796 s
release_1_3_1g25,2026-12-26 07:00,9aefe4a,release,56.5,0.0,10.7,0,0,9846,ECO level flambeau_attn_1g25_eco; clean checkout; make ECO=1 release-1g25 (rebuilds release 1.2's layout and matches its digest); SIGNOFF PASS with the release bars (32 passed incl. frozen; record 25 of 25); own checks pass; 2720 s
ci_14,2026-12-26 07:24,935c510,ci,,,,,,,"local .ci/run in a fresh clone with an empty HOME; passed in 601 s, with the patched bench of release 1.3"
hold_trim_1,2026-12-26 09:31,89a45df,detailed route,68.1,0.0,7.1,0,0,9800,1.125 GHz; hold cell stage on the first layout of release 1.4; hold cells 3025 to 2067 (27 put back); flow hold +10.59 FF and setup +62.39 SS; figures from signoff --only slack; area from the flow's design area less the memories
hold_trim_1_1g25,2026-12-26 09:42,89a45df,detailed route,54.5,0.0,9.1,0,0,9834,1.25 GHz; hold cell stage; hold cells 3081 to 1862 (27 put back); flow hold +10.52 FF and setup +48.61 SS; figures from signoff --only slack; area from the flow's design area less the memories
first_1_4,2026-12-26 08:13,27d0512,detailed route,62.6,0.0,11.0,0,0,,1.125 GHz; first layout of the new source (release 1.3's change in rtl/) with release 1.2's flow; insertion 287.5 ps SS; standard cells 27.767 mW at full load (make power-breakdown); 1.25 GHz 31.465 mW
tree_t4,2026-12-26 08:40,f5d71ec,detailed route,76.3,0.0,12.4,0,0,,1.125 GHz; root gate ICGx8DC at the registers' mean height; SLVT tree from BUFx6f; insertion 214.2 ps and balanced skew 28.5 ps SS; standard cells 29.062 mW
tree_t6,2026-12-26 09:03,79812d8,detailed route,63.0,0.0,11.4,0,0,,1.125 GHz; SLVT tree from BUFx4 with power recovery after the tree's setup repair; insertion 229.5 ps; standard cells 28.954 mW
gates_g1,2026-12-26 09:53,b7cfd8b,detailed route,59.3,0.0,12.3,0,0,,1.125 GHz; 49 clock gates on idle register groups (wt-gate merged); standard cells 20.951 mW; 4306 hold cells before any hold cell stage
trim_h1,2026-12-26 10:20,42241ac,detailed route,59.6,0.0,10.6,0,0,,1.125 GHz; hold cell stage with 14 ps on input-port paths; hold cells 4150 to 2860; standard cells 20.94 mW
record_1_4_a,2026-12-26 10:54,decd51b,sign-off,,,,0,0,,1.125 GHz with the root gate at the centre; SIGNOFF FAIL (29 passed; faults: check-model-ss fails without the fault: model output setup 7.71 ps under the block's at SS); goals passed
final_p1,2026-12-26 11:36,778aec4,detailed route,59.0,0.0,10.6,0,0,9333,root gate at the pin and BUFx12 root buffer; 1.125 GHz insertion 234.4 ps and skew 25.4 / 33.9 ps; 2409 hold cells; standard cells 20.488 mW; 1.25 GHz 221.3 ps and 31.9 / 35.6 ps; 3568 hold cells; 22.951 mW
record_1_4,2026-12-26 12:09,c4ee2de,sign-off,68.9,0.0,7.5,0,0,9333,1.125 GHz; make signoff SIGNOFF_FLAGS=--record; SIGNOFF PASS (30 passed; faults 5 of 5); power_mw 82.86
record_1_4_1g25,2026-12-26 12:36,c4ee2de,sign-off,46.6,0.0,6.5,0,0,9425,1.25 GHz; make signoff-1g25 SIGNOFF_FLAGS=--record; SIGNOFF PASS (30 passed; faults 6 of 6); power_mw 92.79
ci_1_4,2026-12-26 12:33,5011e81,ci,,,,,,,local .ci/run in a fresh clone with an empty HOME; passed in 874 s; placed netlist EQUIVALENT; bench 15 of 15; mutants 29 of 30 and 18 of 20
release_1_4,2026-12-26 13:25,db0c793,release,68.9,0.0,7.5,0,0,9333,1.125 GHz; clean checkout; make release; SIGNOFF PASS with the release bars (31 passed; record 25 of 25); own checks pass; rebuilt DEF has the digest of eco/layout_1g125.sha256; 3912 s with the make held about 13 min for the 1.25 GHz record run
release_1_4_1g25,2026-12-26 13:46,093d14e,release,46.6,0.0,6.5,0,0,9425,1.25 GHz; clean checkout; make GRADE=1g25 release; SIGNOFF PASS with the release bars (31 passed; record 25 of 25); own checks pass; rebuilt DEF has the digest of eco/layout_1g25.sha256; 4144 s with the make held about 30 min between rebuild and sign-off
mut,2026-12-26 14:30,2a1ba40,function,,,,,,,1.125 GHz; checks lock design bench coverage and mutants only; lock fails on the locked compact limits file that the branch lacks; bench 15 of 15; coverage 100% of lines and branches; mutants 30 of 30 and 18 of 20
mut_1g25,2026-12-26 14:36,2a1ba40,function,,,,,,,1.25 GHz; checks lock design bench coverage and mutants only; lock fails on the locked compact limits file that the branch lacks; bench 15 of 15; coverage 100% of lines and branches; mutants 30 of 30 and 18 of 20
compact_first,2026-12-26 14:33,616c349,routed timing,59.1,0.0,10.6,42,0,9358,compact derivative; first floorplan with the grades' tree and placement settings; placed +2.1 ps; 1013 leaves; 2816 hold cells; 5978 SLVT; standard cells 21.24 mW at full load (make power-breakdown-compact); no router marker
ir_first,2026-12-26 14:46,616c349,sign-off (power ir),,,,,,9358,"compact derivative; first layout; signoff run --only power,ir; VDD 1.86% and VSS 1.58% at the bump feed of scripts/bump_feed.py; power_mw 83.58"
compact_d40,2026-12-26 15:22,616c349,routed timing,72.5,0.0,10.7,54,0,9277,scratch from the first placement; clusters within 40 um; 899 leaves; 2116 hold cells; 6915 SLVT; standard cells 21.15 mW
compact_s30d40,2026-12-26 15:22,616c349,routed timing,65.1,0.0,10.6,41,0,9253,scratch from the first placement; 30 sinks within 40 um; 828 leaves; 2422 hold cells; 5760 SLVT; standard cells 20.82 mW
compact_e1,2026-12-26 15:50,616c349,routed timing,42.1,0.0,10.5,40,0,9301,scratch; clusters within 40 um and setup margin 25 ps; 7368 SLVT; standard cells not measured
compact_e2,2026-12-26 15:41,616c349,hold cell stage,,,,45,,,scratch; 30 sinks within 40 um and setup margin 25 ps; the hold cell stage failed with hold under the margin
compact_e3,2026-12-26 15:55,616c349,routed timing,54.2,0.0,10.5,29,0,9349,scratch from the scan database; clusters within 40 um and placement density 0.68; 925 leaves; 4097 hold cells; 4809 SLVT; standard cells 20.69 mW
compact_f1,2026-12-26 16:39,616c349,routed timing,55.2,0.0,10.5,68,0,9297,scratch; clusters within 40 um and placement density 0.72; 936 leaves; 3186 hold cells; 5603 SLVT; standard cells 20.96 mW
compact_f2,2026-12-26 16:42,616c349,routed timing,64.6,0.0,10.7,44,0,9292,scratch and then make at e72b7b9; 30 sinks within 40 um and density 0.68; 841 leaves; 2562 hold cells; 6670 SLVT; standard cells 21.08 mW; its record run was stopped
record_1_5_compact_a,2026-12-26 17:51,92a2f9e,sign-off,58.9,0.0,7.1,29,0,9349,compact derivative with e3's settings; make signoff-compact SIGNOFF_FLAGS=--record; SIGNOFF FAIL on faults only (29 passed; faults 4 of 6; power_mw 83.03; IR 1.80%): check-model-ss-compact fails on the clean layout (model input setup 13.3 ps under the block's) and the spare fault named a group that the die lacks; its rows of runs/signoff.csv were not kept
ci_1_5,2026-12-26 18:35,c5ae718,ci,,,,,,,local .ci/run in a fresh clone with an empty HOME; passed in 795 s with the compact derivative's placement early sign-off and floorplan check
release_1_5_1g25,2026-12-26 18:51,92a2f9e,release,46.6,0.0,6.5,0,0,9425,1.25 GHz; clean checkout; make release-1g25; SIGNOFF PASS with the release bars (31 passed; record 25 of 25); own checks pass; rebuilt DEF has the digest of eco/layout_1g25.sha256 (release 1.4's layout); 3381 s with its sign-off first of three
record_1_5_compact,2026-12-26 18:56,c5ae718,sign-off,72.4,0.0,7.8,41,0,9253,compact derivative; 30 sinks within 40 um; make signoff-compact SIGNOFF_FLAGS=--record; SIGNOFF PASS (30 passed; faults 6 of 6); power_mw 83.15; IR 1.78% VDD and 1.72% VSS; standard cells 20.820 mW at full load and idle 1.5%; every project check passed
release_1_5,2026-12-26 19:20,92a2f9e,release,68.9,0.0,7.5,0,0,9333,1.125 GHz; clean checkout; make release; SIGNOFF PASS with the release bars (31 passed; record 25 of 25); own checks pass; rebuilt DEF has the digest of eco/layout_1g125.sha256 (release 1.4's layout); 6534 s with its sign-off held about 35 min behind two others
release_1_5_compact,2026-12-26 19:46,6569603,release,72.4,0.0,7.8,41,0,9253,compact derivative; clean checkout; make release-compact; SIGNOFF PASS with the release bars (31 passed; record 25 of 25); own checks pass (idle 1.5% against 20.820 mW); rebuilt DEF has the digest of eco/layout_compact.sha256; 4243 s with its sign-off held about 10 min behind the 1.125 GHz one
digests_define,2026-12-26 20:55,ed63168,hold cell stage,,,,,,,the three released levels rebuilt from synthesis at the commit that adds FLAMBEAU_KV256; make layout-digest (-1g25 and -compact) pass; the 1.125 GHz netlist byte for byte release 1.5's
kv256_fp_a,2026-12-26 20:50,ad24fdb,global route,49.8,0.0,-55.8,6,,,memory derivative; each 256x256 R0 with its own 14 um channel; first routes 16947 tracks on 11221 edges; placed slack +2.0 ps; kept
kv256_fp_b,2026-12-26 20:50,ad24fdb,global route,41.6,0.0,-34.3,8,,,memory derivative; mirrored pairs with a 24 um channel; first routes 23784 tracks on 14209 edges; placed slack -19.0 ps
kv256_fp_a16,2026-12-26 20:53,ad24fdb,global route,51.8,0.0,,18,,,memory derivative; as kv256_fp_a with 16 um channels; first routes 18443 tracks on 11855 edges; hot spot moved with K1's pins
kv256_first,2026-12-26 21:07,ad24fdb,extraction,47.9,0.0,10.7,6,0,,memory derivative's first routed layout without the recovery stage; 3584 hold cells; standard cells 20.244 mW at full load by the breakdown
kv256_recovered,2026-12-26 21:27,ad24fdb,extraction,35.5,0.0,10.6,6,0,,the same layout with the power recovery stage: 2784 of 3796 SLVT logic cells to LVT; 3580 hold cells; standard cells 20.053 mW; equal byte for byte to the make build
compact_recovered,2026-12-26 21:40,ad24fdb,extraction,35.5,0.0,10.6,,0,,compact derivative's released layout with the power recovery stage in a scratch folder: 3909 of 4742 SLVT logic cells to LVT; 2370 hold cells; standard cells 20.500 mW against the bar of 20.49; not taken
record_1_6_kv256,2026-12-26 23:15,5fddc7d,sign-off,40.2,0.0,6.3,6,0,9371,memory derivative; make signoff-kv256 SIGNOFF_FLAGS=--record; SIGNOFF PASS (30 passed; faults 6 of 6); power_mw 67.89; IR 1.23% VDD and 1.69% VSS; the layout of the first record run (same digest) whose sdc check and spare fault failed before e909617
release_1_6_1g25,2026-12-27 00:24,d64e126,release,46.6,0.0,6.5,,0,9425,1.25 GHz; clean checkout; make release-1g25; SIGNOFF PASS with the release bars (31 passed; record 25 of 25); own checks pass; rebuilt DEF has the digest of eco/layout_1g25.sha256 (release 1.4's layout); 4106 s
release_1_6_compact,2026-12-27 00:46,d64e126,release,72.4,0.0,7.8,,0,9253,compact derivative; clean checkout; make release-compact; SIGNOFF PASS with the release bars (31 passed; record 25 of 25); own checks pass (idle 1.5% against 20.820 mW); rebuilt DEF has the digest of eco/layout_compact.sha256 (release 1.5's layout); 5431 s with its sign-off held about 30 min behind the 1.25 GHz one
release_1_6_kv256,2026-12-27 01:16,d64e126,release,40.2,0.0,6.3,,0,9371,memory derivative; clean checkout; make release-kv256; SIGNOFF PASS with the release bars (31 passed; record 25 of 25); own checks pass (idle 1.5% against 20.053 mW; footprint equal); rebuilt DEF has the digest of eco/layout_kv256.sha256; 7191 s with its sign-off held about 50 min behind two others
release_1_6_a,2026-12-27 01:15,d64e126,release,,,,,,,1.125 GHz; clean checkout; make release rebuilt the grade with the digest of eco/layout_1g125.sha256 and passed its own checks; its sign-off held stopped about 80 min behind three others and failed on two tool time-outs (size and crossings) and the checks that rest on them
release_1_6,2026-12-27 01:49,d64e126,release,68.9,0.0,7.5,,0,9333,1.125 GHz; signoff run signoff/flambeau_attn.toml --release on the clean rebuild of release_1_6_a in the same checkout; run alone; SIGNOFF PASS with the release bars (31 passed; record 25 of 25); own checks of release_1_6_a pass
kv_lead2,2026-12-27 02:37,e3a9942,final,35.5,0.0,10.7,,0,,memory derivative; memory buffers one level higher (clock_memory_lead_levels 2) from release 1.6's placement; memories at FF -25.9 to +2.8 ps from the insertion (release 1.6 +20.0); 2491 hold cells; 807 on 637 at the memory inputs (1802 on 927); SS model 4.5 ps; standard cells 20.117 mW (release 1.6 20.053); the route stage's repair on global routes resized 6999 cells after four PV endpoints fell to +35.3 ps under its 40 ps margin; not taken
kv_logic,2026-12-27 03:36,working tree,final,35.5,0.0,10.6,,0,,memory derivative; kv_lead2 with the sizing step without registers (1585 smaller cells); 734 hold cells at the memory inputs; standard cells 20.111 mW; not taken
kv_registers,2026-12-27 04:01,working tree,final,35.5,0.0,10.7,,0,,memory derivative; kv_lead2 with the sizing step of 67ae72c (2124 smaller cells; 583 registers); memories at FF +2.6 ps; 730 on 570 hold cells at the memory inputs; standard cells 20.058 mW against 20.05 mW; spare group 84 still faults (29.2 um); not taken
kv_steps6,2026-12-27 04:52,working tree,final,35.6,0.0,10.5,,0,,memory derivative; kv_registers with a sixth sizing step of 3 ps (2140 smaller cells); standard cells 20.058 mW; not taken
kv_own_first,2026-12-27 05:11,working tree,final,35.5,0.0,10.5,,0,,memory derivative; kv_steps6 with take-backs of the path's own cells first (2196 smaller cells); standard cells 20.063 mW; not taken
cz_logic,2026-12-27 03:32,working tree,final,35.5,0.0,10.6,,0,,compact derivative; release 1.5's routed repair with the swaps and the sizing step without registers (1491 smaller cells); 2306 hold cells; standard cells 20.504 mW
cz_registers,2026-12-27 04:03,72d6306,final,36.0,0.0,10.6,,0,,"compact derivative; the swaps and the sizing step with registers (1891 smaller cells; 410 registers); 2311 hold cells; standard cells 20.493 mW against 20.49 mW; signoff --only routing,placement PASS on it (take-backs in every step); the lowest-power layout"
cz_steps6,2026-12-27 04:59,3bde886,final,35.7,0.0,10.6,,0,,compact derivative; cz_registers with a sixth sizing step of 3 ps (1888 smaller cells); standard cells 20.504 mW
cz_own_first,2026-12-27 05:12,working tree,final,35.6,0.0,10.6,,0,,compact derivative; cz_steps6 with take-backs of the path's own cells first (1931 smaller cells); standard cells 20.502 mW
g25_lead2,2026-12-27 04:29,working tree,routing,34.7,0.0,3.6,,,,1.25 GHz scratch; memory buffers one level higher; memories at FF -19.6 to +15.5 ps before the hold cell stage (released -4.4 to +14.1); the hold cell stage stopped at +3.6 ps on a requant register path; not kept
digest_3bde886,2026-12-27 04:51,3bde886,final,,,,,,,make layout-digest; -1g25; -compact from clean at the commit that changes the shared scripts: all three are the released layouts
digest_72d6306,2026-12-27 06:00,72d6306,final,,,,,,,make layout-digest; -1g25; -kv256 from clean with the shared scripts of release 1.7 and the memory derivative back at one level: all three are the released layouts
record_1_7_compact_a,2026-12-27 06:30,72d6306,signoff,,,,,,9180.7,compact derivative; clean rebuild of cz_registers (same final DEF); signoff --record failed electrical: 9 pins over the slew limit at SS on the write buffer's paths into the memories (INVx1 after the step; hold cells taken out by the hold cell stage); run stopped after the failure; fixed in f43d3e7
record_1_7_compact,2026-12-27 07:58,f43d3e7,signoff,40.6,0.0,8.3,,0,9205,compact derivative; clean rebuild in the project's build folder with the sizing step's rule of f43d3e7; make signoff-compact SIGNOFF_FLAGS=--record: SIGNOFF PASS (30 passed; faults 6 of 6); own checks pass (idle 1.3% against 20.498 mW; SS model 4.4 ps; 2387 hold cells; SLVT 3.7%)
digest_f43d3e7,2026-12-27 07:58,f43d3e7,final,,,,,,,make layout-digest; -1g25 from clean after the sizing step's last rule change: both are the released layouts; the memory derivative not rebuilt at this commit
release_1_7,2026-12-27 09:19,12a763b,release,68.9,0.0,7.5,,0,9333,1.125 GHz; clean checkout; make release; SIGNOFF PASS with the release bars (31 passed; record 25 of 25; faults 5 of 5); own checks pass; rebuilt DEF has the digest of eco/layout_1g125.sha256 (release 1.4's layout); 4246 s (runs/release_1_7.rst)
release_1_7_1g25,2026-12-27 09:56,12a763b,release,46.6,0.0,6.5,,0,9425,1.25 GHz; clean checkout; make release-1g25; SIGNOFF PASS with the release bars (31 passed; record 25 of 25; faults 6 of 6); own checks pass (footprint equal); rebuilt DEF has the digest of eco/layout_1g25.sha256 (release 1.4's layout); 5505 s with its sign-off held 18 min behind the 1.125 GHz one
release_1_7_compact,2026-12-27 10:21,12a763b,release,40.6,0.0,8.3,,0,9205,compact derivative; clean checkout; make release-compact; SIGNOFF PASS with the release bars (31 passed; record 25 of 25; faults 6 of 6); own checks pass (idle 1.3% against 20.498 mW); rebuilt DEF has the new digest of eco/layout_compact.sha256 (record_1_7_compact's layout); 5119 s with its sign-off held 9 min behind the 1.25 GHz one
release_1_7_kv256,2026-12-27 10:51,12a763b,release,40.2,0.0,6.3,,0,9371,memory derivative; clean checkout; make release-kv256; SIGNOFF PASS with the release bars (31 passed; record 25 of 25; faults 6 of 6); own checks pass (idle 1.5% against 20.053 mW; footprint equal); rebuilt DEF has the digest of eco/layout_kv256.sha256 (release 1.6's layout); 4796 s with its sign-off held 12 min behind the compact one
ci_1_7,2026-12-27 11:00,42abf4f,ci,,,,,,,local .ci/run in a fresh clone with an empty HOME; passed in 493 s; placed netlists EQUIVALENT; bench 15 of 15; mutants 30 of 30 and 18 of 20 in the 1.125 GHz grade and the memory derivative; the later commit 1abb8b0 changes records and documents only
tree_steps_kv256,2026-12-27 11:35,0f8c016,global_route,,,,,,,memory derivative; make tree-steps-kv256 on release 1.6's placement at one and two levels of memory buffers; both runs give the same path into u_pv_array.g_lane[14].u_lane.g_chunk[1].chunk_acc[22] to 0.1 ps up to the tree stage's setup repair; after it +108.6 against +62.9 ps (data 661.8 against 707.2 ps); on global routes +88.2 against +35.3 ps; the repair on global routes resized 308 against 6999 cells and inserted 1947 against 91 hold buffers; tree database equal to the stage's own
kv18_sizing,2026-12-27 12:01,working tree,final,35.5,0.0,10.5,,0,,memory derivative; release 1.6's placement with memory buffers one level higher (clock_memory_lead_levels 2) and the sizing step with the rules of f43d3e7 (1467 smaller cells); memories at FF +3.1 ps; 806 on 639 hold cells at the memory inputs; 2469 in all; standard cells 20.075 mW against 20.064 mW; not taken
kv18_route_local,2026-12-27 12:01,working tree,final,35.5,0.0,10.6,,0,,memory derivative; kv18_sizing with the repair on global routes in small steps (23 cells resized against 6999); 1129 smaller cells; memories at FF +3.3 ps; 803 on 632 hold cells at the memory inputs; 2454 in all; standard cells 20.066 mW against 20.064 mW (breakdown 20.067 mW); not taken
release_1_8,2026-12-27 13:51,773dfe7,release,68.9,0.0,7.5,,0,9333,1.125 GHz; clean checkout; make release; SIGNOFF PASS with the release bars (31 passed; record 25 of 25; faults 5 of 5); own checks pass; rebuilt DEF has the digest of eco/layout_1g125.sha256 (release 1.4's layout); 3715 s
release_1_8_1g25,2026-12-27 14:22,773dfe7,release,46.6,0.0,6.5,,0,9425,1.25 GHz; clean checkout; make release-1g25; SIGNOFF PASS with the release bars (31 passed; record 25 of 25; faults 6 of 6); own checks pass (footprint equal); rebuilt DEF has the digest of eco/layout_1g25.sha256 (release 1.4's layout); 4609 s with its sign-off held 15 min behind the 1.125 GHz one
release_1_8_compact,2026-12-27 14:42,773dfe7,release,40.6,0.0,8.3,,0,9205,compact derivative; clean checkout; make release-compact; SIGNOFF PASS with the release bars (31 passed; record 25 of 25; faults 6 of 6); own checks pass (idle 1.3% against 20.498 mW); rebuilt DEF has the digest of eco/layout_compact.sha256 (release 1.7's layout); 4174 s with its sign-off held 7 min behind the 1.25 GHz one
release_1_8_kv256,2026-12-27 15:03,773dfe7,release,40.2,0.0,6.3,,0,9371,memory derivative; clean checkout; make release-kv256; SIGNOFF PASS with the release bars (31 passed; record 25 of 25; faults 6 of 6); own checks pass (idle 1.5% against 20.053 mW; memories at FF +20.0 ps with no memory bar set; footprint equal); rebuilt DEF has the digest of eco/layout_kv256.sha256 (release 1.6's layout); 3660 s with its sign-off held 9 min behind the compact one
ci_1_8,2026-12-27 15:05,60fdc91,ci,,,,,,,local .ci/run in a fresh clone with an empty HOME; passed in 363 s; placed netlists EQUIVALENT; mutant proofs 102 and 102_kv256 and 109 proved and their four companions differ as expected; the release commit 773dfe7 and two commits of records and the README
base_1_9,2026-12-27 21:10,f7ae725,routed,59.0,0.0,10.6,,,,1.125 GHz; release 1.8 rebuilt from an empty build folder on this machine; final DEF has release 1.8's digest; 2409 hold cells (749 at memory inputs); flow figures
constraints_1_9,2026-12-27 21:25,058ae32,signoff,61.5,0.0,5.6,,,,1.125 GHz; release 1.8's RTL with the memories' check derate and scan_en timed in the shift mode; 3035 hold cells (1255 at memory inputs); signoff --only slack electrical clocks pass; scan_en setup +7.39 ns in the shift mode at SS
record_1_9,2026-12-27 22:55,b9037e7,signoff,59.9,0.0,7.1,,0,9354,1.125 GHz; new RTL and constraints; make signoff SIGNOFF_FLAGS=--record; SIGNOFF PASS (30 passed; faults 5 of 5); own checks pass; 3037 hold cells (1063 at memory inputs); standard cells 20.467 mW; a first run at 7527480 failed crossings in the shift mode (rst_n to the reset synchronizer unlisted) and was stopped; the entry was added in 9b40387
record_1_9_1g25,2026-12-27 23:47,b9037e7,signoff,51.9,0.0,7.5,,0,9346,1.25 GHz; make signoff-1g25 SIGNOFF_FLAGS=--record; SIGNOFF PASS (30 passed; faults 6 of 6); own checks pass; 2203 hold cells (868 at memory inputs); standard cells 23.193 mW
compact_hold_1_9,2026-12-27 21:50,b9037e7,hold cells,35.5,0.0,9.1,,,,compact derivative; hold cell stage stopped at hold 9.14 ps at FF under its 10.5 ps margin (u_requant.r3_product[49] left by the routed repair); branch cells added in 913dbb7 and c3faa3a
digest_1_9,2026-12-27 22:55,913dbb7,routed,,,,,,,1.125 GHz rebuilt from an empty build folder with the hold cell stage's branch step; final DEF has eco/layout_1g125.sha256
digest_1_9_1g25,2026-12-28 00:05,c3faa3a,routed,,,,,,,1.25 GHz rebuilt from an empty build folder with the hold cell stage of c3faa3a; final DEF has eco/layout_1g25.sha256
record_1_9_compact_a,2026-12-27 23:42,c02d79b,signoff,,,,,0,,compact derivative; SIGNOFF FAIL: faults 4 of 6 (check-hold-cells failed on the clean layout with ten hold cells that could shrink behind the branch cells; the one-row outline fault gave 64.96% under the bar); fixed in c3faa3a
record_1_9_kv256,2026-12-28 00:27,3c83e3e,signoff,39.0,0.0,6.2,,0,9442,memory derivative; make signoff-kv256 SIGNOFF_FLAGS=--record; SIGNOFF PASS (30 passed; faults 6 of 6); own checks pass; 3165 hold cells (1430 at memory inputs; target 824 missed); latest memory +19.9 ps at FF (target 11.0 missed); standard cells 20.495 mW (20.49 missed)
record_1_9_compact,2026-12-28 01:52,a36b7de,signoff,42.1,0.0,7.0,,0,9319,compact derivative; make signoff-compact SIGNOFF_FLAGS=--record; SIGNOFF PASS (30 passed; faults 6 of 6; the faults' clean copies rebuilt the layout from the floorplan with its digest); own checks pass; 3076 hold cells (1253 at memory inputs; 8 branch cells); standard cells 20.940 mW (20.49 missed); static drop 2.54% / 2.41%
ci_1_9,2026-12-28 01:33,c624ec2,ci,,,,,,,local .ci/run in a fresh clone with an empty HOME; passed in 746 s beside the compact derivative's sign-off; placed netlists EQUIVALENT; mutant proofs as expected
digest_1_9_final,2026-12-28 02:11,4a5746b,routed,,,,,,,1.125 GHz and memory derivative rebuilt from empty build folders at the records' commit with the final hold cell stage; both final DEFs have their digests in eco/
throughput_1_8_f2,2026-12-28 02:54,773dfe7,function,,,,,,,release 1.8's RTL with tests/throughput copied in; the 256 temporal layers of F = 2; FAIL 224 of 256 (every P from 33) over 64PF + 64F + 190; worst +400 cycles (P = 241)
throughput_1_9,2026-12-28 03:37,6a22ca1,function,,,,,,,make throughput; PASS on 3840 layer shapes; worst +36 cycles over two row periods plus 4P at a spatial frame change (P = 15; bound +64) and +190 over 64PF + 64F in temporal mode (F = 8; bound +190)
throughput_1_9_kv256,2026-12-28 03:56,6a22ca1,function,,,,,,,make throughput-kv256; PASS on 3840 layer shapes; report identical to throughput_1_9
release_1_9,2026-12-28 03:41,243e5de,signoff,59.9,0.0,7.1,,0,9354,"make release in a clean clone; SIGNOFF PASS (30 passed; record 27 of 27; faults 5 of 5; lock N/A without ../shared beside the clone and passed 3 of 3 with --only lock after); own checks pass; released digest; make power-breakdown: clock tree 4.467 mW, leakage 0.148 mW"
release_1_9_1g25,2026-12-28 04:25,243e5de,signoff,51.9,0.0,7.5,,0,9346,"make release-1g25 in a clean clone; sign-off held 02:56 to 03:18; SIGNOFF PASS (30 passed; record 27 of 27; faults 6 of 6; lock as release_1_9); own checks pass; released digest; make power-breakdown-1g25: clock tree 5.242 mW, leakage 0.168 mW"
release_1_9_compact,2026-12-28 05:00,243e5de,signoff,42.1,0.0,7.0,,0,9319,make release-compact in a clean clone; sign-off held 03:49 to 04:04; SIGNOFF PASS (31 passed; record 27 of 27; faults 6 of 6); own checks pass; released digest; make power-breakdown-compact failed on 8 hold_branch cells in no class (fixed in 7f24121) and then gave 20.941 mW with the clock tree at 4.943 mW (4.590 in release 1.7)
release_1_9_kv256,2026-12-28 05:36,243e5de,signoff,39.0,0.0,6.2,,0,9442,make release-kv256 in a clean clone; sign-off held 04:25 to 04:36; SIGNOFF PASS (31 passed; record 27 of 27; faults 6 of 6); own checks pass; released digest
ci_1_9b,2026-12-28 05:26,d55e555,ci,,,,,,,local .ci/run in a fresh clone with an empty HOME; passed in 764 s beside the memory derivative's release run
base_1_7_compact,2026-12-28 06:35,773dfe7,final,,,,,,,compact derivative; release 1.7's layout rebuilt from an empty build folder in a clean clone; final DEF has the released digest; make power-breakdown-compact 20.500 mW (check 20.498); PV chunk gates' tree buffers 0.285 mW
base_1_6_kv256,2026-12-28 06:30,773dfe7,final,,,,,,,memory derivative; release 1.6's layout rebuilt from an empty build folder in a clean clone; final DEF has the released digest; make power-breakdown-kv256 20.054 mW (check 20.053); 308 cells resized on global routes
kf_few,2026-12-28 07:20,working tree,final,35.5,0.0,10.6,,,,memory derivative; release 1.9's source with the few-cells repair on global routes (9 cells resized against 3451); standard cells 20.231 mW; memories at FF +19.5 ps; 1413 hold cells at memory inputs (3206 in all); DEF digest equal to make's at 80a6f94
cf_d80,2026-12-28 07:30,working tree,final,35.5,0.0,10.6,,,,compact derivative; tree clusters within 80 um (745 leaves); repair on global routes at +42.9 ps resized 4827 cells; 3720 hold cells; standard cells 20.852 mW; SS timing model misses the block on scan_en by 19.5 ps
cf_d100,2026-12-28 07:30,working tree,final,35.6,0.0,10.6,,,,compact derivative; tree clusters within 100 um (703 leaves; PV chunk gates 70 against 282); repair on global routes at +48.1 ps resized 4029 cells; standard cells 20.681 mW; SS timing model misses the block on scan_en by 22.1 ps
cf_d100few,2026-12-28 07:39,working tree,final,35.5,0.0,10.6,,,,compact derivative; clusters within 100 um and the few-cells repair on global routes (6 resized); 3287 hold cells; standard cells 20.568 mW (breakdown: tree 4.586 against release 1.7's 4.590); SS timing model misses the block on scan_en by 19.7 ps (setup) and 16.5 ps (hold); not taken
cf_d100few_p64,2026-12-28 08:25,working tree,recovery,,,,,,,compact derivative; cf_d100few with placement density 0.64; the power recovery stage stopped with setup under its target after 8 rounds
digest_1_10,2026-12-28 07:35,098ebab,routed,,,,,,,1.125 and 1.25 GHz grades rebuilt from empty build folders with the route stage's repair_global_routes (setting off); both final DEFs have their released digests
record_1_10_kv256,2026-12-28 08:39,d286a2b,signoff,38.7,0.0,5.5,,0,9397,memory derivative with the few-cells repair on global routes; make signoff-kv256 SIGNOFF_FLAGS=--record; SIGNOFF PASS (30 passed; faults 6 of 6); own checks pass; standard cells 20.231 mW; 3206 hold cells (1413 at memory inputs); memories at FF +19.5 ps
digest_1_10_compact,2026-12-28 08:50,d286a2b,routed,,,,,,,compact derivative rebuilt from an empty build folder with the route stage's repair_global_routes (setting off); final DEF has release 1.9's digest
cf_d100few_p68,2026-12-28 09:00,working tree,final,35.8,0.0,10.6,,0,,"compact derivative; clusters within 100 um, placement density 0.68 and the few-cells repair on global routes (30 resized at +36.9 ps); tree 673 buffers (596 leaves, 30.5 mm); 2316 hold cells; standard cells 20.124 mW; both model checks pass (SS within 4.4 ps, scan_en 0.3 ps); taken in 412abf4, make's DEF has its digest"
record_1_10_compact,2026-12-28 10:50,8c6fc28,signoff,40.8,0.0,7.4,,0,9148,"compact derivative with clusters within 100 um, density 0.68 and the few-cells repair on global routes; make signoff-compact SIGNOFF_FLAGS=--record; SIGNOFF PASS (30 passed; faults 6 of 6); own checks pass; standard cells 20.124 mW; 2316 hold cells (1152 at memory inputs); clock slew at TT 56.6 ps"
release_1_10_kv256,2026-12-28 09:54,47dac65,signoff,38.7,0.0,5.5,,0,9397,make release-kv256 in a clean clone of 47dac65; SIGNOFF PASS (31 passed; record 27 of 27; faults 6 of 6; lock 3 of 3); own checks pass; the rebuilt layout has its released digest; standard cells 20.231 mW
release_1_10_compact,2026-12-28 16:05,9e20acb,signoff,40.8,0.0,7.4,,0,9148,make release-compact in a clean clone of 9e20acb (15:01 to 16:05); SIGNOFF PASS (31 passed; record 27 of 27; faults 6 of 6; lock 3 of 3); own checks pass; the rebuilt layout has its released digest; standard cells 20.124 mW
ci_1_10,2026-12-28 16:16,3998036,ci,,,,,,,local .ci/run in a fresh clone with an empty HOME; passed in 601 s; placed netlists EQUIVALENT; mutant proofs as expected; copying the lock into the clone changed no tracked file
fn_random3,2026-12-28 20:58,2afb50d,function,,,,,,,"1.125 GHz; make bench (lock, design, bench, coverage and mutants) with random_3's eight aborts at a row end; SIGNOFF PARTIAL with every check run passed; bench 15 of 15; coverage 100% of lines and branches; mutants 30 of 30 and 19 of 20 (103 survives as in release 1.9)"
fn_random3_kv256,2026-12-28 20:58,2afb50d,function,,,,,,,"memory derivative; make bench GRADE=kv256; as fn_random3, coverage 1181 lines and 460 branches"
fn_random3_1g25,2026-12-28 21:08,2afb50d,function,,,,,,,"1.25 GHz grade; make bench GRADE=1g25; as fn_random3"
fn_random3_compact,2026-12-28 21:08,2afb50d,function,,,,,,,"compact derivative; make bench GRADE=compact; as fn_random3"
fault_prob_valid,2026-12-28 21:00,24080d1,function,,,,,,,"softmax.sv:757 without the clear of prob_valid, on a copy of the RTL; make fault-catch and GRADE=kv256: random seed 3 fails at cycle 78294 on layer 11 beat 0; the other eleven runs pass with the fault; with release 1.10's random_3 the fault passes every run"
ci_random3,2026-12-28 21:22,2fd5946,ci,,,,,,,local .ci/run in a fresh clone with an empty HOME; passed in 682 s; make fault-catch caught prob_valid_flush in the 1.125 GHz grade and the memory derivative; placed netlists EQUIVALENT; mutant proofs as expected; copying the lock into the clone changed no tracked file
