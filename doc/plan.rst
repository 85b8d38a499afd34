Nairobi-RRI specification
=========================

Nairobi-RRI is the reply injector ring of a chiplet GPU's memory die. It
collects 32-byte replies from eight L2 slices and delivers them to two
die-to-die (D2D) ports on the compute-die edge. The memory die carries two of
these blocks, one per compute-die edge, and this specification covers one.
We build it on ASAP7 for 1.1 GHz (909 ps) at SS, 0.63 V and 100 C, with hold
also closed at FF.

Four instances of one hardened partition, ``rri_stop``, each serve two slices.
The top, ``rri_top``, holds the egress stop, the closing segment of the ring,
the shift-clock generator, BIST control and its own register-ring node. What
is seen at the ports and registers, and every rule the testbench checks, is in
the interface specification. This document covers the structure, floorplan,
clocking and budgets behind it.


Ring and slots
--------------

Each ring direction is a slotted ring of ``LANES`` lanes and feeds one D2D
port. ``LANES`` is the sizing parameter, planned 4 and accepted 2 to 4. A lane
carries one slot a cycle. A slot is the 320-bit reply plus ``valid``,
``open``, ``held`` and ``owner[1:0]``, 325 bits in all.

Both directions run east through the stops, P0 to P3, and then into the
egress. The egress returns every slot to P0 along the closing segment with
``valid`` low, so the closing segment carries only the state fields, 4 bits a
lane and 32 wires in all. A westbound direction would have to bring its
replies back along the closing segment to reach the egress at the east end.
That is a second 2,600-wire bus through every partition edge, which the edge
cannot hold (section Floorplan). The two directions therefore differ only in
their D2D port and their queue banks.

The main rules are these, with the exact conditions in the interface
specification, sections Ring rules and Egress:

- A stop injects its bank's head into an empty open slot that is not held, or
  is held for itself.
- A stop whose head has waited past ``RES_COUNT`` marks the next slot that is
  not held, whether it is full or empty and closed. The slot comes back empty
  and held for it.
- The egress never refuses a full slot. When it sends a slot back it sets
  ``open`` only if it has booked a sink for the slot's return 12 cycles later,
  either a credit of that lane or the overflow queue's write port and a free
  entry. Held slots book first, so a mark always gets the next free credit of
  its lane.
- While an overflow queue holds replies, one slot a cycle of that direction
  goes back closed with a booked credit and D2D register for the queue's head.
  The other lanes keep their open slots, so the port keeps its rate.

No reply goes round twice and the ring never stalls. Order is free between
lanes and between the ring and the overflow queue, and each bank and queue is
first in, first out.

Allowing marks on empty closed slots, and booking held slots ahead of the
drain, settles a starvation case. With lanes 1 to 3 stalled and only lane 0
returning credits, the drain takes every lane-0 credit and all lane-0 slots
return closed. A rule that marks only full slots would then leave the lane-0
heads waiting forever.


Units
-----

.. list-table::
   :header-rows: 1
   :widths: 12 22 14 52

   * - Level
     - Unit
     - Count
     - Function
   * - ``rri_stop``
     - ``stop_input``
     - 2
     - Input register for one slice, direction from header bit 0, lane choice,
       bank write, registered ``ready``.
   * -
     - ``queue_bank``
     - 2 x ``LANES``
     - Five ``sram_1r1w_128x64``, pointers, and head, next and landing replies
       in flops.
   * -
     - ``inject_arbiter``
     - 2 x ``LANES``
     - Slot input register, inject decision, 325-bit slot mux, slot output
       register.
   * -
     - ``reservation_unit``
     - 1
     - A wait counter per lane, compare with ``RES_COUNT``, marks.
   * -
     - ``rr_node``, ``rr_crossing``
     - 1 each
     - Register-ring node and the settings and status handshake to ``clk``.
   * -
     - ``mbist_engine``
     - 1
     - March C- over the partition's macros.
   * - ``rri_top``
     - ``u_stop0`` to ``u_stop3``
     - 4
     - ``rri_stop``, west to east, ``stop_id`` tied to 0 to 3.
   * -
     - ``u_egress``
     - 1
     - Lane input registers (E0), sink booking, credit counters, D2D output
       registers, return registers (E1).
   * -
     - ``u_overflow0``, ``u_overflow1``
     - 2
     - 128 entries of five macros each, with their own prefetch.
   * -
     - ``u_closing``
     - 1
     - Slot-state registers C1 and C2 between the egress and P0.
   * -
     - ``u_shift_clock_gen``
     - 1
     - Four shift phases from ``test_clk``.
   * -
     - ``clock_mux``
     - one a clock root
     - Beside each partition's ``clk`` and ``rr_clk`` pins and at each top
       phase group.
   * -
     - ``u_mbist_control``
     - 1
     - Collects done and fail of all five engines, beside the top's own
       engine for the overflow macros.
   * -
     - ``u_rr_node``, reset synchronizers
     - 1 each
     - Top registers, and the reset trees for ``clk`` and ``rr_clk``.

Slice 0 of a stop uses lanes 0 to ceil(``LANES``/2) - 1 of each direction and
slice 1 the rest, so each bank has one writer at every legal ``LANES`` and
each lane is fed by one slice of every stop. Every SRAM, clock gate, clock mux
and synchronizer sits behind its wrapper (``sram_1r1w_128x64`` with the BIST
mux, ``clock_gate``, ``clock_mux``, ``sync_2ff``).


Pipeline
--------

A lane's loop has exactly 12 registers, which is the requirement's bound for a
full circuit: E1, C1, C2, the input and output registers of each of the four
stops, and E0. A stop registers every ring port on both sides, so every
stop-to-stop path is register to register across a channel.

The inject path is the critical one. It runs from the registered slot state,
head-valid and mark state, through the decision and a select tree that drives
325 mux loads, to the slot output register. The wait compare can be
registered a cycle ahead, so that only single-bit state enters the decision.
Our estimate at SS with 5% OCV follows.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Step (estimate)
     - ps
   * - Clock to output of the slot-state register
     - 65
   * - Decision, five gate levels
     - 150
   * - Select tree, four buffer levels to 325 loads
     - 160
   * - Select wire across the lane, about 60 um
     - 40
   * - Slot mux
     - 40
   * - Wire to the output register and setup
     - 60
   * - 5% OCV on the above
     - 25
   * - Total, against 882 ps after uncertainty
     - 540

A pop never waits for an SRAM read in its own cycle. The bank keeps three
replies in flops (head, next and the read landing), so the read address
depends only on registered state. The read path is the macro's 218 ps, which
we take as 240 ps with a 10% derate because the macro has a typical view only,
plus about 60 ps of wire and the prefetch mux into the landing flops. The SRAM
clock pins run 30 ps early (section Clocks), which gives this path back 30 ps.
The estimate is about 300 ps against 882 ps, and it rests on the typical-only
view.

The closing segment is three register hops of about 350 um each, 32 wires.
At about 0.45 ps/um of buffered wire a hop takes some 270 ps with clock to
output and setup (estimate).


Memories
--------

All 170 macros are ``fakeregfile_128x64``, the platform's 1R1W 128 x 64
register file. It is 8.36 x 33.6 um (281 um2) with pins on one long edge on
M4, separate read and write clock pins, a 218 ps read and 50 ps setup and
hold, and a typical view only. A bank is five macros side by side for the 320
bits. A partition holds 10 x ``LANES`` macros (40), and the top holds 10 in
its two overflow queues. That gives 340 clock pins. ``wmask_in`` is tied high.
The platform's behavioural model has the wrong ports, so we keep our own
simulation model, which can also plant a fault for the BIST runs.


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 26 24 12 18 20

   * - Clock
     - Source
     - Period
     - Modes
     - Drives
   * - ``clk``
     - port ``clk``
     - 0.909 ns
     - func, capture, bist
     - All ring logic and SRAMs.
   * - ``rr_clk``
     - port ``rr_clk``
     - 10 ns
     - func, capture, bist
     - Register-ring nodes.
   * - ``test_clk``
     - port ``test_clk``
     - 1.25 ns
     - shift
     - The shift-clock generator.
   * - ``shift_clk0`` to ``shift_clk3``
     - ``u_shift_clock_gen``, one phase in four, 1.25 ns apart
     - 5 ns
     - shift
     - Partition k and top phase group k.

At partition level the clocks enter on pins ``clk`` and ``rr_clk``. In shift
mode the top drives both pins of partition k with ``shift_clk``\ k, so the
partition sees one 5 ns clock on both. The generator is a one-hot counter on
``test_clk`` with an asynchronous clear from ``test_mode`` low. Its flops are
the only ones outside scan. Each phase is a clock gate on ``test_clk`` enabled
by its counter bit, with its test enable tied low, so a phase pulses for half
a ``test_clk`` period every 5 ns and rests low when ``test_clk`` stops low.

A plain ``clock_mux`` at each clock root selects the phase when
``test_mode`` and ``scan_en`` are both high. There is one beside each
partition's ``clk`` pin and one beside its ``rr_clk`` pin, both taking
``shift_clk``\ k for partition k, and one for each top phase group. The tester
changes ``scan_en`` and ``test_mode`` only with every clock stopped low, so no
mux sees a change on its selected input.

Top phase groups:

- group 0 is the egress for direction 0 (its lane, credit, booking and D2D
  registers),
- group 1 is the egress for direction 1,
- group 2 is ``u_overflow0``, the closing pipe, the ``clk`` reset synchronizer
  and its distribution, ``u_mbist_control`` and the top BIST engine,
- group 3 is ``u_overflow1`` and the top register-ring node with the
  ``rr_clk`` reset synchronizer. Its ``rr_clk`` root selects ``rr_clk`` or
  ``shift_clk3``.

Insertion and skew
~~~~~~~~~~~~~~~~~~

Insertion from port ``clk`` to any flop or SRAM clock pin is at most 650 ps,
and 765 ps from ``test_clk`` through the generator. Skew is at most 120 ps,
flat across the hierarchy. We split the insertion as follows.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Share of the 650 ps
     - ps
   * - Top, port to partition pin, mux included
     - 280
   * - Partition, pin to flop or SRAM pin
     - 320
   * - Margin
     - 50

``clk`` enters at the north centre and spreads along the north strip to the
root muxes, so no branch runs west and back. The farthest root is P0's, about
410 um from the port, which we expect to reach in about 200 ps with the mux
(estimate). Only the four phases travel from the generator in the west strip.
The longest, to P3's root, is about 600 um, so the top's shift path is about
300 ps against the 445 ps left after the partition's 320 ps (estimate).

Top phase groups 2 and 3 span the outline, with reset and register-ring logic
in the west strip and an overflow queue in the egress column. Their roots sit
near the north centre. The top's flops are balanced to the partitions'
register arrival of about 600 ps anyway, so the longer branches cost no
budget.

The skew budget is built from the partition outward.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Part of the 120 ps flat skew
     - ps
   * - Flops of one partition
     - 50
   * - SRAM pins 30 ps ahead of the flop mean, within 10 ps, widening the
       partition window to 40 ps early and 25 ps late
     - 15
   * - Spread of register arrival between the four partitions
     - 30
   * - Top flops and SRAM pins, within 30 ps of the mean partition register
       arrival, so inside the window above
     - 0
   * - Total, leaving 25 ps
     - 95

The early SRAM clock eases the macros' 50 ps hold and helps their read path.
A partition's ``rr_clk`` tree is balanced to its ``clk`` tree, because both
carry the same phase in shift. The top balances its own flops and SRAM pins to
the partitions' register arrival, which is pin arrival plus the insertion in
the partition's timing view, and not to the partition pins.


Resets
------

``rst_n`` and ``rr_rst_n`` are asynchronous and active low. The top
synchronizes each with ``sync_2ff`` in its own domain and sends it to every
partition through registers of equal depth, so all stops leave reset in the
same cycle. Every flop has a synchronous reset, since no ASAP7 scan flop has
an asynchronous one, except the ``clk`` half of each crossing handshake,
which runs on through ``rst_n`` so that a reset never moves the status word
under a load in ``rr_clk``. What each reset alone does, the minimum lengths, and the
wait before the first register-ring frame are in the interface specification,
section Resets.

Register settings live in ``rr_clk`` registers and reach ``clk`` through a
continuous four-phase handshake that copies the whole settings word every
round. A register write during ``rst_n`` is applied by the first round that
starts after the reset ends, before ``ready`` rises, so the ring never runs
with settings other than the registers'.


Floorplan
---------

Partition
~~~~~~~~~

The partition's area comes from its cells and macros at 62% utilization and a
1.5:1 outline, taller than wide.

.. list-table::
   :header-rows: 1
   :widths: 60 25

   * - Item (estimate)
     - Area
   * - 14,040 scan flops at 0.365 um2 (SDFHx1)
     - 5,120 um2
   * - 57,960 other cells at about 0.10 um2
     - 5,800 um2
   * - Cells, 72,000 in all
     - 10,900 um2
   * - 40 macros at 281 um2
     - 11,240 um2
   * - Cells and macros at 62%
     - 35,710 um2
   * - Core at 1.5:1, 155 x 232 um
     - 35,960 um2 (61.6%)

The ring buses cross the partition from west to east. Each side edge carries
2,600 ring pins at ``LANES`` = 4 (eight lanes of 320 data bits and 5 state
bits). They sit on M4 and M6 at two-track spacing, each ``ring_out`` bit at
the height of its ``ring_in`` twin. We keep 4 um clear at each corner and take
the M6 straps off, planning with a VDD and VSS pair of 0.288 um straps every
4.32 um, which blocks about 18% of the M6 tracks. The first grid run sets the
final pitch.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Side edge (232 um, 224 um usable)
     - Places
   * - M4 at 0.096 um (two tracks)
     - 2,333
   * - M6 at 0.128 um (two tracks), less 18% for straps
     - 1,439
   * - Total
     - 3,772
   * - Ring pins, fill 69%
     - 2,600

On a 155 um edge the same pins would not fit, which is why the ring runs
along the long axis. At full two-track use the pins need 154 um of edge, and
at a workable 70% they need 221 um, nearly the whole edge. Macros therefore
stay off the west and east edges over the pin span. Macros flush with a side
edge over 84 um would block 875 M4 places and raise the fill to 90%.

The north edge carries 705 pins at ``LANES`` = 4.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - North pins
     - Count
   * - Two slice ports, 320 data, valid and ready each
     - 644
   * - ``clk``, ``rst_n``, ``rr_clk``, ``rr_rst_n``
     - 4
   * - Register ring in and out, 17 each
     - 34
   * - ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``, ``mbist_en``
     - 19
   * - ``mbist_done``, ``mbist_fail``, ``stop_id[1:0]``
     - 4
   * - Total
     - 705

They go on M5 at two-track spacing. Over 147 um of usable edge that gives
1,531 places, or 1,242 with the M5 straps (a pair of 0.12 um straps every
2.16 um, 19%) taken off, so the north edge is 57% full. The south edge has no
pins. Partition signals and power stay on M1 to M6, with power pins on M6.

The 40 macros take a third of the core. The first placement (run stop-01)
stacked them in columns of two, one and two tiers and overflowed the global
route by 69,425 edges, because each column left only M6 and two bands of M4
for about 3,300 west-east nets. The arrangement that routes (runs stop-03 to
stop-07) follows the data:

- each bank is one column of its five macros, bit slice k of every lane in
  macro ``g_macro[k]``, so the five tiers stand one above the other with a
  12 um lane band between every two, and every tier has M2 and M4 beside it,
- the columns stand back to back in pairs, the west one in R0 and the east one
  mirrored (MY), so each bank's pins face a channel that holds its pointers,
  prefetch and BIST mux, and slice 0 writes the west banks, slice 1 the east,
- ring pins are sorted by bit slice, so the bits of slice k of all eight lanes
  face tier k, and spread by crossing capacity,
- macros stay 14 um clear of the west and east edges over the ring-pin span,
  and each pair is shifted so that no M5 track runs over a macro pin edge,
- while the router works, M5 is blocked along every macro pin edge, so no via
  lands on a pin from above and pushes M4 into the macro's supply bars,
- the buses to all banks (BIST and the like) get one buffer in each macro
  channel, kept from repair, so each crosses the columns once.

The grid has M6 pairs (0.16 um) every 5.4 um and M5 straps of 0.216 um, sized
from the drop measured in sign-off.

Utilization is the floorplan's figure: the synthesized netlist's cells, each
flop counted as its scan twin, and the macros over the core. The floorplan
check holds it between 61% and 63%, and it reads 62.5% on the frozen netlist
(44,036 cells). The taps and the tree, port, repair and hold buffers then raise
the density of the finished partition to 69.2% (run stop-11), which the check
reports beside it without a limit.

Top
~~~

The top is about 4:1. Its height is the partition's 232 um plus a north strip
of 12 um and a south margin of 6 um, 250 um in all, so the outline is about
1,000 x 250 um. The partitions stand in a row in R0 with channels of 12 um,
and ring pins meet straight across each channel.

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - Column, west to east
     - Width
     - x range
   * - West strip
     - 12 um
     - 0 to 12
   * - P0, P1, P2, P3 with three 12 um channels between them
     - 656 um
     - 12 to 668
   * - Channel to the egress
     - 12 um
     - 668 to 680
   * - Egress column
     - 320 um
     - 680 to 1,000

The west strip holds the register-ring node, the reset synchronizers, the
shift-clock generator, the scan port logic, C2 and the P0 tie-offs. The north
strip holds the slice port buffers above their partitions, the clock trunk, C1
and the east-west control wiring (scan, register ring, BIST, resets). M7 runs
north-south only, so no top net crosses a partition east to west.

The egress takes the east end with the overflow queues, and the D2D pins on
the east edge. The top's own cells and the 10 overflow macros come to about
8,500 um2, which at 62% would need a column of only 60 um. The 4:1 outline
sets the width instead, so the column is lightly filled, which leaves room for
the 2,600 wires that fan from P3 to the 2,576 D2D pins. Those pins fill 63% of the
east edge's M4 and M6 two-track places after straps.

Top signals use M1 to M7, and M8 and M9 carry power. Slice ports go north in
slice order above their partitions, D2D ports east, register ring and test
west, and ``clk`` and ``rst_n`` at the north centre.


Timing budgets
--------------

The slices and the D2D controller hang on the same clock spine with the same
insertion, so each port budget splits one period between the two sides. The
partition's own budgets are ours, and flat timing across the hierarchy proves
them.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Path
     - Budget
     - Derivation
   * - Slice ports (top)
     - 364 ps outside, 518 ps inside
     - 909 - 27 ps uncertainty - 364. Inside, 70 ps for the top buffer and
       wire and 448 ps for the partition.
   * - Slice ports (partition)
     - 434 ps outside, 448 ps inside
     - The top's 364 plus its 70 count as outside.
   * - D2D ports
     - 455 ps outside, 427 ps from the egress register
     - 909 - 27 - 455. The D2D output registers sit by the east edge.
   * - Register ring (top)
     - 4.5 ns outside, 5.5 ns inside
     - 10 ns - 4.5.
   * - Register ring (partition)
     - 5 ns each side
     - Node to node is one register hop inside 10 ns.
   * - Scan ports
     - 2 ns of the 5 ns phase
     - Each scan port is timed against its own phase.
   * - Stop ring ports
     - 409 ps each partition side, 91 ps channel
     - 45% and 10% of the period. The partition SDC sets 500 ps input delay
       at ``ring_in`` and 500 ps output delay at ``ring_out``. The channel's
       12 um of wire takes about 10 ps, and the rest covers up to 80 ps of
       register skew between neighbours.
   * - ``mbist_done``, ``mbist_fail``
     - half the period each side
     - Registered at both ends.
   * - Closing segment
     - one period a hop
     - Three hops of about 350 um, section Pipeline.

``test_mode``, ``scan_en`` and ``stop_id`` are constant in each mode and go to
case analysis. ``mbist_en`` passes a synchronizer at the top and another in each partition. Placed slack
at SS, with scan flops, clock gates, OCV and uncertainty in, must come within
5% of the period before routing starts.


Power and IR drop
-----------------

The limit is 3% per rail at 1.25 times each mode's heaviest power. Drop scales
with current, so that is 2.4% at the workload's own power, 15.1 mV at 0.63 V.

.. list-table::
   :header-rows: 1
   :widths: 50 15 15

   * - Level
     - Share
     - mV
   * - Top, bumps to partition M6 pins
     - 1.8%
     - 11.3
   * - Partition, M6 pins to cells
     - 0.6%
     - 3.8
   * - Total
     - 2.4%
     - 15.1

The functional workload has every lane injecting under full traffic, and the
shift workload shifts pseudo-random data through every chain. Each macro
counts 1.0 mW in functional mode and 0.05 mW in shift. The macro's Liberty
carries its own clock-pin energy, about 6 mW at 1.1 GHz, so sign-off reads a
run-time copy without its power groups, with timing unchanged. The logic
figures below are estimates until the first power report.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Functional power (estimate)
     - Macros
     - Logic and clock
     - Total
   * - ``rri_stop``
     - 40 mW
     - 35 mW
     - 75 mW
   * - ``rri_top`` own, with 6 mW of D2D port loads
     - 10 mW
     - 25 mW
     - 35 mW
   * - Whole block
     - 170 mW
     - 165 mW
     - 335 mW

Shift power is about 40 mW for the whole block (8.5 mW of macros and
64,000 flops shifting at 200 MHz), so the functional workload sets the grid.
A partition at 75 mW on 0.036 mm2 is about 2.1 W/mm2, so the strap pitch
comes from a first grid run.

The partition grid uses M1 and M2 followpins with M5 and M6 straps. The top
grid is an M8 and M9 mesh fed from package bumps on one 50 um array with the
rails alternating, so each rail's bumps form a checkerboard 70.7 um apart and
each bump feeds 5,000 um2 of its rail. Vias through M7 land on the partitions'
M6 pins.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Bumps (estimate)
     - Value
   * - Sites over the 1,000 x 250 um outline
     - 100
   * - Bumps per rail
     - 50
   * - Block current at 1.25 x 335 mW
     - 665 mA
   * - Mean current per VDD bump
     - 13 mA
   * - Current per VDD bump over a partition (7 bumps)
     - 21 mA

The first routed top (run top-06) had 1.2 um M8 and M9 straps in pairs at
10 um and M7 pairs at 10 um over the partitions, and read 4.85% at the
partitions and 2.5% at the overflow macros. The grid of run top-07 keeps the
bump array and changes three things:

- M8 and M9 straps are 1.6 um wide in VDD and VSS pairs at 5.2 um, 1.0 um
  apart (the deck's spacing for wide metal). That is about a third of the
  mesh's resistance per square. M8 stays under 1.805 um, above which the deck
  wants two cuts in every via to it, since the M5 to M8 stacks keep to one row
  of cuts to spare M6.
- Over each partition, M7 straps of 0.544 um (the widest that M7 allows) stand
  in pairs at 1.536 um. M7 carries no top signal there.
- Every bump feeds all M9 straps of its net under its 16 um pad, three points
  on each (about nine per bump).

Sign-off's drop analysis feeds a hardened partition's whole current into the
midpoint of each of its M6 supply pins, and the 0.16 um pins then carry it
sideways to the nearest M7 via. With a strap of each net within 0.8 um of any
point, that path is short. The router's own solver, which spreads the
partition's current along its pins, reads 1.25% (VDD) and 1.17% (VSS) on the
same layout, against 1.57% and 1.56% with sign-off's solver (run top-07,
with the cell powers of run top-06).

Over the overflow macros the M5 to M8 stacks block M6, the only horizontal
layer left there, and the global router leaves 19 edges over. Taking the
stacks out over the macros cleared all but 4 of those edges, but the macros'
own current then reached M8 only past their ends, over 0.12 um M5 straps,
and the drop at the macros rose to 6.0%. Half the stacks gave 2.0%. The
stacks stay, and the detailed router clears the edges.


Test
----

Scan
~~~~

Every flop except the shift-clock generator's is scanned. Scan flops are
swapped in after synthesis and stitched by location after the first global
placement. ASAP7's scan flop has only an inverted output, so chains invert.
There are 32 chains. Partition k carries eight on ``shift_clk``\ k, and top
phase group k is stitched ahead of them, so every chain stays in one phase and
needs no lockup latch. Where a chain must change phase after all, it does so
through a lockup latch. Inside a partition, chains are ordered by measured
clock arrival, later before earlier, where the two trees differ.

Each phase must hold a quarter of the scan flops within 10%. The top groups
follow the logic, so they are unequal, and the estimate below checks the
balance.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Partition flops (estimate, ``LANES`` = 4)
     - Flops
   * - Slot input and output registers, 8 lanes x 650
     - 5,200
   * - Bank prefetch, pointers and BIST compare, 8 x 990
     - 7,920
   * - Input stages, register-ring node, crossing, BIST engine, reservation
       unit, reset
     - 920
   * - Total
     - 14,040

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Top phase groups (estimate)
     - Flops
   * - Group 0, egress direction 0: E0 (1,300), D2D registers (1,284),
       booking lines, credits and E1 (164)
     - 2,748
   * - Group 1, egress direction 1
     - 2,748
   * - Group 2, overflow queue 0 (1,006), closing pipe (64), ``clk`` reset,
       BIST control and engine (64)
     - 1,134
   * - Group 3, overflow queue 1 (1,006), register-ring node, crossing and
       ``rr_clk`` reset (188)
     - 1,194

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20

   * - Phase
     - Flops
     - Off the quarter (15,996)
     - Off the quarter at ``LANES`` = 2
   * - 0
     - 16,788
     - +5.0%
     - +1.3%
   * - 1
     - 16,788
     - +5.0%
     - +1.3%
   * - 2
     - 15,174
     - -5.1%
     - -1.6%
   * - 3
     - 15,234
     - -4.8%
     - -0.9%

The balance holds with about 5% to spare. A 321-bit write register in front
of each overflow queue, if the RTL adds one in the egress groups, would move
phases 0 and 1 to +5.9% and phase 2 to -6.1%, still inside. A chain holds
about 2,000 flops, so one load takes about 10 us at 5 ns a shift.

Memory BIST
~~~~~~~~~~~

Memory BIST covers all 170 macros with March C- written in RTL. Each
partition's engine tests its 40 macros and the top's engine the 10 overflow
macros, all in parallel, in about 1,300 cycles. ``mbist_en`` starts them,
``u_mbist_control`` collects done and fail, and the register ring reports the
result. The bench runs it on the final netlists, and a fault planted through
the memory model shows that it fails.


Sizes
-----

.. list-table::
   :header-rows: 1
   :widths: 20 20 12 16 32

   * - Level
     - Cells (estimate)
     - Macros
     - Flops (estimate)
     - Outline
   * - ``rri_stop``
     - 72,000
     - 40
     - 14,040
     - 155 x 232 um core
   * - ``rri_top`` own
     - 36,000
     - 10
     - 7,824
     - 1,000 x 250 um
   * - Whole block
     - 324,000
     - 170
     - 63,984
     -

Sign-off fits about 110,000 synthesized cells in one level, so both levels
are inside it at these estimates. The first synthesis of each level gives the
real count, and ``LANES`` is set from it.


Known risks
-----------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Risk
     - Plan
     - First evidence
   * - One-cycle inject decision with a 325-bit select
     - Registered inputs, a select tree
     - Placed slack of the arbiter path at SS
   * - Next head behind a 218 ps read
     - Three replies in flops per bank
     - Placed slack of the read path
   * - Closing segment across the outline
     - 32 wires, three register hops
     - Top placed slack
   * - 40 macros crowding the lane registers
     - Banded floorplan, soft blockages
     - Global-route overflow at the first trial
   * - 340 SRAM clock pins under 650 ps
     - SRAMs on the register tree, 30 ps early, a mux at each clock root
     - Clock report after the first tree
   * - A scan clock edge at a change of ``scan_en``
     - Phases gated on ``test_clk`` and resting low, generator cleared by
       ``test_mode``
     - Scan shift simulation through every chain
   * - Hold buffers from phase crossings in channels
     - Single-phase chains, port buffers inside partitions
     - Hold-buffer area under 7%
   * - IR drop near 2 W/mm2
     - Strap pitch from a first grid run
     - Drop at the first grid run


Status of the figures
---------------------

The figures in the tables above are the estimates that sized the design.
Measured figures are in the run records (runs/) and the README's targets
table, which names the run of each. Paths and power that touch the register
file macro rest on its typical-only view and remain estimates.
