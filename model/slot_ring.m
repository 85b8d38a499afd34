-- SIZE
const
  STOPS : 2;
  LANES : 2;
  LOOP : 3;                     -- one slot register per decision point
  EGRESS : 2;                   -- loop position read by the egress
  BANK_DEPTH : 2;
  CREDITS : 1;
  OVERFLOW_ENTRIES : 2;
  PENDING : 15;
  WAIT_BOUND : 12;              -- cycles past the count a lane 0 head may wait

-- CONFIGURATION
  RES_LOW : 0;                  -- programmed counts tried
  RES_HIGH : 1;
  PROMPT : false;               -- lane 0 receiver frees a reply every cycle it holds one
  OTHER_LANE : true;            -- lane 1 carries traffic
  OTHER_STALLED : false;        -- lane 1 receiver never frees
  EMPTY_CHECK : true;           -- prove that the ring can always empty
  MARK_CLOSED : true;           -- stops may mark empty closed slots
  HELD_FIRST : true;            -- held slots are booked ahead of the drain, which skips them
  RESERVE_HELD : false;         -- credits stay back for held slots sent without a sink

type
  stop_t : 0..STOPS-1;
  lane_t : 0..LANES-1;
  position_t : 0..LOOP-1;
  wait_t : 0..WAIT_BOUND+3;
  booking_t : enum { NONE, CREDIT, OVERFLOW, DRAIN };

  reply_t : record
    source : stop_t;
    lane : lane_t;
  end;

  -- The booking stands for the egress delay-line entry of the slot.
  slot_t : record
    valid : boolean;
    open : boolean;
    held : boolean;
    owner : stop_t;
    reply : reply_t;
    booking : booking_t;
    waiting : boolean;          -- held when sent back without a sink
  end;

  bank_t : record
    count : 0..BANK_DEPTH;
    wait : wait_t;
    mark : boolean;
  end;

var
  ring : array [lane_t] of array [position_t] of slot_t;
  bank : array [stop_t] of bank_t;             -- lane 0 banks
  credits : array [lane_t] of 0..CREDITS;
  receiver : array [lane_t] of 0..CREDITS;     -- replies held by the receiver
  overflow : array [0..OVERFLOW_ENTRIES-1] of reply_t;
  overflow_count : 0..OVERFLOW_ENTRIES;
  res_count : 0..1;
  pending : array [stop_t] of array [lane_t] of 0..PENDING;

-- COUNTS
function booked(lane : lane_t; kind : booking_t) : 0..LOOP;
var total : 0..LOOP;
begin
  total := 0;
  for position : position_t do
    if ring[lane][position].booking = kind then
      total := total + 1;
    end;
  end;
  return total;
end;

function booked_all(kind : booking_t) : 0..LOOP*LANES;
var total : 0..LOOP*LANES;
begin
  total := 0;
  for lane : lane_t do
    total := total + booked(lane, kind);
  end;
  return total;
end;

-- Held slots that the egress sent back without a sink and has not seen again.
function waiting_in(lane : lane_t) : 0..LOOP;
var total : 0..LOOP;
begin
  total := 0;
  for position := 0 to LOOP-2 do
    if ring[lane][position].waiting then
      total := total + 1;
    end;
  end;
  return total;
end;

function held_by(stop : stop_t) : 0..LOOP;
var total : 0..LOOP;
begin
  total := 0;
  for position : position_t do
    if ring[0][position].held then
      if ring[0][position].owner = stop then
        total := total + 1;
      end;
    end;
  end;
  return total;
end;

function copies(source : stop_t; lane : lane_t) : 0..PENDING;
var total : 0..PENDING;
begin
  total := 0;
  if lane = 0 then
    total := bank[source].count;
  end;
  for position : position_t do
    if ring[lane][position].valid then
      if ring[lane][position].reply.source = source then
        total := total + 1;
      end;
    end;
  end;
  for entry := 0 to OVERFLOW_ENTRIES-1 do
    if entry < overflow_count then
      if overflow[entry].source = source & overflow[entry].lane = lane then
        total := total + 1;
      end;
    end;
  end;
  return total;
end;

function wait_limit() : wait_t;
begin
  if PROMPT then
    return res_count + WAIT_BOUND + 2;
  end;
  return res_count + 1;
end;

-- RECEIVER
procedure deliver(reply : reply_t; lane : lane_t);
begin
  assert pending[reply.source][reply.lane] > 0 "reply delivered twice or never written";
  pending[reply.source][reply.lane] := pending[reply.source][reply.lane] - 1;
  assert receiver[lane] < CREDITS "receiver overrun";
  receiver[lane] := receiver[lane] + 1;
end;

-- STOP ON LANE 0
procedure stop_step(stop : stop_t; var slot : slot_t);
var mine : boolean;
    head : boolean;
    pop : boolean;
begin
  alias entry : bank[stop] do

    mine := false;
    if slot.held then
      if slot.owner = stop then
        assert entry.mark "held slot reaches a stop with no mark out";
        mine := true;
      end;
    end;
    head := entry.count > 0;
    pop := false;

    if !slot.valid & slot.open & (!slot.held | mine) & head then
      slot.valid := true;
      slot.held := false;
      undefine slot.owner;
      slot.reply.source := stop;
      slot.reply.lane := 0;
      entry.count := entry.count - 1;
      pop := true;
      if mine then
        entry.mark := false;
      end;
    elsif !slot.valid & mine & !head then
      slot.held := false;
      undefine slot.owner;
      entry.mark := false;
    elsif !slot.held & entry.wait > res_count & !entry.mark &
          (slot.valid | (MARK_CLOSED & !slot.open)) then
      slot.held := true;
      slot.owner := stop;
      entry.mark := true;
    end;

    if head & !pop then
      if entry.wait < wait_limit() then
        entry.wait := entry.wait + 1;
      end;
    else
      entry.wait := 0;
    end;

  end;
end;

-- EGRESS
procedure book(lane : lane_t; var slot : slot_t; var port_used : boolean;
               var free_entries : 0..OVERFLOW_ENTRIES; kept : 0..LOOP);
begin
  if credits[lane] > kept then
    credits[lane] := credits[lane] - 1;
    slot.booking := CREDIT;
    slot.open := true;
  elsif !port_used & free_entries > 0 then
    port_used := true;
    free_entries := free_entries - 1;
    slot.booking := OVERFLOW;
    slot.open := true;
  else
    slot.booking := NONE;
    slot.open := false;
  end;
end;

procedure egress_step(var sent : array [lane_t] of slot_t; var returned : array [lane_t] of boolean);
var free_entries : 0..OVERFLOW_ENTRIES;
    drain_wanted : boolean;
    port_used : boolean;
    drained : boolean;
    decided : array [lane_t] of boolean;
    kept : array [lane_t] of 0..LOOP;
    arrived : slot_t;
begin
  -- Decisions read the tables as registered at the start of the cycle, with no bypass.
  if overflow_count + booked_all(OVERFLOW) > OVERFLOW_ENTRIES then
    free_entries := 0;
  else
    free_entries := OVERFLOW_ENTRIES - overflow_count - booked_all(OVERFLOW);
  end;
  drain_wanted := overflow_count > booked_all(DRAIN);
  for lane : lane_t do
    kept[lane] := (RESERVE_HELD ? waiting_in(lane) : 0);
  end;

  -- deliveries
  for lane : lane_t do
    arrived := ring[lane][EGRESS];
    returned[lane] := false;
    if arrived.valid then
      switch arrived.booking
      case CREDIT:
        deliver(arrived.reply, lane);
      case OVERFLOW:
        assert overflow_count < OVERFLOW_ENTRIES "overflow write with no free entry";
        overflow[overflow_count] := arrived.reply;
        overflow_count := overflow_count + 1;
      else
        error "full slot reaches the egress with no sink booked";
      end;
    else
      switch arrived.booking
      case CREDIT:
        returned[lane] := true;
      case DRAIN:
        assert overflow_count > 0 "drain booked with the overflow queue empty";
        deliver(overflow[0], lane);
        for entry := 0 to OVERFLOW_ENTRIES-1 do
          if entry < OVERFLOW_ENTRIES-1 then
            overflow[entry] := overflow[entry+1];
          end;
        end;
        undefine overflow[OVERFLOW_ENTRIES-1];
        overflow_count := overflow_count - 1;
      else
      end;
    end;
  end;

  -- send back
  port_used := false;
  drained := false;
  for lane : lane_t do
    sent[lane] := ring[lane][EGRESS];
    sent[lane].valid := false;
    undefine sent[lane].reply;
    decided[lane] := false;
  end;

  if HELD_FIRST then
    for lane : lane_t do
      if sent[lane].held then
        book(lane, sent[lane], port_used, free_entries, 0);
        decided[lane] := true;
      end;
    end;
  end;

  for lane : lane_t do
    sent[lane].waiting := RESERVE_HELD & sent[lane].held & decided[lane] & !sent[lane].open;
  end;

  if drain_wanted then
    for lane : lane_t do
      if !drained & !decided[lane] & credits[lane] > kept[lane] &
         (!HELD_FIRST | !sent[lane].held) then
        credits[lane] := credits[lane] - 1;
        sent[lane].booking := DRAIN;
        sent[lane].open := false;
        decided[lane] := true;
        drained := true;
      end;
    end;
  end;

  for lane : lane_t do
    if !decided[lane] then
      book(lane, sent[lane], port_used, free_entries, kept[lane]);
    end;
  end;
end;

-- CYCLE
-- Lane 1 has no banks. Either stop may fill any empty, open and unheld slot on it.
ruleset write0 : boolean; write1 : boolean; fill0 : boolean; fill1 : boolean;
        free0 : boolean; free1 : boolean do
  rule "cycle"
    (!write0 | bank[0].count < BANK_DEPTH) &
    (!write1 | bank[1].count < BANK_DEPTH) &
    (!fill0 | (OTHER_LANE & !ring[1][0].valid & ring[1][0].open & !ring[1][0].held)) &
    (!fill1 | (OTHER_LANE & !ring[1][1].valid & ring[1][1].open & !ring[1][1].held)) &
    (free0 ? receiver[0] > 0 : !(PROMPT & receiver[0] > 0)) &
    (!free1 | (receiver[1] > 0 & !OTHER_STALLED))
  ==>
  var
    next : array [lane_t] of array [position_t] of slot_t;
    sent : array [lane_t] of slot_t;
    returned : array [lane_t] of boolean;
    frees : array [lane_t] of boolean;
    writes : array [stop_t] of boolean;
    fills : array [stop_t] of boolean;
    slot : slot_t;
  begin
    frees[0] := free0;
    frees[1] := free1;
    writes[0] := write0;
    writes[1] := write1;
    fills[0] := fill0;
    fills[1] := fill1;

    -- stops
    for stop : stop_t do
      slot := ring[0][stop];
      stop_step(stop, slot);
      next[0][stop+1] := slot;

      slot := ring[1][stop];
      if fills[stop] then
        slot.valid := true;
        slot.reply.source := stop;
        slot.reply.lane := 1;
        pending[stop][1] := pending[stop][1] + 1;
      end;
      next[1][stop+1] := slot;
    end;

    -- egress
    egress_step(sent, returned);
    for lane : lane_t do
      next[lane][0] := sent[lane];
      if returned[lane] then
        credits[lane] := credits[lane] + 1;
      end;
    end;
    ring := next;

    -- receiver frees
    for lane : lane_t do
      if frees[lane] then
        receiver[lane] := receiver[lane] - 1;
        assert credits[lane] < CREDITS "credit returned beyond the count";
        credits[lane] := credits[lane] + 1;
      end;
    end;

    -- slice writes
    for stop : stop_t do
      if writes[stop] then
        bank[stop].count := bank[stop].count + 1;
        pending[stop][0] := pending[stop][0] + 1;
      end;
    end;
  end;
end;

-- RESET
ruleset count : RES_LOW..RES_HIGH do
  startstate "reset"
  begin
    for lane : lane_t do
      for position : position_t do
        ring[lane][position].valid := false;
        ring[lane][position].open := false;
        ring[lane][position].held := false;
        undefine ring[lane][position].owner;
        undefine ring[lane][position].reply;
        ring[lane][position].booking := NONE;
        ring[lane][position].waiting := false;
      end;
      credits[lane] := CREDITS;
      receiver[lane] := 0;
    end;
    for stop : stop_t do
      bank[stop].count := 0;
      bank[stop].wait := 0;
      bank[stop].mark := false;
      for lane : lane_t do
        pending[stop][lane] := 0;
      end;
    end;
    undefine overflow;
    overflow_count := 0;
    res_count := count;
  end;
end;

-- OWNERSHIP
invariant "one held slot per mark"
  forall stop : stop_t do
    held_by(stop) = (bank[stop].mark ? 1 : 0)
  end;

invariant "no marks on lane 1"
  forall position : position_t do !ring[1][position].held end;

-- SINKS AND CREDITS
invariant "full slot has a sink"
  forall lane : lane_t do forall position : position_t do
    ring[lane][position].valid ->
      (ring[lane][position].booking = CREDIT | ring[lane][position].booking = OVERFLOW)
  end end;

invariant "credits conserved"
  forall lane : lane_t do
    credits[lane] + receiver[lane] + booked(lane, CREDIT) + booked(lane, DRAIN) = CREDITS
  end;

invariant "overflow reservations fit"
  overflow_count + booked_all(OVERFLOW) <= OVERFLOW_ENTRIES;

invariant "drains have replies"
  booked_all(DRAIN) <= overflow_count;

-- DATA
invariant "every reply held once"
  forall stop : stop_t do forall lane : lane_t do
    copies(stop, lane) = pending[stop][lane]
  end end;

invariant "slot reply from its own lane"
  forall lane : lane_t do forall position : position_t do
    ring[lane][position].valid -> ring[lane][position].reply.lane = lane
  end end;

-- PROGRESS
invariant "bounded wait past the count"
  PROMPT -> forall stop : stop_t do bank[stop].wait <= res_count + WAIT_BOUND + 1 end;

liveness "ring can empty"
  !EMPTY_CHECK |
  (overflow_count = 0 &
   forall stop : stop_t do bank[stop].count = 0 end &
   forall lane : lane_t do forall position : position_t do !ring[lane][position].valid end end);
