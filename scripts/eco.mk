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
