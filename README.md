# Nairobi-RRI

Nairobi-RRI is the reply injector ring of a chiplet GPU's memory die. It takes
32-byte replies from eight L2 slices on 320-bit valid/ready ports and delivers
them to two die-to-die (D2D) ports of four 320-bit lanes each, under per-lane
credits. Four copies of one hardened ring-stop partition, `rri_stop`, each
serve two slices and queue their replies in 40 SRAM macros; the top,
`rri_top`, holds the egress stop with its overflow queues, the closing segment
of the ring, the shift-clock generator and BIST control. The block targets
ASAP7 at 1.1 GHz (909 ps) at SS, 0.63 V, 100 C, with hold also at FF, and has
full scan on four staggered 200 MHz shift phases and memory BIST.

![rri_top routed, run top-06](runs/pictures/top-06-final.png)

The design is **not signed off**. Both levels are routed to GDS at full size
(`LANES` = 4). The partition `rri_stop` is signed off in its functional variant (SIGNOFF
PASS, run stop-11), and its shift variant passes power and IR drop; the top still has 70 router faults and misses flat skew,
shift insertion and flat shift hold (Open items).

RTL freeze: the RTL is frozen at commit 44e79d5. Later RTL changes need a
reason from a report, a review or a failing test.

## Targets and measured results

Figures are from commit f962b72 unless the run column says otherwise; each
names its run record in `runs/` (table in `runs/index.rst`). "Flat" figures
time the top with the four partition netlists and their parasitics
(`make flat-timing flat-clocks`); sign-off itself times the top against the
partition's Liberty view.

| target | specification | measured | run |
|---|---|---|---|
| setup, SS, every mode | 909 ps, 27 ps uncertainty | rri_stop sign-off +23.5 ps; rri_top flow +45.3 ps; flat +7.4 ps (func, capture, bist) | stop-11, top-06 |
| hold, SS and FF, every mode | 8 ps uncertainty | rri_stop sign-off +8.1 ps at FF; rri_top flow +9.3 ps at FF; flat +16.0 ps at FF (func, capture, bist), flat shift -19.1 ps (SS) and -17.4 ps (FF) | stop-11, top-06 |
| clock insertion from `clk` | 650 ps | 646.0 ps flat | top-06 |
| clock insertion from `test_clk` | 765 ps | 875.7 ps flat (miss) | top-06 |
| skew, flat | 120 ps | 132.4 ps (miss); top flops 2.0 ps from the partitions' register mean | top-06 |
| hold buffers | under 7% of cell area | 5.64% (rri_stop), 5.27% (rri_top) | stop-11, top-06 |
| SLVT cells | at most 32% | 0% at both levels | stop-11, top-06 |
| scan phases | a quarter each within 10%, phase changes only through lockup latches | 17,301 / 17,301 / 15,496 / 15,413 of 65,511 (+5.6% to -5.9%), no phase change in any of the 32 chains | top-06 (`make check-scan`) |
| scan shift simulation | every chain, across a capture | 32 chains of 1,926 to 2,164 flops flushed, second pattern intact, phases low at all 6 mode changes; 2,600 captured bits from macro read data masked | top-06 (`make gatesim-scan`) |
| memory BIST on the final netlists | passes, fails on a planted fault | passes from three start states; planted faults in `u_stop2` and `u_overflow1.g_macro[2]` reported | top-06 (`make gatesim-mbist`) |
| static IR drop, partition share | 0.6% | 0.41% at 69.4 mW (functional), 0.07% at 8.56 mW (shift) | stop-11 |
| static IR drop, top share | 1.8% | VDD 4.85%, VSS 4.86% (miss), each partition counted at 68.6 mW | top-06 |
| routing | no overflow, no router faults | rri_stop 0 and 0; rri_top 10 overflow edges, 70 faults (miss) | stop-11, top-06 |
| equivalence | final netlist equals the RTL | both levels proved (scan held off) | stop-11, top-06 |
| throughput | 7,600 replies per kcycle | 7,935 | bench run test=workload |
| overflow drain | N + 32 cycles | 96 replies in 111 cycles | bench run test=overflow_drain |
| coverage | 90% of lines and branches | 100% and 100% at both levels | function checks, `make ci` |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30 and 19 of 20 at both levels | function checks, `make ci` |
| cells | about 325,000 as placed | 4 x 63,445 (rri_stop) + 47,902 (rri_top) = 301,682 | stop-11, top-06 |
| SRAM macros | 170 | 170 (40 per partition, 10 in the top) | synthesis |
| partition outline | 1.5:1 at 62% | 146.88 x 220.32 um (1.500), 69.2% after tree and repair buffers | stop-11 |
| top outline, channels | about 4:1, at most 12 um | 963.36 x 240.84 um (4.0:1), 5.18 um | top-06 |

## Open items

Listed with their figures in `signoff/pending`, except where noted.

- rri_top routing: 70 router faults at the east end of `u_stop3`, where its
  ring outputs meet the egress, and 10 global-route edges over. The earlier
  top run (top-04), on the partition's older views, routed clean.
- rri_top static drop: VDD 4.85% and VSS 4.86% against 1.8%, worst at the
  partitions, with each counted at 68.6 mW. The top's M8/M9 mesh and its one
  row of cuts down to M7 over the overflow macros were sized before the
  partitions' power was known.
- Flat shift hold (-19.1 ps at SS, -17.4 ps at FF), flat skew (132.4 ps) and
  the `test_clk` insertion (875.7 ps) miss their targets.
- The top's 32 `scan_out` ports are unconstrained, because the partition's
  timing views come from its functional constraints.
- No whole sign-off run of the top has been made on this commit: run top-06
  covered structure, crossings, placement, macros, grid, power, IR drop,
  parasitics, corners, slack and electrical. Its latest whole run is top-05,
  on an older partition layout and RTL.
- The partition's utilization is 69.2% against the 62% it was sized for.
- Bench weaknesses: the `reservation` run fails at `LANES` = 3 (only `smoke`
  is required there, and the cause was not found); survivors that no test at
  the top reaches are listed in the design review.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | simulation model of the `fakeregfile_128x64` macro |
| `tb/`, `tests/cases/` | self-checking testbench, reference model, netlist benches, four-state bench, bad inputs of the own checks |
| `model/` | Murphi models of the slot ring and the egress booking (`make model`, outside CI) |
| `constraints/` | SDC by level and mode (`func`, `shift`, `capture`, `bist`) |
| `flow/` | layout stages of each level, in OpenROAD Tcl, and the hand-off views |
| `scripts/` | own checks: floorplan, layout gate, cells, scan, flat timing and clocks, netlist simulation |
| `tools/` | the tool layer: make include, synthesis script, equivalence wrapper, tool versions and notes |
| `signoff/`, `design.json`, `designs/` | sign-off configurations, locked limits, open items |
| `doc/` | specification, interface, integration notes, design review, model check |
| `runs/` | run table and run records |

## Building and testing

The test command is `make ci` (run by `.ci/run`). It builds both levels from
synthesis through detailed routing and GDS at full size, runs the sign-off
command's function checks (lock, design, bench, coverage, mutants) and early
checks at each level, the floorplan check, the layout gate (unconstrained
endpoints, unmatched constraints, illegal macros, unconnected supplies,
unrouted nets, router faults and negative slack, each failing unless
`signoff/pending` lists it), hold-buffer and SLVT shares, equivalence of both
final netlists, the chip's scan chains and phases, the scan and BIST netlist
simulations, flat timing and clocks, and every own check on its bad input. It
ends on a line `N passed, N failed`.

`make route` builds both levels, `make handoff` gathers the top's GDS, LEF,
Liberty at SS, TT and FF, netlist, SPEF and SDC in `build/handoff/`, and
`make signoff` runs the sign-off command on each level (the partition first,
with both power variants) and then the own scripts. A whole sign-off of one
level takes one to two and a half hours. The tools that each step uses are
listed in `tools/README.rst`. The project needs the machine's `signoff`
command (version 1.6d), the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME`, Verilator, OpenROAD and KLayout, besides the
tools named there.
