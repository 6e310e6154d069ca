run,level,rtl,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,std_area_um2,utilization_pct,record
lane-1,lre_lane,274068a,place,+48.1,0,-6.7,,,34875,4350,,lane_placement.rst
lane-2,lre_lane,ce37a6c,global route,+69.3,0,-7.0,24587,,33543,4173,58.1,lane_placement.rst
lane-3,lre_lane,494e2e9,global route,+92.5,0,-4.8,88,,30420,3698,55.8,lane_placement.rst
top-1,lre_top,018b709,synthesis,,,,,,113482,,,top_size.rst
top-2,lre_top,1be01d6,global route,-30.6,-1163,-3.9,867,,94858,16093,83.6,top_placement.rst
top-3,lre_top,c366219,global route,-91.3,-9898,-1.6,14046,,96272,16161,83.7,top_placement.rst
top-4,lre_top,c366219,global route,-61.9,-3688,+2.2,1030,,94258,16038,,top_placement.rst
top-5,lre_top,92c3dbe,place,-30.4,-840,-5.2,,,95380,16124,,top_placement.rst
lane-4,lre_lane,1d7f42f,clock tree,+13.7,0,+9.3,1157,,,,55.8,clock_tree.rst
lane-5,lre_lane,1d7f42f,global route,-57.3,-887,,0,,,,55.8,clock_tree.rst
lane-6,lre_lane,1d7f42f,detailed route (stopped),-166.5,-901,-337.7,0,15443,,,55.81,clock_tree.rst
top-6,lre_top,1d7f42f,place,-58.3,-773,-3.4,,,94428,16027,,top_layout.rst
top-7,lre_top,1d7f42f,global route,-369.1,-13140,-133.2,0,,,,,top_layout.rst
lane-7,lre_lane,8929d9b,GDS (detailed route bounded to 3 iterations),-40.1,-173.1,-6.0,0,3480,41909,4818,61.13,first_pass.rst
top-8,lre_top,8929d9b,detailed route (stopped in iteration 0),-29.8,-1181,-82.3,0,,,,,first_pass.rst
lane-8,lre_lane,8929d9b,GDS (detailed route bounded to 3 iterations),-20.2,-76.7,-14.5,0,3754,39101,4523,60.25,second_pass.rst
top-9,lre_top,8929d9b,GDS (detailed route bounded to 1 iteration),-301.7,-84800,-57.0,0,77129,111643,,,second_pass.rst
lane-9,lre_lane,8929d9b,GDS (detailed route bounded to 3 iterations),-45.8,-126.1,-33.7,0,3662,35115,4327,58.81,third_pass.rst
lane-10,lre_lane,65b1fa1,detailed route (stopped by the kernel in iteration 2; iteration 1 left 2685),-297.8,,+6.0,0,2685,31040,4228,54.03,fourth_pass.rst
top-10,lre_top,65b1fa1,clock tree (global route stopped),-76.4,-2036.7,-2.15,,,127931,19698,,fourth_pass.rst
lane-11,lre_lane,65b1fa1,global route,-491.4,,-3.91,0,,,,,fifth_pass.rst
lane-12,lre_lane,65b1fa1,global route,+1.21,0,,0,,,,,fifth_pass.rst
top-11,lre_top,65b1fa1,clock tree (stopped),,,,,,,,,fifth_pass.rst
top-12,lre_top,65b1fa1,placement (build lost before the tree),,,,,,,,,fifth_pass.rst
lane-13a,lre_lane,65b1fa1,global route,-53.4,,,0,,,,,sixth_pass.rst
lane-13b,lre_lane,65b1fa1,global route (overflow after 40 extra rounds),,,,,,,,,sixth_pass.rst
lane-13,lre_lane,65b1fa1,detailed route (0 violations); ECO route stopped (DRT-1231),-10.4,-12.5,+2.86,0,0,,,,sixth_pass.rst
top-13,lre_top,65b1fa1,global route,-33.4,-791.3,+0.03,0,,,,,sixth_pass.rst
lane-14,lre_lane,65b1fa1,sign-off (whole run; detailed route and ECO route 0 violations),-4.3,-4.3,-0.04,0,0,29392,4107.4,56.13,seventh_pass.rst
top-14,lre_top,65b1fa1,detailed route stopped in its second iteration (70644 violations after the first),-33.4,-791.3,+0.03,0,,,,,seventh_pass.rst
lane-15,lre_lane,65b1fa1,sign-off (whole run; ECO with clock-leaf split; ECO route 0 violations),-17.2,-291.8,-17.2,0,0,29626,4132.6,56.24,seventh_pass.rst
lane-16,lre_lane,65b1fa1,sign-off (whole run; ECO in two rounds; ECO routes 0 violations),-26.9,-50.5,-0.27,0,0,29668,4136.9,56.26,eighth_pass.rst
top-15,lre_top,65b1fa1,detailed route (12 threads) stopped in its fifth iteration when the machine was shut down (70245/16057/14255/1325 violations after iterations 0 to 3),-31.45,,-3.75,0,,,,,eighth_pass.rst
lane-17,lre_lane,65b1fa1,ECO round 1 route stopped by hand (detailed route 0 violations as lane-16; ECO repair estimate +17.12/+5.35),-17.56,,-0.63,0,0,,,,ninth_pass.rst
top-16,lre_top,65b1fa1,global route,-35.04,-129.3,+0.002,0,,,,,ninth_pass.rst
lane-18,lre_lane,65b1fa1,sign-off (whole run; lane-17's route with its ECO in three rounds; ECO routes 0 violations; SIGNOFF PASS),+15.7,,+2.2,0,0,,4140.0,,tenth_pass.rst
lane-18e,lre_lane,65b1fa1,trial: lane-18's first ECO round with wire estimates for changed nets (69dddea's repair); routed and extracted,-2.91,-9.67,-0.78,0,0,,,,tenth_pass.rst
lane-19,lre_lane,65b1fa1,detailed route (0 violations; as lane-17); ECO not run,-10.4,,,0,0,,,,eleventh_pass.rst
top-17,lre_top,65b1fa1,global route (lane views with early clock-to-output arcs); detailed route ended with the session after 2 iterations (73874/16359 violations),-35.04,-129.3,+0.002,0,,,,,eleventh_pass.rst
lane-20,lre_lane,65b1fa1,sign-off (whole run; ECO in three rounds with wire estimates and bd86971; ECO routes 0 violations; SIGNOFF PASS),+12.96,,+4.0,0,0,,4140.1,,twelfth_pass.rst
top-18,lre_top,65b1fa1,global route (as top-17; placement density 0.65),-35.04,,+0.002,0,,,,,twelfth_pass.rst
top-19,lre_top,65b1fa1,global route (placement density 0.58 with one site of padding a side; 3263 tree hold buffers); detailed route 64596 then 13173 violations after two iterations (top-17: 73874/16359); ended with the session,-120.0,,+0.013,0,,100842,17979,,twelfth_pass.rst
top-20,lre_top,d706a5a,detailed route (lane's reserves of 40% on M2 and 30% on M3 from 38902ba; density 0.58 padded): 57470 10603 8082 436 41 19 13 violations in iterations 0 to 6 and 3 at the bound of 64 (5 h 9 min); no ECO; structure, crossings and gatesim (mbist_fault included) pass on its routed netlist,-55.16,,-3.71,0,3,103437,,,fourteenth_pass.rst
lane-21,lre_lane,e77b002,sign-off (ECO of 676cb0a in three rounds: two output drivers placed beside their pins; make lane-liberty passes at SS/FF/TT); whole signoff run SIGNOFF PASS (28 checks; IR 0.44% VDD),+15.24,,+2.34,0,0,,,,fourteenth_pass.rst
top-20-eco1,lre_top,492f9c3,ECO round 1 on routed top-20 (memory-test result change and timing repair: 33 clock gates later by up to 59.8 ps; 4125 cells and 8140 nets changed; estimate -1.52 setup / -6.32 hold); route stopped at once with DRT-0218 (guides of a new net missed a lane's M6 pin),-70.09,,-23.73,,,,,,fifteenth_pass.rst
top-20-eco2,lre_top,4a7147c,ECO round 1 again with guides up to block pins' layers; same repair; route stopped by hand at 60% of its first iteration with 23734 violations after 32 min,-70.09,,-23.73,,,,,,fifteenth_pass.rst
top-20-eco3,lre_top,bf1ad34,ECO round 1 with the change alone (3 cells and 2 nets at the staging memories' edges; 9 cells and 23 nets touched; no timing repair); detailed route 742 violations after its first iteration (55 min 40 s); stopped by hand at 50% of its second iteration with 694 violations,-70.09,,-23.73,,742,,,,fifteenth_pass.rst
top-20-eco4,lre_top,a078e98,"ECO round 1 with the change alone, routed with every other net held (4 passes of 25, 12, 9 and 9 nets; 53 min); final stage; whole sign-off SIGNOFF FAIL, 21 checks passed (slack, electrical fail; routing, drc, clocks, levels open)",-69.7,-3460,-85.1,,1,,,,sixteenth_pass.rst
lane-22,lre_lane,e77b002,"final (flow of 6c1a386 from an empty build folder; route and ECO in three rounds end with 0 violations; slack is the third round's estimate after repair; whole sign-off not run); make metal-gaps: 63 short-edge gaps in judged rules (19 M1.S.5, 44 M4.S.3)",+16.22,,+3.35,,0,,,,seventeenth_pass.rst
top-21,lre_top,d706a5a,"final (flow of 6c1a386 from an empty build folder; detailed route as top-20, 3 violations at the bound; ECO with the change alone in seven held passes, the last clean; sign-off not run); make metal-gaps: no M3.S.6, 492 short-edge gaps in judged rules (106 M1.S.5, 382 M4.S.3, 4 M5.S.3, lanes included)",,,,,3,,,,seventeenth_pass.rst
