run,date,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilization_pct,note
top-03a,2026-12-24,clock tree trial,,,,,,,,tree builder alone with both modes loaded; clk 197-802 ps and test_clk 569-1189 ps in its own report; dropped
top-03b,2026-12-24,clock tree trial,,,,,,,,tree builder alone in the layout mode with clock wires on M5-M7; roots 495-657 ps with the views; trunk replaced
top-03c,2026-12-24,clock tree,4.1,0,10.6,,,6273.1,,own trunks and delays ahead of the roots; hold buffers 12.67% of cell area from slice inputs in shift
top-03,2026-12-24,clock tree,5.2,0,9.2,,,5890.1,,partition roots 40 ps ahead in shift; clk 512-568 ps by the views; hold buffers 6.50%
top-04a,2026-12-24,global route,22.3,0,-16.4,102,,6265.2,,stock reserves; repair_design on global routes added 9158 buffers against coupling; dropped
top-04b,2026-12-24,global route,-231.5,-6837.2,-14.5,94,,6408.3,,macro channels 21.6 um; reset path to the closing registers 321 ps short after placement moved; reverted
top-04c,2026-12-24,global route,-16.1,-16.1,-28.4,122,,6215.1,,no reserve on the last global route; congestion is real: M5-M8 via stacks close M6 over the overflow macros
top-04d,2026-12-24,global route,-14.3,-14.3,7.2,21,,6565.5,,M5-M8 stacks kept to three rows of cuts; 21 edges left at the macro sides; hold repair there raised hold buffers to 11.44%
top-04e,2026-12-24,detailed route,,,,4,2641,,,faults along the overflow macros' pin edges; M5 vias onto the pins reached the supply bars
top-04,2026-12-24,detailed route,46.8,0,-2.4,4,0,6234.3,62.9,macros moved off the M5 tracks; clean after three reroute rounds; hold buffers 7.43% of cell area
top-05,2026-12-24,sign-off,47.3,0,3.9,4,3,6234.3,62.9,first whole sign-off of top-04: fails design (RTL switch) equiv rtl crossings (mended after) ir (VDD 2.23% VSS 2.42%) and drc (3 markers inside the partitions); partitions counted at 0 mW
