rri_stop 05: clock tree, SRAM clock pins and hold buffers
=========================================================

The tree is built from the clk pin with the SRAM clock pins taken off, the
rr_clk tree is delayed at its root until its registers see the clock with the
clk registers, and every macro then gets a buffer of its own for its two clock
pins (each loads about 25 fF, as much as fifty register pins), hung on an
ungated net of the clk tree. Setup and hold are repaired at SS and FF with the
port budgets taken from the built tree.

Figures at SS from the tree stage (the route stage changes them by a few ps):

================================ ============================ =============
Figure                           Result                       Limit
================================ ============================ =============
clk registers, insertion         305 to 341 ps, mean 320 ps   320 ps
clk registers, skew              35 ps                        50 ps
rr_clk registers                 323 to 329 ps (9 buffers)    balanced
SRAM clock pins                  232 to 396 ps, mean 321 ps   30 ps early
hold buffers                     6.3% of cell area            7%
SLVT                             0%                           32%
================================ ============================ =============

Three steps decided the result:

- The first hookup put the macro clock pins straight on tree nets. The 50 fF of
  a macro on a leaf net raised its registers from 309 ps to 470 ps, and hold
  repair ran out of buffers (RSZ-0060 at 3,913). A buffer per macro cured that.
- The chains had been stitched by location before the tree, so many scan paths
  ran from an early gated branch into a late one. Ordering every run of 16
  neighbouring flops by measured arrival, later before earlier, cut the hold
  buffers from 7.8% to 6.3% of cell area at the same margin of 10 ps.
- A larger tree (BUFx16f root and BUFx8 to BUFx16f) and wider clusters both made
  the insertion longer (372 ps and 354 ps), so the tree keeps BUFx4 to BUFx12f.

Open: the insertion misses 320 ps by about 20 ps at the slowest registers,
and the SRAM clock pins are not 30 ps early. Their spread of 232 to 396 ps
comes from the hookup, which can only choose among the tree nets within
50 um, and each choice loads that net. A small tree of its own for the
macros, delayed at its root like the rr_clk tree, is the next thing to try.
Hold at the macro inputs is met by repair, not by the early clock.
