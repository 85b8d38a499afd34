run,date,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilization_pct,note
stop-02,2026-12-24,pin access trial,,,,,293,,,one macro in R90 with pins on M5 tracks; R90 off the tracks left 52 pins without access and R270 158; rotation dropped
stop-03,2026-12-24,global route,66.9,0,27.1,32816,,8806,65.1,one tier a stack with four 12 um bands; ring pins sorted by bit slice
stop-03,2026-12-24,global route,56.3,0,28.8,6024,,8840,65.2,one buffer a channel on the BIST buses and other nets to all banks (kept from repair)
stop-03,2026-12-24,global route,66.3,0,26.2,3914,,8825,65.1,M6 straps 0.16 um
stop-03,2026-12-24,global route,60.9,0,27.4,3443,,8857,65.3,placement density 0.50; 145 at an adjustment of 0.2 and none with 0.35/0.2/0.1 on M2/M3-M5/M6
stop-03,2026-12-24,global route,-19.3,-19.3,28.7,6959,,8879,65.3,bank logic held in 5.4 um strips by regions; dropped
stop-04,2026-12-24,detailed route trial,60.9,0,27.4,145,1058,8857,65.3,twins abutted; faults along the mirrored pin edges of the middle pairs
stop-04,2026-12-24,detailed route trial,55.9,0,32.9,,82,8887,65.4,mirrored twin 8 nm off; 60 faults between the twins' obstructions; gap made 56 nm
stop-05,2026-12-24,clock tree,8.9,0,9.8,,,9600,67.7,insertion 305 to 341 ps and skew 35 ps at SS; chains ordered by arrival; hold buffers 6.3% of cell area
stop-06,2026-12-24,detailed route,43.3,0,4.9,0,69,9763,69.2,full flow to GDS and views; hold 4.9 ps at FF from the final SPEF; hold buffers 7.54% of cell area
stop-07,2026-12-24,detailed route,34.5,0,7.0,0,0,9883,,M5 blocked along the macro pin edges during routing; hold margin 6 ps with BUFx2 hold buffers took them to 7.78% of cell area
stop-08,2026-12-24,detailed route,39.5,0,6.0,0,0,9405,,early trees for port registers and macros; delay cells for hold; scan runs of 64; hold buffers 3.55%
stop-08,2026-12-24,sign-off (full),62.2,0,3.9,0,0,,,sign-off of the stop-08 layout: ir 1.41% VDD; shift hold -40.0 ps at scan_in[7]; 48 scan enable pins 6 ps over slew; 3 ports without buffer; gatesim fails in the top RTL
stop-09,2026-12-24,detailed route,17.4,0,11.1,0,0,9574,68.6,grid with M6 pairs every 5.4 um and 0.216 um M5; port and scan buffers kept; rr_clk flops last in chains; route hold margin 14 ps; new RTL (macros idle in shift); 30 output buffers over slew and scan_in[7] -24 ps in shift at sign-off
stop-09,2026-12-24,detailed route,22.0,0,7.7,0,0,9623,68.8,BUFx4 output buffers; scan inputs released during repair; chain runs falling and rising by turns; hold buffers 4.76%; register tree to 334 ps extracted
stop-10,2026-12-24,sign-off (lock-free groups),40.7,0,7.9,0,0,9735,68.8,sign-off of the stop-09 layout: slack 72/72 and electrical 25/25 pass; design fails on an ifndef SYNTHESIS in the RTL; power ir drc lvs and the shift variant not yet run
