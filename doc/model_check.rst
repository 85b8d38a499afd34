Nairobi-RRI model checking
==========================

The slot protocol of the ring (marks, held slots, the egress's sink booking
one loop ahead, credits, the overflow queue and its drain) is checked with two
Murphi models in ``model/``. The first follows slots as messages around a
shortened ring. The second follows the egress's booking pipeline cycle by
cycle with its tables. Both are synchronous: one rule fires once per clock
cycle, and the environment (slices, stops where they are abstracted, the D2D
receiver) makes its choices as parameters of that rule.

``make model`` generates each run from its model with some constants set,
compiles the verifier at ``-O2 -mcx16``, runs it on two threads and fails on
any error, on a state with no enabled rule, or after five minutes. A run that
keeps a counterexample must fail on exactly that property. The checker is
Rumur v2025.02.02 (Debian package ``rumur`` 2025.02.02-1). The target runs
outside CI and takes about 15 minutes on this machine.


Slot ring model
---------------

``model/slot_ring.m`` has one direction with two stops, the egress and two
lanes. Each lane's loop is cut to three slot registers, one in front of each
decision point (stop 0, stop 1, the egress), so a slot meets the decision
points in the same order as on the full ring and a booking returns three
cycles after it is made. The booking travels with the slot and stands for
the slot's delay-line entry.

Lane 0 is complete. Each stop has a bank of depth 2 that its slice may write
in any cycle, a wait counter and a mark, and follows the inject, release and
mark rules of the interface specification (section Ring rules). The stops of
lane 1 are abstracted: in any cycle either stop may fill an empty, open slot
that is not held, and lane 1 has no marks. Lane 1 still books credits,
overflow entries and the drain at the egress, so the two lanes compete for
the overflow write port and for the drain.

The egress delivers, books and drains as the interface specification states
(section Egress). Its decisions read the tables as they were registered at
the start of the cycle. The overflow queue keeps its replies in order. Each
lane's receiver holds what it was sent and frees one reply a cycle or stalls.
Every reply carries its stop and lane, and for each bank the model counts the
replies written and not yet delivered.

Sizes
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Size
   * - Stops, lanes, loop registers a lane
     - 2, 2, 3
   * - Bank depth
     - 2
   * - Credits a lane (``CREDITS``)
     - 1 or 2
   * - Overflow entries (``OVERFLOW_ENTRIES``)
     - 1 or 2
   * - Programmed count (``RES_COUNT``)
     - 0 and 1, chosen at reset
   * - Wait counter
     - saturates at ``RES_COUNT`` + 1, or just past the bound under test

Properties
~~~~~~~~~~

A message that a state does not expect stops the run:

- a full slot that reaches the egress booked NONE or DRAIN,
- a drain with an empty overflow queue, or an overflow write with no free
  entry,
- a held slot that reaches its owner while the owner has no mark out,
- a reply delivered that was never written or was already delivered,
- a reply at a receiver that is full (credit overrun), and a credit returned
  above the count.

Invariants checked in every state:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Invariant
     - Meaning
   * - one held slot per mark
     - A stop with a mark out in lane 0 owns exactly one held slot there, and
       a stop with no mark owns none.
   * - full slot has a sink
     - Every full slot is booked CREDIT or OVERFLOW.
   * - credits conserved
     - Free credits, replies at the receiver and CREDIT or DRAIN bookings in
       flight add up to the count.
   * - overflow reservations fit
     - Entries in use and OVERFLOW bookings in flight never exceed the queue.
   * - drains have replies
     - DRAIN bookings in flight never exceed the replies in the queue.
   * - every reply held once
     - For each bank, the replies in the bank, in slots and in the overflow
       queue equal those written and not yet delivered.
   * - bounded wait past the count
     - With ``PROMPT``, no lane 0 head waits more than ``WAIT_BOUND`` cycles
       after it has waited past the count.
   * - ring can empty (liveness)
     - From every reachable state a state with no reply in any bank, slot or
       overflow entry can be reached.

The liveness property is our deadlock check. Rumur proves it by iterating over
all states, which takes too long in the runs with a long wait counter, so those
runs check the bounded wait instead, which is the stronger property for
lane 0.

Runs
~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 40 14 8 14

   * - Run
     - Settings
     - States
     - Time
     - Result
   * - ring_two_lanes
     - 1 credit, 2 entries, any receiver
     - 405,710
     - 62 s
     - pass
   * - ring_two_lanes_credits2
     - 2 credits, 1 entry, any receiver
     - 915,766
     - 181 s
     - pass
   * - ring_one_lane
     - lane 1 idle, 2 credits, 2 entries
     - 1,070,454
     - 159 s
     - pass
   * - ring_bounded_wait
     - lane 0 prompt, lane 1 stalled, 2 credits, bound 13
     - 2,514,110
     - 118 s
     - pass
   * - ring_wait_bound_tight
     - as above, count 0, bound 12
     - 856,997
     - 37 s
     - counterexample kept
   * - ring_old_rules
     - as above, 5 credits, 7 entries, bound 24, full slots marked only, no
       held priority
     - 1,213,601
     - 110 s
     - counterexample kept
   * - ring_no_held_priority
     - as above, bound 16, closed slots marked, no held priority
     - 366,017
     - 13 s
     - counterexample kept
   * - ring_reserve_held
     - as ring_bounded_wait, credits kept back for held slots, bound 9
     - 2,289,398
     - 129 s
     - pass

What it leaves out
~~~~~~~~~~~~~~~~~~

- The loop has 3 registers, not 12, and a stop has one register instead of
  its input and output registers. Every bound found here is in cycles of this
  loop.
- Lane 1 has no banks and no marks, so ownership and waiting are checked on
  lane 0 only, and lane 1 is a source of overflow traffic.
- The second direction, the reply data bits and the bank memories are left
  out. The SRAM read, the prefetch and the port registers take no cycles.
- Per-bank order is not checked as a property. A bank gives only its head,
  the slots of a lane move together and cannot pass each other, and the
  overflow queue is first in, first out, so order on one path follows from the
  model's structure. Order between the ring and the overflow queue is free.
- Lane enables, resets and the register ring are not modelled.
- With two credits and an overflow queue of two entries in both lanes at once
  the run did not finish in five minutes, so that size is checked with lane 1
  idle or with one of the two reduced.


Egress booking model
--------------------

``model/egress_booking.m`` follows one direction of the egress cycle by cycle
with two lanes. Each cycle the slot of each lane in E0 is arbitrary, except
that a slot sent back closed cannot come back full, and it may be held. The
egress delivers from E0, books from its registered tables and shifts the
delay line. The tables are the ones the RTL keeps:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Table
     - Model
   * - Booking delay line
     - ``LOOP`` entries a lane, the last belonging to the slot in E0
   * - Credit counters
     - one a lane, reset to ``CREDITS``
   * - Overflow entry count
     - replies in the queue
   * - Overflow reservations
     - OVERFLOW bookings in flight
   * - Drain bookings
     - DRAIN bookings in flight
   * - D2D output registers
     - one a lane
   * - Credit port register
     - one a lane, between the receiver's credit bit and the counter

A full slot booked CREDIT reaches the D2D output register one cycle after E0
and the receiver in the next. The receiver frees a reply in any later cycle,
its credit bit is registered at the port, and the counter counts it at the end
of that cycle. A credit returned in cycle t can therefore be booked in cycle
t + 2, and a credit given back by an empty slot in the next cycle. No other
bypass is modelled.

The drain condition is entered at an arbitrary cycle. From then on no slot
arrives held, every receiver frees a reply in each cycle in which it holds
one, and paths on which a lane's counter reaches zero are discarded (a Rumur
``assume``). ``FULL_RATE`` starts in that condition at reset and proves, rather
than assumes, that no counter reaches zero.

Properties
~~~~~~~~~~

Deliveries are checked as in the slot ring model (a full slot without a sink,
a drain with no reply, an overflow write with no entry, a receiver overrun, a
counter above the count). In addition:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Invariant
     - Meaning
   * - reservations match the line
     - The reservation count equals the OVERFLOW entries in the delay line.
   * - drain bookings match the line
     - The drain count equals the DRAIN entries in the delay line.
   * - credits conserved
     - Counter, CREDIT and DRAIN entries in the line, the D2D register, the
       receiver and the port register add up to the count.
   * - queue empty within the drain bound
     - A queue holding N replies when the drain condition starts is empty
       after N + 2 x ``LOOP`` + ``DRAIN_SLACK`` cycles.
   * - full rate never waits for a credit
     - With ``FULL_RATE``, every counter stays above zero.

Runs
~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 40 14 8 14

   * - Run
     - Settings
     - States
     - Time
     - Result
   * - egress_tables
     - loop 8, 2 credits, 2 entries, any receiver
     - 686,453
     - 48 s
     - pass
   * - egress_drain_loop2
     - loop 2, 6 credits, slack 1
     - 59,431
     - 8 s
     - pass
   * - egress_drain_loop3
     - loop 3, 7 credits, slack 1
     - 440,113
     - 61 s
     - pass
   * - egress_drain_tight
     - loop 2, 6 credits, slack 0
     - 29,543
     - 2 s
     - counterexample kept
   * - egress_full_rate
     - loop 12, 16 credits
     - 1,121
     - 0 s
     - pass
   * - egress_credit_short
     - loop 12, 15 credits
     - 54
     - 0 s
     - counterexample kept

What it leaves out
~~~~~~~~~~~~~~~~~~

- The stops are not modelled. Arriving slots are arbitrary, so the model
  allows more held slots than marks could make.
- The drain bound is checked at loops of 2 and 3 with two overflow entries.
  The full loop of 12 with 16 credits did not finish in five minutes outside
  the full-rate run, and the safety run at loop 12 with 2 credits did not
  either, so the tables are checked at loop 8.
- The overflow memory, its read latency and the prefetch are not modelled.
  The model takes a reply as readable in the cycle after its write, which the
  prefetch must guarantee for a drain booked a loop earlier.
- Held slots are excluded from the drain condition. A held slot only moves the
  drain to another lane, or by one cycle when every lane's slot is held.


Decisions
---------

The rules in the interface specification left these points open, and the
models settle them as follows. The RTL and the bench must follow them.

- Booking reads the credit counters, the entry count and the drain count as
  registered at the start of the cycle. A credit or an entry given back by the
  slot now in E0 is usable from the next cycle.
- The free entries are the queue size less the entries in use and the OVERFLOW
  bookings in flight, counted at the start of the cycle. A write into a full
  queue is refused even when a drain reads in the same cycle.
- "Replies not yet booked for drain" is the entry count less the DRAIN
  bookings in flight, at the start of the cycle.
- In the old rules, against which the change is shown, a stop marks full slots
  only, held slots have no priority, and the drain may take a held slot.
- The least credit count for full rate is the loop plus 4 (16 at a loop of 12
  with a receiver that returns the credit in the next cycle), as the interface
  specification states.
- A slot of lane 1 is filled by either stop whenever it is empty, open and not
  held. This stands for any traffic on a lane whose receiver stalls.


Counterexamples
---------------

The traces below are read from the run logs in ``build/model``. A slot is
written as F (full) or - (empty), o or c (open or closed), h and the owner
when held, and its booking after the colon. Cycle numbers count from reset.

Lane 0 starves under the old rules (ring_old_rules)
  Lane 1's receiver never frees, lane 0's frees every cycle, and lane 0 has 5
  credits, the full-rate count of this loop. Lane 1 fills every open slot and
  books the overflow queue, so the drain wants a lane 0 slot in every cycle.
  Stop 1 marks a full slot in cycle 9. From cycle 10 the held slot is in E0
  every three cycles and each time the drain takes it and sends it back
  closed (``-ch1:D`` in cycles 10, 13, 16 and so on), while the other two
  lane 0 slots book credits for stop 0. From cycle 16 the state repeats every
  three cycles except for stop 1's wait counter, so the head waits for ever.
  The run stops when the wait passes the bound of 24. With one or two
  credits the old rules only lengthen the wait (more than 20 cycles past the
  count, against 13), because the drain cannot take every lane 0 slot. Test:
  the bench's reservation run with lanes 1 to 3 stalled and lane 0 returning
  credits.

Marks on closed slots alone do not help (ring_no_held_priority)
  Stop 1 marks in cycle 6, and its held slot is booked DRAIN in cycles 7 and
  16 and NONE in cycles 10, 13 and 19, while stop 0 takes the freed credits.
  The wait reaches 17 cycles past the count in cycle 22. The drain must skip
  held slots and held slots must book first. Test: the same bench run.

Waits up to 13 cycles with the new rules (ring_wait_bound_tight)
  With the new rules the wait is bounded, but the held slot only gets a credit
  if one is free in the cycle in which it is in E0. In the trace stop 1 marks
  an empty slot booked DRAIN in cycle 11. In cycles 12, 15 and 18 its slot is
  in E0 when lane 0 has no free credit, because the credits freed in between
  were booked by stop 0's open slots (cycles 14 and 16) and by the drain
  (cycle 19). It books a credit in cycle 21 and reaches stop 1 two cycles
  later, when the head has waited 13 cycles past the count. The bound of 13
  passes for both counts. Test: the bench's reservation run must show that
  no lane 0 head waits past the count by more than the bound measured there.

Credit kept back for held slots (ring_reserve_held)
  We also tried keeping a freed credit back from unheld slots and from the
  drain while a held slot of that lane is on its way back without a sink. The
  bound then falls from 13 to 9 cycles past the count at this size. The
  interface specification does not have this rule, and no RTL is asked to
  follow it.

Drain bound (egress_drain_tight)
  The drain condition starts in a cycle whose decision still finds lane 1
  without a credit, so that slot is booked OVERFLOW. Its reply is written two
  cycles later, the drain books it in the next cycle (the entry count is
  registered), and it leaves two cycles after that. The queue, empty when the
  condition started, is empty only after 2 x ``LOOP`` + 1 cycles, so the
  slack must be 1. With a loop of 12 the bound is N + 25, inside the
  specification's N + 32, because at most one OVERFLOW booking a cycle can be
  in flight when the condition starts. Test: the bench's overflow drain run.

Fifteen credits are short (egress_credit_short)
  From reset every slot is booked CREDIT and, after the first loop, comes
  back full.
  A credit booked in cycle t is bookable again in cycle t + 16, so after 15
  bookings the counter is zero and a slot goes back closed. Test: the bench's
  workload run at the least credit count.


Findings for the specification
------------------------------

- Case S1 of the design review is real in the model. Without the change a lane
  0 head waits for ever while lane 1 stalls and lane 0 has its full-rate
  credit count. Marks on closed slots alone do not bound the wait
  (ring_no_held_priority), and the held slots' priority over the drain is
  needed. At one or two credits the priority alone also passed the bound of
  13 in a run with closed marks off, which is not kept in ``make model``.
- The wait after a mark is bounded but depends on the credits and the loop. It
  is 13 cycles past the count in the model, where the loop is 3. The
  specification should state that a head's wait is bounded while its lane's
  receiver returns credits, and not give a number in cycles.
- The drain bound of N + 32 holds with 7 cycles to spare, taking N + 2 x 12 +
  1 from the model.
- The least credit count of 16 is exact.
