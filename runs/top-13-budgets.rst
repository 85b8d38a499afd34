Budgets against the layout
==========================

The constraints of ``rri_stop`` and ``rri_top`` hold a number of figures that
stand for the other level or for the world outside the block. We measured
each one on the routed layouts of run stop-11 (partition) and run top-12
(top) with their extracted parasitics, and again on run top-13 with stop-11.

On run top-12
-------------

Method
~~~~~~

Flat timing reads both final netlists and SPEF files with the top's
constraints, one corner a session, as the flat checks do. The partition alone
reads its own netlist, SPEF and constraints. For every partition port we take
the same pin inside the partition (the loads of an input, the driver of an
output) in both sessions and compare its slack. The outside delay that would
give the partition alone the flat slack is the **equivalent outside delay**:

- max: the assumed delay plus the setup slack lost in flat timing,
- min: the assumed delay plus the hold slack gained in flat timing.

It holds the top's buffers and wires, the real load and driver, and the
offset of the top's clock reference against the partition's. A max budget
holds where the equivalent is at most the assumed value, a min budget where
it is at least the assumed value. Setup is read at SS, hold at SS and FF,
in func mode unless shift is named. Scan ports are read in shift.

The flat reports under the build tree predate the final database of top-12,
so we ran our own sessions.

Budgets in the constraints
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 24 48

   * - Constraint (file, lines)
     - Value
     - Stands for
   * - ``rri_stop.common.sdc`` 13-14, ``rri_top.common.sdc`` 24-25
     - 27 ps setup, 8 ps hold uncertainty
     - Jitter and what the models leave out (requirement)
   * - ``rri_stop.common.sdc`` 17-20, ``rri_top.common.sdc`` 47-48
     - derate 0.95 and 1.05
     - On-chip variation (the requirement's 5%)
   * - ``rri_stop.common.sdc`` 24-26, ``rri_top.common.sdc`` 51-52
     - macro derate 0.90 and 1.10, checks 1.10 (partition only)
     - The register file's typical-only view
   * - ``rri_stop.common.sdc`` 42
     - BUFx2_ASAP7_75t_R drives every input
     - The top's or the neighbour's driver at each pin
   * - ``rri_stop.common.sdc`` 43
     - 10 fF on every output
     - Top wire and the receiver's wire and pin
   * - ``rri_stop.common.sdc`` 46-47
     - delays from the partition's mean register arrival
     - The outside register's clock
   * - ``rri_stop.common.sdc`` 54-60
     - slice 434 ps (364 + 70) max, 0 min
     - The slice's 364 ps and 70 ps of top buffer and north-strip wire
   * - ``rri_stop.common.sdc`` 65-71
     - ring 0.55 of the period (500 ps, 2750 ps in shift), 0 min
     - The neighbour's 45% and the channel's 10%
   * - ``rri_stop.common.sdc`` 76-77
     - ``rst_n`` 500 ps, 0 min
     - The top's last reset register
   * - ``rri_stop.common.sdc`` 80-86
     - register ring 0.45 of the ``rr_clk`` period (4500 ps), 0 min
     - The neighbouring node
   * - ``rri_stop.common.sdc`` 31-33, 91-92
     - mode pins held, 500 ps input delay
     - The top keeps ``test_mode``, ``scan_en``, ``mbist_en`` static
   * - ``rri_stop.common.sdc`` 93-94
     - ``mbist_done``, ``mbist_fail`` 500 ps, 0 min
     - The top's BIST control register
   * - ``rri_stop.common.sdc`` 97-100
     - scan 2000 ps, 0 min (shift)
     - The top's chain ahead and the path to ``scan_out``
   * - ``rri_stop.common.sdc`` 107-108
     - ``stop_id`` bound to one period, no hold
     - The top ties ``stop_id`` to a constant
   * - ``rri_stop.views.sdc`` 16-17
     - ``scan_out`` 500 ps in the views
     - The top's path from ``scan_out``
   * - ``rri_top.common.sdc`` 55
     - BUFx2_ASAP7_75t_R drives every input
     - Slice, D2D controller and tester drivers
   * - ``rri_top.common.sdc`` 56-57
     - 20 fF on D2D outputs, 10 fF on ``slice*_ready``, ``rr_out*``,
       ``scan_out``
     - D2D controller, slices, ring neighbour, tester
   * - ``rri_top.common.sdc`` 78, 81-90
     - ``hold_lead`` 25 ps; partitions about 30 ps ahead with 85% of a
       phase's registers
     - The whole chip's mean in shift against the top's own
   * - ``rri_top.common.sdc`` 98-101
     - slice 364 ps, 0 min
     - The slices (requirement)
   * - ``rri_top.common.sdc`` 109-112
     - D2D 455 ps, min ``-hold_lead``
     - The D2D controller (requirement)
   * - ``rri_top.common.sdc`` 118-121
     - register ring 4500 ps, 0 min
     - The neighbouring block's node (requirement)
   * - ``rri_top.common.sdc`` 159-162
     - scan 2000 ps, min ``-hold_lead``
     - The tester (requirement)
   * - ``rri_top.common.sdc`` 184
     - 600 ps to ``u_stop*/mbist_en`` (layout mode)
     - The top's share of the period, leaving about 300 ps to the partition
   * - ``rri_top.common.sdc`` 190
     - 909 ps from ``rst_n`` and ``rr_rst_n``
     - One period to the synchronizers
   * - ``rri_top.views.sdc`` 14-15
     - ``scan_out`` 455 ps in the views
     - Chip integration

Partition ports
~~~~~~~~~~~~~~~

Equivalent outside delay, worst over the four partitions (stop-11 alone
against flat timing of top-12 with stop-11). The ``u_stop`` instance of the
worst pin is in parentheses.

.. list-table::
   :header-rows: 1
   :widths: 18 12 14 14 14 10 18

   * - Ports
     - Assumed max, min (ps)
     - Max at SS (ps)
     - Min at SS (ps)
     - Min at FF (ps)
     - Worst margin (ps)
     - Verdict
   * - Slice inputs
     - 434, 0
     - 489.4 (3)
     - -56.7 (0)
     - -34.7 (0)
     - -56.7
     - does not hold
   * - ``slice*_ready``
     - 434, 0
     - 565.1 (0)
     - -8.7 (3)
     - -14.8 (3)
     - -131.1
     - does not hold
   * - Ring inputs
     - 500, 0
     - 335.4 (1)
     - 53.6 (0)
     - 0.2 (0)
     - +0.2
     - holds
   * - Ring outputs
     - 500, 0
     - 477.8 (3)
     - -13.8 (3)
     - -26.1 (3)
     - -26.1
     - max holds, min does not at ``u_stop3`` (+25.1 at the others)
   * - ``rst_n``
     - 500, 0
     - 310.3 (0)
     - 64.2 (2)
     - 28.2 (2)
     - +28.2
     - holds
   * - Register ring inputs
     - 4500, 0
     - 445.7 (3)
     - 27.6 (0)
     - 12.9 (1)
     - +12.9
     - holds
   * - Register ring outputs
     - 4500, 0
     - 1039.6 (3)
     - -40.4 (3)
     - -26.0 (3)
     - -40.4
     - max holds, min does not at ``u_stop3`` (+37.0 at the others)
   * - ``mbist_done``, ``mbist_fail``
     - 500, 0
     - 435.1 (1)
     - -21.9 (3)
     - -16.4 (3)
     - -21.9
     - max holds, min does not at ``u_stop3`` (+71.3 at the others)
   * - Scan inputs (shift)
     - 2000, 0
     - 1205.1 (0)
     - 102.8 (3)
     - 35.5 (3)
     - +35.5
     - holds
   * - Scan outputs (shift)
     - 2000, 0
     - 2759.1 (3)
     - 90.2 (0)
     - 38.7 (0)
     - -759.1
     - max does not hold, min holds

No miss above fails flat timing. At the worst pins flat timing reads +150.5 ps
of setup and +44.8 ps of hold at FF on the slice inputs, +25.2 ps of setup on
``slice0_ready``, +58.1, +64.0 and +57.0 ps of hold at FF on the ring,
register ring and BIST outputs of ``u_stop3``, and +1889.6 ps of setup on
``scan_out``. The misses mean that the partition's own sign-off is not
conservative at those ports, so flat timing is the only check that covers
them. The outputs of ``u_stop3`` that miss their hold budget end at the top's
own logic (``u_egress``, ``u_rr_node`` and ``u_mbist_control``) rather than
at another partition.

The scan output budget cannot hold as written. The top keeps 2000 ps outside
its own ``scan_out`` ports, the partition keeps the same 2000 ps outside its
pins, and the top's wire from ``u_stop3`` to the west edge takes about 760 ps
between them.

In shift the ring, register ring, BIST and ``rst_n`` ports of a partition
launch and capture on different phases, or end at scan flops whose SE is
held, so their 0.55 and 0.45 of 5 ns are not budgets there and were not
compared. Flat timing in shift reads +97.0 ps of setup (register ring
outputs of the top) and +8.5 ps of hold at FF over the whole block.

Top's part of the slice path
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition keeps 70 ps for the top's buffer and north-strip wire (the
specification's table of timing budgets allows 150 ps). Two worst pins, SS,
flat timing of top-12:

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 14

   * - Part
     - Assumed (ps)
     - Measured (ps)
     - Margin (ps)
   * - ``u_stop3/slice1_data[317]``: port buffer, hold buffers ``hold22947`` and
       ``hold22948``, wire, against the partition's own driving cell
     - 70
     - 82.4
     - -12.4
   * - Same pin: clock, reference register 584.7 ps late against the capture
       register at 505.0 ps early, with no reconvergence credit at an input
       delay (36.8 ps in the partition alone)
     - 0
     - 42.9
     - -42.9
   * - Same pin, total
     - 70
     - 125.4
     - -55.4
   * - ``u_stop0/slice0_ready`` to the port: ``hold27829`` (HB1xp67, 35.9 ps),
       ``hold28188`` (HB3xp67, 77.8 ps), ``output20621`` (61.1 ps) and wire,
       176.3 ps from the partition pin; total with load and clock
     - 70
     - 201.1
     - -131.1

The hold buffers come from the top's own slice hold checks (0 ps minimum at
the port, from the top's mean register arrival). The 70 ps did not count them.

Shift hold lead
~~~~~~~~~~~~~~~

With the partitions as blocks the constraints' mean in shift counts the top's
registers alone, and flat timing counts the whole phase. The lead that the
top must keep is the top's mean less the whole phase's mean (register clock
pins without clock gates, midway between early and late, flat timing of
top-12).

.. list-table::
   :header-rows: 1
   :widths: 10 16 16 16 18 18

   * - Phase
     - Partition share of registers
     - Partition ahead of top, SS (ps)
     - Partition ahead of top, FF (ps)
     - Lead needed, SS (ps)
     - Lead needed, FF (ps)
   * - 0
     - 84.3%
     - 47.4
     - 40.1
     - 39.9
     - 33.8
   * - 1
     - 84.3%
     - 44.3
     - 32.5
     - 37.4
     - 27.4
   * - 2
     - 94.0%
     - 38.1
     - 30.8
     - 35.8
     - 28.9
   * - 3
     - 94.5%
     - 8.3
     - 6.0
     - 7.8
     - 5.7

``hold_lead`` = 25 ps does not hold for phases 0 to 2, by up to 14.9 ps at
SS and 8.8 ps at FF. The partitions lead by 31 to 47 ps, not about 30 ps, and
hold 84% to 95% of a phase's registers. The hold ECO stage repairs against
40 ps, which covers every phase (0.1 ps to spare at phase 0, SS). Flat hold
at FF reads +8.5 ps at the D2D credit inputs of direction 0, +23.9 ps at
direction 1 and +25.0 ps at the scan inputs (phase 2).

Drivers and loads of the partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Slew at the partition's first loads, flat against the partition alone with
its BUFx2 driving cell (func, SS). The timing effect is already part of the
equivalent delays above.

.. list-table::
   :header-rows: 1
   :widths: 22 12 16 18 14 18

   * - Inputs
     - Load pins
     - Slower than alone
     - Worst flat (ps)
     - Alone (ps)
     - Verdict
   * - ``ring_in_*``
     - 10,400
     - 5,546
     - 238.8 (``u_stop3``)
     - 15.3
     - does not hold
   * - ``slice*_data``
     - 2,560
     - 1,616
     - 120.8
     - 103.3
     - does not hold
   * - ``slice*_valid``
     - 8
     - 0
     - 19.3
     - 21.8
     - holds
   * - ``rst_n``, ``rr_rst_n``
     - 8
     - 8
     - 92.4
     - 18.8
     - does not hold
   * - ``rr_in_valid``, ``rr_in_data``
     - 68
     - 68
     - 114.8
     - 15.1
     - does not hold
   * - ``scan_in``
     - 32
     - 32
     - 107.3
     - 12.3
     - does not hold
   * - ``mbist_en``
     - 4
     - 4
     - 59.3
     - 21.3
     - does not hold
   * - ``scan_en``
     - 44
     - 0
     - 52.1
     - 121.0
     - holds

The load outside an output is the flat net capacitance less the partition's
own wire. For ring outputs it includes the receiving partition's wire from
its ``ring_in`` pin to its input buffer.

.. list-table::
   :header-rows: 1
   :widths: 30 12 14 26 18

   * - Outputs
     - Ports
     - Over 10 fF
     - Worst (fF)
     - Verdict
   * - ``ring_out_data``
     - 10,240
     - 3,369
     - 28.0 (``u_stop0`` to ``u_stop2``)
     - does not hold
   * - ``ring_out`` valid, open, held, owner
     - 160
     - 5
     - 18.7 (``u_stop3``)
     - does not hold
   * - ``rr_out_valid``, ``rr_out_data``
     - 68
     - 51
     - 25.8
     - does not hold
   * - ``scan_out``
     - 32
     - 22
     - 22.2
     - does not hold
   * - ``mbist_done``, ``mbist_fail``
     - 8
     - 6
     - 20.8
     - does not hold
   * - ``slice*_ready``
     - 8
     - 0
     - 1.9
     - holds

Other budgets
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 12 30 12 16

   * - Budget
     - Assumed
     - Measured (flat, func, SS)
     - Margin
     - Verdict
   * - Top's synchronizer to ``u_stop*/mbist_en``
     - 600 ps
     - 385.9 ps (``u_stop0``, falling)
     - +214.1 ps
     - holds
   * - Partition's share of that period
     - 309 ps
     - 136.1 to 145.8 ps (flat slack +370.2 ps or more)
     - +163.2 ps
     - holds
   * - ``rst_n``, ``rr_rst_n`` to their synchronizers
     - 909 ps
     - 55.7 ps, 51.0 ps
     - +812.8 ps
     - holds
   * - ``stop_id`` tied at the top
     - constant k
     - TIELO and TIEHI cells give 0 to 3 on ``u_stop0`` to ``u_stop3``
     - -
     - holds
   * - Partition's reference against the top's (``clk``)
     - same register clock
     - partitions 581.8 to 588.5 ps, top 571.9 ps (late means)
     - -
     - part of the equivalent delays above

Top ports
~~~~~~~~~

The slice, D2D, register ring and scan budgets at the top's ports, and the top's
drivers and loads, stand for other designs. Their use of the budget cannot be
measured here. Our side of each port, flat timing of top-12 with stop-11:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Ports (budget, ps)
     - Setup, SS (ps)
     - Hold, SS (ps)
     - Hold, FF (ps)
     - Verdict
   * - Slice inputs (364)
     - +36.8
     - +36.3
     - +18.5
     - our side holds
   * - ``slice*_ready`` (364)
     - +25.2
     - +165.1
     - +62.0
     - our side holds
   * - D2D credits (455)
     - +25.5
     - +131.2
     - +49.1 (shift +8.5)
     - our side holds
   * - D2D valid and data (455)
     - +17.5
     - +92.9
     - +45.5
     - our side holds
   * - Register ring inputs (4500)
     - +5020.4
     - +168.1
     - +60.7
     - our side holds
   * - Register ring outputs (4500)
     - +5111.1 (shift +97.0)
     - +90.2
     - +43.4
     - our side holds
   * - Scan inputs (2000, shift)
     - +1684.0
     - +72.8
     - +25.0
     - our side holds
   * - Scan outputs (2000, shift)
     - +1637.0
     - +320.8
     - +132.3
     - our side holds

Not measured
~~~~~~~~~~~~

- Clock uncertainty (27 ps and 8 ps) and the 5% derates are requirements for
  jitter and variation, which a layout does not show.
- The macro's 10% derate stands for a slow view that the kit does not have.
  Note that the top's constraints do not grow the macro's setup and hold
  checks, which the partition's do (``rri_stop.common.sdc`` line 26).
- The top's driving cell and its 20 fF and 10 fF port loads belong to the
  slices, the D2D controller and the tester.
- The ``scan_out`` delays in the views of both levels (500 ps and 455 ps) were
  not measured.
- That the tester holds ``test_mode`` and ``scan_en`` static is a test
  procedure, not a layout figure. ``mbist_en`` is not static at the partition
  pins, and its path is covered by flat timing (above).

Follow-up
~~~~~~~~~

- The shift hold lead is no longer an assumption: the constraints state a
  bound of 40 ps on the partitions' lead, and flat clock checks hold the
  routed layout to it (record "rri_top 13 and 14: closure", and the section below).
- The partition-side misses (slice inputs and ``slice*_ready``, the hold side
  of the outputs of ``u_stop3``, the scan output budget, the driving cell and
  the output load) stay as open items. Changing the partition's constraints
  needs a new partition layout and sign-off, which has not been run. Flat
  timing covers every one of these ports.


Budgets on run top-13
---------------------

The top was rebuilt as run top-13 (commit 85a1703) around the unchanged
partition of run stop-11. We measured the budgets of both levels again on the
routed layouts of these two runs, with their extracted parasitics and the
constraints of commit 85a1703. Every figure in this section comes from top-13
with stop-11, and the top-12 figures quoted for comparison come from the earlier
note.

The method is the one of the earlier note. Flat timing reads both final
netlists and SPEF files with the top's constraints, one corner a session, and
the partition alone reads its own netlist, SPEF and constraints. At each
partition port we compare the slack of the same leaf pin in both sessions and
turn the difference into an equivalent outside delay. A max budget holds where
the equivalent is at most the assumed value, a min budget where it is at least
the assumed value.

Of the constraints, only ``rri_top.common.sdc`` changed. The shift hold lead is
now ``shift_lead_bound`` = 40 ps (line 90), and ``hold_lead`` takes it where the
partitions stand as blocks (line 92). The lines quoted in the earlier note from
line 91 on have moved down by two (slice 100-103, D2D 111-114, register ring
120-123, scan 161-164, ``mbist_en`` 186, resets 192).

Partition ports
~~~~~~~~~~~~~~~

Equivalent outside delay, worst over the four partitions. The ``u_stop``
instance of the worst pin is in parentheses.

.. list-table::
   :header-rows: 1
   :widths: 18 12 14 14 14 10 18

   * - Ports
     - Assumed max, min (ps)
     - Max at SS (ps)
     - Min at SS (ps)
     - Min at FF (ps)
     - Worst margin (ps)
     - Verdict
   * - Slice inputs
     - 434, 0
     - 470.6 (0)
     - -64.0 (1)
     - -34.5 (0)
     - -64.0
     - does not hold
   * - ``slice*_ready``
     - 434, 0
     - 463.6 (0)
     - -7.4 (1)
     - -11.8 (3)
     - -29.6
     - does not hold
   * - Ring inputs
     - 500, 0
     - 335.5 (1)
     - 62.1 (0)
     - 8.4 (0)
     - +8.4
     - holds
   * - Ring outputs
     - 500, 0
     - 449.1 (3)
     - -40.8 (3)
     - -22.4 (3)
     - -40.8
     - max holds, min does not at ``u_stop3`` (+24.3 at the others)
   * - ``rst_n``
     - 500, 0
     - 332.6 (0)
     - 84.1 (3)
     - 31.2 (3)
     - +31.2
     - holds
   * - Register ring inputs
     - 4500, 0
     - 452.3 (1)
     - 23.2 (0)
     - 10.3 (2)
     - +10.3
     - holds
   * - Register ring outputs
     - 4500, 0
     - 955.4 (3)
     - -40.7 (3)
     - -31.8 (3)
     - -40.7
     - max holds, min does not at ``u_stop3`` (+43.1 at the others)
   * - ``mbist_done``, ``mbist_fail``
     - 500, 0
     - 378.6 (1)
     - -20.2 (3)
     - -11.8 (3)
     - -20.2
     - max holds, min does not at ``u_stop3`` (+46.5 at the others)
   * - Scan inputs (shift)
     - 2000, 0
     - 1276.4 (0)
     - 94.6 (3)
     - 34.9 (3)
     - +34.9
     - holds
   * - Scan outputs (shift)
     - 2000, 0
     - 2757.6 (3)
     - 116.5 (0)
     - 55.2 (0)
     - -757.6
     - max does not hold, min holds

No miss above fails flat timing. At the worst pins flat timing reads +23.8 ps of
setup (``u_stop0/slice0_valid``) and +46.8 ps of hold at FF on the slice inputs,
+126.7 ps of setup on ``slice0_ready``, +45.9, +58.2 and +58.9 ps of hold at FF
on the ring, register ring and BIST outputs of ``u_stop3``, and +1891.7 ps of
setup on ``scan_out``. As on top-12, the partition's own sign-off is not
conservative at these ports, and flat timing is the only check that covers
them.

The scan output budget still cannot hold as written. The top and the partition
each keep 2000 ps outside their own ``scan_out``, and the top's wire from
``u_stop3`` to the west edge takes about 758 ps between them.

In shift the ring, register ring, BIST and ``rst_n`` ports were not compared,
for the reasons given in the earlier note. Flat timing in shift reads +157.7 ps
of setup at SS (register ring outputs of the top) and +6.1 ps of hold at FF over
the whole block (``u_rr_crossing.u_request_sync.stage1``, phase 3).

Top's part of the slice path
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition keeps 70 ps for the top's buffer and north-strip wire. The worst
slice input of top-13 is ``u_stop0/slice0_valid``, which ends at a clock gate
enable. We also read the worst pin of top-12 again. SS, flat timing of top-13.

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 14

   * - Part
     - Assumed (ps)
     - Measured (ps)
     - Margin (ps)
   * - ``u_stop0/slice0_valid``: port buffer ``input17174`` (BUFx4, 35.6 ps),
       hold buffer ``hold25592`` (BUFx2, 32.8 ps) and wire, against the
       partition's own driving cell
     - 70
     - 68.1
     - +1.9
   * - Same pin: clock, reference register 583.6 ps late against the clock
       gate at 363.3 ps early with no reconvergence credit, 220.3 ps against
       181.8 ps in the partition alone
     - 0
     - 38.5
     - -38.5
   * - Same pin, total
     - 70
     - 106.6
     - -36.6
   * - ``u_stop3/slice1_data[317]`` (worst on top-12): port buffer, one hold
       buffer ``hold25486`` and wire, against the partition's driving cell
     - 70
     - 56.9
     - +13.1
   * - Same pin: clock, reference register 583.6 ps against the capture
       register at 505.6 ps, 78.0 ps against 36.8 ps in the partition alone
     - 0
     - 41.2
     - -41.2
   * - Same pin, total (from the slacks)
     - 70
     - 98.2
     - -28.2
   * - ``u_stop0/slice0_ready`` to the port: ``output21680`` (BUFx2, 63.4 ps)
       and wire, 67.3 ps from the partition pin; total with load and clock
     - 70
     - 99.6
     - -29.6

The parts are read from the path reports at 0.1 ps, so they may differ from
the total by 0.1 ps. The top's hold buffers on ``slice0_ready`` are gone, and
``slice1_data[317]`` of ``u_stop3`` passes one hold buffer where top-12 had two.
At all three pins the data part now fits in the 70 ps, and the miss comes from
the clock offset between the top's reference register and the partition's own
registers. On ``slice0_ready`` the data takes 47.1 ps more than in the partition
alone and the clock 52.6 ps.

Shift hold lead
~~~~~~~~~~~~~~~

The lead that the top must keep is the top's mean in shift less the whole
phase's mean (register clock pins without clock gates, midway between early and
late, flat timing of top-13). It is compared with ``shift_lead_bound`` = 40 ps.

.. list-table::
   :header-rows: 1
   :widths: 10 16 16 16 18 18

   * - Phase
     - Partition share of registers
     - Partition ahead of top, SS (ps)
     - Partition ahead of top, FF (ps)
     - Lead needed, SS (ps)
     - Lead needed, FF (ps)
   * - 0
     - 84.3%
     - 18.6
     - 20.1
     - 15.6
     - 16.9
   * - 1
     - 84.3%
     - 30.6
     - 24.6
     - 25.8
     - 20.7
   * - 2
     - 94.0%
     - 12.7
     - 12.1
     - 11.9
     - 11.4
   * - 3
     - 94.5%
     - 15.9
     - 7.7
     - 15.0
     - 7.3

The 40 ps bound holds for every phase at both corners, with 14.2 ps to spare at
phase 1 (SS). The partitions lead the top by 7.7 to 30.6 ps, so the lead itself
also stays under 40 ps, though phase 1 at SS is above the 25 ps that the tree
stage aims for. Flat hold at FF in shift reads +34.5 ps at the D2D credit inputs
of direction 0, +29.5 ps at direction 1 and +82.4 ps at the scan inputs
(phase 2).

Drivers and loads of the partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Slew at the partition's first loads, flat against the partition alone with its
BUFx2 driving cell (func, SS). The worst row is the pin where flat timing
exceeds the partition alone by most.

.. list-table::
   :header-rows: 1
   :widths: 22 12 16 18 14 18

   * - Inputs
     - Load pins
     - Slower than alone
     - Worst flat (ps)
     - Alone (ps)
     - Verdict
   * - ``ring_in_*``
     - 10,400
     - 5,546
     - 238.8 (``u_stop3``)
     - 15.3
     - does not hold
   * - ``slice*_data``
     - 2,560
     - 1,913
     - 78.9
     - 67.0
     - does not hold
   * - ``slice*_valid``
     - 8
     - 2
     - 24.6 (``u_stop0``)
     - 21.8
     - does not hold
   * - ``rst_n``, ``rr_rst_n``
     - 8
     - 8
     - 99.3 (``rr_rst_n``)
     - 18.8
     - does not hold
   * - ``rr_in_valid``, ``rr_in_data``
     - 68
     - 68
     - 96.5 (``rr_in_data[1]``)
     - 12.4
     - does not hold
   * - ``scan_in``
     - 32
     - 32
     - 108.6
     - 12.5
     - does not hold
   * - ``mbist_en``
     - 4
     - 3
     - 72.2 (``u_stop0``)
     - 21.3
     - does not hold
   * - ``scan_en``
     - 44
     - 0
     - 39.3
     - 121.0
     - holds

The load outside an output is the flat net capacitance less the partition's own
wire.

.. list-table::
   :header-rows: 1
   :widths: 30 12 14 26 18

   * - Outputs
     - Ports
     - Over 10 fF
     - Worst (fF)
     - Verdict
   * - ``ring_out_data``
     - 10,240
     - 3,101
     - 28.0 (``u_stop2`` to ``u_stop3``)
     - does not hold
   * - ``ring_out`` valid, open, held, owner
     - 160
     - 1
     - 20.3 (``u_stop3`` to ``u_egress``)
     - does not hold
   * - ``rr_out_valid``, ``rr_out_data``
     - 68
     - 51
     - 27.8 (``u_stop0``)
     - does not hold
   * - ``scan_out``
     - 32
     - 19
     - 16.7 (``u_stop1``)
     - does not hold
   * - ``mbist_done``, ``mbist_fail``
     - 8
     - 6
     - 17.7 (``u_stop1``)
     - does not hold
   * - ``slice*_ready``
     - 8
     - 0
     - 1.8
     - holds

Other budgets
~~~~~~~~~~~~~

The top's part of the ``mbist_en`` path runs from the clock pin of
``u_mbist_control.u_sync.q`` (576.8 ps) to the partition's first load. The
partition's part is the rest of the 909 ps period after the 27 ps uncertainty
and the flat slack, which is its own wire and cell, setup, and clock offset less
the reconvergence credit.

.. list-table::
   :header-rows: 1
   :widths: 30 12 30 12 16

   * - Budget
     - Assumed
     - Measured (flat, func, SS)
     - Margin
     - Verdict
   * - Top's synchronizer to ``u_stop*/mbist_en``
     - 600 ps
     - 389.7 ps (``u_stop0``, rising)
     - +210.3 ps
     - holds
   * - Partition's share of that period
     - 309 ps
     - 116.4 to 140.3 ps (flat slack +352.0 ps or more)
     - +168.7 ps
     - holds
   * - ``rst_n``, ``rr_rst_n`` to their synchronizers
     - 909 ps
     - 56.1 ps, 80.2 ps
     - +791.2 ps
     - holds
   * - ``stop_id`` tied at the top
     - constant k
     - TIELO and TIEHI cells give 0 to 3 on ``u_stop0`` to ``u_stop3``
     - \-
     - holds
   * - Partition's reference against the top's (``clk``)
     - same register clock
     - partitions 582.2 to 587.0 ps, top 570.2 ps (late means)
     - \-
     - part of the equivalent delays above

Top ports
~~~~~~~~~

Our side of the top's port budgets, flat timing of top-13 with stop-11, func
unless shift is named.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Ports (budget, ps)
     - Setup, SS (ps)
     - Hold, SS (ps)
     - Hold, FF (ps)
     - Verdict
   * - Slice inputs (364)
     - +23.8
     - +35.8
     - +17.2
     - our side holds
   * - ``slice*_ready`` (364)
     - +123.4
     - +166.1
     - +65.0
     - our side holds
   * - D2D credits (455)
     - +54.7
     - +87.3
     - +58.8 (shift +29.5)
     - our side holds
   * - D2D valid and data (455)
     - +91.7
     - +31.3
     - +5.5
     - our side holds
   * - Register ring inputs (4500)
     - +5031.6
     - +127.0
     - +45.6
     - our side holds
   * - Register ring outputs (4500)
     - +5167.1 (shift +157.7)
     - +56.5
     - +27.6
     - our side holds
   * - Scan inputs (2000, shift)
     - +1574.3
     - +179.7
     - +82.4
     - our side holds
   * - Scan outputs (2000, shift)
     - +1689.4
     - +316.4
     - +134.2
     - our side holds

With the scan inputs (SI) taken out outside shift, as flat timing does, the
whole block reads +23.8 ps of setup and +31.3 ps of hold in func at SS. With
them kept it reads -719.1 ps, on the scan link from ``u_egress.u_direction0``
into ``u_stop0``, which ``scan_en`` holds unused in func.

Changes against top-12
~~~~~~~~~~~~~~~~~~~~~~

- The shift hold lead now holds. The lead needed is at most 25.8 ps (phase 1,
  SS) against 40 ps, where top-12 needed up to 39.9 ps against the 25 ps of
  ``hold_lead``.
- ``slice*_ready`` still misses, by 29.6 ps instead of 131.1 ps, because the
  two hold buffers on the top's side are gone.
- Slice inputs still miss. The max side improved (470.6 ps against 489.4 ps),
  and the min side is worse (-64.0 ps against -56.7 ps at SS), so the worst
  margin went from -56.7 to -64.0 ps.
- ``slice*_valid`` slew changed from holds to does not hold (2 of 8 pins slower
  than alone, by up to 2.8 ps).
- The ring outputs of ``u_stop3`` miss their hold budget by more (-40.8 ps
  against -13.8 ps at SS). The other port verdicts are unchanged.
- The top's ``mbist_en`` synchronizer is clocked 8.4 ps later (576.8 ps), and
  its part reads 389.7 ps against 385.9 ps. Both ``mbist_en`` budgets still
  hold.
- On the top's side, slice input setup fell from +36.8 to +23.8 ps and D2D
  output hold at FF from +45.5 to +5.5 ps. Shift hold at FF over the whole
  block is +6.1 ps (+8.5 ps on top-12), and the worst is no longer at the D2D
  credits.

Not measured
~~~~~~~~~~~~

The requirements for jitter, variation and the macro's slow view, the top's own
driving cell and port loads, and the ``scan_out`` delays in the views were not
measured, as on top-12. The ``u_stop3`` outputs that miss their hold budget
were not traced to their receivers again on top-13.

Sessions
--------

The sessions of both parts were run outside ``make``, on two threads in the
place-and-route tool's timer, flat and partition alone, func and shift, SS and
FF, from the routed databases. Their scripts are not part of the repository,
so these figures do not rebuild with ``make``.
