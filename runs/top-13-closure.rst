rri_top 13 and 14: closure
==========================

Run top-12 ended the whole sign-off OPEN on the DRC tool row alone, but its
margins held for one placement only, its constraints kept a 25 ps shift lead
that the layout did not keep, its hold ECO stood at its buffer cap and its
global route left 41 edges over capacity. This run takes each of these to its
cause. The RTL (commit 44e79d5) and the partition's layout (run stop-11) are
unchanged. Run top-13 rebuilt the top from synthesis with the scripts of
commit 85a1703, and its whole sign-off failed on three items, which run
top-14 (commit 22b3d61) mends; top-14 has had sign-off's timing, electrical,
power and IR checks, not a whole run.

Causes and fixes
----------------

D2D outputs. In top-12 the worst flat setup path ran from a D2D word register
140 um west of its pin, through three repeaters, to ``d2d1_data[798]``: 344 ps
of the 454 ps that the port leaves, 153 ps of it a clock-to-output into the
repeaters' wire. A placement moved by a change of the shift constraints took
such paths to -20.3 ps (trial top-11g). The place stage now holds the 2,568
registers that drive D2D outputs, each through its inverter, beside their pins
at the east edge, packed west from the row's end in the row of the pin,
through global placement. Their inputs, which have the whole clock period,
carry the wire instead.

Shift lead. The constraints now state a bound of 40 ps on the partitions' lead
over their top groups in shift (``shift_lead_bound``) and hold the D2D credit
and scan inputs from the whole bound; the hold ECO repairs against the
constraints, with no figure of its own. The tree stage adds a BUFx4 to a
partition's phase line while it leads by more than 25 ps by its estimate.
That estimate is not precise: on routed layouts the lead read 25 and 47 ps
more than it (trials top-13i and top-13l), since it depends on how the router
lays the wide phase lines (trial top-13f). Flat clock checks therefore measure
the routed lead against the constraints' bound (``flat_clocks/lead``, which
fails on a bound of -100 ps in its bad-input case), and a layout that misses
it fails them.

Hold ECO. Of the 1,088 cells that the ECO placed in top-12, 928 were
HB1xp67 on scan links and on the nets of register-ring logic: the repair pads
ends that meet its 4 ps margin narrowly as well as those that miss it, and
the 2% cap stopped it with 13 to 33 ends unmended (trials top-13a and
top-13b). The ECO now repairs the missing ends alone, through a procedure of
the tool layer (``tools/pnr_procs.tcl``), and with buffers rather than delay
cells: an HB1xp67 gave 49 ps at SS on a slice input where under 10 ps was
needed at FF, and flat setup behind it read -3.4 ps (trial top-13k). The worst
misses themselves were scan links from flops on the ``rr_clk`` root of group
3 to flops on its ``clk`` root, up to 35 ps short at FF in shift: the
``rr_clk`` root reaches its phase through a chain of seven BUFx4, which
shrinks more at the fast corner than the other root's tree. The chains of
group 3 now take its ``rr_clk`` flops last, so the one link between the roots
runs the safe way, as in the partition.

Global route. With the D2D registers at their pins the 41 edges over the
macros went, and one or two stayed in the corridor between the macro rows or
at a macro's pin edge, in gcells of an M5 strap pair whose stacks to M8 land
pads on M6 (trials top-13a, top-13b and top-13h), each with free tracks under
the 10% reserve. Taking the stacks off the ten overflow macros cleared them
in two placements of three (trials top-13i and top-13k, whose placement this
run repeats), and cost the macros their supply (below), so top-14 puts them
back and leaves one edge over. The route stage now reports such edges and
goes on; the detailed router has cleared every one. Its count had read a
stale report: the router writes the congestion report only where edges are
over, so a clean route left the file of the run before, and three trials
stopped on edges that were no longer there. The report is now removed before
each route.

Drop at a rail end. Every row now starts and ends on an M5 strap pair, 4
sites before the pair's step and 11 after it, so no cell draws its current
along the cell rails to a via further away. The rows lose 5,797 um2 (80,842
to 75,045 um2, row utilization 7.1% to 7.7%). On top-14 the worst drop of
the functional variant is 1.59% (VDD) and 1.54% (VSS) at the partitions'
supply pins, where top-12 read 1.66% at the rail end and 1.59% off it; the
shift variant (top-13) reads 0.47% and 0.42%, against 1.17% and 0.78%.

Functional balance. The top's ``clk`` groups aimed 10 ps ahead of the
partitions, for the D2D word registers far from their pins. Rounded to whole
BUFx4, group 0 came out 19 ps ahead (trial top-13d), the tree stage's hold
repair put a BUFx2 and an HB1xp67 on the slice inputs of partitions 0 and 1,
and flat setup from ``slice0_valid`` to the input clock gate of ``u_stop0``
read -2.0 ps. The groups now aim at the partitions' arrival.

Partition power in shift. The top's shift variant counted each partition at
8.56 mW, typed into its configuration from run stop-11. The build now writes
that figure into ``build/rri_top/partition_power-shift.toml`` from the
partition's own shift run (``flow/rri_top/partition_power.py``), which the
shift variant includes, so a rebuilt partition cannot leave a stale figure.

Trials
------

Each trial rebuilt the top from synthesis, or from the first stage whose
scripts it changed. Flat figures are at SS for setup and at FF for hold.

======= ================================================= ==========================================================
trial   change                                            result
======= ================================================= ==========================================================
top-13a D2D registers at their pins, rows on strap pairs, global route 1 edge over (from 41); hold ECO stopped at
        a 40 ps lead bound in the constraints             its cap (RSZ-0060) with 33 ends, 1,136 buffers
top-13b group 3's ``rr_clk`` flops last in their chains   19 ends under 4 ps, none a link between roots; ECO again
                                                          at its cap (1,038 buffers); with the missing ends
                                                          repaired alone, 19 buffers mend them
top-13c ECO on missing ends; route stage stopping on an   stops on 1 and 2 edges over, each with free tracks under
        overflow; reserves of 5% and 0% tried             its reserve; three stops read a stale report
top-13d reserves 5% and none on M6, report removed        global route clean, ECO 70 buffers; flat func setup
        before each route                                 -2.0 ps from ``slice0_valid`` into ``u_stop0``'s input
                                                          clock gate, behind a BUFx2 and an HB1xp67 for hold
top-13e top-13d with the lead bound at 25 ps, placed anew flat func setup +8.0 ps at the same kind of path
top-13f groups aimed at the partitions' arrival           flat func setup +34.2 ps; flat shift hold -35.4 ps at
                                                          the D2D credit inputs; partition 0 led by 94.8 ps (9.5
                                                          ps estimated): group 0's phase line was routed under the
                                                          supply stacks of the north strip, in tapers
top-13g top-13f with the lead bound at 25 ps              flat timing passes; partitions 0 and 1 led by 38.9 and
                                                          43.9 ps against 25
top-13h reserves 5% on every layer; 10% with 5% on M6;    1, 2 and 1 edges over, the last at a macro's pin edge
        stacks off the macros with 5%
top-13i stacks off the macros, 10% on every layer         global route clean, ECO 18 buffers, flat timing passes
        (the reserve of top-12)                           (+11.2 ps func setup, +6.7 ps shift hold); partition 0
                                                          led by 47.0 ps (22.2 ps estimated) against 40
top-13j estimate kept under 25 ps, bound at 50 ps         global route 2 edges over; the route stage stopped
top-13k top-13j's scripts with the bound at 40 ps         flat func setup -3.4 ps at ``u_stop0``'s input clock
                                                          gate, behind an HB1xp67 that the ECO placed for hold
top-13l top-13j with an ECO of buffers alone, overflow    flat timing passes (+14.0 ps func setup); partition 1
        reported and not stopping                         led by 64.9 ps (18.1 ps estimated) against 50
top-13  top-13l with the bound at 40 ps                   below
======= ================================================= ==========================================================

Result
------

``make route-rri_top gds-rri_top`` and the flat checks on four threads, from
a clean build of the top at commit 85a1703 (the same layout as its last
trial, to the byte). The route stage's first global route had 65 edges over
the reserve, each with free tracks; after the repair on global routes the
second had none, and the detailed router left no fault. The hold ECO mended
11 ends with 12 buffers.

=============================================================== ======================== ========================
item                                                            top-13                   top-12
=============================================================== ======================== ========================
flat setup func (SS), worst endpoint                            +23.8 ps, ``u_stop0``'s  +17.5 ps,
                                                                input clock gate         ``d2d1_data[798]``
flat setup at the D2D outputs                                   none among the 20 worst  +17.5 ps
                                                                (+75.9 ps at the 20th)
the same with the placement of the 50 ps bound (top-13l)        none among the 20 worst  -20.3 ps (top-11g)
                                                                (+64.4 ps at the 20th)
flat hold func FF; shift SS, FF                                 +5.5; +27.7, +6.1 ps     +15.6; +31.7, +8.5 ps
flat setup shift (SS)                                           +157.7 ps                +97.0 ps
flat insertion from ``clk``, skew, top to partition balance     614.5, 78.8, 13.4 ps     616.1, 83.5, 12.6 ps
flat insertion from ``test_clk`` (limit 765 ps)                 675.8 ps                 671.0 ps
partitions' lead in shift, flat (bound 40 ps)                   17.0, 29.3, 11.6, 14.4   not checked (25 ps in
                                                                ps                       the constraints)
the same, the tree stage's estimate                             22.2, 18.1, 4.9, 8.0 ps  not reported
global route edges over the reserve, router faults              0, 0                     41, 0
cells placed by the hold ECO                                    12                       1,088
cells, cell area, hold buffers, SLVT                            43,402; 5,849.3 um2;     43,937; 6,060.0 um2;
                                                                1.90%; 0%                3.89%; 0%
row area                                                        75,045 um2               80,842 um2
=============================================================== ======================== ========================

The lead in top-12 was not measured by the flat check. Read by the run
record of top-11, whose tree top-12 repeats, it was 35.6, 32.6, 27.6 and
-3.7 ps, against the 25 ps that the constraints kept then.

Every budget that the constraints of either level set from an assumption was
measured on top-12 and again on top-13 with stop-11 (record "Budgets against
the layout"). On top-13 the shift lead that flat timing needs at the D2D
credit and scan inputs is 15.6, 25.8, 11.9 and 15.0 ps by phase at SS, under
the constraints' 40 ps. The partition's own budgets for the top's part of the
slice paths (70 ps) and for the hold side of ``u_stop3``'s outputs still do not
hold, which leaves the partition's sign-off optimistic at those ports; flat
timing covers them.

Own checks at commit 85a1703: the layout gate (``check-flow-rri_top``, setup
+38.8 ps, hold +6.4 ps at FF, extracted), hold-buffer and SLVT shares
(1.90%, 0%), the chip's scan chains and phases, the scan shift simulation
(3,890 captured bits from macro read data masked, none other unknown), memory
BIST on the netlists from three start states and with two planted faults,
equivalence of the final netlist to the RTL, the floorplan check of the
partition (62.5% utilization of the synthesized netlist), and every bad-input
case of the layout and flat checks, the new ones included: all pass.

The whole sign-off run on top-13
--------------------------------

``signoff run signoff/rri_top.toml -j 8 --record`` on the layout of commit
85a1703 (signoff 1.6d) ended on

    SIGNOFF FAIL rri_top-func (not signed off): 24 passed; failed: ir, slack,
    electrical, levels; open: drc; not applicable: frozen, antenna, rebuilt,
    faults, record

============================================ ==========================================================
check                                        result
============================================ ==========================================================
lock, size, structure, design, equiv, rtl,   pass
bench, coverage, gatesim, mutants
grid, crossings, power, lvs (7 of 7),        pass
placement, parasitics, corners, macros
exceptions (3 of 3), clocks (38 of 38),     pass; goals: 232,016 um2 against 232,100 um2
constrained (33 of 33), sdc (40 of 40),
routing (6 of 6), goals (2 of 2)
levels (0 of 1)                              fail: no run of the partition's own had judged its GDS
drc                                          open: M4.W.3, 2,854 markers in the 485 of 2,425 windows
                                             that the deck drew, every one inside one of the partitions'
                                             160 macro outlines (the tool row)
electrical (21 of 25)                        fail: 0.337 ns of slew at ``load_slew23716/A``, a repair
                                             buffer of the ``scan_en`` tree, against 0.32 ns
slack (70 of 72)                             fail: hold in shift, -36.8 ps at FF and -14.4 ps at TT, from
                                             ``u_rr_crossing.request`` to the first stage of its
                                             synchronizer
ir                                           fail: VDD 3.25%, VSS 2.11%, at ``u_overflow1.g_macro[2]``,
                                             with the partitions' current left out (levels)
============================================ ==========================================================

The run wrote its figures to ``runs/signoff.csv``; the power there (47.63 mW)
leaves the partitions out (levels, below). The shift variant (``-D
variant=shift --only power,ir --record``) passed:
48.87 mW with the partitions at the 8.556 mW that the build wrote from their
shift run, VDD 0.47% at a ``clk`` trunk buffer of the north strip and VSS
0.42%, against 1.17% and 0.78% in top-12.

Each failure has one cause:

- IR drop: the grid stage had taken the stacks from M5 to M8 off the overflow
  macros for the global route. The macros' supply then reaches M8 only along
  the 0.12 um M5 straps beyond their edges, and 22.7 mV were lost at
  ``u_overflow1.g_macro[2]``, whose supply pins share those straps with the
  cells of the channels beside it.
- Hold: the path is launched on the ``rr_clk`` root of group 3, which reaches
  the phase through eight BUFx4, and captured on its ``clk`` root, which
  reaches it over the wide phase line. Sign-off's extraction timed the line's
  two long sections at 86 and 109 ps at FF, where this flow's extraction gave
  60 and 64 ps, so the hold ECO, which read +6.1 ps there, left it.
- Slew: the repair buffer's wire read under 95% of the limit on the flow's
  extraction, which the ECO's slew fix used as its threshold.
- Levels: the top's build streamed the partition's GDS again after the
  partition's own sign-off run, because that rule follows file dates, and the
  stream writes its time into the file. The bytes that the partition's run had
  judged were gone, so the check failed, and with it sign-off counted the
  partitions at no power: the total read 47.63 mW instead of about 326 mW,
  and the drop above leaves the partitions' current out. The judged GDS was
  put back in the build folder for the runs on top-14.

Run top-14: the fixes
---------------------

Commit 22b3d61 puts the stacks back over the macros, has the hold ECO place
eight BUFx2 ahead of the synchronizer's first stage (the path is bounded to
one ``clk`` period outside shift and has 5 ns in shift), and buffers every
signal net whose extracted slew reaches 85% of the limit, 13 nets here. With
four BUFx2 (trial top-14a, commit d4f45b8) sign-off's slack check still read
-6.9 ps at FF there, and passed the rest. The global route left one edge over
its reserve, with free tracks, which the detailed router cleared.

=============================================================== ======================== ========================
item                                                            top-14                   top-13
=============================================================== ======================== ========================
flat setup func (SS); shift (SS)                                +28.2; +159.2 ps         +23.8; +157.7 ps
flat hold func FF; shift SS, FF                                 +10.5; +18.4, +5.4 ps    +5.5; +27.7, +6.1 ps
flat insertion from ``clk``, skew, top to partition balance     610.4, 84.9, 14.0 ps     614.5, 78.8, 13.4 ps
flat insertion from ``test_clk``                                676.1 ps                 675.8 ps
partitions' lead in shift, flat (bound 40 ps)                   -0.2, 38.0, 12.6, 19.4   17.0, 29.3, 11.6, 14.4
                                                                ps                       ps
layout gate setup (SS), hold (FF)                               +31.3, +5.5 ps           +38.8, +6.4 ps
global route edges over the reserve, router faults              1, 0                     0, 0
cells placed by the hold ECO (slew, hold, synchronizer)         75 (13, 54, 8)           12
cells, cell area, hold buffers, SLVT                            43,725; 5,864.2 um2;     43,402; 5,849.3 um2;
                                                                2.93%; 0%                1.90%; 0%
=============================================================== ======================== ========================

The own checks pass on top-14 as on top-13: flat timing and clocks, the
layout gate, hold-buffer and SLVT shares, the chip's scan chains and phases,
the scan shift simulation (4,210 captured bits from macro read data masked,
none other unknown), memory BIST from three start states and with two planted
faults, and equivalence of the final netlist to the RTL. The lead of
partition 1 (38.0 ps) stands 2 ps under the bound.

Sign-off on top-14, with the partition's judged GDS put back in the build
folder (``--only slack,electrical`` and ``--only power,ir,levels``, two
partial runs, not whole):

    PASS  electrical   25 of 25 items passed
    PASS  slack        72 of 72 items passed
    PASS  power        4 of 4 items passed
        note: each rri_stop counts with the 69.39 mW of its own run
    PASS  ir           2 of 2 items passed
    PASS  levels       1 of 1 items passed

Setup reads +34.3 ps (SS) and hold +6.0 ps (FF, from ``slice0_valid`` into
``u_stop0``); the drop is 1.59% (VDD, at ``u_stop0``'s supply pins) and 1.54%
(VSS) at 325.1 mW. The DRC, LVS, clock, constraint and exception checks were
not run on top-14, and no whole run covers it.



The partition's rail ends
-------------------------

The same effect sets the partition's worst drop on both rails in both
variants (the drop reports of run stop-11, read against the rails and vias of
its layout). Each worst point is the first cell of a
channel row beside a macro's 0.54 um halo, where two BUFx12f leaves of the
SRAM clock share the rail stub before the first via:

======================== ================== ============ ======================= ===================
rail, variant            worst drop         stub         drop at the first via   share on the stub
======================== ================== ============ ======================= ===================
VDD, functional          2.842 mV (0.406%)  1.614 um     0.996 mV                65%
VSS, functional          2.578 mV (0.368%)  1.866 um     0.840 mV                67%
VDD, shift               0.517 mV (0.074%)  1.614 um     0.184 mV                64%
VSS, shift               0.464 mV (0.066%)  1.866 um     0.151 mV                67%
======================== ================== ============ ======================= ===================

The worst point between two vias reads 2.132 mV (VDD) and 1.982 mV (VSS) in
the functional variant, so the row ends add about 0.1 points to the
partition's 0.6% share. The longest stubs (3.2 to 3.5 um) are at the west
side gaps of the macro tiers, at x 16.74 um. One M5 strap pair 0.22 um inside
each row edge that lies more than 1 um from a strap, added to a copy of the
final layout outside the flow, read 2.042 mV (0.292%) and 1.976 mV (0.282%) when the
drop scripts that run stop-11 left in its sign-off folder were run on it
again. That is an estimate: the edit left straps over signal wires, and
no layout was built with them. The fix is not made, since it needs a new
partition layout and sign-off, and the partition stays at run stop-11.
