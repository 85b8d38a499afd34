rri_top first sign-off (top-05)
===============================

The first whole sign-off of the routed top (run top-04), functional power
variant, on the partition's views and GDS as they stood in this build::

    make signoff-rri_top SIGNOFF_LOCK=<lock file>
    signoff run signoff/rri_top.toml --out build/signoff/rri_top -j 4

The run took about 100 minutes, most of it in timing (four modes at three
corners, about 40 minutes) and in the DRC windows.

Results
-------

==============  ========  ===================================================
check           result    figure or first failing item
==============  ========  ===================================================
lock            pass
design          fail      ``ifndef SYNTHESIS`` in rtl/reservation_unit.sv:22
size            pass
structure       pass
equiv, rtl      fail      32 partition ``scan_in`` pins differ (mended, below)
bench           pass      17 of 17
coverage        pass
gatesim         pass      24 of 24
mutants         open      22 of 30 caught (26 needed); on the pending list
crossings       fail      29 unlisted crossings (mended, below)
grid            pass
placement       pass
power           pass      partitions counted at 0 mW (see Open)
macros          pass
ir              fail      VDD 2.23%, VSS 2.42% against 1.8%
lvs             pass      partitions traced to their pins only
drc             fail      3 markers (V4 and V5 spacing) inside P0 and P1
slack           pass      72 of 72; setup +47 ps at SS, hold +3.9 ps at FF
corners         pass
parasitics      pass
electrical      pass
==============  ========  ===================================================

Slack by mode and corner, from the ``--only timing`` run of the same layout
(``build/signoff/rri_top-timing``), which matched the whole run:

=========  ===========  ==========
mode       setup (SS)   hold (FF)
=========  ===========  ==========
func       +47.3 ps     +8.4 ps
capture    +47.3 ps     --
shift      +179.9 ps    +3.9 ps
=========  ===========  ==========

Mended after the run
--------------------

- crossings: the two reset synchronizers, the top node's request and
  acknowledge synchronizers and its held status word are now listed in
  ``signoff/rri_top.toml``, each with its reason. ``--only crossings``
  passed 10 of 10.
- equiv and rtl: after stitching, each partition's ``scan_in`` pins follow the
  top flops of its phase group instead of the scan ports. They are read only
  with ``scan_en`` high, so the comparison holds them at 0 like ``scan_en``.
  ``--only equiv,rtl`` passed 6 of 6 each.

IR drop
-------

The worst points lie among the overflow macros::

    fail drop/VDD: 2.2313 % (at most 1.8), 15.6 mV at clkbuf_10_10__f__16779_ (755.946, 147.69)
    fail drop/VSS: 2.4203 % (at most 1.8), 16.9 mV at clkbuf_leaf_44__16780_ (782.784, 98.82)

To clear the global route there, the M5 to M8 via stacks were cut to a single
row of cuts (top-04), which is the weak link now. The ten macros at 1.0 mW
each sit in about 135 x 90 um. The feed points also favour VDD: each VDD bump
covers two VDD M9 straps within its 16 um pad, each VSS bump one VSS strap.
The fix to try is more rows of cuts outside the band where the D2D wires cross
the macros, and wider M8 straps over the egress.

Open
----

- The partitions count 0 mW in this run: their own sign-off run is not in this
  build, and without it they have no power. The partition's run in its own
  worktree reports 68.6 mW under the workload, which ``signoff/rri_top-func.toml``
  now sets, so the drop with them counted was not measured.
- The shift variant (``-D variant=shift --only power,ir``) runs after the
  whole run; its result is in ``build/signoff/rri_top-shift``.
- The DRC markers lie inside P0 and P1, in the partition GDS of this build,
  whose layout still had 69 router violations. The partition's newer layout
  passes DRC on its own; the top was not streamed with it.
- levels cannot pass until the partition's run passes on the same GDS and RTL.
- The deck ran on 485 of the die's 2,425 windows.
