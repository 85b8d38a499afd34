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

The rerouting rounds did not converge. The cause was not worked out; the
placement there changed with the new views, and the global route left 10
edges over at the same place.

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

Not run: a whole sign-off of this layout (the last one is top-05, on an older
partition), its IR drop, and the shift power variant.

Picture: runs/pictures/top-06-final.png.
