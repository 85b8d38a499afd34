rri_top 07: supply grid for the partitions' current, pin-edge blockages, hold ECO
=================================================================================

Run top-06 left the top with 70 router markers at one overflow-macro pin edge
and a static drop of 4.85% (VDD) and 4.86% (VSS) against the top's 1.8%
share. This run changes the grid and the route stage, and adds a hold ECO
stage. The flow was rebuilt from the grid stage at commit d324fd4 on the
partition of run stop-11; the top flow takes about 9 minutes on four threads.

Drop
----

Sign-off's drop analysis gives a hardened partition's whole current to one
node at the midpoint of each of its M6 supply pins (``write_pg_spice`` of the
sign-off session: the partition's node ties to ``Node_M6_97632_*`` on every
pin, at the partition's centre). The 0.16 um pins then carry 2.4 mA each to
the nearest M7 via, which stood up to 2.2 um away with one cut. The router's
own solver spreads the same current along the pins and read 1.89% for the
partitions alone on the old grid. The grid now has:

- M8 and M9 straps of 1.6 um in VDD and VSS pairs at 5.2 um (1.2 um at 10 um
  before), so every bump pad lies over three straps of its net on each layer;
- M7 straps of 0.544 um in pairs at 1.536 um over the partitions (pairs at
  10 um before).

Each variant below was built on the routed database of run top-06 by
rebuilding its grid, with the cell powers of top-06's sign-off run, and read
with both solvers (feed points from the bumps as in the flow).

================================= ========== ========== =========== ===========
grid                              router VDD router VSS sign-off VDD sign-off VSS
================================= ========== ========== =========== ===========
top-06 grid                       2.50%      2.61%      4.84%       4.86%
M8/M9 1.6 um at 5.2 um            1.26%      1.10%      1.88%       2.60%
same, M7 at 1.536 um (top-07)     1.26%      1.10%      1.57%       1.56%
top-07, stacks over macros out    5.98%      3.35%      not read    not read
top-07, half the stacks out       2.04%      1.16%      not read    not read
================================= ========== ========== =========== ===========

On the routed layout of this run the router's solver reads 1.25% and 1.17%
and sign-off's 1.57% and 1.56%.

Routing
-------

The overflow macros' M4 pins lie at their west edge, and a via dropped from
the first M5 track over a macro pushed its M4 enclosure into the macro's
supply bars. The route stage now blocks M5 along each pin edge while it
routes, as the partition's does, and takes the blockages out before the
database is written. The denser M8 doubles the M5 to M8 stacks, which take
M6 tracks over the macros, where M6 is the only horizontal layer left: the
global router leaves 19 edges over there (4 with the stacks taken out, but
the macros' drop then rises, see above). The detailed router clears them.

Hold ECO
--------

The route stage repairs setup only, and extraction left the fast corner's
hold at +1.8 ps. A new stage, 7_eco, extracts the routed wires, repairs hold
with a margin of 4 ps with every placed cell locked, and routes the touched
nets again. With buffers alone and a margin of 6 ps the repair hit its
buffer cap (632 buffers for 33 endpoints); with the delay cells allowed and a
margin of 4 ps it placed 1,265 small cells and finished at +12.3 ps.

Result
------

=================================== ============ ============
figure                              top-06       top-07
=================================== ============ ============
cells                               47,902       53,237
hold buffers                        5.27%        4.84%
setup WNS, SS (flow)                +45.3 ps     +11.0 ps
hold WNS, FF (flow)                 +9.3 ps      +12.3 ps
global route edges over             10           19
router markers                      70           0
=================================== ============ ============

Setup fell from +45.3 to +11.0 ps. The global-route repair added about 4,000
cells against top-06, on port paths and on the BIST enable into the
partitions, whose pin carries no arc in the partition's views (see flat
timing below).

Own checks
----------

=============================== ================================================
check                           result
=============================== ================================================
check-flow-rri_top              passes; unconstrained endpoints as listed (32
                                scan_out ports, two reset synchronizer inputs,
                                the shift-clock generator outside shift);
                                setup +46.9 ps, hold +21.2 ps (SS) and
                                +2.4 ps (FF) in every mode, read with the
                                mode constraints on the final SPEF
check-cells-rri_top             passes, 4.84% hold buffers, 0 SLVT
flat-timing                     fails: setup -956.8 ps (func, capture, bist)
                                and -483.7 ps (shift) from
                                u_mbist_control.u_sync.q to each partition's
                                BIST synchronizer; shift hold -24.9 ps (SS),
                                -29.7 ps (FF)
=============================== ================================================

The partition's views come from its functional constraints, which hold
``mbist_en`` by case analysis, so the top never times the net into that pin,
and the repair strung 30 small buffers on it. Flat, the path ends at the
partition's synchronizer, inside one clock.

Sign-off, in part
-----------------

A whole ``signoff run signoff/rri_top.toml`` on this layout was stopped after
106 minutes, once the clock work of run top-08 was ready, so that the final
layout could take the machine. By then every check that had finished passed
except drc; routing and the constraint audits (clocks, sdc, constrained,
exceptions, levels, goals) had not finished::

    PASS  structure 6/6   design 14/14   equiv 6/6   rtl 6/6   bench 17/17
    PASS  coverage 3/3    gatesim 24/24  placement 4/4  mutants 2/2  lvs 7/7
    PASS  power 4/4       crossings 10/10  grid 7/7   parasitics 3/3
    PASS  electrical 25/25  corners 17/17  slack 72/72  ir 2/2  macros 11/11
    FAIL  drc 3 of 4 items passed
        fail rule/M4.W.3: 2318 of 'M4 vertical width may not be an even
        integer multiple of its minimum width' ... stock blocks have none
        note: black boxes with no layout, taken as their LEF pins: fakeregfile_128x64
        note: the deck ran on 485 of the die's 2425 windows

The drop read 1.59% (VDD) and 1.54% (VSS) at 327 mW, against 1.8%. Every
M4.W.3 marker lies inside the outline of one of the partitions' 160
register-file macros, and none at the top's own ten: the deck draws the LEF
pins of the macros that the top instantiates, while those inside the
partition stay empty cells of its GDS. The partition's M4 to M5 via pads on
those macros' supply rails then stand alone as 96 nm high M4. The partition's
own run, which draws its macros' pins, passed drc (run stop-11). The item is
listed in ``signoff/pending`` as a tool row.

Picture: runs/pictures/top-07-final.png.
