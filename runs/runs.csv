run,commit,stage,synth_cells,placed_cells,cell_area_um2,wns_ps,tns_ps,hold_ps,overflow,drc,note
01,,synthesis,167961,,,-1099,,,,,estimate at synthesis; units then synthesized alone
02,,placement,175963,194775,30074,-605.6,-1393907,,,,first placement; tokenizer paths worst
03,d5fc4a3,placement,148678,163155,25995,-171.2,-70804,,,,units reworked for size; drain and tokenizer paths worst
04,b557366,placement,160729,171764,28382,-148.1,-18038,,,,timing rework of every unit
04r,b557366,placement with setup repair,160729,173211,28494,-49.3,-6042,,,,setup repair stage added after detailed placement
05,0fc4f1f,placement with setup repair,161128,174325,28663,-107.8,-20089,,,,dispatcher scope loop worst; placement noise 50-80 ps
06,,detailed routing,,,,,,,,1844,first detailed routing; register-file pin edges off the M5 track phase
07,04aa8fe,routed and ECO,167893,200382,31603,1.3,0,4.2,1499,0,first GDS (placed_cells: logic cells at the end); sign-off cut short (scan-enable slew and names; port and shift reset slack)
08,dbfacb4,routed and ECO,167957,198418,31602,14.0,0,5.4,1163,0,clean rebuild to GDS; scan-enable tree by place; 10 ps routed setup margin
09,4967a59,routed and ECO; whole sign-off,167957,198418,31602,14.0,0,5.4,1163,0,clean rebuild (same netlist and DEF as run 08); sign-off FAIL on rtl only (setup +20.3 ps hold +4.8 ps; IR 2.82%)
10,75c5487,routed and ECO; sign-off checks alone,168044,197544,31572,22.7,0,3.9,1482,0,"rtl passes (59a5cfb); SRAM clock gates through the tree; scan-enable tree dont-touch; feed points every strap: power 101.6 mW, IR 1.42%, slack, electrical and grid pass"
11,d1a5a83,routed and ECO; make signoff from a clean checkout,168044,197544,31572,22.7,0,3.9,1482,0,"release 1.0: SIGNOFF OPEN, 28 checks pass, goal open at 16.79 bytes a cycle (setup +31.8 ps, hold +3.7 ps; 101.6 mW; IR 1.42%); all own checks pass"
12,bd9f6cc,routed and ECO (flow),208298,249337,39756,8.3,0,4.7,2394,0,"throughput change, design 3 of three: 29.965 bytes a cycle on the workload (16.79 before); 67.33% starting utilization in the outline of the RTL freeze, 78.20% after routing"
13,f16c01b,routed and ECO; make signoff from a clean checkout (stopped at landing),208298,249337,39756,8.3,0,4.7,2394,0,"throughput design: 22 sign-off checks pass (setup +12.9 ps, hold +3.5 ps; 108.0 mW; IR 1.53%), electrical fails (scan-enable slew, one port buffer), routing check unfinished at landing; own checks pass"
14,d8b41ea,routed and ECO; make signoff from a clean checkout,208298,252816,40157,10.4,0,4.6,2354,0,"electrical fixed in the layout scripts (port buffers kept, scan-enable tree BUFx12f above the first level): SIGNOFF OPEN, 28 checks pass, goal open at 29.965 (setup +15.5 ps, hold +3.9 ps; 109.3 mW; IR 1.53%); own checks and CI pass"
15,3c63b0d,routed and ECO; make signoff from a clean checkout,213247,255752,40931,9.6,0,5.5,4059,0,"assembler queue of sixteen fields: 30.03 bytes a cycle on the workload; SIGNOFF PASS, 29 checks pass, both goals met (setup +16.4 ps, hold +5.2 ps; 108.8 mW; IR 1.70%); 68.65% starting utilization, 79.90% after routing; own checks and CI pass"
17,e0dd43b,measurement synthesis (make measure-area),214817,,,,,,,,"area by unit, register group and purpose before the area attempts: 47,315 um2, flops 48% of logic area, AND-OR 31%; mapping for area alone -1.1%, constant registers -0.5%; no unread flop"
16,bc9f9cd,routed and ECO; sign-off rtl check alone,214817,250895,40699,6.0,0,0.5,2901,0,"registers of unpacked arrays loaded element by element: sign-off's RTL comparison passes every item in 34 min (was 1,676 unpaired registers in a clean re-run of release 1.3); one unpaired bit (array_count[4]) left, fixed in the next commit"
18,b016185,synthesis and global route (attempt 1),209680,230103,37831,-5.2,-9.4,4.7,3179,,"area attempt 1, storage by what its readers need (join one offset an item, queue child schema in the payload, body count formed, 6-bit parent step): -926 um2, 67.50% at the floorplan; bench figures unchanged"
19,c22fbf4,routed and ECO (attempts 1 and 2),204103,247917,39669,6.6,0,5.2,2797,0,"area attempt 2, hold multiplexers replaced by 73 clock gates: -587 um2 alone (67.99%); with attempt 1 -1,440 um2 and 66.76% at the floorplan, 78.08% after routing; bench figures and port digests unchanged"
20,562acf7,synthesis (attempt 3 on attempts 1 and 2),198133,,,,,,,,"area attempt 3, the item picker's beats as lists of up to 12 events: -995 um2 and -2,357 flip-flops on top of attempts 1 and 2; workload unchanged"
21,562acf7,routed and ECO (three area attempts),198133,243069,38547,0.1,0,1.3,2408,0,"three area attempts laid out: 65.32% at the floorplan, 76.45% after routing; ECO with the kit's delay cells (36 router opens without them); own checks, mutants and coverage pass; no whole sign-off"
22,7182db9,routed and ECO (release 1.4),198017,247290,38763,8.0,0,0.6,3371,0,"the dispatcher's level count after a cut inside an array and the output counters at the pins; the s_axis and core scan inputs repaired for hold against a neighbour 36 ps before the mean arrival, so the view check passes every row; 65.21% at the floorplan, 76.77% after routing; workload mix 29.797 over 1,000 messages; whole sign-off from a clean checkout"
23,1c7143c,routed and ECO (branch attempt-line48),197509,238119,38235,10.4,0,0.5,2201,0,"the assembler's line of 48 bytes in objects: workload mix 30.365 over 1,000 messages (29.797 before); laid out with the scripts of fa2afa3; not released"
24,f8a6307,routed and ECO (48-byte line and scan-enable pairs),197509,247335,38739,10.3,0,6.1,2352,0,"the assembler's line of 48 bytes merged (workload mix 30.365) and the scan-enable tree of pairs above the level of four; 65.21% at the floorplan, 76.73% after routing; sign-off's electrical check alone passes (worst slew 0.313 ns); view check, equivalence, scan and reset runs pass; no whole sign-off"
25,3740433,routed and ECO (release 1.4),197509,247335,38739,10.3,0,6.1,2352,0,"release 1.4: make signoff from a clean checkout of the sources of run 24 (documents only after f8a6307) gives SIGNOFF PASS with 29 checks (setup +8.7 ps, hold +6.5 ps, 95.0 mW, 1.52% static drop) and all 8 own checks; flow figures and views equal to run 24"
