Release 1.0: make signoff from a clean checkout
================================================

Run release-1.0 is the release run of commit f915156: one
``make -k -j 3 signoff SIGNOFF_ARGS=--record SIGNOFF_LOCK=<lock file>``
from a clean checkout, with ``build/`` a link to an empty folder, started on
26 December 2026 at 10:58 and ended at 14:45 (3 h 47 min, make's exit status 0). It built both levels
from synthesis to GDS and the hand-off views, ran the sign-off command
(signoff 1.6d) on each level in both power variants, and then every own
script. Nothing was taken from an earlier build.

Two earlier starts of the same run, on commits of the same flow scripts, were
stopped within half an hour and are not the release run. The first found
that ``make signoff`` could not start from a clean checkout: nothing made
the final stage's DEF, netlist and parasitics, nor the partition's shift
report. The second, with rules for those, started the netlist simulations
and the flow gate before the layouts existed, and the top's shift variant
before the partition's whole run had written the report it reads (its power
and IR checks ended in errors on the missing file). Commit f915156 orders
both when ``signoff`` is a goal.

What was rebuilt
----------------

Every layout file equals that of runs stop-11 and top-14, byte for byte,
except the streams:

=============== ======================== ======================== ==========
file            ``rri_stop``             ``rri_top``              earlier
=============== ======================== ======================== ==========
final.def       ``296949c38b587c8f``     ``aa73804451941c86``     the same
final.v         ``f01236943c48295a``     ``3211cd0fadd2d4fc``     the same
final.spef      ``e7654c79ef8c1a75``     ``cc3f1905c32bc4cd``     the same
final.gds       ``99ef916c65080e35``     ``e10a94705b7da294``     see below
=============== ======================== ======================== ==========

The partition's timing views at SS, TT and FF and its abstract have the
sha256 that the top-14 sign-off report lists as its inputs. The two streams
equal those of the clean CI rebuilds of record "rri_top 14: whole sign-off
and a clean rebuild", written without time stamps. The streams that runs
stop-11 and top-14 judged (``76d223c0``, ``c7c43ee4``) carry time stamps.
Compared record by record, with the time stamps of BGNLIB and each BGNSTR
record left out, the partition's judged stream equals this one in all
14,599,097 records (that record) and the top's in all 39,004,987 records, of
which 204 hold time stamps. The same comparison, run on a copy of the top's stream
with one bit of one XY record flipped, reports the difference at that
record. This run is the first sign-off of the time-stamp-free streams.

Sign-off
--------

The four runs, in the order that make kept (the lock held the two whole runs
apart; the variants and own scripts ran beside them):

====================== =========== ===========================================
run                    time        verdict
====================== =========== ===========================================
``rri_stop`` shift     10 min      SIGNOFF PARTIAL: power and ir pass
``rri_stop`` whole     76 min      SIGNOFF PASS rri_stop-func: 28 passed
``rri_top`` shift      24 min      SIGNOFF PARTIAL: power and ir pass
``rri_top`` whole      147 min     SIGNOFF OPEN rri_top-func: 28 passed,
                                   open: drc
====================== =========== ===========================================

The partition::

    SIGNOFF PASS rri_stop-func: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

        setup/func/SS   0.023462 ns, ring_in_valid[4] to
                        g_lane[4].u_arbiter.slot_valid[8]
        hold/func/FF    0.008114 ns
        drop/VDD        0.406 % (at most 0.6), 2.84 mV at clkbuf_leaf_38_sram_clock
        drop/VSS        0.36829 % (at most 0.6)
        die_area_um2    32361 (at most 32400)

Compared item by item with the report of run stop-11 (the run again with the
locked outline goals), the only differences are the RTL simulation time
(5.0 s against 3.4 s), the paths of the report folders, and the input hash
of the partition's stream, now without time stamps. Power is 69.385 mW. The
shift variant gives 8.556 mW and drops of 0.074% and 0.066%, as before.

The top::

    SIGNOFF OPEN rri_top-func (not signed off): 28 passed; open: drc; not
    applicable: frozen, antenna, rebuilt, faults, record

        setup/func/SS   0.034338 ns
        hold/func/FF    0.005993 ns, slice0_valid to u_stop0/slice0_valid
        drop/VDD        1.5873 % (at most 1.8), 11.1 mV at u_stop0
        drop/VSS        1.5399 % (at most 1.8), 10.8 mV at u_stop3
        levels          rri_stop build/signoff/rri_stop/report.json says PASS
        drc             fail rule/M4.W.3: 2784 [open: tool: ...]

Compared item by item with the report of run top-14, the only differences
are the RTL simulation time (3.5 s against 3.1 s), the paths of the report
folders, and the input hashes of the two streams and of the partition's
report, each now from this run. Power is 325.07 mW. The shift variant gives
48.84 mW and drops of 0.43% and 0.40%, as before.

The DRC row is the tool row of the earlier runs: the deck drew 485 of the
top's 2,425 windows and found 2,784 M4.W.3 markers. Each was placed against
the macro outlines of the rebuilt final DEF files: all 2,784 lie inside one
of the 160 register-file macros of the partitions, none inside the top's
ten and none elsewhere. The partition's own DRC, which draws those macros'
pins, passed in this run (3 of 3 items, 69 of 345 windows drawn).

The sign-off command rewrote ``runs/signoff.csv`` with the figures of the
four runs; they equal the committed ones, so the file did not change.

Own scripts
-----------

Each ran on the rebuilt final databases, after both final stages:

================================ ===========================================
script                           result
================================ ===========================================
``equiv-rri_stop``,              both final netlists proved equal to the RTL
``equiv-rri_top``                (scan held off)
``check-floorplan``              11 passed, 0 failed (outline 1.500,
                                 utilization 62.5% by the plan's count)
``check-flow-rri_stop``          passed: setup +21.2 ps SS, hold +10.8 ps FF,
                                 0 unrouted nets, 0 router markers
``check-flow-rri_top``           passed: setup +31.3 ps SS, hold +5.5 ps FF,
                                 0 unrouted nets, 0 router markers; the
                                 reset synchronizers' first stages and the
                                 phase gates' enables unconstrained, as
                                 listed in signoff/pending
``check-cells-rri_stop``         hold buffers 5.64%, SLVT 0%, utilization
                                 69.2% (reported)
``check-cells-rri_top``          hold buffers 2.93%, SLVT 0%
``check-scan``                   32 chains of 1,926 to 2,164 elements, 0
                                 phase changes, phases +5.6%, +5.6%, -5.4%,
                                 -5.9% of a quarter
``gatesim``                      scan: 32 chains flushed across a capture;
                                 BIST passes from three start states and
                                 reports both planted faults
``flat-timing``                  PASS: setup and hold in all four modes at SS
                                 and FF
``flat-clocks``                  PASS: insertion 610.4 ps (``clk``),
                                 676.1 ps (``test_clk``), partitions' lead
                                 in shift -0.2 to 38.0 ps (bound 40)
``handoff``                      both levels' views gathered, top pins
                                 checked (4 of 4), manifest written
================================ ===========================================

These are the figures of run top-14's own checks, unchanged.

A CI run
--------

``.ci/run`` from another clean checkout of f915156, with an empty HOME and
the locked limits beside it, ended 26 passed, 0 failed in 59 minutes, while
the partition's whole run went on. Its final DEF and GDS files equal the
release run's at both levels.

Picture: runs/pictures/top-14-final.png, of the same layout.

What was not run
----------------

- DRC outside the windows that the deck draws was not checked, at either
  level.
- The Murphi models (``make model``) are not part of ``make signoff`` and
  were not run again.
