-- SIZE
const
  LANES : 2;
  LOOP : 4;                     -- cycles from the send-back decision to the same slot in E0
  CREDITS : 8;                  -- LOOP + 4, the least count for full rate
  OVERFLOW_ENTRIES : 2;
  DRAIN_SLACK : 4;              -- drain bound is N + 2 * LOOP + DRAIN_SLACK

-- CONFIGURATION
  HELD_FIRST : true;
  DRAIN_CHECK : true;           -- run into the drain condition at some point
  FULL_RATE : false;            -- start in the drain condition and prove it instead of assuming it

type
  lane_t : 0..LANES-1;
  stage_t : 0..LOOP-1;
  booking_t : enum { NONE, CREDIT, OVERFLOW, DRAIN };
  timer_t : 0..OVERFLOW_ENTRIES + 2*LOOP + DRAIN_SLACK + 1;

var
  -- delay line
  line : array [lane_t] of array [stage_t] of booking_t;   -- stage LOOP-1 belongs to the slot in E0

  -- egress tables
  credits : array [lane_t] of 0..CREDITS;
  overflow_count : 0..OVERFLOW_ENTRIES;
  overflow_reserved : 0..OVERFLOW_ENTRIES;
  drain_booked : 0..OVERFLOW_ENTRIES;

  -- D2D output registers and the receiver
  output_valid : array [lane_t] of boolean;
  receiver : array [lane_t] of 0..CREDITS;
  credit_port : array [lane_t] of boolean;                 -- credit pulse registered at the port

  -- drain bound
  calm : boolean;               -- no marks, and every lane has a free credit whenever asked
  calm_timer : timer_t;
  calm_start_count : 0..OVERFLOW_ENTRIES;

-- COUNTS
function in_line(lane : lane_t; kind : booking_t) : 0..LOOP;
var total : 0..LOOP;
begin
  total := 0;
  for stage : stage_t do
    if line[lane][stage] = kind then
      total := total + 1;
    end;
  end;
  return total;
end;

function in_line_all(kind : booking_t) : 0..LOOP*LANES;
var total : 0..LOOP*LANES;
begin
  total := 0;
  for lane : lane_t do
    total := total + in_line(lane, kind);
  end;
  return total;
end;

-- CYCLE
-- Arriving slots are arbitrary, except that a slot sent back closed cannot come back full.
ruleset valid0 : boolean; valid1 : boolean; held0 : boolean; held1 : boolean;
        free0 : boolean; free1 : boolean; settle : boolean do
  rule "cycle"
    (!valid0 | line[0][LOOP-1] = CREDIT | line[0][LOOP-1] = OVERFLOW) &
    (!valid1 | line[1][LOOP-1] = CREDIT | line[1][LOOP-1] = OVERFLOW) &
    (calm ? free0 = (receiver[0] > 0) : (!free0 | receiver[0] > 0)) &
    (calm ? free1 = (receiver[1] > 0) : (!free1 | receiver[1] > 0)) &
    (!(calm | settle) | (!held0 & !held1)) &
    (!settle | (DRAIN_CHECK & !calm))
  ==>
  var
    valid : array [lane_t] of boolean;
    held : array [lane_t] of boolean;
    frees : array [lane_t] of boolean;
    booking : array [lane_t] of booking_t;
    decided : array [lane_t] of boolean;
    free_entries : 0..OVERFLOW_ENTRIES;
    port_used : boolean;
    drained : boolean;
    next_credits : array [lane_t] of 0..CREDITS+2;
    next_output : array [lane_t] of boolean;
    next_count : 0..OVERFLOW_ENTRIES+2;
    next_reserved : 0..OVERFLOW_ENTRIES*2+2;
    next_drain : 0..OVERFLOW_ENTRIES*2+2;
  begin
    valid[0] := valid0;
    valid[1] := valid1;
    held[0] := held0;
    held[1] := held1;
    frees[0] := free0;
    frees[1] := free1;

    if settle then
      calm := true;
      calm_timer := 0;
      calm_start_count := overflow_count;
    end;

    for lane : lane_t do
      next_credits[lane] := credits[lane];
      next_output[lane] := false;
    end;
    next_count := overflow_count;
    next_reserved := overflow_reserved;
    next_drain := drain_booked;

    -- deliveries from E0
    for lane : lane_t do
      if valid[lane] then
        switch line[lane][LOOP-1]
        case CREDIT:
          next_output[lane] := true;
        case OVERFLOW:
          assert overflow_count < OVERFLOW_ENTRIES "overflow write with no free entry";
          next_count := next_count + 1;
          next_reserved := next_reserved - 1;
        else
          error "full slot reaches the egress with no sink booked";
        end;
      else
        switch line[lane][LOOP-1]
        case CREDIT:
          next_credits[lane] := next_credits[lane] + 1;
        case OVERFLOW:
          next_reserved := next_reserved - 1;
        case DRAIN:
          assert overflow_count > 0 "drain with the overflow queue empty";
          next_output[lane] := true;
          next_count := next_count - 1;
          next_drain := next_drain - 1;
        else
        end;
      end;
    end;

    -- send back, from the registered tables
    free_entries := OVERFLOW_ENTRIES - overflow_count - overflow_reserved;
    port_used := false;
    drained := false;
    for lane : lane_t do
      booking[lane] := NONE;
      decided[lane] := false;
    end;

    for lane : lane_t do
      if HELD_FIRST & held[lane] then
        decided[lane] := true;
        if credits[lane] > 0 then
          booking[lane] := CREDIT;
        elsif !port_used & free_entries > 0 then
          booking[lane] := OVERFLOW;
          port_used := true;
          free_entries := free_entries - 1;
        end;
      end;
    end;

    if overflow_count > drain_booked then
      for lane : lane_t do
        if !drained & !decided[lane] & credits[lane] > 0 &
           (!HELD_FIRST | !held[lane]) then
          booking[lane] := DRAIN;
          decided[lane] := true;
          drained := true;
        end;
      end;
    end;

    for lane : lane_t do
      if !decided[lane] then
        if credits[lane] > 0 then
          booking[lane] := CREDIT;
        elsif !port_used & free_entries > 0 then
          booking[lane] := OVERFLOW;
          port_used := true;
          free_entries := free_entries - 1;
        end;
      end;
    end;

    for lane : lane_t do
      switch booking[lane]
      case CREDIT:
        next_credits[lane] := next_credits[lane] - 1;
      case DRAIN:
        next_credits[lane] := next_credits[lane] - 1;
        next_drain := next_drain + 1;
      case OVERFLOW:
        next_reserved := next_reserved + 1;
      else
      end;
    end;

    -- credit port into the counters
    for lane : lane_t do
      if credit_port[lane] then
        next_credits[lane] := next_credits[lane] + 1;
      end;
      assert next_credits[lane] <= CREDITS "credit count above the receiver's";
    end;

    -- receiver
    for lane : lane_t do
      credit_port[lane] := frees[lane];
      if frees[lane] then
        receiver[lane] := receiver[lane] - 1;
      end;
      if output_valid[lane] then
        assert receiver[lane] < CREDITS "receiver overrun";
        receiver[lane] := receiver[lane] + 1;
      end;
    end;

    -- register updates
    for lane : lane_t do
      credits[lane] := next_credits[lane];
      output_valid[lane] := next_output[lane];
      for stage := LOOP-1 to 1 by -1 do
        line[lane][stage] := line[lane][stage-1];
      end;
      line[lane][0] := booking[lane];
    end;
    assert next_count + next_reserved <= OVERFLOW_ENTRIES "overflow reservations above the free entries";
    assert next_drain <= next_count "drain booked beyond the queue";
    overflow_count := next_count;
    overflow_reserved := next_reserved;
    drain_booked := next_drain;

    if calm & calm_timer < OVERFLOW_ENTRIES + 2*LOOP + DRAIN_SLACK + 1 then
      calm_timer := calm_timer + 1;
    end;
  end;
end;

-- RESET
startstate "reset"
begin
  for lane : lane_t do
    for stage : stage_t do
      line[lane][stage] := NONE;
    end;
    credits[lane] := CREDITS;
    output_valid[lane] := false;
    receiver[lane] := 0;
    credit_port[lane] := false;
  end;
  overflow_count := 0;
  overflow_reserved := 0;
  drain_booked := 0;
  calm := FULL_RATE;
  calm_timer := 0;
  calm_start_count := 0;
end;

-- DRAIN CONDITION
assume "free credit whenever asked"
  (calm & !FULL_RATE) -> forall lane : lane_t do credits[lane] > 0 end;

invariant "full rate never waits for a credit"
  FULL_RATE -> forall lane : lane_t do credits[lane] > 0 end;

-- TABLES AGAINST THE DELAY LINE
invariant "reservations match the line"
  overflow_reserved = in_line_all(OVERFLOW);

invariant "drain bookings match the line"
  drain_booked = in_line_all(DRAIN);

invariant "credits conserved"
  forall lane : lane_t do
    credits[lane] + in_line(lane, CREDIT) + in_line(lane, DRAIN) +
    (output_valid[lane] ? 1 : 0) + receiver[lane] + (credit_port[lane] ? 1 : 0) = CREDITS
  end;

-- DRAIN BOUND
invariant "queue empty within the drain bound"
  (calm & calm_timer > calm_start_count + 2*LOOP + DRAIN_SLACK) -> overflow_count = 0;
