# ============================================================================
# Makefile    Build targets of the receiver strip
# ============================================================================

include tools/tools.mk

THREADS     ?= 8
BUILD       ?= build
CONSTRAINTS ?= constraints
SCAN_DIR    ?= flow/scan
SIGNOFF     ?= signoff
OPENROAD    ?= openroad
SHELL       := /bin/bash

export BUILD_DIR       = $(BUILD)
export CONSTRAINTS_DIR = $(CONSTRAINTS)
export SCAN_DIR
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

LANE  := $(BUILD)/fec_lane
RX    := $(BUILD)/fec_rx

include scripts/checks.mk
include scripts/handoff.mk

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage depends on the checksums of its inputs, so it is redone only when
# their content changes, not their dates
STAMPS := $(BUILD)/stamps
stamp   = $(patsubst %,$(STAMPS)/%.md5,$(1))

$(STAMPS)/%.md5: % FORCE
	@mkdir -p $(dir $@)
	@md5sum $< | cmp -s - $@ || md5sum $< > $@

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

RTL      := $(sort $(wildcard rtl/*.sv))
FLOW_LIB := flow/lib/setup.tcl flow/lib/views.tcl flow/lib/checks.tcl flow/lib/floorplan.tcl \
            flow/lib/clocks.tcl

LANE_SDC := $(CONSTRAINTS)/fec_lane.func.sdc
RX_SDC   := $(CONSTRAINTS)/fec_rx.func.sdc
LANE_SET := $(FLOW_LIB) flow/fec_lane/setup.tcl
RX_SET   := $(FLOW_LIB) flow/fec_rx/setup.tcl $(LANE)/fec_lane.lef $(LANE)/fec_lane.slow.lib \
            $(LANE)/fec_lane.fast.lib

# ----------------------------------------------------------------------------
# GDS merge
# ----------------------------------------------------------------------------

# The routed DEF is streamed with the platform's layer map, and every cell
# takes its layout from the GDS files given, the kit's first. The SRAM has
# no layout and stays an empty cell.
PLATFORM  := $(FLOW_HOME)/platforms/asap7
KIT_LEF   := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
             $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
             $(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
KIT_GDS   := $(PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds \
             $(PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds
SRAM_LEF  := $(PLATFORM)/lef/fakeregfile_64x64.lef
LANE_GDS  := --lef $(KIT_LEF) --gds $(KIT_GDS)
RX_GDS    := --lef $(KIT_LEF) $(SRAM_LEF) $(LANE)/fec_lane.lef --gds $(KIT_GDS) $(LANE)/final.gds \
             --allow-empty '^fakeregfile_64x64$$'

# $(call merge_gds,LEVEL,OPTIONS)
merge_gds = python3 scripts/merge_gds.py --def $(BUILD)/$(1)/final.def --top $(1) \
  --tech $(PLATFORM)/KLayout/asap7.lyt $(2) --output $(BUILD)/$(1)/final.gds \
  > $(BUILD)/$(1)/logs/merge_gds.log 2>&1 || { tail -n 20 $(BUILD)/$(1)/logs/merge_gds.log; exit 1; }

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

.PHONY: synth-lane synth-rx
synth-lane: $(LANE)/synth.v
synth-rx: $(RX)/synth.v

$(LANE)/synth.v: $(call stamp,$(RTL) tools/synth.tcl $(LANE_SDC))
	$(call synth_run,fec_lane,$(LANE))

$(RX)/synth.v: $(call stamp,$(RTL) tools/synth.tcl $(RX_SDC))
	$(call synth_run,fec_rx,$(RX))

# ----------------------------------------------------------------------------
# Lane partition
# ----------------------------------------------------------------------------

.PHONY: floorplan-lane place-lane abstract-lane cts-lane route-lane final-lane gds-lane
floorplan-lane: $(LANE)/floorplan.odb
place-lane: $(LANE)/place.odb
abstract-lane: $(LANE)/fec_lane.lef $(LANE)/fec_lane.slow.lib $(LANE)/fec_lane.typical.lib \
    $(LANE)/fec_lane.fast.lib
cts-lane: $(LANE)/cts.odb
route-lane: $(LANE)/route.odb
final-lane: $(LANE)/final.odb
gds-lane: $(LANE)/final.gds

$(LANE)/floorplan.odb: $(call stamp,$(LANE_SET) flow/fec_lane/floorplan.tcl \
    $(LANE)/synth.v $(LANE_SDC) $(SCAN_DIR)/swap.tcl)
	$(call pnr_run,fec_lane,floorplan)

$(LANE)/pdn.odb: $(call stamp,$(LANE_SET) flow/fec_lane/pdn.tcl $(LANE)/floorplan.odb)
	$(call pnr_run,fec_lane,pdn)

$(LANE)/place.odb: $(call stamp,$(LANE_SET) flow/fec_lane/place.tcl \
    $(LANE)/pdn.odb $(LANE_SDC) $(SCAN_DIR)/stitch.tcl)
	$(call pnr_run,fec_lane,place)

$(LANE)/cts.odb: $(call stamp,$(LANE_SET) flow/fec_lane/cts.tcl $(LANE)/place.odb $(LANE_SDC) \
    $(SCAN_DIR)/reorder.tcl)
	$(call pnr_run,fec_lane,cts)

$(LANE)/route.odb: $(call stamp,$(LANE_SET) flow/fec_lane/route.tcl $(LANE)/cts.odb $(LANE_SDC))
	$(call pnr_run,fec_lane,route)

$(LANE)/final.odb: $(call stamp,$(LANE_SET) flow/fec_lane/final.tcl $(LANE)/route.odb $(LANE_SDC))
	$(call pnr_run,fec_lane,final)

$(LANE)/final.gds: $(call stamp,scripts/merge_gds.py $(LANE)/final.odb)
	$(call merge_gds,fec_lane,$(LANE_GDS))

# The top is placed and timed against views of the routed lane, whose
# timing model carries the lane's clock latencies that the top's tree
# balances. LANE_VIEW_STAGE=place gives early views for trials.
LANE_VIEW_STAGE ?= final

$(LANE)/fec_lane.lef $(LANE)/fec_lane.slow.lib &: $(call stamp,$(LANE_SET) \
    flow/fec_lane/abstract.tcl $(LANE)/$(LANE_VIEW_STAGE).odb $(LANE_SDC))
	$(call pnr_run,fec_lane,abstract,.slow,CORNER=slow STAGE=$(LANE_VIEW_STAGE))

$(LANE)/fec_lane.%.lib: $(call stamp,$(LANE_SET) flow/fec_lane/abstract.tcl \
    $(LANE)/$(LANE_VIEW_STAGE).odb $(LANE_SDC))
	$(call pnr_run,fec_lane,abstract,.$*,CORNER=$* STAGE=$(LANE_VIEW_STAGE))

# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------

.PHONY: floorplan-rx place-rx cts-rx route-rx final-rx gds-rx
floorplan-rx: $(RX)/floorplan.odb
place-rx: $(RX)/place.odb
cts-rx: $(RX)/cts.odb
route-rx: $(RX)/route.odb
final-rx: $(RX)/final.odb
gds-rx: $(RX)/final.gds

$(RX)/floorplan.odb: $(call stamp,$(RX_SET) flow/fec_rx/floorplan.tcl \
    $(RX)/synth.v $(RX_SDC) $(SCAN_DIR)/swap.tcl)
	$(call pnr_run,fec_rx,floorplan)

$(RX)/pdn.odb: $(call stamp,$(RX_SET) flow/fec_rx/pdn.tcl $(RX)/floorplan.odb)
	$(call pnr_run,fec_rx,pdn)

$(RX)/place.odb: $(call stamp,$(RX_SET) flow/fec_rx/place.tcl \
    $(RX)/pdn.odb $(RX_SDC) $(SCAN_DIR)/stitch.tcl)
	$(call pnr_run,fec_rx,place)

$(RX)/cts.odb: $(call stamp,$(RX_SET) flow/fec_rx/cts.tcl $(RX)/place.odb $(RX_SDC) \
    $(SCAN_DIR)/reorder.tcl)
	$(call pnr_run,fec_rx,cts)

$(RX)/route.odb: $(call stamp,$(RX_SET) flow/fec_rx/route.tcl $(RX)/cts.odb $(RX_SDC))
	$(call pnr_run,fec_rx,route)

$(RX)/final.odb: $(call stamp,$(RX_SET) flow/fec_rx/final.tcl $(RX)/route.odb $(RX_SDC))
	$(call pnr_run,fec_rx,final)

$(RX)/final.gds: $(call stamp,scripts/merge_gds.py $(RX)/final.odb $(LANE)/final.gds)
	$(call merge_gds,fec_rx,$(RX_GDS))

# The DEF of each stage is written with its database
$(BUILD)/%.def: $(BUILD)/%.odb ;

# Release 1.1 is a functional ECO on the routed 1.0 strip
include scripts/eco.mk

# ----------------------------------------------------------------------------
# Checks on the placed levels
# ----------------------------------------------------------------------------

.PHONY: early early-lane early-rx early-rx-netlist
.PHONY: check-floorplan check-floorplan-lane check-floorplan-rx check-floorplan-bad check-floorplan-rx-bad
early: early-lane early-rx

early-lane: $(LANE)/place.def
	$(SIGNOFF) run signoff/fec_lane.toml --early $<

early-rx: $(RX)/place.def
	$(SIGNOFF) run signoff/fec_rx.toml --early $<

# The top before its layout, for runs that place the partition alone
early-rx-netlist: $(RX)/synth.v abstract-lane
	$(SIGNOFF) run signoff/fec_rx.toml --early $<

check_floorplan = mkdir -p $(BUILD)/$(1)/logs && set -o pipefail && \
  CHECK_LEVEL=$(1) CHECK_DEF=$(2) $(OPENROAD) -exit -no_splash -threads $(THREADS) \
    scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/$(1)/logs/check_floorplan$(3).log

check-floorplan: check-floorplan-lane check-floorplan-rx

check-floorplan-lane: $(LANE)/place.def
	@$(call check_floorplan,fec_lane,$<)

check-floorplan-rx: $(RX)/place.def $(LANE)/fec_lane.lef
	@$(call check_floorplan,fec_rx,$<)

# A damaged copy of the placed lane must fail the check
check-floorplan-bad: $(LANE)/place.def
	@mkdir -p $(LANE)/logs
	CHECK_LEVEL=fec_lane CHECK_DEF=$< BAD_DEF=$(LANE)/bad.def $(OPENROAD) -exit -no_splash \
	  scripts/make_bad_floorplan.tcl > $(LANE)/logs/make_bad_floorplan.log 2>&1 \
	  || { tail -n 20 $(LANE)/logs/make_bad_floorplan.log; exit 1; }
	@if CHECK_LEVEL=fec_lane CHECK_DEF=$(LANE)/bad.def $(OPENROAD) -exit -no_splash \
	    scripts/check_floorplan.tcl > $(LANE)/logs/check_floorplan.bad.log 2>&1; then \
	  echo "check_floorplan passed a damaged floorplan"; exit 1; fi
	@grep "^check_floorplan" $(LANE)/logs/check_floorplan.bad.log
	@for item in utilization pin_side chains layers aspect; do \
	  grep -q "FAIL $$item" $(LANE)/logs/check_floorplan.bad.log \
	    || { echo "check_floorplan missed $$item"; exit 1; }; done
	@echo "check_floorplan failed the damaged floorplan, as it must"

# A copy of the placed strip with a cell in a channel, another under a
# partition, one channel left open and a ring pin off its twin must fail
check-floorplan-rx-bad: $(RX)/place.def $(LANE)/fec_lane.lef
	@mkdir -p $(RX)/logs
	CHECK_LEVEL=fec_rx CHECK_DEF=$< BAD_DEF=$(RX)/bad.def $(OPENROAD) -exit -no_splash \
	  scripts/make_bad_floorplan.tcl > $(RX)/logs/make_bad_floorplan.log 2>&1 \
	  || { tail -n 20 $(RX)/logs/make_bad_floorplan.log; exit 1; }
	@if CHECK_LEVEL=fec_rx CHECK_DEF=$(RX)/bad.def $(OPENROAD) -exit -no_splash \
	    scripts/check_floorplan.tcl > $(RX)/logs/check_floorplan.bad.log 2>&1; then \
	  echo "check_floorplan passed a damaged floorplan"; exit 1; fi
	@grep "FAIL channels" $(RX)/logs/check_floorplan.bad.log \
	  || { echo "check_floorplan missed the channels"; exit 1; }
	@grep "FAIL ring_seam" $(RX)/logs/check_floorplan.bad.log \
	  || { echo "check_floorplan missed the ring seam"; exit 1; }
	@for fault in "cells in channels" "cells under partitions" "channels under hard blockages"; do \
	  grep -q "$$fault" $(RX)/logs/check_floorplan.bad.log \
	    || { echo "check_floorplan missed $$fault"; exit 1; }; done
	@echo "check_floorplan failed the damaged strip, as it must"

# The README's picture of the routed top
.PHONY: image-rx
image-rx: $(RX)/final.def $(LANE)/fec_lane.lef scripts/layout_image.py
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen python3 scripts/layout_image.py --def $< \
	  --lef $(KIT_LEF) $(SRAM_LEF) $(LANE)/fec_lane.lef --output doc/images/fec_rx_routed.png \
	  > $(RX)/logs/layout_image.log 2>&1 || { tail -n 20 $(RX)/logs/layout_image.log; exit 1; }

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Every level to GDS, release 1.1's ECO included, then a whole run of each,
# the lane first since the top's levels check reads its verdict. The top is run whatever the lane's
# verdict, and the target fails if either fails. SIGNOFF_ARGS=--record
# renews runs/signoff.csv. The project's own checks, the hand-off views and
# their timing against the sign-off runs follow.
SIGNOFF_ARGS ?=

.PHONY: signoff
signoff: gds-lane abstract-lane gds-rx eco-gds
	@status=0; \
	$(SIGNOFF) run signoff/fec_lane.toml -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(SIGNOFF) run signoff/fec_rx.toml -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(SIGNOFF) run signoff/fec_rx_eco.toml -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory signoff-scripts shift-lane-final shift-rx handoff handoff-timing \
	  handoff-timing-compare || status=1; \
	$(MAKE) --no-print-directory eco-scripts shift-eco handoff-timing-eco handoff-timing-compare-eco \
	  || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

.PHONY: model-check function-lane function-rx equiv-lane shift-lane shift-lane-final shift-rx ci ci-checks

# Reference model self-test, and the committed cases against a fresh run
model-check:
	python3 -m unittest tests.test_model
	python3 model/make_cases.py --check

# Testbench on the RTL, with mutants, at each level
function-lane:
	$(SIGNOFF) run signoff/fec_lane.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/fec_lane.function

function-rx:
	$(SIGNOFF) run signoff/fec_rx.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/fec_rx.function

# The netlist that placement wrote, proved equal to the RTL
equiv-lane: $(LANE)/place.def
	$(call equiv_run,fec_lane,$(LANE)/place.v,$(LANE)/equiv,$(LANE))

# Shift through every chain of the placed and the final partition, and of
# the final top
shift-lane: $(LANE)/place.def
	python3 $(SCAN_DIR)/shift_check.py fec_lane $(LANE)/place.v $(LANE)/reports/scan_chains.rpt $(LANE)/shift

shift-lane-final: $(LANE)/final.def
	python3 $(SCAN_DIR)/shift_check.py fec_lane $(LANE)/final.v $(LANE)/reports/scan_chains.rpt $(LANE)/shift_final

shift-rx: $(RX)/final.def
	python3 $(SCAN_DIR)/shift_check.py fec_rx $(RX)/final.v $(RX)/reports/scan_chains.rpt $(RX)/shift

# The testbench with mutants, the flow through placement of both levels
# with their floorplan checks and failing cases, equivalence, the early
# sign-off of both levels, and the model and testbench of release 1.1's
# patched sources. The three function checks take most of the time and
# share no files, so the checks run three at a time.
CI_JOBS ?= 3
ci:
	$(MAKE) --no-print-directory -j $(CI_JOBS) --output-sync=target ci-checks
ci-checks: model-check function-rx function-lane check-floorplan-lane check-floorplan-bad \
    equiv-lane shift-lane four-state early-lane early-rx-netlist check-floorplan-rx check-floorplan-rx-bad \
    model-check-eco function-eco

# ----------------------------------------------------------------------------
# Housekeeping
# ----------------------------------------------------------------------------

.PHONY: clean FORCE
FORCE:

clean:
	rm -rf $(LANE) $(RX) $(STAMPS)

.DELETE_ON_ERROR:
