rri_top 16: ring-output hold and phase-line slew
================================================

The whole sign-off of run top-15 failed on two misses that the flow's own
reports and flat timing did not show (record "rri_stop 12 and rri_top 15"):
output hold of -11.0 ps at FF in shift at ``rr_out_data[7]``, with nine of
the 17 ring outputs under zero, and 0.365 ns of slew at SS at
``u_clock_mux_group3_shift_1/A``, the first repeater of top group 3's shift
phase line, against the cells' 0.32 ns. Run top-16 is the top's layout of
commit 3db1bad, built with ``make ci-flow-rri_top`` from the tree stage on
(the stages before it and the partition of run stop-12 are unchanged), at
the four threads that the level rules pin.

Causes and fixes
----------------

The slew: the tree stage placed the wide phase lines' repeaters every
320 um. The router laid the first leg of group 3's line, from the phase
gate at (13, 226) um to the repeater at (323, 235) um, as 371.4 um of wire;
the other legs of 320 um came out at 320.5 to 332.7 um (read from the final
database of top-15). The slew of a wide line's leg grows with the square of
its length, so the detour alone took the pin from about 0.29 ns to
0.365 ns. The tree stage now spaces the repeaters 250 um apart. An earlier
trial at that spacing (top-11e) reached 673.0 ps of ``test_clk`` insertion
against 671.0 ps at 320 um.

The hold: the ring node's registers sit on the ``rr_clk`` root of group 3.
In shift that root reaches ``shift_clk3`` through its phase line and eight
BUFx4 of the tree stage's balance (the register's clock at 4.095 ns at FF),
while the ports' output delay counts from the group's mean arrival on its
``clk`` root (4.197 ns), over the wide line that sign-off's extraction times
slower at FF than the flow's (0.128 ns for the detoured leg against 0.085 ns
for the next). The ECO stage now puts two BUFx2 ahead of each ring output's
port buffer, 34 cells, about 23 ps at FF; setup at those ports had 320 ps
to spare at SS in shift and 5.2 ns in the other modes.

Both were first judged on the routed layout by a slack and electrical run
of sign-off alone (``signoff run signoff/rri_top.toml --only
slack,electrical``, its own folder): output hold at FF in shift +20.8 ps,
now at ``slice0_ready``, with the ring outputs at +51.2 ps and over; the
phase-line repeater at 0.257 ns of slew at SS, still the worst clock pin.
That run failed only on the 13 rows of ``signoff/pending`` that no longer
covered a miss, which commit 7e6132f removes, and the whole run followed.

The layout
----------

=============================== ================= =================
figure (flow's own reports)     top-15            top-16
=============================== ================= =================
top cells (cell check)          43,465            43,423
top cell area (cell check)      5,987.4 um2       5,919.9 um2
top hold buffers                2.73%             2.65%
phase-line repeaters            27                32
top setup / hold (FF), gate     +26.4 / +4.4 ps   +25.3 / +4.8 ps
router faults                   0                 0
global-route edges over reserve 1                 1
=============================== ================= =================

Own checks on top-16 with stop-12 (commit 3db1bad)::

    flat_timing/setup/func/SS      7.2 ps     (top-15: 8.3)
    flat_timing/hold/func/FF       4.8 ps     (1.1), at the write word of
                                   u_overflow1 into its macro 2
    flat_timing/setup/shift/SS   110.5 ps     (146.9)
    flat_timing/hold/shift/SS     23.6 ps     (23.7)
    flat_timing/hold/shift/FF      1.0 ps     (0.9), request into its
                                   synchronizer in u_stop0
    flat_clocks/insertion/func/SS  639.2 ps   (632.8)
    flat_clocks/skew/func/SS       88.0 ps    (81.0)
    flat_clocks/balance/func/SS    20.1 ps    (22.0)
    flat_clocks/insertion/shift/SS 714.4 ps   (708.4)
    flat_clocks/lead/shift/SS      40.1, 26.1, 0.8, 19.8 ps against 50
                                   (44.0, 31.0, -6.5, 29.1)

The tree stage estimated the leads at 7.2, 19.6, 5.5 and 2.8 ps.

A CI dry run of commit 3db1bad (``.ci/run`` in a clean clone with an
empty HOME, 78 minutes) rebuilt both levels from the RTL to the same final
DEF and stream, byte for byte, and ended 27 passed, 0 failed: among them the
layout gates, the cell shares, both equivalence proofs, the scan chains (32
chains of 1,926 to 2,164 flops, no phase change, phases 17,303 / 17,303 /
15,499 / 15,417 of 65,522), the scan simulation across a capture (2,560
captured bits from macro read data masked), BIST on the final netlists with
both planted faults reported, flat timing and flat clocks, the top's pins
and the own checks' bad inputs. ``make handoff check-floorplan`` on the same
layout passed (floorplan 11 of 11); the top's stream is ``f529526f...``.

The partition's function checks were run again on the current bench
(``signoff run signoff/rri_stop.toml --only bench,coverage,mutants,gatesim``,
its own folder): SIGNOFF PARTIAL with all four passing, mutants 27 of 30
and 19 of 20 in control, coverage 100% of lines and branches, 12 bench runs
and the netlist simulations from four start states.

Sign-off
--------

The whole run, ``signoff run signoff/rri_top.toml --out build/signoff/rri_top
-j 10 --record`` (the command of ``make signoff-rri_top-func``) on top-16,
from commit 7e6132f (signoff 1.6d), 3 h 37 min, most of it in the four modes'
SDC audits, which ran one after the other::

    SIGNOFF OPEN rri_top-func (not signed off): 28 passed; open: drc; not
    applicable: frozen, antenna, rebuilt, faults, record

A first start of the same run from commit 3db1bad was stopped after
19 minutes, once the slack and electrical run above had shown that the 13
pending rows it read would fail; it judged nothing that this run did not.
The shift variant (``-D variant=shift --only power,ir --record``) ended
SIGNOFF PARTIAL with power and IR drop passing: 49.69 mW with the
partitions at 8.673 mW, 0.47% (VDD) and 0.45% (VSS). Its make target ran
the partition's shift variant again first, on the same layout: 8.673 mW,
0.080% and 0.081%, as on stop-12.

=========================== ====================== ======================
check                       top-15 (unfinished)    top-16
=========================== ====================== ======================
other checks                18 pass                28 pass
mutants, all / control      26 of 30, 19 of 20     26 of 30, 19 of 20
drc (M4.W.3 markers)        open, 2,848            open, 2,890
slack                       71 of 72, fail         72 of 72
setup, SS                   +25.1 ps               +25.7 ps
hold, FF, func              +3.2 ps                +3.0 ps
hold, FF, shift             -11.0 ps (output hold) +3.0 ps
output hold, FF, shift      -11.0 ps               +20.8 ps
electrical                  13 of 25, fail (slew)  25 of 25
worst slew, SS              0.365 ns               0.257 ns
power, functional           pass, not recorded     326.4 mW
IR drop VDD / VSS           not measured           1.59% / 1.54%
clk port registers, SS      not finished           within 19.3 ps
verdict                     none                   OPEN, 28 passed
=========================== ====================== ======================

Lines from its report::

    PASS  slack        72 of 72 items passed
        setup/func/SS: 0.025654 ns, slice3_data[312] to
        u_stop1/slice1_data[312]
        hold/func/FF: 0.002999 ns, u_overflow1.write_word[181]$_DFF_P_/QN
        to u_overflow1.g_macro[2].u_sram.u_macro/wdata_in[53]
    PASS  electrical   25 of 25 items passed
        slew/func/SS: 0 pins over; worst u_clock_mux_group3_shift_1/A
        0.2566 ns (at most 0.32)
    PASS  ir           2 of 2 items passed
        drop/VDD: 1.589 % (at most 1.8), 11.1 mV at u_stop0
        drop/VSS: 1.5411 % (at most 1.8), 10.8 mV at u_stop3
    OPEN  drc          3 of 4 items passed
        fail rule/M4.W.3: 2890 of 'M4 vertical width may not be an even
        integer multiple of its minimum width' [open: tool: ...]
        note: the deck ran on 485 of the die's 2425 windows
    PASS  levels       1 of 1 items passed
        rri_stop: build/signoff/rri_stop/report.json says PASS

The 3,692 M4.W.3 shapes that the windows' result files hold (the windows
overlap, and the report counts 2,890) all lie inside the partitions' 160
macro outlines placed through the top's and the partition's final DEFs,
none at the top's ten and none elsewhere. The row was tried again with
signoff 1.6d and stays a tool row.

The worst hold end is the overflow queue's write word into a register-file
macro of group 3, whose hold check the constraints derate by 10%; flat
timing reads the same path at +4.8 ps. The worst setup end is a slice data
input.

Not checked or not met
----------------------

- The top is not signed off: DRC stays open on its tool row. The deck
  draws 485 of the top's 2,425 windows; the other windows were not
  checked.
- The levels check read the partition's report of run stop-12, which judged
  the bench of commit 99cde79; the later bench passed the partition's
  function checks in a run of their own and in the CI dry run, not in a
  whole run.
- Hold is met with little margin: +3.0 ps in sign-off at FF, flat +4.8 ps
  at FF in func and +1.0 ps at FF in shift (``u_stop0``'s settings request
  into its synchronizer).
- The worst phase-line leg, group 3's first, still routes about 50 um long
  (301.6 um for 250); its slew, 0.257 ns, would reach the limit at a leg of
  about 335 um (estimate).
- Mutant survivors at the top: 6, 20, 24 and 30 (all) and 110 (control),
  as on top-15.
- The partition's other port budgets for the top (record "Budgets against
  the layout") were not measured again.
