rri_stop 07: router faults at the macro pin edges
=================================================

The stop-06 route left 69 faults. 63 of them lay within 0.15 um of a macro
pin edge: M4 shorts to the macro's supply bars, M4 end-of-line and spacing
faults against its obstruction, and V4 and V5 cut spacing and M6 shorts in
the via stacks above them. The other six were V5 cut spacing faults over the
same macros. They sat on the columns of lanes 1, 2, 4 and 7, mostly on nets
that reach several macros of one column (read address, BIST buses).

::

    Short M4 49.2240 22.1760 net:VSS net:net8406
    Lef58SpacingEndOfLine M4 49.2600 22.1360 net:net8406 inst:g_lane\[1\].u_bank.g_macro\[4\].u_sram.u_macro
    NEW M4 ( 49212 22188 ) RECT ( 11 -12 48 12 )

Cause
-----

The macro pins are 24 nm squares on M4 at the macro's edge, and the M4 supply
bars start 48 nm inside it, at the height of every other pin. The column
placement keeps the first M5 track outside each pin edge 12 nm from it, but
the next track lies 36 nm inside the edge, over the macro. Where a net ran
down a column on M5, the router dropped its via on that inner track, 12 nm
past the pin, and the via's M4 enclosure and the patch that it added for M4
area reached the supply bar (short) and the M4 obstruction from 0.1 um on
(end-of-line and spacing). The cut and M6 faults were the stacks above those
vias. Columns whose nets came in on M4 from the channel had none.

Fix
---

The route stage now blocks M5 from 26 nm to 110 nm inside each macro's pin
edge (both inner tracks) for the whole macro height, so every pin is reached
on M4 from its channel. The 40 blockages exist only during global and
detailed routing and are removed before the database is written, so the
layout and its DEF hold none. M5 keeps every track of the channels.

Result
------

========================== ================= =================
Figure                     stop-06           stop-07
========================== ================= =================
router violations          69                0
reroute rounds             4                 0
global route overflow      0                 0
========================== ================= =================

::

    pin edge blockages: 40 on M5
    [INFO DRT-0199]   Number of violations = 0.

The first run with the blockages (flow settings otherwise as in stop-06)
routed clean in the first detailed route, and so did every later run. The
timing of that run belongs to stop-08, which changed the clock tree at the
same time.
