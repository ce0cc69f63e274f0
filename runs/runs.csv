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
