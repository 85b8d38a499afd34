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

![rri_top routed, run top-08](runs/pictures/top-08-final.png)

The design is **not signed off**. Both levels are routed to GDS at full size
(`LANES` = 4). The partition `rri_stop` is signed off in its functional
variant (SIGNOFF PASS, run stop-11), and its shift variant passes power and IR
drop. The top routes without a router fault, meets its drop and every flat
clock and timing target of the own checks (run top-08), and its whole sign-off
run on the final layout ends on SIGNOFF FAIL, on the unconstrained
`scan_out` ports and a missing record row (Sign-off below).

RTL freeze: the RTL is frozen at commit 44e79d5. Later RTL changes need a
reason from a report, a review or a failing test.

## Targets and measured results

Figures are from commit 3d636ea (layout of run top-08) and, for the
partition, from commit f962b72 (run stop-11); each names its run record in
`runs/` (table in `runs/index.rst`). "Flat" figures time the top with the four
partition netlists and their parasitics (`make flat-timing flat-clocks`);
sign-off itself times the top against the partition's Liberty view.

| target | specification | measured | run |
|---|---|---|---|
| setup, SS, every mode | 909 ps, 27 ps uncertainty | rri_stop sign-off +23.5 ps; rri_top layout gate +27.7 ps; flat +12.1 ps (func, capture, bist), +76.7 ps (shift) | stop-11, top-08 |
| hold, SS and FF, every mode | 8 ps uncertainty | rri_stop sign-off +8.1 ps at FF; rri_top layout gate +10.1 ps at FF; flat +12.9 ps at FF (func), +22.2 ps (SS) and +8.8 ps (FF) in shift | stop-11, top-08 |
| clock insertion from `clk` | 650 ps | 615.1 ps flat | top-08 |
| clock insertion from `test_clk` | 765 ps | 754.1 ps flat | top-08 |
| skew, flat | 120 ps | 88.8 ps; top flops 16.8 ps ahead of the partitions' register mean (limit 30 ps) | top-08 |
| hold buffers | under 7% of cell area | 5.64% (rri_stop), 4.50% (rri_top) | stop-11, top-08 |
| SLVT cells | at most 32% | 0% at both levels | stop-11, top-08 |
| scan phases | a quarter each within 10%, phase changes only through lockup latches | 17,301 / 17,301 / 15,496 / 15,413 of 65,511 (+5.6% to -5.9%), no phase change in any of the 32 chains | top-08 (`make check-scan`) |
| scan shift simulation | every chain, across a capture | 32 chains of 1,926 to 2,164 flops flushed, second pattern intact, phases low at all 6 mode changes; 4,200 captured bits from macro read data masked | top-08 (`make gatesim-scan`) |
| memory BIST on the final netlists | passes, fails on a planted fault | passes from two start states; planted faults in `u_stop2` and `u_overflow1.g_macro[2]` reported | top-08 (`make gatesim-mbist`) |
| static IR drop, partition share | 0.6% | 0.41% at 69.4 mW (functional), 0.07% at 8.56 mW (shift) | stop-11 |
| static IR drop, top share | 1.8% | VDD 1.59%, VSS 1.54% at 327 mW (sign-off, layout of top-07, same grid) | top-07 |
| routing | no overflow, no router faults | rri_stop 0 and 0; rri_top 0 router faults, 19 global-route edges over at the overflow macros, cleared by the detailed router | stop-11, top-08 |
| equivalence | final netlist equals the RTL | both levels proved (scan held off) | stop-11, top-08 |
| throughput | 7,600 replies per kcycle | 7,935 | bench run test=workload |
| overflow drain | N + 32 cycles | 96 replies in 111 cycles | bench run test=overflow_drain |
| coverage | 90% of lines and branches | 100% and 100% at both levels | function checks, `make ci` |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30 and 19 of 20 at both levels | function checks, `make ci` |
| cells | about 325,000 as placed | 4 x 63,445 (rri_stop) + 44,539 (rri_top) = 298,319 | stop-11, top-08 |
| SRAM macros | 170 | 170 (40 per partition, 10 in the top) | synthesis |
| partition outline | 1.5:1 at 62% | 146.88 x 220.32 um (1.500), 69.2% after tree and repair buffers | stop-11 |
| top outline, channels | about 4:1, at most 12 um | 963.36 x 240.84 um (4.0:1), 5.18 um | top-06 |

## Sign-off

A whole `signoff run signoff/rri_top.toml` on the layout of commit 3d636ea
(run top-08) gave, check by check:

| check | result |
|---|---|
| lock, size, structure, design, equiv, rtl, bench, coverage, gatesim, mutants | pass |
| placement, lvs, power, grid, parasitics, electrical, slack (72 of 72), corners | pass |
| ir | pass: VDD 1.59%, VSS 1.54% at 326 mW (limit 1.8%) |
| drc | open: M4.W.3 inside the partitions' register-file macros, a tool row (Open items) |
| macros, crossings, exceptions, clocks, sdc | pass |
| constrained | fails on the 32 `scan_out` ports (no output delay outside shift, no timed path in any mode), listed in `signoff/pending` after this run |
| routing (6 of 6), levels, goals | pass |
| record | fails: `runs/signoff.csv` has no row for `rri_top-func`, which only a whole run with `--record` writes |

The run ended at 05:33 on `SIGNOFF FAIL rri_top-func (not signed off): 27
passed; failed: constrained, record; open: drc`. Its slack figures are
+27.6 ps setup and +10.4 ps hold, at 326 mW.

The shift variant (`-D variant=shift --only power,ir`) reads 48.6 mW and a
drop of 0.64% (VDD) and 0.59% (VSS). The partition's whole run (stop-11)
passes every check.

## Open items

Listed with their figures in `signoff/pending`, except where noted.

- rri_top DRC: the deck at the top draws the LEF pins of the register-file
  macros that the top instantiates, but not of the 160 inside the partitions,
  which stay empty cells of the partition's GDS. The partition's via pads on
  those macros' supply rails then read as 96 nm M4 and break M4.W.3 (2,318
  markers, every one inside a partition macro's outline). The partition's own
  DRC, which draws them, passes (run stop-11). This is a tool row; that
  partition run is the stand-in.
- The top's 32 `scan_out` ports are unconstrained in the top's own timing
  and fail sign-off's constrained check: the partition's timing views come
  from its functional constraints, and the func, capture and bist
  constraints give the ports no output delay. Flat timing in shift times the
  chains through the partitions. A view written with scan_en free, and output
  delays in every mode, would close it.
- The top's whole sign-off must be run again with `--record`, so that
  `runs/signoff.csv` holds its figures; with the `scan_out` rows now in
  `signoff/pending`, constrained will read open. A whole top run takes about
  2 h 40 min, most of it in the constraint audits (about 20 minutes a mode,
  one mode at a time) and the routing trace.
- The partition's utilization is 69.2% against the 62% it was sized for.
- The top's hold ECO stage places about 1,100 small cells, close to its cap
  of 2% of the instances; three trials stopped at the cap (run top-08).
- Flat margins are thin: `test_clk` insertion has 10.9 ps left, and func skew
  ranged from 76.7 to 102.7 ps over four trials of the same scripts.
- Bench weaknesses: the throughput goal (7,600 replies per kcycle) does not
  scale with `LANES`, so the workload run can only meet it at 4; survivors
  that no test at the top reaches are listed in the design review.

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
