run,record,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
1,001,synthesis,,,,,,1084741,QUEUE_DEPTH 8; 88723 cells without ABC buffers
2,001,synthesis,,,,,,920930,QUEUE_DEPTH 4; 74071 cells without ABC buffers
3,002,floorplan,,,,,,1798778,even spines; copy regions at 60.0% (74% south and 34% north)
4,003,detailed placement failed,-4.15,,,,,,one two-box region per copy; DPL-0017; WNS from the placer's timing mode
5,003,global placement failed,,,,,,,one region per band with the blockage kept; GPL-0305
6,003,detailed placement,-4.19,-10243.79,0.43,,,1849931,first legal placement; TEST_MODE setup still timed; placer congestion 1.28
7,005,detailed placement,-3.81,-59.52,0.46,,,1861928,setup pass before legalization; CLK +0.05; WNS and TNS only on TX_CLK ports with the clock ideal; placer congestion 1.32
8,005,detailed placement,-3.64,-59.52,0.36,,,1874242,clean run of the final flow; CLK +0.01; read capture +0.18; placer congestion 1.30
9,006,detailed placement,-3.65,-59.52,0.66,,,1868151,commit ee7b15e in CI's clean clone; CLK-captured setup +0.24; read capture +0.17; TX_CLK ports only negative (ideal clocks)
10,007,detailed placement failed,,,,,,,scan chains stitched; a repair buffer in the row below the blocked square had no VDD rail; copies 0.0 um apart after the placer's swaps
11,007,clock tree failed,,,,,,1887311,placement passes with copies 26.5 um apart; the tree step's own script failed (STA-0103); lockup latch nets named as their instances
12,007,global route stopped,-1.31,-379.8,,57434,,1995109,clock tree with SRAM leads 0.63 to 0.82 ns; WNS and TNS at slow with one corner loaded; overflow after three iterations with clock NDRs off; stopped after 50 minutes of overflow iterations
13,008,global route failed,-0.53,-6.2,0.10,884,,1981357,copy triples in the south spine; flow's two-corner slack after the tree with the transmit ports left out of repair; 446 overflow with global route adjustments 0.4 0.25 0.1 0.1
14,008,global route failed,-0.53,-6.2,0.10,870,,1981386,run 13 with a strap from every supply pad; global route allowed to end congested but the flow's incremental pass stopped on it
15,008,global route failed,-0.60,-13.0,0.10,65,,1988524,no rows in the macro gaps and east of rows B and C; overflow only in the channel between rows B and C (2 with Metal3 and Metal5 at 0.1 and 0.05)
16,008,detailed route,-2.06,-843,-0.44,0,0,1983395,no rows between rows B and C; sign-off's timing group on the final database before the ECO (setup and hold at slow); 0 routing violations and 0 antenna violations
17,008,timing ECO,-1.43,-121.4,-0.17,0,0,,run 16 after one ECO round on sign-off's parasitics; sign-off's setup and hold at slow; 55 antenna violations on rerouted nets (cleared by one more round)
18,009,timing ECO,-8.39,-2074,-0.39,0,0,,run 16 after the second ECO script in its first version (placement estimates at the platform's RC; no second pass); sign-off's timing group at slow; clock slew at typ passes; legalization moved 1730 cells over 50 um
19,009,detailed route,-3.27,-1382,-0.52,0,0,2065437,run 17: RTL of commit 9e1c931 and the flow's slew target of 0.75 ns; 8 threads; sign-off's timing group on the final database without an ECO
20,009,timing ECO stopped,,,,,,,second ECO script on run 17 (RC scaled and two repair passes): global route ended with congestion (GRT-0116) on 12611 gcells around bank 2 and rows B and C
21,010,placement,-0.32,,,,,,run 18 placement (RTL of commit f5b3275; scaled wire estimate; SCAN_EN still a four-period multicycle): one endpoint under zero in the flow's view with ideal clocks
22,010,global route failed,-2.45,-45.1,-0.83,88,,,run 18's first tree (variant r18a): test mux inputs on register leaves; 2325 hold buffers; sign-off-style slow func session on the tree's placement estimate; GRT-0116 with 88 overflows on 95753 nets
23,010,global route,-1.99,-24.7,-1.74,0,,,run 18 (tree and routing with the flow of commit 81944d7): 102 hold buffers; 10687060 um of global route; slack from a sign-off-style slow func session on the placement estimate of 5_1_grt.odb (65 setup and 21 hold endpoints under zero); not sign-off
24,011,detailed route,-5.73,-558.3,-3.98,0,0,1357800,run 18 (RTL of commit f5b3275): sign-off's timing group on the flow's final database without an ECO (setup and hold at slow); 233 nets detoured over twice their box; antenna fails on two nets; drc and lvs lost with the machine
25,012,placement,-0.005,,,,,,run 19 (RTL of commit f5b3275; global placement on the kit's wire values; 4 threads): legalized HPWL 6.66 m; the scaled variant r19a gave 6.79 m
26,012,global route,-1.62,-27.2,-0.12,0,,,run 19: no overflow after 13 iterations; 9.75 m on 91091 nets; slack from a sign-off-style slow func session on the global route's parasitics (estimate; hold -0.26 ns at fast); not sign-off
27,012,detailed route,-4.12,-146.8,-0.58,0,0,1318700,run 19: sign-off's timing group on the flow's final database without an ECO (setup and hold at slow); 23 nets detoured over twice their box; antenna passes
28,012,global route,-1.09,-9.1,-0.70,0,,,run 20 (RTL of commit 5b7cc52 with the BIST pin stage; flow of commit 1e6dd05): no overflow after 15 iterations; 9.57 m on 91241 nets; slack from a sign-off-style slow func session on the global route's parasitics (estimate; hold -0.84 ns at fast); not sign-off
29,012,global route,-0.11,-0.1,-0.58,0,,,run 21 (RTL of commit 373223d with five bist_data registers a bank; flow of commit 1e6dd05): no overflow after 15 iterations; 9.62 m; slack from a sign-off-style slow func session on the global route's parasitics (estimate; hold -0.60 ns at fast); not sign-off
30,013,detailed route,-1.04,-17.7,-1.01,0,0,1320324,run 21 (RTL of commit 373223d; flow of commit 1e6dd05): the whole sign-off run on the flow's final database without an ECO (setup and hold at slow); 49 nets detoured over twice their box; antenna passes; lvs passes; drc one marker (Slt.c.TM2)
31,013,global route,-4.54,-91.4,-2.49,0,,,variant r22a (run 21's tree with balanced trees on every net of over 64 pins): no overflow after 25 iterations; 10.51 m; slack from a sign-off-style slow func session on the global route's parasitics (estimate; hold -2.44 ns at fast); not sign-off
32,013,global route,-0.12,-0.1,-0.55,0,,,variant r23 (balanced reset trees; the port registers' hold first; 20% slew and capacitance margin): no overflow after 17 iterations; 9.95 m; same estimate (hold -0.80 ns at fast); not sign-off
33,013,global route,-0.35,-0.7,-0.63,0,,,run 22 (RTL of commit 373223d; flow of commit cd5929f with 26 um pad straps): no overflow after 18 iterations; 9.87 m; same estimate (hold -0.92 ns at fast); not sign-off
34,013,detailed route,-2.50,-16.8,-0.62,0,,1355874,run 22: sign-off's timing and layout groups on the flow's final database without an ECO (setup and hold at slow); recovery and the receive inputs pass; 84 nets detoured over twice their box; drc and lvs not run
35,015,placement,,,,,,,variant r25 (rx_fifo region west of the rowless channel beside rows B and C): legalization failed (DPL-0017)
36,015,global placement,,,,,,,variant r26 (rx_fifo region at the south spine's west end): timing-driven global placement crashed (RSZ-2008)
37,015,global route,0.007,0.0,-0.48,0,,,variant r25 (rx_fifo region east of the channel; repair on global-route parasitics at slow): no overflow; slack from a single-corner func session on the global route's parasitics (estimate; hold +0.047 ns at slow)
38,015,global route,-0.29,,-0.12,0,,,variant r25h (r25 and the hold session at fast with both corners): same estimate (hold +0.28 ns at slow); a session with the fast corner alone broke setup to -0.77 ns
39,015,global route,,,,,,,variant r26 (r25 with a tx_fifo region in the south-east corner): incremental global route after the repair failed (GRT-0232); stopped
40,015,global route,0.039,0.0,0.041,0,,,run 27 (RTL of commit 373223d; flow of commit 15e4a9c with placement and tree from before 1c02481): no overflow; same estimate (hold +0.317 ns at slow)
41,015,detailed route,-0.275,-3.76,0.044,0,0,1360700,run 27: sign-off's timing and layout groups on the flow's final database without an ECO (setup at slow; hold worst over modes and corners); 26 nets detoured over twice their box; antenna passes; drc and lvs not run
42,014,eco,-0.206,-0.92,-0.047,0,0,1362600,ECO on run 27 (script of commit 4493bed; 8 threads): sign-off's timing and layout groups; recovery -0.009 ns on 4 endpoints; hold miss in shift only (SPI_MOSI); slew 4 pins at slow and 2 at typ and fast; capacitance 1; drc and lvs not run
43,016,global route,0.007,0.0,0.037,0,,,run 28 (run 27's placement; flow of commit da0fddb): repair on the estimate scaled to sign-off (127 setup endpoints); 35 and 18 SRAM input drivers and 10 output repeaters; estimate at 1.2 R and C (hold at fast)
44,016,detailed route,0.010,0.0,0.036,0,1,1361700,run 28: sign-off's timing and layout groups on the flow's final database; recovery +0.155; read capture +0.565 (own check); clock slew 547 ps on 3 pins; slew 6 and capacitance 3 SRAM pins; antenna 1 net; a Metal5 short (net41206); routing 104 min and five antenna rounds
45,016,drc,,,,,1,,run 27's GDS (sign-off drc alone): main rules pass (Slt.c.TM2 gone with the 26 um straps); density M5Fil.h 1 window at 24.946%; extra decks 1 to 5 pass; extra deck 0 timed out at 180 min
46,017,global route,0.02,,0.10,0,,,run 29 (whole flow of commit c4cf7d6 from the base synthesis; Makefile thread counts): no overflow; setup repaired from -0.391 to +0.090 ns on the scaled estimate; the hold session's 222 SRAM input drivers and 5 repeaters on free spots; SRAM diodes within 37 um of their pins
47,017,detailed route,-0.026,-0.053,-0.0175,0,0,1366800,run 29: whole sign-off run without the ECO (build/signoff/r29): setup -0.026 ns on 3 endpoints; hold -0.0056 (fast) and -0.0175 ns (shift at slow); clock slew; SRAM pin slew and capacitance; antenna and routing short pass; lvs passes; routing 65 min with one antenna round; drc not ended when recorded
48,017,eco,-0.269,-1.364,-0.0271,0,0,1368100,ECO on run 29 (commit c4cf7d6; 4 threads; 51 min): sign-off's timing and layout groups (build/signoff/eco29_timing): setup worse (11 endpoints); hold unchanged
49,017,drc,,,,,0,,"run 28's GDS with the Metal5 fill pass of commit de21012 (sign-off drc alone; 14,563 s beside other runs): every item passes (863 rules and density; the extra rules' deck 0 ended)"
50,018,eco,0.054,0,0.018,0,0,1366900,ECO of commit 63b59da on run 29's routed database (4 threads; 53 min): 2 cells sized up and 13 hold buffers; 29 nets routed again with no violation; sign-off's timing and layout groups (build/signoff/eco29t_timing): slack passes in every mode and corner; only the routing tool row open
51,018,global route,0.15,,0.02,0,,,run 30 (whole flow of commit 6cc3902 from a clean clone; Makefile thread counts): tree pass moved 37 of 38 buffers with a detour over 100 um; the hold session's own figures after legalization; sign-off-style estimate at slow -0.088 ns setup and at fast -0.009 ns hold
52,018,detailed route,-0.118,,0.030,0,0,,run 30: the flow's own routed database timed as sign-off's modes on sign-off's extraction (flow/eco_targets.tcl): setup -0.118 ns on 4 endpoints in the decoders; no hold endpoint under 0.03 ns; routing 91 min beside other runs with no violation and no antenna net
53,018,eco,0.0059,0,0.080,0,0,,run 30 after the ECO of commit 63b59da (run by hand; 41 min): 2 buffers sized up and 4 nets routed again; whole sign-off run (build/signoff/delgany in the run's clone): slack electrical clocks antenna power gatesim macros ir and the netlist groups pass; routing open only on the tool row; own netlist simulations pass
54,019,detailed route,-0.118,,0.030,0,0,,run 31 (the run of record: make signoff SIGNOFF_FLAGS=--record from a clean clone of commit 8d4e71c): the flow's own routed database; final DEF and netlist byte for byte run 30's; routing 72 min with no violation
55,019,eco,0.0059,0,0.080,0,0,1372000,run 31 after the ECO (in the make; 41 min): 2 buffers sized up and 4 nets routed again as in run 30; whole sign-off run: SIGNOFF OPEN with only the routing tool row open (28 groups pass; drc lvs slack and mutants among them); own simulations and 48 layout checks pass; 6 h 10 min in all
56,020,signoff release,0.0059,0,0.080,0,0,1372000,release run (signoff run --release -j 6) on run 31's final database and GDS in a clean clone of commit 1e81333: SIGNOFF FAIL with only the routing tool row failed (29 groups pass); record passed 19 of 19 against the committed runs/signoff.csv; drc without the kit's extra rules (left out at a release of over 10000 cells); 32 min
57,020,eco,0.0059,0,0.080,0,0,1372000,run 32 (make gds from a clean clone of commit 1e81333; Makefile thread counts; 2 h 11 min): placement tree route guides and the flow's and ECO's final DEF and netlist byte for byte run 31's; sign-off at --release: same figures and verdict as the release run; own simulations pass; own layout checks 60 of 60; make views 20 in 61 s
58,021,global route,-0.50,,-0.11,0,,,run 33 (make gds from a clean clone of commit 96a4e94; the issue 25 RTL with the FIFO pointer copies keyed): the hold session's own figures; north decoder 0 leaves hung 440 um across bank 1 made hold at fast put delay cells into setup paths; stopped in detailed routing
59,021,global route,0.15,,0.09,0,,,run 34 (run 33's placement; tree onward with commit 2b73bdd: 28 late leaves moved to nearer tree nets): the hold session's own figures
60,021,eco,0.0905,0,0.034,0,0,1364200,run 34 (detailed route 55 min with no violation; ECO found nothing to repair; 1 h 55 min to the GDS): sign-off with --record from a clone of commit 2b73bdd: SIGNOFF OPEN with only the routing tool row open (28 groups pass); extra DRC rules left out; own simulations pass; own layout checks 64 of 64; closest voted copies 20.64 um
