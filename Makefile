NUM_THREADS ?= 4
BUILD_DIR   ?= build
RTL_FILES   ?= $(sort $(wildcard rtl/*.sv))
PYTHON      ?= /usr/bin/python3
OPENROAD    ?= openroad

LEVELS := me_engine cepheus_me
STAGES := synth floorplan place

.DEFAULT_GOAL := all

include tools/tools.mk

.DELETE_ON_ERROR:
.SECONDARY:

.PHONY: model model-test xcheck
.PHONY: all ci FORCE build-root pictures check-floorplan check-flow tool-versions views signoff \
        $(foreach s,$(STAGES) clock route final,$(addprefix $(s)-,$(LEVELS))) abstract-me_engine

all: $(BUILD_DIR)/cepheus_me/final.gds pictures

# BUILD FOLDER
# build is usually a link into /var/cache. Only its target is created here, never a folder in its place.
build-root:
	@if [ -L build ]; then mkdir -p "$$(readlink build)"; elif [ ! -e build ]; then mkdir -p build; fi

# INPUT HASHES
# A stage reruns when the hash of its inputs and settings changes, not when a file only looks newer.
# $(call write_hash,SETTINGS) hashes the prerequisites and SETTINGS into the target, and touches it
# only if the content differs.
define write_hash
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(filter-out FORCE build-root,$^)); echo '$(strip $(1))'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "inputs changed: $@"; fi
endef

COMMON_FLOW = $(sort $(wildcard flow/common/*.tcl))
level_flow  = $(sort $(wildcard flow/$(1)/*.tcl flow/$(1)/*.cfg))

.SECONDEXPANSION:

# SYNTHESIS
SRAM_MASTERS_me_engine  := RM_IHPSG13_1P_256x64_c2_bm_bist
SRAM_MASTERS_cepheus_me := RM_IHPSG13_1P_256x32_c2_bm_bist
BLACKBOXES_me_engine    :=
BLACKBOXES_cepheus_me   := me_engine

$(BUILD_DIR)/%/synth.hash: $(RTL_FILES) tools/synth.tcl tools/tools.mk constraints/%/func.sdc FORCE | build-root
	$(call write_hash,$(SYNTH_EFFORT) $(CLOCK_GATING) $(CLOCK_GATE_MIN_BITS) $(BLACKBOXES_$*))

$(BUILD_DIR)/%/synth.v: $(BUILD_DIR)/%/synth.hash
	$(call run_synthesis,$*,$(BLACKBOXES_$*),$(SRAM_MASTERS_$*))

# FLOORPLAN, SCAN SWAP AND POWER GRID
$(BUILD_DIR)/%/floorplan.hash: $(BUILD_DIR)/%/synth.v $(COMMON_FLOW) $$(call level_flow,$$*) constraints/%/func.sdc constraints/%/flow.sdc FORCE
	$(call write_hash,floorplan)

$(BUILD_DIR)/%/floorplan.odb: $(BUILD_DIR)/%/floorplan.hash
	$(call run_layout,$*,flow/$*/floorplan.tcl,floorplan)

# PLACEMENT
$(BUILD_DIR)/%/place.hash: $(BUILD_DIR)/%/floorplan.odb flow/%/place.tcl flow/%/setup.tcl $(COMMON_FLOW) constraints/%/func.sdc constraints/%/flow.sdc FORCE
	$(call write_hash,place)

$(BUILD_DIR)/%/place.odb: $(BUILD_DIR)/%/place.hash
	$(call run_layout,$*,flow/$*/place.tcl,place)

$(BUILD_DIR)/%/place.def: $(BUILD_DIR)/%/place.odb ;

# CLOCK TREE
$(BUILD_DIR)/%/clock.hash: $(BUILD_DIR)/%/place.odb flow/%/clock.tcl flow/%/setup.tcl $(COMMON_FLOW) constraints/%/func.sdc constraints/%/flow.sdc FORCE
	$(call write_hash,clock)

$(BUILD_DIR)/%/clock.odb: $(BUILD_DIR)/%/clock.hash
	$(call run_layout,$*,flow/$*/clock.tcl,clock)

# ROUTING
$(BUILD_DIR)/%/route.hash: $(BUILD_DIR)/%/clock.odb flow/%/route.tcl flow/%/setup.tcl $(COMMON_FLOW) constraints/%/func.sdc constraints/%/flow.sdc FORCE
	$(call write_hash,route)

$(BUILD_DIR)/%/route.odb: $(BUILD_DIR)/%/route.hash
	$(call run_layout,$*,flow/$*/route.tcl,route)

# FINAL DATABASE, PARASITICS AND GDS
$(BUILD_DIR)/%/final.hash: $(BUILD_DIR)/%/route.odb flow/%/final.tcl flow/%/setup.tcl $(COMMON_FLOW) constraints/%/flow.sdc FORCE
	$(call write_hash,final)

$(BUILD_DIR)/%/final.odb: $(BUILD_DIR)/%/final.hash
	$(call run_layout,$*,flow/$*/final.tcl,final)

$(BUILD_DIR)/%/final.def: $(BUILD_DIR)/%/final.odb ;

KIT_LIBS      := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM      := $(FLOW_HOME)/platforms/ihp-sg13g2
KLAYOUT_PY    ?= $(or $(PYTHON_EXE),/opt/eda/bin/python)
GDS_LEFS       = $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
                 $(firstword $(wildcard $(PLATFORM)/lef/$(SRAM_MASTERS_$(1)).lef) \
                             $(KIT_LIBS)/sg13g2_sram/lef/$(SRAM_MASTERS_$(1)).lef)
GDS_CELLS      = $(PLATFORM)/gds/sg13g2_stdcell.gds \
                 $(firstword $(wildcard $(PLATFORM)/gds/$(SRAM_MASTERS_$(1)).gds) \
                             $(KIT_LIBS)/sg13g2_sram/gds/$(SRAM_MASTERS_$(1)).gds)

$(BUILD_DIR)/me_engine/final.gds: $(BUILD_DIR)/me_engine/final.def scripts/gds_merge.py
	$(KLAYOUT_PY) scripts/gds_merge.py --def $< --map $(PLATFORM)/sg13g2.map --out $@ \
	  $(addprefix --lef ,$(call GDS_LEFS,me_engine)) $(addprefix --gds ,$(call GDS_CELLS,me_engine))

$(BUILD_DIR)/cepheus_me/final.gds: $(BUILD_DIR)/cepheus_me/final.def $(BUILD_DIR)/me_engine/final.gds scripts/gds_merge.py
	$(KLAYOUT_PY) scripts/gds_merge.py --def $< --map $(PLATFORM)/sg13g2.map --out $@ \
	  $(addprefix --lef ,$(call GDS_LEFS,cepheus_me) $(ENGINE_ABSTRACT)/me_engine.lef) \
	  $(addprefix --gds ,$(call GDS_CELLS,cepheus_me) $(BUILD_DIR)/me_engine/final.gds)

# ENGINE ABSTRACT
# Each corner's timing view is written in a session of its own, with only that corner loaded, so that
# no view takes another corner's delays. The slow session also writes the LEF.
ENGINE_ABSTRACT := $(BUILD_DIR)/me_engine/abstract
ENGINE_VIEWS    := $(foreach c,slow typ fast,$(ENGINE_ABSTRACT)/me_engine_$(c).lib) $(ENGINE_ABSTRACT)/me_engine.lef

$(BUILD_DIR)/me_engine/abstract.hash: $(BUILD_DIR)/me_engine/final.odb flow/me_engine/abstract.tcl \
                                      flow/me_engine/setup.tcl constraints/me_engine/func.sdc FORCE
	$(call write_hash,abstract)

$(ENGINE_ABSTRACT)/me_engine_%.lib: $(BUILD_DIR)/me_engine/abstract.hash
	$(call run_layout,me_engine,flow/me_engine/abstract.tcl,abstract_$*,CORNER=$*)

$(ENGINE_ABSTRACT)/me_engine.lef: $(ENGINE_ABSTRACT)/me_engine_slow.lib ;

abstract-me_engine: $(ENGINE_VIEWS) ;

# The top reads the engine's abstract from the floorplan on.
$(BUILD_DIR)/cepheus_me/floorplan.hash: $(ENGINE_VIEWS)
$(BUILD_DIR)/cepheus_me/place.hash: $(ENGINE_VIEWS)
$(BUILD_DIR)/cepheus_me/clock.hash: $(ENGINE_VIEWS)

# STAGE TARGETS
$(foreach level,$(LEVELS),$(foreach stage,synth floorplan place clock route final,\
  $(eval $(stage)-$(level): $(BUILD_DIR)/$(level)/$(if $(filter synth,$(stage)),synth.v,$(stage).odb))))

# PICTURES
runs/%_routed.png: $(BUILD_DIR)/%/final.def scripts/picture.tcl
	LEVEL=$* STAGE=final BUILD_DIR=$(BUILD_DIR) IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_init -no_splash scripts/picture.tcl > $(BUILD_DIR)/$*/picture.log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/$*/picture.log; exit 1; }

pictures: $(foreach l,$(LEVELS),runs/$(l)_routed.png)

# CHECKS
check-floorplan: $(BUILD_DIR)/me_engine/place.odb $(BUILD_DIR)/cepheus_me/place.odb
	$(PYTHON) scripts/check_floorplan.py --build $(BUILD_DIR) me_engine cepheus_me

check-flow: $(BUILD_DIR)/me_engine/final.odb $(BUILD_DIR)/cepheus_me/final.odb
	$(PYTHON) scripts/check_flow.py --build $(BUILD_DIR) me_engine
	$(PYTHON) scripts/check_flow.py --build $(BUILD_DIR) cepheus_me

# MODEL
model:
	$(PYTHON) model/cases.py --out tests/cases

model-test:
	$(PYTHON) -m pytest model -q -p no:cacheprovider

# SIGN-OFF
# Each run gets a folder of its own, since a run empties its folder first.
SIGNOFF_OUT := $(BUILD_DIR)/signoff

function-%:
	signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/$*.function

early-me_engine: $(BUILD_DIR)/me_engine/place.def
early-cepheus_me: $(BUILD_DIR)/cepheus_me/place.def $(ENGINE_VIEWS)
early-%:
	signoff run signoff/$*.toml --early $(BUILD_DIR)/$*/place.def --out $(SIGNOFF_OUT)/$*.early

# OWN CHECKS
# A check that fails is passed over only where signoff/pending lists its key, and is then printed
# as a listed miss.
equiv-%: $(BUILD_DIR)/%/final.odb
	NUM_THREADS=$(NUM_THREADS) scripts/listed_miss.sh equiv_$* tools/equiv.sh $* final

# The proof has to find a difference (exit 1) in the placed netlist with one gate swapped. The
# instances are named by synthesis, so a new netlist can need new ones.
EQUIV_FAULT_me_engine  := _51493_=sg13g2_nor2_1
EQUIV_FAULT_cepheus_me := _42727_=sg13g2_nand2_1

equiv-fault-%: $(BUILD_DIR)/%/place.odb
	@NUM_THREADS=$(NUM_THREADS) tools/equiv.sh $* place $(EQUIV_FAULT_$*); status=$$?; \
	if [ $$status -eq 1 ]; then echo "EQUIV FAULT FOUND $*"; \
	else echo "EQUIV FAULT MISSED $* (exit $$status)"; exit 1; fi

xcheck:
	scripts/xcheck/run.sh

# NETLIST SIMULATION
# Scan shift through every chain and memory BIST, on the final netlists of both levels.
.PHONY: scan-shift scan-shift-fault bist-netlist bist-netlist-fault
FINAL_NETLISTS := $(BUILD_DIR)/me_engine/final.odb $(BUILD_DIR)/cepheus_me/final.odb

scan-shift: $(FINAL_NETLISTS)
	$(PYTHON) scripts/scan_shift/run.py me_engine --build $(BUILD_DIR)
	$(PYTHON) scripts/scan_shift/run.py cepheus_me --build $(BUILD_DIR)

bist-netlist: $(FINAL_NETLISTS)
	$(PYTHON) scripts/bist_netlist/run.py me_engine --build $(BUILD_DIR)
	$(PYTHON) scripts/bist_netlist/run.py cepheus_me --build $(BUILD_DIR)

# Each fault target passes only where the check fails (exit 1) and names the fault.
# $(call expect_failure,NAME,COMMAND,PATTERN)
FAULT_DIR := $(BUILD_DIR)/netlist_faults
define expect_failure
	@mkdir -p $(FAULT_DIR)
	@$(2) > $(FAULT_DIR)/$(1).log 2>&1; status=$$?; cat $(FAULT_DIR)/$(1).log; \
	if [ $$status -eq 1 ] && grep -qE '$(3)' $(FAULT_DIR)/$(1).log; then echo "FAULT FOUND $(1)"; \
	else echo "FAULT MISSED $(1) (exit $$status)"; exit 1; fi
endef

scan-shift-fault: $(FINAL_NETLISTS)
	@mkdir -p $(FAULT_DIR)
	$(PYTHON) scripts/scan_shift/fault.py $(BUILD_DIR)/me_engine/final.v $(FAULT_DIR)/reconnect_scd.v \
	  --chain 1 --position 100 --kind reconnect-scd
	$(call expect_failure,reconnect_scd,$(PYTHON) scripts/scan_shift/run.py me_engine --build $(BUILD_DIR) \
	  --netlist $(FAULT_DIR)/reconnect_scd.v --work $(FAULT_DIR)/reconnect_scd,^chain 1 cannot be traced)
	$(PYTHON) scripts/scan_shift/fault.py $(BUILD_DIR)/me_engine/final.v $(FAULT_DIR)/tie_sce.v \
	  --chain 1 --position 100 --kind tie-sce
	$(call expect_failure,tie_sce,$(PYTHON) scripts/scan_shift/run.py me_engine --build $(BUILD_DIR) \
	  --netlist $(FAULT_DIR)/tie_sce.v --work $(FAULT_DIR)/tie_sce,^chain 1 length.*FAIL$$)
	$(PYTHON) scripts/scan_shift/fault.py $(BUILD_DIR)/cepheus_me/final.v $(FAULT_DIR)/top_tie_sce.v \
	  --module cepheus_me --chain 18 --position 500 --kind tie-sce
	$(call expect_failure,top_tie_sce,$(PYTHON) scripts/scan_shift/run.py cepheus_me --build $(BUILD_DIR) \
	  --netlist $(FAULT_DIR)/top_tie_sce.v --work $(FAULT_DIR)/top_tie_sce,^chain 18 +top .*FAIL$$)

bist-netlist-fault: $(FINAL_NETLISTS)
	$(call expect_failure,engine_stuck,$(PYTHON) scripts/bist_netlist/run.py me_engine --build $(BUILD_DIR) \
	  --stuck 256x64 --work $(FAULT_DIR)/engine_stuck,^no_failure +FAIL +fail 1)
	$(call expect_failure,top_stuck,$(PYTHON) scripts/bist_netlist/run.py cepheus_me --build $(BUILD_DIR) \
	  --stuck 256x32 --work $(FAULT_DIR)/top_stuck,^no_failure +FAIL +fail 00001)
# FLAT TIMING
# The top's final netlist with the four engines' own netlists and parasitics, every mode at slow and
# fast. CLOCK_PERIOD=NS times a tighter clk instead, to see the check fail.
.PHONY: flat-timing
flat-timing: $(BUILD_DIR)/cepheus_me/final.odb $(BUILD_DIR)/me_engine/final.odb
	$(call run_layout,cepheus_me,scripts/flat_timing.tcl,flat_timing,$(if $(CLOCK_PERIOD),CLOCK_PERIOD=$(CLOCK_PERIOD)))
	@cat $(BUILD_DIR)/cepheus_me/flat_timing/summary.rpt

# ACTIVITY AND POWER
# Gate-level runs of the testbench on both final netlists give the activity of the workload and idle
# runs, each over its own window. The nets' activity is then handed to the pins of every cell. A run
# named TEST_SEGMENT takes one part of the test's window (idle_blank, idle_bypass, idle_open).
ACTIVITY_DIR := $(BUILD_DIR)/cepheus_me/activity
POWER_DIR    := $(BUILD_DIR)/cepheus_me/power
IDLE_PARTS   := idle_blank idle_bypass idle_open
activity_test = $(firstword $(subst _, ,$(1)))

$(ACTIVITY_DIR)/%/pins.saif: $(BUILD_DIR)/cepheus_me/final.odb $(BUILD_DIR)/me_engine/final.odb tb/cepheus_me_tb.sv \
                             scripts/power/activity_window.sv scripts/power/saif_pins.py tools/gate_activity.sh
	BUILD_DIR=$(BUILD_DIR) NUM_THREADS=$(NUM_THREADS) tools/gate_activity.sh $(call activity_test,$*) $(@D) \
	  $(word 2,$(subst _, ,$*))
	$(PYTHON) scripts/power/saif_pins.py --saif $(@D)/$(call activity_test,$*).saif --out $@ --top cepheus_me \
	  --scope cepheus_me_tb/dut --netlist $(BUILD_DIR)/me_engine/final.v --netlist $(BUILD_DIR)/cepheus_me/final.v

$(POWER_DIR)/%.rpt: $(ACTIVITY_DIR)/%/pins.saif scripts/activity_power.tcl
	$(call run_layout,cepheus_me,scripts/activity_power.tcl,power_$*,ACTIVITY=$* SAIF=$<)

# Share of its clock that every clock gate's output runs at, in each run.
GATE_RUNS := workload idle $(IDLE_PARTS)

$(POWER_DIR)/clock_gates.rpt: $(foreach run,$(GATE_RUNS),$(ACTIVITY_DIR)/$(run)/pins.saif) scripts/power/clock_gates.py
	$(PYTHON) scripts/power/clock_gates.py --top cepheus_me --scope cepheus_me_tb/dut --out $@ \
	  --netlist $(BUILD_DIR)/me_engine/final.v --netlist $(BUILD_DIR)/cepheus_me/final.v \
	  $(foreach run,$(GATE_RUNS),--run $(run)=$(ACTIVITY_DIR)/$(run)/$(call activity_test,$(run)).saif)

# The gate table has to fail (exit 1) on activity in which the engines' root gate never toggles
# while leaves under it do. The fault copies the open part's activity with the root's output set to
# no toggles.
.PHONY: clock-gates-fault
clock-gates-fault: $(ACTIVITY_DIR)/idle_open/pins.saif scripts/power/clock_gates.py
	@mkdir -p $(FAULT_DIR)
	net=$$(grep -A4 'u_root_gate.u_cell' $(BUILD_DIR)/me_engine/final.v | sed -n 's/.*GCLK(\([^)]*\)).*/\1/p'); \
	[ -n "$$net" ] && sed -E "s/^\($$net (.*) \(TC [0-9]+\)\)$$/($$net \1 (TC 0))/" \
	  $(ACTIVITY_DIR)/idle_open/idle.saif > $(FAULT_DIR)/root_stuck.saif
	$(call expect_failure,root_stuck,$(PYTHON) scripts/power/clock_gates.py --top cepheus_me --scope cepheus_me_tb/dut \
	  --netlist $(BUILD_DIR)/me_engine/final.v --netlist $(BUILD_DIR)/cepheus_me/final.v \
	  --run idle_open=$(FAULT_DIR)/root_stuck.saif --out $(FAULT_DIR)/root_stuck.rpt,^fault idle_open engine)

# IDLE POWER
# Standard-cell power of the idle run against the workload's, and of each part of the idle run.
# IDLE_POWER and WORKLOAD_POWER name the two power reports, so that a swapped pair can be tried.
# IDLE_RECORD names the committed summary, which is written whatever the verdict.
IDLE_POWER     ?= $(POWER_DIR)/idle.rpt
WORKLOAD_POWER ?= $(POWER_DIR)/workload.rpt
IDLE_RECORD    ?= runs/idle_power.rst

.PHONY: idle-power
idle-power: $(IDLE_POWER) $(WORKLOAD_POWER) $(foreach part,$(IDLE_PARTS),$(POWER_DIR)/$(part).rpt) \
            $(POWER_DIR)/clock_gates.rpt scripts/idle_power.tcl scripts/power/idle_report.py
	@IDLE_POWER=$(IDLE_POWER) WORKLOAD_POWER=$(WORKLOAD_POWER) IDLE_PARTS="$(foreach part,$(IDLE_PARTS),$(POWER_DIR)/$(part).rpt)" \
	  tclsh scripts/idle_power.tcl > $(POWER_DIR)/idle_check.txt; status=$$?; cat $(POWER_DIR)/idle_check.txt; \
	$(PYTHON) scripts/power/idle_report.py --check $(POWER_DIR)/idle_check.txt --gates $(POWER_DIR)/clock_gates.rpt \
	  --activity $(ACTIVITY_DIR) --record $(IDLE_RECORD) --command "$(strip make idle-power $(MAKEOVERRIDES))" \
	  || status=1; exit $$status

# POWER GRID
# Static drop and current density of the routed top with its engines, at 1.25 times the workload's
# peak power, with the taps as the only sources. The top is solved first with each engine as one
# load, then every engine copy from the points where the top's straps land on it. SKIP_TAP=N leaves
# out one tap of each rail, to see the check fail.
GRID_SAIF := $(ACTIVITY_DIR)/workload/pins.saif
GRID_DIR  := $(BUILD_DIR)/cepheus_me/grid

.PHONY: grid-solve grid-check grid-report
grid-solve: $(BUILD_DIR)/cepheus_me/final.odb $(BUILD_DIR)/me_engine/final.odb $(GRID_SAIF) $(POWER_DIR)/workload.rpt \
            scripts/grid_common.tcl scripts/grid_top.tcl scripts/grid_engine.tcl
	$(call run_layout,cepheus_me,scripts/grid_top.tcl,grid_top,SAIF=$(GRID_SAIF) POWER=$(POWER_DIR)/workload.rpt $(if $(SKIP_TAP),SKIP_TAP=$(SKIP_TAP)))
	$(call run_layout,cepheus_me,scripts/grid_engine.tcl,grid_engine,SAIF=$(GRID_SAIF))

grid-check: grid-solve
	@cat $(GRID_DIR)/summary.rpt
	@grep -qx 'verdict PASS' $(GRID_DIR)/engine.rpt

# The report adds the sign-off's drop at peak from both levels' runs, and draws a drop map per rail.
# GRID_RECORD names the committed summary and its pictures. LAYOUT_ONLY=1 makes a report of the
# layout alone, which then says that the sign-off figures were not read. LAYOUT_COMMIT names the
# commit that the layout was built from, where it is not the checked-out one.
GRID_RECORD   ?= runs/grid
LAYOUT_COMMIT ?=

grid-report: grid-solve scripts/grid_report.py
	$(PYTHON) scripts/grid_report.py --grid $(GRID_DIR) --signoff $(SIGNOFF_OUT) --build $(BUILD_DIR) --record $(GRID_RECORD) \
	  $(if $(filter 1,$(LAYOUT_ONLY)),--layout-only) $(if $(LAYOUT_COMMIT),--layout-commit $(LAYOUT_COMMIT)) \
	  --command "$(strip make grid-report $(MAKEOVERRIDES))"

# CI
ci: model-test all check-floorplan check-flow function-me_engine function-cepheus_me \
    early-me_engine early-cepheus_me equiv-me_engine equiv-cepheus_me xcheck scan-shift bist-netlist

clean-%:
	rm -rf $(BUILD_DIR)/$*

# HAND-OFF VIEWS
# The SDCs handed off are the sign-off's modes, not the layout SDC.
VIEWS := $(BUILD_DIR)/views

views: $(BUILD_DIR)/cepheus_me/final.gds $(ENGINE_VIEWS)
	mkdir -p $(VIEWS)/me_engine $(VIEWS)/cepheus_me
	cp $(BUILD_DIR)/me_engine/final.gds $(VIEWS)/me_engine/me_engine.gds
	cp $(ENGINE_ABSTRACT)/me_engine.lef $(ENGINE_ABSTRACT)/me_engine_*.lib $(VIEWS)/me_engine/
	for level in $(LEVELS); do \
	  cp $(BUILD_DIR)/$$level/final.v $(VIEWS)/$$level/$$level.v; \
	  cp $(BUILD_DIR)/$$level/final.spef $(VIEWS)/$$level/$$level.spef; \
	  for mode in func shift mbist; do cp constraints/$$level/$$mode.sdc $(VIEWS)/$$level/$${level}_$$mode.sdc; done; \
	done
	cp $(BUILD_DIR)/cepheus_me/final.gds $(VIEWS)/cepheus_me/cepheus_me.gds

# WHOLE SIGN-OFF
# Every level from its sources to GDS, the sign-off command at each level (the engine first, since
# the top's run asks for the engine's), and the project's own scripts. Outside CI.
signoff: views check-floorplan check-flow xcheck scan-shift bist-netlist
	signoff run signoff/me_engine.toml --out $(SIGNOFF_OUT)/me_engine
	signoff run signoff/cepheus_me.toml --out $(SIGNOFF_OUT)/cepheus_me
	NUM_THREADS=$(NUM_THREADS) tools/equiv.sh me_engine final
	NUM_THREADS=$(NUM_THREADS) tools/equiv.sh cepheus_me final
	$(MAKE) flat-timing
	scripts/listed_miss.sh grid_check $(MAKE) grid-check
	$(MAKE) idle-power
