Nairobi-RRI interface specification
===================================

Nairobi-RRI (``rri_top``) takes 320-bit replies from eight L2 slices and
delivers each one to one of two die-to-die (D2D) ports. Four instances of the
ring-stop partition ``rri_stop`` serve two slices each. A stop queues its
replies per lane and injects them into a slotted ring that runs east through
the four stops to the egress stop in ``rri_top``. The egress hands every reply
to a D2D lane under credit flow control and sends the empty slot back to the
first stop. A register ring on its own clock carries settings and status.

Everything here holds for every legal value of the parameter ``LANES`` (lanes
per direction, 2 to 4, set at elaboration). Where a width is given as a single
number it is the width at ``LANES`` = 4.


Ports
-----

The clock column names the clock that samples an input or launches an
output. "Static" means the input changes only while every clock is stopped low
(section Test modes). "Async" means the input is synchronized inside.

Top (``rri_top``)
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 14 6 14 44

   * - Port
     - Width
     - Dir
     - Clock
     - Meaning
   * - ``clk``
     - 1
     - in
     -
     - Main clock, 0.909 ns (1.1 GHz).
   * - ``rst_n``
     - 1
     - in
     - async
     - Main reset, active low (section Resets).
   * - ``slice0_valid`` to ``slice7_valid``
     - 1 each
     - in
     - ``clk``
     - Slice N offers a reply.
   * - ``slice0_ready`` to ``slice7_ready``
     - 1 each
     - out
     - ``clk``
     - The block takes the offered reply at this edge.
   * - ``slice0_data`` to ``slice7_data``
     - 320 each
     - in
     - ``clk``
     - The reply (section Replies and slots).
   * - ``d2d0_valid``, ``d2d1_valid``
     - ``LANES`` (4)
     - out
     - ``clk``
     - Bit L is high for one cycle per reply on lane L.
   * - ``d2d0_data``, ``d2d1_data``
     - 320 x ``LANES`` (1280)
     - out
     - ``clk``
     - Lane L carries its reply in bits ``[L*320 +: 320]``.
   * - ``d2d0_credit``, ``d2d1_credit``
     - ``LANES`` (4)
     - in
     - ``clk``
     - Bit L high in a cycle returns one credit of lane L.
   * - ``rr_clk``
     - 1
     - in
     -
     - Register-ring clock, 10 ns, asynchronous to ``clk``.
   * - ``rr_rst_n``
     - 1
     - in
     - async
     - Register-ring reset, active low.
   * - ``rr_in_valid``
     - 1
     - in
     - ``rr_clk``
     - A beat is present on ``rr_in_data``.
   * - ``rr_in_data``
     - 16
     - in
     - ``rr_clk``
     - Frame beat (section Register ring).
   * - ``rr_out_valid``
     - 1
     - out
     - ``rr_clk``
     - A beat is present on ``rr_out_data``.
   * - ``rr_out_data``
     - 16
     - out
     - ``rr_clk``
     - Frame beat leaving the last node.
   * - ``test_clk``
     - 1
     - in
     -
     - Test clock, 1.25 ns, runs in shift mode only.
   * - ``test_mode``
     - 1
     - in
     - static
     - Test mode select.
   * - ``scan_en``
     - 1
     - in
     - static
     - Scan shift enable.
   * - ``scan_in``
     - 32
     - in
     - ``shift_clk`` k
     - Chain inputs. Bits 8k to 8k+7 belong to phase k.
   * - ``scan_out``
     - 32
     - out
     - ``shift_clk`` k
     - Chain outputs, low whenever ``scan_en`` is low.
   * - ``mbist_en``
     - 1
     - in
     - async
     - Runs memory BIST while high (quasi-static).

Partition (``rri_stop``)
~~~~~~~~~~~~~~~~~~~~~~~~

Lane index i is direction x ``LANES`` + lane. Ring fields of lane i sit at
``ring_in_data[i*320 +: 320]``, ``ring_in_valid[i]``, ``ring_in_open[i]``,
``ring_in_held[i]`` and ``ring_in_owner[2*i +: 2]``, and the same for
``ring_out_*``. Every ring port is registered inside the partition on both
sides.

.. list-table::
   :header-rows: 1
   :widths: 22 14 6 14 44

   * - Port
     - Width
     - Dir
     - Clock
     - Meaning
   * - ``clk``
     - 1
     - in
     -
     - Main clock. In shift mode it carries the partition's shift phase.
   * - ``rst_n``
     - 1
     - in
     - ``clk``
     - Main reset, active low, already synchronized by the top.
   * - ``rr_clk``
     - 1
     - in
     -
     - Register-ring clock. In shift mode the same phase as ``clk``.
   * - ``rr_rst_n``
     - 1
     - in
     - ``rr_clk``
     - Register-ring reset, active low, already synchronized by the top.
   * - ``rr_in_valid``, ``rr_in_data``
     - 1, 16
     - in
     - ``rr_clk``
     - Beats from the previous node.
   * - ``rr_out_valid``, ``rr_out_data``
     - 1, 16
     - out
     - ``rr_clk``
     - Beats to the next node.
   * - ``slice0_valid``, ``slice1_valid``
     - 1 each
     - in
     - ``clk``
     - Slice offers a reply.
   * - ``slice0_ready``, ``slice1_ready``
     - 1 each
     - out
     - ``clk``
     - Reply taken at this edge.
   * - ``slice0_data``, ``slice1_data``
     - 320 each
     - in
     - ``clk``
     - The reply.
   * - ``ring_in_data``
     - 640 x ``LANES`` (2560)
     - in
     - ``clk``
     - Arriving slot data of every lane.
   * - ``ring_in_valid``, ``ring_in_open``, ``ring_in_held``
     - 2 x ``LANES`` (8) each
     - in
     - ``clk``
     - Arriving slot state.
   * - ``ring_in_owner``
     - 4 x ``LANES`` (16)
     - in
     - ``clk``
     - Arriving slot owner, 2 bits a lane.
   * - ``ring_out_data``, ``ring_out_valid``, ``ring_out_open``, ``ring_out_held``, ``ring_out_owner``
     - as ``ring_in_*``
     - out
     - ``clk``
     - Leaving slots, from the slot output registers.
   * - ``test_mode``, ``scan_en``
     - 1 each
     - in
     - static
     - As at the top.
   * - ``scan_in``, ``scan_out``
     - 8 each
     - in, out
     - ``clk`` pin
     - The partition's eight chains. ``scan_out`` is low while ``scan_en`` is low.
   * - ``mbist_en``
     - 1
     - in
     - async
     - Runs the partition's BIST engine while high.
   * - ``mbist_done``, ``mbist_fail``
     - 1 each
     - out
     - ``clk``
     - The engine's done and fail (section Memory BIST).
   * - ``stop_id``
     - 2
     - in
     - static
     - Tied to k for ``u_stop``\ k.

At the top, slices 2k and 2k+1 connect to ``slice0`` and ``slice1`` of
``u_stop``\ k. The ring runs ``u_stop0`` to ``u_stop3`` and on to the egress.
The top ties ``ring_in_data`` and ``ring_in_valid`` of ``u_stop0`` low and
drives its other ring inputs from the closing pipe.


Replies and slots
-----------------

A reply is 320 bits and leaves the block exactly as it entered.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Content
   * - ``[255:0]``
     - Payload.
   * - ``[287:256]``
     - ECC, carried and not checked.
   * - ``[319:288]``
     - Header. Bit 0 of the header (reply bit 288) selects the direction, 0 for
       ``d2d0`` and 1 for ``d2d1``. The other header bits are opaque to the
       block. The testbench puts a unique tag there.

A slot is a reply plus four state fields. Each lane of each direction carries
one slot a cycle.

.. list-table::
   :header-rows: 1
   :widths: 15 10 75

   * - Field
     - Bits
     - Meaning
   * - ``data``
     - 320
     - The reply. Meaningful only while ``valid`` is high.
   * - ``valid``
     - 1
     - The slot carries a reply.
   * - ``open``
     - 1
     - The egress has booked a sink for the slot's next arrival, so a stop may
       inject into it.
   * - ``held``
     - 1
     - The slot is reserved for the stop named in ``owner``.
   * - ``owner``
     - 2
     - ``stop_id`` of the reserving stop. Zero when ``held`` is low.

A lane's loop holds exactly 12 registers: the egress output register, two
closing-pipe registers, the input and output register of each stop and the
egress input register. A slot that the egress sends back therefore returns to
it exactly 12 cycles later. After ``rst_n`` every slot in the loop is empty
and closed, with every field zero.


Slice port
----------

A transfer happens at a rising ``clk`` edge at which ``sliceN_valid`` and
``sliceN_ready`` are both high. The slice may raise or drop ``valid`` at any
time, since only the transfer edge counts. ``ready`` comes straight from a
register. A reply taken is never lost and never duplicated, except that
``rst_n`` discards every reply held in the block.

``ready`` is low in each of these cases:

- while ``rst_n`` is in effect,
- after ``rst_n``, until the partition's settings have reached the ``clk``
  domain (section Clock crossings),
- while ``mbist_en`` is high, from the sixth rising ``clk`` edge after it
  rises until the fifth edge after it falls (section Memory BIST),
- when the enabled banks of either direction cannot take another reply, so
  full banks of one direction also hold back the slice's replies of the
  other,
- for up to three cycles while the input stage takes over a new
  ``LANE_ENABLE`` value.

The list is not exhaustive, so the testbench must not expect ``ready`` high
in any given cycle, only the bounds stated here and the throughput of section
Egress.

While ``mbist_en`` is low, ``ready`` rises no later than 32 ``rr_clk`` cycles
after the later of the ``rst_n`` rise and 8 ``rr_clk`` cycles after the
``rr_rst_n`` rise.
After ``mbist_en`` falls, ``ready`` rises at the fifth rising ``clk`` edge,
so that a transfer can complete from the sixth, unless a reset and the
settings round after it, full banks or the takeover of a new ``LANE_ENABLE``
value holds it low.

Slice 0 of a stop owns lanes 0 to ceil(``LANES``/2) - 1 of each direction, and
slice 1 owns the rest. A slice writes each reply into a bank of the reply's
direction, choosing among its own lanes that are enabled (register
``LANE_ENABLE``) the one whose bank holds the fewest replies, the lower lane
on a tie. Every bank therefore has exactly one writer.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - ``LANES``
     - Slice 0 lanes
     - Slice 1 lanes
   * - 4
     - 0, 1
     - 2, 3
   * - 3
     - 0, 1
     - 2
   * - 2
     - 0
     - 1

Each bank is a 128-entry first-in, first-out queue.


Ring rules
----------

Every cycle, each stop decides for each lane from its registered arriving
slot. Let ``mine`` be ``held`` with ``owner`` equal to the stop's ``stop_id``,
and ``head`` be true when the lane's bank has a reply ready at its head. The
first rule that applies decides, and the slot output register loads every
cycle.

1. Inject, when the slot is empty (``valid`` low), ``open``, either not held
   or ``mine``, and ``head`` is true. The head reply goes into the slot with
   ``valid`` set, ``open`` kept high, ``held`` and ``owner`` cleared. The bank
   pops. If the slot was ``mine`` the stop's mark in that lane is cleared.
2. Release, when the slot is empty and ``mine`` and ``head`` is false.
   ``held`` and ``owner`` are cleared and so is the mark. A ``mine`` slot that
   is closed while ``head`` is true is not released. It passes on still held
   and the mark stays out.
3. Mark, when the slot is not held, the lane's head has waited past
   ``RES_COUNT`` and the stop has no mark out in that lane. The stop sets
   ``held`` and ``owner`` = ``stop_id`` and its mark is out. A full slot and
   an empty closed slot can both be marked.
4. Otherwise the slot passes unchanged.

A marked slot that carried a reply delivers it normally and comes back empty
and held. The egress books held slots before any others (section Egress), so a
stop whose lane keeps returning closed slots still reaches the D2D port
through its own mark.

Reservation counter
~~~~~~~~~~~~~~~~~~~

Each stop keeps an 8-bit wait counter per lane, saturating at 255. It counts
the cycles in which the lane's bank has a head and does not pop. It clears on
a pop and stays clear while the bank has no head. The head has waited past the
count when the counter is greater than ``RES_COUNT``. ``RES_COUNT`` = 0 lets a
stop mark after one waiting cycle, and ``RES_COUNT`` = 255 disables marking.
A stop has at most one mark out per lane, and the mark clears only on an
inject into, or a release of, its held slot.


Egress
------

The egress serves each direction d and lane L every cycle. When it sends a
slot back toward the first stop it records, in a 12-deep delay line per lane,
which sink it booked for that slot's return: NONE, CREDIT, OVERFLOW or DRAIN.

Delivery
~~~~~~~~

When a slot arrives back at the egress input register, its booking decides
what happens.

- A full slot booked CREDIT goes to the lane's D2D output register, and one
  booked OVERFLOW goes to the direction's overflow-queue write port. A full
  slot booked NONE or DRAIN cannot occur, and the RTL asserts this.
- An empty slot booked CREDIT gives its credit back, and one booked OVERFLOW
  frees its reserved entry.
- A slot booked DRAIN arrives empty, and the lane's D2D output register
  carries the overflow queue's head reply in that cycle.

Booking
~~~~~~~

Every slot is sent back empty (``valid`` low) with ``held`` and ``owner``
kept. Its ``open`` bit follows the booking, taken in this priority within a
direction:

1. Held slots, lowest lane first. A free credit of the lane gives CREDIT with
   ``open`` high. Otherwise the overflow write port of that return cycle, if
   not yet booked and if the queue has a free entry, gives OVERFLOW with
   ``open`` high. Otherwise the slot goes back closed with NONE.
2. Drain. While the direction's overflow queue holds replies not yet booked
   for drain, one slot a cycle goes back closed with DRAIN. It is the slot of
   the lowest lane whose returning slot is not held and whose lane has a free
   credit. The booking takes one credit of that lane and the lane's D2D output
   register 12 cycles later for the queue's head.
3. The other slots, lowest lane first. A free credit gives CREDIT with
   ``open`` high. Otherwise the overflow write port, if still free in this
   cycle and if the queue has a free entry, gives OVERFLOW with ``open``
   high. Otherwise the slot goes back closed with NONE.

The overflow write port takes at most one booking per direction a cycle. Since
a stop injects only into an open slot, no reply ever goes round twice and the
ring never stalls.

Credits
~~~~~~~

Each lane has a credit counter that is set to 16 by ``rst_n``. A high bit on
``d2dD_credit[L]`` in a cycle returns one credit, so a lane can return at most
one credit a cycle. The bit is registered at the port, and a credit returned
in cycle t can be booked from cycle t+2. A credit given back by an empty slot
at delivery can be booked no later than the next cycle.

A credit is busy from its booking to its return. That takes 12 cycles of
loop, 1 cycle into the D2D output register, the receiver's latency r, 1 cycle
in the port register and 1 to update the counter, 15 + r cycles in all. Here r
counts from the cycle in which the reply is on the port to the cycle of the
credit bit, so a receiver that returns the credit in the next cycle has r = 1.
The least credit count for one reply a lane a cycle is therefore 15 + r,
which is 16 for r = 1. The counter's reset value is fixed, so every receiver
must have room for 16 replies a lane and must return every credit at r = 1
for full rate. With a larger r a lane carries at most 16 / (15 + r) replies a
cycle.

A receiver must never return more credits than it received replies since the
last ``rst_n``. The counter does not check this.

D2D output
~~~~~~~~~~

``d2dD_valid[L]`` is high for exactly one cycle per reply and comes straight
from a register, as does ``d2dD_data``. There is no ready, since the credit is
the permission. ``d2dD_data`` is don't-care while ``valid`` is low and may hold
an old reply or unknown bits. A reply on a port carries no unknown bit.

Overflow queue
~~~~~~~~~~~~~~

Each direction has one overflow queue of 128 entries, first in, first out,
with one write and one read a cycle. An entry is reserved when a slot is
booked OVERFLOW and released when that slot returns empty or when its reply
leaves through a drain. A prefetch in flops guarantees that a drain booked 12
cycles earlier always finds its reply.

While a queue drains, one lane a cycle carries the queue's head instead of a
ring reply, and the other lanes keep their open slots. A lane whose receiver
stalls therefore does not slow the other lanes of its direction, which keep
delivering one reply a cycle each, from the ring or from the drain.

The drain is bounded. Once every lane of the direction has a free credit
whenever the booking asks for one, a queue holding N replies is empty within
N + 32 cycles.

Order and rate
~~~~~~~~~~~~~~

Order is free between lanes and between the ring and the overflow queue, so
replies of one slice can leave in any order. Each bank and each overflow queue
keeps its own order. The receiver identifies a reply by its header. The
latency of a single reply is not specified.

With all eight slices sending and every receiver at 16 credits and r = 1, both
ports together must deliver at least 1,900 x ``LANES`` replies per 1,000
cycles over a steady window, against a peak of 2,000 x ``LANES`` (7,600 of
8,000 at ``LANES`` = 4). The workload run prints this as
``FIGURE egress_replies_per_kcycle``.


Register ring
-------------

The register ring runs on ``rr_clk`` and moves frames of three 16-bit beats.
A frame's beats come on consecutive cycles with ``rr_in_valid`` high, beat 0
first. At least one idle cycle (``rr_in_valid`` low) separates two frames.
There is no ready.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Beat
     - Bits
     - Content
   * - 0
     - ``[15]``
     - 1 for a write, 0 for a read.
   * - 0
     - ``[14:12]``
     - Node. 0 is the top node and 1 + ``stop_id`` is a stop (1 to 4). Frames
       for nodes 5 to 7 pass unchanged.
   * - 0
     - ``[11:8]``
     - Reserved. Must be sent as zero. The nodes do not decode them.
   * - 0
     - ``[7:0]``
     - Register address.
   * - 1
     - ``[15:0]``
     - Data bits ``[15:0]``.
   * - 2
     - ``[15:0]``
     - Data bits ``[31:16]``.

The nodes form one chain: an input register at ``rr_in``, ``u_stop0`` to
``u_stop3`` (nodes 1 to 4), the top node (node 0), then ``rr_out``. The input
register and the top node sit in the west strip beside the register-ring
ports. Each node forwards every beat through one ``rr_clk`` register, so a
beat entering at ``rr_in`` leaves at ``rr_out`` exactly 6 ``rr_clk`` cycles
later.

- A node addressed by a write takes the data at beat 2 and forwards the frame
  unchanged.
- A node addressed by a read forwards beat 0 and replaces beats 1 and 2 with
  the register's value. The two halves may be taken in successive cycles. Only
  bits ``[15:0]`` of any register can change without a write frame, so this
  never splits a value.
- Every node restarts its beat count whenever ``valid`` is low. A frame that
  ends before its third beat is forwarded and changes no register, although a
  short read may leave with beat 1 replaced. Beats past the third, before
  ``valid`` drops, are forwarded and ignored.
- After ``rr_rst_n`` the input register and every node take and forward no
  beat until their ``valid`` input has been low once, so the tail of a frame
  that runs through the reset is dropped.
- A read of an undefined address returns zero. A write to a read-only or
  undefined address is ignored. Bits above a register's width read as zero and
  are ignored when written.

A node therefore acts on a frame whole or not at all. A write frame comes back
at ``rr_out`` unchanged whether or not the node took it.


Registers
---------

Top node (node 0)
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 14 8 18 50

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ``ID``
     - RO
     - 0x5249_0000 + ``LANES``
     - Identifies the block and its lane count.
   * - 0x01
     - ``MBIST``
     - RO
     - 0
     - ``[0]`` every engine done, ``[1]`` any engine failed, ``[2]`` to
       ``[5]`` fail of stop 0 to stop 3, ``[6]`` fail of the top engine.
   * - 0x02
     - ``OVERFLOW``
     - RO
     - 0
     - ``[7:0]`` replies held in the direction 0 queue, ``[15:8]`` in the
       direction 1 queue. A snapshot from the last crossing round.
   * - 0x03
     - ``SCRATCH``
     - RW
     - 0
     - 32 bits with no effect.

Stop node (nodes 1 to 4)
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 14 8 18 50

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ``ID``
     - RO
     - ``stop_id`` + 256 x ``LANES``
     - ``[1:0]`` ``stop_id``, ``[11:8]`` ``LANES``.
   * - 0x01
     - ``RES_COUNT``
     - RW
     - 32
     - ``[7:0]`` wait count for marks (section Ring rules).
   * - 0x02
     - ``LANE_ENABLE``
     - RW
     - all ones
     - ``[2*LANES-1:0]``, bit i enables lane index i for the slices' bank
       choice.
   * - 0x03
     - ``STATUS``
     - RO
     - 0
     - ``[0]`` settings applied in the ``clk`` domain, ``[1]`` the partition's
       ``mbist_done``, ``[2]`` its ``mbist_fail``.

A write to ``LANE_ENABLE`` that would leave either slice of the stop without
an enabled lane in either direction is ignored whole. The table lists the bits
that must stay set.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - ``LANES``
     - Legal ``LANE_ENABLE`` values
   * - 4
     - At least one of bits 0 and 1, one of 2 and 3, one of 4 and 5, and one
       of 6 and 7.
   * - 3
     - Bits 2 and 5, at least one of bits 0 and 1, and one of 3 and 4.
   * - 2
     - All four bits, so only 0xF is accepted.

A lane enable acts only on the slices' bank choice. The arbiters and the
egress keep serving a disabled lane, so its bank drains, its held slots are
released or used, and its marks still work.

A setting is in force in the ``clk`` domain no later than 24 ``rr_clk`` cycles
after the edge at which beat 2 of its write enters ``rr_in``. A new
``LANE_ENABLE`` is in force once every reply taken from then on goes to a lane
that it enables. ``STATUS[0]`` shows the state of the last crossing round, so
after ``rst_n`` it may still read one until the next round. A status word that
a read returns is at most 24 ``rr_clk`` cycles old.
``MBIST``, ``OVERFLOW`` and ``STATUS`` cross as whole words, so one read never
mixes values from different ``clk`` cycles, and a read that shows done also
shows the final fail bits.


Clock crossings
---------------

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - Signal
     - From, to
     - Crossing
   * - ``rst_n``
     - port, ``clk``
     - Two-flop synchronizer at the top, then registers of equal depth to
       every partition, so all stops leave reset in the same cycle.
   * - ``rr_rst_n``
     - port, ``rr_clk``
     - The same in the ``rr_clk`` domain.
   * - Settings (``RES_COUNT``, ``LANE_ENABLE``)
     - ``rr_clk``, ``clk``
     - Continuous four-phase handshake per stop. The request and the
       acknowledge each pass a two-flop synchronizer. Every round copies the
       whole settings word, held stable through the round, into a ``clk``
       register, and copies a ``clk`` status word back.
   * - ``STATUS`` (stops), ``MBIST`` and ``OVERFLOW`` (top node)
     - ``clk``, ``rr_clk``
     - The status word of a handshake of the same kind. The top node's
       handshake carries no settings.
   * - ``mbist_en``
     - port, ``clk``
     - Two-flop synchronizer at the top, whose output drives the top's engine
       and passes a second two-flop synchronizer in each partition.
   * - ``test_mode``, ``scan_en``
     - port
     - Static. They change only while every clock is stopped low.

``rr_rst_n`` returns the ``rr_clk`` half of the handshake to idle, and the
next round then completes. The ``clk`` half has no reset and runs on through
``rst_n``, so a round under way completes, and the status word changes only
as the ``clk`` side acknowledges a round, never while the ``rr_clk`` side
loads it. The crossing recovers from either reset alone. Settings live in
``rr_clk`` registers and survive ``rst_n``.


Resets
------

``rst_n`` and ``rr_rst_n`` are asynchronous and active low. Each reaches its
logic through a synchronizer, so the logic behind a port enters and leaves
reset no later than 8 cycles of its own clock after the reset input changes.
Every flop has a synchronous reset, except the ``clk`` half of each crossing
handshake (section Clock crossings), so ``clk`` must run while ``rst_n`` is
low and ``rr_clk`` while ``rr_rst_n`` is low.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Reset
     - Minimum low
     - Effect when applied alone
   * - ``rst_n``
     - 16 ``clk`` cycles
     - All ``clk`` state clears. Banks and overflow queues are emptied and
       their replies lost, every slot is empty and closed, all bookings are
       NONE, marks and wait counters clear, credits return to 16 and the BIST
       engines go idle. Register values survive and the register ring keeps
       running. The D2D receivers must be reset with it.
   * - ``rr_rst_n``
     - 8 ``rr_clk`` cycles
     - Register values return to their reset values and frames in flight are
       lost. The ``clk`` side keeps its last settings, so the slot ring keeps
       running, and takes the reset values from the next completed round.

After ``rr_rst_n`` rises, the first frame may start 8 ``rr_clk`` cycles later.
A frame that starts earlier is acted on whole or discarded. A frame cut by
``rr_rst_n`` is lost, and its tail is dropped (section Register ring), so
every later frame is aligned.

At power-up both resets must be asserted, and ``rst_n`` must stay low until
``rr_rst_n`` has been low for 8 ``rr_clk`` cycles. Until its reset has reached
it, the ``rr_clk`` half of the settings handshake holds any value and can run
rounds with unknown settings, which the ``clk`` side would then apply and
raise ``ready`` with. After power-up either reset may
come alone, as the table says.

After ``rst_n`` alone, the ``clk`` side holds its settings invalid and every
``ready`` low until a handshake round that started after the reset ended has
completed, so the ring never runs with settings that differ from the
registers. The ``clk`` side drops the round that may be out when the reset
ends and applies the next one. A register write that arrives while ``rst_n``
is in effect is kept in the ``rr_clk`` register and applied by the first
round that starts after the reset ends, before ``ready`` rises.

No port accepts a transfer while the logic behind it is in reset:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Port
     - Reset behind it
     - While in reset
   * - ``sliceN_valid``, ``sliceN_data``
     - ``rst_n``
     - ``ready`` low, nothing taken.
   * - ``d2dD_credit``
     - ``rst_n``
     - Ignored.
   * - ``d2dD_valid``
     - ``rst_n``
     - Low.
   * - ``rr_in_valid``, ``rr_in_data``
     - ``rr_rst_n``
     - Ignored, and ``rr_out_valid`` is low.
   * - ``mbist_en``
     - ``rst_n``
     - The engines stay idle, and start once the reset ends if ``mbist_en``
       is still high.

A slice transfer can still complete, and a reply can still leave a D2D port,
in the cycles between ``rst_n`` falling and the reset reaching the logic. Such
replies are lost with the rest.

After both resets have been applied for their minimum lengths, every control
output (``sliceN_ready``, ``d2dD_valid``, ``rr_out_valid``, ``scan_out``) is
known from the cycle in which the logic leaves reset. ``ready`` and
``d2dD_valid`` are low then, and ``rr_out_valid`` stays low until the first
frame comes through.


Test modes
----------

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 12 50

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``mbist_en``
     - Running clocks
   * - func
     - 0
     - 0
     - 0
     - ``clk``, ``rr_clk``
   * - shift
     - 1
     - 1
     - 0
     - ``test_clk``
   * - capture
     - 1
     - 0
     - 0
     - ``clk``, ``rr_clk`` (at speed)
   * - bist
     - 0
     - 0
     - 1
     - ``clk``, ``rr_clk``

``test_mode`` and ``scan_en`` change only while ``clk``, ``rr_clk`` and
``test_clk`` are all stopped low. In func mode ``clk`` and ``rr_clk`` may also
stop low together and restart, and the block then resumes with every reply
and setting kept. Every clock root has a plain mux that
selects the shift phase when ``test_mode`` and ``scan_en`` are both high, and
the functional clock otherwise. ``rst_n`` and ``rr_rst_n`` stay high in
shift and capture.

Shift clocks
~~~~~~~~~~~~

The shift-clock generator is a one-hot counter on ``test_clk``. Its flops are
the only ones outside scan and are cleared asynchronously to phase 0 (0001)
while ``test_mode`` is low. Phase k is a clock gate on ``test_clk`` enabled by
counter bit k, whose own test enable is tied low so that ``scan_en`` never
opens it. ``shift_clk``\ k therefore pulses high for the high half of a
``test_clk`` period once every 5 ns and rests low whenever ``test_clk`` is
stopped low.

Number the rising edges of ``test_clk`` from 1, starting with the first
rising edge after ``test_mode`` rises. Edge 1 gives the first ``shift_clk0``
pulse, and ``shift_clk``\ k pulses on edges 4n + k + 1 for n = 0, 1, 2 and
so on. Phase k clocks
partition k (both its ``clk`` and ``rr_clk`` pins) and top phase group k.

Scan ports
~~~~~~~~~~

``scan_in[8k+j]`` feeds chain j of phase k. That chain runs through top
phase group k and then chain j of ``u_stop``\ k, and leaves on
``scan_out[8k+j]``. Chains stay within one phase. The RTL ties every
``scan_out`` low, and the flow stitches the chains. Outside shift the scan
inputs are held low and the scan outputs are gated low by ``scan_en``.


Memory BIST
-----------

Each partition has one engine for its 10 x ``LANES`` macros (40 at
``LANES`` = 4) and the top has one for its 10 overflow macros. All engines
run in parallel while ``mbist_en`` is high.

- Start. ``mbist_en`` may rise only while the block holds no reply, for
  example directly after ``rst_n``. A slice transfer can still complete at
  the first six rising ``clk`` edges after the rise, and such replies are
  kept and delivered. A partition's engine starts once its input registers
  and banks are empty. The top's engine starts once the egress books no slot
  for the overflow queues, no booked write or drain is on its way and both
  queues are empty. The egress books no overflow slot while ``mbist_en`` is
  in effect. Each engine then runs March C- on every macro: up w0, up r0 w1,
  up r1 w0, down r0 w1, down r1 w0, up r0, with all-zero and all-one words.
- Done. Each engine raises done no later than 4,096 ``clk`` cycles after
  ``mbist_en`` rises, or, where replies were taken after the rise, no later
  than 1,400 cycles after the last of them has left on a D2D port, whichever
  is later. Done stays high while ``mbist_en`` stays high. The top raises its
  done when all five engines are done.
- Fail. An engine raises fail on any mismatch, and fail stays high until
  ``mbist_en`` falls.
- End. ``mbist_en`` low returns every engine to idle with done and fail low,
  and gives the macros back to the function. The macros' contents are then
  undefined, which is harmless because the queues were empty. ``ready`` rises
  again at the fifth rising ``clk`` edge after ``mbist_en`` falls.

Results are read through the register ring, from ``MBIST`` at the top node and
``STATUS`` at each stop. The macro simulation model can plant a fault in which
bit 0 of word 5 reads as one in every macro whose instance path contains a
given text (plusarg ``+sram_fault=TEXT``). One macro's path is
``u_stopK.g_lane[I].u_bank.g_macro[M]`` in a partition (I = direction x
``LANES`` + lane, M = 0 to 4) and ``u_overflowD.g_macro[M]`` at the top. With
``+sram_fault=u_stop2`` a run must end with ``MBIST[0]``, ``[1]`` and ``[4]``
set and the other fail bits clear.


Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Requests
     - Outcome
   * - Two slices on one bank
     - Cannot happen. Every bank has one writer.
   * - A slice write and a pop on one bank
     - Both happen in the cycle. The bank never reads the macro entry that is
       being written.
   * - Two stops and one open empty slot
     - The first stop along the ring with a head that may inject takes it.
   * - Two stops that want to mark one slot
     - The first stop along the ring marks it. Later stops see it held.
   * - A held slot and an open unheld slot at the owner
     - Whichever arrives first with a head takes the reply. The mark stays out
       until the held slot comes round and is used or released.
   * - Held and unheld slots booking the same lane's credit
     - Held slots book first, then the drain, then the other slots.
   * - Two lanes on the overflow write port
     - One booking per direction a cycle. Held slots first, lowest lane first,
       then other slots, lowest lane first. The directions do not interact.
   * - A ring arrival and an overflow drain on one D2D lane
     - Cannot happen. A DRAIN slot goes back closed, no stop can inject into
       it, so it returns empty and the D2D register is the drain's.
   * - A credit return and a booking on one lane
     - Both take effect in the cycle. A lane never has more than 16 credits
       booked or outstanding.
   * - An overflow write and a drain read
     - Both happen in the cycle, on the queue's own write and read ports.
   * - A write and a read of one register in one frame
     - Cannot happen, since a frame is either a write or a read. A read that
       follows a write to the same register, after the one idle cycle,
       returns the written value, or the old value if the write was ignored.
   * - A register write during ``rst_n``
     - Kept in the ``rr_clk`` register and applied by the first round that
       starts after the reset ends, before ``ready`` rises.
   * - A register write during ``rr_rst_n``
     - Ignored.
   * - A settings change and marks already out
     - Marks stay out. The new ``RES_COUNT`` applies from the cycle it arrives
       in ``clk``.
   * - A lane disable and a reply in the input stage
     - The order is free until the new value is in force (section Registers).
       A reply whose bank was chosen before the setting arrived goes to that
       bank.
