rri_top 06: the top on the partition's extracted views
======================================================

The top was rebuilt at commit f962b72 on the partition of run stop-11, whose
views now carry its extracted clock tree (about 80 ps more insertion than the
views that run top-04 balanced to). ``make route-rri_top gds-rri_top`` took
about five minutes on four threads.

Result
------

=================================== ============ ============
Figure                              top-04       top-06
=================================== ============ ============
cells                               48,765       47,902
hold buffers                        7.43%        5.27%
setup WNS, SS (flow)                +46.8 ps     +45.3 ps
hold WNS, FF (flow)                 -2.4 ps      +9.3 ps
global route edges over             4            10
router markers                      0            70
=================================== ============ ============

With the partition's real insertion in its views, the top's tree and the
partitions now meet: flat, the top's flops stand 2.0 ps from the partitions'
register mean (580.4 and 578.4 ps), where a flat run of an
earlier routed top found them 74 ps early. The hold buffers fell below 7% for the same reason.

The router left 70 markers, all at the east end of ``u_stop3`` where its ring
outputs meet the egress (x 780 to 800 um, y 120 to 140 um)::

    14 Short on M6, 9 Lef58EolKeepOut on M4, 9 Lef58SpacingEndOfLine on M4,
    7 Metal Spacing on M4
    reroute round 2: 44 nets, 39 faults left
    reroute round 4: 73 nets, 70 faults left

The rerouting rounds did not converge. Sign-off's routing check places the
markers at the pin edge of ``u_overflow0.g_macro[2]`` (x = 799 um), the
westmost overflow macro beside ``u_stop3``: M4 end-of-line and keep-out
faults against the macro's supply bars, and cut spacing on V4 to V6 above
them. That is the fault that the partition cured by closing M5 along its macro
pin edges while routing; the top's route stage moves its macros off the M5
tracks but does not block M5 there. The global route also left 10 edges over
at the same place.

Own checks
----------

=============================== ================================================
check                           result
=============================== ================================================
check-flow-rri_top              open on the router markers and unconstrained
                                endpoints (32 scan_out ports, two reset
                                synchronizer inputs, the shift-clock generator
                                outside shift), every slack positive
check-cells-rri_top             5.27% hold buffers, 0 SLVT
equiv-rri_top                   equivalent, partitions as black boxes
check-scan                      32 chains, no phase change, phases +5.6% to -5.9%
gatesim-scan                    passes, 2,600 captured macro-read bits masked
gatesim-mbist                   passes, planted faults reported
flat-timing                     setup +7.4 ps; hold +16.0 ps at FF outside
                                shift; shift hold -19.1 ps (SS), -17.4 ps (FF)
flat-clocks                     insertion 646.0 ps, skew 132.4 ps (miss),
                                test_clk insertion 875.7 ps (miss), rr_clk to
                                clk trees within 36 ps in every partition
=============================== ================================================

The worst flat shift hold path runs from ``scan_in[16]`` to a closing
register whose clock arrives 73 ps after the mean over the whole chip, which
the flat run takes for the port's reference.

Sign-off, in part
-----------------

``signoff run signoff/rri_top.toml --only structure,crossings,placement,macros,
grid,routing,power,ir,parasitics,corners,slack,electrical``::

    PASS  structure    6 of 6       PASS  crossings    10 of 10
    PASS  placement    4 of 4       PASS  grid         7 of 7
    PASS  macros       11 of 11     PASS  parasitics   3 of 3
    PASS  electrical   25 of 25     PASS  slack        72 of 72
    PASS  corners      17 of 17     PASS  power        4 of 4
    FAIL  routing      4 of 17 items passed
        fail rules/Lef58EolKeepOut/M4: 11 ... VDD and u_overflow0._0494_ at 799.050 129.504 um
        fail rules/Lef58SpacingEndOfLine/M4: 5 ... inst:u_overflow0.g_macro[2].u_sram.u_macro and u_overflow0._0500_
    FAIL  ir           0 of 2 items passed
        fail drop/VDD: 4.8451 % (at most 1.8), 33.9 mV at u_stop3 (553.824, 118.856)
        fail drop/VSS: 4.8586 % (at most 1.8), 34 mV at u_stop1 (249.696, 118.6)

The drop now counts each partition at 68.6 mW (top-05 counted them at 0 mW
and read 2.2% and 2.4%). The worst points are the partitions' M6 pins, so
the mesh from the bumps down to M7 carries too little for four partitions.

Not run: the rest of a whole sign-off of this layout (bench, gatesim, drc,
lvs, the constraint audits, levels), and the shift power variant.

Picture: runs/pictures/top-06-final.png.
