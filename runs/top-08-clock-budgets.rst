rri_top 08: flat clock budgets and shift hold
=============================================

The top of run top-07 (commit 1d68b3f) was rebuilt with a new clock stage,
the shift-clock generator held in the west strip and new port constraints. The
partition of run stop-11 is unchanged, and so are the supply grid and the
routing scripts. ``make build/rri_top/final.gds`` took about five minutes on
four threads and ``make flat-clocks flat-timing`` about three. The flat checks
read the final netlists and SPEF of both levels.

Causes
------

We first ran the flat checks again on top-07. They agreed with top-06 on the
three open items and found one more.

- SRAM clock pins. The hook hung each overflow macro on a single tree net
  within 250 um and missed its target (the group's register mean less 30 ps)
  by up to 100 ps. The earliest pin (``u_overflow1.g_macro[3]``, 524.9 ps)
  set the flat skew, and the latest top flop stood at 649.7 ps.
- Shift insertion. The generator stood at the north centre, 210 ps of
  repeater line from ``test_clk``, and every root had its own phase line. In
  shift the partitions led their groups by 40 ps even where the partition was
  the latest root, which pushed group 3 along with it.
- Shift hold. The scan and D2D credit inputs are timed from the mean register
  arrival of their phase. With the partitions as blocks, as in our flow and
  in sign-off, that mean counts the top's registers alone, which stand 30 to
  70 ps after the partitions'. Flat timing takes the whole chip's mean, so the
  margin that the top repaired against was not there. Inside the partitions
  the ``clk`` and ``rr_clk`` roots had separate lines from the phase gate, and
  the derates of two 400 ps lines fell on every path between the two trees.
- BIST enable. The partition views hold ``mbist_en`` constant and carry no
  check on it, so the wire from the top's synchronizer to the four partition
  pins was unbounded. In top-07 the route stage had left a 1.6 ns chain of
  weak buffers there, which flat timing read as -956.8 ps in func and
  -483.7 ps in shift.

While reworking the tree we also found that the layout mode's
``arrival_max_rise`` on a clock pin can be a data arrival. The select of
every clock mux comes from ``test_mode`` and ``scan_en``, which are free in
the layout mode, and once the generator moved west that select net reached
about 2 ns, so the balance read every root at 1.6 to 3.7 ns.

Fix
---

- The clock stage reads a clock's own arrival from ``report_arrival`` and no
  longer trusts ``arrival_max_rise``.
- Each overflow macro gets a tap buffer beside the nearest tree net that is
  early enough, then delay buffers beside the macro until its pins are within
  half a delay buffer of the target. The chain from tap to pins is first taken
  as 60 ps and then as measured, for two more rounds. The delays are trimmed
  again after timing repair. A first trial hung the macros' buffers straight
  on early tree nets, and the wire to the macro slowed groups 2 and 3 by 18 to
  30 ps, so the tap buffer now keeps that wire off the tree.
- The clk groups are balanced 10 ps ahead of the partitions, which leaves the
  top's latest flops further from the 650 ps limit.
- Placement holds the generator's 20 cells in the west strip at the height of
  ``test_clk``. A partition's two muxes share one phase line, and each line is
  delayed as a whole. The latest root of a phase sets its target, and a
  partition stops 30 ps short of it, so a partition that is itself the latest
  (P3) no longer drags its group later. A partition's line is delayed only
  while it is 20 ps or more early, because its latest flops stand about
  35 ps after its mean. A repeater line skips its last buffer where one
  already stands within 25 um of the loads.
- In shift, with the partitions as blocks, the D2D credit and scan inputs hold
  from 25 ps before the mean. The tree stage repairs hold with 12 ps of margin
  instead of 8. A 50 ps lead, and then 25 ps with the old margin, left up to
  14 ps of hold misses at the credit inputs after routing, and the ECO stage
  stopped at its 2% buffer cap (RSZ-0060).
- The layout mode keeps 600 ps from the top's BIST synchronizer to the
  partitions' ``mbist_en`` pins, so placement and routing now repair that
  wire. The bound stays out of the sign-off modes, whose timer takes no block
  input without a check as an endpoint (STA-1551).
- In shift the register-ring inputs reach only the D pins of 17 scan flops
  whose SE is held at 1. Their setup paths are cut there, and the constraints
  stop if any endpoint is anything else. The hold check stays. Before the cut
  the hold buffers that the top placed on these inputs (7 BUFx4 and one HB2,
  about 330 ps) broke the 0.5 ns left of the phase by 36.8 ps flat.

Result
------

Flat figures are from ``make flat-clocks flat-timing`` on the final netlists
and SPEF, top-06 as recorded and top-07 from our rerun of its flat checks.
Both flat targets pass on top-08.

==========================================  ========  ==========  ==========  ==========
figure                                      limit     top-06      top-07      top-08
==========================================  ========  ==========  ==========  ==========
clk insertion, func, SS                     650 ps    646.0 ps    649.7 ps    615.1 ps
clk skew, func, SS                          120 ps    132.4 ps    124.8 ps    88.8 ps
top flop mean less partition mean           30 ps     2.0 ps      10.2 ps     -16.8 ps
test_clk insertion, shift, SS               765 ps    875.7 ps    878.9 ps    754.1 ps
rr_clk less clk tree in shift, worst        50 ps     36 ps       32.3 ps     4.9 ps
flat setup, func, SS                        0         +7.4 ps     -956.8 ps   +12.1 ps
flat setup, shift, SS                       0         --          -483.7 ps   +76.7 ps
flat hold, shift, SS                        0         -19.1 ps    -24.9 ps    +22.2 ps
flat hold, shift, FF                        0         -17.4 ps    -29.7 ps    +8.8 ps
flat hold, func, FF                         0         +16.0 ps    +16.1 ps    +12.9 ps
SRAM clock pins at the tree stage           --        547-685     550-653     553-583
hold buffers, final                         7%        5.27%       4.84%       4.50%
SLVT cells                                  32%       0%          0%          0%
flow setup and hold WNS, final              0         +45.3/+9.3  +11.0/+12.3 +4.9/+7.5
global route overflow, router markers       --        10, 70      19, 0       19, 0
==========================================  ========  ==========  ==========  ==========

In shift every phase now ends within the limit. The latest flops of each phase
and the means of group and partition (ps, flat, SS):

=======  ====================  ===========  ===============
phase    latest flop           group mean   partition mean
=======  ====================  ===========  ===============
0        731.4 (group 0)       718.8        697.6
1        750.9 (P1)            736.5        723.3
2        733.1 (group 2)       719.1        666.2
3        754.1 (P3)            734.5        726.5
=======  ====================  ===========  ===============

The overflow macros stand at 554.0 ps on average in func, 13 ps ahead of the
top's flops (567.3 ps). The tree stage aims each one 30 ps ahead of its own
group's registers, and lands within 12 ps of that.

Report lines
------------

From ``build/flat/clocks_func_SS.rpt`` and ``clocks_shift_SS.rpt``::

    latest    615.1 ps at u_stop3/g_lane[3].u_bank.g_prefetch[2].reply[304]$_SDFF_PP0_/CLK (limit 650)
    earliest  526.3 ps at u_overflow1.g_macro[4].u_sram.u_macro/rclk
    spread     88.8 ps (limit 120)
    latest    754.1 ps at u_stop3/g_lane[3].u_bank.g_prefetch[2].reply[304]$_SDFF_PP0_/CLK (limit 765)
    earliest   36.3 ps at u_shift_clock_gen.phase[3]$_DFF_PN0_/CLK

From ``build/rri_top/reports/6_cts_summary.txt`` (placement wires, partitions
by pin arrival and view insertion)::

    u_clock_mux_group3             695   587.9  606.6  596.7
    u_clock_mux_group2             926   597.3  635.3  606.2
    SRAM clock pins 10: 553.2 to 583.1 ps, targets 562.3 to 572.5 ps, 7 delay buffers
    clk: 587.9 to 635.3 ps, spread 47.4 ps

The ECO stage on the extracted routed database::

    [INFO RSZ-0046] Found 6 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1094 hold buffers.

Open and unchecked
------------------

- The margins are thin and move from run to run. The shift insertion has
  10.9 ps left, and 3.4 ps in the trial before. Across the four trials that
  reached flat timing, the flat func skew ranged from 76.7 to 102.7 ps and
  P0's register mean from 567 to 598 ps, although the tree stage read P0 at
  609 to 610 ps each time. The tree stage reads the phase lines about 30 ps
  slower than extraction does, and the shift budget relies on that.
- The ECO stage still inserts about 1,100 hold buffers, close to its cap.
- Global route overflow is 19 edges, as in top-07, but ranged from 28 to 40
  in the trials. The router left no marker in any of them.
- With the partitions as blocks, the D2D credit and scan inputs carry a 25 ps
  hold lead in shift that flat timing does not. Sign-off therefore times them
  more strictly than the flat check does.
- The 600 ps bound on ``mbist_en`` comes from the flat path of top-07 and not
  from a limit of the specification.
- The setup cut on the ring inputs in shift is checked by the constraints
  themselves.

Checks on the final layout
--------------------------

These ran after the clock work, on commit 3d636ea and, for the CI dry run, in
a clean clone of bdfa1f4 with the same layout scripts.

=============================== ================================================
check                           result
=============================== ================================================
check-flow-rri_top              passes; setup +27.7 ps, hold +30.1 ps (SS) and
                                +10.1 ps (FF) in func, capture and bist; shift
                                setup +181.4 ps; unconstrained endpoints as
                                listed
check-cells-rri_top             passes, 4.50% hold buffers, 0 SLVT
check-scan                      32 chains of 1,926 to 2,164, no phase change,
                                phases +5.6% to -5.9%
gatesim-scan                    passes, 4,200 captured macro-read bits masked
gatesim-mbist                   passes, planted faults reported
equiv-rri_top                   equivalent
CI dry run (``.ci/run``)        25 passed, 0 failed
=============================== ================================================

Sign-off
--------

``signoff run signoff/rri_top.toml`` on this layout, started at 02:52 on
commit 3d636ea, and ``-D variant=shift --only power,ir``::

    PASS  structure 6/6  design 14/14  equiv 6/6  rtl 6/6  bench 17/17
    PASS  coverage 3/3   gatesim 24/24  placement 4/4  mutants 2/2  lvs 7/7
    PASS  power 4/4      grid 7/7  parasitics 3/3  electrical 25/25
    PASS  slack 72/72    corners 17/17  ir 2/2  macros 11/11  crossings 10/10
    PASS  exceptions 3/3  clocks 38/38  sdc 40/40
    OPEN  drc          3 of 4 items passed (M4.W.3 tool row, as in top-07)
    FAIL  constrained  26 of 33 items passed
        fail output_delay/func: 32 outputs have no set_output_delay: scan_out[0], ...
        fail endpoints/shift: 32 endpoints are unconstrained: scan_out[0], ...
    shift variant: PASS power 5/5 (48.6 mW), PASS ir 2/2 (0.64% VDD, 0.59% VSS)

The functional drop reads 1.59% (VDD) and 1.54% (VSS) at 326 mW. The
constrained items are the 32 ``scan_out`` ports that the layout gate already
listed; they are now also rows of ``signoff/pending``. The run ended after
2 h 41 min, the constraint audits taking about 20 minutes a mode, one mode at
a time::

    PASS  routing      6 of 6 items passed, 9644 s
    PASS  levels       1 of 1 items passed
    PASS  goals        1 of 1 items passed
    ERROR record       0 of 1 items passed
        error run: runs/signoff.csv has no row for rri_top-func: run once with --record, and commit it
    figures: ... power_mw=325.96 setup_slack_ns=0.027645 hold_slack_ns=0.010361
    SIGNOFF FAIL rri_top-func (not signed off): 27 passed; failed: constrained, record; open: drc

