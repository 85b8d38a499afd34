# MURPHI MODELS
# Each run is one model with some of its constants set. A run with an EXPECT
# must fail on exactly that property, because it keeps a counterexample alive.

MODEL_WORK ?= $(or $(BUILD),build)/model
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS ?= -O2 -mcx16

# SLOT RING
ring_two_lanes_MODEL := slot_ring
ring_two_lanes_SET :=

ring_two_lanes_credits2_MODEL := slot_ring
ring_two_lanes_credits2_SET := CREDITS=2 OVERFLOW_ENTRIES=1

ring_one_lane_MODEL := slot_ring
ring_one_lane_SET := OTHER_LANE=false CREDITS=2

ring_bounded_wait_MODEL := slot_ring
ring_bounded_wait_SET := PROMPT=true OTHER_STALLED=true EMPTY_CHECK=false CREDITS=2 WAIT_BOUND=13

ring_wait_bound_tight_MODEL := slot_ring
ring_wait_bound_tight_SET := PROMPT=true OTHER_STALLED=true EMPTY_CHECK=false CREDITS=2 WAIT_BOUND=12 RES_HIGH=0
ring_wait_bound_tight_EXPECT := bounded wait past the count

ring_old_rules_MODEL := slot_ring
ring_old_rules_SET := PROMPT=true OTHER_STALLED=true EMPTY_CHECK=false CREDITS=5 OVERFLOW_ENTRIES=7 WAIT_BOUND=24 \
  RES_HIGH=0 MARK_CLOSED=false HELD_FIRST=false
ring_old_rules_EXPECT := bounded wait past the count

ring_no_held_priority_MODEL := slot_ring
ring_no_held_priority_SET := PROMPT=true OTHER_STALLED=true EMPTY_CHECK=false CREDITS=2 WAIT_BOUND=16 RES_HIGH=0 \
  HELD_FIRST=false
ring_no_held_priority_EXPECT := bounded wait past the count

ring_reserve_held_MODEL := slot_ring
ring_reserve_held_SET := PROMPT=true OTHER_STALLED=true EMPTY_CHECK=false CREDITS=2 WAIT_BOUND=9 RESERVE_HELD=true

# EGRESS BOOKING PIPELINE
egress_tables_MODEL := egress_booking
egress_tables_SET := LOOP=8 CREDITS=2 DRAIN_CHECK=false

egress_drain_loop2_MODEL := egress_booking
egress_drain_loop2_SET := LOOP=2 CREDITS=6 DRAIN_SLACK=1

egress_drain_loop3_MODEL := egress_booking
egress_drain_loop3_SET := LOOP=3 CREDITS=7 DRAIN_SLACK=1

egress_drain_tight_MODEL := egress_booking
egress_drain_tight_SET := LOOP=2 CREDITS=6 DRAIN_SLACK=0
egress_drain_tight_EXPECT := queue empty within the drain bound

egress_full_rate_MODEL := egress_booking
egress_full_rate_SET := LOOP=12 CREDITS=16 FULL_RATE=true DRAIN_CHECK=false

egress_credit_short_MODEL := egress_booking
egress_credit_short_SET := LOOP=12 CREDITS=15 FULL_RATE=true DRAIN_CHECK=false
egress_credit_short_EXPECT := full rate never waits for a credit

MODEL_RUNS := ring_two_lanes ring_two_lanes_credits2 ring_one_lane ring_bounded_wait ring_wait_bound_tight \
  ring_old_rules ring_no_held_priority ring_reserve_held egress_tables egress_drain_loop2 egress_drain_loop3 egress_drain_tight \
  egress_full_rate egress_credit_short

.PHONY: model $(addprefix model-,$(MODEL_RUNS))
model: $(addprefix model-,$(MODEL_RUNS))

# One run: set the constants, check that every one was found, generate, compile, check.
define model_run
model-$(1): model/$$($(1)_MODEL).m
	@mkdir -p $$(MODEL_WORK)
	@cp $$< $$(MODEL_WORK)/$(1).m
	@for setting in $$($(1)_SET); do \
	  name=$$$${setting%%=*}; value=$$$${setting#*=}; \
	  sed -E -i "s/^(  $$$$name :) [^;]*;/\1 $$$$value;/" $$(MODEL_WORK)/$(1).m; \
	  grep -q "^  $$$$name : $$$$value;" $$(MODEL_WORK)/$(1).m || { echo "$(1): no constant $$$$name"; exit 1; }; \
	done
	$$(RUMUR) --quiet --deadlock-detection stuck --threads $$(MODEL_THREADS) \
	  --output $$(MODEL_WORK)/$(1).c $$(MODEL_WORK)/$(1).m
	$$(MODEL_CC) $$(MODEL_CFLAGS) -o $$(MODEL_WORK)/$(1) $$(MODEL_WORK)/$(1).c -lpthread
	@status=0; \
	timeout $$(MODEL_TIMEOUT) $$(MODEL_WORK)/$(1) > $$(MODEL_WORK)/$(1).log 2>&1 || status=$$$$?; \
	summary=$$$$(grep -E '^[[:space:]]+[0-9]+ states, ' $$(MODEL_WORK)/$(1).log | tr -s ' \t' ' ' || true); \
	if [ $$$$status -eq 124 ]; then \
	  echo "$(1): FAIL, time-out after $$(MODEL_TIMEOUT) s"; exit 1; \
	elif [ -z '$$($(1)_EXPECT)' ]; then \
	  if [ $$$$status -eq 0 ] && grep -q 'No error found' $$(MODEL_WORK)/$(1).log; then \
	    echo "$(1): pass,$$$$summary"; \
	  else \
	    echo "$(1): FAIL, see $$(MODEL_WORK)/$(1).log"; grep -E 'failed|error' $$(MODEL_WORK)/$(1).log | head -n 5; exit 1; \
	  fi; \
	elif [ $$$$status -ne 0 ] && grep -q 'invariant "$$($(1)_EXPECT)" failed' $$(MODEL_WORK)/$(1).log; then \
	  echo "$(1): pass, counterexample for \"$$($(1)_EXPECT)\" found,$$$$summary"; \
	else \
	  echo "$(1): FAIL, expected a counterexample for \"$$($(1)_EXPECT)\""; exit 1; \
	fi
endef

$(foreach run,$(MODEL_RUNS),$(eval $(call model_run,$(run))))
