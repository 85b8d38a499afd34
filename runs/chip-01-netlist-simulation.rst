Netlist simulation: random starts, scan capture and the power-up reset
=====================================================================

The first whole sign-off run of the routed partition (``signoff run
signoff/rri_stop.toml``, commit 59d6f2a) failed its gate-level runs, and the
project's own scan simulation of the placed top (``make gatesim-scan``) failed
its capture check. Three causes were found and mended.

Assertions from a random start
------------------------------

Sign-off runs every bench run on the synthesized and final netlists from three
random start states and from all ones. The start from seed 2 failed every run
at time zero::

    [0] %Error: egress_direction.sv:293: Assertion failed in
        rri_top_tb.dut.u_egress.u_direction0.g_check[0].credit_within_limit

The RTL checks were disabled only while ``reset`` was unknown or high. In a
two-state start the reset synchronizer can power up low, so the checks judged
random credit counts before any reset. After that was mended, the shift run
on the final partition netlist failed ``open_matches_booking``: scan shifts
arbitrary data into the ring registers, which the egress (RTL in that run)
then receives. The checks now arm on a reset seen with ``scan_en`` low and
disarm while ``scan_en`` is high. Synthesis does not see them. With the
change, ``--only gatesim`` passed 24 of 24 runs.

Macros in shift
---------------

The scan simulation found 4,048 unknown bits after the capture, all in flops
that load macro read data. The bank logic's scan data read and wrote the
macros on every shift edge, with read-during-write and unwritten words giving
unknown data. That also contradicted the shift power budget, which counts each
macro at 0.05 mW as idle. The wrapper ``sram_1r1w_128x64`` now gates both
enables with ``scan_en``.

============================================== ============ ============
Figure (placed top, routed partition)          before       after
============================================== ============ ============
unknown bits after the capture                 4,048        2,600
of them in flops loading macro read data       4,048        2,600
chains with the second pattern intact          32 of 32     32 of 32
mode changes with a clock root high            0 of 6       0 of 6
============================================== ============ ============

The remaining unknown bits come from words that the test never wrote, read
in the capture cycle. A tester masks those flops, so the check masks them
too and fails on any other unknown bit.

Power-up reset order
--------------------

From an all-unknown start, the ``clk`` side of each settings crossing left
reset at 33.2 ns, before ``rr_rst_n`` had reached the ``rr_clk`` request flop
(35.0 ns). The synchronizer sampled an unknown request and ``slice_ready``
became unknown. On silicon, a request that powers up high could copy unknown
settings into the ``clk`` domain. The interface specification (section
Resets) now requires ``rst_n`` to stay low at power-up until ``rr_rst_n`` has
been low for 8 ``rr_clk`` cycles. The bench's start-up sequence does not yet
follow that order, so a flat memory-BIST run from an all-unknown start is not
part of ``make gatesim-mbist``.
