rri_stop 08: early clock trees for the port registers and macros
================================================================

In stop-06 the hold buffers took 7.54% of the cell area (8,740 cells, all
BUFx2 and BUFx4), over the 7% limit, and the clk insertion reached 341 ps
against 320 ps. We sorted the hold buffers by the pin that each chain of them
feeds:

=========================================== ========= =========
Feeding                                     chains    buffers
=========================================== ========= =========
port input registers (port, AND2, D)        2,162     4,404
scan paths (QN to SI)                       1,811     2,108
slot mux from the slot input register       572       1,340
other                                       408       888
=========================================== ========= =========

Cause
-----

- The port budget leaves no hold time outside the partition: every input
  counts 0 ps from the mean register arrival, and sign-off takes that
  reference pin's early arrival against the capturing register's late one,
  about 50 ps apart at SS with 5% OCV. A port register at the mean therefore
  needed two buffers on every ring and slice bit.
- The macro clock buffers hung on nets of the register tree. Each added up to
  50 um of wire to a net of that tree, which moved the registers under it from
  325 ps to 340 ps, and the macros landed anywhere from 232 to 396 ps.
- The scan chains were ordered by arrival in runs of 16 flops, so every 16th
  shift step could launch from an early branch into a late one.

Fix
---

- The tree stage takes the macro clock pins and the 2,922 registers behind the
  clk input ports off the clk net before the register tree is built. Each
  group then gets a tree of its own from a buffer beside the clk pin, built
  with larger cells (BUFx8 to BUFx16f), and is delayed at its root until it
  comes no more than its lead ahead of the other registers: 25 ps for the
  port registers, 30 ps for the macros. The same larger cells made the
  register tree itself 12 ps longer, so it keeps BUFx4 to BUFx12f.
- The rr_clk tree is balanced after the early trees, against the mean of the
  other registers.
- The chains are ordered by arrival in runs of 64 flops.
- Hold repair may use the delay cells HB1xp67 to HB4xp67, which the flow bars
  elsewhere. They give about twice the delay of a BUFx2 in less area.

Result
------

Figures at SS from the tree stage's own estimate, and from the final stage's
extracted timing (flow run of stop-08, before the grid change of stop-09):

=================================== =================== ===================
Figure                              stop-06             stop-08
=================================== =================== ===================
clk registers, insertion            305 to 341 ps       276 to 321 ps
other registers, mean               320 ps              308 ps
port registers, mean                (with the others)   280 ps
SRAM clock pins                     232 to 396 ps       271 to 283 ps
SRAM pins ahead of the others       -1 ps               33 ps
rr_clk registers                    323 to 329 ps       296 to 302 ps
hold buffers (final)                8,740, 7.54%        5,287, 3.55%
setup WNS, final, SS                +43.3 ps            +39.5 ps
hold WNS, final, FF                 +4.9 ps             +6.0 ps
=================================== =================== ===================

::

    port_clock: 28.3 ps ahead of the registers' mean (aim 25 ps)
    sram_clock: 32.7 ps ahead of the registers' mean (aim 30 ps)
    hold buffers 334 um2 (3.55% of cell area)

On the extracted layout the port registers stand 30 ps and the macro pins
32 ps ahead of the other registers (269 ps and 267 ps against 300 ps).

Weak points
-----------

- The early trees leave the pin through the same weak port driver as the
  register tree, which made the register tree about 9 ps later. The insertion
  estimate therefore still ends 1 ps over 320 ps at the tree stage. Sign-off
  measures the routed tree.
- A slot input register is a port register, so the path from it through the
  slot mux to the slot output register lost the 28 ps that the early tree
  gained at the port. Those 720 chains (973 buffers) now carry part of the
  hold buffers that the port paths no longer need, and 1,618 port chains
  (2,072 buffers) remain, most of them added on the global routes.
- Hold repair reaches only what the functional constraints time. The scan
  inputs, held at 0 there, lost their buffers to repair (stop-09).
