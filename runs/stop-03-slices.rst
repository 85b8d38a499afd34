rri_stop 03: bit slices, channel branches and lane bands
========================================================

In the floorplan of stop-01 about 4,050 placed nets crossed a north-south line
through the middle macro pairs (x = 57 um), against about 4,100 west-east
tracks there. Only 2,600 were ring bits. About 640 were segments of the BIST
buses, which the buffering had split into one trunk for each of the five tiers,
and about 520 were read-data and bank nets whose prefetch flops stood beside
the wrong column. The overflow sat over the outer stacks, whose lanes had only
M6 across the columns, while the middle stack next to both bands was nearly
free.

Bits 64k to 64k+63 of every bank are stored in its macro g_macro[k], which
stands in tier k. Each ring bit is read from that macro into the prefetch,
passes the inject mux and leaves through the output register, so its natural
crossing height is that of its tier. We changed four things, judged each at
global route, and kept all four:

- one tier per stack, with a 12 um lane band between every two tiers, so every
  tier has M2 and M4 beside it;
- ring pins sorted by slice (bits of slice k of all eight lanes face tier k),
  and spread by crossing capacity, about twice as dense over a band as over a
  tier;
- one buffer in every macro channel on each net that reaches the macro wrappers
  of all banks (the BIST buses, 129 nets, 645 buffers), kept from repair, so
  each bus crosses the columns once instead of once a tier;
- M6 straps 0.16 um wide instead of 0.288 um (the drop is sized in the grid script), and a placement density of 0.50.

Global route overflow at the stock layer adjustment of 0.25:

=============================================== ======== ========
Step                                            overflow M6 usage
=============================================== ======== ========
stop-01 (columns of 2, 1, 2 tiers)               69,425   88.9%
one tier a stack, four bands, sliced pins       32,816   82.2%
channel branches (taken out again by repair)    41,688   83.0%
channel branches kept from repair                6,024   79.2%
M6 straps 0.16 um                                3,914   78.1%
placement density 0.50                           3,443   77.4%
=============================================== ======== ========

The crossing count at x = 57 um fell from 4,052 to about 3,330, of which 2,600
are ring bits. The same placement gave 145 tracks of overflow at an adjustment
of 0.2 and 80 at 0.15, and none with 0.35 on M2, 0.2 on M3 to M5 and 0.1 on M6,
which the route stage uses: M6 carries long straight buses, and M2 the cell
pins.

Two trials were dropped. Regions that held each bank's logic in a 5.4 um strip
along its pins raised the overflow to 6,959 and cost 80 ps of setup. Capacity
weighting of the pins alone (after the slices) moved the overflow by 1%.

Picture: runs/pictures/stop-03-slices-placed.png.
