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

![rri_top routed, run top-12](runs/pictures/top-12-final.png)

The design is **not signed off**. Both levels are routed to GDS at full size
(`LANES` = 4). The partition `rri_stop` is signed off in its functional
variant (SIGNOFF PASS, run stop-11), and its shift variant passes power and IR
drop. The top routes without a router fault and, in its own checks, meets
every flat timing and flat clock target, the insertion from `test_clk` now
included (671.0 ps against 765 ps, run top-11). The whole sign-off run on
the layout that the scripts build (run top-12) ends on SIGNOFF OPEN: 28 checks
pass, and DRC is open on one row that the sign-off command itself gets wrong
(a tool row, Open items), so the top is not signed off (Sign-off below).

RTL freeze: the RTL is frozen at commit 44e79d5. Later RTL changes need a
reason from a report, a review or a failing test.

## Targets and measured results

Figures are from commit db9ddff (run top-12, whose sign-off run is whole;
flat timing and clocks are those of run top-11, commit daa62f1, whose layout
top-12 repeats with five more buffers and which reads the same there) and,
for the partition, from commit f962b72 (run stop-11); each names its
run record in `runs/` (table in `runs/index.rst`). "Flat" figures time the top with the four
partition netlists and their parasitics (`make flat-timing flat-clocks`);
sign-off itself times the top against the partition's Liberty view.

| target | specification | measured | run |
|---|---|---|---|
| setup, SS, every mode | 909 ps, 27 ps uncertainty | rri_stop sign-off +23.5 ps; rri_top layout gate +24.4 ps; flat +17.5 ps (func, capture, bist), +97.0 ps (shift) | stop-11, top-11 |
| hold, SS and FF, every mode | 8 ps uncertainty | rri_stop sign-off +8.1 ps at FF; rri_top layout gate +12.3 ps at FF; flat +15.6 ps at FF (func), +31.7 ps (SS) and +8.5 ps (FF) in shift | stop-11, top-11 |
| clock insertion from `clk` | 650 ps | 616.1 ps flat | top-11 |
| clock insertion from `test_clk` | 765 ps | 671.0 ps flat (781.9 ps in top-09, before the wide phase lines) | top-11 |
| skew, flat | 120 ps | 83.5 ps; top flops 12.6 ps ahead of the partitions' register mean (limit 30 ps) | top-11 |
| hold buffers | under 7% of cell area | 5.64% (rri_stop), 3.89% (rri_top) | stop-11, top-11 |
| SLVT cells | at most 32% | 0% at both levels | stop-11, top-11 |
| scan phases | a quarter each within 10%, phase changes only through lockup latches | 17,301 / 17,301 / 15,496 / 15,413 of 65,511 (+5.6% to -5.9%), no phase change in any of the 32 chains | top-11 (`make check-scan`) |
| scan shift simulation | every chain, across a capture | 32 chains of 1,926 to 2,164 flops flushed, second pattern intact, phases low at all 6 mode changes; 3,880 captured bits from macro read data masked | top-11 (`make gatesim-scan`) |
| memory BIST on the final netlists | passes, fails on a planted fault | passes from three start states; planted faults in `u_stop2` and `u_overflow1.g_macro[2]` reported | top-11 (`make gatesim-mbist`) |
| static IR drop, partition share | 0.6% | 0.41% at 69.4 mW (functional), 0.07% at 8.56 mW (shift) | stop-11 |
| static IR drop, top share | 1.8% | VDD 1.66%, VSS 1.54% at 326.2 mW (functional), 1.17% and 0.78% at 48.7 mW (shift); the VDD peak is one rail end (Open items) | top-12 |
| routing | no overflow, no router faults | rri_stop 0 and 0; rri_top 0 router faults, 41 global-route edges over at the overflow macros, cleared by the detailed router | stop-11, top-11 |
| equivalence | final netlist equals the RTL | both levels proved (scan held off) | stop-11, top-11 |
| throughput | 7,600 replies per kcycle | 7,935 | bench run test=workload |
| overflow drain | N + 32 cycles | 96 replies in 111 cycles | bench run test=overflow_drain |
| coverage | 90% of lines and branches | 100% and 100% at both levels | function checks, `make ci` |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30 and 19 of 20 at both levels | function checks, `make ci` |
| cells | about 325,000 as placed | 4 x 63,445 (rri_stop) + 43,937 (rri_top) = 297,717 | stop-11, top-12 |
| SRAM macros | 170 | 170 (40 per partition, 10 in the top) | synthesis |
| partition outline | 1.5:1 at 62% | 146.88 x 220.32 um (1.500), 69.2% after tree and repair buffers | stop-11 |
| top outline, channels | about 4:1, at most 12 um | 963.36 x 240.84 um (4.0:1), 5.18 um | top-06 |

## Sign-off

The whole `signoff run signoff/rri_top.toml -j 8 --record` on the layout of
run top-12 (commit db9ddff, signoff 1.6d, 2 h 40 min) ended on

    SIGNOFF OPEN rri_top-func (not signed off): 28 passed; open: drc; not
    applicable: frozen, antenna, rebuilt, faults, record

| check | result |
|---|---|
| lock, size, structure, design, equiv, rtl, bench, coverage, gatesim, mutants | pass |
| placement, crossings, lvs (7 of 7), grid, power, macros, parasitics | pass |
| electrical (25 of 25), corners (17 of 17), slack (72 of 72) | pass: setup +34.9 ps (SS), hold +6.1 ps (FF, shift, into the first stage of the settings handshake's request synchronizer) |
| ir | pass: VDD 1.66%, VSS 1.54% at 326.2 mW (limit 1.8%) |
| drc | open: M4.W.3, 2,520 markers, every one inside the partitions' register-file macros, a tool row (Open items) |
| exceptions, clocks (38 of 38), constrained (33 of 33), sdc (40 of 40), routing (6 of 6), levels, goals | pass |
| record | not applicable: the run wrote the top's figures to `runs/signoff.csv` |

The shift variant on the same layout (`-D variant=shift --only power,ir
--record`) passes power and IR drop: 48.7 mW, 1.17% (VDD) and 0.78% (VSS).
The partition's whole run (stop-11) ends on SIGNOFF PASS, and its shift
variant passes power and IR drop. The run records in `runs/` are "rri_top 11:
wide phase lines" (top-11, which failed electrical on one partition output's
slew, and top-12, which buffers it; section "The whole sign-off run on
top-12") and "rri_stop 11: the frozen RTL, an ECO stage for hold, and sign-off" (stop-11).

The top is not signed off: its verdict is OPEN, not PASS, while the DRC tool
row stands.

## Open items

Listed with their figures in `signoff/pending`, except where noted.

- rri_top DRC: the deck at the top draws the LEF pins of the register-file
  macros that the top instantiates, but not of the 160 inside the partitions,
  which stay empty cells of the partition's GDS. The partition's via pads on
  those macros' supply rails then read as 96 nm M4 and break M4.W.3 (2,520
  markers in runs top-11 and top-12, every one inside a partition macro's
  outline). The partition's own DRC, which draws them, passes (run stop-11).
  This is a tool row, tried again with sign-off 1.6d in run top-12; that
  partition run is the stand-in. No other rule is judged broken in the 485 of
  2,425 windows that the deck drew, which include stretches of the wide phase
  lines.
- The partition's timing views hold the scan inputs low, so sign-off at the
  top does not time the chains' entry from the top's registers into each
  partition. Flat timing in shift does: hold at every scan input (SI) of the
  partitions' registers is +10.8 ps at FF or more (run top-11).
- The top's worst VDD drop (1.66% functional, 1.17% shift, run top-12) is at
  one rail end, not in the mesh: a BUFx12f of the `clk` tree is the first cell
  of a row that starts beside `u_stop3`, and the M5 strap nearest the row's
  start ends 0.26 um short of it, so the buffer's current runs 5 um on the
  18 nm followpins to the first via. Off that rail end the drop is 1.59%
  (functional, at the partitions' supply pins) and 0.64% (shift). Within the
  1.8% limit; the fix (rows beside a partition starting on a strap pair) is
  not made. Not in `signoff/pending`, since nothing failed.
- The partition's utilization is 69.2% against the 62% it was sized for.
- The top's hold ECO stage places about 1,100 small cells (1,088 in top-12),
  close to its cap; three trials stopped at the cap (run top-08), and two
  more whose phase lines were balanced on the wrong wire (trials top-11a and
  top-11b).
- Flat margins are thin: func setup +17.5 ps at the D2D outputs and shift
  hold +8.5 ps at FF at a D2D credit input (run top-11). They hold for this
  placement: a change of the shift constraints alone placed the top anew and
  left the D2D outputs at -20.3 ps (trial top-11g), and from run to run the
  tree builder moves single port registers by tens of picoseconds.
- The phase lines are wide (0.16 um on M6 and M7). The tree stage times them
  by a model of their wire (one resistance and capacitance a micron from one
  extracted section), and the partitions' roots came out 27.6 to 35.6 ps ahead
  of their groups where 30 ps was aimed at (run top-11). The hold ECO repairs
  the D2D credit and scan inputs against a 40 ps lead of the partitions, which
  sign-off, reading the constraints' 25 ps, does not check; flat timing does.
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
