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
