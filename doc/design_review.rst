Nairobi-RRI design review
=========================

The plan was reviewed before any design work by people who had no part in it.
They worked concrete cases through it (area and pin counts against the
floorplan, budgets across boundaries and corners, the clock and power plans
and the design's own hazards) and reported only faults they could show. Each
fault was checked against the plan and the platform files before the plan was
changed. Findings 1 to 13 come from that review with its severities. Cases S1
to S4 come from a second review of the revised plan, with our severities, and
S5 was found by the testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - After a credit stall parks about 60 replies, giving credits to the
       overflow queue first either opens one slot a cycle, so the port falls
       from four replies a cycle to one and the queue stays full, or leaves no
       lane cycle free of a ring arrival, so the parked replies never leave.
     - high
     - The drain is booked 12 cycles ahead like any other sink. One slot a
       cycle goes back closed on a lane with a free credit, and that lane's
       D2D register is booked for the queue's head (the interface
       specification, section Egress).
     - bench run test=overflow_drain
   * - 2
     - Booking at send time holds a credit about 15 cycles plus the
       receiver's latency. A receiver with 8 credits a lane gives 8/15 of a
       reply a lane a cycle, 4.3 in all instead of 8.
     - medium
     - The interface specification states the least credit count and why, and
       the testbench's receiver grants exactly that count.
     - bench run test=workload, ``FIGURE egress_replies_per_kcycle`` against
       the goal
   * - 3
     - The lane map "slice 0 lanes 0 and 1, slice 1 lanes 2 and 3" gives two
       writers a bank at ``LANES`` = 2 and is undefined at 3.
     - low
     - Slice 0 takes lanes 0 to ceil(``LANES``/2) - 1 and slice 1 the rest.
     - make check-lanes
   * - 4
     - A divided phase always rests high on some phase when ``test_clk``
       stops. Raising ``scan_en`` after capture then gives a rising edge to
       the flops of two phases while ``scan_en`` is still spreading, so bits
       are lost and duplicated in the chains. No timing check sees it.
     - high
     - Each phase is a clock gate on ``test_clk`` enabled by a one-hot counter
       bit, so it rests low. The tester changes ``scan_en`` only with every
       clock stopped low.
     - scan shift simulation through every chain across a capture, on the
       final netlist, and bench run test=shift
   * - 5
     - The shift-clock generator is reset only while ``test_mode`` is low,
       when ``test_clk`` never runs, so its flops start unknown. The phases
       are X, or a one-hot counter sticks at 0000 or 1010.
     - medium
     - Its flops take an asynchronous clear from ``test_mode`` low. The
       interface specification states which ``test_clk`` edge gives the
       first ``shift_clk0`` pulse.
     - make check-xprop, and the scan shift simulation
   * - 6
     - ``rst_n`` alone in mid-traffic restarts the credit counters at the full
       count while the receiver still holds replies. With 8 credits returned
       during the reset and ignored, and 8 after it, the egress counts 24
       credits for 16 places.
     - medium
     - ``rst_n`` must also reset the D2D receivers (the integration notes),
       and the testbench's receiver resets with it.
     - bench run test=reset_func
   * - 7
     - Sign-off adds ``macro_mw`` to the macro's own Liberty power. The view
       gives 1.345 pJ per edge on two clock pins, about 6 mW at 1.1 GHz, so
       each macro counts about 7 mW instead of 1.0, and about 1.3 mW in shift
       instead of 0.05.
     - high
     - Sign-off reads a run-time copy of the macro Liberty without power
       groups, with timing unchanged, and ``macro_mw`` sets 1.0 and 0.05 mW.
     - sign-off power report, 1.0 mW (func) and 0.05 mW (shift) a macro
   * - 8
     - Balancing the top's flops to the partition pins (about 280 ps) while
       the partitions' flops sit near 600 ps gives 320 ps of flat skew and
       about -290 ps of hold from C2 into P0.
     - high
     - The top balances its flops and SRAM pins to the partitions' register
       arrival, within 30 ps (the specification, section Clocks).
     - flat insertion and skew script, and flat timing at FF
   * - 9
     - With the clock muxes in the west strip, ``clk`` runs from the north
       centre about 490 um west and then 590 um east to P3. That is about
       430 ps before the partition, and P3's flops land near 750 ps against
       650.
     - medium
     - A mux at each clock root, beside each partition's clock pins and at
       each top phase group. ``clk`` spreads from the centre, and only the
       phases travel from the west.
     - clock report after the first tree, and the flat insertion script
   * - 10
     - The cell ceilings in the sign-off limits are twice each estimate
       (144,000 and 72,000), above the 110,000 cells that sign-off fits in
       one level.
     - medium
     - None. Synthesis settings alone move the count by half, so the ceiling
       stays at twice the estimate. The fit is watched at the first
       synthesis, where ``LANES`` is set from the real count.
     - cell count at the first synthesis of each level
   * - 11
     - "Bumps on a 50 um grid for each rail" is a 35 um combined pitch. On one
       50 um array the rails alternate and each rail sits on a 70.7 um
       checkerboard, which roughly doubles the area each bump feeds.
     - medium
     - One 50 um array with the rails alternating, and sign-off's power
       sources follow it.
     - top sign-off IR drop with those sources
   * - 12
     - The suggested macro rows do not fit. Ten rotated rows of four take
       84 um plus five pin bands of 14 um against 116 um, and rows flush with
       a side edge block 84 um of M4 pin places, raising the ring-pin fill
       from 62% to 77%.
     - low
     - No fixed arrangement. The specification, section Floorplan, states
       what the trial placement must hold and recomputes the edge fill.
     - trial placement of rri_stop, and make check-floorplan
   * - 13
     - In shift both partition clock pins carry the same phase, so a small
       ``rr_clk`` tree (about 80 ps against 320) adds about 240 ps of skew on
       one clock.
     - low
     - The ``rr_clk`` tree is balanced to the ``clk`` tree, and chains are
       ordered by measured arrival.
     - partition clock report in shift mode
   * - S1
     - Lanes 1 to 3 are stalled and lane 0 returns credits. Each cycle one
       slot of lanes 1 to 3 opens against the overflow write port, the drain
       takes every lane-0 credit and every lane-0 slot returns closed. A stop
       may mark only a full slot, so the lane-0 heads wait forever and no
       reservation can reopen the lane.
     - high
     - A stop may also mark an empty closed slot, and held slots book a
       credit before the drain (the interface specification, sections Ring
       rules and Egress).
     - bench run test=reservation, and bench run test=overflow_drain
   * - S2
     - A register-ring reset in mid-frame drops beat 0 in the last reset
       cycle, and every later frame is read one beat off.
     - high
     - Each node restarts its beat count whenever ``valid`` is low, frames are
       separated by an idle cycle, and the first frame waits after
       ``rr_rst_n`` (the interface specification, sections Register ring and
       Resets).
     - bench run test=reset_rr, and bench run test=reset_sweep
   * - S3
     - The effect of a lane enable is undefined, and one natural reading
       strands replies. A held slot in a disabled lane is never released, and
       at ``LANES`` = 2 a disabled lane leaves a reply stuck in the input
       register.
     - medium
     - Lane enables act only on the slices' bank choice, and the arbiters and
       the egress keep serving a disabled lane. A write that would leave a
       slice without an enabled lane in a direction is ignored (the interface
       specification, section Registers).
     - bench run test=lane_enable, and make check-lanes
   * - S4
     - After ``rst_n`` alone the ring can run with settings that differ from
       the registers, because the ``clk`` copies reset to their defaults and a
       write made during ``rst_n`` is lost.
     - medium
     - Settings live in ``rr_clk`` registers and survive ``rst_n``. The
       ``clk`` side holds ``ready`` low until a handshake round that started
       after the reset ended has completed, and a write during ``rst_n`` is
       applied by the first round that starts after the reset ends, before
       ``ready`` rises (the interface specification, sections Clock
       crossings and Resets).
     - bench run test=reset_func, and bench run test=reset_sweep
   * - S5
     - A settings round can be out when ``rst_n`` ends, carrying the word
       taken before a ``LANE_ENABLE`` write that landed shortly before or
       during the reset. The ``clk`` side applies that round first, so
       ``ready`` rises with the old enables and the first replies go to
       lanes that are now disabled. The bench found this case.
     - medium
     - The ``clk`` side drops the round whose request was already out when
       the reset ended, and applies the first round whose request it saw
       low after the reset. Ready then rises at most one round later, still
       inside the specification's bound of 32 ``rr_clk`` cycles.
     - bench run test=lane_enable, and bench run test=reset_sweep
