rri_stop 10: sign-off of the stop-09 layout
===========================================

The stop-09 layout was signed off in parts, because the machine's sign-off
lock was held by another level's whole run. The groups that need no lock ran
first (build/signoff/rri_stop-timing). The power, IR drop, DRC and LVS checks
and the shift power variant wait for the lock. The constraint audits (clocks,
sdc, constrained, exceptions) were not run again: they passed on the stop-08
layout with the same constraints, and take about an hour and a half.

Timing and layout
-----------------

::

    PASS  routing      6 of 6 items passed
    PASS  electrical   25 of 25 items passed
    PASS  slack        72 of 72 items passed
    FAIL  design       13 of 14 items passed
        fail rtl/tool_switches: 1 places where one tool reads other code than another, assertions aside: rtl/reservation_unit.sv:22 `ifndef SYNTHESIS

=============================== ================ ================
Figure (sign-off)               stop-08 layout   stop-09 layout
=============================== ================ ================
setup WNS, SS                   +62.2 ps         +40.7 ps
hold WNS, FF (every mode)       +3.9 ps          +7.9 ps
hold WNS, shift, SS             -40.0 ps         +29.0 ps
slew over the limit             48 pins          0
ports without a buffer          3                0
router violations               0                0
utilization                     68.1%            68.8%
logic cells                     43,997           43,705
=============================== ================ ================

The design check fails on a guard in the RTL, which the partition's flow
does not touch.

Power and IR drop
-----------------

On the stop-08 layout the functional variant drew 68.6 mW (40.2 mW in the
40 macros, from the Liberty copy without power groups and macro_mw = 1.0),
and the drop failed::

    fail drop/VDD: 1.4141 % (at most 0.6), 9.9 mV at clkbuf_leaf_63_sram_clock (15.822, 216.27)
    fail drop/VSS: 1.1323 % (at most 0.6), 7.93 mV at clkbuf_leaf_63_sram_clock (15.822, 216.54)

For the new grid we compared the two layouts in the router's own drop
analysis, fed over the M6 straps, with one default activity (0.2 at the
inputs) and the macros' own Liberty power, 304 mW in both:

================================ ================ ================
Drop (estimate, VDD)             stop-06 grid     stop-09 grid
================================ ================ ================
worst                            66.9 mV          6.9 mV
average                          2.70 mV          0.74 mV
================================ ================ ================

Scaled by the average (0.27) or the worst (0.10) to sign-off's 9.9 mV, the
new grid should drop about 1 to 2.7 mV, under the 4.2 mV (0.6%) limit. This
is an estimate. The sign-off power, IR drop, DRC and LVS of this layout
(build/signoff/rri_stop-layout) and the shift power variant
(build/signoff/rri_stop-shift) were still waiting for the lock when this
record was written, so neither variant's power nor the drop of the new grid
is signed off yet.

Views
-----

The LEF and the Liberty views for SS, TT and FF come from the final database,
each corner in a session of its own, from the SDC without set_driving_cell.
The clock-to-output of ring_out_valid[0] at the smallest load and slew reads
265 ps at SS, 187 ps at TT and 143 ps at FF, so the FF view carries the fast
corner's timing.

Not run
-------

- power, ir, drc and lvs on this layout, and the shift power variant (queued).
- gatesim, on this layout: on the stop-08 layout every run failed at time 0
  in an assertion of the top's RTL, which the partition does not reach.
- clocks, sdc, constrained and exceptions, on this layout (see above).
- bench, coverage and mutants, which read only the RTL: mutants stays open
  at 24 of 30, as listed.
- record: runs/signoff.csv has no row for rri_stop-func yet.
