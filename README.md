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

![rri_top routed, run top-14](runs/pictures/top-14-final.png)

The design is **not signed off**. Both levels are routed to GDS at full size
(`LANES` = 4). The partition `rri_stop` is signed off (SIGNOFF PASS), and its
shift variant passes power and IR drop. The top's whole sign-off ends on
SIGNOFF OPEN, with every check passing but the DRC row that the sign-off
command itself gets wrong (a tool row, Open items); its shift variant passes
power and IR drop. The top meets every flat timing and flat clock target in
its own checks. Release 1.0 is commit f915156, and every figure below is from
its release run (section Release 1.0).

RTL freeze: the RTL is frozen at commit 44e79d5. Later RTL changes need a
reason from a report, a review or a failing test.

## Targets and measured results

Figures are from run release-1.0 (commit f915156), the sign-off runs and own
scripts of the release. It rebuilt the layouts of runs stop-11 (partition)
and top-14 (top) byte for byte, and the run column names the layout that a
figure measures, or the check that made it; each layout run has its record
in `runs/` (table in `runs/index.rst`). Every figure equals that of the
earlier runs on the same layout. "Flat" figures time the top with the four
partition netlists and their parasitics (`make flat-timing flat-clocks`);
sign-off itself times the top against the partition's Liberty view.

| target | specification | measured | run |
|---|---|---|---|
| setup, SS, every mode | 909 ps, 27 ps uncertainty | rri_stop sign-off +23.5 ps; rri_top sign-off +34.3 ps, layout gate +31.3 ps; flat +28.2 ps (func, capture, bist), +159.2 ps (shift) | stop-11, top-14 |
| hold, SS and FF, every mode | 8 ps uncertainty | rri_stop sign-off +8.1 ps at FF; rri_top sign-off +6.0 ps at FF, layout gate +5.5 ps at FF; flat +10.5 ps at FF (func), +18.4 ps (SS) and +5.4 ps (FF) in shift | stop-11, top-14 |
| clock insertion from `clk` | 650 ps | 610.4 ps flat | top-14 |
| clock insertion from `test_clk` | 765 ps | 676.1 ps flat | top-14 |
| skew, flat | 120 ps | 84.9 ps; top flops 14.0 ps ahead of the partitions' register mean (limit 30 ps) | top-14 |
| partitions' lead in shift | the constraints' bound, 40 ps | -0.2, 38.0, 12.6 and 19.4 ps flat | top-14 |
| hold buffers | under 7% of cell area | 5.64% (rri_stop), 2.93% (rri_top) | stop-11, top-14 |
| SLVT cells | at most 32% | 0% at both levels | stop-11, top-14 |
| scan phases | a quarter each within 10%, phase changes only through lockup latches | 17,301 / 17,301 / 15,496 / 15,413 of 65,511 (+5.6% to -5.9%), no phase change in any of the 32 chains | top-14 (`make check-scan`) |
| scan shift simulation | every chain, across a capture | 32 chains of 1,926 to 2,163 flops flushed, second pattern intact, no clock root high at the 6 mode changes; 4,210 captured bits from macro read data masked | top-14 (`make gatesim-scan`) |
| memory BIST on the final netlists | passes, fails on a planted fault | passes from three start states; planted faults in `u_stop2` and `u_overflow1.g_macro[2]` reported | top-14 (`make gatesim-mbist`) |
| static IR drop, partition share | 0.6% | 0.41% at 69.4 mW (functional), 0.07% at 8.56 mW (shift) | stop-11 |
| static IR drop, top share | 1.8% | VDD 1.59%, VSS 1.54% at 325.1 mW (functional), both at partition supply pins, no longer at a rail end; 0.43% and 0.40% at 48.8 mW (shift) | top-14 |
| routing | no overflow, no router faults | rri_stop 0 and 0; rri_top 1 global-route edge over its reserve (with free tracks) before detailed routing, 0 router faults | stop-11, top-14 |
| equivalence | final netlist equals the RTL | both levels proved (scan held off) | stop-11, top-14 |
| throughput | 7,600 replies per kcycle | 7,935 | bench run test=workload |
| overflow drain | N + 32 cycles | 96 replies in 111 cycles | bench run test=overflow_drain |
| coverage | 90% of lines and branches | 100% and 100% at both levels | function checks, `make ci` |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30 and 19 of 20 at both levels | function checks, `make ci` |
| cells | about 325,000 as placed (72,000 a partition, 36,000 the top) | 4 x 63,445 (rri_stop) + 43,725 (rri_top) = 297,505, nothing padded and no function cut | stop-11, top-14 |
| SRAM macros | 170 | 170 (40 per partition, 10 in the top) | synthesis |
| partition outline | 1.5:1 at 62%, at most 32,400 um2 | 146.88 x 220.32 um (1.500, 32,361 um2); 62.5% of the core from the synthesized netlist with scan twins and macros, 69.2% density after taps, tree, repair and hold buffers | stop-11 |
| top outline, channels | about 4:1, at most 12 um, at most 232,100 um2 | 963.36 x 240.84 um (4.0:1, 232,016 um2), 5.18 um | top-06 |

## Release 1.0

Release 1.0 is commit f915156. One `make -k -j 3 signoff
SIGNOFF_ARGS=--record` from a clean checkout of it, with `build/` pointing at
an empty folder (run release-1.0, record "Release 1.0: make signoff from a
clean checkout"), built both levels from synthesis to GDS and the hand-off
views, ran the sign-off command on each level in both variants, and ran every
own script, in 3 h 47 min. It gave the same final DEF, netlist and parasitics
as the runs stop-11 and top-14, byte for byte, and the same sign-off figures.

| level | verdict in run release-1.0 |
|---|---|
| `rri_stop` | SIGNOFF PASS (28 passed); shift variant: power and IR drop pass |
| `rri_top` | SIGNOFF OPEN (28 passed; open: drc, a tool row); shift variant: power and IR drop pass |

`rri_top` is not signed off: the sign-off command's DRC reads the
register-file macros inside each partition as empty cells, so the
partition's via pads on their supply rails read as 96 nm M4 (M4.W.3), a
fault of the command and not of the layout. The stand-in is the partition's
own DRC, which draws those macros' pins and passes, together with the count
of markers placed against the macro outlines: every one lies inside a
partition's register file. The own scripts all pass. `.ci/run` on another
clean checkout of the release commit ended 26 passed, 0 failed.

## Sign-off

The release run (release-1.0, commit f915156, signoff 1.6d) ran
`signoff run signoff/rri_top.toml -j 8 --record` on the top's rebuilt layout
(that of run top-14), which ended on

    SIGNOFF OPEN rri_top-func (not signed off): 28 passed; open: drc; not
    applicable: frozen, antenna, rebuilt, faults, record

| check | result |
|---|---|
| lock, size, structure, design, equiv, rtl, bench, coverage, gatesim, mutants | pass |
| placement, crossings, grid, macros, parasitics, corners, levels, goals | pass; die area 232,016 um2 against 232,100 um2 |
| slack (72 of 72) | pass: setup +34.3 ps (SS), hold +6.0 ps (FF, from `slice0_valid` into `u_stop0`) |
| electrical (25 of 25), clocks (38 of 38) | pass; `clk` port skew 27.9 ps at SS (limit 45.45 ps) |
| power, ir | pass: 325.1 mW with each partition at its own run's 69.39 mW; VDD 1.59% and VSS 1.54% at partition supply pins (limit 1.8%) |
| lvs (7 of 7), routing (6 of 6) | pass |
| exceptions (3 of 3), constrained (33 of 33), sdc (40 of 40) | pass |
| drc | open: M4.W.3, 2,784 markers, every one inside the partitions' register-file macros, a tool row (Open items) |

The shift variant on the same layout (`-D variant=shift --only power,ir
--record`) passes power and IR drop: 48.84 mW with the partitions at their own
shift run's 8.556 mW, 0.43% (VDD) and 0.40% (VSS).

The partition's whole run in the release ends on

    SIGNOFF PASS rri_stop-func: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

with setup +23.5 ps (SS), hold +8.1 ps (FF), 69.39 mW, a drop of 0.41% and
the locked outline goals (32,361 um2 against 32,400 um2). Its shift variant
passes power and IR drop (8.56 mW, 0.074% and 0.066%). The top's run read
the partition's stream and report of the same release run.

The streams are now written without time stamps. Runs stop-11 and top-14
judged streams with them, which differ from the release's only in those
records; every sign-off figure of the release equals theirs.

The top is not signed off while the DRC tool row stands. Its stand-in is the
partition's own DRC, which passes. The record "Release 1.0: make signoff from
a clean checkout" holds the run, the record "rri_top 14: whole sign-off and
a clean rebuild" the first whole run on this layout, and the record "rri_top
13 and 14: closure" the failed whole run on top-13 that led to top-14.

## Open items

Listed with their figures in `signoff/pending`, except where noted.

- rri_top DRC: the deck at the top draws the LEF pins of the register-file
  macros that the top instantiates, but not of the 160 inside the partitions,
  which stay empty cells of the partition's GDS. The partition's via pads on
  those macros' supply rails then read as 96 nm M4 and break M4.W.3 (2,784
  markers in runs top-14 and release-1.0, every one inside a partition
  macro's outline). The
  partition's own DRC, which draws them, passes (run stop-11) and is the
  stand-in. This is a tool row, tried again with sign-off 1.6d in the release
  run.
  The deck draws a sample of each die's windows: 485 of 2,425 at the top and
  69 of 345 in the partition. The other windows were not checked.
- The partition's constraints hold budgets for the top that the layout does
  not keep (run record "Budgets against the layout", top-13 with stop-11):
  the top's part of a slice input takes up to 106.6 ps and of `slice*_ready`
  99.6 ps against 70 ps, the hold side of `u_stop3`'s ring, register-ring and
  BIST outputs misses by up to 40.8 ps, the scan output budget misses by
  757.6 ps as it leaves nothing for the top's wire, and the driving cell and
  the 10 fF load are kinder than the top's. The partition's own sign-off is
  therefore not conservative at those ports; flat timing covers every one of
  them and passes. Mending the budgets needs a new partition layout and
  sign-off. Not in `signoff/pending`, since no check fails.
- The partition's worst supply drop (0.41% functional, 0.07% shift, run
  stop-11) is at rail ends, as the top's was: two SRAM clock leaves share a
  1.6 um rail stub before the first via. A strap pair at each such row edge
  would take it to about 0.29% (an estimate on an edited copy). The fix
  needs a new partition layout and is not made.
- The tree stage's estimate of the partitions' lead in shift is not precise:
  on routed layouts the lead read up to 47 ps more than it (trial top-13l),
  since it depends on how the router lays the wide phase lines. Flat clock
  checks hold the routed lead to the constraints' 40 ps bound, and a layout
  that misses it fails them (-0.2 to 38.0 ps in run top-14, 2 ps under the
  bound). Sign-off's extraction also times those lines slower at FF than the
  flow's does, which left a hold miss of 36.8 ps in run top-13 that the
  flow's own timing did not see; top-14 mends that path by a scripted ECO,
  and other paths that cross between a phase line and a delay chain are
  checked by sign-off alone.
- The global route leaves one or two edges over its reserve in most
  placements (one in run top-14), each with free tracks, which the detailed
  router cleared. The route stage reports them and goes on. Taking the supply
  stacks off the overflow macros cleared them but cost 3.2% of IR drop (run
  top-13).
- The partition's timing views hold the scan inputs low, so sign-off at the
  top does not time the chains' entry from the top's registers into each
  partition. Flat timing in shift does, at SS and FF.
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
simulations, flat timing and clocks, the top's pins against the floorplan,
and every own check on its bad input. It ends on a line `N passed, N failed`.

`make route` builds both levels. `make handoff` gathers each level's GDS,
LEF, Liberty at SS, TT and FF, final netlist, SPEF and the SDC of every mode
in `build/handoff/rri_top/` and `build/handoff/rri_stop/`, checks the top's
pins against the floorplan, and writes `build/handoff/manifest.txt` with each
file's sha256 and source; the integration notes describe each view.
`make -k signoff` builds both levels from synthesis to GDS, runs the
sign-off command on each level in both power variants (the top's shift
variant reads the partition's), then every own script and the hand-off; `-k`
lets the rest run after the top's DRC tool row. A release run starts with
`build/` pointing at an empty folder and is

    make -k -j 3 signoff SIGNOFF_ARGS=--record SIGNOFF_LOCK=<lock file>

where the lock keeps the two whole runs apart, while the variants' power and
drop runs and the own scripts go beside them. A whole sign-off of one level
takes one and a half to two and a half hours at eight jobs (`SIGNOFF_JOBS`). The tools that each step uses are
listed in `tools/README.rst`. The project needs the machine's `signoff`
command (version 1.6d), the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME`, Verilator, OpenROAD and KLayout, besides the
tools named there.
