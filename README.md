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

![rri_top routed, run top-09](runs/pictures/top-09-final.png)

The design is **not signed off**. Both levels are routed to GDS at full size
(`LANES` = 4). The partition `rri_stop` is signed off in its functional
variant (SIGNOFF PASS, run stop-11), and its shift variant passes power and IR
drop. The top routes without a router fault, meets its drop and, in its own
checks, every flat timing target and every flat clock target but one: the
insertion from `test_clk` is 781.9 ps against 765 ps (run top-09). Its whole
sign-off run on the final layout ends on SIGNOFF OPEN, with every check
passing but DRC, which is open on a tool row (Sign-off below).

RTL freeze: the RTL is frozen at commit 44e79d5. Later RTL changes need a
reason from a report, a review or a failing test.

## Targets and measured results

Figures are from commit 967e0a8 (layout of run top-09) and, for the
partition, from commit f962b72 (run stop-11); each names its run record in
`runs/` (table in `runs/index.rst`). "Flat" figures time the top with the four
partition netlists and their parasitics (`make flat-timing flat-clocks`);
sign-off itself times the top against the partition's Liberty view.

| target | specification | measured | run |
|---|---|---|---|
| setup, SS, every mode | 909 ps, 27 ps uncertainty | rri_stop sign-off +23.5 ps; rri_top layout gate +26.3 ps; flat +9.3 ps (func, capture, bist), +71.5 ps (shift) | stop-11, top-09 |
| hold, SS and FF, every mode | 8 ps uncertainty | rri_stop sign-off +8.1 ps at FF; rri_top layout gate +12.6 ps at FF; flat +14.3 ps at FF (func), +21.2 ps (SS) and +4.6 ps (FF) in shift | stop-11, top-09 |
| clock insertion from `clk` | 650 ps | 611.6 ps flat | top-09 |
| clock insertion from `test_clk` | 765 ps | **781.9 ps flat, missed** (754.1 ps in top-08) | top-09 |
| skew, flat | 120 ps | 79.5 ps; top flops 9.7 ps ahead of the partitions' register mean (limit 30 ps) | top-09 |
| hold buffers | under 7% of cell area | 5.64% (rri_stop), 4.34% (rri_top) | stop-11, top-09 |
| SLVT cells | at most 32% | 0% at both levels | stop-11, top-09 |
| scan phases | a quarter each within 10%, phase changes only through lockup latches | 17,301 / 17,301 / 15,496 / 15,413 of 65,511 (+5.6% to -5.9%), no phase change in any of the 32 chains | top-09 (`make check-scan`) |
| scan shift simulation | every chain, across a capture | 32 chains of 1,926 to 2,163 flops flushed, second pattern intact, phases low at all 6 mode changes; 3,880 captured bits from macro read data masked | top-09 (`make gatesim-scan`) |
| memory BIST on the final netlists | passes, fails on a planted fault | passes from three start states; planted faults in `u_stop2` and `u_overflow1.g_macro[2]` reported | top-09 (`make gatesim-mbist`) |
| static IR drop, partition share | 0.6% | 0.41% at 69.4 mW (functional), 0.07% at 8.56 mW (shift) | stop-11 |
| static IR drop, top share | 1.8% | VDD 1.63%, VSS 1.54% at 326.1 mW (sign-off) | top-09 |
| routing | no overflow, no router faults | rri_stop 0 and 0; rri_top 0 router faults, 40 global-route edges over at the overflow macros, cleared by the detailed router | stop-11, top-09 |
| equivalence | final netlist equals the RTL | both levels proved (scan held off) | stop-11, top-09 |
| throughput | 7,600 replies per kcycle | 7,935 | bench run test=workload |
| overflow drain | N + 32 cycles | 96 replies in 111 cycles | bench run test=overflow_drain |
| coverage | 90% of lines and branches | 100% and 100% at both levels | function checks, `make ci` |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30 and 19 of 20 at both levels | function checks, `make ci` |
| cells | about 325,000 as placed | 4 x 63,445 (rri_stop) + 45,731 (rri_top) = 299,511 | stop-11, top-09 |
| SRAM macros | 170 | 170 (40 per partition, 10 in the top) | synthesis |
| partition outline | 1.5:1 at 62% | 146.88 x 220.32 um (1.500), 69.2% after tree and repair buffers | stop-11 |
| top outline, channels | about 4:1, at most 12 um | 963.36 x 240.84 um (4.0:1), 5.18 um | top-06 |

## Sign-off

A whole `signoff run signoff/rri_top.toml --record` on the layout of run
top-09 (scripts of commit 967e0a8; the run's commit b8db612 adds only an open
item) ended on

    SIGNOFF OPEN rri_top-func (not signed off): 28 passed; open: drc;
    not applicable: frozen, antenna, rebuilt, faults, record

| check | result |
|---|---|
| lock, size, structure, design, equiv, rtl, bench, coverage, gatesim, mutants | pass |
| placement, lvs, power, grid, parasitics, electrical, slack (72 of 72), corners | pass |
| ir | pass: VDD 1.63%, VSS 1.54% at 326.1 mW (limit 1.8%) |
| drc | open: M4.W.3 inside the partitions' register-file macros, a tool row (Open items) |
| macros, crossings, exceptions, clocks, sdc, constrained (33 of 33) | pass |
| routing (6 of 6), levels, goals | pass |
| record | not applicable: the run wrote the top's 15 figures to `runs/signoff.csv`, which later runs are compared with |

Worst slack over the four modes is +26.8 ps setup (SS) and +10.6 ps hold
(FF). The constrained check, which failed on the 32 `scan_out` ports in run
top-08, passes since the partition's timing views carry arcs to its scan
outputs (`runs/top-09-scan-views.rst`). The shift variant (`-D variant=shift
--only power,ir --record`) reads 48.6 mW and a drop of 1.13% (VDD) and 0.74%
(VSS). The partition's whole run (stop-11) passes every check.

The verdict is OPEN, not PASS, because of the DRC tool row alone. The own
checks add one miss that sign-off does not measure: the flat insertion from
`test_clk` (below).

## Open items

Listed with their figures in `signoff/pending`, except where noted.

- Flat insertion from `test_clk` is 781.9 ps against 765 ps (run top-09;
  754.1 ps in top-08). The latest register is a D2D word register of egress
  group 1, at the east end, 840 um of phase line from the generator in the
  west strip; the tree that the tree builder made behind that group's root
  came out one level deeper than in top-08. Two trials that spaced the
  repeaters of the lines at 160 um instead of 100 um read 758.9 ps and
  777.0 ps, each with a new flat miss at the D2D credit registers (setup
  -4.9 ps, shift hold -8.0 ps at FF), and were not kept. The shift path to
  group 1 is about 210 ps longer than its functional one, so the whole group
  stands near the limit; the levers are a faster phase line to the east
  groups, balanced on extracted wires. A larger functional lead of the top's
  groups over the partitions (25 ps in trial top-10c, 10 ps now) broke the
  30 ps balance limit and left the insertion at 787.7 ps.
- rri_top DRC: the deck at the top draws the LEF pins of the register-file
  macros that the top instantiates, but not of the 160 inside the partitions,
  which stay empty cells of the partition's GDS. The partition's via pads on
  those macros' supply rails then read as 96 nm M4 and break M4.W.3 (2,460
  markers in run top-09, every one inside a partition macro's outline). The
  partition's own DRC, which draws them, passes (run stop-11). This is a tool
  row, tried again with sign-off 1.6d in run top-09; that partition run is the
  stand-in.
- The partition's timing views hold the scan inputs low, so sign-off at the
  top does not time the chains' entry from the top's registers into each
  partition. Flat timing in shift does: hold at every scan input (SI) of the
  partitions' registers is +10.8 ps at FF or more (run top-09).
- The top's worst drop in both power variants (1.63% VDD at 326.1 mW, 1.13%
  in shift, against 0.64% in top-08) is at one clock buffer at the west end
  of the egress rows, beside `u_stop3` (run top-09). It is within the 1.8%
  limit; why that point reads higher than in top-08 was not analysed.
- The partition's utilization is 69.2% against the 62% it was sized for.
- The top's hold ECO stage places about 1,100 small cells (1,118 in top-09),
  close to its cap of 2% of the instances; three trials stopped at the cap
  (run top-08).
- Flat margins are thin: func setup +9.3 ps at the D2D outputs and shift
  hold +4.6 ps at FF (run top-09), and from run to run the tree builder moves
  single port registers by tens of picoseconds.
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
