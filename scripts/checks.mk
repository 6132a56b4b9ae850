# ============================================================================
# checks.mk    Own sign-off checks and their failing cases
# ============================================================================

CHECKS       ?= $(BUILD)/checks
SIGNOFF_RUNS ?= $(BUILD)/signoff
STA          ?= sta
PYTHON       ?= python3

# A check that runs past this many seconds fails
CHECK_TIME_LIMIT ?= 3600

# Netlists and parasitics of the sign-off runs of both levels. CORNER in a
# parasitics path stands for SS, TT or FF.
FLAT_TOP_NETLIST  ?= $(SIGNOFF_RUNS)/fec_rx/layout/final.v
FLAT_LANE_NETLIST ?= $(SIGNOFF_RUNS)/fec_lane/layout/final.v
FLAT_TOP_SPEF     ?= $(SIGNOFF_RUNS)/fec_rx/parasitics/CORNER.spef
FLAT_LANE_SPEF    ?= $(SIGNOFF_RUNS)/fec_lane/parasitics/CORNER.spef
export FLAT_TOP_NETLIST FLAT_LANE_NETLIST FLAT_TOP_SPEF FLAT_LANE_SPEF

LANE_DEF ?= $(LANE)/final.def
RX_DEF   ?= $(RX)/final.def

# $(call own_check,COMMAND,LOG) shows the end of the log, which holds the
# table and the verdict, and keeps the command's status
own_check = mkdir -p $(dir $(2)) && { $(1) > $(2) 2>&1; status=$$?; \
  grep -v -E '^(Warning|\[WARNING|\[INFO)' $(2) | tail -n 60; exit $$status; }

# $(call expect_failure,NAME,COMMAND,LOG) passes only if the check fails
expect_failure = mkdir -p $(dir $(3)) && \
  if $(2) > $(3) 2>&1; then echo "$(1) passed a bad input"; exit 1; fi; \
  grep -E '^FAIL ' $(3) || { echo "$(1) stopped without a verdict, see $(3)"; exit 1; }; \
  echo "$(1) failed the bad input, as it must"

.PHONY: signoff-scripts flat-timing clock-tree hold-buffers hold-buffers-lane hold-buffers-rx hold-report vt-mix four-state
.PHONY: signoff-scripts-bad bad-lane-spef flat-timing-bad clock-tree-bad hold-buffers-bad vt-mix-bad four-state-bad
.PHONY: power-report power-report-bad
.PHONY: scan-hops flat-timing-hop-bad sram-half-cycle sram-half-cycle-bad bad-top-spef

signoff-scripts: flat-timing scan-hops sram-half-cycle clock-tree hold-buffers vt-mix four-state
signoff-scripts-bad: flat-timing-bad flat-timing-hop-bad sram-half-cycle-bad clock-tree-bad hold-buffers-bad \
  power-report-bad vt-mix-bad four-state-bad handoff-timing-bad

# ----------------------------------------------------------------------------
# Flat timing and clock trees through the hierarchy
# ----------------------------------------------------------------------------

flat-timing:
	@$(call own_check,FLAT_REPORTS=$(CHECKS)/flat_timing $(STA) -no_splash -exit scripts/flat_timing.tcl,$(CHECKS)/flat_timing.log)

clock-tree:
	@$(call own_check,timeout $(CHECK_TIME_LIMIT) $(STA) -no_splash -threads 4 -exit scripts/clock_tree_report.tcl,$(CHECKS)/clock_tree.log)

# The lane's parasitics with every capacitance 30 times larger slow its
# paths and its clock trees past their targets. The bad inputs are made
# from whatever layout is there, which no check rebuilds.
BAD := $(CHECKS)/bad

bad-lane-spef:
	@mkdir -p $(BAD)
	awk '/^\*D_NET/ { $$3 = $$3 * 30 } /^\*CAP/ { cap = 1; print; next } /^\*(RES|END|CONN)/ { cap = 0 } \
	  cap && NF >= 3 { $$NF = $$NF * 30 } { print }' $(subst CORNER,SS,$(FLAT_LANE_SPEF)) > $(BAD)/fec_lane.SS.spef

flat-timing-bad: bad-lane-spef
	@$(call expect_failure,flat_timing,FLAT_LANE_SPEF=$(BAD)/fec_lane.SS.spef FLAT_MODE=func FLAT_CORNER=slow \
	  FLAT_REPORTS=$(BAD)/flat_timing $(STA) -no_splash -threads 4 -exit scripts/flat_timing.tcl,$(BAD)/flat_timing.log)

clock-tree-bad: bad-lane-spef
	@$(call expect_failure,clock_tree_report,FLAT_LANE_SPEF=$(BAD)/fec_lane.SS.spef \
	  $(STA) -no_splash -threads 4 -exit scripts/clock_tree_report.tcl,$(BAD)/clock_tree.log)

# Chain hops between clock domains in shift at FF: each level alone, then
# the strip flat
scan_hops = HOPS_LEVEL=$(1) HOPS_CORNER=fast HOPS_NETLIST=$(2) HOPS_SPEF=$(3) \
  HOPS_LANE_LIB=$(LANE)/fec_lane.fast.lib HOPS_LANE_NETLIST=$(FLAT_LANE_NETLIST) \
  HOPS_LANE_SPEF=$(FLAT_LANE_SPEF) timeout $(CHECK_TIME_LIMIT) $(STA) -no_splash -threads 4 -exit scripts/scan_hops.tcl

scan-hops:
	@$(call own_check,$(call scan_hops,fec_lane,$(FLAT_LANE_NETLIST),$(FLAT_LANE_SPEF)),$(CHECKS)/scan_hops.fec_lane.log)
	@$(call own_check,$(call scan_hops,fec_rx,$(FLAT_TOP_NETLIST),$(FLAT_TOP_SPEF)),$(CHECKS)/scan_hops.fec_rx.log)
	@$(call own_check,$(call scan_hops,flat,$(FLAT_TOP_NETLIST),$(FLAT_TOP_SPEF)),$(CHECKS)/scan_hops.flat.log)

# The first lockup latch of lane chain 0 made a buffer, so that hop
# launches on the rising edge of the lane clock. Flat timing in shift must
# find its hold miss at FF.
flat-timing-hop-bad:
	@mkdir -p $(BAD)
	$(PYTHON) scripts/lockup_bypass.py scan_lockup_0_0 $(FLAT_LANE_NETLIST) $(subst CORNER,FF,$(FLAT_LANE_SPEF)) \
	  $(BAD)/fec_lane.nolockup.v $(BAD)/fec_lane.nolockup.FF.spef
	@$(call expect_failure,flat_timing,FLAT_LANE_NETLIST=$(BAD)/fec_lane.nolockup.v \
	  FLAT_LANE_SPEF=$(BAD)/fec_lane.nolockup.CORNER.spef FLAT_MODE=shift FLAT_CORNER=fast \
	  FLAT_REPORTS=$(BAD)/flat_timing_hop $(STA) -no_splash -threads 4 -exit scripts/flat_timing.tcl,$(BAD)/flat_timing_hop.log)

# ----------------------------------------------------------------------------
# Half-cycle paths of the SRAMs
# ----------------------------------------------------------------------------

# The strip alone, with the partition's model of each corner as in its own
# sign-off. CORNER in a path stands for SS, TT or FF, corner for slow,
# typical or fast.
sram_half_cycle = HALF_REPORTS=$(1) HALF_NETLIST=$(FLAT_TOP_NETLIST) HALF_SPEF=$(2) \
  HALF_LANE_LIB=$(LANE)/fec_lane.corner.lib $(STA) -no_splash -exit scripts/sram_half_cycle.tcl

sram-half-cycle:
	@mkdir -p $(CHECKS)/sram_half_cycle
	@$(call own_check,$(call sram_half_cycle,$(CHECKS)/sram_half_cycle,$(FLAT_TOP_SPEF)),$(CHECKS)/sram_half_cycle.log)

# The strip's parasitics with every capacitance 30 times larger, at SS
bad-top-spef:
	@mkdir -p $(BAD)
	awk '/^\*D_NET/ { $$3 = $$3 * 30 } /^\*CAP/ { cap = 1; print; next } /^\*(RES|END|CONN)/ { cap = 0 } \
	  cap && NF >= 3 { $$NF = $$NF * 30 } { print }' $(subst CORNER,SS,$(FLAT_TOP_SPEF)) > $(BAD)/fec_rx.SS.spef

sram-half-cycle-bad: bad-top-spef
	@mkdir -p $(BAD)/sram_half_cycle
	@$(call expect_failure,sram_half_cycle,HALF_MODE=func HALF_CORNER=slow \
	  $(call sram_half_cycle,$(BAD)/sram_half_cycle,$(BAD)/fec_rx.CORNER.spef),$(BAD)/sram_half_cycle.log)

# ----------------------------------------------------------------------------
# Hold buffers and threshold voltage
# ----------------------------------------------------------------------------

hold_buffers = HOLD_LEVEL=$(1) HOLD_DEF=$(2) timeout $(CHECK_TIME_LIMIT) $(OPENROAD) -no_splash -exit scripts/hold_buffers.tcl

hold-buffers: hold-buffers-lane hold-buffers-rx

hold-buffers-lane:
	@$(call own_check,$(call hold_buffers,fec_lane,$(LANE_DEF)),$(CHECKS)/hold_buffers.fec_lane.log)

hold-buffers-rx:
	@$(call own_check,$(call hold_buffers,fec_rx,$(RX_DEF)),$(CHECKS)/hold_buffers.fec_rx.log)

# The report names the databases it came from. HOLD_RUN says which run
# made them, for the report's header.
HOLD_REPORT ?= runs/hold_buffers.rst
HOLD_RUN    ?=

hold-report:
	@$(PYTHON) scripts/hold_report.py --output $(HOLD_REPORT) --logs $(CHECKS) --openroad "$(OPENROAD)" \
	  --time-limit $(CHECK_TIME_LIMIT) --run "$(HOLD_RUN)" fec_lane=$(LANE_DEF) fec_rx=$(RX_DEF) \
	  fec_rx_eco=$(BUILD)/fec_rx_eco/final.def

# Every hold buffer of the lane turned into the largest buffer
hold-buffers-bad:
	@mkdir -p $(BAD)
	sed -E 's/^(\s*- hold[0-9]+ )(BUF|HB)[A-Za-z0-9]*_ASAP7_75t_/\1BUFx24_ASAP7_75t_/' $(LANE_DEF) > $(BAD)/fec_lane.hold.def
	@! cmp -s $(LANE_DEF) $(BAD)/fec_lane.hold.def || { echo "no hold buffer in $(LANE_DEF)"; exit 1; }
	@$(call expect_failure,hold_buffers,$(call hold_buffers,fec_lane,$(BAD)/fec_lane.hold.def),$(BAD)/hold_buffers.log)

# Power of the three sign-off configurations and of their hold cells, read
# from the runs. Each DEF must be the layout that its run signed off.
POWER_REPORT ?= runs/power.rst
ECO_DEF      ?= $(ECO)/final.def
LANE_RUN     ?= $(SIGNOFF_RUNS)/fec_lane
RX_RUN       ?= $(SIGNOFF_RUNS)/fec_rx
ECO_RUN      ?= $(SIGNOFF_RUNS)/fec_rx_eco

power-report:
	@$(PYTHON) scripts/power_report.py --output $(POWER_REPORT) \
	  --run fec_lane=$(LANE_RUN) --def fec_lane=$(LANE_DEF) \
	  --run fec_rx=$(RX_RUN) --def fec_rx=$(RX_DEF) \
	  --run fec_rx_eco=$(ECO_RUN) --def fec_rx_eco=$(ECO_DEF)

# The lane's run with its per-instance figures cut off before the last
# hold buffer
POWER_BAD := $(BAD)/power_run

power-report-bad:
	@rm -rf $(POWER_BAD) && mkdir -p $(POWER_BAD)/power
	cp $(LANE_RUN)/report.json $(POWER_BAD)/
	@last=$$(awk -F'\t' '$$1 ~ /^hold[0-9]+$$/ { line = NR } END { print line }' $(LANE_RUN)/power/instances.tsv); \
	  [ -n "$$last" ] || { echo "no hold buffer in $(LANE_RUN)/power/instances.tsv"; exit 1; }; \
	  head -n $$((last - 1)) $(LANE_RUN)/power/instances.tsv > $(POWER_BAD)/power/instances.tsv
	@$(call expect_failure,power_report,$(PYTHON) scripts/power_report.py --output $(BAD)/power.rst \
	  --run fec_lane=$(POWER_BAD) --def fec_lane=$(LANE_DEF),$(BAD)/power_report.log)
	@grep -q "no per-instance figure" $(BAD)/power_report.log \
	  || { echo "power_report failed, but not on the missing figures"; exit 1; }

vt-mix:
	@$(call own_check,$(PYTHON) scripts/vt_mix.py fec_lane=$(LANE_DEF) fec_rx=$(RX_DEF),$(CHECKS)/vt_mix.log)

# Every LVT cell of the lane turned into its SLVT twin
vt-mix-bad:
	@mkdir -p $(BAD)
	sed -E 's/^(\s*- \S+ \S+_ASAP7_75t_)L /\1SL /' $(LANE_DEF) > $(BAD)/fec_lane.slvt.def
	@! cmp -s $(LANE_DEF) $(BAD)/fec_lane.slvt.def || { echo "no LVT cell in $(LANE_DEF)"; exit 1; }
	@$(call expect_failure,vt_mix,$(PYTHON) scripts/vt_mix.py fec_lane=$(BAD)/fec_lane.slvt.def,$(BAD)/vt_mix.log)

# ----------------------------------------------------------------------------
# Four-state simulation of the RTL
# ----------------------------------------------------------------------------

# FOUR_STATE_SOURCES replaces RTL files, as --replace rtl/NAME=PATH
FOUR_STATE_SOURCES ?=

four-state:
	@$(call own_check,$(PYTHON) scripts/four_state/run_four_state.py $(CHECKS)/four_state $(FOUR_STATE_SOURCES),$(CHECKS)/four_state.log)

# The checked stream's valid pipeline without its reset
four-state-bad:
	@mkdir -p $(BAD)
	sed "/^      chk_valid <= '0;$$/d" rtl/fec_rx_stream.sv > $(BAD)/fec_rx_stream.sv
	@! cmp -s rtl/fec_rx_stream.sv $(BAD)/fec_rx_stream.sv || { echo "no reset line removed from rtl/fec_rx_stream.sv"; exit 1; }
	@$(call expect_failure,four_state,$(PYTHON) scripts/four_state/run_four_state.py $(BAD)/four_state \
	  --replace rtl/fec_rx_stream.sv=$(BAD)/fec_rx_stream.sv,$(BAD)/four_state.log)

# ----------------------------------------------------------------------------
# MAC port hold, the flow's estimate against sign-off's
# ----------------------------------------------------------------------------

MAC_HOLD ?= $(CHECKS)/mac_hold
mac_hold_session = BUILD_DIR=$(BUILD) MAC_SESSION=$(1) MAC_REPORT=$(MAC_HOLD)/$(2).rpt \
  MAC_SIGNOFF_DIR=$(SIGNOFF_RUNS)/$(3) MAC_PORT="$$(awk '$$1 == "port" {print $$2}' $(MAC_HOLD)/final.rpt)"

# The strip's final layout as the flow's final stage reads it, with the
# constraints read after the parasitics, at fast alone, and the sign-off runs of the strip and the ECO strip on their own
# extraction, all on the port that the final stage finds worst
.PHONY: mac-hold-terms
mac-hold-terms:
	@rm -rf $(MAC_HOLD) && mkdir -p $(MAC_HOLD)
	@$(call pnr_script,scripts/mac_hold_terms.tcl,$(MAC_HOLD),final,BUILD_DIR=$(BUILD) MAC_SESSION=final MAC_REPORT=$(MAC_HOLD)/final.rpt)
	@$(call pnr_script,scripts/mac_hold_terms.tcl,$(MAC_HOLD),late_sdc,$(call mac_hold_session,late_sdc,late_sdc,fec_rx))
	@$(call pnr_script,scripts/mac_hold_terms.tcl,$(MAC_HOLD),fast,$(call mac_hold_session,fast,fast,fec_rx))
	@$(call own_check,$(call mac_hold_session,signoff,signoff,fec_rx) \
	  $(OPENROAD) -exit -no_splash -threads 4 scripts/mac_hold_terms.tcl,$(MAC_HOLD)/signoff.log)
	@$(call own_check,$(call mac_hold_session,signoff,signoff_eco,fec_rx_eco) \
	  $(OPENROAD) -exit -no_splash -threads 4 scripts/mac_hold_terms.tcl,$(MAC_HOLD)/signoff_eco.log)
	@grep -h "^MAC hold" $(MAC_HOLD)/final.log $(MAC_HOLD)/late_sdc.log $(MAC_HOLD)/fast.log
