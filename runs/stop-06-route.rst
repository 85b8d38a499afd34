rri_stop 06: clock tree, routing, GDS and views
===============================================

The full flow from synthesis to GDS and views runs in about six and a half
minutes on eight threads (``make route-rri_stop gds-rri_stop views-rri_stop``):
synthesis one minute, the stages to the clock tree one and a half, routing with
its reroute rounds three, the final stage, GDS and views one.

============================== ===================== =====================
Stage                          setup WNS / TNS (ps)  hold WNS (ps)
============================== ===================== =====================
placement (SS, ideal clocks)   +55.6 / 0             +29.1
clock tree (SS and FF)         +8.9 / 0              +9.8
global route (SS and FF)       +3.6 / 0              -0.2
final, extracted, SS           +43.3 / 0             +27.0
final, extracted, FF           +171.7 / 0            +4.9
============================== ===================== =====================

The extracted figures come from a session of their own that reads the final
SPEF, with one path a group. The final stage's own report, which extracts in
the session that reads the SDC, gives -27.2 ps of hold at ``ring_in_held`` ports
at SS, and we have not found which of the two is right; sign-off's timing
decides.

================================== ==================== ===========
Figure                             Result               Limit
================================== ==================== ===========
cells                              63,468               
cell area                          9,763 um2            
utilization (cells and macros)     69.2%                60 to 70%
clk insertion at SS                305 to 341 ps        320 ps
clk skew at SS                     35 ps                50 ps
SRAM clock pins at SS              232 to 396 ps        30 ps early
hold buffers                       7.54% of cell area   7%
SLVT                               0%                   32%
global route overflow              0                    0
router violations                  69                   0
antenna faults                     0 (ASAP7 has no rules)
scan chains                        8 of 1,821 or 1,822  within one
================================== ==================== ===========

::

    reroute round 4: 77 nets, 69 faults left
    PASS scan_chains: 8 chains of 1821 1821 1821 1821 1821 1821 1821 1822 flops

The 69 router faults are those of stop-04 (M4 at the macro pin edges, a few M6
shorts at band mouths). The extraction therefore runs with connection faults
allowed. Repair on the global routes added 130 um2 of hold buffers on top of
the 604 um2 of the tree stage, which took the share over 7%.

The GDS is the final DEF streamed by KLayout with the platform's layer map and
the standard-cell GDS. The register-file cell stays empty, since the macro has
no drawn layout. The LEF comes from the routed database, and the Liberty views
for SS, TT and FF each from a session of their own, extracted, from the SDC
without ``set_driving_cell``.

Not run: sign-off, IR drop (the strap sizes rest on the estimate in the grid
script), the equivalence check of the final netlist, and a scan shift
simulation.

Picture: runs/pictures/stop-04-routed.png.
