run,level,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,cell_area_um2,note
bank-R0,hrt_bank,2026-12-22,none,place,-100.3,-87000,4.4,,,,1043,port-only stand-in to test the flow; not the design
bank-R1,hrt_bank,2026-12-22,none,place,-361,,,,,,,full RTL; no setup repair before clock tree
bank-R2,hrt_bank,2026-12-22,none,place,-5.8,-33,0.6,,,37338,,setup repair after placement (LVT/SLVT allowed only there)
bank-R3,hrt_bank,2026-12-22,none,place,-2.2,-15,,,,38275,,ABC_AREA=1 trial; kept off
bank-R6,hrt_bank,2026-12-22,dedba79,place,-2.6,-6,0.6,,,34586,4882,RTL of the first passing bench
bank-R7,hrt_bank,2026-12-22,2e708cd,place,-1.3,-2,3.6,,,35027,4909,RTL after the second review's fixes
top-R1,hrt_top,2026-12-22,none,synth,-0.6,-1,-20.3,,,21550,3519,bank as stub views
top-R5,hrt_top,2026-12-22,none,place,,,,,,,,killed: global placement diverged in routability mode with a 12 um clamp fence
top-R7,hrt_top,2026-12-22,c74141e,place,-975,-668000,,,,36107,6214,far spine segment F1 to banks 5-7 and bank 7 to R1 miss; evt_ready fan-out misses by 720 ps
bank-R8,hrt_bank,2026-12-22,6e5b8a0,place,-15.8,-113,0.5,70823,,32212,4520,learn queue depth 4; trial global route at 0.2 reserve stopped with overflow
bank-R9,hrt_bank,2026-12-22,6e5b8a0,place,2.1,0,0.6,1298,,31653,4453,low and high words by channel; overflow at 0.1 reserve (5889 at 0.2)
bank-R10,hrt_bank,2026-12-22,cf28b71,place,-1.2,-2,0.7,0,,31766,4459,mid-height corridor between the middle columns; trial global route clean at 0.1 reserve
top-R8,hrt_top,2026-12-22,6e5b8a0,place,-1607.7,-344784,-3.4,,,36972,6145,repair buffers of switched nets legalized at the ends of the domain; far bank reset from the west block
top-R9,hrt_top,2026-12-22,see top_place.rst,place,-94.6,-504,-2.9,,,37290,6211,switched cells pulled into the domain's rows before legalization; setup repair after placement; far bank reset through F1
top-R10,hrt_top,2026-12-22,none,place,,,,,,,,stopped: detailed placement ran 42 minutes with the port units fenced into the west block; fence dropped
bank-R11,hrt_bank,2026-12-22,fd1a3bd,final,-64.0,-2615,-42.2,0,2,34389,4771,routed to GDS; 2 detailed-route violations left; flow's own final report
bank-S1,hrt_bank,2026-12-22,fd1a3bd,signoff,-66.0,,3.7,0,2,34389,4771,whole signoff run on bank-R11: SIGNOFF FAIL on slack (setup; output -19.7 ps) electrical (123 slew pins) clocks (4 pins 87 ps) routing (2 M4 spacing) record; DRC LVS IR (0.566%) pass
bank-R12,hrt_bank,2026-12-22,e16f94e,final,-52.4,-2267,-45.7,0,0,35165,4841,0.96 um gap between stacked macros and one clock buffer per SRAM; placed +0.6 ps; flow's own final report; a first try with a trial ECO after routing crashed OpenROAD (signal 11) and was rerun without it
bank-S2,hrt_bank,2026-12-22,e16f94e,signoff,-94.5,,2.1,0,0,35165,4841,whole signoff run on bank-R12: routing and clocks now pass; slack (setup; output -15.1 ps) electrical (149 slew pins) record open; DRC LVS IR (0.508%) mutants (27/30 19/20) pass
top-R11,hrt_top,2026-12-23,682d61a,place,-85.6,-14604,-16.1,,,35339,6281,"learn buffer enables without lrn_valid; south pins spread over the west third; density 0.55; top scan chains stitched (8: 6856 flops; 9: 798; 10: 79); clock tree stopped twice: the tree builder moved the switched clock gate into the voltage area, and its clock inverters joined no domain"
top-T1,hrt_top,2026-12-23,none,place,,,,,,,,trial on top-R11's pin placement: port units fenced into the west block and the band under banks 0 and 1; after repair -45.8 ps (one endpoint) but 6046 members lay outside the fence and detailed placement ran 14 minutes without end; stopped
top-T2,hrt_top,2026-12-23,none,place,,,,,,,,trial on top-R12's pins: 690 registers of the learn and event ports moved to their pins after global placement; after repair -172.3 ps at the event output registers' inputs from the queue's read multiplexer; stopped
top-R12,hrt_top,2026-12-23,see top_place.rst,place,-104.5,-7572,-19.0,,,34925,5989,south pins east end of the west third (learn lookup clock event result); worst pwr_drained output -104.5 ps; events -55.4 ps; F1 to bank 7 -33.0 ps; lookups +302.2 ps; results +117.2 ps
top-T3,hrt_top,2026-12-23,none,place,,,,,,,,trial: results and events swapped; pwr_drained and learn-port registers moved to their pins without the buffers between: -541.9 ps at pwr_drained after repair; stopped
top-T4,hrt_top,2026-12-23,none,place,-65.3,,,,,,,trial: results and events swapped; pwr_drained and learn-port registers moved to their pins with the cells before them; worst evt_ready -65.3 ps; events out -41.6 ps; F1 to bank 7 -33.7 ps
bank-R13,hrt_bank,2026-12-23,see bank_route.rst,final,-23.4,-205,-45.7,0,0,35171,4855,setup margin 60 ps and slew and cap margins 20% at repair after the tree and global routing; flow's own final report
bank-S3,hrt_bank,2026-12-23,see bank_route.rst,signoff,-66.4,-3064,-9.4,0,0,35171,4855,whole signoff run on bank-R13 with --record: slack (setup 104 endpoints; hold 40 op_data inputs) and electrical (6 slew pins worst 336.8 ps) open; record written; 25 checks pass
bank-E1,hrt_bank,2026-12-23,none,eco,-1033.7,-133339,6.3,,0,35300,4872,trial ECO after routing of bank-R13 against bank-S3's extraction: repair reached +15.8 ps with no slew pin; new cells padded by a site routed with 0 violations; sign-off of the result (bank-S4 stopped before its end) read -1033.7 ps at SS and 51 slew pins up to 2.25 ns; the ECO script was taken out of the flow and the bank's routing restored
top-R13,hrt_top,2026-12-23,45ccb2e,place,-37.3,-42,-12.8,,,34649,5955,on bank-R12's views; port registers of pwr_drained and the learn port at their pins; event pins furthest east; synchronizers out of the chains; events +0.8 ps; F1 to bank 7 -4.7 ps
top-R13,hrt_top,2026-12-23,45ccb2e,cts,-1234.8,-279197,-231.1,,,50106,7427,"clock tree: 0.9 to 1.3 ns insertion and 421 ps skew at SS; 13,603 hold buffers; global routing ran over 30 minutes of extra iterations against overflow and was stopped; no detailed routing (runs/top_clock.rst)"
top-T5,hrt_top,2026-12-23,none,cts,,,,,,,,trial tree on top-R13's placement with clock gates free (switched one fixed) and -balance_levels: latency 991 to 1381 ps and skew 389 ps at SS; 26 delay buffers (about 630 ps) at the register tree's root balance it against the banks' insertion
top-G13,hrt_top,2026-12-23,none,place,,,,56455,,,,global routing of top-R13's placement in a probe (three congestion iterations): overflow 56455 (M6 34010; M2 and M4 about 11000 each) under bank 2 where the port units crowd the 35.1 um spine band
top-C1,hrt_top,2026-12-23,none,cts,,,,,,,,trial tree on top-R13's placement with the switched clock gate beside the domain boundary: 896 to 1294 ps latency and 398 ps skew at SS (M5 clock wires)
top-C2,hrt_top,2026-12-23,none,cts,,,,,,,,trial as top-C1 with BUFx16f root and tree buffers: 851 to 1206 ps; ungated registers median 1005 ps against 1139 to 1202 ps behind gates; the balancing step then brought every group to within 15 ps of 1202 ps
top-C3,hrt_top,2026-12-23,none,cts,,,,,,,,trial tree with -no_insertion_delay: banks 4 to 7 at 1190 to 1374 ps (clock pin plus insertion) against 730 to 990 ps for the registers; stopped
top-P2,hrt_top,2026-12-23,none,place,,,,59587,,,,trial placement with the 35.1 um band at density 0.45 and M6 straps 10.8 um apart: global routing probe overflow 59587; the band's height is what counts
top-R14,hrt_top,2026-12-23,0353513,place,-6.5,-7,-10.9,686,,32877,5553,spine band 45.9 um; M6 straps over the banks 10.8 um apart; density 0.50; switched clock gate in the clamp area; global routing probe (three iterations) overflow 686
top-R14,hrt_top,2026-12-23,0353513,cts,-890.9,,-133.8,928,,56475,7649,tree with BUFx16f and the balancing step (groups within 1201 to 1245 ps at SS); 21686 hold buffers; slack read with one corner a session and M5 clock wires: setup at the switched gate's enable; hold at 734 scan inputs between clock groups; global routing probe (three iterations) overflow 928 under bank 2
bank-S5,hrt_bank,2026-12-23,0353513,signoff,-66.4,-3064,-9.4,0,0,35171,4855,whole signoff run of the unchanged bank-R13 in build/signoff/hrt_bank for the top's levels check: 26 pass; slack and electrical open as in bank-S3
top-G14,hrt_top,2026-12-23,none,route,,,,0,,,,global routing probe on top-R14's tree with no layer share kept back: overflow cleared in three congestion iterations (2 min 17 s); with a tenth kept back the flow's own global routing of top-R14 (first try) ran 30 iterations and restarted without non-default rules and was stopped
top-R14,hrt_top,2026-12-23,0353513,route,,,,0,,,,second try with no layer share kept back: global routing without overflow in 2 min 30 s; the repair after it then fixed 675 slew violations and ran setup repair on 2112 endpoints (worst the switched gate's enable at -837.6 ps) and hold repair at about 4 s a pass with 3240 endpoints (worst -130.7 ps); stopped after 40 minutes
top-R14,hrt_top,2026-12-23,0353513,route,,,,0,84343,,,third try without the repair after global routing: detailed routing's first pass took 36 min and 24 GB and left 84343 violations (M2 and M4 shorts and end-of-line keep-outs) with 1.86 m of wire; the second pass ran as slowly (67577 at half way) and the run was stopped; no GDS
top-P3,hrt_top,2026-12-23,none,place,,,,3337,,,,trial placement of feee711's flow with a 56.16 um band (die aspect 5.58; the floorplan check wants at least 5.7): global routing probe (three iterations) overflow 3337 under bank 2 (x 500 to 700 um)
top-P4,hrt_top,2026-12-23,none,place,,,,10426,,,,trial placement of feee711's flow at density 0.40 in the 45.9 um band: global routing probe overflow 10426 under bank 2; the cells spread along the band and the same buses cross the same place
top-P5,hrt_top,2026-12-23,none,place,-64.0,-114,-8.9,1374,,,,trial of an RTL change not kept: each segment's return words merged bank by bank (one OR step per bank in a module of its own) instead of by one four-input OR; bench 12/12 passed; global routing probe wire 1.73 m against 2.00 m for top-R14 and overflow 1374 against 686: the hot spot moved west to x 500 to 550 um on the dispatch and register units' nets and the forward buses; placement slack -64.0 ps against -6.5 ps
top-P6,hrt_top,2026-12-23,none,place,-30.7,-1703,-9.2,4691,,,,trial of feee711's flow with the south pins inside the west block's edge (0.08 to 0.97 of its width): the port units still spread along the band under banks 0 to 2 rather than into the block above it; global routing probe overflow 4691 and 2.11 m of wire; placement slack -30.7 ps
top-R14,hrt_top,2026-12-23,6787e75,route,-1037.8,-148402,-328.9,0,41411,56475,7649,fourth try: detailed routing stopped after passes 0 to 3 (79659 / 52351 / 52821 / 41411 violations; 33 to 40 min a pass on 8 threads; 92% of the markers at x 500 to 700 um in the spine band); flow's own route report (estimated parasitics)
top-R14,hrt_top,2026-12-23,6787e75,final,-1037.8,-148402,-328.9,0,41411,56475,7649,GDS with the banks' layouts merged (6_final.gds); final report as the route report
top-G15,hrt_top,2026-12-23,none,route,,,,,,,,global routing probe on top-R14's tree with a layer reserve in the spine band only (set_global_routing_region_adjustment): the router reported 26 times more resources on the reserved layers; stopped after 19 extra iterations; figures not used
top-C4,hrt_top,2026-12-23,2c0a204,cts,-847.5,,,,,,,trial tree on top-R14's placement with the clock network held through the repair: groups 1219 to 1246 ps after the repair (top-R14's database read 999 to 1043 ps for the learn gates); learn gate enables -180 to -265 ps; 975 failing endpoints at SS; 22623 hold buffers
top-C5,hrt_top,2026-12-23,none,cts,-3642.1,,,,,,,trial of the early tap for the switched gate's enable without buffering the moved cells' wires: stopped after the repair read -3642 ps at the synchronizer's second stage
top-C6,hrt_top,2026-12-23,none,cts,-263.7,,,,,,,trial: tap with repair_design after it; switched gate enable -39.3 ps; pwr_sw_rst_n -84.0 ps (its repeaters had moved); 1089 failing endpoints
top-C7,hrt_top,2026-12-23,none,cts,-422.6,,,,,,,trial: the synchronizer's first stage left on the common tree: its input -422.6 ps in the repair log; not probed
top-C8,hrt_top,2026-12-23,none,cts,-268.1,,,,,,,trial: port repeaters stay and the first stage is left: first to second stage -257.4 ps; 1090 failing endpoints
top-C9,hrt_top,2026-12-23,86f3966,cts,-263.7,,,,,,,trial tree of the committed tap (port repeaters stay; both stages tapped): switched gate enable -13.1 ps; sw_clock_enable_q input -84.6 ps; pwr_sw_rst_n +62.9 ps; worst a learn gate enable; 1088 failing endpoints at SS; 22624 hold buffers; not routed
top-S1,hrt_top,2026-12-23,6787e75,signoff,-771.0,,-210.6,0,41411,56475,7649,whole signoff run on top-R14's final database in all_on upper_off and scan_shift (from a checkout of 6787e75; lock not applicable there): SIGNOFF FAIL; 18 pass; fail structure (17 unread learn-word bits) crossings (85 unlisted) routing drc lvs (663 shorts) slack (setup -771.0 ps at the switched gate's enable; hold -210.6 ps) clocks (port skew 198.8 ps) electrical (4110 slew pins; 5.24 ns on scan_mode) ir (VDD 14.1% VDD_SW 21.3% VSS 14.6%); levels open (bank); 547.2 mW
top-R15,hrt_top,2026-12-23,51af108,cts,-353.3,-66292,-199.2,,,57359,7696,tree of the committed flow (clock network held through the repair; early tap for the switched gate's enable at 969.5 ps) on top-R14's placement; flow's own report; not routed
views-V1,hrt_top,2026-12-23,763e28a,views,,,,,,,,make views and make views-report on copies of the final databases of top-R14 (6787e75) and bank-R13: views of both levels in about 14 min on 2 threads; every lkp_ res_ lrn_ evt_ reg_ and pwr_ port has arcs but lrn_data[255:239]; the top's model against the routed top at SS (FF): setup and hold arcs 51 to 75 ps (33 to 43 ps) optimistic on clk_core ports and shortest clock-to-output 44 to 49 ps (26 to 31 ps) long; longest clock-to-output within 2 ps (22 ps on reg_rdata); clk_core mean arrival at the registers 1081.2 ps (647.7 ps)
top-T5,hrt_top,2026-12-23,none,place,,,,,,,,trial of the west block fence kept through legalization: global placement held the region (GPL-1016; 37 of 16824 members left outside) but detailed placement had not finished after 14 minutes and was stopped
top-T6,hrt_top,2026-12-23,none,place,,,,,,,,trial with the fence's group emptied after global placement and its region kept: detailed placement had not finished after 27 minutes and was stopped
top-R16,hrt_top,2026-12-23,2acdbaa,place,-6.2,-6,-7.1,,,31454,5285,port units in the west block by a region for global placement (50 of 16112 members pulled in) removed before legalization; south pins on the west block's edge; scan_mode buffered (9 buffers); flow's own report
top-G16a,hrt_top,2026-12-23,2acdbaa,place,,,,0,,,,global routing probe on top-R16's placement with a tenth of each layer kept back: no overflow after the extra iterations; M2 26.2% M4 23.8% M6 10.9% M7 0.06%; 1.91 m of wire (top-R14 with the same reserve overflowed after 30 iterations)
top-G16b,hrt_top,2026-12-23,2acdbaa,place,,,,0,,,,global routing probe on top-R16's placement with a fifth of each layer kept back: no overflow; 12.2% of all resources used
top-R16,hrt_top,2026-12-23,2acdbaa,cts,-262.5,-95330,-197.6,,,49933,6961,tree of the committed flow on top-R16's placement; worst the switched gate's enable register input (u_power/drained_q to sw_clock_enable_q); head to bank 3 -68.9 ps; bank 7 to R1 -116.9 ps; event ready -135.1 ps; flow's own report
ir-P1,hrt_top,2026-12-23,6787e75,final,,,,,,,,IR probe on top-S1's final database with its powers and feed points; network solved for every node: VDD 14.08% (top-S1 14.10%); worst path 24.7 mV in the last 2.5 um of bank pin and 68 mV in M7 to the bump rows; 513 V5 vias of 16 cuts and 247 to 266 V6 vias of 14 cuts per bank
ir-P2,hrt_top,2026-12-23,4dbccbc,floorplan,,,,,,,,IR probe on the committed floorplan with the banks at 63.7 mW and no top cells: VDD 14.04% VDD_SW 21.11% VSS 14.61%
ir-P3,hrt_top,2026-12-23,none,floorplan,,,,,,,,IR probe of a trial grid with M7 every 2.7 um: VDD 7.31% VDD_SW 11.99%
ir-P4,hrt_top,2026-12-23,none,floorplan,,,,,,,,IR probe: M7 every 2.7 um and M6 straps at the banks' pin middle: VDD 4.38% VDD_SW 8.45% VSS 4.46%
ir-P5,hrt_top,2026-12-23,none,floorplan,,,,,,,,IR probe: M7 every 1.8 um and middle straps 0.27 um off: VDD 3.20% VDD_SW 6.40% VSS 3.20%
ir-P6,hrt_top,2026-12-23,none,floorplan,,,,,,,,IR probe: as ir-P5 with M6 every 5.4 um: VDD_SW 5.26%; not kept (M6 tracks over the banks)
ir-P7,hrt_top,2026-12-23,none,floorplan,,,,,,,,IR probe: as ir-P5 with 14 more M6 pairs over the north of the banks: VDD 2.95% VDD_SW 5.44% VSS 2.96%; not kept
ir-P8,hrt_top,2026-12-23,f3f0b19,floorplan,,,,,,,,IR probe: committed grid script rebuilt on the floorplan: VDD 3.06% VDD_SW 6.19% VSS 3.49%
ir-P9,hrt_top,2026-12-23,f3f0b19,floorplan,,,,,,,,IR probe on make top-floorplan with the new grid and reprinted feed points: VDD 3.02% VDD_SW 6.15% VSS 3.47% against 1.8%; grid checks pass on all three nets
bank-E2,hrt_bank,2026-12-23,6161fe7,eco,-47.2,-1588,-9.4,,0,35171,4855,ECO by flavour only (flow/hrt_bank/eco.tcl) on bank-R13's routed database: 138 cells moved from RVT or LVT to faster flavours with no wire changed; its own extraction read -47.2 ps on 67 endpoints (the copy compare; SLVT already); hold and slew unchanged
bank-S6,hrt_bank,2026-12-23,6161fe7,signoff,-47.2,-1588,-9.4,,,35171,4855,signoff run --only slack electrical parasitics on bank-E2's database (SIGNOFF PARTIAL): setup -47.2 ps on 67 endpoints as the ECO read; hold -9.4 ps at 40 op_data inputs and 6 slew pins (worst 336.8 ps) as in bank-S3
bank-R16,hrt_bank,2026-12-23,see bank_route.rst,grt,11.5,,-40.1,0,,34812,4846,copy way chosen in the result cycle (RTL); 20 ps flow hold margin at inputs; slew margin 35%; placed +0.6 ps (copy_match_q +25.0 ps); repair after global routing +11.5 ps (bank-R13 -3.8 ps); hold repair stopped at op_data[223] -40.1 ps in the flow's view; detailed routing ended 20 min into its first pass outside the flow (about 14 GB on 4 threads); pins moved by the placer
bank-R17,hrt_bank,2026-12-23,see bank_route.rst,grt,-14.8,-340,-6.5,0,,35241,4877,10 ps flow hold margin at inputs and a second hold pass after the tree (426 buffers; op_data[223] -3.3 ps in the flow's view); repair after global routing -14.8 ps at u_output.res_mac[40]; hold -6.5 ps at op_data[165]; detailed routing stopped at 13 min (11.6 GB) when the machine had under 6 GB free beside another routing run; 785 of 844 pin shapes moved from bank-R13's
bank-R18,hrt_bank,2026-12-23,eab2a81,grt,-33.7,-2026,-12.3,0,,35370,4896,every signal pin placed as in bank-R13 (all 844 pin shapes equal); placed +2.3 ps; tree with the second hold pass (391 buffers; op_data[228] -1.6 ps in the flow's view); repair after global routing -33.7 ps at u_select.decision_entry[248] and hold -12.3 ps at u_input.operation_bucket[3] in the flow's view (10 ps input margin); stopped before detailed routing for memory and time
top-C10,hrt_top,2026-12-23,b4f7445,cts,-534.1,-205284,-238.2,,,47332,6760,trial tree of the five switched gates (placed under the banks' clock pins; enable registers on each gate's own net; bank chains ahead of the gate) on its own placement with u_power free (x 145 to 405 um): gate registers' input -373.1 to -534.1 ps (banks 4 to 7) and -155.5 ps (segment); their enables +674 to +704 ps; learn buffer count_q -270.1 ps lrn_ready -229.2 ps newest gate register -207.6 ps; 1368 failing endpoints after the setup repair; 4055 hold buffers (hold left at -238.2 ps); groups 1182.6 to 1216.2 ps; project's report hrt_cts.rpt; not routed
top-C11,hrt_top,2026-12-23,d2feb00,cts,-273.9,-112075,-257.6,,,50931,7152,trial tree with the run register and the pwr_sw_rst_n synchronizer in the clamp area and the gate registers chained to the balanced arrival: placement -26.3 ps; after the tree gate registers' input -56.9 ps (bank 7) -1.7 ps (bank 6) and met at banks 4 5 and the segment; enables +258 to +508 ps; run register input -27.5 ps; worst lrn_ready -273.9 ps from the moved pin synchronizer; learn buffer count_q -266.7 ps newest gate register -242.4 ps oldest_q -186.2 ps; 417 failing endpoints after the setup repair; 1046 hold buffers; target 1438.5 ps (groups 1425.2 to 1463.0 ps); hrt_cts.rpt; not routed
top-R16,hrt_top,2026-12-23,dc166ca,route,-382.4,-191634,,0,10,49933,6961,global routing with 15% of every layer kept back: no overflow (M2 27.5% M4 24.0% M6 12.0% used); detailed routing passes 0 to 5 left 24400 / 4065 / 3043 / 44 / 10 / 10 violations in 1 h 47 min on 8 threads (peak 27.5 GB); the 10 at x 229.3 to 229.6 um y 7.4 to 8.1 um; setup from the flow's finish report with the routed parasitics
top-R16,hrt_top,2026-12-23,dc166ca,final,-382.4,-191634,,0,10,49933,6961,GDS with the banks' layouts merged; flow's finish report
top-S2,hrt_top,2026-12-23,c744bd4,signoff,-382.4,-184200,-156.9,0,10,49933,6961,signoff run --only lock lvs slack electrical clocks on top-R16's final database (routed at dc166ca; constraints of c744bd4) in all three modes: SIGNOFF PARTIAL; lock passes; setup SS -382.4 ps (bank 7 to R1) hold SS -109.8 FF -156.9 ps at scan inputs between clock groups; scan_shift passes; 394 slew pins (worst 0.973 ns); capacitance passes; LVS 2 shorts (the router's); port skew 55.0 ps against 45.5; clock slew 77.0 ps on 2 pins
top-R17,hrt_top,2026-12-23,3f92d6c,place,-26.3,-26,-9.2,,,32810,5446,placement of the merged tree (learn buffer and switched gate RTL changes; new power grid; bank views of bank-R13): west block 18560 cells at the floorplan (25 of 16995 pulled in after global placement); worst the switched clock's run register input (u_power/sw_clock_run); flow's own report; not taken further
tests-M3,hrt_bank,2026-12-23,726b864,signoff,,,,,,,,signoff run --only lock design bench mutants (SIGNOFF PARTIAL): mutants 28/30 and 20/20; survivors 9 (learn queue accept) and 12 (sweep done); no test possible under the bank's credit and idle rules (bench_mutants.rst)
tests-M4,hrt_top,2026-12-23,726b864,signoff,,,,,,,,signoff run --only lock design bench mutants (SIGNOFF PARTIAL): mutants 29/30 and 19/20; survivors 7 (bank 4 sweep done) and 90 (bank 3 aging running flag); ports unchanged in all twelve runs (bench_mutants.rst)
tests-C1,hrt_bank,2026-12-23,726b864,signoff,,,,,,,,signoff run --only lock design bench coverage (SIGNOFF PARTIAL): lines 372/372 branches 170/170; twelve runs 8.4 s
tests-C2,hrt_top,2026-12-23,726b864,signoff,,,,,,,,signoff run --only lock design bench coverage (SIGNOFF PARTIAL): lines 846/852 (99.3%) branches 392/399 (98.2%); twelve runs 7.6 s
bank-R19,hrt_bank,2026-12-24,7285b7a,final,-69.0,-7570,5.9,0,0,35819,4983,whole flow on a new machine from the bank inputs of bank-R18 (unchanged since eab2a81): placed +2.3 ps as bank-R18; repair after global routing -33.7 ps and hold -12.3 ps in the flow's view as bank-R18; detailed routing 17135 / 3952 / 3178 / 127 / 28 / 4 / 4 / 0 violations in 1 h 06 min on 8 threads (18.3 GB); ECO stage -72.8 to -69.0 ps on its extraction (318 cells changed flavour); hold +5.9 ps at FF; 8 slew pins; worst u_way_1.entry[139] through the key compare to u_output.res_adj[0]; flow's finish report
top-R18,hrt_top,2026-12-24,726b864,place,-4.5,-4,11.2,,,32706,5427,second pwr_sw_rst_n synchronizer for the switched gates (131d4f0) and scan outputs ANDed with scan_mode (726b864); bank views from bank-R19's tree stage; 38 of 16995 west block cells pulled in; flow's own report
top-R18,hrt_top,2026-12-24,726b864,cts,-216.2,-161827,-263.2,,,47273,6816,balance target 1340.1 ps; ungated register tree 1317 to 1487 ps in the balance's view; repair in the tree stage left -86.1 ps on 1000 endpoints and hold -119.5 ps (4638 hold buffers); the project's report after it: setup -216.2 ps at u_evq/count_q from evt_ready (its capture clock 1279.5 ps against the port reference's 1607.4 ps) and hold -263.2 ps at FF at u_evq/g_entry[4] scan inputs (launch behind 21 delay buffers at 12 ps each at FF and 22 ps at SS; capture over repeated wires of 92 and 110 ps)
checks-X3,hrt_top,2026-12-24,726b864,place,,,,,,,,four-state runs on the netlist written from top-R18's placement (nets renamed as route.tcl now does): reset_x passes with every output known from edge E+14; switched_x passes with 7298 VDD flops known; scan_out no longer unknown (checks-X2 on top-R14: all_outputs failed)
bank-S7,hrt_bank,2026-12-24,726b864,signoff,-69.0,-7569,,0,285,35819,4983,whole signoff run on bank-R19 (SIGNOFF FAIL): 23 checks pass (clocks ir gatesim equiv coverage mutants 28/30 20/20 and hold at every corner); slack setup -69.0 ps on 183 endpoints (way 1 key compare to u_output.res_adj[0]); electrical 8 slew pins worst 488.5 ps; routing 13557 M2 minimum-area and 1326 M4 corner faults and drc 285 M2 spacing faults because the ECO wrote a database whose patch wires extraction had dropped; lvs two M2 wire ends missing from the GDS
top-R18,hrt_top,2026-12-24,846a05a,grt,-156.3,-80977,,0,,,,"global routing with 15% kept back: no overflow after 9 extra iterations (7 min 45 s); route_repair.tcl: 329 slew nets buffered, setup -290.0 to -156.3 ps (u_seg_hi/return_word[46]) on 491 of 2457 endpoints in 33 min, 2289 still failing; flow's own log"
bank-S8,hrt_bank,2026-12-24,f7943b1,signoff,-69.0,-7569,,0,0,35819,4983,whole signoff run on bank-R19 with the ECO's extraction in its own session (SIGNOFF FAIL on the record only): 26 checks pass including routing drc lvs clocks ir power gatesim equiv mutants and hold; slack setup -69.0 ps on 183 endpoints and electrical 8 slew pins worst 488.5 ps stay open; record held bank-R13's cell area and endpoint count
ci-bcd81fb,both,2026-12-24,bcd81fb,ci,,,,,,,,.ci/run on a fresh clone with an empty HOME and SIGNOFF_CORES=4 beside top-R18's detailed routing: all steps passed in 24 min 59 s; bench coverage and mutants pass at both levels (bank 28/30 and 20/20; top 29/30 and 19/20); bank placed +2.3 ps; early sign-off of both levels passes
top-R18,hrt_top,2026-12-24,b9bd5d2,route,,,,0,4274,,,detailed routing passes 0 and 1 left 24879 and 4274 violations (top-R16: 24400 and 4065) in about 1 h 50 min on 8 threads beside other runs at 26.0 GB; stopped in pass 2 before landing; later passes and the finish stage not reached
ci-7ef6f25,both,2026-12-24,7ef6f25,ci,,,,,,,,".ci/run on a fresh clone with an empty HOME and default settings on an otherwise idle machine: all steps passed in 27 min 14 s against the 20 min target (function steps about 10 min; bank place and checks, top synthesis, early sign-off and docs the rest); mutants bank 28/30 and 20/20 top 29/30 and 19/20; the slowdown against 15 min 23 s on the previous machine was not examined"
top-P1,hrt_top,2026-12-24,a801372,cts,-93.3,,-91.7,,,,,probe on top-R18 tree database (4_cts.odb) with the flow SDC: clock wires at the platform estimate (51 ohm/um) read setup -216.2 ps and hold -263.2 ps at FF as the stage report did; with clock wires on M5 as the tree and repair see them -93.3 ps and -91.7 ps; on M6 -74.7 ps and -58.5 ps; at FF 941 hold misses of which 792 at scan inputs (worst -91.7 ps) and 141 at D (worst -53.5 ps); at SS hold -93.5 ps at learn_accepted from lrn_valid and setup -93.3 ps on 787 register endpoints and 356 bank pins
ci-d5a89af,both,2026-12-24,d5a89af,ci,,,,,,,,.ci/run on a fresh clone with an empty HOME and NUM_CORES=4 SIGNOFF_CORES=4 beside other runs (load about 6.7 on 15 cores): all steps passed in 19 min 14 s against the 20 min target with the bank taken only through global placement; bank synth 2.3 min floorplan 4.4 min global placement 7.5 min (3_3 5.4 min report 0.6 min) floorplan checks 13 s abstract 1.1 min top synth 1.9 min top early run 1.6 min; bank early run 2.0 min beside them; function steps 15 min; mutants bank 28/30 and 20/20 top 29/30 and 19/20; bank utilization 54.4% at global placement
top-R19,hrt_top,2026-12-24,e50a64a,place,-11.3,-11,9.2,,,32636,5433,scan chains by clock net; RV-8 buffer move and RV-10 chain ends in the flow; bank views of bank-R19's tree stage; floorplan report once failed on a partly written report script and passed when run again on the same database
checks-U3,hrt_top,2026-12-24,e50a64a,place,,,,,,,,check_unclamped on the netlist written from top-R19's placement: 343 of 343 switched nets reach only clamps and 5 of 5 switched chain outputs pass a clamp (top-R18 had a switched scan_en buffer chain into the VDD run register); top floorplan check 12 of 12
checks-X4,hrt_top,2026-12-24,e50a64a,place,,,,,,,,four-state runs on top-R19's placed netlist: reset_x and switched_x pass with every output known from edge E+14 and 506 VDD flops and flop signals known
top-R19,hrt_top,2026-12-24,e50a64a,cts,-114.9,-71044,-99.8,,,40749,6332,tree stage with the report's clock wires on M5: balance target 1341.8 ps; 1608 hold buffers (top-R18 4638) and hold TNS -6743 ps in the repair's view (top-R18 -32616 ps); hold misses at FF 100 (8 at scan inputs worst -22.0 ps; top-R18 941 and 792 worst -91.7 ps) and at SS 93 (learn_accepted from lrn_valid -99.8 ps); setup at SS -114.9 ps on 1189 register and 471 bank pin endpoints (learn port count_q and lrn_ready; r0f_q in u_result about -104 ps)
bank-R20,hrt_bank,2026-12-24,1461322,place,1.0,0,-9.0,,,31771,4514,high word's valid and key bits compared a cycle early (RTL); utilization 54.5%
bank-R20,hrt_bank,2026-12-24,1461322,grt,30.7,,-10.5,0,,,,global routing and repair with route_repair.tcl's slew pass after the timing repair (8 nets and 11 buffers): no slew fault left; bank-R19 had -33.7 ps and 9 slew pins here
bank-R20,hrt_bank,2026-12-24,0f70a00,eco,2.9,,-21.5,0,0,35396,4931,detailed routing to 0 violations; ECO on extracted wires: setup -16.5 to +2.9 ps (17 cells faster) and hold at FF -24.9 to -21.5 ps (117 cells slower) at the op_data input registers behind a leaf 70 ps later than the port reference; the hold pass's first version aborted in OpenSTA (paths read after a timing update) and was fixed
bank-S9,hrt_bank,2026-12-24,0f70a00,signoff,-2.3,,-5.8,0,0,35396,4931,whole signoff run on bank-R20 (SIGNOFF FAIL): 26 checks pass including routing drc lvs clocks ir (64.3 mW) gatesim equiv coverage mutants 28/30 and 20/20 and electrical (the pending row was removed); slack open with setup -2.3 ps on 1 endpoint and hold at FF -5.8 ps on 16 op_data inputs; record renewed afterwards
top-R19,hrt_top,2026-12-24,e50a64a,grt,,,,399,,,,"global routing with 15% kept back ended with 399 overflow (M6 320, M4 42) after 30 extra iterations in 47 min and failed (GRT-0116); the repair after it was not reached; every congested gcell lies at x 228 to 242 um, the west block's east edge, where the spine head's buses (head_lkp_key, head_op_data) leave the port units beside u_result and u_ingress nets: the spot of top-R16's last 10 router violations; top-R18 routed there without overflow after 9 iterations"
ci-9b558f4,both,2026-12-24,9b558f4,ci,,,,,,,,.ci/run on a fresh clone with an empty HOME and default settings (NUM_CORES=4 SIGNOFF_CORES=8) beside one two-thread job: all steps passed in 14 min 16 s against the 20 min target; bank through global placement; floorplan check passes and its planted faults fail as planted; early sign-off of both levels passes; mutants bank 28/30 and 20/20 top 29/30 and 19/20; power_skew passes
ci-1a12caf,both,2026-12-24,1a12caf,ci,,,,,,,,.ci/run on a fresh clone with an empty HOME and default settings on an otherwise idle machine: all steps passed in 18 min 20 s against the 20 min target; mutants bank 28/30 and 20/20 top 29/30 and 19/20; power_skew passes
bank-P1,hrt_bank,2026-12-24,0f70a00,cts,-6.1,-10.9,-4.8,,,,,"probe on bank-R20's tree database (placement wires, clock on M5): each branch buffer moved to the centre of its loads, deepest first, then legalized; insertion skew at FF 95.2 to 72.0 ps and at SS 133.2 to 123.1 ps, but with bank-R20's hold buffers still in place the op_data inputs went from setup +11.5 / hold -3.3 ps to -6.1 / -2.8 ps and lookup_key to hold -4.8 ps; not adopted, since the hold budget of the inputs was the cause"
top-G19,hrt_top,2026-12-24,e50a64a,grt,,,,,,,,"probe on top-R19's tree database: a hard placement blockage at x 226 to 242 um over the band, the 3,903 cells in it legalized out (check_placement then failed on 42 cells off their rows), global routing with 15% kept back: 3,649 congested gcells after 5 extra iterations and 2,699 after 10 (top-R19: 208 and 88), at x 214 to 222 um where legalization had piled the cells; stopped, since the strip needs global placement to spread the cells"
top-G19b,hrt_top,2026-12-24,e50a64a,grt,,,,0,,,,"probe: global routing of top-R19's placement before the tree, 15% kept back: no overflow after 6 extra iterations (5 min; M2 27.0%, M4 23.5%, M6 12.0%); so top-R19's 399 came from the tree stage, whose hold and tree buffers took the west block's cells at x 212 to 236 um, y below 50 um, from about 55% to 73 to 80% of the area and the nets across x = 236 um from 1,779 to 1,907"
top-R20,hrt_top,2026-12-24,2ec0b5c,place,-2385.8,,,,,,,"top-R19's flow plus a hard placement blockage from 9 um inside the west block's east edge to 5 um east of it over the band (uncommitted trial); timing-driven global placement left the spine's long nets driven from buffers just east of the strip (u_bank_6/lkp_valid from place38288 at x = 244.9 um, 915 um from its bank) and the placement repair started at -2,385.8 ps on 4,071 endpoints (top-R19: -190.8 ps on 345); stopped in that repair at -2,119 ps after 2,340 iterations; the blockage was taken out of the flow, since top-G19b put the overflow on the tree stage, not on placement"
ci-f2c6e21,both,2026-12-24,f2c6e21,ci,,,,,,,,".ci/run on a fresh clone with an empty HOME beside the bank's ECO and final stages: FAILED in 20 min 13 s on the bank's early sign-off run (sdc: the constraints' input window [20, 600] ps against the configuration's [0, 600]); flow steps and function steps (bench, power_skew, power_skew_early, mutants) passed"
bank-R21,hrt_bank,2026-12-24,350e3b5,eco,5.3,,0.9,0,0,34652,4876,"inputs' hold budget 20 ps; synthesis gave bank-R20's netlist, so floorplan and placement were reused; tree stage +39.9 / +5.9 ps (bank-R20 +11.5 / -3.3), 1,396 hold buffers; route report +50.6 / +6.3 ps; detailed routing 16,836 to 0 violations; ECO on extracted wires: setup +5.3 ps at SS, hold +0.9 ps at FF, no slew violator, nothing changed"
bank-S10,hrt_bank,2026-12-24,a39fb2e,signoff,,,,,,,,"whole sign-off run on bank-R21, stopped after 12 checks had run (lock placement size structure design grid crossings equiv lvs electrical parasitics corners coverage passed): slack's 54 timing items passed and it failed only because the pending row hrt_bank:slack had nothing left to excuse; the row was removed and the run started again with --record"
ci-a39fb2e,both,2026-12-24,a39fb2e,ci,,,,,,,,".ci/run on a fresh clone with an empty HOME and default settings beside a whole bank sign-off run on 8 threads: all steps passed in 20 min 15 s against the 20 min target; bank early run passes its sdc check with the [20, 600] ps window; power_skew and power_skew_early pass"
bank-S11,hrt_bank,2026-12-24,a39fb2e,signoff,5.3,,1.8,0,0,34652,4876,"whole signoff run on bank-R21 with --record: SIGNOFF PASS in all_on, upper_off and scan_shift, 28 checks pass; IR 0.519% VDD 0.587% VSS; power 64.11 mW; port skew 33.2 ps, clock slew 23.7 ps; mutants 28/30 and 20/20 (survivors 9 and 12)"
ci-e6218f0,both,2026-12-24,e6218f0,ci,,,,,,,,".ci/run on a fresh clone with an empty HOME and default settings on an otherwise idle machine: all steps passed in 19 min 10 s against the 20 min target; bank early run passes; mutants bank 28/30 and 20/20, top 29/30 and 19/20; power_skew and power_skew_early pass"
top-P2,hrt_top,2026-12-24,163bbb2,cts,-215.7,-87992,-206.6,,,,,"probe: the committed tree stage without its repair on top-R19's placement (bank views of bank-R19's tree stage, M5 clock wires): target 1341.8 ps; 1550 setup and 3764 hold endpoints failing; top-R19's tree database holds 6665 hold cells by name (the repair log's count of 1608 restarts), 3777 of them in the west block's south-east corner"
top-P3,hrt_top,2026-12-24,ee3f2bf,cts,-212.3,-156270,-191.8,,,,,"probe: the trunk tree (BUFx16f every 100 um, register taps, one west chain) without repair on the same placement: target 1429.8 ps, 456 chain buffers; 2371 setup and 720 hold endpoints failing; a 150 um pitch took about 105 ps a stage and a 100 um pitch about 70 ps (0.7 ps/um); no reconvergence credit on the port paths (learn_accepted from lrn_valid -171.4 ps with the reference register in the shared west chain)"
top-R21,hrt_top,2026-12-24,163bbb2,place,-18.4,-19,2.2,,,32520,5431,"placement of the RV-13 RTL (far_enable_q in the clamp area, far_clocked_q in the west block) with bank-R21's final views"
top-R21,hrt_top,2026-12-24,ee3f2bf,cts,-105.0,-63979,-137.6,,,34880,5954,"trunk tree: target 1359.3 ps (bank insertion 283.0 ps), 410 chain buffers; before repair setup -180.2 ps on 1775 endpoints, hold -165.0 ps on 1030 within 10 ps (top-R19: -220.3 on 1572, -206.5 on 5242); 804 hold cells, 448 in the west block's south-east corner (top-R19: 6665 and 3777); repair stopped at -136.8 ps hold at the learn port's newest_q from lrn_data"
top-R21,hrt_top,2026-12-24,ee3f2bf,grt,-218.2,-87645,,0,,,,"global routing of the trunk tree with 15% of every layer kept back: no overflow after 7 extra iterations in 5 min 30 s (M2 27.2%, M4 24.1%, M6 11.9%; top-R19: 399 after 30); the repair after it buffered 223 nets for slew and took setup from -338.6 to -218.2 ps on 2035 endpoints in 37 min (bank 7's return words into R1 and r0f_q); detailed routing not started, since timing was not near met"
bank-R22,hrt_bank,2026-12-24,dd128e0,eco,5.3,,0.9,0,0,34652,4876,"scan_out's least output delay -20 ps (RV-15); whole flow from synthesis on 6 threads: netlist, floorplan, placement, tree, routed and final databases have bank-R21's sha256, since scan_out held 61 ps at FF and no repair reached it; the detailed router was ended by a SIGTERM from a script meant to stop top-R21's detailed routing, after writing 5_2_route.odb (bank-R21's hash), and the route stage was finished from fill insertion; ECO changed nothing"
bank-S12,hrt_bank,2026-12-24,dd128e0,signoff,5.3,,1.8,0,0,34652,4876,"whole signoff run on bank-R22 without --record: SIGNOFF PASS in all_on, upper_off and scan_shift, 28 checks pass, record within 2%; scan_out hold +41.1 ps at FF (bank-S11 +61.1 ps against 0 ps); lock N/A, since the worktree's parent holds no locked copies (limits file unchanged); an early run with scan_out back at 0 ps fails sdc against the new [-20, 600] ps window"
ci-f9e416d,both,2026-12-24,f9e416d,ci,,,,,,,,".ci/run on a fresh clone with an empty HOME and default settings beside top-R22's tree stage on 8 threads: all steps passed in 22 min 45 s against the 20 min target; bank early run passes with the scan_out window [-20, 600] ps"
top-R22,hrt_top,2026-12-24,5cf7d15,place,-1.3,-1,3.6,,,32589,5440,"clk_core at the middle of the south edge (x = 724.8 um), otherwise top-R21's flow; the place stage ran twice, since the tree stage's make was started before the first had written its stamp"
top-R22,hrt_top,2026-12-24,5cf7d15,cts,-54.0,-8815,-65.8,,,35059,5955,"trunk both ways from the pin: target 949.6 ps (top-R21 1359.3), 343 chain buffers; before repair setup -120.2 ps on 767 endpoints, hold -138.6 ps TNS -30.3 ns on 1026 within 10 ps; setup repair to +0.8 ps, hold repair stopped at -81.5 ps on the learn port's newest_q; 1052 hold cells, 536 in the west block's south-east corner"
top-R22,hrt_top,2026-12-25,79e2840,grt,-377.1,,-91.0,0,,,,"make top-route from top-R22's tree (flow of 79e2840, before the routed balance): no overflow, setup -360.5 ps before the repair, slew repair 332 buffers on 323 nets, setup repair -279.9 ps in its own view, -377.1 ps after the incremental routing; stopped as detailed routing began"
checks-F1,hrt_top,2026-12-24,2ba9248,place,,,,,,,,"top-check-floorplan on top-R22's placement: 13 of 13 pass, clk_core at x = 724.8 um on the south edge, rst_core_n in the west third; the planted case fails channels, pins_south, pins_clock_south (clk_core moved to the north edge) and default_outside as intended"
top-G22,hrt_top,2026-12-24,5cf7d15,grt,,,,0,,,,"probe: global routing of top-R22's tree database without the repair after it, 15% of every layer kept back: no overflow after 10 extra iterations in 7 min 51 s (M2 27.3%, M4 24.4%, M6 11.9%); its timing figures (setup -198.4 ps, hold -242.6 ps) are withdrawn, since they were read from the guides in another session, from which OpenROAD estimates no parasitics (GRT-0008); see top-G22a"
ci-b6f92c5,both,2026-12-24,b6f92c5,ci,,,,,,,,".ci/run on a fresh clone with an empty HOME and default settings on an otherwise idle machine: all steps passed in 17 min 35 s against the 20 min target; mutants pass at both levels; power_skew and power_skew_early pass; bank early run passes"
top-G22a,hrt_top,2026-12-25,79e2840,grt,-360.5,-137393,-91.0,0,,,,"probe: top-R22's tree database routed globally and timed in one session: setup -360.5 ps on 1750 endpoints, hold -91.0 ps on 378 (all at the learn, event and lookup inputs)"
top-G22b,hrt_top,2026-12-25,79e2840,grt,,,,0,,,,"probe: clock arrivals at sample sinks on the M5 estimate and on the global routes: trunk stages 10 to 50 ps slower each (clktrunk_5_net ran its last 85 um on M2 at y = 25 um), chains and local trees about 1 ps a buffer; bank 7's clock pin 658.8 to 853.9 ps, bank 3's 698.7 to 729.6 ps, a west block register 973.6 to 1061.8 ps"
top-G22c,hrt_top,2026-12-25,ce15300,grt,-239.9,-98888,-91.0,0,,,,"probe: rebalance.tcl on top-G22a's routes: target 1053.7 ps, 4 chain buffers removed and 40 added, group medians 1042.7 to 1069.2 ps (before 966.4 to 1136.9); setup -360.5 to -239.9 ps (2023 endpoints: bank 7 to R1, the power control to the learn input, R1 to bank 7, the ports), hold -91.0 ps on 387"
top-G22d,hrt_top,2026-12-25,79e2840,grt,,,,,,,,"probe: clock nets on M6 to M7 (set_routing_layers -clock M6-M7): still removing overflow after 30 extra iterations, the router dropping the tree's non-default rules; stopped"
top-G22e,hrt_top,2026-12-25,79e2840,grt,,,,0,,,,"probe: clock nets on M4 to M7 set again before global routing: the same routes and clock arrivals as top-G22a to the picosecond, so the trunk's M2 wires are not from a missing setting"
top-G22f,hrt_top,2026-12-25,79e2840,grt,,,,,,,,probe: global routing of top-R22's tree with -resistance_aware: sat in its tenth extra iteration on one thread for 22 min and was stopped; no figures
top-G22g,hrt_top,2026-12-25,ce15300,grt,,,,,,,,"probe: M2 and M3 kept back by 45% and 30% (others 15%), to push the spine's long nets up: still removing overflow at extra iteration 18 after about 50 min and stopped; no figures"
top-R23,hrt_top,2026-12-25,5a78edf,grt,-204.6,,-35.3,0,,,,"make top-route from top-R22's tree with the balance on the global routes and the hold pass: target 1053.7 ps (4 chain buffers removed, 40 added), setup -239.9 ps before the repair, -151.8 ps in the setup repair's own view (1133 endpoints), hold -91.0 to -35.3 ps (680 endpoints, 6 min), -204.6 ps and -35.3 ps after the incremental routing, 185 slew violators (R1's return words); stopped as detailed routing began; a first attempt was stopped in its setup repair by a watch script that took top-R22's stale log for the new one"
top-R24,hrt_top,2026-12-25,7affda5,grt,,,,0,,,,"make top-route from top-R22's tree with the second slew repair: the same routes, balance and slew repair as top-R23 up to its setup repair (-151.8 ps in its own view at iteration 2700); stopped there to end the working session, so the second slew repair has not run as a stage"
ci-2545d26,both,2026-12-25,2545d26,ci,,,,,,,,".ci/run on a fresh clone with an empty HOME and default settings, beside top-R23's route stage on 8 threads: all steps passed in 21 min 15 s; mutants pass at both levels"
top-G23a,hrt_top,2026-12-25,22f71a3,grt,-200.5,,-41.1,0,,,,"probe: top-R23's global-route database routed globally again: setup -262.1 ps, hold -41.1 ps, 226 slew violators (the stage's incremental routing: -204.6 ps, -35.3 ps, 185); a second slew repair (233 buffers on 225 nets), legalization and incremental routing: no slew violator, setup -200.5 ps on 1693 endpoints, hold -41.1 ps"
ci-7affda5,both,2026-12-25,7affda5,ci,,,,,,,,".ci/run on a fresh clone with an empty HOME and default settings, beside top-R24's route stage on 8 threads: all steps passed in 18 min 4 s; mutants pass at both levels"
top-G24a,hrt_top,2026-12-25,c358ef4,grt,-262.1,-78355,-41.1,0,,,,"probe: top-R23's global-route database routed globally again with -critical_nets_percentage 10 (3 threads): 11 min 44 s against about 4 min; setup -262.09 ps on 1763 endpoints, hold -41.06 ps and 226 slew violators, the same as without the option (top-G23a), and the same layer use (M2 27.4%, M4 24.0%, M6 12.1%, M7 0.11%); not kept"
top-G24b,hrt_top,2026-12-25,c358ef4,grt,,,,90711,,,,"probe: the same database routed globally with -use_cugr: 4 min 5 s, but 21815 nets and a wire overflow of 90711 after its maze routing stage; stopped before timing; not kept"
top-G24c,hrt_top,2026-12-25,c358ef4,grt,,,,,,,,"probe: the same database routed globally as the flow does (setup -262.09 ps, 226 slew violators, as top-G23a), then repair_design -max_wire_length 150 on global-route parasitics: the tool warned that its optimal length is 173 um (RSZ-0065) and after 25 min had worked through 8000 of 38838 nets (1101 buffers); stopped without figures"
top-R25,hrt_top,2026-12-25,b3e17f9,place,-111.5,-51443,2.3,,,33381,5591,"trial: clk_core's setup uncertainty before the tree 132 ps (27 ps and 105 ps for the derates on a 1050 ps insertion), in flow mode only; the placement's setup repair ended at -124.6 ps on u_result/r0f_q (R1 to R0f, about 630 um); flow's own report with that uncertainty, so -6.5 ps against the 27 ps of top-R22's -1.3 ps"
top-R26,hrt_top,2026-12-25,1b7af05,place,-32.7,-2063,4.4,,,33388,5593,"trial: top-R25 with R0f (u_result/r0f_q) left out of the west block's group, so that global placement puts it between the clamps and the result registers; the placement's setup repair ended at -37.1 ps on u_evq/evt_data; flow's own report with the 132 ps uncertainty (TNS -2.1 ns against top-R25's -51.4 ns)"
ci-e74b9e9,both,2026-12-25,e74b9e9,ci,,,,,,,,".ci/run on a fresh clone with an empty HOME and default settings, beside top-R27's detailed routing on 8 threads and two 4-thread placement and tree runs: all steps passed in 24 min 56 s against the 20 min target; mutants pass at both levels"
top-G26,hrt_top,2026-12-25,6bf9e1b,grt,,,,,,,,"probe: the flow's global routing of top-R26's tree database (R0f outside the west block), 15% of every layer kept back, 4 threads: 1015, 1000 and 1019 congested gcells after extra iterations 5, 10 and 15, all at x = 235 to 251 um, the west block's east edge, on u_result's and the spine head's nets; stopped at iteration 19 of 30"
top-R27,hrt_top,2026-12-25,dcbff07,grt,-167.6,,-65.9,0,,,,"route stage of top-R22's tree with no buffer removal, run as probe top-G24d (6 threads): setup repair -98.3 ps in its own view (1084 endpoints, 0 removed, 189 inserted), hold pass to -65.9 ps, second slew repair 23 buffers; after the incremental routing setup -167.6 ps, hold -65.9 ps, 34 slew violators"
top-R27,hrt_top,2026-12-25,dcbff07,route,-218.4,,-17.4,0,0,35853,6185,"detailed routing on 8 threads in the flow's folder from top-G24d's global-route database: passes 0 to 7 left 21036 / 3667 / 2907 / 159 / 56 / 17 / 17 / 0 violations in 2 h 57 min at 25.5 GB (top-R16: 24400 / 4065 / 3043 / 44 / 10 / 10 after six); the 17 of passes 5 and 6 at x = 226.9 to 230.1 um, y = 12.1 to 17.7 um; setup at SS and hold at FF from the ECO stage's reading on parasitics extracted from the routes, 143 slew violators; SLVT 8.5%"
top-G27a,hrt_top,2026-12-25,dcbff07,grt,-230.2,,-65.4,0,,,,"probe: top-R27's global-route database (top-G24d) routed globally again from the start (3 threads): setup -230.17 ps at u_bank_7/op_data[133] (F1 to bank 7) on 1502 endpoints, hold -65.37 ps at u_dispatch/u_learn_input/newest_q[21] from lrn_data[21], 188 slew violators; the stage's incremental routing had read -167.6 ps and 34"
top-R28,hrt_top,2026-12-25,b92d34d,place,-1439.9,-890749,,,,,,"trial on top-R26's flow: R0f in a fence of its own at x = 516.3 to 546.4 um (338 cells), halfway between the clamps and the west block; the placement's setup repair ended at -1439.9 ps on u_seg_hi/return_word[259] (R1), with the 132 ps uncertainty before the tree, against -37.1 ps in top-R26; from the repair's log, the cause not examined; the stage was still legalizing when recorded"
top-R27,hrt_top,2026-12-25,dcbff07,eco,-1194.9,,-12.1,0,0,35853,6185,"the flavour ECO on top-R27's routed database with extracted parasitics: 1847 endpoints within 10 ps, 5626 cells changed flavour (6069 and 223 swaps in two passes, 12 restored and 16 slowed for hold), SLVT 8.5% to 20.0%; setup -218.4 to -1194.9 ps at SS, hold -17.4 to -12.1 ps at FF, slew violators 143 to 132, while the stage report on placement estimates went from -187.5 to -130.4 ps; no swapped cell drives a clock net; cause not found; the top's ECO stage withdrawn (f13147b) and run again as a copy"
top-R27,hrt_top,2026-12-25,f13147b,final,-218.4,-93852,-70.9,0,0,35853,6185,"finish stage on routing's database (ECO stage a copy): GDS with the banks merged; the flow's finish report on extracted parasitics: setup -218.40 ps at SS at u_seg_hi/bank_lkp_key[119] from u_ingress/head_key[119] (spine head to F1), TNS -93.9 ns, hold -70.85 ps at SS at u_dispatch/u_learn_input/newest_q[24] from lrn_data[24], 273 hold and 143 slew violators"
