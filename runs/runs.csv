run,date,level,stage reached,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit
bp_cts_01,2026-12-25,beam_pair,cts,18.0,0.0,10.0,,,9448.6,356c5af+
bp_cts_02,2026-12-25,beam_pair,cts,15.6,0.0,10.0,,,,356c5af+
bp_cts_03,2026-12-25,beam_pair,cts,12.8,0.0,10.0,,,,356c5af+
bp_cts_04,2026-12-25,beam_pair,cts,19.6,0.0,6.1,,,9179.1,356c5af+
bp_route_01,2026-12-25,beam_pair,route,13.8,0.0,12.5,0,48,,356c5af+
bp_route_02,2026-12-25,beam_pair,final,15.1,0.0,6.2,0,0,,356c5af+
bp_route_03,2026-12-25,beam_pair,final,15.1,0.0,6.2,0,0,9237.3,356c5af+
bp_route_04,2026-12-25,beam_pair,final,15.8,0.0,7.5,0,0,,669b1e4+
bp_final_01,2026-12-25,beam_pair,gds,13.0,0.0,7.9,0,0,9294.3,669b1e4+
bp_synth_01,2026-12-25,beam_pair,synthesis,-164.6,-15068.6,,,,12367.1,acbd51a
top_synth_01,2026-12-25,downlink_synth,synthesis,-102.8,-15722.8,,,,,acbd51a
bp_place_01,2026-12-25,beam_pair,place,-24.9,-206.0,,,,8956.0,c4e30d3
bp_place_02,2026-12-25,beam_pair,place,7.6,0.0,8.7,,,9051.6,acbd51a
top_place_01,2026-12-25,downlink_synth,place,-218.2,-35685.0,,,,,15aa33b+
top_place_02,2026-12-25,downlink_synth,place,13.9,0.0,8.7,,,6502.1,acbd51a
dls_cts_01,2026-12-25,downlink_synth,cts,-207.5,-47816.2,9.8,,,,669b1e4+
dls_cts_02,2026-12-25,downlink_synth,cts,-193.2,-1260.9,6.7,,,6727.3,669b1e4+
dls_route_01,2026-12-25,downlink_synth,route,-148.9,-1444.4,-0.5,0,142,,669b1e4+
dls_route_02,2026-12-25,downlink_synth,route,-151.2,-888.2,3.8,0,160,,669b1e4+
dls_route_03,2026-12-25,downlink_synth,final,-88.2,-335.3,10.5,0,1,6891.3,669b1e4+
dls_final_01,2026-12-25,downlink_synth,gds,-86.2,-192.3,11.4,0,0,6937.3,669b1e4+
flat_01,2026-12-25,downlink_synth,final,-111.2,-227.4,7.9,,,,0955bb9+
bp_ir_01,2026-12-25,beam_pair,gds,9.9,0.0,7.9,0,0,,42414e7+
bp_ir_02,2026-12-25,beam_pair,gds,10.6,0.0,7.6,0,0,9326.0,42414e7+
bp_drc_01,2026-12-25,beam_pair,gds,10.6,0.0,7.6,0,0,9326.0,42414e7+
bp_drc_02,2026-12-25,beam_pair,gds,10.6,0.0,7.6,0,0,9326.0,42414e7+
bp_signoff_01,2026-12-25,beam_pair,signoff PASS,14.1,0.0,7.5,0,0,9357.8,597a828
dls_signoff_01,2026-12-26,downlink_synth,signoff FAIL (7 checks),3.1,0.0,10.1,0,0,7385.7,404dec0
dls_final_03,2026-12-26,downlink_synth,gds,9.9,0.0,9.5,0,0,7160.5,45331d4
bp_signoff_02,2026-12-26,beam_pair,signoff PASS,14.1,0.0,7.5,0,0,9357.8,3420ca3
dls_signoff_02,2026-12-26,downlink_synth,signoff FAIL (drc only),19.9,0.0,9.1,0,0,7162.3,60909d8
dls_final_04,2026-12-26,downlink_synth,gds,8.6,0.0,8.6,0,0,7165.2,39a863b
dls_signoff_03,2026-12-26,downlink_synth,signoff PASS,19.0,0.0,8.6,0,0,7166.9,95f8512
rule_reports_01,2026-12-26,both,rule reports PASS,,,,,,,d531c0c
flat_02,2026-12-26,downlink_synth,final,-29.0,-89.9,7.6,,,,ae635b9+
mutants_01,2026-12-26,both,mutants PASS (5 survivors kept),,,,,,,0e262d3
handoff_01,2026-12-26,downlink_synth,handoff check PASS (0 of 670 ports beyond tolerance),,,,,,,004005d
closure_01,2026-12-26,both,final (flat timing PASS),6.4,0.0,7.8,,,7380.1,18192e3
rec_bp_01,2026-12-26,beam_pair,signoff PARTIAL (7 passed; figures recorded),22.1,0.0,7.7,0,,9325.5,52469c5
rec_dls_01,2026-12-26,downlink_synth,signoff PARTIAL (7 passed; figures recorded),16.6,0.0,10.1,0,,7679.2,52469c5
rec_bp_02,2026-12-26,beam_pair,signoff PARTIAL (7 passed; figures recorded),21.5,0.0,7.8,0,,9330.7,18192e3
rec_dls_02,2026-12-26,downlink_synth,signoff PARTIAL (7 passed; figures recorded),5.0,0.0,9.0,0,,7380.1,18192e3
own_checks_04,2026-12-26,both,own checks PASS,6.4,0.0,7.8,,,,18192e3
closing_01,2026-12-26,both,make signoff: partition PASS; top FAIL (electrical only),5.0,0.0,9.0,0,0,7380.1,f5f12c6
elec_01,2026-12-26,downlink_synth,signoff PARTIAL (electrical and slack passed),3.2,0.0,9.0,0,,,00f63fa
own_checks_05,2026-12-26,both,own checks PASS,1.8,0.0,7.8,,,,00f63fa
ci_02,2026-12-26,both,CI 22 passed 0 failed (1331 s),,,,,,,00f63fa
handoff_02,2026-12-26,downlink_synth,handoff check PASS (0 of 670 ports beyond tolerance),,,,,,,00f63fa
closing_02,2026-12-26,both,make signoff: partition PASS; top FAIL (record only: cell area 3.0 % over),3.2,0.0,9.0,0,0,7598.7,d0b92ea
views_01,2026-12-26,beam_pair,partition views check FAIL (178 of 596 ports: every output's arrival),,,,,,,d0b92ea
release_01,2026-12-26,both,make signoff --release: partition SIGNOFF PASS; top SIGNOFF PASS; own checks PASS,3.2,0.0,9.0,0,0,7598.7,1f36a51
handoff_03,2026-12-26,both,handoff built; top views PASS (0 of 670); partition views FAIL (178 of 596),,,,,,,0dab429
ci_03,2026-12-26,both,CI 22 passed 0 failed (1386 s),,,,,,,0dab429
ci_04,2026-12-26,both,CI 22 passed 0 failed (1466 s),,,,,,,26836a1
views_02,2026-12-26,both,partition views check PASS (0 of 596 at SS TT FF) on the release_01 partition; boundary paths PASS with corrected views and FAIL with raw views on the release_01 layouts,,,,,,,dc4354f
top_v11,2026-12-26,downlink_synth,gds on the corrected views; signoff whole: levels and record FAIL only (partial partition run; wire length 4.3 % under),8.5,0.0,9.5,0,0,7620.5,b4a25e1
release_02,2026-12-26,both,make signoff --release: partition SIGNOFF PASS; top SIGNOFF PASS; own checks PASS; partition views PASS; boundary paths PASS; check-handoff FAIL (16 of 670) then PASS at de89007,8.5,0.0,9.5,0,0,7620.5,0ace1d0
ci_05,2026-12-26,both,CI 22 passed 0 failed (1539 s),,,,,,,de89007
ci_06,2026-12-26,both,CI 22 passed 0 failed (1650 s),,,,,,,b37683a
ci_07,2026-12-27,both,CI 26 passed 0 failed (1796 s; beside a partition sign-off and the release run),,,,,,,0bc5c9b
eco_01,2026-12-27,downlink_synth_eco,ECO layout and sign-off (not release bars): 29 of 30 checks passed; levels failed on an older partition run; own checks PASS; boundary paths PASS; check-handoff-eco PASS,8.3,0.0,9.5,0,0,7648.4,70c1a07
release_03,2026-12-27,both,make signoff --release: partition SIGNOFF PASS; top 1.1 SIGNOFF PASS; top 1.2 SIGNOFF FAIL (record only: no committed record); release 1.1 checks PASS,8.3,0.0,9.5,0,0,7648.4,fda1349
eco_02,2026-12-27,downlink_synth_eco,whole sign-off with --record in release_03's build folder: SIGNOFF PASS 30 checks (daily bars); 19 record figures written (power 1004.04 mW),8.3,0.0,9.5,0,0,7648.4,fda1349
ci_08,2026-12-27,both,CI 26 passed 0 failed (2101 s; beside the release run release_04),,,,,,,4cb18c3
release_04,2026-12-27,both,make signoff --release: partition SIGNOFF PASS; top 1.1 SIGNOFF PASS; top 1.2 SIGNOFF PASS; release 1.1 and 1.2 checks PASS; check-handoff-eco PASS,8.3,0.0,9.5,0,0,7648.4,4cb18c3
ci_09,2026-12-27,both,CI 25 passed 1 failed (1417 s; function_beam_pair refused its --out folder: a stopped earlier CI run's bench compile had written into it),,,,,,,867a9c9
ci_10,2026-12-27,both,CI 26 passed 0 failed (1414 s),,,,,,,67cac34
ci_11,2026-12-27,both,CI 26 passed 0 failed (1496 s),,,,,,,9fcd3a5
targets_02,2026-12-27,both,targets check PASS on the released floorplan (partition 62.75 % against max 63 %; top 89.35 % reported); FAIL with the compact bound on it (min 70 %); PASS on compact trial 3 (77.91 %),,,,,,,1804c3f
compact_trials,2026-12-27,beam_pair,"trials 1-9 to repair on global routes; 1-8 pass (no overflow, no failing endpoint), 9 does not place; trial 8 (90 %, die 162.432 x 106.380) taken",+0.48,0.0,+6.1,0,,17280,72121ce
release12_rebuild_01,2026-12-27,both,"make release12-layouts: 13 of 13 files of release 1.2 (partition DEF 5f068b64, release 1.1 top 2174c1b2, release 1.2 top edba37cd, netlists, GDS, views, abstract) equal to release_04",,,,,,,3c8bafe
compact_layout_01,2026-12-27,both,first compact layouts: partition sign-off slack and electrical PASS (setup +14.6 ps hold +5.2 ps); top routed 0 violations after the grid halo; flat func SS +5.5 ps,+5.5,0.0,+6.1,0,0,,3c8bafe
ci_12,2026-12-27,both,CI 23 passed 2 failed (2249 s) beside the compact sign-off: floorplan utilization window and top clock-gate slew,,,,,,,26382e8
release12_rebuild_02,2026-12-27,both,make release12-layouts after the shared trunk and fill procedures and the gate clock setting: 13 of 13 files equal to release_04,,,,,,,43329c6
ci_13,2026-12-27,both,CI 25 passed 0 failed (1745 s) beside the compact sign-off,,,,,,,e9e362a
compact_01,2026-12-27,both,make signoff --record (compact): SIGNOFF PASS beam_pair_compact (28) and downlink_synth_compact (29); own checks pass but partition views (23 of 596 at SS) and boundary paths (14) fail,+9.4,0.0,+10.1,0,0,123592,43329c6
handoff_04,2026-12-27,downlink_synth,make handoff (31 files) and make check-handoff on the compact levels: 2 of 670 beyond 5 ps at SS (scan_out[0] hold +5.38 ps) FAIL; 0 at FF,,,,,,,354ffcf
ci_14,2026-12-27,both,CI 25 passed 0 failed (1550 s) after the check scripts' cleanup,,,,,,,63064f6
release12_rebuild_03,2026-12-28,both,make release12-layouts in a fresh clone of 89afb77 on an empty build cache: 13 of 13 files equal to release_04; the release 1.2 top's pins written to flow/downlink_synth/pins_released.tsv,,,,,,,89afb77
mend_01,2026-12-28,both,whole sign-off of the released partition and the top laid out with the gain mend and the released pins (--record at the top): SIGNOFF PASS beam_pair (29) and downlink_synth (29); own checks pass but eco-mutants out_gain (4 of 8 listed),+11.3,0.0,+9.1,0,0,175356,a219ef4
ci_15,2026-12-28,both,CI 26 passed 2 listed 2 failed (1612 s): top clock-gate slew 98.8 ps (mended in cea4b48) and the top's mutant run stopped from outside,,,,,,,2e2e031
mend_02,2026-12-28,downlink_synth,top laid out again with the clock gates' own buffer and signed off with --record: SIGNOFF PASS (29); clock-pin slew 54.0 ps at TT; flat func SS +17.2 ps,+30.5,0.0,+8.4,0,0,175356,cea4b48
ci_16,2026-12-28,both,CI 28 passed 2 listed 0 failed (1518 s) beside release_05,,,,,,,2e044c8
release_05,2026-12-28,both,make signoff --release from a clean checkout of 2e044c8 (release 1.2.1): SIGNOFF PASS beam_pair (29) and downlink_synth (30) at the release bars; own checks pass but eco-mutants out_gain (listed); check-handoff 1 of 670 at SS (s_axis_tready 5.19 ps; listed),+30.5,0.0,+8.4,0,0,175356,2e044c8
ci_17,2026-12-28,both,CI 28 passed 2 listed 0 failed (1462 s) on an idle machine,,,,,,,dc81507
ci_18,2026-12-28,both,CI 28 passed 2 listed 0 failed (1443 s) on an idle machine after the clock-gate rule mend,,,,,,,1a92815
mend_03,2026-12-28,downlink_synth,views corrected by the derates' difference; held_gain without reset; gain_round; top laid out again and signed off with --record: SIGNOFF PASS but levels (no partition run yet in the folder) then power and levels PASS after the partition's run (29); check-handoff 0 of 670; out_gain mutants 7 of 8,+17.0,0.0,+9.0,0,0,175356,16d5d09
ci_19,2026-12-28,both,CI 29 passed 1 listed 0 failed (1961 s) beside release_06,,,,,,,6dd47b5
release_06,2026-12-28,both,make signoff --release from a clean checkout of 6dd47b5 (release 1.2.1): SIGNOFF PASS beam_pair (29) and downlink_synth (30) at the release bars; every own check passes (exit 0); check-handoff 0 of 670,+17.0,0.0,+9.0,0,0,175356,6dd47b5
ci_20,2026-12-28,both,CI 29 passed 1 listed 0 failed (1656 s) on an idle machine,,,,,,,be9f540
lanes_01,2026-12-28,downlink_synth,"bench at five lanes (make bench-lanes5, make bench-faults): lanes5 passes; 11 of 11 listed faults seen",,,,,,,e8aaaee
ci_21,2026-12-28,both,CI 31 passed 1 listed 0 failed (1586 s) on an idle machine,,,,,,,e97a09e
ci_22,2026-12-28,both,CI 31 passed 1 listed 0 failed (1603 s) on an idle machine,,,,,,,b0e909f
