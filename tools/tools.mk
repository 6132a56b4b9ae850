# ============================================================================
# tools.mk    Tool names and command lines of the flow
# ============================================================================

SYNTH := gatesyn
PNR   := laypnr
SIM   := poppy
EQUIV := eqcheck

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# $(call synth_run,TOP,OUTPUT_DIR)

synth_run = mkdir -p $(2)/logs && \
  $(SYNTH) tools/synth.tcl $(1) $(2) > $(2)/logs/synth.log 2>&1 \
  || { tail -n 30 $(2)/logs/synth.log; exit 1; }

# $(call synth_copy_run,TOP,OUTPUT_DIR,TREE) synthesizes a patched copy of
# the sources, whose tree holds rtl/, constraints/ and tools/synth.tcl
synth_copy_run = mkdir -p $(2)/logs && \
  $(SYNTH) $(3)/tools/synth.tcl $(1) $(2) > $(2)/logs/synth.log 2>&1 \
  || { tail -n 30 $(2)/logs/synth.log; exit 1; }

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------

# Settings of the router's own, by level
export FLOW_HOOKS := $(CURDIR)/tools/hooks

# $(call pnr_run,LEVEL,STAGE[,LOG_SUFFIX,ENVIRONMENT])
# Everything the router prints goes to the log, whose tail is shown on failure
pnr_run = mkdir -p $(BUILD)/$(1)/logs && \
  $(4) $(PNR) -exit -no_splash -threads $(THREADS) flow/$(1)/$(2).tcl \
    > $(BUILD)/$(1)/logs/$(2)$(3).log 2>&1 \
  || { tail -n 30 $(BUILD)/$(1)/logs/$(2)$(3).log; exit 1; }

# $(call pnr_script,SCRIPT,LOG_DIR,STAGE[,ENVIRONMENT]) runs a stage whose
# database and log go to a folder of its own
pnr_script = mkdir -p $(2) && \
  $(4) $(PNR) -exit -no_splash -threads $(THREADS) $(1) > $(2)/$(3).log 2>&1 \
  || { tail -n 30 $(2)/$(3).log; exit 1; }

# ----------------------------------------------------------------------------
# Scan shift simulation
# ----------------------------------------------------------------------------

export SHIFT_MODELS := $(SYNTH) models --lib {lib} -o {output}
export SHIFT_SIM    := $(SIM) sim -f {files} --top {top} -nospecify

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# $(call equiv_run,LEVEL,NETLIST,WORK_DIR,SYNTH_DIR)
equiv_run = tools/equiv/equiv.sh $(1) $(2) $(3) $(4)

# ----------------------------------------------------------------------------
# Four-state simulation
# ----------------------------------------------------------------------------

export FOUR_STATE_SIM := $(SIM) sim -f {files} --top {top} --seed {seed}
