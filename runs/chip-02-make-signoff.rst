make signoff from a clean checkout, with every sign-off input made
==================================================================

Run chip-02 is one ``make -k -j 3 signoff`` from a clean checkout of commit
9ef1ac6, with ``build/`` an empty folder, an empty HOME and no lock, started
on 28 December 2026 at 01:42 and ended at 06:32 (4 h 50 min, make's exit
status 0). It built both levels from synthesis to GDS and the hand-off
views, ran the sign-off command (signoff 1.6d) on each level in both power
variants, and then every own script. Nothing was taken from an earlier
build. The machine had 15 cores and 47 GB.

Why it was run
--------------

A clean ``make signoff`` of commit 564af79 failed every check of the top's
whole run that loads the partition's timing views (crossings, power,
corners, parasitics, slack, clocks, electrical, sdc, constrained,
exceptions, size and both netlist simulations of gatesim), each on "there is
no file build/rri_stop/rri_stop_TT.lib". The top's configuration names the
partition's view at the typical corner beside the slow and fast ones, but
the top's sign-off rule named only the top's stream, feed points and macro
Liberty. The slow and fast views came in through the top's layout, which
reads them; the typical view was made only by the hand-off and by CI's flow
target. ``make -n signoff`` on commit 564af79 lists the top's whole run at
line 203 and the typical view's rule at line 335, under the hand-off, so a
serial make reaches the run first; the release run of commit f915156 got the
view from the hand-off only because ``-j 3`` started that earlier. The same
rule lacked the partition's whole-run report, which the levels check reads
and which only the order rule of ``make signoff`` provided.

Commit 9ef1ac6 makes the top's rule name every file under ``build/`` that
its configuration names: the top's netlist, DEF and stream, the feed points,
the macro Liberty, the partition's abstract, stream and views at SS, TT and
FF, and, as an order-only prerequisite, the partition's whole-run report,
made by the partition's whole run where it is missing and, when
``signoff`` is a goal, by that run in any case. ``make -n signoff`` on it
lists the typical view at line 202, before the top's whole run at line 208.

Commit 50e2b71 adds ``make check-signoff-inputs`` to CI: for each sign-off
run it reads the configuration and its included files, collects every path
under ``build/``, and fails on each that the rule's prerequisite tree
(``make -n -B``) does not hold. On commit 564af79 it fails on the typical
view and the partition's report; on 9ef1ac6 it passes 4, 4, 12 and 2 (the
top's shift variant: its included files) files. Its three bad inputs (a
view that no rule makes, a wildcard path, a variable without value) fail
with their own messages.

What was rebuilt
----------------

Every layout file equals that of runs stop-12 and top-16. The streams are
those that the sign-off runs of stop-12 and top-16 judged:

=============== ======================== ========================
file            ``rri_stop``             ``rri_top``
=============== ======================== ========================
final.def       ``c9c541604ced6301``     ``a4e3c41658819801``
final.v         ``78408e574c7dfb7c``     ``38af5b25152c0c0a``
final.spef      ``77904e187b44894f``     ``1e8e0d175d2db957``
final.gds       ``abd47e06a9603ec3``     ``f529526f89b7ace5``
=============== ======================== ========================

The partition's views: SS ``3b9434efda253490``, TT ``61d44b32c0583db9``,
FF ``beee25973eeab19a``, abstract ``b97b8f74e0ba0d00``.

Sign-off
--------

The four runs, in the order that make kept:

====================== =========== ===========================================
run                    time        verdict
====================== =========== ===========================================
``rri_stop`` shift     12 min      SIGNOFF PARTIAL: power and ir pass
``rri_stop`` whole     87 min      SIGNOFF PASS rri_stop-func: 29 passed
``rri_top`` shift      32 min      SIGNOFF PARTIAL: power and ir pass
``rri_top`` whole      200 min     SIGNOFF OPEN rri_top-func: 29 passed,
                                   open: drc
====================== =========== ===========================================

The partition::

    SIGNOFF PASS rri_stop-func: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

with setup +4.5 ps (SS), 69.44 mW and a drop of 0.44%, as in run stop-12;
its record check (17 of 17) finds the figures within 2% of
``runs/signoff.csv``.

The top::

    SIGNOFF OPEN rri_top-func (not signed off): 29 passed; open: drc; not
    applicable: frozen, antenna, rebuilt, faults

with setup +25.7 ps (SS), hold +3.0 ps (FF), 326.36 mW, a drop of 1.59% at
VDD, the levels check reading the partition's PASS, and the DRC tool row of
run top-16 as before: 2,890 M4.W.3 markers in 485 of the 2,425 windows,
listed in ``signoff/pending``. Its record check (17 of 17) finds the figures
within 2% of ``runs/signoff.csv``. The shift variants give 49.69 mW and
0.47% at the top and 8.67 mW and 0.081% in the partition, as in runs top-16
and stop-12.

Every check that failed on commit 564af79 passes here: crossings 10 of 10,
power, corners 17 of 17, parasitics 3 of 3, slack 72 of 72, clocks, electrical
25 of 25, sdc, constrained, exceptions, size, and gatesim 24 of 24.

Own scripts
-----------

Each ran on the rebuilt final databases and gave the figures of runs
stop-12 and top-16: floorplan 11 passed, 0 failed; both final netlists
proved equal to the RTL (scan held off); hold buffers 6.22% and 2.65%, SLVT
0% at both levels; 32 chains of 1,926 to 2,164 elements, no phase change,
phases +5.6%, +5.6%, -5.4%, -5.9% of a quarter; scan chains flushed in the
netlist simulation; BIST passes from three start states and reports both
planted faults; flat timing PASS; flat clocks PASS (insertion 639.2 ps from
``clk``, 714.4 ps from ``test_clk``, skew 88.0 ps, partitions' lead in shift
40.1, 26.1, 0.8 and 19.8 ps against 50); the hand-off gathered both levels'
views, checked the top's pins and wrote its manifest.

A CI run
--------

``.ci/run`` from another clean checkout, of commit d1ef31d, with an empty
HOME and the locked limits beside it, ran beside the sign-off runs and ended
28 passed, 0 failed, the sign-off inputs check among them. Its final DEF and
GDS files equal this run's at both levels, and so does its partition view at
TT.

Picture: runs/pictures/top-16-final.png, of the same layout.

What was not run
----------------

- A serial ``make signoff`` (without ``-j``) was not run; the order it
  keeps was read from ``make -n signoff`` as above.
- DRC outside the windows that the deck draws was not checked, at either
  level.
- The Murphi models (``make model``) are not part of ``make signoff`` and
  were not run again.
