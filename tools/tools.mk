SYNTH_TOOL  := gatesyn
LAYOUT_TOOL := laypnr

# SYNTHESIS
# $(call run_synthesis,LEVEL,BLACKBOXES,SRAM_MASTERS) writes $(BUILD_DIR)/LEVEL/synth.v
SYNTH_EFFORT        ?= medium
CLOCK_GATING        ?= 1
CLOCK_GATE_MIN_BITS ?= 8

define run_synthesis
	mkdir -p $(BUILD_DIR)/$(1)
	DESIGN=$(1) OUT_DIR=$(BUILD_DIR)/$(1) NUM_THREADS=$(NUM_THREADS) \
	RTL_FILES="$(RTL_FILES)" SDC_FILE=constraints/$(1)/func.sdc BLACKBOXES="$(2)" \
	SRAM_MASTERS="$(3)" SYNTH_EFFORT=$(SYNTH_EFFORT) \
	CLOCK_GATING=$(CLOCK_GATING) CLOCK_GATE_MIN_BITS=$(CLOCK_GATE_MIN_BITS) \
	$(SYNTH_TOOL) --run-record $(BUILD_DIR)/$(1)/synth_record.json tools/synth.tcl \
	  > $(BUILD_DIR)/$(1)/synth.log 2>&1 || { tail -30 $(BUILD_DIR)/$(1)/synth.log; exit 1; }
	grep -E 'FLOW-04[012]' $(BUILD_DIR)/$(1)/synth.log || true
endef

# LAYOUT
# The flow's scripts keep to OpenROAD's commands. Options that only this tool has come from hooks.
export TREE_HOOK := tools/tree_hook.tcl

# $(call run_layout,LEVEL,SCRIPT,LOG,ENVIRONMENT) runs one flow script in a fresh session.
define run_layout
	mkdir -p $(BUILD_DIR)/$(1)
	LEVEL=$(1) BUILD_DIR=$(BUILD_DIR) NUM_THREADS=$(NUM_THREADS) $(4) \
	$(LAYOUT_TOOL) -exit -no_init -threads $(NUM_THREADS) $(2) \
	  > $(BUILD_DIR)/$(1)/$(3).log 2>&1 || { tail -40 $(BUILD_DIR)/$(1)/$(3).log; exit 1; }
endef

# VERSIONS
tool-versions:
	@$(SYNTH_TOOL) --version
	@$(LAYOUT_TOOL) --version
	@poppy --version
	@eqcheck --version

# PREREQUISITES
# The commands of the four tools, for the release run's check before its first step.
TEAM_TOOLS := $(SYNTH_TOOL) $(LAYOUT_TOOL) poppy eqcheck
