run,level,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilization_pct,record,note
stop-01,rri_stop,before 800fd99,"placement, trial global and detailed route",39.2,0,30.2,69425,10985,8813,66.1,stop-01-trial-placement,"ideal clocks; columns of two, one and two macro tiers; M6 at 89%"
top-01,rri_top,5f87174,placement,-125.3,-1892.9,23.8,,,5458,,top-01-trial-placement,ideal clocks; shift misses on the rr_out ports only; RTL changed to register the ring ports in the west strip
top-02,rri_top,2010a02,placement,60.1,0,19.8,,,5438,,top-01-trial-placement,ideal clocks; +252.5 ps in shift
stop-02,rri_stop,417e36d,pin access trial,,,,,293,,,,one macro in R90 with pins on M5 tracks; R90 off the tracks left 52 pins without access and R270 158; rotation dropped
stop-03,rri_stop,417e36d,global route,66.9,0,27.1,32816,,8806,65.1,,one tier a stack with four 12 um bands; ring pins sorted by bit slice
stop-03,rri_stop,417e36d,global route,56.3,0,28.8,6024,,8840,65.2,,one buffer a channel on the BIST buses and other nets to all banks (kept from repair)
stop-03,rri_stop,417e36d,global route,66.3,0,26.2,3914,,8825,65.1,,M6 straps 0.16 um
stop-03,rri_stop,417e36d,global route,60.9,0,27.4,3443,,8857,65.3,,placement density 0.50; 145 at an adjustment of 0.2 and none with 0.35/0.2/0.1 on M2/M3-M5/M6
stop-03,rri_stop,417e36d,global route,-19.3,-19.3,28.7,6959,,8879,65.3,,bank logic held in 5.4 um strips by regions; dropped
stop-04,rri_stop,417e36d,detailed route trial,60.9,0,27.4,145,1058,8857,65.3,,twins abutted; faults along the mirrored pin edges of the middle pairs
stop-04,rri_stop,417e36d,detailed route trial,55.9,0,32.9,,82,8887,65.4,,mirrored twin 8 nm off; 60 faults between the twins' obstructions; gap made 56 nm
stop-05,rri_stop,417e36d,clock tree,8.9,0,9.8,,,9600,67.7,,insertion 305 to 341 ps and skew 35 ps at SS; chains ordered by arrival; hold buffers 6.3% of cell area
stop-06,rri_stop,417e36d,detailed route,43.3,0,4.9,0,69,9763,69.2,,full flow to GDS and views; hold 4.9 ps at FF from the final SPEF; hold buffers 7.54% of cell area
stop-07,rri_stop,before 800fd99,detailed route,34.5,0,7.0,0,0,9883,,,M5 blocked along the macro pin edges during routing; hold margin 6 ps with BUFx2 hold buffers took them to 7.78% of cell area
stop-08,rri_stop,before 800fd99,detailed route,39.5,0,6.0,0,0,9405,,,early trees for port registers and macros; delay cells for hold; scan runs of 64; hold buffers 3.55%
stop-08,rri_stop,before 800fd99,sign-off (full),62.2,0,3.9,0,0,,,,sign-off of the stop-08 layout: ir 1.41% VDD; shift hold -40.0 ps at scan_in[7]; 48 scan enable pins 6 ps over slew; 3 ports without buffer; gatesim fails in the top RTL
stop-09,rri_stop,before 800fd99,detailed route,17.4,0,11.1,0,0,9574,68.6,,grid with M6 pairs every 5.4 um and 0.216 um M5; port and scan buffers kept; rr_clk flops last in chains; route hold margin 14 ps; new RTL (macros idle in shift); 30 output buffers over slew and scan_in[7] -24 ps in shift at sign-off
stop-09,rri_stop,800fd99,detailed route,22.0,0,7.7,0,0,9623,68.8,,BUFx4 output buffers; scan inputs released during repair; chain runs falling and rising by turns; hold buffers 4.76%; register tree to 334 ps extracted
stop-10,rri_stop,800fd99,sign-off (lock-free groups),40.7,0,7.9,0,0,9735,68.8,,sign-off of the stop-09 layout: slack 72/72 and electrical 25/25 pass; design fails on an ifndef SYNTHESIS in the RTL; power ir drc lvs and the shift variant not yet run
top-03a,rri_top,before 360e34f,clock tree trial,,,,,,,,top-03-clock-tree,tree builder alone with both modes loaded; clk 197-802 ps and test_clk 569-1189 ps in its own report; dropped
top-03b,rri_top,before 360e34f,clock tree trial,,,,,,,,top-03-clock-tree,tree builder alone in the layout mode with clock wires on M5-M7; roots 495-657 ps with the views; trunk replaced
top-03c,rri_top,before 360e34f,clock tree,4.1,0,10.6,,,6273.1,,top-03-clock-tree,own trunks and delays ahead of the roots; hold buffers 12.67% of cell area from slice inputs in shift
top-03,rri_top,before 360e34f,clock tree,5.2,0,9.2,,,5890.1,,top-03-clock-tree,partition roots 40 ps ahead in shift; clk 512-568 ps by the views; hold buffers 6.50%
top-04a,rri_top,before 360e34f,global route,22.3,0,-16.4,102,,6265.2,,top-04-route,stock reserves; repair_design on global routes added 9158 buffers against coupling; dropped
top-04b,rri_top,before 360e34f,global route,-231.5,-6837.2,-14.5,94,,6408.3,,top-04-route,macro channels 21.6 um; reset path to the closing registers 321 ps short after placement moved; reverted
top-04c,rri_top,before 360e34f,global route,-16.1,-16.1,-28.4,122,,6215.1,,top-04-route,no reserve on the last global route; congestion is real: M5-M8 via stacks close M6 over the overflow macros
top-04d,rri_top,before 360e34f,global route,-14.3,-14.3,7.2,21,,6565.5,,top-04-route,M5-M8 stacks kept to three rows of cuts; 21 edges left at the macro sides; hold repair there raised hold buffers to 11.44%
top-04e,rri_top,before 360e34f,detailed route,,,,4,2641,,,top-04-route,faults along the overflow macros' pin edges; M5 vias onto the pins reached the supply bars
top-04,rri_top,360e34f,detailed route,46.8,0,-2.4,4,0,6234.3,62.9,top-04-route,macros moved off the M5 tracks; clean after three reroute rounds; hold buffers 7.43% of cell area
top-05,rri_top,360e34f,sign-off,47.3,0,3.9,4,3,6234.3,62.9,top-05-signoff,first whole sign-off of top-04: fails design (RTL switch) equiv rtl crossings (mended after) ir (VDD 2.23% VSS 2.42%) and drc (3 markers inside the partitions); partitions counted at 0 mW
chip-01,both,da9dbf9,netlist simulation,,,,,,,,chip-01-netlist-simulation,"gate-level runs from random starts and the scan capture; RTL checks armed after reset, macros idle in shift, power-up reset order specified"
stop-11,rri_stop,f962b72,sign-off,23.5,0,8.1,0,0,9764,69.2,stop-11-final,frozen RTL; 9_eco stage repairs hold on the extracted routed database; every reported sign-off check passes
top-06,rri_top,f962b72,detailed route,45.3,0,9.3,10,70,6306.5,,top-06-final,"on the partition's extracted views; hold buffers 5.27%; flat insertion 646 ps, skew 132 ps, shift hold -19.1 ps"
top-07,rri_top,d324fd4,detailed route,11.0,0,12.3,19,0,6541.6,,top-07-grid,"M8/M9 1.6 um straps at 5.2 um and dense M7 over the partitions; M5 closed at the macro pin edges; 7_eco hold stage; drop 1.57%/1.56% by sign-off's solver; flat setup -956.8 ps on the untimed BIST enable into the partitions"
top-08a,rri_top,before 3d636ea,detailed route trial,,,,,,,,top-08-clock-budgets,generator in the west strip; macros hung on early tree nets without a tap buffer slowed groups 2 and 3; ECO stopped at its buffer cap (RSZ-0060)
top-08b,rri_top,before 3d636ea,detailed route,14.6,0,9.3,33,0,6131.6,,top-08-clock-budgets,"tap buffers and delays for the macros; flat skew 76.7 ps; test_clk 781.9 ps at the register-ring root; flat shift hold -15.7 ps at FF on the D2D credit inputs"
top-08c,rri_top,before 3d636ea,detailed route trial,,,,,,,,top-08-clock-budgets,50 ps shift hold lead on the D2D credit and scan inputs; ECO stopped at its buffer cap (RSZ-0060)
top-08d,rri_top,before 3d636ea,detailed route,6.0,0,9.5,40,0,6278.9,,top-08-clock-budgets,"flat clocks pass (test_clk 756.3 ps); flat shift setup -36.8 ps at the register-ring inputs behind 330 ps of hold buffers"
top-08e,rri_top,before 3d636ea,detailed route trial,,,,,,,,top-08-clock-budgets,setup cut on the ring inputs in shift; ECO stopped at its buffer cap with 8 ps of hold margin at the tree stage
top-08f,rri_top,before 3d636ea,detailed route,11.0,0,9.9,28,0,6028.9,,top-08-clock-budgets,"flat clocks and flat timing pass (skew 102.7 ps, test_clk 761.6 ps); sign-off's timer refused the ring-input walk and the BIST bound of the constraints"
top-08,rri_top,3d636ea,detailed route,4.9,0,7.5,19,0,6069.6,,top-08-clock-budgets,"flat clocks and flat timing pass: skew 88.8 ps, clk 615.1 ps, test_clk 754.1 ps, shift hold +8.8 ps at FF; hold buffers 4.50%"
top-09,rri_top,967e0a8,detailed route,2.1,0,12.6,40,0,6071.5,,top-09-scan-views,"partition views with scan output arcs; layout gate +26.3 ps setup, +12.6 ps hold at FF; flat test_clk insertion 781.9 ps against 765 (open); flat func setup +9.3 ps, shift hold +4.6 ps at FF"
top-10a,rri_top,"b8db612, trial",detailed route,7.9,0,12.7,40,0,6148.4,,top-09-scan-views,"repeater pitch 160 um (not kept): test_clk insertion 758.9 ps; flat func setup -4.9 ps at the D2D credit registers"
top-10b,rri_top,"b8db612, trial",detailed route,2.0,0,11.0,38,0,6013.5,,top-09-scan-views,"phase lines alone at 160 um (not kept): test_clk insertion 777.0 ps; flat shift hold -8.0 ps at FF at the D2D credit registers"
top-10c,rri_top,"2ce2266, trial",detailed route,28.5,0,14.0,13,0,6116.1,,top-09-scan-views,"top groups 25 ps ahead of the partitions (not kept): flat balance 34.3 ps against 30, test_clk insertion 787.7 ps"
top-11a,rri_top,"before daa62f1, trial","detailed route, hold ECO stopped",,,,29,0,,,top-11-wide-phase-lines,"wide phase lines at 250 um, balanced on the plain estimate (not kept): the hold ECO stopped at its buffer cap; partitions up to 165 ps ahead of their groups in shift"
top-11b,rri_top,"before daa62f1, trial","detailed route, hold ECO stopped",,,,27,0,,,top-11-wide-phase-lines,"the same at 150 um (not kept): the same stop"
top-11c,rri_top,"before daa62f1, trial",detailed route,-7.4,-20.8,14.7,42,0,6330.5,,top-11-wide-phase-lines,"line parasitics in every estimate of the tree stage, 250 um (not kept): test_clk insertion 666.8 ps; hold buffers 6.71%, flat func setup -5.3 ps"
top-11d,rri_top,"before daa62f1, trial",detailed route,5.6,0,14.0,42,0,6413.3,,top-11-wide-phase-lines,"the same at 200 um (not kept): test_clk insertion 704.8 ps, hold buffers 7.87%"
top-11e,rri_top,"before daa62f1, trial",detailed route,3.2,0,12.8,34,0,6042.0,,top-11-wide-phase-lines,"line parasitics in the shift balance alone, 250 um (not kept): test_clk insertion 673.0 ps; flat shift hold -25.2 ps at FF at the D2D credit registers"
top-11f,rri_top,"before daa62f1, trial",detailed route,9.8,0,12.2,41,0,6059.4,,top-11-wide-phase-lines,"the same at 320 um: test_clk insertion 671.0 ps, flat func setup +17.5 ps, flat shift hold -0.2 ps at FF at one D2D credit register"
top-11g,rri_top,"before daa62f1, trial",detailed route,-28.7,-1669.1,11.5,34,0,5678.8,,top-11-wide-phase-lines,"top-11f with a 40 ps shift hold lead in the constraints (not kept): placement moved, flat func setup -20.3 ps at the D2D outputs"
top-11,rri_top,daa62f1,detailed route,9.8,0,12.2,41,0,6059.5,,top-11-wide-phase-lines,"wide phase lines, 40 ps lead in the hold ECO: flat clocks and flat timing pass; test_clk insertion 671.0 ps, flat func setup +17.5 ps, shift hold +8.5 ps at FF; hold buffers 3.89%"
top-12,rri_top,db9ddff,detailed route,9.8,0,12.2,41,0,6060.0,,top-11-wide-phase-lines,"top-11 with five partition outputs buffered on extracted slew in the hold ECO: whole sign-off SIGNOFF OPEN, 28 checks passed, DRC open on its tool row alone (setup +34.9 ps, hold +6.1 ps, 326.2 mW, drop 1.66%); flat figures as top-11"
top-13a,rri_top,"before 85a1703, trial","detailed route, hold ECO stopped",,,,1,,,,top-13-closure,"D2D registers at their pins, rows on strap pairs, a 40 ps lead bound in the constraints: the hold ECO stopped at its cap with 33 ends (1,136 buffers)"
top-13b,rri_top,"before 85a1703, trial","detailed route, hold ECO stopped",,,,1,,,,top-13-closure,"group 3's rr_clk flops last in their chains: 19 ends, the ECO again at its cap; repaired alone, 19 buffers mend them"
top-13c,rri_top,"before 85a1703, trial",global route,,,,,,,,top-13-closure,"route stage stopping on overflow, reserves of 5% and 0%: stops on 1 and 2 edges, three of them on a stale report"
top-13d,rri_top,"before 85a1703, trial",detailed route,,,,0,0,,,top-13-closure,"reserves 5% and none on M6: flat func setup -2.0 ps at u_stop0's input clock gate behind hold buffers on slice0_valid"
top-13e,rri_top,"before 85a1703, trial",detailed route,,,,0,0,,,top-13-closure,"top-13d with the lead bound at 25 ps: flat func setup +8.0 ps"
top-13f,rri_top,"before 85a1703, trial",detailed route,,,,0,0,,,top-13-closure,"groups aimed at the partitions: flat shift hold -35.4 ps at the D2D credits, partition 0 leading by 94.8 ps; a phase line routed in tapers under the north strip's stacks"
top-13g,rri_top,"before 85a1703, trial",detailed route,,,,0,0,,,top-13-closure,"top-13f with the lead bound at 25 ps: leads 38.9 and 43.9 ps"
top-13h,rri_top,"before 85a1703, trial",global route,,,,1,,,,top-13-closure,"reserve and stack trials: 1, 2 and 1 edges over"
top-13i,rri_top,"before 85a1703, trial",detailed route,11.2,0,6.0,0,0,5820.5,,top-13-closure,"stacks off the overflow macros, 10% reserve: flat timing passes, partition 0 leading by 47.0 ps against 40"
top-13j,rri_top,"before 85a1703, trial",global route,,,,2,,,,top-13-closure,"tree estimate under 25 ps, bound 50 ps: 2 edges over, the route stage stopped"
top-13k,rri_top,"before 85a1703, trial",detailed route,2.9,0,4.6,0,0,5849.1,,top-13-closure,"bound 40 ps: flat func setup -3.4 ps behind an HB1xp67 of the hold ECO"
top-13l,rri_top,"before 85a1703, trial",detailed route,17.2,0,5.4,2,0,5772.2,,top-13-closure,"top-13j with the ECO on buffers: flat timing passes, D2D outputs beyond the 20 worst; partition 1 leading by 64.9 ps against 50"
top-13,rri_top,85a1703,detailed route,30.0,0,4.6,0,0,5849.3,,top-13-closure,"D2D registers at their pins, rows on strap pairs, a stated 40 ps shift-lead bound, a lean hold ECO: flat checks and own checks pass; whole sign-off SIGNOFF FAIL on IR drop (stacks taken off the macros), one shift hold path (-36.8 ps at FF) and one slew (0.337 ns)"
top-14a,rri_top,"before 22b3d61, trial",detailed route,5.7,0,4.5,1,0,5863.9,,top-13-closure,"four BUFx2 at the request synchronizer: sign-off hold -6.9 ps at FF in shift there; electrical and power pass"
top-14,rri_top,22b3d61,detailed route,5.7,0,4.4,1,0,5864.2,,top-14-signoff,"top-13 with the stacks back, a hold ECO at the request synchronizer and slew buffers on extracted wires: flat and own checks pass; whole sign-off SIGNOFF OPEN, 28 passed, DRC tool row open (setup +34.3 ps, hold +6.0 ps, 1.59% at 325.1 mW); a clean rebuild gives the same final DEF"
release-1.0,rri_stop,f915156,sign-off,23.5,0,8.1,0,0,9875.6,69.2,release-1.0,"release run: make signoff from a clean checkout rebuilt stop-11 byte for byte (final DEF, netlist, SPEF; stream without time stamps); SIGNOFF PASS, 28 passed, figures as stop-11; cell area as sign-off counts it"
release-1.0,rri_top,f915156,sign-off,34.3,0,6.0,1,0,5864.2,,release-1.0,"release run: make signoff from a clean checkout rebuilt top-14 byte for byte (final DEF, netlist, SPEF; stream without time stamps); SIGNOFF OPEN, 28 passed, DRC tool row open (2,784 M4.W.3, all inside partition macros); figures as top-14"
stop-12a,rri_stop,"before ca398b0, trial",detailed route,36.4,0,11.1,0,0,9672,,stop-12-top-15,"new RTL and constraints on the scripts of release 1.0: a ring output buffer stood 124 um from its pin, 332 ps of slew at the next partition"
top-15a,rri_top,"before ca398b0, trial",detailed route,-44.4,-139.4,-26.7,0,0,6192.8,,stop-12-top-15,"slew ECO buffers legalized far from their drivers; hold -22.5 ps at FF at slice inputs, which the hold ECO (992 ends, 2% cap) left alone"
stop-12b,rri_stop,"before ca398b0, trial",placement,-64.7,-15476.3,-21.1,,,9385,,stop-12-top-15,"every port buffer at its pin: a BUFx2 drives each long input wire, ring inputs short"
stop-12c,rri_stop,"before ca398b0, trial",detailed route,-8.5,-14.3,11.7,0,0,9886,,stop-12-top-15,"slice-input hold lead of 70 ps: delay cells took setup below zero"
top-15b,rri_top,"before 99cde79, trial",detailed route,12.0,0,4.6,1,0,5957.0,,stop-12-top-15,"flat hold -1.6 ps at FF in shift at each partition's acknowledge synchronizer; lead 40.3 and 42.6 ps against 40; whole runs stopped"
stop-12,rri_stop,99cde79,sign-off,4.5,0,11.5,0,0,9971.6,69.5,stop-12-top-15,"RTL mends and restored checks; output buffers at their pins; slice-input hold lead 60 ps; two buffers at the acknowledge synchronizer; SIGNOFF PASS, 28 passed (69.44 mW, 0.44%)"
top-15,rri_top,99cde79,sign-off (unfinished),25.1,0,-11.0,1,0,5987.4,,stop-12-top-15,"RTL mends and restored checks; shift lead bound 50 ps; own checks and flat timing pass; whole sign-off unfinished: 18 checks pass, DRC tool row open (2,848), slack fails (output hold -11.0 ps at FF in shift at rr_out ports), electrical fails (0.365 ns slew at a shift phase-line repeater); shift variant 49.90 mW, 0.47%"
top-16,rri_top,3db1bad,sign-off,25.7,0,3.0,1,0,5919.9,,top-16-signoff,"phase-line repeaters every 250 um, two hold buffers ahead of each ring output; SIGNOFF OPEN, 28 passed, DRC tool row open (2,890 M4.W.3, all inside partition macros); 326.4 mW, 1.59%; shift variant 49.69 mW, 0.47%"
chip-02,rri_stop,9ef1ac6,sign-off,4.5,0,11.5,0,0,9971.6,69.5,chip-02-make-signoff,"make signoff from a clean checkout with every sign-off input made rebuilt stop-12 byte for byte, stream included; SIGNOFF PASS, 29 passed (record check now applies), 69.44 mW, 0.44%"
chip-02,rri_top,9ef1ac6,sign-off,25.7,0,3.0,1,0,5919.9,,chip-02-make-signoff,"make signoff from a clean checkout with every sign-off input made rebuilt top-16 byte for byte, stream included; SIGNOFF OPEN, 29 passed, DRC tool row open (2,890 M4.W.3, as top-16); 326.36 mW, 1.59%; shift variant 49.69 mW, 0.47%"
