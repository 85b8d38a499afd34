rri_top 09: timing views with the scan outputs
==============================================

The whole sign-off of run top-08 failed its constrained check on the 32
``scan_out`` ports: no output delay outside shift, and no timed path to them
in any mode. This run gives the partition's timing views the arcs to its scan
outputs and rebuilds the top on them. The RTL (commit 44e79d5), the
partition's layout (run stop-11) and every layout script are unchanged.

Cause
-----

Each ``scan_out`` port of the top is driven by a partition's ``scan_out`` pin,
whose chain ends on a scan flop and passes the partition's gate with
``scan_en``. The partition's views were written from its functional
constraints, which hold ``scan_en`` at 0, so the gate's output was constant
there and ``write_timing_model`` gave the pins no arc. The top then had no
path to its ``scan_out`` ports in shift, and outside shift the ports were
neither constant (a view carries no logic function) nor given an output
delay.

Fix
---

- The views take constraints of their own: the functional ones with
  ``scan_en`` free and the scan outputs given the ring ports' output delay.
  Each scan output now has a clock-to-output arc, from ``clk`` for chains 0 to
  6 and from ``rr_clk`` for chain 7, 503 to 808 ps at SS. The scan inputs stay
  held low: a view has no logic function, so a check at a scan input would
  also hold in the modes where ``scan_en`` deselects it, and the chain's
  entry from the top into a partition would be timed at 909 ps (a trial read
  -643 ps there in func). Flat timing in shift times that entry. Apart from the
  new arcs, and the ``scan_en`` checks, the three views are unchanged.
- Outside shift, where the partitions stand as blocks, the top holds the
  partitions' ``scan_out`` pins at 0, the constant that their ``scan_en``
  gates give and that flat timing derives from the netlist. The layout mode
  leaves ``scan_en`` free.
- The top's hand-off views are written the same way and now carry
  ``scan_out`` arcs.
- The views' constraints are kept out of the layout stages' inputs, so the
  partition's layout and sign-off stand.

On the layout of run top-08 the new views closed the constrained endpoints at
once: the layout gate's unconstrained endpoints fell from 42 to 10 in func and
from 34 to 2 in shift (reset synchronizer first stages and the idle shift-clock
generator, listed), with slack unchanged, and shift hold at the scan outputs
had 133 ps or more at FF.

Rebuild
-------

``make gds-rri_top`` rebuilt the top from synthesis on four threads in five
minutes. Synthesis and the first four stages came out identical to top-08; the
placement differs, since the shift scene now times the scan outputs, and the
final top has 45,731 cells (44,539 in top-08).

============================================================= ===================== =====================
item                                                          top-09                top-08
============================================================= ===================== =====================
layout gate setup, SS, every mode but shift                   +26.3 ps              +27.7 ps
layout gate hold, FF                                          +12.6 ps              +10.1 ps
global-route overflow, router markers                         40 edges, 0           19 edges, 0
hold ECO buffers                                              1,118                 about 1,100
hold buffers, SLVT                                            4.34%, 0%             4.50%, 0%
flat insertion from ``clk``, skew, top to partition balance   611.6, 79.5, 9.7 ps   615.1, 88.8, 16.8 ps
flat insertion from ``test_clk`` (limit 765 ps)               **781.9 ps**          754.1 ps
flat setup func, shift                                        +9.3, +71.5 ps        +12.1, +76.7 ps
flat hold func FF, shift SS, shift FF                         +14.3, +21.2, +4.6 ps +12.9, +22.2, +8.8 ps
scan chains and phases, scan and BIST simulation, equivalence pass                  pass
============================================================= ===================== =====================

Sign-off
--------

``signoff run signoff/rri_top.toml -j 6 --record`` on this layout (commit
b8db612, which adds only an open item to 967e0a8) took 2 h 28 min, from
06:53. Its check lines, with the cumulative time at which each ended:

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 58 s
    PASS  structure    6 of 6 items passed, 60 s
    PASS  design       14 of 14 items passed, 72 s
    PASS  rtl          6 of 6 items passed, 99 s
    PASS  bench        17 of 17 items passed, 109 s
    PASS  equiv        6 of 6 items passed, 114 s
    N/A   antenna      the kit has no antenna rules
    PASS  coverage     3 of 3 items passed, 210 s
    PASS  placement    4 of 4 items passed, 240 s
    PASS  gatesim      24 of 24 items passed, 286 s
    PASS  mutants      2 of 2 items passed, 786 s
    PASS  lvs          7 of 7 items passed, 1623 s
    PASS  power        4 of 4 items passed, 2435 s
    PASS  crossings    10 of 10 items passed, 2818 s
    OPEN  drc          3 of 4 items passed, 2869 s
    PASS  grid         7 of 7 items passed, 3205 s
    PASS  parasitics   3 of 3 items passed, 3726 s
    PASS  electrical   25 of 25 items passed, 3730 s
    PASS  slack        72 of 72 items passed, 3731 s
    PASS  corners      17 of 17 items passed, 3731 s
    PASS  macros       11 of 11 items passed, 5040 s
    PASS  ir           2 of 2 items passed, 5384 s
    PASS  exceptions   3 of 3 items passed, 8381 s
    PASS  clocks       38 of 38 items passed, 8382 s
    PASS  constrained  33 of 33 items passed, 8383 s
    PASS  sdc          40 of 40 items passed, 8394 s
    PASS  routing      6 of 6 items passed, 8887 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN rri_top-func (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record

Worst setup +26.8 ps (SS) and hold +10.6 ps (FF) over the four modes, 326.1 mW, drop 1.63%
(VDD, at a clock buffer of group 1) and 1.54% (VSS) against 1.8%. The
constrained check, which failed on the 32 ``scan_out`` ports in top-08,
passes 33 of 33 items. DRC stays open on the tool row: 2,460 M4.W.3 markers,
every one inside one of the 160 register-file macros of the partitions (none
at the top's own ten), counted against the placements in both DEFs. The run
wrote the top's 15 figures to ``runs/signoff.csv``.

The shift variant (``-D variant=shift --only power,ir --record``) read
48.6 mW, as in top-08, but a drop of 1.13% (VDD) and 0.74% (VSS) against
0.64% and 0.59% there. The worst point of both variants on VDD, and of shift
on VSS, is one clock buffer, ``clkbuf_4_1_0__16779_`` at (629.9, 198.45): at
the west end of the egress rows, right beside ``u_stop3``'s east edge and
next to two of the SRAM clock tap buffers. Both figures are within the 1.8%
limit. Why that point reads higher than in top-08 was not analysed.

The miss: test_clk insertion
----------------------------

The latest flop from ``test_clk`` is a D2D output word register of egress
group 1, behind its lane's clock gate. The tree that the tree builder made
behind group 1's mux came out one buffer level deeper than in top-08: 271 ps
from the mux output to that flop, against 237 ps. The phase line from the
generator in the west strip to group 1's root at the east end runs 840 um,
and with the phase gate and the mux it takes 507 ps. In the tree stage's own
estimate, group 1's mean arrival in shift rose from 783 to 816 ps.

What we measured on the routed database of this run, changing one kind of
cell at a time in the timer (arrival at group 1's mux output in shift):

======================================================== =========================
change                                                   arrival
======================================================== =========================
as built (BUFx12f repeaters, ICGx1 phase gates)          1757.2 ps
repeaters BUFx16f, BUFx24                                1781.9, 1829.6 ps
repeaters BUFx12, BUFx10, BUFx8                          1838.5, 1821.3, 1870.9 ps
phase gates ICGx2, ICGx4, ICGx8DC (LVT)                  1750.3, 1747.6, 1745.3 ps
the mux as AO22x2 instead of OA222x2 (cell alone, 10 fF) about 8 ps less
======================================================== =========================

The repeater cell is the right one and the gate and mux give little. The
line's extracted wire has 13.6 ohm per um, so it runs mostly on M6 and M7,
and a first-order estimate for that resistance (BUFx12f's own delay of about
24 ps against the wire's resistance and capacitance) puts its best spacing
near 170 um, not the 100 um that the stage uses; the stage's estimate prices
clock wire at M5's 19.3 ohm per um.

Trial top-10a took the repeater pitch to 160 um and changed nothing else:
test_clk insertion 758.9 ps (pass), skew 82.9 ps, flat shift hold +8.8 ps at
FF, but flat func setup -4.9 ps at the D2D credit input registers of egress
direction 1, which the tree clocked 48 ps before the clock's mean arrival
(nominal, 497 against 545 ps). Trial top-10b kept the functional trunks at
100 um and spaced only the phase lines at 160 um: test_clk insertion 777.0 ps,
flat func setup +11.7 ps, but flat shift hold -8.0 ps at FF at the D2D credit
registers of direction 0. Neither trial was kept: the pitch moved the
insertion by 5 to 23 ps, while the trees that the tree builder made behind
the roots moved the port registers by as much from run to run.

The D2D ports bind in both runs. Their budgets count from the mean register
arrival, and flat timing puts the 5% derates on about 540 ps of clock on each
side. In this run the D2D outputs keep +9.3 ps, launched from word registers
behind their lane gates; in top-10a the tree clocked the credit registers
48 ps before the mean and the credit inputs missed.

The insertion miss is not a matter of a few late registers. In the top's own
timing of this run (func, SS), egress group 1's word registers sit at 550 to
574 ps from ``clk`` and the egress as a whole at 563 ps on average, and the
latest of them reads 781.9 ps from ``test_clk`` flat: the shift path to that
group is about 210 ps longer than its functional path, so with the
functional balance the whole group stands within about 20 ps of the limit.
The levers are that difference (a faster phase line to the east groups) and
the groups' functional target: they aim 10 ps ahead of the partitions'
register mean, where the specification allows 30. Trial top-10c set that
lead to 25 ps and changed nothing else: the flat balance between the top's
registers and the partitions' read 34.3 ps (limit 30) and the test_clk
insertion 787.7 ps, since the trees behind the roots came out different
again and moved more than the lead. It was not kept. Any faster line must also
be balanced on extracted wires, since the tree stage's estimate does not see
a wider rule, and the partitions' 30 ps lead over their groups in shift
guards the chains' entry into them.
