# ============================================================================
# eco.mk    Release 1.1 functional ECO on the signed-off strip
# ============================================================================

ECO         := $(BUILD)/fec_rx_eco
ECO_SRC     := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_FLOW    := flow/fec_rx/eco_setup.tcl
ECO_KIT_LIB  = $(sort $(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_*_[LS]*VT_SS_nldm_*)) \
               $(PLATFORM)/lib/NLDM/fakeregfile_64x64.lib

# ----------------------------------------------------------------------------
# Patched copy of the sources
# ----------------------------------------------------------------------------

# The frozen tree is copied and the patches applied to the copy, which is
# remade whenever a patch or a frozen source changes
ECO_FROZEN := $(RTL) $(sort $(wildcard tb/*.sv tb/models/*.sv model/*.py tests/*.py)) \
              tools/synth.tcl $(RX_SDC) $(CONSTRAINTS)/fec_rx.shift.sdc

.PHONY: eco-src eco-synth eco-edit eco-route eco-final eco-gds eco
eco-src: $(ECO_SRC)/patched

$(ECO_SRC)/patched: $(call stamp,$(ECO_PATCHES) $(ECO_FROZEN))
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/tools
	cp -r rtl tb model tests $(CONSTRAINTS) $(ECO_SRC)/
	cp tools/synth.tcl $(ECO_SRC)/tools/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	date -u > $@

$(ECO_SRC)/rtl/%.sv $(ECO_SRC)/tb/%.sv $(ECO_SRC)/model/%.py: $(ECO_SRC)/patched ;

# The copies are made by the rule above, so make would take them for
# intermediate files and delete them at the end of the run, and the next
# run could not stamp them
.PRECIOUS: $(ECO_SRC)/rtl/%.sv $(ECO_SRC)/tb/%.sv $(ECO_SRC)/model/%.py

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------

ECO_RTL := $(patsubst %,$(ECO_SRC)/%,$(RTL))

eco-synth: $(ECO)/synth.v

$(ECO)/synth.v: $(call stamp,$(ECO_RTL) tools/synth.tcl $(RX_SDC))
	$(call synth_copy_run,fec_rx,$(ECO),$(ECO_SRC))

# ----------------------------------------------------------------------------
# ECO stages on the release 1.0 database
# ----------------------------------------------------------------------------

# The logic patch: what the new netlist adds or changes, built into the
# routed 1.0 netlist, as commands for the router
# The 1.0 final netlist is written with the final database
$(RX)/final.v: $(RX)/final.odb ;

$(ECO)/patch.tcl: $(call stamp,scripts/eco_patch.py $(ECO)/synth.v $(RX)/final.v)
	mkdir -p $(ECO)/reports $(ECO)/logs
	$(PYTHON) scripts/eco_patch.py --layout $(RX)/final.v --new $(ECO)/synth.v \
	  --liberty $(ECO_KIT_LIB) --tcl $@ --report $(ECO)/reports/patch.json \
	  > $(ECO)/logs/patch.log 2>&1 || { tail -n 30 $(ECO)/logs/patch.log; exit 1; }

eco-edit: $(ECO)/edit.odb
eco-route: $(ECO)/route.odb
eco-final: $(ECO)/final.odb
eco-gds: $(ECO)/final.gds
eco: eco-gds

$(ECO)/edit.odb: $(call stamp,$(RX_SET) $(ECO_FLOW) flow/fec_rx/eco_edit.tcl $(ECO)/patch.tcl \
    $(RX)/final.odb $(RX)/reports/scan_chains.rpt)
	$(call pnr_script,flow/fec_rx/eco_edit.tcl,$(ECO)/logs,edit)

$(ECO)/route.odb: $(call stamp,$(RX_SET) $(ECO_FLOW) flow/fec_rx/eco_route.tcl $(ECO)/edit.odb $(RX_SDC))
	$(call pnr_script,flow/fec_rx/eco_route.tcl,$(ECO)/logs,route)

$(ECO)/final.odb: $(call stamp,$(RX_SET) $(ECO_FLOW) flow/fec_rx/eco_final.tcl $(ECO)/route.odb $(RX_SDC))
	$(call pnr_script,flow/fec_rx/eco_final.tcl,$(ECO)/logs,final)

$(ECO)/final.gds: $(call stamp,scripts/merge_gds.py $(ECO)/final.odb $(LANE)/final.gds)
	python3 scripts/merge_gds.py --def $(ECO)/final.def --top fec_rx \
	  --tech $(PLATFORM)/KLayout/asap7.lyt $(RX_GDS) --output $@ \
	  > $(ECO)/logs/merge_gds.log 2>&1 || { tail -n 20 $(ECO)/logs/merge_gds.log; exit 1; }

# ----------------------------------------------------------------------------
# Function of the patched sources
# ----------------------------------------------------------------------------

.PHONY: function-eco model-check-eco
function-eco: eco-src
	$(SIGNOFF) run signoff/fec_rx_eco.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/fec_rx_eco.function

model-check-eco: eco-src
	cd $(ECO_SRC) && python3 -m unittest tests.test_model && python3 model/make_cases.py --check

# ----------------------------------------------------------------------------
# Own checks on the ECO database
# ----------------------------------------------------------------------------

# The same scripts as on the 1.0 strip, given the ECO's sign-off run, its
# layout and its patched RTL
ECO_CHECKS := $(BUILD)/checks_eco
ECO_SCRIPT_INPUTS := CHECKS=$(ECO_CHECKS) \
  FLAT_TOP_NETLIST=$(SIGNOFF_RUNS)/fec_rx_eco/layout/final.v \
  FLAT_TOP_SPEF=$(SIGNOFF_RUNS)/fec_rx_eco/parasitics/CORNER.spef RX_DEF=$(ECO)/final.def \
  FOUR_STATE_SOURCES="$(foreach file,rtl/fec_rx.sv rtl/fec_top_ring_node.sv,--replace $(file)=$(ECO_SRC)/$(file))"

.PHONY: eco-scripts shift-eco
eco-scripts: eco-src
	$(MAKE) --no-print-directory signoff-scripts $(ECO_SCRIPT_INPUTS)

shift-eco: $(ECO)/final.def
	python3 $(SCAN_DIR)/shift_check.py fec_rx $(ECO)/final.v $(ECO)/reports/scan_chains.rpt $(ECO)/shift

# ----------------------------------------------------------------------------
# Frozen-layout table
# ----------------------------------------------------------------------------

# The sign-off table of what the ECO may change is written from the logic
# patch's report and committed; eco-frozen-check fails when it is stale
.PHONY: eco-frozen eco-frozen-check
eco-frozen: $(ECO)/patch.tcl
	$(PYTHON) scripts/eco_frozen.py $(ECO)/reports/patch.json signoff/fec_rx_eco.frozen.toml

eco-frozen-check: $(ECO)/patch.tcl
	$(PYTHON) scripts/eco_frozen.py $(ECO)/reports/patch.json signoff/fec_rx_eco.frozen.toml --check

# ----------------------------------------------------------------------------
# Hand-off views of the ECO database
# ----------------------------------------------------------------------------

# The 1.0 view scripts run unchanged on a build root whose fec_rx folder is
# the ECO's, whose fec_lane folder is the lane's, and whose hand-off folder
# for fec_rx is the ECO's own
ECO_VIEW_ROOT := $(BUILD)/eco_views
ECO_HANDOFF   := $(HANDOFF)/fec_rx_eco
ECO_STAGES    := edit route final
eco_view_env   = BUILD_DIR=$(ECO_VIEW_ROOT) $(1)

$(ECO_VIEW_ROOT)/ready:
	mkdir -p $(ECO_VIEW_ROOT)/handoff $(ECO_HANDOFF)
	ln -sfn ../fec_rx_eco $(ECO_VIEW_ROOT)/fec_rx
	ln -sfn ../fec_lane $(ECO_VIEW_ROOT)/fec_lane
	ln -sfn ../../handoff/fec_rx_eco $(ECO_VIEW_ROOT)/handoff/fec_rx
	date -u > $@

eco_handoff_views = $(foreach stage,$(ECO_STAGES),$(stage).odb $(stage).def) fec_rx.gds fec_rx.lef \
  $(foreach corner,$(HANDOFF_CORNERS),fec_rx.$(corner).lib) \
  $(foreach corner,$(HANDOFF_CORNERS),fec_rx.shift.$(corner).lib) fec_rx.v fec_rx.pg.v \
  $(foreach corner,$(HANDOFF_CORNERS),fec_rx.$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),fec_rx.$(mode).sdc)

.PHONY: handoff-eco
handoff: handoff-eco
handoff-eco: $(ECO_HANDOFF)/MANIFEST.txt

$(ECO_HANDOFF)/MANIFEST.txt: $(addprefix $(ECO_HANDOFF)/,$(eco_handoff_views)) FORCE
	$(handoff_lane_stage)
	$(PYTHON) scripts/handoff_manifest.py $(@D) --level fec_rx --views $(strip $(eco_handoff_views))

# Timing views, one session a corner
$(ECO)/fec_rx.lef $(ECO)/fec_rx.slow.lib &: $(call stamp,$(RX_SET) flow/fec_rx/abstract.tcl \
    $(ECO)/final.odb $(RX_SDC)) | $(ECO_VIEW_ROOT)/ready
	$(call pnr_script,flow/fec_rx/abstract.tcl,$(ECO)/logs,abstract.slow,$(call eco_view_env,CORNER=slow))

$(ECO)/fec_rx.typical.lib $(ECO)/fec_rx.fast.lib: $(ECO)/fec_rx.%.lib: $(call stamp,$(RX_SET) \
    flow/fec_rx/abstract.tcl $(ECO)/final.odb $(RX_SDC)) | $(ECO_VIEW_ROOT)/ready
	$(call pnr_script,flow/fec_rx/abstract.tcl,$(ECO)/logs,abstract.$*,$(call eco_view_env,CORNER=$*))

ECO_SHIFT_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(ECO)/fec_rx.shift.$(corner).lib)

$(ECO_SHIFT_LIBS): $(ECO)/fec_rx.shift.%.lib: $(call stamp,$(RX_SET) $(LANE)/fec_lane.shift.%.lib \
    flow/fec_rx/abstract_shift.tcl $(ECO)/final.odb $(CONSTRAINTS)/fec_rx.shift.sdc) | $(ECO_VIEW_ROOT)/ready
	$(call pnr_script,flow/fec_rx/abstract_shift.tcl,$(ECO)/logs,abstract_shift.$*,$(call eco_view_env,CORNER=$*))

# Netlists, constraints and parasitics
$(addprefix $(ECO_HANDOFF)/fec_rx.,v pg.v) &: $(call stamp,$(RX_SET) flow/lib/handoff.tcl \
    flow/fec_rx/handoff.tcl $(ECO)/final.odb) | $(ECO_VIEW_ROOT)/ready
	$(call pnr_script,flow/fec_rx/handoff.tcl,$(ECO)/logs,handoff,$(call eco_view_env))

$(addprefix $(ECO_HANDOFF)/fec_rx.,$(addsuffix .sdc,$(HANDOFF_MODES))): $(ECO_HANDOFF)/fec_rx.%.sdc: \
    $(call stamp,$(RX_SET) $(LANE)/fec_lane.typical.lib flow/lib/handoff_sdc.tcl flow/fec_rx/handoff_sdc.tcl \
    $(ECO)/final.odb $(CONSTRAINTS)/fec_rx.%.sdc) | $(ECO_VIEW_ROOT)/ready
	$(call pnr_script,flow/fec_rx/handoff_sdc.tcl,$(ECO)/logs,handoff_sdc.$*,$(call eco_view_env,MODE=$*))

$(addprefix $(ECO_HANDOFF)/fec_rx.,$(addsuffix .spef,$(HANDOFF_CORNERS))) &: $(ECO)/final.def FORCE
	@$(PYTHON) scripts/handoff_parasitics.py --level fec_rx --def $< --signoff $(SIGNOFF_RUNS)/fec_rx_eco --output $(@D)

# Stage databases and the GDS are linked, abstracts and timing views copied
$(foreach stage,$(ECO_STAGES),$(ECO_HANDOFF)/$(stage).odb $(ECO_HANDOFF)/$(stage).def): $(ECO_HANDOFF)/%: $(ECO)/%
	@mkdir -p $(@D) && ln -sfr $< $@

$(ECO_HANDOFF)/fec_rx.gds: $(ECO)/final.gds
	@mkdir -p $(@D) && ln -sfr $< $@

$(addprefix $(ECO_HANDOFF)/fec_rx.,lef $(handoff_libs)): $(ECO_HANDOFF)/%: $(ECO)/%
	@mkdir -p $(@D) && cp $< $@

# The ECO's views timed alone, as those of the other levels are, beside
# the lane's hand-off views
.PHONY: handoff-timing-eco handoff-timing-compare-eco
ECO_ARC_PAIRS := $(foreach corner,$(HANDOFF_CORNERS), \
  $(ECO_HANDOFF)/fec_rx.$(corner).lib=$(ECO_HANDOFF)/fec_rx.shift.$(corner).lib)

handoff-timing-eco: handoff-eco handoff-lane
	@rm -rf $(HANDOFF_TIMING)/fec_rx_eco
	@ln -sfn ../../handoff/fec_lane $(ECO_VIEW_ROOT)/handoff/fec_lane
	@$(call own_check,$(call handoff_timing,fec_rx,HANDOFF_DIR=$(ECO_VIEW_ROOT)/handoff \
	  HANDOFF_REPORTS=$(HANDOFF_TIMING)/fec_rx_eco),$(HANDOFF_TIMING)/fec_rx_eco.log)
	@$(call own_check,$(PYTHON) scripts/liberty_arcs.py $(ECO_ARC_PAIRS),$(HANDOFF_TIMING)/liberty_arcs.eco.log)

handoff-timing-compare-eco:
	@$(call own_check,$(PYTHON) scripts/handoff_compare.py --level fec_rx \
	  --sessions $(HANDOFF_TIMING)/fec_rx_eco --signoff $(SIGNOFF_RUNS)/fec_rx_eco,$(HANDOFF_TIMING)/compare.fec_rx_eco.log)

# The ECO's picture, its cells drawn apart from those of 1.0
.PHONY: image-eco
image-eco: $(ECO)/final.def $(RX)/final.def $(LANE)/fec_lane.lef scripts/layout_image.py
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen python3 scripts/layout_image.py --def $< --new-since $(RX)/final.def \
	  --lef $(KIT_LEF) $(SRAM_LEF) $(LANE)/fec_lane.lef --output doc/images/fec_rx_eco.png \
	  > $(ECO)/logs/layout_image.log 2>&1 || { tail -n 20 $(ECO)/logs/layout_image.log; exit 1; }
