rri_top 14: whole sign-off and a clean rebuild
==============================================

Run top-14 is the top's layout that the scripts of commit 22b3d61 build
(record "rri_top 13 and 14: closure"). Until now only sign-off's timing,
electrical, power, IR and levels checks had read it. This record holds the
whole sign-off run on it, the shift variant's power and drop, and a rebuild of
both levels from a clean checkout that showed the layouts to repeat exactly.

A clean rebuild
---------------

A CI run on a clean checkout of commit 78a4d5a (same flow scripts as 22b3d61
for the layout stages; new stream and hand-off rules) built both levels from
synthesis in an empty build folder and ran every own check (25 passed,
0 failed, 55 minutes). Its final DEF files equal those of runs stop-11 and
top-14 byte for byte:

============ ====================== ======================
level        final.def, sha256      final.gds, sha256
============ ====================== ======================
``rri_stop`` ``296949c38b587c8f``   ``99ef916c65080e35``
``rri_top``  ``aa73804451941c86``   ``e10a94705b7da294``
============ ====================== ======================

The partition's stream that its sign-off judged (``76d223c0790f3f0a``) was
written with time stamps. A comparison of the two files record by record,
with the two time-stamp records (BGNLIB and BGNSTR) left out, found all
14,599,097 records equal. The same comparison between two different streams
reports them as different. The streams are now written without time stamps
and redone when the content of their inputs changes, so a repeated stream
gives the same bytes.

A second CI run from a clean checkout, of commit 518d569 (the pin check
added, 26 passed, 0 failed), gave the same final DEF and the same GDS bytes
at both levels as the first.

The place stage, run again after a change to a comment in its script, wrote
the same database, and the content stamps then left every later stage alone.

The whole run
-------------

``signoff run signoff/rri_top.toml -j 8 --record`` on the layout of run
top-14, with the partition's judged stream in place (signoff 1.6d, 2 h 22 min)::

    SIGNOFF OPEN rri_top-func (not signed off): 28 passed; open: drc; not
    applicable: frozen, antenna, rebuilt, faults, record

============================ ======================= =======================
check                        top-14 (22b3d61)        top-13 (85a1703)
============================ ======================= =======================
slack                        72 of 72                70 of 72
setup, SS                    +34.3 ps                +45.5 ps
hold, FF                     +6.0 ps (func)          -36.8 ps (shift)
electrical                   25 of 25                21 of 25
power                        325.1 mW                47.6 mW (partitions
                                                     counted at no power)
IR drop VDD / VSS            1.59% / 1.54%           3.25% / 2.11%
levels                       pass                    fail (GDS re-streamed)
clocks                       38 of 38                38 of 38
lvs, routing                 7 of 7, 6 of 6          7 of 7, 6 of 6
exceptions, constrained, sdc 3, 33 and 40, all pass  3, 33 and 40, all pass
drc (M4.W.3 markers)         open, 2,784             open, 2,854
verdict                      OPEN, 28 passed         FAIL, 24 passed
============================ ======================= =======================

Lines from the report of top-14::

    PASS  slack        72 of 72 items passed
        hold/func/FF    0.005993 ns, slice0_valid to u_stop0/slice0_valid
        setup/func/SS   0.034338 ns, u_egress.u_direction0.booking_line[93]
                        to u_egress.u_direction0.drain_wanted
    PASS  ir           drop/VDD 1.5873 % (at most 1.8), 11.1 mV at u_stop0
                       drop/VSS 1.5399 % (at most 1.8), 10.8 mV at u_stop3
    PASS  clocks       port_skew/func/SS/clk 0.027851 ns (at most 0.04545)
    PASS  levels       rri_stop build/signoff/rri_stop/report.json says PASS
    OPEN  drc          fail rule/M4.W.3: 2784 [open: tool: ...]

The DRC row is the tool row of earlier runs. Its 2,784 M4.W.3 markers (2,854
on top-13) were each placed against the macro outlines of the final DEF
files: all 2,784 lie inside one of the 160 register-file macros of the
partitions, none inside the top's own ten and none elsewhere. The deck drew
485 of the die's 2,425 windows.

The shift variant, ``-D variant=shift --only power,ir --record`` on the same
layout, passed both checks (SIGNOFF PARTIAL, as only two checks ran):

======================== ================== ==================
figure                   top-14             top-13
======================== ================== ==================
power                    48.84 mW           48.87 mW
IR drop VDD              0.43%, 3.02 mV     0.47%
IR drop VSS              0.40%, 2.81 mV     0.42%
======================== ================== ==================

Each partition counts with the 8.556 mW of its own shift run, from the
generated include of the top's configuration. The worst VDD point is a trunk
buffer of group 1's clock mux at the north strip (x 479.2 um), the worst VSS
point an SRAM clock buffer in the egress (x 742.2 um).

What was not run
----------------

- The partition was not signed off again: its layout is that of run stop-11,
  and its whole run and shift variant stand (SIGNOFF PASS).
- DRC outside the 485 windows that the deck drew was not checked, at either
  level (69 of 345 in the partition).
