rri_stop 11: the frozen RTL, an ECO stage for hold, and sign-off
================================================================

The partition was rebuilt from the frozen RTL (commit 44e79d5, with the
settings crossing that drops its first round after a reset) with the flow of
commit f962b72 (``make route-rri_stop gds-rri_stop views-rri_stop``, four
threads; the same layout came out at eight).

Hold after routing
------------------

The new netlist moved the placement enough that the final extraction read
one scan hold path 2.7 ps short at FF, in the flow's own report::

    Startpoint: g_lane[2].u_arbiter.slot_data[222]$_DFF_P_
    Endpoint: g_lane[2].u_arbiter.slot_data[215]$_DFF_P_
     161.0  161.0   clock network delay (propagated)
     197.6  197.6   clock network delay (propagated)
              -2.7   slack (VIOLATED)

The route stage repairs hold on global routes with a 14 ps margin, and the
routed wires still took more than that from a chain link between two clock
branches 36 ps apart. A new stage, 9_eco, extracts the routed database, reads
the SPEF back for each corner, repairs hold with a 6 ps margin (the flat
timing margin), legalizes only the new cells while every other cell is
locked, routes the touched nets again with the route stage's pin-edge
blockages, and hands on to the final stage.

======================================== ============ ============
Figure (flow's final report)             without ECO  with ECO
======================================== ============ ============
setup WNS, SS                            +21.1 ps     +20.3 ps
hold WNS, worst of SS and FF             -2.7 ps      +10.8 ps
endpoints under the 6 ps margin          61           0
hold buffers                             5.29%        5.70%
router markers                           0            0
======================================== ============ ============

The ECO added 724 delay buffers and rerouted 1,430 nets.

Views
-----

The Liberty views had been timed from an extraction in the view session,
which left the arcs on estimated wires. They now read the final stage's
SPEF. The SS clock-to-output of ``ring_out_valid[0]`` went from 289 ps to
426 ps, which is what the top's tree must balance against.

Sign-off
--------

``signoff run signoff/rri_stop.toml --out build/signoff/rri_stop -j 6
--record``, functional power variant::

    PASS  structure    7 of 7      PASS  crossings    10 of 10
    PASS  equiv        6 of 6      PASS  rtl          6 of 6
    PASS  lvs          7 of 7      PASS  drc          3 of 3
    PASS  routing      6 of 6      PASS  grid         7 of 7
    PASS  power        4 of 4      PASS  ir           2 of 2
    PASS  slack        72 of 72    PASS  electrical   25 of 25
    PASS  gatesim      24 of 24    PASS  mutants      2 of 2

================================ ==========
Figure (sign-off)                value
================================ ==========
setup WNS, SS (func)             +23.5 ps
hold WNS, SS                     +31.9 ps
hold WNS, FF (every mode)        +8.1 ps
power, functional workload       69.4 mW
static drop, worst rail          0.41%
================================ ==========

Own checks on the same layout: ``check-flow-rri_stop`` passes every item
(0 unconstrained endpoints, 0 router markers in the final stage's DRC report,
0 of 71,848 nets unrouted), ``check-cells-rri_stop`` gives 5.64% hold
buffers and 0 SLVT cells, ``check-floorplan`` passes 11 of 11 (utilization
69.2%), ``equiv-rri_stop`` proves the final netlist equal to the RTL, and
``gatesim-scan-rri_stop`` flushes the 8 chains.

The whole run ended::

    PASS  constrained  33 of 33 items passed
    PASS  sdc          39 of 39 items passed
    SIGNOFF PASS rri_stop-func: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

It took 96 minutes on six jobs, most of it in the constraint audits. Power
was 69.4 mW (40.2 mW in the 40 macros at 1.0 mW each) and the static drop
0.41% against 0.6%. Its main figures are in runs/signoff.csv.

The shift variant (``-D power=shift --only power,ir --record``) first failed
its power check, because the bench ran the partition's clock at the
functional period while the shift mode signs it off at 5 ns. With the
workload at ``+period_ns=5.0`` it passed: 8.56 mW, of which 2.01 mW in the 40
macros at 0.05 mW each, and a drop of 0.07%::

    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed

Picture: runs/pictures/stop-11-final.png.
