rri_stop 09: fixes from the first full sign-off
===============================================

The first whole sign-off run of the partition (on the stop-08 layout, with
the crossings and structure entries of signoff/rri_stop.toml in place) passed
structure, crossings, routing, DRC, LVS, placement, equivalence and the bench,
and failed four checks::

    FAIL  electrical   20 of 25 items passed
        fail slew/func/SS: 48 pins over; worst rebuffer6444/A 0.3258 ns (at most 0.32)
        fail port_buffers: 3 ports meet logic with no buffer or pad between: ring_in_held[3], ring_in_owner[7], scan_in[7]
    FAIL  slack        69 of 72 items passed
        fail hold/shift/SS: -0.040017 ns (at least 0), scan_in[7] to u_rr_node.read_high[7]$_DFFE_PP_/SI
    FAIL  ir           0 of 2 items passed
        fail drop/VDD: 1.4141 % (at most 0.6), 9.9 mV at clkbuf_leaf_63_sram_clock (15.822, 216.27)
    FAIL  gatesim      0 of 24 items passed

Causes and fixes
----------------

- Slew. The 48 pins are scan enable pins on the scan_en buffer tree, 6 ps over
  the library's 320 ps at SS. The flow's constraints hold scan_en at 0, which
  hides that tree from repair. The tree and route stages now lift the case on
  scan_en while repair_design runs.
- Port buffers. Repair removed the buffers of ring_in_held[3] and
  ring_in_owner[7], and the tree stage removed scan_in_buffer_7, since the
  flow's constraints hold the scan inputs at 0. The port buffers, the scan
  input buffers and the scan output gates and buffers are now kept. Kept from
  repair, the BUFx2 output buffers could no longer be sized, and 30 of them
  drove their pins with up to 361 ps of slew in the next sign-off, so the
  outputs now get BUFx4.
- Shift hold at scan_in[7]. Every chain began with its rr_clk flops, and
  scan_in[7] fed one of them with no buffer at all. The scan inputs count from
  the early arrival of the clk reference register, so a register at the mean
  already stands about 50 ps later, and only a far first flop left enough
  wire. The rr_clk flops now end the chains, behind the lockup latch. That
  alone left scan_in[7] at -24 ps, so the tree and route stages also release
  the scan inputs while repair runs and count them from the registers' mean,
  as the shift constraints do.
- IR drop. The drop rose from 1.4 mV at the last M6 pair (y = 208 um) to
  9.9 mV at the top rows, the 10 um of core above the last M6 pair, and reached
  5 to 6 mV at the busiest M5 to M6 crossings elsewhere. The M6 pairs now stand
  every 5.4 um, 2.6 um from each core edge, and the M5 straps are 0.216 um
  wide instead of 0.12 um. The derivation is in the grid script.
- Scan hold between runs. With every run of the chain order falling, each run
  began with a jump from the early port registers to the latest register. The
  runs now fall and rise by turns.
- Gatesim. Every run fails at time 0 from the second random start, in an
  assertion of the top's RTL (egress_direction.sv:293, credit_within_limit),
  which the partition's layout does not reach. Not fixed here.

The layout also had to follow an RTL change (macros held idle while scan
shifts), so the partition was synthesized again.

Cost of the grid
----------------

Every grid with more or wider straps on M5 or M6 than the stop-08 grid made
the register tree about 14 ps longer at the tree stage. All rows below ran on
the stop-08 netlist with this run's scripts (tree stage estimate, mean right
after the register tree):

=============================================== ==================
Grid                                            register tree mean
=============================================== ==================
M5 0.12 um, M6 every 10.8 um (stop-08)          301 ps
M5 0.12 um, M6 every 5.4 um                     314 ps
M5 0.216 um, M6 every 10.8 um                   316 ps
M5 0.12 um, M6 0.288 um every 10.8 um           319 ps
M5 0.216 um, M6 every 5.4 um (this grid)        315 ps
=============================================== ==================

The tree builder made fewer and larger leaf clusters (523 to 562 buffers
against 655 to 752), and extraction confirmed the longer tree. On the new
netlist the chosen grid gave 302 ps, so part of the spread comes from the
placement and not from the grid. Smaller
clusters (24 sinks) and non-default rules on all levels changed nothing.
SLVT buffers in the tree took 47 ps off it in a trial, but the flat timing
and layout checks of the other levels read the partition's netlist with LVT
and RVT libraries only, so we left them out.

Result
------

Flow figures of the final stage, extracted, and the clock arrivals at SS from
a session that reads the final SPEF (late arrival, no derate):

================================ ================= =================
Figure                           stop-08           stop-09
================================ ================= =================
cells                            60,480            62,374
cell area                        9,405 um2         9,623 um2
utilization (check-floorplan)    68.1% (sign-off)  68.8%
setup WNS, SS                    +39.5 ps          +22.0 ps
hold WNS, FF                     +6.0 ps           +7.7 ps
hold buffers                     5,287, 3.55%      7,126, 4.76%
router violations                0                 0
other registers                  288 to 317 ps     296 to 334 ps
port registers                   262 to 277 ps     288 to 303 ps
SRAM clock pins                  260 to 281 ps     283 to 306 ps
rr_clk registers                 291 to 297 ps     318 to 321 ps
================================ ================= =================

The hold buffers still feed the port registers (3,492 in 2,221 chains) and
the scan paths (2,704 in 2,241 chains). The alternating runs took only a few
from the scan paths, so most of those steps come from branches of one run.
With the longer register tree, the early trees reached 12 ps (ports) and
18 ps (macros) of lead at the tree stage instead of 25 and 30 ps, and the
register tree now ends at 334 ps, over the 320 ps aim.

The sign-off figures of this layout are in stop-10.
