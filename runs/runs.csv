stage,revision,commit,wns_ps,tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,notes
place,base,d1b01d0,-105.6,-6800,,,,,first placement; SRAM read through the count update and quantizer
place,final,d1b01d0,-137.6,-5500,,,,,first placement; grant count into the GRANTS counter
place,base,f106124,-68.3,-1285.8,,,,,quantizer moved to write-back; forwarding compare and ripple count update
place,final,f106124,-308.5,-9980.1,,,,,same path as base with a worse structure
place,base,9c8abc2,-35.1,-183.9,,,,,forwarding registered and prefix count update; ERRORS counter
place,final,9c8abc2,-179.2,-3421.6,,,,,dropped-notice count into the ERRORS counter
place,base,196864a,-46.6,-665.9,,,,,crossbar valid through the inverse; ahb_hrdata gating
place,final,196864a,-32.6,-157.2,,,,,ERRORS count registered and limit mark decided a cycle ahead
place,base,344c8c4,1.8,0.0,,,,,ahb_hrdata from its register; crossbar valid from input readiness
place,final,344c8c4,-19.3,-435.4,,,,,GRANTS counter add; compare finalists
cts,base,3eb8d7b,4.7,0.0,5.4,,,13359.9,SS and FF corners; port buffers; SRAM clocks on the register tree; port registers within 17.7 ps of the mean
groute,base,3eb8d7b,18.5,0.0,7.0,0,,13366.0,setup repaired to 15 ps; 4843 reserve tracks used over the east SRAM column
route,base,3eb8d7b,25.3,0.0,5.7,0,0,13366.0,extracted; filled and merged to GDS
signoff,base,3eb8d7b,31.5,0.0,5.5,,,,slack and electrical pass; worst u_walk.partial[15] to u_walk.total_hold[2]
cts,final,3eb8d7b,-0.8,-1.4,5.0,,,14484.5,SS and FF corners; port buffers; SRAM clocks on the register tree; port registers within 10.8 ps of the mean
groute,final,3eb8d7b,2.6,0.0,6.7,0,,14480.1,setup repaired to 15 ps; 4784 reserve tracks used over the east SRAM column
route,final,3eb8d7b,26.1,0.0,5.7,0,0,14480.1,extracted; filled and merged to GDS
signoff,final,3eb8d7b,35.4,0.0,5.4,,,,slack and electrical pass; worst u_walk.partial[43] to u_walk.total_hold[0]
signoff,base,70b7af3,31.5,0,5.5,0,28 rules,13366,whole sign-off: FAIL on structure ir drc lvs goals record (see first_signoff.rst)
signoff,final,c29e5f2,,,,,0,,--only ir drc lvs: ir 2.69% VDD 2.72% VSS; drc and lvs pass
signoff,base,c29e5f2,,,,,,,--only ir: 2.69% VDD 2.72% VSS
cts,base,0cf5c7c,4.9,0.0,5.4,,,13315.3,layout again from committed files (inputs as e17b0e3); 8 threads
groute,base,0cf5c7c,14.9,0.0,6.5,0,,13441.1,5136 reserve tracks used; all edges within raw capacity
route,base,0cf5c7c,31.0,0.0,6.2,0,0,13441.1,extracted; 9_finish 33.9 ps; GDS merged
cts,final,0cf5c7c,1.3,0.0,5.1,,,14407.7,layout again from committed files (inputs as e17b0e3); 8 threads
groute,final,0cf5c7c,0.8,0.0,7.2,0,,14541.6,4542 reserve tracks used; all edges within raw capacity
route,final,0cf5c7c,32.5,0.0,4.4,0,0,14541.6,extracted; 9_finish 32.5 ps; GDS merged
signoff,final,0cf5c7c,38.6,0.0,4.1,,0,14541.6,whole sign-off: every check passed; FAIL on the stale record row of signoff/pending only
signoff,base,3294b00,47.0,0.0,5.9,,0,13441.1,whole sign-off: SIGNOFF PASS
signoff,final,7805445,38.6,0.0,4.1,,0,14541.6,whole sign-off: SIGNOFF PASS; same layout as at 0cf5c7c
signoff,base,e7bca12,,,,,0,,--only drc --seed 2: another 57 windows; pass
signoff,final,e7bca12,,,,,0,,--only drc --seed 2: another 57 windows; pass
groute,base,trial,-123.9,-1107.9,6.4,0,,13525.6,8 x 8 um access patch trial with the tree of b9029b0; 491 tracks of overflow left to the incremental reroute
groute,final,trial,-2.8,-2.8,7.2,0,,14635.5,8 x 8 um access patch trial with the tree of b9029b0
route,base,trial,,,,0,10,13525.6,8 x 8 um trial: 10 shorts of the straps with the access obstructions
route,final,trial,,,,0,10,14635.5,8 x 8 um trial: 10 shorts of the straps with the access obstructions
groute,base,trial,-3.4,-38.8,5.1,0,,13484.2,4 x 4 um access patch barring signal nets only; tree of b9029b0 (aim 50 ps)
route,base,trial,33.4,0.0,5.9,0,0,13484.2,4 x 4 um access patch; tree of b9029b0; clock slew 45.9 ps raw at TT
groute,final,trial,5.4,0.0,7.3,0,,14480.3,4 x 4 um access patch barring signal nets only; tree of b9029b0 (aim 50 ps)
route,final,trial,31.3,0.0,6.4,0,0,14480.3,4 x 4 um access patch; tree of b9029b0; clock slew 40.6 ps raw at TT
cts,base,d4203c8,5.4,0.0,5.4,,,13485.0,tree aimed at 35 ps: latency 294.2 to 304.2 ps and skew 9.9 ps (SS estimate); 7 threads
groute,base,d4203c8,5.8,0.0,4.8,0,,13639.9,
route,base,d4203c8,23.5,0.0,6.6,0,0,13639.9,9_finish figure; sign-off --only slack: +23.5 ps setup and +5.9 ps hold
cts,final,d4203c8,2.2,0.0,5.4,,,14639.1,tree aimed at 35 ps: latency 299.0 to 316.9 ps and skew 17.9 ps (SS estimate); 7 threads
groute,final,d4203c8,-0.1,-0.1,6.7,0,,14789.4,
route,final,d4203c8,10.5,0.0,5.3,0,0,14789.4,9_finish figure; sign-off --only slack: +14.9 ps setup and +5.1 ps hold
signoff,final,d4203c8,14.9,0.0,5.1,,0,14789.4,make signoff: 28 checks passed; FAIL on record only (setup 14.9 ps against the recorded 38.6 ps)
signoff,final,168472e,14.9,0.0,5.1,,0,14789.4,make signoff after the renewed record: SIGNOFF PASS (29 passed); clock slew 27.1 ps
signoff,base,168472e,23.5,0.0,5.9,,0,13639.9,make signoff: SIGNOFF PASS (29 passed); clock slew 36.0 ps
signoff,final,3eb5251,14.9,0.0,5.1,,0,14789.4,release run (make signoff RELEASE=1 in a clean clone): SIGNOFF PASS with --release (29 passed); layouts and views identical to 168472e
signoff,base,3eb5251,23.5,0.0,5.9,,0,13639.9,release run (make signoff RELEASE=1 in a clean clone): SIGNOFF PASS with --release (29 passed); layouts and views identical to 168472e
finish,base,3eb5251,,,,,,,release 1.0 rebuilt; 10598 hold buffers counted by check_hold_buffers.py (bound 5299 fails)
finish,final,3eb5251,,,,,,,release 1.0 rebuilt; 12566 hold buffers counted by check_hold_buffers.py (bound 6283 fails)
finish,final,53dd022+,21.4,0.0,9.2,,,14586.2,attempt A: scan chains ordered along the tree after CTS (working tree); 9716 hold buffers; flow slack at 9_finish
finish,final,53dd022+,7.3,0.0,6.9,,,14399.5,attempt B: A and SRAM clock buffer one level above its leaf; 7506 hold buffers
finish,base,53dd022+,23.8,0.0,6.8,,,13195.3,attempt B: A and SRAM clock buffer one level above its leaf; 5660 hold buffers
finish,final,53dd022+,6.7,0.0,5.1,,,14326.1,attempt C: B and hold repaired only where an end misses the margin; 6002 hold buffers; setup fell at in_valid[28] to pin_notice[0]
finish,base,53dd022+,26.5,0.0,3.5,,,13110.0,attempt C: B and hold repaired only where an end misses the margin; 4498 hold buffers
finish,final,53dd022+,23.8,0.0,-2.2,,,14026.2,attempt D: C with the SRAM clock buffer two levels above its leaf; 3021 hold buffers; hold missed at port registers once routed
finish,base,53dd022+,21.3,0.0,1.3,,,12971.4,attempt D: C with the SRAM clock buffer two levels above its leaf; 2447 hold buffers
eco,final,53dd022+,23.8,0.0,4.9,,0,14029.9,attempt E: D and 10_eco repairing hold to 5 ps on its own extraction; 3070 hold buffers
eco,base,53dd022+,21.3,0.0,5.2,,0,12972.5,attempt E: D and 10_eco repairing hold to 5 ps on its own extraction; 2463 hold buffers; setup under 1.0's +23.5
eco,final,53dd022+,13.0,0.0,7.1,,0,14048.1,attempt F: E with setup repaired to 25 ps at global route and hold to 7 ps in 10_eco; final lost 11 ps at its port paths; rejected
eco,base,53dd022+,26.0,0.0,7.1,,0,12996.0,attempt F: E with setup repaired to 25 ps at global route and hold to 7 ps in 10_eco; rejected with the final revision
eco,final,ed6820b,25.2,0.0,7.0,,0,14033.1,attempt G: E with 10_eco repairing setup to 25 ps and hold to 7 ps; 3110 hold buffers and 1181 clock buffers
eco,base,ed6820b,25.2,0.0,7.0,,0,12975.5,attempt G: E with 10_eco repairing setup to 25 ps and hold to 7 ps; 2502 hold buffers and 1425 clock buffers
eco,final,ed6820b+,25.1,0.0,7.2,,0,14028.9,attempt H: slew aim 50 ps and BUFx16f at leaves over 45 ps estimated at SS (4 threads); 1051 clock buffers and 4183 hold buffers; setup +14.4 before 10_eco; not made
eco,base,ed6820b+,25.3,0.0,7.5,,0,12928.9,attempt H: slew aim 50 ps and BUFx16f at leaves over 45 ps estimated at SS (4 threads); 716 clock buffers and 3615 hold buffers; setup +14.1 before 10_eco; not made
signoff,final,643b335,32.5,0.0,5.8,,0,14033.1,first release run (make signoff RELEASE=1 in a clone under /var/cache): SIGNOFF FAIL on record only (signoff.csv held 1.0 figures); lock not compared; base run stopped
signoff,final,6107950,32.5,0.0,5.8,,0,14033.1,release run (make signoff RELEASE=1 in a clean clone): SIGNOFF PASS with --release (29 passed); layouts identical to ed6820b
signoff,base,6107950,40.6,0.0,5.6,,0,12975.5,release run (make signoff RELEASE=1 in a clean clone): SIGNOFF PASS with --release (29 passed); layouts identical to ed6820b
error_inputs,base,1da3091+,8.4,,-11.3,,0,,run 1 before repair: decode at the request flops and an LVT OR2 into read_word; the setup repair resized 6 cells and moved one; stopped
error_inputs,base,1da3091+,25.3,0.0,-11.1,,0,,run 2 before repair: address taps beside their flops and an SLVT OR2; the hold repair upsized and moved one hold buffer; stopped
error_inputs,base,1da3091+,25.3,0.0,7.1,,0,13019.1,run 3: repair with every start cell held; 289 cells added; 578 nets by the stage
error_inputs,final,1da3091+,22.2,0.0,7.1,,0,14084.1,run 3: setup +8.0 ps after routing on served to mark_ahead through a far scan link; 353 cells added
error_inputs,base,932b398+,25.3,0.0,7.1,,0,13018.9,run 4: least-detour stitching and reset and scan enable nets by slack; 285 cells; sign-off: 973 nets routed again and 30 slew misses
error_inputs,final,932b398+,24.0,0.0,7.1,,0,14080.1,run 4: 326 cells; sign-off: 1093 nets routed again
error_inputs,final,932b398+,24.0,0.0,7.1,,0,14082.9,run 6: BUFx4 behind far error_seen flops; 354 cells; sign-off: 1106 nets routed again (bound 1100)
error_inputs,final,3f1e737+,23.6,0.0,7.1,,0,14082.2,run 7: SDFHx4 far seen flops and wires 2 um from the change held; 326 cells; 826 nets by the DEFs
error_inputs,final,a149ea9+,-63.9,-133.4,7.1,,0,14082.2,run 9: drop flags in the reference's adder order without buffers; not kept
error_inputs,base,450bdd2,25.6,0.0,7.2,,0,13022.8,run 10: adder order and flag buffers; whole sign-off PASS: setup +34.0 and hold +4.9 ps; 315 cells; 860 nets
error_inputs,final,450bdd2,21.5,0.0,7.1,,0,14085.3,run 10: adder order and flag buffers; whole sign-off PASS: setup +26.7 and hold +5.5 ps; 356 cells; 830 nets
error_inputs,base,450bdd2+,25.8,0.0,7.7,,0,13035.0,run 11: critical nets held and hold repaired to 9 ps; 481 cells added; not kept
error_inputs,base,450bdd2+,20.2,0.0,6.8,,0,13023.8,run 11: a BUFx2 on each write data input; sign-off setup +19.0 and hold +4.6 ps; not kept
signoff,final,1fc6748,26.7,0.0,5.5,,0,14085.3,release run of 1.2 (make signoff RELEASE=1 in a clean clone): ECO configuration SIGNOFF PASS with --release (30 passed); DEFs identical to 450bdd2
signoff,base,1fc6748,34.0,0.0,4.9,,0,13022.8,release run of 1.2 (make signoff RELEASE=1 in a clean clone): ECO configuration SIGNOFF PASS with --release (30 passed); DEFs identical to 450bdd2
eco,base,c7c7fcb,28.7,0.0,7.2,,0,12952.5,release 1.3 RTL without spares; flow of 1.2; 2908 hold and 1177 clock buffers
eco,final,c7c7fcb,29.3,0.0,7.1,,0,14159.2,release 1.3 RTL without spares; flow of 1.2
eco,base,a767393+,32.5,0.0,7.1,,0,13094.2,54 spare clusters with the north-east unsampled; 2562 hold and 1349 clock buffers; sign-off slack +45.6 and hold +5.3 ps
eco,final,a767393+,27.0,0.0,7.1,,0,14239.9,54 spare clusters with the north-east unsampled; 2961 hold and 1291 clock buffers
eco,base,7462309,32.8,0.0,7.1,,0,13038.6,60 spare clusters; 2856 hold and 1147 clock buffers; whole sign-off: all layout checks pass (bench mid-edit)
eco,final,7462309,22.7,0.0,7.2,,0,14276.2,60 spare clusters; 4083 hold and 1327 clock buffers
eco,final,74a80da+,25.8,0.0,7.1,,0,14233.9,E1: gate inputs timed alone; 3348 hold and 1327 clock buffers; latency 303.9-318.8 ps
eco,final,74a80da+,44.9,0.0,7.1,,0,14309.7,E2: E1 and tree aim 40 ps; 2606 hold and 1313 clock buffers; latency 281.5-291.8 ps
eco,final,74a80da+,25.6,0.0,7.3,,0,14190.2,E5: E2 and skew limit 50 ps (32 ps gave the same); 3442 hold and 1160 clock buffers; latency 241.6-262.0 ps
eco,final,74a80da+,25.2,0.0,7.1,,0,14223.3,E7: E2 and tree aim 45 ps; 2893 hold and 938 clock buffers; latency 320.3-333.3 ps
eco,final,74a80da+,25.9,0.0,7.1,,0,14199.1,E10: E7 built without the data paths; 2872 hold and 975 clock buffers; latency 259.8-275.1 ps
eco,base,74a80da+,26.6,0.0,7.1,,0,13155.7,E9: E2 on the base revision; 2574 hold and 1255 clock buffers; latency 308.9-318.3 ps
eco,base,74a80da+,28.7,0.0,7.2,,0,13031.4,E12: E7 on the base revision; 2048 hold and 1008 clock buffers; latency 247.1-273.0 ps
eco,base,74a80da+,33.6,0.0,7.2,,0,13153.1,E11: E10 on the base revision; 3892 hold and 765 clock buffers; latency 282.2-301.1 ps
eco,base,bdc018c+,36.3,0.0,7.2,,0,12866.0,F1: aim 45 ps; scan_en held in the tree and setup repairs; setup repaired to 36 ps; 2011 hold and 1163 clock buffers; latency 282.4-295.9 ps
eco,final,bdc018c+,27.6,0.0,7.1,,0,14123.7,F1: as base; 3048 hold and 1355 clock buffers; latency 263.0-276.3 ps
eco,final,bdc018c+,34.3,0.0,7.1,,0,14037.4,F2: F1 and the final revision's tree built without the data paths; 2706 hold and 1184 clock buffers; latency 275.8-289.9 ps (skew limit 30 ps gave the same)
eco,final,bdc018c+,31.2,0.0,7.1,,0,13909.0,F3: F2 and tree aim 48 ps; 1638 hold and 888 clock buffers; latency 252.1-268.0 ps
eco,base,a80aba4,35.7,0.0,7.0,,0,12815.0,F5 flow: aim 48 ps; 1941 hold and 919 clock buffers
eco,final,a80aba4,31.2,0.0,7.1,,0,13909.0,F3 flow: 1638 hold and 888 clock buffers; sign-off setup +33.9 and hold +4.6 ps (SRAM write data)
eco,base,d5a714e,35.9,0.0,7.2,,0,12819.9,SRAM hold repaired 5 ps further; 2007 hold and 919 clock buffers; sign-off setup +41.4 and hold +6.0 ps; power 284.26 mW
eco,final,d5a714e,31.3,0.0,7.1,,0,13920.4,SRAM hold repaired 5 ps further; 1792 hold and 888 clock buffers; sign-off setup +33.9 and hold +6.0 ps; power 286.47 mW
place,final,20f6383,-45.7,-187.7,,,,,walk scored from unmasked weights (128 flops more); 87254 synthesized cells
eco,final,20f6383,36.4,0.0,7.1,,0,14119.7,walk scored from unmasked weights; 2951 hold and 1180 clock buffers; sign-off setup +43.2 and hold +5.7 ps; power 287.50 mW
signoff,final,77541bb,43.2,0.0,5.7,,0,14119.7,release run of 1.3 (make signoff RELEASE=1 in a clean clone): SIGNOFF PASS with --release (29 passed); DEF identical to 20f6383
signoff,base,77541bb,41.4,0.0,6.0,,0,12819.9,release run of 1.3 (make signoff RELEASE=1 in a clean clone): SIGNOFF PASS with --release (29 passed); DEF identical to 246d6dc and d5a714e
