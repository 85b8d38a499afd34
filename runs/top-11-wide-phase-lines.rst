rri_top 11: wide phase lines
============================

Run top-09 missed the insertion from ``test_clk`` by 16.9 ps (781.9 ps
against 765 ps, flat). This run gives the four phase lines a wide wire and
closes it with 94 ps in hand. The RTL (commit 44e79d5), the partition's layout
(run stop-11), the top's synthesis, floorplan and placement are unchanged;
the scripts from the clock-tree stage on are those of commit daa62f1.

Cause
-----

In top-09 the late clock path to the latest register, a D2D word register of
egress group 1 at the east end, ran (late arrivals at SS, top timed with the
partition views):

=============================================== ========== ==========
section                                         top-09     top-11
=============================================== ========== ==========
port and ``test_clk`` buffer                    35.7 ps    35.7 ps
phase gate (ICGx1, now ICGx4)                   52.6 ps    29.4 ps
phase line to the group's mux, about 840 um     373.7 ps   280.5 ps
mux                                             45.3 ps    45.8 ps
tree behind the mux, through the lane's gate    271.5 ps   276.1 ps
total                                           778.7 ps   667.6 ps
=============================================== ========== ==========

The line had ten BUFx12f, one every 100 um, on M6 and M7 at the minimum width
of 0.032 um, whose extracted wire has 13.6 ohm per um. top-09 had already
shown that no other repeater cell and no other spacing of the narrow line gains
more than about 20 ps (trials top-10a and top-10b).

Fix
---

- The phase lines run under a non-default rule of 0.16 um on M6 and M7
  (0.12 um on M5), a width of those layers' width table, with the 0.072 um
  spacing that wider wires need, and are kept on M6 and M7 in global and
  detailed routing. Extracted, a 250 um M6 section has 824 ohm and 48.9 fF of
  wire: 3.3 ohm and 0.196 fF per um, against 13.6 ohm per um narrow.
- With the lower resistance the repeaters stand 320 um apart: four on the
  longest lines instead of ten.
- The four phase gates are ICGx4 instead of the ICGx1 that synthesis chose.
- The tree stage's estimate prices a clock trunk as a narrow wire, also on a
  wide rule, and timed the wide line about 1.4 times slower than extraction.
  The shift balance therefore reads the lines' parasitics from a SPEF file of
  its own after each estimate: a ladder of ten sections over the driver's
  Manhattan distance to its first load with the extracted values a micron. On
  the placed database of trial top-11a that ladder gave 68.2, 68.5 and 62.5 ps
  for the three long sections of group 1's line, against 74, 68 and 60 ps
  extracted after routing, where the plain estimate gave 98 to 104 ps.
- The repairs of the tree stage run on the plain estimate, without the lines'
  file (the reason is in the tool notes, ``tools/README.rst``; trial top-11c).
- The hold ECO stage repairs the D2D credit and scan inputs against a 40 ps
  lead of the partitions in shift, where the constraints keep 25 ps. On the
  wide lines the partitions led their groups by up to 36 ps (trial top-11f),
  and flat hold at a credit input read -0.2 ps at FF after the ECO had met
  the constraints' 25 ps. The constraints themselves are unchanged, since a
  change in them moves the placement (trial top-11g).

Trials
------

Each trial rebuilt the top from the tree stage on the placement of top-09,
except top-11g, which changed the constraints and was placed again.

======= ==================================================== ============================================================
trial   change                                               result
======= ==================================================== ============================================================
top-11a wide lines, 250 um, balanced on the plain estimate    the hold ECO stopped at its 2% cap (RSZ-0060): the partitions,
                                                              balanced to lines timed 1.4 times too slow, stood up to 165 ps
                                                              ahead of their groups; three line sections lay half or more
                                                              on narrow M4
top-11b the same at 150 um                                    the same stop
top-11c line parasitics in every estimate of the tree stage,  test_clk 666.8 ps; repair_design buffered 655 nets instead of 27,
        250 um                                                hold buffers 6.71%, flat func setup -5.3 ps
top-11d the same at 200 um                                    test_clk 704.8 ps, hold buffers 7.87% (limit 7%)
top-11e line parasitics in the shift balance alone, 250 um    test_clk 673.0 ps; flat shift hold -25.2 ps at FF at the D2D
                                                              credit registers, with partition 0 88 ps ahead of group 0
top-11f the same at 320 um                                    test_clk 671.0 ps, flat func setup +17.5 ps, flat shift hold
                                                              -0.2 ps at FF at one D2D credit register
top-11g top-11f with the constraints' shift hold lead 40 ps   placement moved; flat func setup -20.3 ps at the D2D outputs of
                                                              direction 1, test_clk 684.2 ps
top-11   top-11f with the 40 ps lead in the hold ECO alone    below
======= ==================================================== ============================================================

Result
------

``make route-rri_top`` and the flat checks on four threads. Up to the hold ECO
the layout is that of trial top-11f; the ECO placed 1,083 cells.

============================================================= ===================== =====================
item                                                          top-11                top-09
============================================================= ===================== =====================
layout gate setup, SS, every mode but shift                   +24.4 ps              +26.3 ps
layout gate hold, FF                                          +12.3 ps              +12.6 ps
global-route overflow, router markers                         41 edges, 0           40 edges, 0
cells, hold ECO cells                                         43,932, 1,083         45,731, 1,118
hold buffers, SLVT                                            3.89%, 0%             4.34%, 0%
flat insertion from ``clk``, skew, top to partition balance   616.1, 83.5, 12.6 ps  611.6, 79.5, 9.7 ps
flat insertion from ``test_clk`` (limit 765 ps)               671.0 ps              **781.9 ps**
flat setup func, shift                                        +17.5, +97.0 ps       +9.3, +71.5 ps
flat hold func FF, shift SS, shift FF                         +15.6, +31.7, +8.5 ps +14.3, +21.2, +4.6 ps
============================================================= ===================== =====================

The layout gate (the top against the partition's views, on extracted wires)
reads +24.4 ps of setup and +177.3 ps in shift; flat timing, which times the
partitions' netlists, gained 8.2 ps in func. Registers' mean arrival in shift
(flat, SS), by phase, with the partition's lead over its group:

======= ============ ============ ==========
phase   top group    partition    lead
======= ============ ============ ==========
0       609.6 ps     574.0 ps     35.6 ps
1       655.2 ps     622.6 ps     32.6 ps
2       637.5 ps     609.9 ps     27.6 ps
3       616.2 ps     619.9 ps     -3.7 ps
======= ============ ============ ==========

Partition 3 is the latest root of its phase, and its group is not delayed
past it. The latest register from ``test_clk`` is still a D2D word register
of egress group 1 (671.0 ps).

Before the whole run, ``signoff run signoff/rri_top.toml --only drc`` on the
GDS of trial top-11e, which has the same wide lines at 250 um, ended OPEN on
M4.W.3 alone: 2,460 markers, as in top-09. No other rule was judged broken
in the 485 of 2,425 windows that the deck drew, which include stretches of the
north strip that the lines run along; the other windows were not checked.

Sign-off
--------

``signoff run signoff/rri_top.toml -j 6 --record`` on this layout (commit
daa62f1) took 2 h 43 min, from 13:29, beside other runs. Its check lines:

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 69 s
    PASS  structure    6 of 6 items passed, 71 s
    PASS  design       14 of 14 items passed, 84 s
    PASS  rtl          6 of 6 items passed, 113 s
    PASS  equiv        6 of 6 items passed, 115 s
    PASS  bench        17 of 17 items passed, 133 s
    PASS  coverage     3 of 3 items passed, 138 s
    N/A   antenna      the kit has no antenna rules
    PASS  gatesim      24 of 24 items passed, 302 s
    PASS  placement    4 of 4 items passed, 475 s
    PASS  mutants      2 of 2 items passed, 714 s
    PASS  grid         7 of 7 items passed, 776 s
    PASS  crossings    10 of 10 items passed, 1409 s
    PASS  lvs          7 of 7 items passed, 1649 s
    PASS  power        4 of 4 items passed, 2054 s
    OPEN  drc          3 of 4 items passed, 3509 s
    PASS  ir           2 of 2 items passed, 4142 s
    PASS  macros       11 of 11 items passed, 4143 s
    PASS  parasitics   3 of 3 items passed, 4872 s
    FAIL  electrical   21 of 25 items passed, 4873 s
            fail slew/func/SS: 2 pins over; worst rebuffer5072/A 0.3266 ns (at most 0.32), u_stop3/ring_out_data[133] 0.3258 ns (at most 0.32)
            (the same two pins in shift, capture and bist)
    PASS  corners      17 of 17 items passed, 4873 s
    PASS  slack        72 of 72 items passed, 4874 s
    PASS  exceptions   3 of 3 items passed, 9584 s
    PASS  clocks       38 of 38 items passed, 9585 s
    PASS  constrained  33 of 33 items passed, 9586 s
    PASS  sdc          40 of 40 items passed, 9595 s
    PASS  routing      6 of 6 items passed, 9797 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL rri_top-func (not signed off): 27 passed; failed: electrical; open: drc; not applicable: frozen, antenna, rebuilt, faults, record

Worst slack +34.9 ps setup (SS) and +6.1 ps hold (FF, shift, into the first
stage of the settings request synchronizer of ``u_rr_crossing``), 326.2 mW,
drop 1.66% (VDD, at the clock buffer ``clkbuf_4_1_0__16779_`` beside
``u_stop3``, as in top-09) and 1.54% (VSS). DRC stays open on its tool row
with 2,520 M4.W.3 markers, every one inside one of the partitions' 160
register-file macros (counted against both DEFs). The run wrote the top's 15
figures to ``runs/signoff.csv``.

The electrical miss: the partition output ``u_stop3/ring_out_data[133]``
drives a top wire to a setup repair buffer, ``rebuffer5072`` at (697.4,
139.3) in the egress rows; the slew at both ends of that wire is 6 to 7 ps
over the 0.32 ns limit at SS. The partition's output driver is fixed, and
the layout stages had judged slew on estimated wires.

Run top-12
----------

Commit db9ddff adds to the hold ECO stage a check of every net that a
partition drives, on the extracted wires: where the slew at a load reaches
95% of 0.32 ns, a BUFx4 goes beside the partition pin and drives the wire.
It found five such outputs (103%, 100%, 100%, 97% and 96% of the limit) and
placed 1,088 cells in all; the routed layout is otherwise that of top-11, and
flat timing and clocks read the same figures to 0.1 ps. On it:

- ``signoff run ... --only electrical,slack``: electrical 25 of 25, slack 72 of
  72 (setup +34.9 ps, hold +6.1 ps), SIGNOFF PARTIAL.
- the shift variant, ``-D variant=shift --only power,ir --record``:
  power 5 of 5 and ir 2 of 2 pass: 48.7 mW, drop 1.17% (VDD) and 0.78%
  (VSS), both at ``clkbuf_4_1_0__16779_``; the figure went to
  ``runs/signoff.csv``.

- ``--only placement,lvs,routing,drc`` (-j 8, 42 min): placement 4 of 4, lvs
  7 of 7 and routing 6 of 6 pass; DRC is open on the tool row alone, with
  2,520 M4.W.3 markers as in top-11.

The whole sign-off run on top-12
--------------------------------

``signoff run signoff/rri_top.toml -j 8 --record`` on this layout (scripts of
commit db9ddff, signoff 1.6d) took 2 h 40 min, alone on the machine. Its
check lines::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 65 s
    PASS  structure    6 of 6 items passed, 67 s
    PASS  design       14 of 14 items passed, 95 s
    PASS  equiv        6 of 6 items passed, 110 s
    PASS  rtl          6 of 6 items passed, 112 s
    PASS  bench        17 of 17 items passed, 121 s
    PASS  coverage     3 of 3 items passed, 122 s
    N/A   antenna      the kit has no antenna rules
    PASS  gatesim      24 of 24 items passed, 278 s
    PASS  mutants      2 of 2 items passed, 550 s
    PASS  placement    4 of 4 items passed, 743 s
    PASS  crossings    10 of 10 items passed, 1042 s
    PASS  lvs          7 of 7 items passed, 2217 s
    PASS  grid         7 of 7 items passed, 2436 s
    OPEN  drc          3 of 4 items passed, 2686 s
            fail rule/M4.W.3: 2520 of 'M4 vertical width may not be an even
            integer multiple of its minimum width' ... [open: tool: ...]
    PASS  power        4 of 4 items passed, 2755 s
    PASS  macros       11 of 11 items passed, 3466 s
    PASS  parasitics   3 of 3 items passed, 3788 s
    PASS  electrical   25 of 25 items passed, 3790 s
    PASS  corners      17 of 17 items passed, 3790 s
    PASS  slack        72 of 72 items passed, 3791 s
    PASS  ir           2 of 2 items passed, 4149 s
    PASS  exceptions   3 of 3 items passed, 8039 s
    PASS  clocks       38 of 38 items passed, 8039 s
    PASS  constrained  33 of 33 items passed, 8040 s
    PASS  sdc          40 of 40 items passed, 8051 s
    PASS  routing      6 of 6 items passed, 8642 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN rri_top-func (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record

Worst slack +34.9 ps setup (func, SS, ``u_egress.u_direction0``'s booking
line to its drain flag) and +6.1 ps hold (FF, shift, as in top-11), 326.2 mW,
drop 1.66% (VDD, 11.7 mV at ``clkbuf_4_1_0__16779_``) and 1.54% (VSS, 10.8 mV
at ``u_stop3``'s supply pins). Port skew at ``clk`` reads 19.3 ps against
45.45 ps at SS. The figures went to ``runs/signoff.csv``; against top-11 only
the cell area (6,060 um2) and the power (326.157 mW) moved.

The DRC tool row was tried again with signoff 1.6d: 2,520 M4.W.3 markers, in
the same 485 of 2,425 windows as in top-11, and all 2,520 lie inside one of
the partitions' 160 register-file macro outlines (none at the top's ten, none
elsewhere; counted against the placements in both DEFs). No other rule was
judged broken in the windows drawn; the other windows were not checked.

Together with the shift variant above (power 5 of 5, ir 2 of 2), this is the
top's sign-off in all four modes at SS, TT and FF with both power variants.
The verdict is SIGNOFF OPEN, not PASS: the top is not signed off while the
DRC tool row stands.

The top's worst supply drop
---------------------------

Read from the voltage files of both variants' ir checks on top-12 (every M1
pin's voltage). The worst VDD point of both variants, and of shift on VSS, is
the supply pin of one BUFx12f of the ``clk`` tree, ``clkbuf_4_1_0__16779_`` at
(629.4, 198.2): the first cell of a row segment that begins at x = 629.37 um,
east of ``u_stop3`` (east edge 627.26 um, grid halo to 627.80 um). The core's
M5 straps stand in VDD and VSS pairs every 5.4 um, and the VDD strap nearest
the row's start, at x = 629.05 um, ends 0.26 um west of the row, so that rail
has no via there; its first via is at x = 634.45 um, 5 um east. The buffer's
current runs that far on the 18 nm M1 and M2 followpins:

============================================= ============ ============
VDD, run top-12                               shift        func
============================================= ============ ============
rail at the buffer (x = 629.9 um, y = 198.45) 691.8 mV     688.3 mV
that rail's gradient, x = 629.9 to 634.1 um   1.5 mV/um    2.0 mV/um
the rails above and below, at x = 630.0 um    699.4 mV     698.9 mV
mean drop over the die                        0.42 mV      1.62 mV
worst drop                                    8.18 mV      11.65 mV
worst drop off that rail end                  4.46 mV      11.11 mV
============================================= ============ ============

So the worst point is a rail end, not the mesh. In the functional variant the
next points are the partitions' supply pin midpoints, where sign-off feeds
each partition's whole current (``u_stop0`` 1.59%, the others 1.56% to
1.57%), so the rail end adds 0.07 points; in shift, with 8.6 mW a
partition, it makes the figure: 1.17%, where the worst point elsewhere
reads 0.64% (4.46 mV at (755.8, 136.35) in the egress rows), as the whole die
did in top-08. Whether top-08's tree had no buffer on that row end was not
checked. A fix, not made: start the rows beside a partition on an M5 strap
pair, or keep clock buffers off the first 5 um of such rows.

Weaknesses
----------

- The lines' parasitics in the shift balance are a model: one resistance and
  one capacitance a micron, taken from one extracted section, over the
  Manhattan length. The leads above (27.6 to 35.6 ps against the 30 ps aimed
  at) show its precision.
- The hold ECO repairs the credit and scan inputs against a 40 ps lead that
  sign-off, which reads the constraints' 25 ps, does not check; flat timing
  does.
- A change of the shift constraints alone moved the placement and cost the
  flat D2D outputs 37.8 ps of setup (trial top-11g). The flat func setup
  margin of +17.5 ps holds for this placement, not for any.
