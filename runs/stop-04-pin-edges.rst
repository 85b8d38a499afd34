rri_stop 04: detailed route at the macro pin edges
==================================================

With the floorplan of stop-03 the global route left almost no overflow, and
the detailed router no longer fought over M6. Its faults moved to the macro pin
edges, all on M4:

============================================= ==========
Trial (placement of stop-03, no clock tree)   violations
============================================= ==========
twins of a pair abutted                       1,058
mirrored twin 8 nm off its twin               82
same, tree and repairs in (first full route)  71
same, after four rounds of rerouting          69
============================================= ==========

::

    [WARNING DRT-9910] 1058 violations are left after 21 rounds; this layout does not close.
      430 Metal Spacing M4, 298 SpacingEndOfLine M4, 142 EolKeepOut M4, 130 Short M4

Nearly all of the 1,058 lay along the pin edges of the mirrored (MY) columns of
the two middle pairs, none along the unmirrored edges in the same channels. The
pair width (16.72 um) is not a whole number of M5 pitches, so with the twins
abutted the first M5 track outside a mirrored pin edge lay 20 nm from it, and
12 nm outside an unmirrored one. The router dropped vias from that track, and
their M4 landings reached the pins' neighbours and the supply bars. The
mirrored twin now stands off its twin by the few nanometres that make the two
edges alike. At 8 nm the M1 to M3 obstructions of the twins broke their own
spacing (60 of the 82), so the gap is one pitch wider, 56 nm.

Two blockages were tried and dropped: M4 closed over the strip between the
pins and the macro's M4 obstruction left 32,000 faults, and over the part of
that strip where the bars begin, 3,800. The router needs that strip to reach
the pins.

What is left (69 after rerouting) is a few dozen M4 stubs inside the pin strip
of single macros that touch the end of a supply bar, a few M6 shorts where
channel wiring turns into a lane band, and V4 and V5 cut spacing next to them.
Each round of rerouting the named nets moved them but did not clear them.

Picture: runs/pictures/stop-04-routed.png.
