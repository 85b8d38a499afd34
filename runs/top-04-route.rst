rri_top routing (top-04)
========================

The top routes signals on M2 to M7, clock nets on M5 to M7, and keeps M8 and M9
for the supply mesh. Most of the outline is empty rows. The one dense spot is
the egress east of P3, where the two rows of overflow macros stand in the path
of the 2,560 D2D wires that run east at the heights of P3's ring pins. Over the
macros M2 and M4 are blocked, so those wires cross on M6 alone.

Global route
------------

==============================================  =========  =================================
change                                          overflow   note
==============================================  =========  =================================
stock reserves, repair_design on global routes  345        9,158 buffers against coupling
reserve 5% above M2                             102
macro channels 21.6 um                          94         reset path to C2 321 ps short
no reserve on the last global route             122        the shortage is real
M5 to M8 via stacks of three rows               21         at the macro sides
M5 to M8 via stacks of one row (kept)           4
==============================================  =========  =================================

The cause was the supply grid. Every M5 strap of the core grid (5.4 um pitch)
meets every M8 strap through a via stack, and a full stack under a 1.2 um M8
strap closed 19 M6 tracks. Over the macros that took about a quarter of the
only horizontal layer, which left about 11.9 tracks a micron against the D2D
wires' 11.85. The stacks now have one row of cuts. The four edges left are each
one track over the 10% reserve, and the router reported free tracks at all of
them::

    [INFO GRT-9010] 4 gcell edges exceed the adjusted capacity by 4 tracks; all have free tracks.

Two other changes came out of the trials:

- repair_design is no longer run on global routes. There it buffered 9,158
  nets against coupling from their neighbours, which no limit asks for, and
  filled the macro channels.
- Hold is repaired at the tree stage only. On global routes the router's
  repair added 290 um2 of hold buffers (11.4% of cell area) for misses that
  the clock estimate there shows.

Detailed route
--------------

The first detailed route left 2,641 faults, every one along the pin edges of
the overflow macros (1,074 M4 spacing, 459 M4 shorts, 309 M4 end-of-line)::

    [WARNING DRT-9910] 2356 violations are left after 5 rounds; this layout does not close.

The router had dropped vias from M5 tracks onto the macro pins, and their M4
enclosures reached the macros' supply bars. Each macro now moves a few
nanometres so that the nearest M5 track west of its pin edge lies 12 nm from
it, as in the partition. The next route ended clean after three rounds of
rerouting the nets named in the faults::

    reroute round 3: 49 nets, 0 faults left

Result (run top-04, ``make route-rri_top``)
-------------------------------------------

Slack is from the final stage, on the extracted parasitics, worst of the
layout mode and shift at SS and FF.

====================  ==============  ==============
figure                global route    final
====================  ==============  ==============
overflow              4               --
router violations     --              0
wire length           --              1,358,765 um
setup WNS             +12.3 ps        +46.8 ps
hold WNS              -16.4 ps        -2.4 ps (TNS -5.1 ps)
cell area             6,234 um2       6,234 um2
hold buffers          7.43%           7.43%
SLVT cells            0%              0%
====================  ==============  ==============

Open
----

- Global-route overflow is four edges, not zero. Detailed routing was run
  with them, against the rule of routing only from zero overflow.
- Hold misses by 2.4 ps at FF on the flow's extraction (five endpoints), and
  hold buffers are 7.43% of cell area against the limit of 7%.
- Antennas were checked by the flow (no violation); sign-off's figures are in
  top-05.
