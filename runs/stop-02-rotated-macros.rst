rri_stop 02: rotated macros, pin access
=======================================

Rotated by 90 degrees the macros would lie in rows 8.36 um tall, and any
north-south line would then cross at most ten rows instead of five tiers of
33.6 um, so about 130 um of M2 and M4 instead of 48 um would cross the macro
columns. Before building such a floorplan we routed one macro with a small
register wrapper in each rotation.

The macro's 0.024 um M4 pins sit every 0.144 um along its long edge, and its M4
supply bars begin 0.048 um inside that edge. Turned by 90 degrees, neighbouring
pins lie on the same M4 track, so a pin can only be reached by a via from M5,
whose M4 landing reaches the bars.

===================================== ==================================
Trial                                 Result
===================================== ==================================
R90, pins on M5 tracks                293 violations (spacing to bars)
R90, pins between M5 tracks           52 pins without an access point
R270, pins between M5 tracks          158 pins without an access point
R270, shifted by 24 nm                210 pins without an access point
R0 and MY (the present orientations)  clean at the right track offset
===================================== ==================================

::

    [ERROR DRT-0073] No access point for u_macro/rdata_out[0] (fakeregfile_128x64).
    52 pins have none ...

The macros therefore stay in R0 and MY, and the W-E capacity has to come from
the demand side and from the bands (stop-03). The power hookup of a rotated
macro was solved on the way (its bars then run north-south, and M6 straps that
cross the macro reach them through stacked vias) but is not used.
