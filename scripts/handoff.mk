# ============================================================================
# handoff.mk    Hand-off views of both levels
# ============================================================================

HANDOFF         := $(BUILD)/handoff
HANDOFF_STAGES  := floorplan pdn place cts route final
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES   := func shift

# The stamps and the settings lists are defined in the Makefile after this
# file is read, so prerequisites written with $$ are expanded again once
# every makefile is in. This holds for the Makefile's later rules too, whose
# prerequisites contain no $ and expand alike.
.SECONDEXPANSION:

# $(call handoff_views,LEVEL) in the order of the manifest
handoff_views = $(foreach stage,$(HANDOFF_STAGES),$(stage).odb $(stage).def) $(1).gds $(1).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(1).$(corner).lib) \
  $(foreach corner,$(HANDOFF_CORNERS),$(1).shift.$(corner).lib) $(1).v $(1).pg.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(1).$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(1).$(mode).sdc)

# A view that cannot be made is given with its reason, as
#   handoff_reason.fec_rx.fec_rx.typical.lib = REASON
# and the manifest then lists the reason in its place. Any other view that
# is missing fails the target.
handoff_made = $(addprefix $(HANDOFF)/$(1)/,$(strip $(foreach view,$(call handoff_views,$(1)), \
  $(if $(handoff_reason.$(1).$(view)),,$(view)))))
handoff_missing = $(strip $(foreach view,$(call handoff_views,$(1)), \
  $(if $(handoff_reason.$(1).$(view)),--missing '$(view)=$(handoff_reason.$(1).$(view))')))

# Views made from an earlier stage of the lane, as LANE_VIEW_STAGE allows
# for trials, are never handed off
handoff_lane_stage = $(if $(filter final,$(LANE_VIEW_STAGE)),, \
  $(error hand-off views need LANE_VIEW_STAGE=final, not $(LANE_VIEW_STAGE)))

.PHONY: handoff handoff-lane handoff-rx handoff-sdc abstract-rx abstract-shift clean-handoff
handoff: handoff-lane handoff-rx
handoff-lane: $(HANDOFF)/fec_lane/MANIFEST.txt
handoff-rx: $(HANDOFF)/fec_rx/MANIFEST.txt
handoff-sdc: $(foreach level,fec_lane fec_rx,$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(level)/$(level).$(mode).sdc))
abstract-rx: $(RX)/fec_rx.lef $(foreach corner,$(HANDOFF_CORNERS),$(RX)/fec_rx.$(corner).lib)
abstract-shift: $(foreach level,$(LANE)/fec_lane $(RX)/fec_rx,$(foreach corner,$(HANDOFF_CORNERS),$(level).shift.$(corner).lib))

# ----------------------------------------------------------------------------
# Top-level abstract and timing views
# ----------------------------------------------------------------------------

# One session a corner, each with the lane's view of the same corner
$(RX)/fec_rx.lef $(RX)/fec_rx.slow.lib &: $$(call stamp,$$(RX_SET) flow/fec_rx/abstract.tcl \
    $$(RX)/final.odb $$(RX_SDC))
	$(call pnr_run,fec_rx,abstract,.slow,CORNER=slow)

$(RX)/fec_rx.%.lib: $$(call stamp,$$(RX_SET) $$(LANE)/fec_lane.$$*.lib flow/fec_rx/abstract.tcl \
    $$(RX)/final.odb $$(RX_SDC))
	$(call pnr_run,fec_rx,abstract,.$*,CORNER=$*)

# ----------------------------------------------------------------------------
# Timing views of scan shift
# ----------------------------------------------------------------------------

# Written beside the func views from the final layouts, one session a
# corner, the strip's with the lane's shift view of the same corner. Static
# pattern rules, so that the func views' pattern rules never take these.
LANE_SHIFT_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(LANE)/fec_lane.shift.$(corner).lib)
RX_SHIFT_LIBS   := $(foreach corner,$(HANDOFF_CORNERS),$(RX)/fec_rx.shift.$(corner).lib)

$(LANE_SHIFT_LIBS): $(LANE)/fec_lane.shift.%.lib: $$(call stamp,$$(LANE_SET) flow/fec_lane/abstract_shift.tcl \
    $$(LANE)/final.odb $$(CONSTRAINTS)/fec_lane.shift.sdc)
	$(call pnr_run,fec_lane,abstract_shift,.$*,CORNER=$*)

$(RX_SHIFT_LIBS): $(RX)/fec_rx.shift.%.lib: $$(call stamp,$$(RX_SET) $$(LANE)/fec_lane.shift.$$*.lib \
    flow/fec_rx/abstract_shift.tcl $$(RX)/final.odb $$(CONSTRAINTS)/fec_rx.shift.sdc)
	$(call pnr_run,fec_rx,abstract_shift,.$*,CORNER=$*)

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------

$(addprefix $(HANDOFF)/fec_lane/fec_lane.,v pg.v) &: \
    $$(call stamp,$$(LANE_SET) flow/lib/handoff.tcl flow/fec_lane/handoff.tcl $$(LANE)/final.odb)
	$(call pnr_run,fec_lane,handoff)

$(addprefix $(HANDOFF)/fec_rx/fec_rx.,v pg.v) &: \
    $$(call stamp,$$(RX_SET) flow/lib/handoff.tcl flow/fec_rx/handoff.tcl $$(RX)/final.odb)
	$(call pnr_run,fec_rx,handoff)

# The parasitics are the sign-off run's own extraction, so that the chip
# times the level as it was signed off. The run must have read this final
# DEF. Its three files are the same, since the kit has one RC model.
$(addprefix $(HANDOFF)/fec_lane/fec_lane.,$(addsuffix .spef,$(HANDOFF_CORNERS))) &: $$(LANE)/final.def FORCE
	@$(PYTHON) scripts/handoff_parasitics.py --level fec_lane --def $< --signoff $(SIGNOFF_RUNS)/fec_lane --output $(@D)

$(addprefix $(HANDOFF)/fec_rx/fec_rx.,$(addsuffix .spef,$(HANDOFF_CORNERS))) &: $$(RX)/final.def FORCE
	@$(PYTHON) scripts/handoff_parasitics.py --level fec_rx --def $< --signoff $(SIGNOFF_RUNS)/fec_rx --output $(@D)

# ----------------------------------------------------------------------------
# Gathered views
# ----------------------------------------------------------------------------

# Stage databases and the GDS are large and stay where the flow wrote them,
# linked from the hand-off folder
$(foreach stage,$(HANDOFF_STAGES),$(HANDOFF)/fec_lane/$(stage).odb $(HANDOFF)/fec_lane/$(stage).def): \
    $$(LANE)/$$(@F)
	@mkdir -p $(@D) && ln -sfr $< $@

$(foreach stage,$(HANDOFF_STAGES),$(HANDOFF)/fec_rx/$(stage).odb $(HANDOFF)/fec_rx/$(stage).def): \
    $$(RX)/$$(@F)
	@mkdir -p $(@D) && ln -sfr $< $@

$(HANDOFF)/fec_lane/fec_lane.gds: $$(LANE)/final.gds
	@mkdir -p $(@D) && ln -sfr $< $@

$(HANDOFF)/fec_rx/fec_rx.gds: $$(RX)/final.gds
	@mkdir -p $(@D) && ln -sfr $< $@

# Abstracts and timing views are copied
handoff_libs = $(addsuffix .lib,$(HANDOFF_CORNERS) $(addprefix shift.,$(HANDOFF_CORNERS)))

$(addprefix $(HANDOFF)/fec_lane/fec_lane.,lef $(handoff_libs)): $$(LANE)/$$(@F)
	$(handoff_lane_stage)
	@mkdir -p $(@D) && cp $< $@

$(addprefix $(HANDOFF)/fec_rx/fec_rx.,lef $(handoff_libs)): $$(RX)/$$(@F)
	$(handoff_lane_stage)
	@mkdir -p $(@D) && cp $< $@

# Constraints are written from the final layout with every port budget
# resolved, so that they read without the sign-off tool's helper. One
# session a mode loads all three corners, and the file serves each.
$(addprefix $(HANDOFF)/fec_lane/fec_lane.,$(addsuffix .sdc,$(HANDOFF_MODES))): $(HANDOFF)/fec_lane/fec_lane.%.sdc: \
    $$(call stamp,$$(LANE_SET) flow/lib/handoff_sdc.tcl flow/fec_lane/handoff_sdc.tcl \
    $$(LANE)/final.odb $$(CONSTRAINTS)/fec_lane.$$*.sdc)
	$(call pnr_run,fec_lane,handoff_sdc,.$*,MODE=$*)

$(addprefix $(HANDOFF)/fec_rx/fec_rx.,$(addsuffix .sdc,$(HANDOFF_MODES))): $(HANDOFF)/fec_rx/fec_rx.%.sdc: \
    $$(call stamp,$$(RX_SET) $$(LANE)/fec_lane.typical.lib flow/lib/handoff_sdc.tcl \
    flow/fec_rx/handoff_sdc.tcl $$(RX)/final.odb $$(CONSTRAINTS)/fec_rx.$$*.sdc)
	$(call pnr_run,fec_rx,handoff_sdc,.$*,MODE=$*)

# ----------------------------------------------------------------------------
# Manifests
# ----------------------------------------------------------------------------

# Written on every call, so that it follows the reasons given and any view
# removed by hand
$(HANDOFF)/%/MANIFEST.txt: $$(call handoff_made,$$*) FORCE
	$(handoff_lane_stage)
	$(PYTHON) scripts/handoff_manifest.py $(@D) --level $* $(call handoff_missing,$*) \
	  --views $(strip $(call handoff_views,$*))

clean-handoff:
	rm -rf $(HANDOFF)

# ----------------------------------------------------------------------------
# Timing from the hand-off views alone
# ----------------------------------------------------------------------------

# Each level is timed in OpenSTA from its hand-off folder and the kit's
# Liberty, in both modes at every corner, and its models are checked for
# scan arcs. The comparison sets the sessions beside the sign-off run of
# the same layouts, and fails where that run has no report.
HANDOFF_TIMING := $(CHECKS)/handoff_timing

handoff_timing = HANDOFF_LEVEL=$(1) HANDOFF_DIR=$(HANDOFF) HANDOFF_REPORTS=$(HANDOFF_TIMING)/$(1) $(2) \
  timeout $(CHECK_TIME_LIMIT) $(STA) -no_splash -exit scripts/handoff_timing.tcl

handoff_arc_pairs = $(foreach level,fec_lane fec_rx,$(foreach corner,$(HANDOFF_CORNERS), \
  $(HANDOFF)/$(level)/$(level).$(corner).lib=$(HANDOFF)/$(level)/$(level).shift.$(corner).lib))

.PHONY: handoff-timing handoff-timing-compare handoff-timing-bad

handoff-timing: handoff
	@rm -rf $(HANDOFF_TIMING)
	@$(call own_check,$(call handoff_timing,fec_lane),$(HANDOFF_TIMING)/fec_lane.log)
	@$(call own_check,$(call handoff_timing,fec_rx),$(HANDOFF_TIMING)/fec_rx.log)
	@$(call own_check,$(PYTHON) scripts/liberty_arcs.py $(handoff_arc_pairs),$(HANDOFF_TIMING)/liberty_arcs.log)

handoff-timing-compare:
	@$(call own_check,$(PYTHON) scripts/handoff_compare.py --level fec_lane \
	  --sessions $(HANDOFF_TIMING)/fec_lane --signoff $(SIGNOFF_RUNS)/fec_lane,$(HANDOFF_TIMING)/compare.fec_lane.log)
	@$(call own_check,$(PYTHON) scripts/handoff_compare.py --level fec_rx \
	  --sessions $(HANDOFF_TIMING)/fec_rx --signoff $(SIGNOFF_RUNS)/fec_rx,$(HANDOFF_TIMING)/compare.fec_rx.log)

# The lane's func constraints with one reference pin moved to a register
# that the hand-off netlist lacks must fail the session
handoff-timing-bad: $(HANDOFF)/fec_lane/fec_lane.func.sdc $(HANDOFF)/fec_lane/MANIFEST.txt
	@mkdir -p $(BAD)
	sed -E '0,/-reference_pin \[get_pins \{[^}]*\}\]/s//-reference_pin [get_pins {u_no_such_register\/CLK}]/' \
	  $< > $(BAD)/fec_lane.func.sdc
	@! cmp -s $< $(BAD)/fec_lane.func.sdc || { echo "no reference pin in $<"; exit 1; }
	@$(call expect_failure,handoff_timing,$(call handoff_timing,fec_lane,HANDOFF_MODE=func HANDOFF_CORNER=slow \
	  HANDOFF_SDC=$(BAD)/fec_lane.func.sdc HANDOFF_REPORTS=$(BAD)/handoff_timing),$(BAD)/handoff_timing.log)
	@grep -q "not found" $(BAD)/handoff_timing.log || { echo "handoff_timing failed, but not on the missing pin"; exit 1; }
