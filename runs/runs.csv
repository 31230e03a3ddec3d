run,date,commit,stage_reached,wns_ps,tns_ps,hold_ps,overflow,drc_count,cell_area_um2,utilization_placed_pct,utilization_repaired_pct
place_no_repair,2026-12-21,75a95b6,6_detail,-600.0,-969738.9,-9.3,not run,not run,11848.5,54.53,55.31
place_resize_in_placer,2026-12-21,9313c1d,6_detail,-90.7,-3182.9,-8.8,not run,not run,12044.7,56.04,56.23
place_setup_repair,2026-12-21,9313c1d,6_detail,-77.9,-1195.1,-9.3,not run,not run,12002.9,54.53,56.03
place_frozen_static_trees,2026-12-21,8c16c31 (trial change),6_detail,-81.0,-44504.2,-9.3,not run,not run,12086.2,54.53,56.42
place_split_tree_no_pin_swap,2026-12-21,27bbc6d (trial change),6_detail,-110.9,-7504.7,-9.3,not run,not run,11961.0,54.30,55.84
place_split_tree,2026-12-21,27bbc6d,6_detail,-69.9,-4843.5,-9.3,0,not run,11952.3,54.30,55.79
place_macro_straps,2026-12-21,644eac7,6_detail,-76.2,-7584.2,-9.3,0,not run,11954.4,54.30,55.80
place_spread_pins,2026-12-21,623fc5f,6_detail,-66.8,-3517.6,-8.9,0,not run,11951.6,54.30,55.79
place_seed1,2026-12-21,b38dd09,6_detail,-78.8,-3966.4,-8.4,0,not run,11820.0,54.25,55.56
place_seed2,2026-12-21,87cafd6,6_detail,-59.3,-16201.1,-8.8,0,not run,11825.0,54.25,55.58
place_seed3,2026-12-21,87cafd6,6_detail,-86.2,-5279.6,-6.7,0,not run,11815.8,54.25,55.54
place_seed4,2026-12-21,87cafd6,6_detail,-75.2,-5201.4,-9.4,0,not run,11820.3,54.25,55.56
place_equivalence,2026-12-21,cfa906a,6_detail,-86.6,-17484.8,-8.8,0,not run,11637.4,54.16,55.46
place_held_scan_tree,2026-12-21,cfa906a,6_detail,-84.0,-7069.6,not kept,0,not run,not kept,54.47,55.66
place_free_scan_tree,2026-12-21,5ef83df,6_detail,6.0,0.0,-8.0,0,not run,12005.1,54.47,56.04
place_rtl_19bc597,2026-12-21,5ef83df,6_detail,6.0,0.0,-8.0,0,not run,12005.1,54.47,56.04
cts_macro_nearest_register,2026-12-21,42ea3f7 (trial change),7_cts,2.1,0.0,9.6,not run,not run,not kept,54.47,not kept
cts_macro_read_register_leaf,2026-12-21,42ea3f7 (trial change),7_cts,1.7,0.0,9.3,not run,not run,not kept,54.47,not kept
cts_macro_own_buffer,2026-12-21,42ea3f7,7_cts,0.9,0.0,9.3,not run,not run,12532.4,54.47,58.50
route_shares_stock,2026-12-21,2863fab (trial change),8_route_global,13.3,0.0,11.6,82,not run,not kept,54.47,not kept
route_shares_final,2026-12-21,2863fab,9_route,33.9,0.0,9.3,0,0,12705.6,54.47,59.31
backend_signoff_first,2026-12-21,031a09a,final (sign-off),44.5,0.0,3.2,0,0,12705.6,54.47,59.31
backend_signoff_hold15,2026-12-21,88c1140,final (sign-off),53.2,0.0,5.5,0,0,12941.5,54.47,60.41
cts_builder_reference,2026-12-21,8e16faa,8_route_global,27.4,0.0,13.5,0,not run,not read,54.47,not read
cts_trunk_plain,2026-12-21,8e16faa (trial change),7_cts,1.2,0.0,-120.2,not run,not run,not read,54.47,not read
cts_trunk_evened,2026-12-21,8e16faa,8_route_global,10.6,0.0,11.5,1,not run,not read,54.47,not read
drc_macro_pins,2026-12-21,0c448ea,final GDS (main routed database restreamed),35.6,0.0,14.4,0,0 M4.S.2 counted in 17 pin-edge windows (1222 before),not read,not read,not read
ir_channel_rails,2026-12-21,3e301c8,final GDS (power ir grid signed off),41.0,0.0,12.8,0,0 router violations (sign-off drc not run),not read,not read,not read
signoff_713ebce,2026-12-21,713ebce,final (sign-off),64.0,0.0,11.4,0,0,12632.2,54.47,59.93
signoff_f37ebf2,2026-12-21,f37ebf2 (bench of the working tree),final (sign-off FAIL: pending row under which nothing failed),64.0,0.0,11.4,0,0,12632.2,54.47,59.93
signoff_release,2026-12-21,41c0d71,final (SIGNOFF PASS),64.0,0.0,11.4,0,0,12632.2,54.47,59.93
release_unchanged,2026-12-21,d265374,final GDS at 8 lanes (netlist and DEF byte-equal to release 1.0; sign-off not rerun),not run,not run,not run,0,not run,not read,54.47,not read
synth16,2026-12-21,951ad62,6_detail at 16 lanes,49.2,0.0,-8.9,not run,not run,12223.6,54.24,55.91
ir_estimate16,2026-12-21,951ad62,6_detail at 16 lanes (power estimate; drop 1.63% estimated),not read,not read,not read,not run,not run,12223.6,54.24,55.91
list_loop,2026-12-21,4c45432,RTL simulation at 8 and 16 lanes (loop 40 at 33 writes; 42 at 34 fails),not run,not run,not run,not run,not run,not run,not run,not run
signoff16_first,2026-12-21,951ad62,final at 16 lanes (sign-off FAIL: no record row; every judged check passed),54.2,0.0,12.1,0,0,12883.7,54.24,55.91
signoff_both,2026-12-21,78841a6 (8 lanes) and 8398a6c (16 lanes),final at both lane counts (SIGNOFF PASS each; recorded),64.0 / 54.2,0.0 / 0.0,11.4 / 12.1,0 / 0,0 / 0,12632.2 / 12883.7,54.47 / 54.24,not read / 55.91
signoff16_release,2026-12-21,eab8513,final at 16 lanes (release run SIGNOFF PASS 29 passed; clean-clone make signoff of both SIGNOFF PASS each; 8-lane netlist and DEF equal release 1.0),54.2,0.0,12.1,0,0,12883.7,54.24,55.91
base16_release,2026-12-22,58d4a0d,final at 16 lanes with 86 spare clusters (release run SIGNOFF PASS 29 passed),57.2,0.0,12.2,0,0,13108.4,54.77,56.33
eco1_release,2026-12-22,0a060ce,metal ECO 1 on the base (recorded run SIGNOFF PASS 29 passed; release run SIGNOFF PASS 30 passed; frozen 0 cells changed; 116 nets rerouted),57.2,0.0,12.2,0,0,13108.4,54.77 (base),56.33 (base)
synth16_1100,2026-12-22,5e61643,synthesis of the 1.1 GHz grade at SS at 909 ps (64789 cells unpatched; 64929 with the grade's patch; WNS is the patched estimate),54.0,not read,not read,not run,not run,10354.5,not run,not run
trial16_1100_first,2026-12-22,5e61643 without the grade's patch,6_detail of the 1.1 GHz grade (trial placement missed in lane stage 2; decided the grade's patch),-82.3,-1544.1,not read,not run,not run,not read,not read,56.01
trial16_1100,2026-12-22,5e61643,6_detail of the 1.1 GHz grade (second trial placement met; func +39.1 on the cand_ready enable tree),37.5,0.0,not read,not run,not run,not read,54.33,56.05
ir_estimate16_1100,2026-12-22,5e61643 (base rebuilt at eff1964),6_detail of the 1.1 GHz grade (power estimate; drop 1.76% estimated; grid kept),not read,not read,not read,not run,not run,not read,54.33,56.05
signoff16_1100_first,2026-12-22,5e61643 (built at 1ba477b),final of the 1.1 GHz grade (first whole run SIGNOFF PASS 28 passed; recorded; no die-area goal yet),48.1,0.0,9.6,0,0,13324.6,54.33,56.05
signoff_clean_eff1964,2026-12-22,eff1964 (grade again at 1318ace),final of all four blocks from a clean clone (make signoff; 8-lane/base/ECO'd SIGNOFF PASS; grade SIGNOFF FAIL on record alone with no committed row; at 1318ace grade SIGNOFF PASS 28 with record 21 of 21; every own check passed; release hashes OK),48.1 (grade),0.0 (grade),9.6 (grade),0,0,13324.6 (grade),54.33 (grade),56.05 (grade)
signoff16_1100_release,2026-12-23,71aae1e (layout of 5e61643),final of the 1.1 GHz grade (release run SIGNOFF PASS 29 passed with the outline goal; record 21 of 21; own checks 14 of 14),48.1,0.0,9.6,0,0,13324.6,54.33,56.05
signoff_release13_clean,2026-12-23,6ba4acf,final of all four blocks from a clean clone (make signoff 1 h 44 min; 8-lane 29 / base 29 / ECOd 30 / grade 29 passed and all SIGNOFF PASS; own checks 12/13/14/14; release hashes 7 of 7 OK; bad case rejected),48.1 (grade),0.0 (grade),9.6 (grade),0,0,13324.6 (grade),54.33 (grade),56.05 (grade)
trial16_wide,2026-12-23,73bca32,6_detail of the low-row derivative (floorplan at three to one; drop estimate 1.26% after two more M7 pairs a pitch; func +37.0 on the cand_ready enable tree; every crossing pipe +213.8 or more so no RTL patch),37.0,0.0,-9.2,not run,not run,12362.6,54.33,56.06
route16_wide,2026-12-23,a63d8c7,8_route_global of the low-row derivative (eight attempts; three to 77757 edges over until M2 reserve 0.20 and M4 none; then no edge over and detailed route clean),24.7,0.0,14.1,0,0,not read,54.33,56.06
signoff16_wide_first,2026-12-23,a63d8c7,final of the low-row derivative (first whole run SIGNOFF FAIL on record alone with no row; every other check passed; drop 1.55%),52.8,0.0,11.4,0,0,13112.1,54.33,56.06
signoff16_wide_record,2026-12-23,a63d8c7,final of the low-row derivative (same layout with --record SIGNOFF PASS 28 passed; 19 figures recorded; no die-area goal yet),52.8,0.0,11.4,0,0,13112.1,54.33,56.06
signoff_clean_c68a78c,2026-12-23,c68a78c,final of all five blocks from a clean clone (make signoff 2 h 20 min; 8-lane 29 / base 29 / ECOd 30 / grade 29 / low-row 29 passed and all SIGNOFF PASS; own checks 12/13/14/14/14; release hashes 7 of 7 OK; bad case rejected; low-row final DEF equal to the recorded run's),52.8 (low-row),0.0 (low-row),11.4 (low-row),0,0,13112.1 (low-row),54.33 (low-row),56.06 (low-row)
mutants16_108,2026-12-23,137d5ba,mutant check alone on the 16-lane base (signoff run --only mutants; 5 min 22 s at 4 jobs; all 28 of 30 with survivors 15 and 19; control 18 of 20 with survivors 101 and 102; mutants 96 and 108 proved equivalent and replaced; none set aside),not run,not run,not run,not run,not run,not run,not run,not run
signoff16_wide_release,2026-12-23,137d5ba,final of the low-row derivative (release run with --release and the outline goal SIGNOFF PASS 29 passed; goals 8 of 8 with die area 39131.77 against 39132; record 21 of 21; mutants at the release bars 27 of 30 and 18 of 20; drop 1.55%),52.8,0.0,11.4,0,0,13112.1,54.33,56.06
feed_shift_13p2_63p2,2026-12-23,0a0c773,sign-off drop check alone on the release layout with the feed rows at 13.2 and 63.2 um (pipe offset -5.9 um; FAIL drop 2.25% VDD and 2.22% VSS),not run,not run,not run,not run,not run,not run,not run,not run
feed_shift_29p9_79p9,2026-12-23,0a0c773,sign-off drop check alone on the release layout with the feed rows at 29.9 and 79.9 um (pipe offset +10.8 um; pass drop 0.96%),not run,not run,not run,not run,not run,not run,not run,not run
feed_shift_51p0_101p0,2026-12-23,0a0c773,sign-off drop check alone on the release layout with the feed rows at 51.0 and 101.0 um (pipe offset +31.9 um; pass drop 1.08%),not run,not run,not run,not run,not run,not run,not run,not run
feed_shift_8p3_58p3_108p3,2026-12-23,0a0c773,sign-off drop check alone on the release layout with the feed rows at 8.3 and 58.3 and 108.3 um (pipe offset -10.8 um; pass drop 0.84%),not run,not run,not run,not run,not run,not run,not run,not run
feed_shift_69p1,2026-12-23,0a0c773,sign-off drop check alone on the release layout with the feed row at 69.1 um alone (the row at 19.1 lost; FAIL drop 2.19% VDD),not run,not run,not run,not run,not run,not run,not run,not run
signoff_release14_clean,2026-12-23,5a9ea03,final of all five blocks from a clean clone of the release commit (make signoff 2 h 1 min; 29 / 29 / 30 / 29 / 29 passed and all SIGNOFF PASS; own checks 12/13/14/14/15; release hashes 9 of 9 OK; bad case rejected; low-row final DEF equal to release 1.4's),52.8 (low-row),0.0 (low-row),11.4 (low-row),0,0,13112.1 (low-row),54.33 (low-row),56.06 (low-row)
