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

![rri_top after placement, run top-02](runs/pictures/rri_top_place.png)

The design is **not signed off**. Both levels are synthesized and placed at
full size (`LANES` = 4); neither is routed yet, and the partition's floorplan
does not route (see Open items).

## Targets and measured results

Figures are from commit 2010a02 unless a row says otherwise, and name their run
(records in `runs/`). "n/r" means not run yet.

| target | specification | measured | run |
|---|---|---|---|
| clock period, SS | 909 ps | placed WNS +39.2 ps (rri_stop), +60.1 ps func and +252.5 ps shift (rri_top), ideal clocks | stop-01, top-02 |
| hold, SS and FF | 8 ps uncertainty | +30.2 ps (rri_stop), +19.8 ps (rri_top), ideal clocks, SS only | stop-01, top-02 |
| throughput | 7,600 replies per kcycle | 7,935 | bench run test=workload |
| overflow drain | N + 32 cycles | 96 replies drained in 111 cycles | bench run test=overflow_drain |
| cells per partition (estimate 72,000) | planned size | 44,069 synthesized, 54,041 placed | stop-01 |
| cells in the top (estimate 36,000) | planned size | 21,592 synthesized, 40,962 placed | top-02 |
| SRAM macros | 170 | 170 (40 per partition, 10 in the top) | synthesis |
| partition outline and utilization | 1.5:1, 62% | 146.88 x 220.32 um, sized at 62%, 66.1% placed | stop-01 |
| top outline, channels | about 4:1, at most 12 um | 963.36 x 240.84 um (4.0:1), 5.18 um | top-02 |
| clock insertion, skew | 650 ps, 120 ps | n/r (no clock tree yet) | |
| hold buffers | under 7% of cell area | n/r | |
| SLVT cells | at most 32% | 0% (rri_stop), 0% (rri_top) | stop-01, top-02 |
| scan phase balance | a quarter each, within 10% | about 17,300, 17,300, 15,500, 15,400 flops (within 6%), from synthesis and stitch counts | top-02 |
| static IR drop | 3% per rail at 1.25 x power | n/r | |
| routing | no overflow, no DRC | rri_stop: 69,425 overflow, 10,985 trial violations | stop-01 |
| memory BIST | passes on the final netlist | passes on RTL (bench run test=mbist); final netlist n/r | |

## Open items

- The `rri_stop` floorplan does not route: every macro column leaves only M6
  and two 24 um lane bands of M4 for about 3,300 west-east nets. The next
  floorplan rotates the macros into rows along the north and south edges.
- No clock tree, routing, GDS, hand-off views from a routed database, sign-off
  run or IR-drop analysis exists yet at either level.
- Mutants: 20 of 30 (top) and 24 of 30 (partition) caught in the all-modules
  draw, against 26 needed; listed in `signoff/pending` with the survivors.
- Scan chains are stitched at the top only; the partition's chains and the scan
  shift simulation are still to come.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | simulation model of the `fakeregfile_128x64` macro |
| `tb/`, `tests/cases/` | self-checking testbench, reference model, four-state bench |
| `model/` | Murphi models of the slot ring and the egress booking (`make model`, outside CI) |
| `constraints/` | SDC by level and mode (`func`, `shift`, `capture`, `bist`) |
| `flow/` | layout stages of each level, in OpenROAD Tcl |
| `tools/` | the tool layer: make include, synthesis script, tool versions and notes |
| `signoff/`, `design.json`, `designs/` | sign-off configurations, locked limits, open items |
| `doc/` | specification, interface, integration notes, design review, model check |
| `runs/` | run table and run records |

## Building and testing

The test command is `make ci` (run by `.ci/run`): the sign-off command's lock,
design, bench and mutant checks at both levels, `check-lanes` and
`check-xprop`, then the flow of each level at full size as far as it goes
today (placement), the sign-off command's early checks on each placed
database, the floorplan check and the equivalence check of the placed
partition. It ends on a line `N passed, N failed`.

`make place` builds both levels through placement, partition first; `make
check` runs the own checks; `make model` runs the protocol models. The tools
that each step uses are listed in `tools/README.rst`. The project needs the
machine's `signoff` command (version 1.6d), the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME`, Verilator and OpenROAD, besides the
tools named there.
