rri_stop trial placement (stop-01)
==================================

The first full-size placement of the partition, from the synthesized netlist
of 43,803 cells and 14,569 registers at ``LANES`` = 4.

The outline is 146.88 x 220.32 um (1.5:1), sized at 62% utilization of cells
and macros. The 40 macros stand as eight bank columns of back-to-back pairs,
split 2, 1 and 2 macros over the height, with two 24 um lane bands between
them. Ring pins sit on M4 and M6 on the west and east edges, each
``ring_out`` bit at the height of its ``ring_in`` twin, and the slice and
control pins on M5 on the north edge.

=========================  ===============
figure                     value
=========================  ===============
placed cells               54,041
cell area                  8,813 um2
utilization                66.1%
SLVT cells                 0%
setup WNS, TNS at SS       +39.2 ps, 0
hold WNS (ideal clocks)    +30.2 ps
global-route overflow      69,425 (M6 at 89%)
trial detailed route       10,985 violations
=========================  ===============

Worst setup paths (all met)::

    g_lane[4].u_bank.entries[2] -> g_lane[5].u_bank.entries[4]   17 levels   +39 ps
    stop_number[0] -> select buffers -> AO32 slot mux -> ring_out      +94 ps
    macro read (240 ps with derate) -> BIST compare                    +222 ps

Timing is met with room, so no RTL change was needed for the inject path or
the read path.

The floorplan does not route. At every macro column only M6, and M4 inside the
two 24 um lane bands, carry west-east wires: about 4,000 tracks for some 3,300
west-east nets (2,600 ring bits, the slice write buses and control). A
four-minute detailed-route trial left 10,985 violations, M6 shorts over the
middle macro pairs and pin-access faults at the macro pin edges. Two fixes are
already in the flow: macros stand so that no M5 track runs over a pin edge
(about 320 violations a macro before), and the M6 strap pitch went from 5.4 to
10.8 um. Trials outside the flow gave 7,132 violations with thinner straps and
1,384 at ``LANES`` = 3. Neither routes. The next floorplan puts the macros in
rotated rows along the north and south edges to free one full-width centre band
for the ring lanes; that run is still open.

Not checked: partition IR drop with the wider strap pitch, clock tree, hold at
the fast corner.

.. image:: pictures/rri_stop_place.png
