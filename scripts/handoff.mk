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
  $(foreach corner,$(HANDOFF_CORNERS),$(1).$(corner).lib) $(1).v $(1).pg.v \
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

.PHONY: handoff handoff-lane handoff-rx abstract-rx clean-handoff
handoff: handoff-lane handoff-rx
handoff-lane: $(HANDOFF)/fec_lane/MANIFEST.txt
handoff-rx: $(HANDOFF)/fec_rx/MANIFEST.txt
abstract-rx: $(RX)/fec_rx.lef $(foreach corner,$(HANDOFF_CORNERS),$(RX)/fec_rx.$(corner).lib)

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
# Netlists and parasitics
# ----------------------------------------------------------------------------

$(addprefix $(HANDOFF)/fec_lane/fec_lane.,v pg.v $(addsuffix .spef,$(HANDOFF_CORNERS))) &: \
    $$(call stamp,$$(LANE_SET) flow/lib/handoff.tcl flow/fec_lane/handoff.tcl $$(LANE)/final.odb)
	$(call pnr_run,fec_lane,handoff)

$(addprefix $(HANDOFF)/fec_rx/fec_rx.,v pg.v $(addsuffix .spef,$(HANDOFF_CORNERS))) &: \
    $$(call stamp,$$(RX_SET) flow/lib/handoff.tcl flow/fec_rx/handoff.tcl $$(RX)/final.odb)
	$(call pnr_run,fec_rx,handoff)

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

# Abstracts, timing views and constraints are copied
$(addprefix $(HANDOFF)/fec_lane/fec_lane.,lef $(addsuffix .lib,$(HANDOFF_CORNERS))): $$(LANE)/$$(@F)
	$(handoff_lane_stage)
	@mkdir -p $(@D) && cp $< $@

$(addprefix $(HANDOFF)/fec_rx/fec_rx.,lef $(addsuffix .lib,$(HANDOFF_CORNERS))): $$(RX)/$$(@F)
	$(handoff_lane_stage)
	@mkdir -p $(@D) && cp $< $@

$(foreach level,fec_lane fec_rx,$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(level)/$(level).$(mode).sdc)): \
    $$(CONSTRAINTS)/$$(@F)
	@mkdir -p $(@D) && cp $< $@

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
