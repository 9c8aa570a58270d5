run,date,commit or note,stage reached,setup wns core_clk ps,setup tns core_clk ps,hold wns ps,overflow tracks,drc,cell area um2,placed cells,utilization pct
001,2026-12-23,1a214de with OQ_DEPTH 8,place,-214.9,-11747,,,,22499,,69.0
002,2026-12-23,8c4e6a1,place,-133.5,-2790,,,,18350,,68.0
003,2026-12-23,8c4e6a1 with leaf latency behind the gates,place,40.3,0,,,,18161,117270,67.6
004a,2026-12-23,8c4e6a1 with RTL in progress and free placement,place,56.0,0,-5.6,19257,,18222,118731,67.7
004b,2026-12-23,as 004a with crossbar and egress fences,place,52.9,0,-3.7,74932,,18331,120259,67.9
004c,2026-12-23,as 004a with egress fences alone,place,43.5,0,-8.1,42644,,18283,119607,67.8
005a,2026-12-23,f78a07b with RTL in progress,place,61.9,0,-14.8,9705,,18536,120835,67.9
005,2026-12-23,as 005a with port and scan input buffers,place,54.1,0,1.2,12604,,18517,121143,67.9
006,2026-12-24,88fb466 (RTL of 9b98f80),place,49.2,0,0.8,,,18178,117739,67.6
007,2026-12-24,96d9b4b,route,-26.4,-172.4,-9.0,,0,19994,137589,70.7
008,2026-12-24,CI on a clean clone of 96d9b4b,route,-26.4,-172.4,-9.0,,0,19994,137589,70.7
009,2026-12-24,whole sign-off of the layout of run 007,signoff,-43.1,-364.2,-16.2,,0,19994,137589,70.7
010a,2026-12-24,layout of run 007 with the ECO stage,eco,-40.0,-370.4,9.8,,0,20063,138472,70.8
010b,2026-12-24,two-level regional trees with the ECO stage,eco,-3.1,-4.5,9.8,,0,20200,139646,71.0
010c,2026-12-24,as 010b with middle buffers balanced in the ECO stage,eco,-19.5,-196.3,5.6,,0,20231,140004,71.1
010d,2026-12-24,as 010c with haul repeaters and SLVT enable drivers,eco,-24.9,-137.7,9.2,,0,20166,139166,70.9
010e,2026-12-24,as 010d with SLVT regional gates,eco,1.0,0,10.0,,0,20181,139043,71.0
011,2026-12-24,a5293f9,eco,3.3,0,9.8,,0,20194,139124,71.0
012,2026-12-24,whole sign-off of the layout of run 011,signoff,4.3,0,9.6,,0,20194,139124,71.0
013,2026-12-24,476b4ad with whole sign-off (pass; sign-off setup +5.7 ps),signoff,3.3,0,9.8,,0,20195,139140,71.0
014,2026-12-24,CI on a clean clone of 3b657f7,eco,3.3,0,9.8,,0,20195,139140,71.0
015,2026-12-24,9b39cd1 SLVT clock tree on the placement of run 013 (step 3),eco,25.4,0,5.7,,0,19342,127956,69.6
016,2026-12-24,520ac63 with whole sign-off (pass; sign-off setup +32.6 ps hold +4.0 ps),signoff,25.4,0,5.7,,0,19342,127957,69.6
017,2026-12-24,CI on a clean clone of 135f3ee,eco,25.4,0,5.7,,0,19342,127957,69.6
018,2026-12-24,release 1.0: 8cbd721 from a fresh clone with whole sign-off under --release (pass; sign-off setup +32.6 ps hold +4.0 ps),signoff,25.4,0,5.7,,0,19342,127957,69.6
019,2026-12-24,CI on a clean clone of f624408 (9 of 9 steps in 3518 s),eco,25.4,0,5.7,,0,19342,127957,69.6
020,2026-12-25,tree trials A to L from the placement of 8cbd721; trial H (release tree with the port hold margin) kept,eco,25.4,0,8.4,,0,19350,128050,69.6
021,2026-12-25,release 1.1: e89f175 from a fresh clone with whole sign-off under --release (pass; sign-off setup +33.4 ps hold +6.8 ps),signoff,25.4,0,8.4,,0,19350,128050,69.6
022,2026-12-25,CI on a clean clone of e89f175 (35 of 35 steps in 897 s),eco,25.4,0,8.4,,0,19350,128050,69.6
023,2026-12-25,revision 2 ECO on the routed layout of e89f175 (770 registers; 3519 cells added and 3044 removed; no clock wire moved),rev2-finish,25.4,0,9.2,,0,19388,128524,69.7
024,2026-12-25,release 1.2: 2864a91 from a fresh clone; revision 1 sign-off pass; revision 2 sign-off killed by memory side by side and run alone,signoff,25.4,0,9.2,,0,19388,128524,69.7
025,2026-12-25,CI on a clean clone of 2ed8883 beside a whole sign-off (49 of 49 steps in 2551 s),rev2-finish,25.4,0,9.2,,0,19388,128524,69.7
026,2026-12-25,profile of revision 2 (639b14a) at the 1.2 GHz grade's constraints; 397 ends fail setup at SS; the layout closes at 885 ps,profile,-50.6,-4277,9.5,,0,19388,128526,69.7
027,2026-12-25,1.2 GHz grade: timing ECO on revision 2 (1628 LVT cells swapped to SLVT; 4 resized; 2 added; none moved),grade-finish,5.0,0,9.2,,0,19388,128528,69.7
028,2026-12-25,revision 2 rebuilt with the ECO route kept out of the clock rule spacing (639b14a; DRT-9801 from 1 place to 0; 3520 cells added and 3044 removed; no clock wire moved),rev2-finish,25.4,0,9.2,,0,19388,128526,69.7
029,2026-12-25,whole sign-off of the 1.2 GHz grade on fac8ba7 with --record: SIGNOFF PASS (29 checks; setup +13.7 ps at SS; hold +5.6 ps at FF),signoff,13.7,0,5.6,,0,19388,128528,69.7
030,2026-12-25,CI alone on a clean clone of 6c2c336 (62 of 62 steps in 1978 s),grade-finish,5.0,0,9.2,,0,19388,128528,69.7
031,2026-12-25,whole sign-off of revision 2 rebuilt with the router's keep-out on f893e10 with --record: SIGNOFF PASS (29 checks; setup +33.6 ps; hold +5.6 ps at FF),signoff,25.4,0,5.6,,0,19388,128526,69.7
032,2026-12-26,release 1.3: b6ac552 from a fresh clone; one make signoff --release gave SIGNOFF PASS for revision 1 (29 checks) revision 2 (30) and the 1.2 GHz grade (30) with exit 0 in 4 h 41 min (grade sign-off setup +13.7 ps hold +5.6 ps; revision 2 +33.6 ps and +5.6 ps); make views passed,signoff,5.0,0,9.2,,0,19388,128528,69.7
033,2026-12-26,CI alone on a clean clone of f0c0786 with the power check's runs side by side (62 of 62 steps in 2108 s; power checks 323 to 362 s against 427 to 523 s in run 030; other steps 11 to 37% slower than in run 030),grade-finish,5.0,0,9.2,,0,19388,128528,69.7
034,2026-12-26,port repairs of revision 2 (eco/port_repair.patch at 9deeaf7): each new test fails on release 1.3's RTL and all twelve runs pass on the repaired RTL in both simulators; gap rule lateness at most 11 cycles,bench,,,,,,,,
035,2026-12-26,revision 2 laid out anew at c3f4b1e with a second SRAM clock buffer and the ECO balance to the 90th percentile and 80 um tap groups; skew over every sink 41.1 ps at SS; clock slew 59.3 ps; grade ECO +4.7 ps (104 added and 1227 changed in place),final,41.1,0,9.8,,0,20667,135091,70.4
036,2026-12-26,whole sign-off of revision 2's new layout on c65f6f9 with --record beside the CI rehearsal: SIGNOFF FAIL (26 passed; electrical failed on test_mode's restored port buffer at 398 ps; die goal open and listed; setup +36.1 ps; hold +4.9 ps at FF); the ECO stage's second slew repair mends it,signoff,36.1,0,4.9,,0,20667,135091,70.7
038,2026-12-26,CI on a clean clone of c65f6f9 with CI_THREADS=9 beside the sign-off of run 036 (66 of 66 steps in 3756 s; revision 1's final DEF a4a13fe1),final,41.1,0,9.8,,0,20667,135091,70.4
037,2026-12-26,whole sign-off of the 1.2 GHz grade on revision 2's mended layout (5d17d12) with --record: SIGNOFF OPEN (28 passed; open only the locked die goal; setup +4.8 ps; hold +5.0 ps at FF; frozen 7 of 7); revision 2's electrical check on the mended layout passed 13 of 13,signoff,4.8,0,5.0,,0,20675,135194,70.4
039,2026-12-26,parking of a current source that shows no beat 0 in 16 free cycles (eco/port_repair.patch at 0922fdc and 09824b9): the stopped-sender test fails on the RTL of c365f30 (0 flits) and passes after (43); the short-stop test catches the |park_ready mutant; settling 16 cycles per flit from 8000 cycles after a release of every egress on both RTLs,bench,,,,,,,,
040,2026-12-26,revision 2 laid out again at 0922fdc from the repaired RTL and the grade's ECO on it; die 63438 um2; skew over every sink 37.9 ps at SS; grade +5.7 ps (69 added and 2290 changed in place); 16319 hold buffers,final,11.5,0,10.0,,0,21019,138142,71.0
041,2026-12-26,whole sign-off of revision 2 on the layout of run 040 with --record: SIGNOFF PASS (28 passed; setup +13.8 ps; hold +9.5 ps at FF; die goal 63438 of 63700 um2),signoff,13.8,0,9.5,,0,21019,138142,71.0
042,2026-12-26,whole sign-off of the 1.2 GHz grade on the layout of run 040 with --record: SIGNOFF PASS (29 passed; setup +8.6 ps; hold +9.5 ps at FF; frozen 7 of 7; 69 added and 2290 resized and 256 nets),signoff,8.6,0,9.5,,0,21024,138211,71.2
043,2026-12-26,CI on a clean clone of 9e779b6 with CI_THREADS=9 beside the sign-offs of runs 041 and 042 (66 of 66 steps in 3702 s; final DEFs a4a13fe1 27e8e672 02dcb664 as on the main checkout),final,11.5,0,10.0,,0,21019,138142,71.0
044,2026-12-27,CI alone on a clean clone of 3419dbe with an empty home folder (66 of 66 steps in 2658 s; final DEFs a4a13fe1 27e8e672 02dcb664),final,11.5,0,10.0,,0,21019,138142,71.0
045,2026-12-28,clock slew repaired on the sign-off extractor's parasitics at 57b3a2a: revision 1 7 repeaters (worst tree pin 51.5 ps at SS; final DEF 04ef7543); revision 2 8 repeaters (59.0 ps at SS on the ingress 2 gate's hauls; 79ee903d); grade 80 added and 2443 changed in place (a79c8663); revision 2 skew over every sink 51.7 ps at SS; 16455 hold buffers,final,11.8,0,10.0,,0,21032,138286,71.0
046,2026-12-28,whole sign-off of revision 1 on the layout of run 045 with --record: SIGNOFF PASS (28 passed; setup +31.9 ps; hold +6.1 ps at FF; port skew 27.8 ps),signoff,31.9,0,6.1,,0,19366,128238,69.9
047,2026-12-28,CI on a clean clone of 2baa35d with CI_THREADS=9 beside the sign-offs of runs 046 and 048 (67 of 67 steps in 3787 s; final DEFs 04ef7543 79ee903d a79c8663 as on the main checkout),final,11.8,0,10.0,,0,21032,138286,71.0
048,2026-12-28,whole sign-off of revision 2 on the layout of run 045 with --record: SIGNOFF PASS (28 passed; setup +12.3 ps; hold +9.5 ps at FF; port skew 22.1 ps; die goal 63438 of 63700 um2),signoff,12.3,0,9.5,,0,21032,138286,71.0
049,2026-12-28,whole sign-off of the 1.2 GHz grade on the layout of run 045 with --record: SIGNOFF PASS (29 passed; setup +7.6 ps; hold +9.5 ps at FF; frozen 7 of 7; 80 added and 2443 resized and 261 nets),signoff,7.6,0,9.5,,0,21038,138366,71.2
050,2026-12-28,CI alone on a clean clone of 1e517c0 with an empty home folder: one extraction step per layout (70 of 70 steps in 2529 s; final DEFs 04ef7543 79ee903d a79c8663 as on the main checkout),final,11.8,0,10.0,,0,21032,138286,71.0
051,2026-12-28,clock tree balanced again after the clock slew repair at 92859cc: revision 1 gives back 5 delay buffers (skew over every sink 81.6/66.2/57.2 ps at SS/TT/FF; final DEF 2ac0cedd); revision 2 gives back 5 (39.0 ps at SS; 8c65c920); grade 71 added and 2451 changed in place (c08b44ae); check-clocks-listed fails on 04ef7543 and passes here,final,10.5,0,10.0,,0,21037,138356,71.2
052,2026-12-28,CI on a clean clone of f3d1409 with CI_THREADS=9 beside the sign-off of run 053 (72 of 72 steps in 4284 s; final DEFs 2ac0cedd 8c65c920 c08b44ae as on the main checkout),final,10.5,0,10.0,,0,21037,138356,71.2
053,2026-12-28,whole sign-off of revision 1 on the layout of run 051 with --record: SIGNOFF PASS (28 passed; setup +32.9 ps; hold +6.7 ps at FF; port skew 20.8 ps),signoff,32.9,0,6.7,,0,19364,128215,69.9
054,2026-12-28,whole sign-off of revision 2 on the layout of run 051 with --record: SIGNOFF PASS (28 passed; setup +12.0 ps; hold +9.5 ps at FF; port skew 22.5 ps; die goal 63438 of 63700 um2),signoff,12.0,0,9.5,,0,21037,138356,71.2
055,2026-12-28,whole sign-off of the 1.2 GHz grade on the layout of run 051 with --record: SIGNOFF PASS (29 passed; setup +8.8 ps; hold +9.5 ps at FF; frozen 7 of 7; 71 added and 2451 resized and 241 nets),signoff,8.8,0,9.5,,0,21043,138427,71.2
