Nairobi-RRI integration notes
=============================

Nairobi-RRI (``rri_top``) is placed once per compute-die edge of the memory
die, between the eight L2 slices to its north and the D2D controller to its
east. The outline is 963.36 x 240.84 um (run top-06). It holds four copies of
the hardened partition ``rri_stop`` (146.88 x 220.32 um, run stop-12) in a row
from west to east, and the egress column at the east end. ``LANES`` is fixed
at synthesis, and every width below is for ``LANES`` = 4. The protocols and
the register map are in the interface specification.

These notes describe commit 3db1bad, with the partition's layout of run
stop-12 (commit 99cde79) and the top's of run top-16. Both levels were
built again for RTL mends and restored checks. Release 1.0 (commit f915156,
release run release-1.0) is the earlier release. Flat figures time the top
with the four partition netlists and their parasitics. Sign-off figures time
the top against the partition's timing views. The partition is signed off
(SIGNOFF PASS, run stop-12). The top is not signed off: its whole sign-off
of top-16 ends on SIGNOFF OPEN, with 28 checks passed and DRC open on a row
that the sign-off command cannot judge at the top (section Open items).


Pins
----

.. list-table::
   :header-rows: 1
   :widths: 30 10 12 48

   * - Ports
     - Edge
     - Layer
     - Placement
   * - ``slice0_*`` to ``slice7_*`` (2,576 pins)
     - north
     - M5
     - In slice order from the west. Each pin stands straight above the
       partition pin that it feeds, so slices 2k and 2k+1 sit over
       ``u_stop``\ k.
   * - ``d2d0_*``, ``d2d1_*`` (2,576 pins)
     - east
     - M4, M6
     - Each data and valid bit is at the height of the ``u_stop3`` ring
       output that carries it, and each credit at the height of its lane's
       ``held`` output.
   * - ``clk``, ``rst_n``
     - north
     - M5
     - Over the partition channel nearest the die centre, four M5 tracks
       apart.
   * - ``rr_clk``, ``rr_rst_n``, ``rr_in_*``, ``rr_out_*``, ``test_clk``,
       ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``, ``mbist_en``
       (104 pins)
     - west
     - M4, M6
     - Upper half of the edge.
   * - ``VDD``, ``VSS``
     - top
     - M9
     - Straps over the whole outline (section Power).

Top signals route on M1 to M7, and M8 and M9 carry the supply mesh. The
abstract blocks every layer that the block uses over the whole outline, so no
chip wire may cross the block.


Clocks
------

The chip must feed ``clk`` from the spine that also clocks the slices and the
D2D controller. Their insertion matches the block's limit of 650 ps, and
every port budget below splits one period between the two sides on that
basis. ``rr_clk`` is asynchronous to ``clk`` and needs no phase relation.
``test_clk`` runs in shift only.

.. list-table::
   :header-rows: 1
   :widths: 14 9 14 33 30

   * - Clock
     - Period
     - Modes
     - Roots inside the block
     - Insertion at SS, run top-16
   * - ``clk``
     - 909 ps
     - func, capture, bist
     - A clock mux beside each partition's ``clk`` pin and one for each of
       the top's four phase groups, fed from the north-centre pin along the
       north strip.
     - 639.2 ps flat to the latest flop or SRAM pin (limit 650 ps). Skew
       88.0 ps (limit 120 ps). The top's registers stand 20.1 ps ahead of
       the partitions' register mean (limit 30 ps).
   * - ``rr_clk``
     - 10 ns
     - func, capture, bist
     - A mux beside each partition's ``rr_clk`` pin and the ``rr_clk`` root
       of top group 3.
     - The top's ``rr_clk`` port registers at a mean of 631.7 ps at SS, all
       within 1.7 ps of it (sign-off's clock check, partitions as timing
       views). In func the
       partitions' ``rr_clk`` registers are not measured flat.
   * - ``test_clk``
     - 1.25 ns
     - shift
     - The shift-clock generator in the west strip. Four ICGx4 phase gates
       drive 0.16 um phase lines on M6 and M7, with a repeater every 250 um,
       to the muxes.
     - 714.4 ps flat through the generator (limit 765 ps).
   * - ``shift_clk0`` to ``shift_clk3``
     - 5 ns
     - shift
     - Phase k clocks both clock pins of ``u_stop``\ k and top group k.
     - In the ``test_clk`` figure. The partitions lead their top groups by
       40.1, 26.1, 0.8 and 19.8 ps flat (bound 50 ps).

Top group 0 is the egress of direction 0 and group 1 the egress of direction
1. Group 2 holds the overflow queue of direction 0, the closing pipe, the
``clk`` reset synchronizer and BIST control. Group 3 holds the overflow queue
of direction 1, the register-ring node and the ``rr_clk`` reset synchronizer.

Every port budget counts from the mean clock arrival at the block's
registers of its clock, not from the port. The constraints take that
reference from the sign-off command's SDC helper (``at_mean_arrival``), which
sets a reference pin at each corner. Where the partitions stand as timing
views, only the top's own registers count. The neighbour's share of a port
path therefore ends, for an input, or starts, for an output, at the clock
edge as it reaches the block's average register. On run top-16 the top's
``clk`` registers had a mean late arrival of 582.4 ps at SS and the
partitions' 602.5 ps, and the four partitions' means lay within 24.9 ps of
each other (flat clock checks). The shift phases count from the
``test_clk`` edge at the port.

At the partition's own pins the reference is its mean register arrival in
its sign-off (run stop-12):

============ ======== ======== ========
Clock        SS       TT       FF
============ ======== ======== ========
``clk``      301.1 ps 223.9 ps 180.7 ps
``rr_clk``   323.1 ps 236.9 ps 185.8 ps
============ ======== ======== ========

The partition's port registers lie within 21.1 ps of that
mean at SS (sign-off limit 45.45 ps, run stop-12), and the top's 2,576
``clk`` port registers within 19.3 ps of their mean of 539.1 ps (run
top-16).


Port budgets
------------

The budgets are the outside delays of the top's constraints, with 27 ps of
setup and 8 ps of hold uncertainty and 5% OCV on cells and nets. Every input
is driven by a ``BUFx2_ASAP7_75t_R`` in timing. The D2D outputs are loaded
with 20 fF, and ``slice*_ready``, ``rr_out_*`` and ``scan_out`` with 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 24 14 18 44

   * - Ports
     - Clock (func, capture, bist)
     - Clock in shift
     - Outside delay, max and min
   * - ``sliceN_*``
     - ``clk``
     - ``shift_clk``\ k for slices 2k and 2k+1
     - 364 ps and 0 ps, inputs and outputs.
   * - ``d2dD_valid``, ``d2dD_data``
     - ``clk``
     - ``shift_clk``\ D
     - 455 ps and 0 ps.
   * - ``d2dD_credit``
     - ``clk``
     - ``shift_clk``\ D
     - 455 ps and 0 ps. In shift, where the partitions stand as timing
       views, the minimum is -50 ps (``shift_lead_bound``).
   * - ``rr_in_*``, ``rr_out_*``
     - ``rr_clk``
     - ``shift_clk3``
     - 4.5 ns and 0 ps. In shift the inputs reach only scan flops whose
       scan enable is held high, so only their hold is timed there.
   * - ``scan_in``
     - held low
     - ``shift_clk``\ k for bits 8k to 8k+7
     - 2 ns and 0 ps. Where the partitions stand as timing views, the
       minimum is -50 ps, as for the credits.
   * - ``scan_out``
     - low
     - ``shift_clk``\ k for bits 8k to 8k+7
     - 2 ns and 0 ps.
   * - ``rst_n``, ``rr_rst_n``
     - asynchronous
     - held high
     - At most 909 ps from the port to the synchronizer, with no hold
       check.
   * - ``test_mode``, ``scan_en``, ``mbist_en``
     - held by each mode
     - held by each mode
     - Not timed (section Test).

The D2D budget is larger than the slices' because the D2D controller is
farther away. The -50 ps minimum exists because the partitions' registers
lead their top group in shift by up to the bound, and the reference then
counts the top's registers alone. Against the whole phase, as the chip sees
it, the minimum is 0 ps.

The worst port paths in sign-off's timing reports of top-16 (partitions as
timing views, extracted at SS and FF) are these.

.. list-table::
   :header-rows: 1
   :widths: 30 40 14

   * - Check
     - Path
     - Slack
   * - Output setup, func, SS
     - ``u_stop0/slice1_ready`` to ``slice1_ready``
     - +132.2 ps
   * - Output hold, func, FF
     - ``u_egress.u_direction0.g_d2d[1].word[157]`` to ``d2d0_data[477]``
     - +57.6 ps
   * - Hold, func, FF
     - ``slice0_data[220]`` into ``u_stop0``
     - +31.6 ps
   * - Hold, shift, FF
     - ``d2d1_credit[1]`` to its port register
     - +10.2 ps
   * - Output hold, shift, FF
     - ``u_stop0/slice0_ready`` to ``slice0_ready``; the ring outputs
       from +51.2 ps (``rr_out_data[2]``)
     - +20.8 ps
   * - Output setup, shift, SS
     - ``u_rr_node.out_data[1]`` to ``rr_out_data[1]``
     - +233.6 ps

The registers that drive the D2D outputs are held beside their pins at the
east edge, so the D2D output paths do not depend on the placement. In flat
timing of top-16 no D2D output is among the 20 worst ``clk`` setup ends at
SS (func), which reach +12.2 ps. Before the registers were held the worst
D2D output had +17.5 ps (run top-11). The same short paths make the D2D
outputs the worst hold ends at FF (section Open items).


Resets
------

``rst_n`` and ``rr_rst_n`` are asynchronous and active low. Each passes a
two-flop synchronizer at the top and then registers of equal depth to every
partition, so all stops leave reset in the same cycle. The logic behind a
port enters and leaves reset no later than 8 cycles of its own clock after
the input changes. Every flop resets synchronously, so ``clk`` must run while
``rst_n`` is low and ``rr_clk`` while ``rr_rst_n`` is low.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Reset
     - Minimum low
     - Alone, at the ports
   * - ``rst_n``
     - 16 ``clk`` cycles
     - Every ``sliceN_ready`` and ``d2dD_valid`` is low and ``d2dD_credit``
       is ignored. Replies held in the block are lost, credits return to 16
       a lane and the BIST engines go idle. Register values survive, and the
       register ring keeps running. After the reset, ``ready`` stays low until
       a settings round that started after it has completed. While
       ``mbist_en`` is low, ``ready`` rises no later than 32 ``rr_clk``
       cycles after the later of the ``rst_n`` rise and 8 ``rr_clk`` cycles
       after the ``rr_rst_n`` rise.
   * - ``rr_rst_n``
     - 8 ``rr_clk`` cycles
     - ``rr_in_*`` is ignored and ``rr_out_valid`` is low. Registers return
       to their reset values and frames in flight are lost. The slot ring
       keeps running on its last settings and takes the reset values from the
       next completed round. A register write sent during the reset is
       ignored.

At power-up:

#. Hold ``test_mode``, ``scan_en`` and ``mbist_en`` low, and assert
   ``rst_n`` and ``rr_rst_n``.
#. Start ``clk`` and ``rr_clk``.
#. Keep ``rr_rst_n`` low for at least 8 ``rr_clk`` cycles. Keep ``rst_n``
   low for at least 16 ``clk`` cycles and until ``rr_rst_n`` has been low for
   8 ``rr_clk`` cycles. Until then the ``rr_clk`` side of the settings
   crossing can hold unknown values, which the ``clk`` side would apply.
#. Send the first register-ring frame no earlier than 8 ``rr_clk`` cycles
   after ``rr_rst_n`` rises.

After power-up either reset may come alone. A register write sent while
``rst_n`` is low is kept and applied by the first round that starts after the
reset ends, before ``ready`` rises, so settings that must hold from the first
reply should be written before ``rst_n`` is released. A setting written later
is in force in the ``clk`` domain no later than 24 ``rr_clk`` cycles after the
edge at which its beat 2 enters ``rr_in``. The
interface specification, section Resets, gives the full rules.

Each D2D receiver must be reset by the same ``rst_n`` as the block, so that
both sides restart empty with 16 credits a lane. A receiver must have room
for 16 replies a lane, return one credit per freed reply as a one-cycle
pulse on ``d2dD_credit[L]``, and never return more credits than it received.
For full rate it returns the credit in the cycle after the reply was on the
port (interface specification, section Credits).


Test
----

The tester sets the mode pins only while ``clk``, ``rr_clk`` and ``test_clk``
are all stopped low. ``rst_n`` and ``rr_rst_n`` stay high in shift and
capture.

============ ============= =========== ============ ==========================
Mode         ``test_mode`` ``scan_en`` ``mbist_en`` Running clocks
============ ============= =========== ============ ==========================
func         0             0           0            ``clk``, ``rr_clk``
shift        1             1           0            ``test_clk``
capture      1             0           0            ``clk``, ``rr_clk``
bist         0             0           1            ``clk``, ``rr_clk``
============ ============= =========== ============ ==========================

Scan
~~~~

A scan test runs as follows. The netlist simulation of run top-16 used this
sequence.

#. With every clock low, raise ``test_mode``, then ``scan_en``.
#. Shift with ``test_clk`` at 1.25 ns while ``clk`` and ``rr_clk`` stay low.
   The generator sends every fourth ``test_clk`` pulse to one phase, so
   ``shift_clk``\ k pulses on ``test_clk`` rising edges 4n + k + 1, counted
   from the first rising edge after ``test_mode`` rose. The four phases are
   1.25 ns apart, and each is high for half a ``test_clk`` period once every
   5 ns. The chains of phase k take ``scan_in[8k+7:8k]`` and show
   ``scan_out[8k+7:8k]`` against that phase. The simulation set the inputs
   and read the outputs 625 ps ahead of the ``test_clk`` edge of the phase.
   A load of the longest chain takes 2,164 phase pulses, about 10.8 us.
#. Stop ``test_clk`` low after a whole number of rounds of four pulses, and
   lower ``scan_en``. The generator keeps its count while ``test_mode`` is
   high, so the next shift starts on phase 0 again.
#. Capture with ``clk`` and ``rr_clk`` pulses while ``test_clk`` stays low.
   The capture mode is timed at speed (909 ps and 10 ns). The simulation
   applied one ``clk`` pulse and then one ``rr_clk`` pulse.
#. Raise ``scan_en`` and unload while the next pattern loads. At the end,
   lower ``scan_en`` and then ``test_mode``, which clears the generator.

Scan outputs are low whenever ``scan_en`` is low, and scan inputs must be
held low outside shift. ASAP7's scan flop has only an inverted output, so a
chain of odd length inverts. In the simulation of run top-16, 2,560 captured
bits were unknown, every one in a flop that loads macro read data, because
scan does not set the macros' contents. Patterns must mask such bits.

There are 32 chains with 65,522 scan flops. Chain 8k+j enters at
``scan_in[8k+j]``, runs through the flops of top group k and then chain j of
``u_stop``\ k, and leaves at ``scan_out[8k+j]``. No chain changes phase.
Chain 7 of each partition passes one lockup latch, which adds no shift
cycle. The top's segments come from its stitching report of run top-16 and
the partition's from that of run stop-12, and the scan simulation of run
top-16 flushed every chain at these lengths.

.. list-table::
   :header-rows: 1
   :widths: 8 18 16 22 36

   * - Phase
     - Ports
     - Top flops in chain j = 0 to 7
     - Partition flops in chain j = 0 to 7
     - Length in flops, j = 0 to 7
   * - 0
     - ``scan_in/out[7:0]``
     - 342 x 3, 341 x 5
     - 1,821, but 1,822 for odd j
     - 2,163 2,164 2,163 2,163 2,162 2,163 2,162 2,163
   * - 1
     - ``scan_in/out[15:8]``
     - 342 x 3, 341 x 5
     - as phase 0
     - 2,163 2,164 2,163 2,163 2,162 2,163 2,162 2,163
   * - 2
     - ``scan_in/out[23:16]``
     - 116 x 7, 115 x 1
     - as phase 0
     - 1,937 1,938 1,937 1,938 1,937 1,938 1,937 1,937
   * - 3
     - ``scan_in/out[31:24]``
     - 106 x 5, 105 x 3
     - as phase 0
     - 1,927 1,928 1,927 1,928 1,927 1,927 1,926 1,927

The phases hold 17,303, 17,303, 15,499 and 15,417 scan flops, +5.6% to -5.9%
off the quarter (run top-16).

Memory BIST
~~~~~~~~~~~

Memory BIST tests all 170 macros. With ``clk`` and ``rr_clk`` running and
the block holding no reply (for example right after ``rst_n`` and before any
slice traffic), the chip raises ``mbist_en``. It is a quasi-static input with
its own synchronizers. A slice transfer can still complete at the first
six rising ``clk`` edges after it rises, and such replies are delivered
before the engines that would overwrite them start. ``ready`` stays low from
then on, and rises again at the fifth rising edge after ``mbist_en`` falls.
Every engine is done no later than 4,096 ``clk`` cycles after the rise, or
1,400 cycles after the last reply taken after the rise has left on a D2D port,
whichever is later.

The result is read over the register ring. A read frame is three beats on
consecutive ``rr_clk`` cycles, and beats 1 and 2 come back at ``rr_out``
6 ``rr_clk`` cycles later replaced by the register's bits 15:0 and 31:16.
Frames are spaced by at least one idle cycle (interface specification,
section Register ring). The status words cross from ``clk`` in handshake
rounds, so the chip polls ``MBIST`` until bit 0 is set. A read that shows
done also shows the final fail bits.

============================= ============== ==================================
Register                      Beat 0         Content
============================= ============== ==================================
``MBIST`` of the top node     ``0x0001``     [0] all engines done, [1] any fail,
                                             [5:2] fail of stop 0 to 3, [6] fail
                                             of the top's engine
``STATUS`` of stop k          ``0x1003`` +   [1] done, [2] fail of that stop
                              k x ``0x1000``
============================= ============== ==================================

``mbist_en`` low returns the macros to the function with undefined contents.
BIST passed on the final netlists of run top-16 from three start states, and
faults planted in ``u_stop2`` and in ``u_overflow1.g_macro[2]`` were
reported.


Power
-----

The block's IR-drop limit is 3% per rail at 1.25 times each mode's heaviest
power, which is 2.4% at the workload's own power. It starts at the bumps, so
the chip must deliver the nominal supply there. The levels share it as 1.8%
for the top (bumps to the cells and the partitions' M6 supply pins) and 0.6%
for the partition (its pins to its cells), and their drops add. Sign-off
analyses power and drop at the typical corner, and its percentages are of
0.70 V (3.08 mV reads 0.44%).

.. list-table::
   :header-rows: 1
   :widths: 22 12 22 26 8 10

   * - Level and variant
     - Power
     - Worst drop, VDD and VSS
     - Macros and partitions counted
     - Share
     - Run
   * - ``rri_stop``, functional
     - 69.4 mW
     - 0.44%, 0.44%
     - 40 macros at 1.0 mW (40.3 mW)
     - 0.6%
     - stop-12
   * - ``rri_stop``, shift
     - 8.67 mW
     - 0.080%, 0.081%
     - 40 macros at 0.05 mW (2.02 mW)
     - 0.6%
     - stop-12
   * - ``rri_top``, functional
     - 326.4 mW
     - 1.59%, 1.54%
     - 4 partitions at 69.44 mW and 10 macros at 1.0 mW
     - 1.8%
     - top-16
   * - ``rri_top``, shift
     - 49.69 mW
     - 0.47%, 0.45%
     - 4 partitions at 8.673 mW and 10 macros at 0.05 mW
     - 1.8%
     - top-16

The functional workload has every lane injecting under full traffic, and the
shift workload shifts pseudo-random data through every chain. The top's own
cells draw 38.6 mW in the power check's instance table of top-16, and the
partitions and macros the rest of the 326.4 mW. The worst drop at the top
is 11.1 mV (VDD) at ``u_stop0``; with the partition's own share it stays
under 2.1%. Capture and BIST power were not measured.

Every row of the top
starts and ends on an M5 strap pair, so no cell draws its current along the
cell rails to a distant via. In the partition the worst point of each rail is
a row end beside a macro halo (section Open items).

We assume package bumps on one array at 50 um with the rails alternating, so
each rail's bumps form a checkerboard 70.7 um apart. The grid stage of runs
top-15 and top-16 (one stage output) placed 19 columns by 5 rows, at
x = 31.68 to 931.68 um and y = 33.82 to 233.82 um, 48 of them VDD (where row plus column is even) and 47 VSS. We
assume a 16 um pad at each site, which lies over three M9 straps of its net
and connects them. At 1.25 times 326.4 mW and 0.70 V a VDD bump carries
about 12.1 mA on average (estimate).

The chip's bumps must reach the M9 straps, which the abstract gives as the
supply pins. They run north to south, 1.6 um wide, in VDD and VSS pairs
1.0 um apart at a pitch of 5.2 um across the outline. Below them the block's
own mesh has M8 straps of the same size and pitch running east to west, M7
pairs of 0.544 um at 1.536 um over each partition, and M5 straps of 0.12 um
in pairs every 5.4 um. The partition's own supply pins are on M6.


Estimates
---------

The register-file macro has a typical timing view only, and its power is a
given figure rather than a model. These figures rest on them and are
estimates:

- Every arc through a macro in sign-off, in flat timing and in the Liberty
  views at SS, TT and FF. Every corner reads the one typical view, and the
  constraints derate its delays by 10% instead of 5%. At both levels they
  also grow its setup and hold checks by 10%.
- All power and drop figures above. The macros count 1.0 mW each in
  functional mode and 0.05 mW in shift, without the clock-pin energy of their
  Liberty (about 6 mW at 1.1 GHz). In the partition they make up
  40.3 mW of 69.4 mW (run stop-12). In the whole block they make up
  about 170 mW of 326.4 mW (run top-16).
- The bump current derived from them.


Hand-off views
--------------

``make handoff`` gathers the views of each level in ``build/handoff/rri_top/``
and ``build/handoff/rri_stop/``, and writes ``build/handoff/manifest.txt``
with the file, its sha256 and its source. The top's views come from the
layout of run top-16 and the partition's from run stop-12. Every layout view
comes from the final stage, which follows the hold ECO and adds the filler
cells. LEVEL below stands for ``rri_top`` or ``rri_stop``.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - View
     - Built from
     - Leaves out
   * - ``LEVEL.gds``
     - The final DEF streamed with the kit's cell layouts. At the top the
       partition's own stream fills each of the four ``rri_stop`` cells.
     - The register file ``fakeregfile_128x64`` has no drawn layout in the
       kit and stays an empty cell (40 in each partition, 10 at the top).
       The stream carries no time stamps, so a stream of the same database
       gives the same bytes, and the manifest's sha256 names them.
   * - ``LEVEL.lef``
     - An abstract of the final database with every occupied layer bloated:
       outline, signal pins, supply pins (M9 at the top, M6 in the
       partition), and a blockage over the whole outline on each layer that
       the level uses.
     - Everything inside the outline. No parasitics or constraints are
       involved.
   * - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - Timing models of the final database, one corner a session, with
       propagated clocks and the level's own extraction of the final stage.
       The constraints are the views' own, which are the functional
       constraints with ``scan_en`` free and the common file without
       ``set_driving_cell``. The views therefore carry the clock to
       ``scan_out`` arcs (455 ps outside at the top, 500 ps in the
       partition). At the top the partitions count by their own timing
       models of the same corner.
     - Every mode but func: no ``test_clk`` or phase arcs and no shift,
       capture or BIST timing. ``test_mode`` and ``mbist_en`` are held at 0
       and the scan inputs low, so those pins carry no check. No power, no
       noise data and no logic function. The macro arcs come from the
       typical-only view at every corner (section Estimates), and one RC rule
       file serves all three corners.
   * - ``LEVEL.v``
     - The final database's netlist, written before extraction, with scan
       stitched and every ECO cell.
     - Filler and tap cells and the supply connections. At the top the
       partitions are ``rri_stop`` instances, whose netlist is the
       partition's view. No model of the register file.
   * - ``LEVEL.spef``
     - The flow's extraction of the final database with the kit's one RC
       rule file.
     - At the top, the nets inside the partitions, which are in the
       partition's SPEF. Sign-off extracts its own parasitics at SS and FF,
       and the two differ: on the wide phase lines sign-off timed two
       sections at 86 and 109 ps at FF where this extraction gave 60 and
       64 ps (run top-13).
   * - ``LEVEL.common.sdc``, ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``,
       ``LEVEL.capture.sdc``, ``LEVEL.bist.sdc``
     - The constraints of each mode as the repository keeps them. Each
       mode's file sets the mode and reads the common file from its own
       folder (the partition's copies are edited to do so).
     - The sign-off command's SDC helper, which defines ``at_mean_arrival``
       and which the common file reads from the command's installation
       (``/opt/signoff/sdc.tcl``). Integration needs it beside the files. The
       files also use OpenSTA's own Tcl, so they load only in an
       OpenSTA-based timer. The layout mode's and the views' constraints are
       not handed off.

The partition's sign-off (run stop-12) reads its stream ``abd47e06...``,
and the top's sign-off configuration reads the same file. The top's stream
of run top-16 is ``f529526f...``.


Open items
----------

The top is not signed off. These items are open.

- DRC at the top is open on a tool row. The deck draws the macros' LEF pins
  only for the top's own ten macros, so the partition's via pads on the
  supply rails of its 160 macros read as 96 nm M4 and break M4.W.3.
  There were 2,890 markers in the 485 of 2,425 windows that the deck drew
  (run top-16), every one inside a partition macro's outline. The
  partition's own DRC, which draws its macros, passes (run stop-12). In the partition the deck draws 69 of 345 windows,
  and the other windows were not checked.
- The partition's slice inputs hold from 60 ps before the partition's mean
  (``slice_hold_lead``), which covers the hold side of those inputs. The
  other budgets that the partition's constraints hold for the top were
  measured on top-13 with stop-11 (record "Budgets against the layout") and
  not measured again. There the top's part of a slice input took up to
  106.6 ps and of ``slice*_ready`` 99.6 ps against 70 ps. The hold side of
  ``u_stop3``'s ring, register-ring and BIST outputs missed by up to
  40.8 ps. The scan output budget missed by 757.6 ps, since it leaves
  nothing for the top's wire. The partition's own driving cell and 10 fF
  load are kinder than the top's. The partition's sign-off is therefore
  optimistic at those ports. Flat timing times every one of them and passes
  (run top-16).
- The partition's worst drop (0.44% functional, 0.081% shift, run stop-12)
  is at row ends, where two SRAM clock leaves share a rail stub of about
  1.6 um before the first via. On an edited copy of stop-11 a strap pair at
  each such row edge took the functional figure from 0.41% to about 0.29%
  (estimate). The fix needs a new partition layout and is not made.
- The tree stage's estimate of the partitions' lead in shift is not precise,
  since the lead depends on how the router lays the wide phase lines. On
  top-16 the tree stage estimated 7.2, 19.6, 5.5 and 2.8 ps, and flat clock
  checks read 40.1, 26.1, 0.8 and 19.8 ps on the routed layout, against the
  constraints' bound of 50 ps. Partition 0 stands 9.9 ps under it. On trial
  top-15b a bound of 40 ps was missed at 40.3 and 42.6 ps, and on trial
  top-13l the routed lead read up to 47 ps more than the estimate.
- The wide phase lines' slew depends on how the router lays them. On
  top-15 a 320 um leg of group 3's line routed as 371 um and read 0.365 ns
  at SS in sign-off, against 0.32 ns. With a repeater every 250 um the same
  first leg routes as 301.6 um and reads 0.257 ns (run top-16). By the
  square of the length, a leg of about 335 um would reach the limit
  (estimate). The flow's reports do not time these lines as sign-off does.
- Hold is met with little margin (run top-16; flat timing's
  ``build/flat/`` reports ``timing_func_FF.rpt`` and
  ``timing_shift_FF.rpt``). At FF in func the worst end in sign-off
  (+3.0 ps) and in flat timing (+4.8 ps) is ``u_overflow1``'s write word
  into the data input of its macro 2, whose hold check the constraints
  derate by 10%. At FF in shift flat timing's worst end is ``u_stop0``'s
  settings request into the first stage of its synchronizer at +1.0 ps, and
  the same path reads +1.1 to +1.2 ps in the other partitions.
- Sign-off's extraction times the phase lines slower at FF than the flow's.
  In top-13 this left a hold miss of 36.8 ps at FF, in shift, into the first
  stage of the settings handshake's request synchronizer. The top's hold ECO
  places eight ``BUFx2`` ahead of that stage. On top-15 sign-off read
  -11.0 ps at FF in shift at ``rr_out_data[7]``, from the register-ring node
  on the ``rr_clk`` root of group 3, so the ECO also places two ``BUFx2``
  ahead of each ring output's port buffer (+51.2 ps or more on top-16).
  Other paths that cross between a phase line and a delay chain are checked
  by sign-off alone. The ECO otherwise repairs only the ends that miss its
  4 ps margin, with buffers, and placed 21 cells on top-16.
- The global route of top-16 leaves one edge over its reserve, by one
  track, with free tracks, which the detailed router cleared.
- The partition's timing views hold the scan inputs low, so sign-off at the
  top does not time the chains' entry into the partitions. Flat timing in
  shift does, and passes at SS and FF (run top-16).
- In the layout mode the first stages of the two reset synchronizers stay
  unconstrained, since their D is the asynchronous reset input, and outside
  shift so does the shift-clock generator, since ``test_clk`` does not run.
