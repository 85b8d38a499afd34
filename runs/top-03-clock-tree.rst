rri_top clock tree (top-03)
===========================

The top has 13 clock roots: a ``clock_mux`` above each partition's ``clk`` and
``rr_clk`` pins, one for each of the four phase groups, and one for the
register-ring node of group 3. The partitions enter as sinks whose insertion
comes from the ``max_clock_tree_path`` arcs of their views (about 235 ps on
``clk`` and 280 ps on ``rr_clk`` at SS).

Trials
------

We first let the tree builder do everything from the placed database. Every
trial started from the same placement; figures are the builder's own report
(CTS-0901) and, for the last rows, the mean arrival of each root's registers
with the partitions counted by pin arrival plus view insertion, at SS on
placement wires.

======================================  ==================  ==================================
trial                                   clk latency (ps)    outcome
======================================  ==================  ==================================
both modes loaded                       197 to 802          test_clk 569 to 1,189, padding
                                                            chains 32 buffers deep
layout mode only, clock on M2 to M7     155 to 642          roots 540 to 705 with the views
layout mode only, clock on M5 to M7     167 to 603          roots 495 to 657
as above, ``-no_insertion_delay``       269 to 878          gated branches unbalanced
own trunks and delays (kept)            --                  roots 512 to 568, see below
======================================  ==================  ==================================

The builder balances the whole clock from the port. It delayed the roots near
the port to match the farthest one and spaced its buffers about 40 um apart
over the long runs, at close to 1 ps a micron::

    clkbuf_3_1__f_clk/Y   (BUFx4)     134.0
    clkbuf_leaf_0_clk/Y   (BUFx4)     162.7
    u_clock_mux_group2._03_/Y         225.5   <- 46 um from the port

Fix
---

- The builder now builds only the trees behind the roots. The trunk from each
  port to each root is a repeater line of its own (BUFx12f every 100 um, about
  0.4 ps a micron), along the north strip.
- Each root is then delayed ahead of its mux, on the functional input alone,
  until the mean arrival at its registers is within half a delay buffer of the
  latest root. In shift the phase lines get delays of their own, so the
  registers of partition k and group k see each phase edge together.
- In shift the partitions' roots are balanced 40 ps ahead of their groups'.
  Their 2,568 slice inputs are timed from the group's mean arrival over clock
  paths that part about 450 ps before the registers, and the 5% derates there
  cost two hold buffers a bit (12.7% of cell area before, 7.7% after).
- The SRAM clock pins of the overflow queues are hung on their group's tree
  after it is built, each by a BUFx6f, aiming 30 ps ahead of the registers.

Result (run top-03, ``make cts-rri_top``)
------------------------------------------

Arrival at SS on placement wires, partitions by pin arrival and view
insertion, from ``build/rri_top/reports/6_cts_summary.txt``. The first column
is the first pass with the partition lead; the second is the tree stage of the
layout that was routed and signed off (top-04, top-05), after the grid and
floorplan changes of top-04 moved the placement::

    u_clock_mux_stop0_clk            1   525.0  525.0  525.0
    u_clock_mux_group2             926   534.4  597.2  563.4
    u_clock_mux_group3             695   533.5  603.2  542.5
    SRAM clock pins 10: 481.7 to 612.3 ps
    clk: 519.8 to 603.2 ps, spread 83.4 ps

==============================  ============  ==============  ==============
figure                          target        first pass      signed off
==============================  ============  ==============  ==============
clk insertion, view based       650 ps        512 to 568 ps   520 to 603 ps
rr_clk insertion, view based    --            619 to 644 ps   620 to 647 ps
shift insertion from test_clk   765 ps        760 to 800 ps   780 to 850 ps
clk spread                      120 ps        56 ps           83 ps
hold buffers                    under 7%      6.50%           7.51%
SLVT cells                      at most 32%   0%              0%
setup WNS, all four scenes      0             +5.2 ps         -92.8 ps
hold WNS, all four scenes       0             +9.2 ps         +2.3 ps
==============================  ============  ==============  ==============

The setup miss of the signed-off pass is the reset of the closing registers
(``u_reset_sync_clk.stage`` to ``u_closing``), which repair on the global
routes closed (+12.3 ps there, +46.8 ps final).

Open
----

- The partition's views were written without wires (the abstract step
  extracted but timed without reading the result back), so their
  ``clk`` insertion reads about 235 ps where its own extracted layout gives
  294 to 334 ps at the registers and 226 to 390 ps at the SRAM pins. Flat, the
  partitions' registers are therefore about 80 ps later than the top's. The
  tree follows the views, so it rebalances by itself once they are rebuilt.
- Shift insertion from ``test_clk`` is over its 765 ps budget by up to about
  85 ps with the views, and more flat. The generator was placed at the north
  centre, so ``test_clk`` runs 400 um to it and the phases up to 420 um on.
- The SRAM clock pins spread over up to 130 ps, wider than planned, and some
  land after their registers.
- Flat insertion and skew were not measured by a script of our own.
