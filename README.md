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

![rri_top routed, run top-16](runs/pictures/top-16-final.png)

The design is **not signed off**: the top stays open on one sign-off item,
a DRC row that the sign-off command cannot judge at the top (section Open
items). Both levels are routed to GDS at full size (`LANES` = 4): the
partition as run stop-12 (commit 99cde79) and the top as run top-16 (commit
3db1bad), which carry the RTL mends of commit 912f621 and the restored
checks. The partition `rri_stop` is signed off (SIGNOFF PASS), and its
shift variant passes power and IR drop. The top's whole sign-off on top-16
ends on SIGNOFF OPEN with 28 checks passed and DRC open on that tool row
alone, and its shift variant passes power and IR drop. Every own script
passes on these layouts. Every figure below is
from those runs unless its row names another. Release 1.0 (commit f915156,
section Release 1.0) came before them and holds the layouts of runs stop-11
and top-14.

RTL freeze: the RTL is frozen at commit 44e79d5. Later RTL changes need a
reason from a report, a review or a failing test. Those of commit 912f621
each answer a failing case of the bench (runs `mbist`, `overflow_drain` and
`reset_rr`, and `make check-crossing`), which fails on the RTL before them.

## Targets and measured results

Figures are from runs stop-12 (commit 99cde79) and top-16 (commit 3db1bad): the sign-off runs,
the layout gates and the own scripts on those layouts. The run column names
the layout that a figure measures, or the check that made it; each layout run
has its record in `runs/` (table in `runs/index.rst`). "Flat" figures time the
top with the four partition netlists and their parasitics (`make flat-timing
flat-clocks`); sign-off itself times the top against the partition's Liberty
view.

| target | specification | measured | run |
|---|---|---|---|
| setup, SS, every mode | 909 ps, 27 ps uncertainty | rri_stop sign-off +4.5 ps; rri_top sign-off +25.7 ps, layout gate +25.3 ps; flat +7.2 ps (func, capture, bist), +110.5 ps (shift) | stop-12, top-16 |
| hold, SS and FF, every mode | 8 ps uncertainty | rri_stop sign-off +11.5 ps at FF; rri_top sign-off +3.0 ps at FF (every mode), layout gate +4.8 ps at FF; flat +4.8 ps at FF (func), +23.6 ps (SS) and +1.0 ps (FF) in shift | stop-12, top-16 |
| clock insertion from `clk` | 650 ps | 639.2 ps flat | top-16 |
| clock insertion from `test_clk` | 765 ps | 714.4 ps flat | top-16 |
| skew, flat | 120 ps | 88.0 ps; top flops 20.1 ps ahead of the partitions' register mean (limit 30 ps) | top-16 |
| partitions' lead in shift | the constraints' bound, 50 ps | 40.1, 26.1, 0.8 and 19.8 ps flat | top-16 |
| hold buffers | under 7% of cell area | 6.22% (rri_stop), 2.65% (rri_top) | stop-12, top-16 |
| SLVT cells | at most 32% | 0% at both levels | stop-12, top-16 |
| scan phases | a quarter each within 10%, phase changes only through lockup latches | 17,303 / 17,303 / 15,499 / 15,417 of 65,522 (+5.6% to -5.9%), no phase change in any of the 32 chains | top-16 (`make check-scan`) |
| scan shift simulation | every chain, across a capture | 32 chains of 1,926 to 2,164 flops flushed, second pattern intact, no clock root high at the 6 mode changes; 2,560 captured bits from macro read data masked | top-16 (`make gatesim-scan`) |
| memory BIST on the final netlists | passes, fails on a planted fault | passes from three start states; planted faults in `u_stop2` and `u_overflow1.g_macro[2]` reported | top-16 (`make gatesim-mbist`) |
| static IR drop, partition share | 0.6% | 0.44% at 69.4 mW (functional), 0.08% at 8.67 mW (shift) | stop-12 |
| static IR drop, top share | 1.8% | 1.59% (VDD) and 1.54% (VSS) at 326.4 mW (functional); 0.47% and 0.45% at 49.7 mW (shift variant) | top-16 |
| routing | no overflow, no router faults | rri_stop 0 and 0; rri_top 1 global-route edge over its reserve (with free tracks) before detailed routing, 0 router faults | stop-12, top-16 |
| equivalence | final netlist equals the RTL | both levels proved (scan held off) | stop-12, top-16 |
| throughput | 1,900 x `LANES` replies per kcycle (7,600 at 4) | 7,935 | bench run test=workload |
| overflow drain | N + 32 cycles | 96 replies in 111 cycles | bench run test=overflow_drain |
| coverage | 90% of lines and branches | 100% and 100% at both levels | function checks, `make ci` |
| mutants | 26 of 30, 14 of 20 in control | rri_stop 27 of 30 and 19 of 20; rri_top 26 of 30 and 19 of 20 | function checks, `make ci` |
| cells | about 325,000 as placed (72,000 a partition, 36,000 the top) | 4 x 67,726 (rri_stop) + 43,423 (rri_top) = 314,327 by the cell check, nothing padded and no function cut | stop-12, top-16 |
| SRAM macros | 170 | 170 (40 per partition, 10 in the top) | synthesis |
| partition outline | 1.5:1 at 62%, at most 32,400 um2 | 146.88 x 220.32 um (1.500, 32,361 um2); 62.5% of the core from the synthesized netlist with scan twins and macros, 69.5% density after taps, tree, repair and hold buffers | stop-12 |
| top outline, channels | about 4:1, at most 12 um, at most 232,100 um2 | 963.36 x 240.84 um (4.0:1, 232,016 um2), 5.18 um | top-06 |

## Release 1.0

Release 1.0 is commit f915156 (tag `release-1.0`), the layouts of runs
stop-11 and top-14. One `make -k -j 3 signoff SIGNOFF_ARGS=--record` from a
clean checkout of it (run release-1.0, record "Release 1.0: make signoff from
a clean checkout") rebuilt both levels byte for byte and ended with the
partition on SIGNOFF PASS and the top on SIGNOFF OPEN, open on the DRC tool
row alone. The layouts above replace those of the release and are not a
release themselves.

## Sign-off

The top's whole run (run top-16, signoff 1.6d) ran `signoff run
signoff/rri_top.toml -j 10 --record`, the command of `make
signoff-rri_top-func`, on the layout of commit 3db1bad with the
`signoff/pending` of commit 7e6132f, in 3 h 37 min. It ends on

    SIGNOFF OPEN rri_top-func (not signed off): 28 passed; open: drc; not
    applicable: frozen, antenna, rebuilt, faults, record

| check | result |
|---|---|
| lock, size, structure, design, equiv, rtl, bench, coverage, gatesim, mutants | pass; mutants 26 of 30 and 19 of 20 in control |
| placement, macros, grid, routing, lvs, crossings, parasitics, corners | pass |
| slack (72 of 72) | pass: setup +25.7 ps at SS (`slice3_data[312]` into `u_stop1`), hold +3.0 ps at FF (`u_overflow1`'s write word into its macro 2); output hold at FF in shift +20.8 ps, the `rr_out` ports from +51.2 ps |
| electrical (25 of 25) | pass: worst slew 0.257 ns at SS at `u_clock_mux_group3_shift_1/A` (0.32 allowed) |
| power, ir | pass: 326.4 mW, drop 1.59% (VDD) and 1.54% (VSS) against 1.8% |
| clocks, sdc, constrained, exceptions | pass; `clk` port registers within 19.3 ps of their mean at SS (limit 45.45 ps) |
| levels, goals | pass: the partition's report says PASS; 7,935 replies per kcycle, 232,016 um2 of die |
| drc | open: M4.W.3, 2,890 markers in 485 of 2,425 windows, every one inside the partitions' register-file macros, a tool row (Open items) |

The shift variant on the same layout (`-D variant=shift --only power,ir
--record`) passes power and IR drop: 49.69 mW with the partitions at their
own shift run's 8.673 mW, 0.47% (VDD) and 0.45% (VSS).

The partition's whole run (run stop-12, commit 99cde79) ends on

    SIGNOFF PASS rri_stop-func: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

with setup +4.5 ps (SS), hold +11.5 ps (FF), 69.44 mW, a drop of 0.44% and
the locked outline goals (32,361 um2 against 32,400 um2); mutants 27 of 30
and 19 of 20 in control, coverage 100% of lines and branches. Its shift
variant passes power and IR drop (8.67 mW, 0.080% and 0.081%). It judged the
bench of commit 99cde79. The later bench, unchanged since commit ecbbeb1,
passed the partition's function checks in a run of their own from commit
507f01a (`--only bench,coverage,mutants,gatesim`: mutants 27 of 30 and 19
of 20) and in the CI dry run of commit 3db1bad.

A `make -k -j 3 signoff` from a clean checkout of commit 9ef1ac6 (run
chip-02, record "make signoff from a clean checkout, with every sign-off
input made", 4 h 50 min) rebuilt both levels byte for byte, streams
included, and ended with the partition on SIGNOFF PASS (29 passed, the
record check among them) and the top on SIGNOFF OPEN (29 passed, open on the
DRC tool row alone), with the figures above. Before that commit the top's
sign-off rule did not make the partition's timing view at TT, which the
top's configuration names, so a serial `make signoff` from a clean checkout
failed each check that loads the partition's views; `make
check-signoff-inputs`, in CI, now fails on any file that a configuration
names and its rule does not make.

The top is not signed off only for the DRC tool row. The records "rri_stop
12 and rri_top 15: RTL mends and the restored checks" and "rri_top 16:
ring-output hold and phase-line slew" hold the runs, the trials that led to
them and the before and after figures.

## Open items

Listed with their figures in `signoff/pending`, except where noted.

- rri_top DRC: the deck at the top draws the LEF pins of the register-file
  macros that the top instantiates, but not of the 160 inside the partitions,
  which stay empty cells of the partition's GDS. The partition's via pads on
  those macros' supply rails then read as 96 nm M4 and break M4.W.3
  (2,890 markers in run top-16; the 3,692 marker shapes of its windows'
  result files, which overlap, all lie inside the partitions' 160 macro
  outlines and none at the top's ten). The partition's own DRC, which draws
  them, passes (run stop-12) and is the stand-in. This is a tool row, tried
  again with sign-off 1.6d in run top-16 and once more on the same layout in
  a DRC-only run, which gave the same 2,890 markers, all inside the
  partitions' macro outlines. The deck draws a sample of each die's windows:
  485 of 2,425 at the top and 69 of 345 in the partition. The other windows
  were not checked.
- The partition's slice inputs now hold from 60 ps before its mean clock
  arrival, which covers the hold side of those inputs at the top. The other
  budgets that the partition's constraints hold for the top were measured on
  top-13 with stop-11 (record "Budgets against the layout") and not measured
  again: there the top's part of a slice input took up to 106.6 ps and of
  `slice*_ready` 99.6 ps against 70 ps, the hold side of `u_stop3`'s ring,
  register-ring and BIST outputs missed by up to 40.8 ps, the scan output
  budget missed by 757.6 ps as it leaves nothing for the top's wire, and the
  driving cell and the 10 fF load are kinder than the top's. The partition's
  own sign-off is therefore not conservative at those ports; flat timing
  covers every one of them and passes (run top-16). Not in
  `signoff/pending`, since no check fails.
- The partition's worst supply drop (0.44% functional, 0.08% shift, run
  stop-12) is at rail ends, where two SRAM clock leaves share a rail stub
  before the first via. A strap pair at each such row edge took an edited
  copy of stop-11 from 0.41% to about 0.29% (an estimate). The fix needs a
  new partition layout and is not made.
- The tree stage's estimate of the partitions' lead in shift is not precise:
  on top-16 it estimated 7.2, 19.6, 5.5 and 2.8 ps where flat clock checks
  read 40.1, 26.1, 0.8 and 19.8 ps, since the lead depends on how the router
  lays the wide phase lines. The constraints' bound is 50 ps, partition 0
  stands 9.9 ps under it, and a layout that misses it fails the flat clock
  checks (trial top-15b missed the former 40 ps bound at 40.3 and 42.6 ps).
  Sign-off's extraction also times those lines slower at FF than the flow's;
  the top's ECO puts eight buffers ahead of the request synchronizer and two
  ahead of each ring output for that (run top-15 missed output hold there
  by 11.0 ps), and other paths that cross between a phase line and a delay
  chain are checked by sign-off alone.
- The wide phase lines' slew is set by how the router lays them: on top-15
  one 320 um leg routed as 371 um reached 0.365 ns at SS against 0.32 in
  sign-off. With a repeater every 250 um the same first leg of group 3
  again routes long (301.6 um) and reads 0.257 ns (run top-16); by the
  square of the length a leg of about 335 um would reach the limit (an
  estimate). The flow's own reports do not time those lines as sign-off
  does. Not in `signoff/pending`, since no check fails.
- Hold is met with little margin on top-16: sign-off +3.0 ps and flat
  timing +4.8 ps at FF, both from `u_overflow1`'s write word into its macro
  2, and flat +1.0 ps at FF in shift, from `u_stop0`'s settings request into
  the first stage of its synchronizer (+1.1 to +1.2 ps in the other
  partitions). Not in `signoff/pending`, since no check fails.
- The global route leaves one edge over its reserve on top-16, with free
  tracks, which the detailed router cleared. The route stage reports it and
  goes on. Taking the supply stacks off the overflow macros cleared such
  edges but cost 3.2% of IR drop (run top-13).
- The partition's timing views hold the scan inputs low, so sign-off at the
  top does not time the chains' entry from the top's registers into each
  partition. Flat timing in shift does, at SS and FF.
- Bench weaknesses: the sign-off's mutant check leaves survivors at the
  partition (mutants 7, 12, 29 and 104 of its run) and at the top (mutants 6, 20, 24, 30 and 110 of its run; see the record "rri_stop 12 and rri_top 15"). The guard that keeps a write out of a full bank
  (`stop_input`, stuck at 1) can no longer be reached, since `ready` now
  counts every promised reply, so no legal stimulus tells it apart.
- The top's bench checks that `ready` rises no earlier than the fifth `clk`
  edge after `mbist_en` falls and within 32 `rr_clk` cycles, not that it
  rises at the fifth edge as the interface specification's Slice port now
  states. Not in `signoff/pending`, since no check fails.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | simulation model of the `fakeregfile_128x64` macro |
| `tb/`, `tests/cases/` | self-checking testbench, reference model, netlist benches, four-state bench, bad inputs of the own checks |
| `model/` | Murphi models of the slot ring and the egress booking (`make model`, outside CI) |
| `constraints/` | SDC by level and mode (`func`, `shift`, `capture`, `bist`) |
| `flow/` | layout stages of each level, in OpenROAD Tcl, and the hand-off views |
| `scripts/` | own checks: floorplan, layout gate, cells, scan, flat timing and clocks, netlist simulation, sign-off inputs |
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
that each sign-off run's make rule makes every file under `build/` that its
configuration names (`make check-signoff-inputs`), and every own check on
its bad input. It ends on a line `N passed, N failed`.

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
takes one and a half to three and a half hours at eight jobs (`SIGNOFF_JOBS`). The tools that each step uses are
listed in `tools/README.rst`. The project needs the machine's `signoff`
command (version 1.6d), the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME`, Verilator, OpenROAD and KLayout, besides the
tools named there.
