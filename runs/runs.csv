run,commit,stage,wns_ps,tns_ns,hold_ps,overflow,drc,area,cells,note
P1,after d7bf744 (first full RTL; not committed as run),place,-896.7,-170.5,not judged (no clock tree),0 (peak 135% of fill),not routed,core 291.6 x 194.4 um; 53.0%,40881,first full-size placement at SQ_DEPTH 48; repair_design only
P1e,same netlist as P1,place,-606.8,,not judged (no clock tree),145758,not routed,core 291.6 x 194.4 um,40881,east units fenced into the east region; rejected
T0,after 16b75d8 (not committed as run),place,-1947,-771.7,not judged (no clock tree),,not routed,,48029,SQ_DEPTH 64 and setup repair; legalization spread the channel cells
T0a,same netlist as T0,place,-1567,,,,not routed,,48029,legalization alone after repair_design
T0b,same netlist as T0,place,-1298,-669.8,,,not routed,,48029,pin-channel limits raised to 100%
T0c,same netlist as T0,place,-26.6,-0.078,,,not routed,,48029,pin-channel limits lifted for legalization
T1,not committed,failed at check_placement,,,,,not routed,,49439,limits put back after legalization: 10014 cells not in rows
T2,not committed,place,-35.5,-1.045,,,not routed,,48652,RTL pipelining; limits removed before legalization
T3,not committed,place,28.8,0,,,not routed,,48382,fill head registered; adder-form commit pick
T4,8242771,place,39.1,0,not judged (no clock tree),0 (9.1% of die above 100% of fill),not routed,core 293.76 x 196.56 um; 54.1%,48382,setup repair margin 10 ps
C1,1007276,place (CI clean checkout),31.5,0,not judged (no clock tree),0 (9.9% of die above 100% of fill),not routed,core 293.76 x 196.56 um; 54.2%,48322,CI on the RTL with the reset gating fix
K1,after 6a84bfc (clock stage not yet in make ci),cts,1.8,0,9.4 (FF after repair),not routed,not routed,55% utilization,60449,first clock tree: macros 52 ps early at SS and 5 ps at FF; 2979 hold buffers
R1,3e55c92,route and GDS (timing sign-off groups only),25.3 (router's extraction; sign-off setup met),0,-0.85 (sign-off FF; one port path),0 after repair,0 router markers; 0 after fill,56% (32468 um2 with macros),,first routed block; 148 ports without a buffer
K2,placed database of the build before c6c52d8 (scratch folder),cts,5.0,0,9.4 (FF after repair),not routed,not routed,,,macro clocks balanced by insertion delay: leads 35 to 58 ps at SS and 7 to 35 ps at FF; 3402 hold buffers
R2,e8daa9d,whole sign-off run stopped during drc,10.8 (router's extraction; sign-off setup met),0,10.0 (router's extraction; sign-off hold met),0 (73559 tracks at the first global route),0 router markers; drc unfinished,57.5% own check (33218 um2 with macros),72147,slew on the scan-enable tree (1264 pins); rp_wdata[31:16] unread
K3,8242a01 with CTS_MAX_SKEW 20 (scratch folder),final,8.7 (router's extraction),0,10.2 (router's extraction),0,0 router markers,57.4% own check,71186,skew bound 20 ps: 23 ps on estimates but 86.7 ps at SS after routing; not kept
R3,8242a01 (clean checkout),whole sign-off run (make signoff),17.9 (sign-off; functional SS),0,9.2 (sign-off; FF),0 (73559 tracks at the first global route),0 beyond stock classes (126 of 630 windows); 0 router markers,57.5% (cells 10021 um2; macros 22940 um2),72213,sign-off passed 28 checks and failed only record; own misses: utilization and register skew
R3r,8242a01 (the R3 build),whole sign-off run with --record,17.9 (sign-off; functional SS),0,9.2 (sign-off; FF),0,0 beyond stock classes,57.5%,72213,wrote runs/signoff.csv; SIGNOFF PASS with record not applicable
R4,29767e1 (clean checkout),whole sign-off run (make signoff),17.9 (sign-off; functional SS),0,9.2 (sign-off; FF),0 (73559 tracks at the first global route),0 beyond stock classes (126 of 630 windows); 0 router markers,57.5% (cells 10021 um2; macros 22940 um2),72213,SIGNOFF PASS with the record check; own misses: utilization and register skew
N1a,after 3f60312 (scratch folder),global route (stopped),0.7 (clock stage),0,9.5 (clock stage),133655 (first routes),not routed,34121 um2 design area at the tree,92390,hold delay cells freed for all repair: setup repair added 30064 buffers; not kept
P2,before 14ee5b6 with the R4 floorplan (scratch folder),place,-84.2,-0.242,not judged (no clock tree),44 (placement route),not routed,,,written pin order on the R4 floorplan: commit mask and store-data address drawn apart; kept with the 65 um west region of N1b
N1b,after 14ee5b6 (scratch folder),final,40.4 (router's extraction),0,14.2 (router's extraction),37305 (first routes); 92 in round 1,0 router markers,56.8% own check,73462,LVT tree; east region 10.8 um; M6 straps 10.8 um; fill-bus rule; pin order; macro pins out of window (24.1 ps at SS)
S1,placed database of N1b (probes V1 V2 P1 P2),clock tree,-96.8 before repair,-4.437 before repair,not judged,not routed,not routed,,,scan chains ordered by clock leaf: hold cells 1356 to 632 but setup TNS -1.681 to -4.437 ns before repair; not kept
IR1,R4 build,power and IR drop only,,,,,,,,chip grid fed every 43.2 um on each net: 2.72% static drop (R4 grid)
IR2,N1b build,power and IR drop only,,,,,,,,chip grid fed every 21.6 um on each net: 2.47% static drop at 83.3 mW
T56,placed database of N1b,clock tree (probe),-92.2 before repair,-1.734 before repair,,,,,,skew bound 56 ps: macro leads 30 to 82 ps on estimates; not kept
T60,placed database of N1b,clock tree (probe),-85.3 before repair,-1.598 before repair,,,,,,macro insertion 60 ps: leads 46 to 69 ps on estimates; register spread 18.0 ps
N3,after 14ee5b6 with insertion 60 ps and hold margin 5 ps (scratch folder),final,30.0 (router's extraction),0,6.2 (router's extraction),33581 (first routes),0 router markers,56.6% own check,63952,all own layout and clock checks pass: skew 24.9/20.6 ps
N4,N3 with ECO reserves of 40 x 4 sites (scratch folder),final,14.5 (router's extraction),0,7.6 (router's extraction),28244 (first routes),0 router markers,56.6% own check,64722,store-data macro 75.9 ps ahead at SS (window 30 to 70)
T45,placed database of N4,clock tree (probe),-35.0 before repair,-0.137 before repair,,,,,,macro insertion 60 ps for banks and 45 ps for store data: leads 38.6 to 63.0 ps on estimates
N5,6d4a2b7 layout (scratch folder),final,35.8 (router's extraction),0,10.6 (router's extraction),30084 (first routes); 51 in round 1,0 router markers,56.9% own check (cells 9663 um2),73409,all own checks pass: skew 22.2/20.1 ps; insertion 326.4 ps; hold cells 4508 (295 um2)
R5,6f99b79 (clean checkout),whole sign-off run (make signoff),31.6 (sign-off; functional SS),0,10.3 (sign-off; FF),30084 (first routes); 0 at the end,0 beyond stock classes (71116 stock markers); 0 router markers,56.9% (cells 9663 um2; macros 22940 um2),73409,sign-off passed 28 checks and failed only record; every own check passed
R5r,6f99b79 (the R5 build),sign-off with --record on the figure checks,31.6,0,10.3,,,,,wrote runs/signoff.csv again
E1,R4-like base (scratch folder),ECO to GDS,-1016.1 (router's extraction),-185.074,10.0 (router's extraction),,0 router markers,,,ECO cells in the reserves: 610 added 395 removed 1 moved; proven equal to the patched RTL
E2,6f99b79 base (scratch folder),ECO logic patch,,,,,,,,patch with the load block term from flops: three load-pipe endpoints differ; stopped
E3,6f99b79 base (scratch folder),ECO routing (stopped),,,,,,,,commit read gated ahead of the base priority: 620 gates and 8 flops added 615 removed
E4,e4c1d35 (6f99b79 base),ECO to GDS and views,-91.3 (router's extraction); -83.2 (sign-off),-12.065,10.6 (router's extraction),,0 router markers,,,589 added 456 removed 59 moved 148 resized; equal to the patched RTL; frozen 6 of 6; setup misses on the load request to the bank address
E5,as E4,ECO to GDS,-91.3 (router's extraction),-12.065,10.6,,0 router markers,,,router's extra repair rounds: no gain
E6,6f99b79 base (scratch folder),ECO routing (stopped),,,,,,,,loads ahead of the yielding commit read in the address mux: 1519 gates and 8 flops added; stopped
R6,c9d8c08 (clean checkout; release 1.0),whole sign-off run of both revisions (make signoff),31.6 (revision A) / -83.2 (revision B; sign-off; functional SS),0 / -8.354,10.3 / 10.3 (sign-off; FF),30084 (first routes of revision A),0 beyond stock classes in both; 0 router markers,56.9% / 57.0%,73409 / 73542,revision A SIGNOFF PASS; revision B SIGNOFF OPEN (slack and ECO cell goal pending); suite 19 passed 1 failed (revision B cell count)
E7,after ff7a10f (6f99b79 base),ECO to GDS,+22.2 (router's extraction),0,10.6 (router's extraction),,0 router markers,,,first directed edit list (148 cells) with the route stage's routed repair on the whole design: 529 added 524 moved 685 resized
E8,as E7,ECO to GDS,-143.2 (router's extraction; -194.9 before repair),,10.6,,0 router markers,,,routed repair only on the ECO's cells and only on a miss: 267 added; the load term reaches the load grant
E9,as E7,ECO to GDS,-109.5 (router's extraction; -188.4 before repair),,10.6,,0 router markers,,,gates feeding address and load grant copied for the address side: 300 added
E10,as E7,ECO to GDS,-55.7 (router's extraction; -92.0 before repair),-3.360,10.6,,0 router markers,,,yield with the read valid; cancel without the grant OR; request copies nearest their logic; LVT: 307 added 2 moved
E11,as E7,ECO to GDS,+16.9 (router's extraction; -50.2 before repair),0,10.6,,0 router markers,,,37 base gates replaced by wider cells; counter in 33 cells: 292 added 100 moved 37 resized
E12,as E7,ECO to GDS,+32.7 (router's extraction; routed repair skipped),0,10.6,,0 router markers,,,setup repair of the new cells before routing: 211 added 37 resized (248 of 250)
E13,as E7,ECO to GDS,+32.1 (router's extraction; routed repair skipped),0,10.6,,0 router markers,,,sizing before buffering: 211 added 37 resized
E14,as E7,ECO to GDS,+5.0 (router's extraction; -46.4 before repair),0,10.6,,0 router markers,,,sizing alone before routing: 218 added 92 moved 37 resized; rejected
E15,75d4510 (6f99b79 base),ECO to GDS,+28.7 (router's extraction; routed repair skipped),0,10.6 (router's extraction),,0 router markers,57.0%,73611,both load requests of a bank in one polarity: 202 added 37 resized (239 of 250); proven equal to the patched RTL
R7,c307420 (clean checkout),whole sign-off run of both revisions (make signoff),31.6 (revision A) / 30.9 (revision B; sign-off; functional SS),0 / 0,10.3 / 10.3 (sign-off; FF),30084 (first routes of revision A),0 beyond stock classes in both; 0 router markers,56.9% / 57.0%,73409 / 73611,revision A SIGNOFF PASS; revision B SIGNOFF FAIL (gatesim size equiv: no synthesis of the patched RTL in a clean build; record: run E4's figures); suite 20 passed 2 failed
R7r,b31ecde (build from an empty folder),revision B's whole sign-off run with --record,30.9 (sign-off; functional SS),0,10.3 (sign-off; FF),,0 beyond stock classes,57.0%,73611,revision B SIGNOFF PASS; wrote revision B's 18 figures to runs/signoff.csv
R8,310613b (clean checkout; release 1.1),whole sign-off run of both revisions (make signoff),31.6 (revision A) / 30.9 (revision B; sign-off; functional SS),0 / 0,10.3 / 10.3 (sign-off; FF),30084 (first routes of revision A),0 beyond stock classes in both (71116 / 71474 stock markers); 0 router markers,56.9% / 57.0%,73409 / 73611,both revisions SIGNOFF PASS; every own check passed (ECO 239 of 250 by the own count; 227 by the sign-off's); suite 22 passed 0 failed
G1,47f7c54,1 GHz grade with release 1.1's flow: synthesis to GDS; sign-off of the timing groups,18.7 (sign-off; functional SS); -6.6 at global route,0 (sign-off); -0.019 at global route,9.4 (sign-off; FF),37033 (first routes),0 router markers,56.1%,69175 (own Vt count),electrical fails on the removed port buffer of ld1_req_valid; own clock check: g_bank[2] 72.8 ps ahead at SS (window 30 to 70); power 91.3 mW; static drop 2.73% VDD / 2.52% VSS
G2,uncommitted flow change (port nets kept untouched) on 47f7c54,global route,-23.7 (global route),-0.083,2.6 (global route),37970 (first routes),not routed,56% (design area 32120 um2),,fill bus inputs lost their hold buffering (fb_in_data[52] into first_data[52]); rejected
G3,43c67b1 (port buffers given back after repair; banks 55 ps ahead),GDS; sign-off of slack electrical and clocks on the layout,12.8 (sign-off; functional SS); -2.5 at global route,0 (sign-off); -0.010 at global route,9.5 (sign-off; FF),56928 (first routes),0 router markers,56.0%,68075 (own Vt count),electrical 13 of 13; own clock check passed (macro pins 37.9 to 68.4 ps ahead at SS)
G4,43c67b1 flow in the grade's build folder (layout equal to G3's),whole sign-off run of the grade with --record,12.8 (sign-off; functional SS),0,9.5 (sign-off; FF),56928 (first routes),0 beyond stock classes (69167 stock markers); 0 router markers,56.0%,68075,swiftlet_stb_1ghz SIGNOFF PASS (28 passed); wrote its 16 figures to runs/signoff.csv; power 91.5 mW; drop 2.73% VDD / 2.52% VSS; every own check passed; control mutant 103 survives (slot 2's timeout)
R9,1f714c6 (clean checkout),whole sign-off run of both revisions and the grade (make signoff); stopped,,,,,,,,layout-cases failed: its baseline read the DEF as a settings file; stopped before the sign-off runs; fixed in 3df0d46
R10,3df0d46 (clean checkout; release 1.2),whole sign-off run of both revisions and the grade (make signoff),31.6 (revision A) / 30.9 (revision B) / 12.8 (grade; sign-off; functional SS),0 / 0 / 0,10.3 / 10.3 / 9.5 (sign-off; FF),30084 (first routes of revision A) / 56928 (grade),0 beyond stock classes in all three (71116 / 71474 / 69167 stock markers); 0 router markers,56.9% / 57.0% / 56.0%,73409 / 73611 / 68075,all three SIGNOFF PASS with their record checks; every own check passed; suite 31 passed 0 failed in 88 minutes
SP1,9a2259b (scratch folder; kits in the pin channels),global route and GDS; sign-off structure equiv rtl,25.5 (global route),0,11.5 (global route),30047 (first routes); 45 in round 1,not checked,56.8% own check,71917,first spare plan beside release 1.2: 1132 spares and ties (128.3 um2); spare flops add 27 ps of insertion; sign-off logic checks did not run (tie net named as its tie cell); dry map of the edit list: bank mean 101.8 um and 105 edits beyond 40 um
SP2,9a2259b kits moved beside the edited gates (scratch folder),GDS; sign-off structure equiv rtl,0.5 (global route),0,6.6 (global route),,not checked,,,structure 7 of 7 and equiv and rtl 6 of 6 with unused spares; dry map bank mean 8.4 um; 10 edits without a spare of their function and 6 beyond 40 um
SP3,e4c1d35 kits (scratch folder),metal ECO to GDS,-242.0 (router's extraction),-9.069,5.9,,0 router markers,,,first metal-only ECO: every edit on a spare; routed in 30 s; one AND4 138 um away; weak spares and base flops on long nets (up to 516 ps slew)
SP4,e4c1d35 kits with BUFx4 (scratch folder),metal ECO with spare buffers,-66.3 (router's extraction; -260.6 before buffers),-1.117,10.3,,0 router markers,,,one round of spare buffers on nets over 120 ps; OR4 and a third OA211 asked for by copies
SP5,e4c1d35 kits (scratch folder),base to GDS; sign-off slack and electrical; metal ECO,39.2 (sign-off; functional SS),0,8.4 (sign-off; FF),,not checked,57.0% own check,72894,base sign-off timing passed with spares; metal ECO -78.8 ps after two rounds
SP6,97fdbad (scratch folder),metal ECO; directed ECO; spares-style ECO,-55.2 metal / +18.8 directed / +0.3 spares style (router's extraction),,6.0,,0 router markers,,,metal: 82 endpoints missed; the second round of buffers lost 34 ps; directed without spares 245 added (262 by the sign-off's count); spares style 218 added; spare map's series gates wrong (AND for OR) until ba6ebe3
SG1,e4c1d35 kits (grade build),1 GHz grade to GDS; sign-off slack and electrical,4.3 (sign-off; functional SS),0,8.8 (sign-off; FF),,not checked,,,fill bus input 8.5 ps below release 1.2; the ports' reference register chosen before the wires were estimated was 11.6 ps early at FF and hold repair padded every input
SP7,96055b8 (scratch folder),base to GDS; sign-off slack and electrical,62.5 (sign-off; functional SS),0,8.7 (sign-off; FF),,not checked,56.9% own check,71704,constraints read again on the estimated wires: 2296 fewer setup buffers and 97 fewer hold cells than release 1.2
SG2,96055b8 (grade build),1 GHz grade to GDS; sign-off slack,-7.0 (sign-off; functional SS),,9.0 (sign-off; FF),,not checked,,,fill bus valid into its first stage's clock gate: the routed repair still read the early reference and padded the data inputs; fixed in 22d23f2
SP8,661d78c (release build),base grade and revision B to GDS; sign-off subsets with --record,32.8 (base) / 18.8 (revision B) / 7.3 (grade; sign-off; functional SS),0,6.9 / 6.8 / 9.4 (sign-off; FF),,not checked,56.9% / 55.6% own check,72729 / 66742,revision B in the spares style: 229 added 19 resized (248 own count; 238 sign-off count) equiv 6 of 6 frozen 5 of 5; metal-only build 0 cells changed and setup -59.6 ps after two rounds of spare buffers (router's extraction); masks: V1 and M2 to M7 differ
SG3,631b9bd (grade build),1 GHz grade to GDS with the tree builder aimed at 32 ps; sign-off slack,-5.7 (sign-off; functional SS),-0.006,9.0 (sign-off; FF),,not checked,,,own clock check passed (register skew 29.9 / 28.5 ps) but fb_in_valid into the fill bus gate missed setup; taken back in f4da630
R11,1ab0241 (clean checkout),whole sign-off run of both revisions and the grade (make signoff),32.8 (revision A) / 18.8 (revision B) / 7.3 (grade; sign-off; functional SS),0 / 0 / 0,6.9 / 6.8 / 9.4 (sign-off; FF),,0 beyond stock classes in all three (60571 / 61135 / 67656 stock markers); 0 router markers,56.9% / 56.9% / 55.6%,72729 / 72958 / 66742,A and B SIGNOFF PASS with records; grade SIGNOFF FAIL (electrical: ld0_req_addr[26] with no port buffer); suite 39 passed 3 failed (grade sign-off; grade clock skew 40.6 ps; revision B spare check fixed in 3ef457a); release 1.3 not declared
SG4,924858e with the port buffer and gate changes (scratch folder),1 GHz grade to GDS with the tree aimed at 32 ps; sign-off slack and electrical,11.3 (sign-off; functional SS),0,9.1 (sign-off; FF),,not checked,,,port buffers given back at every repairing stage (2 at placement; 0 at the tree and the global route) and kept from the routed repair; electrical 13 of 13; LVT fill bus gate; own clock check failed (43.2 ps at SS against 28.5 ps at the tree stage)
SG5,same as SG4 with the router's own tree repair after routing (scratch folders),1 GHz grade to GDS at 40 and 32 ps,,,,,not checked,,,register skew 44.1 ps (40 ps; its round undone) and 36.6 ps (32 ps; one round kept); the repair's skew counts gates and macros (92 ps); not taken
SG6,same as SG4 without the tree's non-default rule (scratch folders),1 GHz grade to GDS at 40 and 32 ps,,,,,not checked,,,register skew 51.4 and 50.8 ps; at 40 ps one bank's lead 28.4 ps outside its window; the rule was not the cause
SG7,ac97d7d (scratch folders and release build),1 GHz grade at 40 and 32 ps and base to GDS with the estimates calibrated by the extraction rules; sign-off slack and electrical,10.7 (grade at 40 ps) / 7.2 (grade at 32 ps) / 38.0 (base; sign-off; functional SS),0,7.6 / 2.8 / 8.6 (sign-off; FF),,not checked,,,grade register skew 39.2 / 28.4 ps at 40 ps (taken) and 38.3 / 32.7 ps at 32 ps; electrical 13 of 13 on the grade; base 26.7 ps but electrical failed (2 pins over the 0.32 ns slew limit) so the base keeps its estimate and builds as in R11
R12,1eb63e0 (clean checkout),whole sign-off run of both revisions and the grade (make signoff),32.8 (revision A) / 18.8 (revision B) / 10.7 (grade; sign-off; functional SS),0 / 0 / 0,6.9 / 6.8 / 7.6 (sign-off; FF),,0 beyond stock classes in all three (60571 / 61135 / 71618 stock markers); 0 router markers,56.9% / 56.9% / 56.4%,72729 / 72958 / 67610,all three SIGNOFF PASS with records; suite 42 passed 0 failed; grade register skew 39.2 / 28.4 ps; release 1.3 declared
PW1,898137a (reads R12's build),measure: power by class on two activities and repair cells by stage,,,,,,,,"no build; base 16.84 / 17.78 mW standard cells (workload / random), grade 18.03 / 20.36; runs/pw1_power_area.rst"
PW2,scratch on b4cabec,base to GDS; tree-stage setup repair kept to failing paths; sign-off subsets,28.6,,7.2,,,8778 um2 cells,,15.72 mW standard cells; 2 slew misses and a port buffer lost
PW3,scratch on b4cabec,base: PW2 with the calibrated estimate,43.2,,8.0,,,8635 um2 cells,,15.61 mW; port buffers rp_addr[1] and [3] lost
PW4,scratch on b4cabec,"base: PW3 with port buffers kept, slew margins, global-route repair kept to failing paths",28.1,,7.7,,,8590 um2 cells,,15.51 mW; electrical pass; random run 16.39 mW
PW5,scratch on b4cabec,base: PW4 with repair priced by the random run's activity,,,,,,,,15.48 mW; 2 slew misses; dropped
PW6,scratch on b4cabec,grade: tree-stage setup repair kept to failing paths,22.8,,6.9,,,8766 um2 cells,,17.16 mW; electrical pass; skew 36.5 ps
PW7,scratch on b4cabec,grade: PW6 with global-route repair kept to failing paths,3.7,,,,,8655 um2 cells,,17.14 mW; setup below +10 ps; dropped
PW8,scratch on b4cabec,base: power recovery and slack spending at the global route,,,,,,,,recovery taken back; dropped
PW9,scratch on b4cabec,base: PW3 without global placement's virtual rebuffering,,,,,,,,more hold cells; dropped
PW10,scratch on b4cabec,base: placement repair kept to failing paths,-25.5 (global route),,,,,,,dropped
PW11,scratch on b4cabec,base: PW4 with the routed repair's recovery,,,,,,,,no effect; dropped
PW12,scratch on b4cabec,base: PW4 without the largest clock buffer,,,,,,,,15.47 mW; skew 35.9 ps; dropped
PW13,scratch on b4cabec,base: PW4 with power recovery at the global route,,,,,,,,-14 um2; negligible; dropped
PW14,scratch on b4cabec,base: PW4 with the revision B reserve and slew repair after hold,34.8,,2.9,,,8564 um2 cells,,15.58 mW; hold below +5 ps
PW15,scratch on b4cabec,base: PW14 with slew repair before hold (the flow of b336481),30.9,,6.7,,,8564 um2 cells,,15.58 mW; electrical pass
PW16,b336481 (clean checkout),all three to GDS; sign-off subsets,30.9 (A) / 21.7 (B) / 25.4 (grade); sign-off; functional SS,,6.7 / 5.2 / 6.1 (sign-off; FF),,,8563.9 / -- / 8770.8 um2 cells,,"82.164 mW (A) and 91.052 mW (grade); revision B 176 edits on spares, none beyond 40 um"
PW17,e00b89e (build folder),all three to GDS with the kits by query; base and grade whole sign-off with --record; revision B slack and electrical,20.8 (A) / 20.6 (B) / 30.9 (grade; sign-off; functional SS),,7.7 / 7.7 / 6.2 (sign-off; FF),,,8717.9 / -- / 8703.2 um2 cells,,base SIGNOFF PASS but own clock check fails (bank 3 75.1 ps ahead at SS); grade SIGNOFF PASS; 82.587 / 91.233 mW
PW18,e00b89e with the banks' lead 52 ps (scratch),base to GDS; placement slack electrical power,31.7,,9.0,,,8748.3 um2 cells,,clock check passes (leads 34.2 to 67.2 ps); 2 slew items fail at SS; dropped
PW19,cbae7d7 (build folder),base with the banks' lead 55 ps; whole sign-off with --record,25.1,0,9.2,,0 beyond stock classes,8744.0 um2 cells,,SIGNOFF PASS (28); 82.554 mW (15.87 mW standard cells); leads 35.7 to 56.3 ps; skew 36.0 / 26.5 ps; taken
PW20,PW18 with the kits at PW16's fixed points (scratch),base to GDS; placement slack electrical power,35.2,,7.0,,,8552.1 um2 cells,,"measurement: the kits by query cost 196 um2, 0.42 mW and 3.5 ps"
PW21,PW19 with the kits in free sites between placed cells (scratch),base and revision B to GDS; placement slack electrical power,25.9,,6.5,,,8670.3 um2 cells,,2 slew items fail at SS; an edit 40.0 um from its spare; dropped
PW22,953fb7c (build folder),revision B on PW19's base; whole sign-off with --record,36.3 (sign-off; functional SS),0,7.3 (sign-off; FF),,0 beyond stock classes,8754.0 um2 cells,,"first build before the edit list was mended: equiv and rtl failed on load pipe 1 (55 / 51 registers); mended: SIGNOFF PASS (29), eco_cells 111, own count 144"
R13,b44c0d8 (clean checkout),whole sign-off run of both revisions and the grade (make signoff),25.1 (revision A) / 36.3 (revision B) / 30.9 (grade; sign-off; functional SS),0 / 0 / 0,9.2 / 7.3 / 6.2 (sign-off; FF),,0 beyond stock classes in all three (71002 / 71401 / 64355 stock markers); 0 router markers,55.3% / 55.3% / 55.3%,63955 / 64065 / 62936,"all three SIGNOFF PASS with records; suite 43 passed 0 failed; 55 minutes; standard cells 15.87 / 15.94 / 17.35 mW, cell area 8744 / 8754 / 8703 um2; release 1.4 declared"
M1,c854fad and b06aceb (build folder),base and revision B to GDS; grade to GDS; sign-off slack and electrical on the base,36.2 (base),,6.5,,not run,8576.1 um2 cells,48775,"base electrical fails on the fb_in_data[275] port net (0.3254 / 0.3241 ns against 0.32); revision B stops in the spare map, 5 edits beyond 40 um"
M2,M1 with the broadcast rule by cell name and six AND4 in each bank kit (build folder),base and revision B,,,,,,,,"revision B stops in the spare map: 2 keep gates 46.9 and 48.7 um from their spares"
M3,2c88ea5 (build folder),all three to GDS; sign-off logic layout and timing groups,36.2 / 37.0 / 10.1 (base / revision B / grade),,6.5 / 6.5 / 6.9,,not run,8576.1 / 8582.3 / 8674.9 um2 cells,,"base electrical fails as in M1; revision B frozen placement fails on 3 resized spares; grade passes; own spare check stops on the decode kit"
M4,M3 with a second routed pass on the fill bus at a 15% slew margin (build folder),base to GDS,,,,,,,,"the pass changes nothing"
M5,M4 with the pass's slew limit lowered to 272 ps and revision B's frozen exception (build folder),whole sign-off with --record on all three,36.2 / 36.9 / 18.9 (base / revision B / grade),0 / 0 / 0,6.5 / 6.5 / 7.5,,0 beyond stock classes (62748 / 63040 / 68105 stock markers),55.0% / 55.0% / 55.2%,63031 / 63112 / 63522,"all three SIGNOFF PASS; standard cells 15.61 / 15.65 / 16.94 mW; eco_cells 84, own count 93; record renewed"
R14,ff85bf1 (clean checkout),whole sign-off run of both revisions and the grade (make signoff),36.2 (revision A) / 36.9 (revision B) / 18.9 (grade; sign-off; functional SS),0 / 0 / 0,6.5 / 6.5 / 7.5 (sign-off; FF),,0 beyond stock classes in all three (62748 / 63040 / 68105 stock markers); 0 router markers,55.0% / 55.0% / 55.2%,63031 / 63112 / 63522,"all three SIGNOFF PASS with records; suite 45 passed 0 failed; 55 minutes; standard cells 15.61 / 15.65 / 16.94 mW; release 1.5 declared"
