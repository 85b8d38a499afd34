include tools/tools.mk

BUILD := build
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

# PLATFORM
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

# SLVT stays out until a path needs it, because the specification allows at most
# 32% of cells in SLVT.
THRESHOLDS := LVT RVT
THRESHOLD_TAG_LVT := L
THRESHOLD_TAG_RVT := R
THRESHOLD_TAG_SLVT := SL

corner_libs = $(foreach vt,$(THRESHOLDS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
SS_LIB_FILES := $(call corner_libs,SS)
TT_LIB_FILES := $(call corner_libs,TT)
FF_LIB_FILES := $(call corner_libs,FF)
MACRO_LIB_FILES := $(LIB_DIR)/fakeregfile_128x64.lib
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(THRESHOLDS),$(LEF_DIR)/asap7sc7p5t_28_$(THRESHOLD_TAG_$(vt))_1x_220121a.lef)
MACRO_LEFS := $(LEF_DIR)/fakeregfile_128x64.lef
RC_FILE := $(PLATFORM_DIR)/setRC.tcl

# DFFHQx4 has no scan twin, the fractional drives crowd the pins, and scan flops
# and clock gates come only from the RTL's wrappers and the scan swap.
DONT_USE := DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*

export FLOW_HOME PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS RC_FILE DONT_USE MACRO_LIB_FILES

# CONTENT STAMPS
# A stage depends on a stamp that holds the hash of its inputs' contents and
# settings. The stamp is rewritten only when that hash changes, so a stage
# reruns when an input changes and not when it is only touched or rebuilt alike.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(filter-out FORCE,$^)) | cut -d' ' -f1; echo '$(strip $(1))'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# SIGN-OFF RUNS
# SIGNOFF_LOCK names a lock file that keeps whole runs from overlapping on the
# machine. A variant's run of power and drop alone is not a whole run and does
# not take it, so under make -j it can run beside one.
# SIGNOFF_ARGS adds options to every run, such as --record for a release.
SIGNOFF_JOBS ?= 8
SIGNOFF_LOCK ?=
SIGNOFF_ARGS ?=
SIGNOFF_RUN = $(if $(SIGNOFF_LOCK),flock $(SIGNOFF_LOCK)) signoff run
SIGNOFF_VARIANT_RUN = signoff run

# LEVELS
# Each level's rules.mk appends itself to LEVELS and its checks to CHECKS. The
# wildcard sorts, so the partition (rri_stop) comes before the top (rri_top).
LEVELS :=
CHECKS :=
-include $(wildcard flow/*/rules.mk)

LEVEL_TARGETS := synth place route signoff views
.PHONY: all $(LEVEL_TARGETS)
all: place

synth: $(LEVELS:%=synth-%)
place: $(LEVELS:%=place-%)
route: $(LEVELS:%=route-%)
signoff: $(LEVELS:%=signoff-%)
views: $(LEVELS:%=views-%)

# A level that has no rule for a step yet fails it rather than pass in silence.
define missing_step
$(1)-%:
	@echo "$$@: this level has no such step yet" >&2; exit 1
endef
$(foreach step,$(LEVEL_TARGETS),$(eval $(call missing_step,$(step))))

# CHECKS AND INTEGRATION HOOKS
# Further check-* targets, model and ci come from their own files under mk/.
-include $(wildcard mk/*.mk)

# SIGN-OFF ORDER
# When signoff is a goal, make -j keeps this order:
# - both of the top's runs follow the partition's whole run, whose report
#   the top's levels check and its power variants read;
# - the own scripts read the layouts and never build them, so every step of
#   theirs waits for both levels' final stages.
ifneq ($(filter signoff,$(MAKECMDGOALS)),)
signoff-rri_top-func signoff-rri_top-shift: | signoff-rri_stop-func
$(SIGNOFF_SCRIPT_STEPS): | $(BUILD)/rri_stop/final.odb $(BUILD)/rri_top/final.odb
endif

.PHONY: check $(CHECKS)
check: $(CHECKS)
