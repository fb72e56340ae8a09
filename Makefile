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

.PHONY: model model-test xcheck random-start
.PHONY: all ci FORCE build-root pictures check-floorplan check-floorplan-fault check-flow tool-versions views signoff \
        level-views \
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

# EXTRACTED ECO
# The engine repairs slew and load once more on its extracted wires, and the top setup and hold. Both
# route the changed nets again.
$(BUILD_DIR)/me_engine/eco.hash: $(BUILD_DIR)/me_engine/route.odb flow/me_engine/eco.tcl flow/me_engine/setup.tcl $(COMMON_FLOW) \
                                 constraints/me_engine/func.sdc constraints/me_engine/flow.sdc FORCE
	$(call write_hash,eco)

$(BUILD_DIR)/me_engine/eco.odb: $(BUILD_DIR)/me_engine/eco.hash
	$(call run_layout,me_engine,flow/me_engine/eco.tcl,eco)

$(BUILD_DIR)/cepheus_me/eco.hash: $(BUILD_DIR)/cepheus_me/route.odb flow/cepheus_me/eco.tcl flow/cepheus_me/setup.tcl $(COMMON_FLOW) \
                                  constraints/cepheus_me/func.sdc constraints/cepheus_me/flow.sdc FORCE
	$(call write_hash,eco)

$(BUILD_DIR)/cepheus_me/eco.odb: $(BUILD_DIR)/cepheus_me/eco.hash
	$(call run_layout,cepheus_me,flow/cepheus_me/eco.tcl,eco)

ROUTED_me_engine  := eco
ROUTED_cepheus_me := eco

# FINAL DATABASE, PARASITICS AND GDS
$(BUILD_DIR)/%/final.hash: $(BUILD_DIR)/%/$$(ROUTED_$$*).odb flow/%/final.tcl flow/%/setup.tcl $(COMMON_FLOW) constraints/%/flow.sdc FORCE
	$(call write_hash,final)

$(BUILD_DIR)/%/final.odb: $(BUILD_DIR)/%/final.hash
	$(call run_layout,$*,flow/$*/final.tcl,final)

$(BUILD_DIR)/%/final.def: $(BUILD_DIR)/%/final.odb ;

# Parasitics of each corner, from one extraction. final.spef is the typical one.
CORNER_SPEFS = $(foreach c,slow typ fast,$(BUILD_DIR)/$(1)/final_$(c).spef)
$(BUILD_DIR)/%/final_slow.spef $(BUILD_DIR)/%/final_typ.spef $(BUILD_DIR)/%/final_fast.spef: $(BUILD_DIR)/%/final.odb ;

KIT_LIBS      := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM      := $(FLOW_HOME)/platforms/ihp-sg13g2
KLAYOUT_PY    ?= $(or $(PYTHON_EXE),/opt/eda/bin/python)
# The metal-only ECO stage runs a KLayout script from the layout session.
export KLAYOUT_PY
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
# Each corner's timing view is written in a session of its own, with only that corner and its own
# parasitics loaded, so that no view takes another corner's delays. The slow session also writes the LEF.
# The functional session writes the view that the top reads and its copy under the mode's name, and
# every other mode has a session of its own at each corner (rules under HAND-OFF VIEWS).
VIEW_MODES      := func shift capture mbist
ENGINE_ABSTRACT := $(BUILD_DIR)/me_engine/abstract
ENGINE_VIEWS    := $(foreach c,slow typ fast,$(ENGINE_ABSTRACT)/me_engine_$(c).lib) $(ENGINE_ABSTRACT)/me_engine.lef

$(BUILD_DIR)/me_engine/abstract.hash: $(BUILD_DIR)/me_engine/final.odb $(call CORNER_SPEFS,me_engine) \
                                      flow/me_engine/abstract.tcl flow/me_engine/setup.tcl \
                                      $(foreach mode,$(VIEW_MODES),constraints/me_engine/$(mode).sdc) FORCE
	$(call write_hash,abstract)

$(ENGINE_ABSTRACT)/me_engine_%.lib: $(BUILD_DIR)/me_engine/abstract.hash
	$(call run_layout,me_engine,flow/me_engine/abstract.tcl,abstract_$*,CORNER=$*)

$(ENGINE_ABSTRACT)/me_engine.lef: $(ENGINE_ABSTRACT)/me_engine_slow.lib ;

abstract-me_engine: $(ENGINE_VIEWS) ;

# The top reads the engine's abstract from the floorplan on, and the timing ECO reads the gate areas
# behind the engine's input pins from its final DEF.
$(BUILD_DIR)/cepheus_me/floorplan.hash: $(ENGINE_VIEWS)
$(BUILD_DIR)/cepheus_me/place.hash: $(ENGINE_VIEWS)
$(BUILD_DIR)/cepheus_me/clock.hash: $(ENGINE_VIEWS)
$(BUILD_DIR)/cepheus_me/eco.hash: $(BUILD_DIR)/me_engine/final.def

# STAGE TARGETS
$(foreach level,$(LEVELS),$(foreach stage,synth floorplan place clock route final,\
  $(eval $(stage)-$(level): $(BUILD_DIR)/$(level)/$(if $(filter synth,$(stage)),synth.v,$(stage).odb))))

# PICTURES
runs/%_routed.png: $(BUILD_DIR)/%/final.def scripts/picture.tcl
	LEVEL=$* STAGE=final BUILD_DIR=$(BUILD_DIR) IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_init -no_splash scripts/picture.tcl > $(BUILD_DIR)/$*/picture.log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/$*/picture.log; exit 1; }

pictures: $(foreach l,$(LEVELS),runs/$(l)_routed.png)

# Each level's spares, a colour a region. Highlights need the GUI, so openroad runs with -gui on an
# offscreen display. Outside all.
.PHONY: spare-pictures
runs/%_spares.png: $(BUILD_DIR)/%/final.def scripts/spares_picture.tcl
	LEVEL=$* BUILD_DIR=$(BUILD_DIR) IMAGE=$@ WIDTH=$(if $(filter cepheus_me,$*),1400,700) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -gui -no_init -no_splash scripts/spares_picture.tcl > $(BUILD_DIR)/$*/spares_picture.log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/$*/spares_picture.log; exit 1; }

spare-pictures: $(foreach l,$(LEVELS),runs/$(l)_spares.png)

# CHECKS
check-floorplan: $(BUILD_DIR)/me_engine/place.odb $(BUILD_DIR)/cepheus_me/place.odb
	$(PYTHON) scripts/check_floorplan.py --build $(BUILD_DIR) me_engine cepheus_me

# The floorplan check has to fail on the engine's pins held to an order file with two groups swapped.
check-floorplan-fault: $(BUILD_DIR)/me_engine/place.odb
	@mkdir -p $(FAULT_DIR)
	sed -e '/^cfg_valid/{h;d}' -e '/^scan_en/G' flow/me_engine/pins.cfg > $(FAULT_DIR)/me_engine_pins_swapped.cfg
	$(call expect_failure,pin_order,$(PYTHON) scripts/check_floorplan.py --build $(BUILD_DIR) \
	  --pin-order me_engine=$(FAULT_DIR)/me_engine_pins_swapped.cfg me_engine,^FAIL me_engine: signal pins west to east)

# The spare checks have to fail on the engine's placement with one spare flop's clock pin moved from
# its tie onto a clock net.
.PHONY: check-floorplan-spares-fault
check-floorplan-spares-fault: $(BUILD_DIR)/me_engine/place.odb
	@mkdir -p $(FAULT_DIR)/spare_clock/me_engine
	cp $(BUILD_DIR)/me_engine/floorplan.def $(FAULT_DIR)/spare_clock/me_engine/floorplan.def
	$(PYTHON) scripts/spare_clock_fault.py $(BUILD_DIR)/me_engine/place.def $(FAULT_DIR)/spare_clock/me_engine/place.def \
	  spare_decision_dfrbp_1_0
	$(call expect_failure,spare_clock,$(PYTHON) scripts/check_floorplan.py --build $(FAULT_DIR)/spare_clock \
	  me_engine,^FAIL me_engine: .*inputs not on a spare tie .*spare_decision_dfrbp_1_0/CLK)

# The final stage's spare count has to fail on the engine's final database with one spare moved by
# a site.
.PHONY: spares-fault
spares-fault: $(BUILD_DIR)/me_engine/final.odb
	$(call expect_failure,spare_moved,LEVEL=me_engine BUILD_DIR=$(BUILD_DIR) NUM_THREADS=$(NUM_THREADS) \
	  SPARE=spare_fetch_mux2_1_0 REPORT=$(FAULT_DIR)/spare_moved.rpt $(LAYOUT_TOOL) -exit -no_init \
	  -threads $(NUM_THREADS) scripts/spares_fault.tcl,spares: 288 of 288 found. 1 placed cells missing or changed)

check-flow: $(BUILD_DIR)/me_engine/final.odb $(BUILD_DIR)/cepheus_me/final.odb
	$(PYTHON) scripts/check_flow.py --build $(BUILD_DIR) me_engine
	$(PYTHON) scripts/check_flow.py --build $(BUILD_DIR) cepheus_me

# The flow check has to fail on the engine's final layout with one spare flop's clock pin moved
# onto a clock net.
.PHONY: check-flow-spares-fault
check-flow-spares-fault: $(BUILD_DIR)/me_engine/final.odb
	@mkdir -p $(FAULT_DIR)/final_spare_clock/me_engine
	cp $(addprefix $(BUILD_DIR)/me_engine/,final_checks.rpt final_spares.rpt final.log) $(FAULT_DIR)/final_spare_clock/me_engine/
	$(PYTHON) scripts/spare_clock_fault.py $(BUILD_DIR)/me_engine/final.def $(FAULT_DIR)/final_spare_clock/me_engine/final.def \
	  spare_cand_dfrbpq_1_2
	$(call expect_failure,final_spare_clock,$(PYTHON) scripts/check_flow.py --build $(FAULT_DIR)/final_spare_clock \
	  me_engine,^FAIL flow_me_engine:spare_ties .*spare_cand_dfrbpq_1_2/CLK)

# SIZING
# The engine at every lane count it accepts, sized by the floorplans' rules from its synthesized
# cells. The RTL default is the built count, whose routed layouts must match the rule. The other
# counts are synthesized from a copy of the RTL with the default changed.
.PHONY: sizing sizing-fault
SIZING_DIR    := $(BUILD_DIR)/sizing
SIZING_LANES  := 3 6 9
BUILT_LANES   := $(shell sed -nE 's/^ *parameter int LANES = ([0-9]+).*/\1/p' rtl/me_engine.sv)
lanes_netlist  = $(if $(filter $(BUILT_LANES),$(1)),$(BUILD_DIR)/me_engine/synth.v,$(SIZING_DIR)/lanes$(1)/me_engine/synth.v)

$(SIZING_DIR)/lanes%/me_engine/synth.v: $(RTL_FILES) tools/synth.tcl tools/tools.mk constraints/me_engine/func.sdc
	rm -rf $(SIZING_DIR)/lanes$*/rtl
	mkdir -p $(SIZING_DIR)/lanes$*/rtl
	cp $(RTL_FILES) $(SIZING_DIR)/lanes$*/rtl/
	sed -i -E 's/^( *parameter int LANES = )[0-9]+/\1$*/' $(SIZING_DIR)/lanes$*/rtl/me_engine.sv
	grep -qE '^ *parameter int LANES = $* ' $(SIZING_DIR)/lanes$*/rtl/me_engine.sv
	$(MAKE) BUILD_DIR=$(SIZING_DIR)/lanes$* RTL_FILES="$(addprefix $(SIZING_DIR)/lanes$*/rtl/,$(notdir $(RTL_FILES)))" $@

# $(call sizing_command,ENGINE_OPTIONS,REPORT)
sizing_command = tclsh scripts/sizing.tcl \
	  $(addprefix -lef ,$(sort $(call GDS_LEFS,me_engine) $(call GDS_LEFS,cepheus_me)) $(ENGINE_ABSTRACT)/me_engine.lef) \
	  -engine_sram $(SRAM_MASTERS_me_engine) -top_sram $(SRAM_MASTERS_cepheus_me) $(1) \
	  -top $(BUILD_DIR)/cepheus_me/synth.v \
	  -routed $(BUILT_LANES) $(BUILD_DIR)/me_engine/final.def $(BUILD_DIR)/cepheus_me/final.def \
	  $(foreach stage,floorplan place,-stage $(stage) $(BUILD_DIR)/me_engine/$(stage).def $(BUILD_DIR)/cepheus_me/$(stage).def) \
	  -out $(2)

$(BUILD_DIR)/%/floorplan.def: $(BUILD_DIR)/%/floorplan.odb ;

SIZING_INPUTS = $(foreach lanes,$(SIZING_LANES),$(call lanes_netlist,$(lanes))) $(BUILD_DIR)/cepheus_me/synth.v \
                $(foreach level,$(LEVELS),$(foreach stage,floorplan place final,$(BUILD_DIR)/$(level)/$(stage).def)) \
                $(ENGINE_VIEWS) scripts/sizing.tcl

sizing: $(SIZING_INPUTS)
	$(call sizing_command,$(foreach lanes,$(SIZING_LANES),-engine $(lanes) $(call lanes_netlist,$(lanes))),$(SIZING_DIR)/sizing.rpt)

# The layout check has to fail when the built lane count is given another count's netlist.
FAULT_LANES := $(firstword $(filter-out $(BUILT_LANES),$(SIZING_LANES)))

sizing-fault: $(SIZING_INPUTS)
	$(call expect_failure,sizing,$(call sizing_command,-engine $(BUILT_LANES) $(call lanes_netlist,$(FAULT_LANES)),$(FAULT_DIR)/sizing.rpt),^SIZING FAIL)

# MODEL
model:
	$(PYTHON) model/cases.py --out tests/cases/center_first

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

# The proof has to find a difference (exit 1) in the placed netlist with one gate swapped: the gate
# at the D input of the engine's res_valid register, and one in the cone of the top's pix_ready.
# The instances are named by synthesis, so a new netlist can need new ones.
EQUIV_FAULT_me_engine  := _34471_=sg13g2_and2_1
EQUIV_FAULT_cepheus_me := _28493_=sg13g2_o21ai_1

equiv-fault-%: $(BUILD_DIR)/%/place.odb
	@NUM_THREADS=$(NUM_THREADS) tools/equiv.sh $* place $(EQUIV_FAULT_$*); status=$$?; \
	if [ $$status -eq 1 ]; then echo "EQUIV FAULT FOUND $*"; \
	else echo "EQUIV FAULT MISSED $* (exit $$status)"; exit 1; fi

xcheck:
	scripts/xcheck/run.sh

# FIELD OPEN
# The engine's own bench of a field start against the first fill groups and candidates after its
# write. The fault copy of the RTL drops them again at the start, and the bench has to fail there.
.PHONY: field-open field-open-fault
field-open:
	scripts/field_open/run.sh

field-open-fault:
	@rm -rf $(FAULT_DIR)/field_open && mkdir -p $(FAULT_DIR)/field_open
	cp -r rtl $(FAULT_DIR)/field_open/
	patch -s -p1 -d $(FAULT_DIR)/field_open < tests/cases/field_open/start_drops_words.patch
	$(call expect_failure,field_open,FIELD_OPEN_RTL_DIR=$(abspath $(FAULT_DIR))/field_open/rtl \
	  FIELD_OPEN_WORK=$(abspath $(FAULT_DIR))/field_open/work scripts/field_open/run.sh,^FIELD OPEN FAIL: 1 of 1 runs failed)

# RANDOM START
# The resets run from eight random start states of the design, with the RTL's assertions on.
random-start:
	NUM_THREADS=$(NUM_THREADS) scripts/random_start/run.sh

# NETLIST SIMULATION
# Scan shift through every chain, then scan capture, and memory BIST, on the final netlists of both
# levels.
.PHONY: scan-shift scan-capture scan-shift-fault bist-netlist bist-netlist-fault
FINAL_NETLISTS := $(BUILD_DIR)/me_engine/final.odb $(BUILD_DIR)/cepheus_me/final.odb
SCAN_CAPTURE   := NUM_THREADS=$(NUM_THREADS) $(PYTHON) scripts/scan_shift/capture.py

scan-shift: $(FINAL_NETLISTS)
	$(PYTHON) scripts/scan_shift/run.py me_engine --build $(BUILD_DIR)
	$(PYTHON) scripts/scan_shift/run.py cepheus_me --build $(BUILD_DIR)
	$(SCAN_CAPTURE) me_engine --build $(BUILD_DIR)
	$(SCAN_CAPTURE) cepheus_me --build $(BUILD_DIR)

scan-capture: $(FINAL_NETLISTS)
	$(SCAN_CAPTURE) me_engine --build $(BUILD_DIR)
	$(SCAN_CAPTURE) cepheus_me --build $(BUILD_DIR)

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
# A register whose scan enable is tied high still shifts, so the shift check has to pass on it, and
# only the capture check sees it take SCD in place of D. fault.py counts positions from 0, the
# capture check from 1.
	$(PYTHON) scripts/scan_shift/fault.py $(BUILD_DIR)/me_engine/final.v $(FAULT_DIR)/sce_high.v \
	  --chain 1 --position 100 --kind tie-sce-high
	$(PYTHON) scripts/scan_shift/run.py me_engine --build $(BUILD_DIR) \
	  --netlist $(FAULT_DIR)/sce_high.v --work $(FAULT_DIR)/sce_high_shift
	$(call expect_failure,sce_high,$(SCAN_CAPTURE) me_engine --build $(BUILD_DIR) \
	  --netlist $(FAULT_DIR)/sce_high.v --work $(FAULT_DIR)/sce_high,^MISMATCH pattern [0-9]+ chain 1 position 101 )
	$(PYTHON) scripts/scan_shift/fault.py $(BUILD_DIR)/cepheus_me/final.v $(FAULT_DIR)/top_sce_high.v \
	  --module cepheus_me --chain 18 --position 499 --kind tie-sce-high
	$(PYTHON) scripts/scan_shift/run.py cepheus_me --build $(BUILD_DIR) \
	  --netlist $(FAULT_DIR)/top_sce_high.v --work $(FAULT_DIR)/top_sce_high_shift
	$(call expect_failure,top_sce_high,$(SCAN_CAPTURE) cepheus_me --build $(BUILD_DIR) \
	  --netlist $(FAULT_DIR)/top_sce_high.v --work $(FAULT_DIR)/top_sce_high,^MISMATCH pattern [0-9]+ chain 18 position 500 )

bist-netlist-fault: $(FINAL_NETLISTS)
	$(call expect_failure,engine_stuck,$(PYTHON) scripts/bist_netlist/run.py me_engine --build $(BUILD_DIR) \
	  --stuck 256x64 --work $(FAULT_DIR)/engine_stuck,^no_failure +FAIL +fail 1)
	$(call expect_failure,top_stuck,$(PYTHON) scripts/bist_netlist/run.py cepheus_me --build $(BUILD_DIR) \
	  --stuck 256x32 --work $(FAULT_DIR)/top_stuck,^no_failure +FAIL +fail 00001)
# FLAT TIMING
# The top's final netlist with the four engines' own netlists and parasitics, every mode at slow with
# maximum RC and at fast with minimum RC. CLOCK_PERIOD=NS times a tighter clk instead, to see the check
# fail.
.PHONY: flat-timing
flat-timing: $(BUILD_DIR)/cepheus_me/final.odb $(BUILD_DIR)/me_engine/final.odb \
             $(call CORNER_SPEFS,cepheus_me) $(call CORNER_SPEFS,me_engine)
	$(call run_layout,cepheus_me,scripts/flat_timing.tcl,flat_timing,$(if $(CLOCK_PERIOD),CLOCK_PERIOD=$(CLOCK_PERIOD)))
	@cat $(BUILD_DIR)/cepheus_me/flat_timing/summary.rpt

# CLOCK INSERTION
# The engine's clock arrival at slow, step by step from the placement estimate to the maximum-RC
# extraction with the port's driving cell, and the clock figures of its timing views.
# REFERENCE_SPEF=FILE adds a row for another extraction of the same layout.
.PHONY: clock-insertion
clock-insertion: $(BUILD_DIR)/me_engine/final.odb $(call CORNER_SPEFS,me_engine) $(ENGINE_VIEWS)
	$(call run_layout,me_engine,scripts/clock_insertion.tcl,clock_insertion,$(if $(REFERENCE_SPEF),REFERENCE_SPEF=$(REFERENCE_SPEF)))
	@cat $(BUILD_DIR)/me_engine/insertion/summary.rpt
	$(PYTHON) scripts/view_clock_arcs.py $(filter %.lib,$(ENGINE_VIEWS))

# EXCEPTIONS
# Endpoints of the paths that each exception of a level's SDCs selects, on the routed layout at slow.
# CONSTRAINTS=DIR reads the SDCs from another folder, to see the count fail on a bad exception.
exceptions-me_engine: $(BUILD_DIR)/me_engine/final.odb $(call CORNER_SPEFS,me_engine)
exceptions-cepheus_me: $(BUILD_DIR)/cepheus_me/final.odb $(call CORNER_SPEFS,cepheus_me) $(ENGINE_VIEWS)
exceptions-%:
	$(call run_layout,$*,scripts/exception_endpoints.tcl,exception_endpoints,$(if $(CONSTRAINTS),CONSTRAINTS=$(CONSTRAINTS)))
	@cat $(BUILD_DIR)/$*/exceptions/summary.rpt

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

# BAND MEASUREMENT
# The top's cell area at each layout stage, by kind and by the unit that each cell drives, its
# register clock latencies at slow, and every hold buffer with the mode and corner that asks most of
# it and the two ends of its worst path. Outside make signoff.
BAND_DIR    := $(BUILD_DIR)/cepheus_me/band
BAND_STAGES := floorplan place clock route eco final
BAND_LEFS    = $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef

$(BUILD_DIR)/cepheus_me/clock.def $(BUILD_DIR)/cepheus_me/route.def $(BUILD_DIR)/cepheus_me/eco.def: \
  $(BUILD_DIR)/cepheus_me/%.def: $(BUILD_DIR)/cepheus_me/%.odb ;

.PHONY: band-report band-report-fault
band-report: $(foreach stage,$(BAND_STAGES),$(BUILD_DIR)/cepheus_me/$(stage).def) $(call CORNER_SPEFS,cepheus_me) \
             scripts/band/area.py scripts/band/clock_hold.tcl
	@mkdir -p $(BAND_DIR)
	$(PYTHON) scripts/band/area.py --build $(BUILD_DIR)/cepheus_me $(addprefix --lef ,$(BAND_LEFS)) --out $(BAND_DIR)/area.rpt
	$(call run_layout,cepheus_me,scripts/band/clock_hold.tcl,band_clock)
	@cat $(BAND_DIR)/latency_final.rpt $(BAND_DIR)/hold_buffers_final.rpt

# The area table has to fail on a build folder whose clock stage left no DEF.
band-report-fault: $(foreach stage,$(BAND_STAGES),$(BUILD_DIR)/cepheus_me/$(stage).def)
	@rm -rf $(FAULT_DIR)/band && mkdir -p $(FAULT_DIR)/band
	for stage in $(filter-out clock,$(BAND_STAGES)); do ln -sf $(abspath $(BUILD_DIR))/cepheus_me/$$stage.def $(FAULT_DIR)/band/; done
	$(call expect_failure,band_no_clock,$(PYTHON) scripts/band/area.py --build $(FAULT_DIR)/band $(addprefix --lef ,$(BAND_LEFS)) \
	  --out $(FAULT_DIR)/band/area.rpt,^BAND AREA FAULT: .*clock.def)

# METAL-ONLY ECO
# Rewires spares in a level's final database by the edit in EDIT,
# routes the nets whose pins changed again and writes spare_eco.odb, .def and .v beside final.odb,
# which stays as it was. The stage fails if the edit adds, removes, resizes or moves a cell. The
# router can take up a few neighbouring nets too, which the wiring comparison lists. Outside all
# and signoff.
.PHONY: eco-metal-fault
eco-metal-%: $(BUILD_DIR)/%/final.odb flow/eco/spare_eco.tcl flow/eco/%.tcl scripts/eco_wires.py
	@test -f "$(EDIT)" || { echo "EDIT=FILE names no edit: '$(EDIT)'"; exit 1; }
	$(call run_layout,$*,flow/eco/$*.tcl,spare_eco,EDIT=$(EDIT))
	@cat $(BUILD_DIR)/$*/spare_eco_summary.rpt
	$(PYTHON) scripts/eco_wires.py --before $(BUILD_DIR)/$*/final.def --after $(BUILD_DIR)/$*/spare_eco.def \
	  --routed $(BUILD_DIR)/$*/spare_eco_nets.txt $*

# The wiring comparison has to fail on the engine's ECO DEF with the first coordinate of its supply
# wiring changed.
.PHONY: eco-wires-fault
eco-wires-fault: $(BUILD_DIR)/me_engine/spare_eco.def
	@mkdir -p $(FAULT_DIR)
	$(PYTHON) -c "import sys; t = open(sys.argv[1]).read(); i = t.index('( ', t.index('\nSPECIALNETS ')) + 2; \
	  open(sys.argv[2], 'w').write(t[:i] + '1' + t[i:])" $< $(FAULT_DIR)/supply_moved.def
	$(call expect_failure,eco_supply_moved,$(PYTHON) scripts/eco_wires.py --before $(BUILD_DIR)/me_engine/final.def \
	  --after $(FAULT_DIR)/supply_moved.def --routed $(BUILD_DIR)/me_engine/spare_eco_nets.txt \
	  me_engine,^ECO WIRES FAIL me_engine: supply nets changed)

# The stage has to refuse an edit that adds a cell.
eco-metal-fault: $(BUILD_DIR)/me_engine/final.odb
	$(call expect_failure,eco_added_cell,LEVEL=me_engine BUILD_DIR=$(BUILD_DIR) NUM_THREADS=$(NUM_THREADS) \
	  EDIT=tests/cases/eco/added_cell.tcl ECO_NAME=eco_fault $(LAYOUT_TOOL) -exit -no_init -threads $(NUM_THREADS) \
	  flow/eco/me_engine.tcl,the base layers changed: 1 cells added .spare_eco_added.)

# CI
ci: model-test all check-floorplan check-flow function-me_engine function-cepheus_me \
    early-me_engine early-cepheus_me equiv-me_engine equiv-cepheus_me xcheck field-open random-start scan-shift \
    bist-netlist ci-eco

# The metal-only ECO stage with the example edit on the routed engine, and the edit it must refuse.
.PHONY: ci-eco
ci-eco: $(BUILD_DIR)/me_engine/final.odb
	$(MAKE) --no-print-directory eco-metal-me_engine EDIT=tests/cases/eco/me_engine_example.tcl
	$(MAKE) --no-print-directory eco-metal-fault

clean-%:
	rm -rf $(BUILD_DIR)/$*

# TOP ABSTRACT
# Written like the engine's: one session a corner, and the LEF from the slow session.
TOP_ABSTRACT := $(BUILD_DIR)/cepheus_me/abstract
TOP_VIEWS    := $(foreach c,slow typ fast,$(TOP_ABSTRACT)/cepheus_me_$(c).lib) $(TOP_ABSTRACT)/cepheus_me.lef

# The final stage writes its netlist beside its database.
$(BUILD_DIR)/%/final.v: $(BUILD_DIR)/%/final.odb ;

$(BUILD_DIR)/cepheus_me/abstract.hash: $(BUILD_DIR)/cepheus_me/final.odb $(foreach c,slow typ fast,$(BUILD_DIR)/cepheus_me/final_$(c).spef) \
                                       flow/cepheus_me/abstract.tcl flow/cepheus_me/setup.tcl flow/common/pin_access.tcl \
                                       $(foreach mode,$(VIEW_MODES),constraints/cepheus_me/$(mode).sdc) $(ENGINE_VIEWS) FORCE
	$(call write_hash,abstract)

$(TOP_ABSTRACT)/cepheus_me_%.lib: $(BUILD_DIR)/cepheus_me/abstract.hash
	$(call run_layout,cepheus_me,flow/cepheus_me/abstract.tcl,abstract_$*,CORNER=$*)

$(TOP_ABSTRACT)/cepheus_me.lef: $(TOP_ABSTRACT)/cepheus_me_slow.lib ;

.PHONY: abstract-cepheus_me
abstract-cepheus_me: $(TOP_VIEWS) ;

# SCAN CHAINS
# Each chain traced in the final database from scan_in to scan_out, with its length and the order of
# its registers. The top counts an engine's chain at the engine's own length.
$(BUILD_DIR)/%/scan_chains/chains.tsv: $(BUILD_DIR)/%/final.odb scripts/scan_chains.tcl
	$(call run_layout,$*,scripts/scan_chains.tcl,scan_chains)

$(BUILD_DIR)/cepheus_me/scan_chains/chains.tsv: $(BUILD_DIR)/me_engine/scan_chains/chains.tsv
$(BUILD_DIR)/%/scan_chains/order.txt: $(BUILD_DIR)/%/scan_chains/chains.tsv ;

.PHONY: scan-chains
scan-chains: $(foreach l,$(LEVELS),$(BUILD_DIR)/$(l)/scan_chains/chains.tsv)
	@cat $^

# HAND-OFF VIEWS
# Copies of the final views under one name a level, with an SDC and a timing view for each mode and
# corner. The SDCs handed off are the sign-off's modes, not the layout SDC.
VIEWS      := $(BUILD_DIR)/views
VIEW_FILES :=

# $(call add_view,LEVEL,NAME,SOURCE)
define add_view
VIEW_FILES += $(VIEWS)/$(1)/$(2)
$(VIEWS)/$(1)/$(2): $(3)
	@mkdir -p $$(@D)
	cp $$< $$@
endef

abstract_dir = $(if $(filter me_engine,$(1)),$(ENGINE_ABSTRACT),$(TOP_ABSTRACT))

# Timing views of the test modes, each in a session of its own from the mode's SDC. The functional
# session writes the func view beside the corner's own.
# $(call mode_view,LEVEL,MODE,CORNER)
define mode_view
$(call abstract_dir,$(1))/$(1)_$(2)_$(3).lib: $(BUILD_DIR)/$(1)/abstract.hash
	$$(call run_layout,$(1),flow/$(1)/abstract.tcl,abstract_$(2)_$(3),CORNER=$(3) MODE=$(2))
endef

$(foreach level,$(LEVELS),$(foreach corner,slow typ fast,\
  $(eval $(call abstract_dir,$(level))/$(level)_func_$(corner).lib: $(call abstract_dir,$(level))/$(level)_$(corner).lib ;)\
  $(foreach mode,$(filter-out func,$(VIEW_MODES)),$(eval $(call mode_view,$(level),$(mode),$(corner))))))

# Hand-off SDCs, with every port budget as a plain number against its clock. Each is written in a
# timer session of the final netlist with one corner's parasitics, from the committed SDC and the
# sign-off's helper, which also lists the port slacks that the read-back must match.
HANDOFF_SDC := $(BUILD_DIR)/handoff_sdc

# $(call run_timer,LEVEL,SCRIPT,LOG,ENVIRONMENT) runs one timer session of a single thread.
run_timer = LEVEL=$(1) BUILD_DIR=$(BUILD_DIR) $(strip $(4)) $(OPENROAD) -no_splash -no_init -threads 1 -exit $(2) \
	    > $(3) 2>&1 || { tail -20 $(3); exit 1; }

# $(call handoff_sdc,LEVEL,MODE,CORNER)
define handoff_sdc
$(HANDOFF_SDC)/$(1)/$(1)_$(2)_$(3).sdc: $(BUILD_DIR)/$(1)/final.v $(BUILD_DIR)/$(1)/final_$(3).spef constraints/$(1)/$(2).sdc \
                                        scripts/views/handoff_sdc.tcl scripts/views/session.tcl \
                                        $(if $(filter cepheus_me,$(1)),$(ENGINE_VIEWS))
	@mkdir -p $$(@D)
	$$(call run_timer,$(1),scripts/views/handoff_sdc.tcl,$$(@D)/$(1)_$(2)_$(3).log,MODE=$(2) CORNER=$(3) OUT_DIR=$$(@D))
$(HANDOFF_SDC)/$(1)/$(1)_$(2)_$(3)_reference.tsv: $(HANDOFF_SDC)/$(1)/$(1)_$(2)_$(3).sdc ;
endef

$(foreach level,$(LEVELS),\
  $(eval $(call add_view,$(level),$(level).gds,$(BUILD_DIR)/$(level)/final.gds))\
  $(eval $(call add_view,$(level),$(level).lef,$(call abstract_dir,$(level))/$(level).lef))\
  $(eval $(call add_view,$(level),$(level).v,$(BUILD_DIR)/$(level)/final.v))\
  $(eval $(call add_view,$(level),$(level)_scan_order.txt,$(BUILD_DIR)/$(level)/scan_chains/order.txt))\
  $(foreach corner,slow typ fast,\
    $(eval $(call add_view,$(level),$(level)_$(corner).spef,$(BUILD_DIR)/$(level)/final_$(corner).spef))\
    $(foreach mode,$(VIEW_MODES),\
      $(eval $(call handoff_sdc,$(level),$(mode),$(corner)))\
      $(eval $(call add_view,$(level),$(level)_$(mode)_$(corner).sdc,$(HANDOFF_SDC)/$(level)/$(level)_$(mode)_$(corner).sdc))\
      $(eval $(call add_view,$(level),$(level)_$(mode)_$(corner).lib,$(call abstract_dir,$(level))/$(level)_$(mode)_$(corner).lib)))))

# A view that is no longer handed off is taken out of the folder.
views: level-views

level-views: $(VIEW_FILES)
	@for file in $(filter-out $(VIEW_FILES),$(wildcard $(VIEWS)/*/*)); do rm -f $$file; echo "removed $$file"; done

# VIEW READ-BACK
# Each view is read once by a tool that uses it: the netlists, SPEF, SDCs and the engine's Liberty
# in timing sessions, the top's Liberty in a wrapper at its pins, each LEF placed in a block of its
# own, and each GDS by KLayout against its LEF. The hand-off SDCs are also timed on their own and
# their port slacks compared, and each mode's timing view is compared arc by arc with the func view.
# VIEWS=DIR reads another copy of the views, and make -k goes on past a failed read-back.
VIEWS_CHECK  := $(BUILD_DIR)/views_check
VIEW_CORNERS := slow typ fast
level_views   = $(filter $(VIEWS)/$(1)/%,$(VIEW_FILES))

.PHONY: views-check
views-check: $(foreach c,$(VIEW_CORNERS),views-timing-me_engine-$(c) views-timing-cepheus_me-$(c)) \
             $(foreach m,$(VIEW_MODES),$(foreach c,$(VIEW_CORNERS),views-boundary-$(m)-$(c))) \
             $(foreach l,$(LEVELS),views-lef-$(l) views-gds-$(l) views-ports-$(l) views-arcs-$(l)) \
             views-pin-access-cepheus_me
	@grep -h "^VIEWS .* PASS$$" $(VIEWS_CHECK)/*/summary.rpt

views-timing-me_engine-%: $(call level_views,me_engine) scripts/views/timing.tcl
	@rm -rf $(VIEWS_CHECK)/timing_me_engine_$*
	$(call run_layout,me_engine,scripts/views/timing.tcl,views_timing_$*,CORNER=$* VIEWS=$(VIEWS) CHECK_DIR=$(VIEWS_CHECK)/timing_me_engine_$*)
	@cat $(VIEWS_CHECK)/timing_me_engine_$*/summary.rpt

views-timing-cepheus_me-%: $(VIEW_FILES) scripts/views/timing.tcl
	@rm -rf $(VIEWS_CHECK)/timing_cepheus_me_$*
	$(call run_layout,cepheus_me,scripts/views/timing.tcl,views_timing_$*,CORNER=$* VIEWS=$(VIEWS) CHECK_DIR=$(VIEWS_CHECK)/timing_cepheus_me_$*)
	@cat $(VIEWS_CHECK)/timing_cepheus_me_$*/summary.rpt

# The top's timing view of each mode, in a wrapper under that mode's hand-off SDC.
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval views-boundary-$(mode)-$(corner): VIEW_MODE := $(mode))\
  $(eval views-boundary-$(mode)-$(corner): VIEW_CORNER := $(corner))))
views-boundary-%: $(call level_views,cepheus_me) scripts/views/boundary.tcl
	@rm -rf $(VIEWS_CHECK)/boundary_$*
	$(call run_layout,cepheus_me,scripts/views/boundary.tcl,views_boundary_$*,MODE=$(VIEW_MODE) CORNER=$(VIEW_CORNER) VIEWS=$(VIEWS) \
	  CHECK_DIR=$(VIEWS_CHECK)/boundary_$*)
	@cat $(VIEWS_CHECK)/boundary_$*/summary.rpt

views-lef-%: $$(call level_views,$$*) scripts/views/lef.tcl
	@rm -rf $(VIEWS_CHECK)/lef_$*
	$(call run_layout,$*,scripts/views/lef.tcl,views_lef,VIEWS=$(VIEWS) CHECK_DIR=$(VIEWS_CHECK)/lef_$*)
	@cat $(VIEWS_CHECK)/lef_$*/summary.rpt

# A level's LEF in a wrapper of its own, with a port below each signal pin and one net each, routed
# by global and detailed routing. Every pin must be reached with no violation and be clear of the
# obstruction by its layer's widest spacing. Only the top's LEF is opened for it, and the engine's
# fails.
views-pin-access-%: $$(VIEWS)/$$*/$$*.lef scripts/views/pin_access.tcl
	@rm -rf $(VIEWS_CHECK)/pin_access_$*
	$(call run_layout,$*,scripts/views/pin_access.tcl,views_pin_access,VIEWS=$(VIEWS) CHECK_DIR=$(VIEWS_CHECK)/pin_access_$*)
	@cat $(VIEWS_CHECK)/pin_access_$*/summary.rpt

# The pin access read-back has to fail on the LEF as first written, which covers every pin, and on
# a copy whose Metal2 openings leave 0.1 um beside each pin, where the router breaks its spacing.
pin_access_run = LEVEL=cepheus_me NUM_THREADS=$(NUM_THREADS) LEF=$(1) CHECK_DIR=$(FAULT_DIR)/$(2) \
  $(LAYOUT_TOOL) -exit -no_init -threads $(NUM_THREADS) scripts/views/pin_access.tcl

.PHONY: views-pin-access-fault
views-pin-access-fault: $(TOP_ABSTRACT)/cepheus_me.lef scripts/views/pin_access.tcl scripts/views/narrow_openings.tcl
	@mkdir -p $(FAULT_DIR)
	$(call expect_failure,covered_pins,$(call pin_access_run,$(TOP_ABSTRACT)/cepheus_me_covered.lef,covered_pins),^fault: [0-9]+ pins lie closer)
	COVERED=$(TOP_ABSTRACT)/cepheus_me_covered.lef NARROW=$(FAULT_DIR)/narrow_openings.lef \
	  $(LAYOUT_TOOL) -exit -no_init scripts/views/narrow_openings.tcl > $(FAULT_DIR)/narrow_openings_lef.log 2>&1
	$(call expect_failure,narrow_openings,$(call pin_access_run,$(FAULT_DIR)/narrow_openings.lef,narrow_openings),^fault: the router left [0-9]+ violations)

GDS_CHILDREN_cepheus_me := me_engine:4:$(VIEWS)/me_engine/me_engine.lef

views-gds-%: $(VIEW_FILES) scripts/views/gds_check.py
	@rm -rf $(VIEWS_CHECK)/gds_$* && mkdir -p $(VIEWS_CHECK)/gds_$*
	@$(KLAYOUT_PY) scripts/views/gds_check.py --gds $(VIEWS)/$*/$*.gds --top $* --lef $(VIEWS)/$*/$*.lef \
	  $(addprefix --child ,$(GDS_CHILDREN_$*)) > $(VIEWS_CHECK)/gds_$*/summary.rpt 2>&1; \
	status=$$?; cat $(VIEWS_CHECK)/gds_$*/summary.rpt; exit $$status

# PORT SLACKS OF THE HAND-OFF SDCS
# Each hand-off SDC is timed in a session that has no helper, on the hand-off netlist and SPEF, and
# its port slacks are compared with the reference session that wrote it, and with the sign-off's own
# run of the mode and corner where its reports are in SIGNOFF_OUT. The reference session has the same
# netlist, parasitics and libraries, so only the budgets' rounding to 0.1 ps can differ. The sign-off
# extracts the layout itself with less capacitance, which moves the clock arrival and every budget
# with it, so that comparison only gets a tolerance of 0.1 ns and the first one pins each budget.
PORT_TOLERANCE_PS    := 1
SIGNOFF_TOLERANCE_PS := 100

$(foreach level,$(LEVELS),$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
  $(eval views-ports-$(level)-$(mode)-$(corner): $(call level_views,$(level)) $(if $(filter cepheus_me,$(level)),$(call level_views,me_engine)) \
         $(HANDOFF_SDC)/$(level)/$(level)_$(mode)_$(corner)_reference.tsv scripts/views/port_timing.tcl scripts/views/session.tcl)\
  $(eval views-ports-$(level)-$(mode)-$(corner): VIEW_LEVEL := $(level))\
  $(eval views-ports-$(level)-$(mode)-$(corner): VIEW_MODE := $(mode))\
  $(eval views-ports-$(level)-$(mode)-$(corner): VIEW_CORNER := $(corner)))))

views-ports-%:
	@mkdir -p $(VIEWS_CHECK)/ports
	$(call run_timer,$(VIEW_LEVEL),scripts/views/port_timing.tcl,$(VIEWS_CHECK)/ports/$*.log,\
	  MODE=$(VIEW_MODE) CORNER=$(VIEW_CORNER) VIEWS=$(VIEWS) OUT_DIR=$(VIEWS_CHECK)/ports)

# $(call port_compare,LEVEL,MODES,CORNERS,HANDOFF_DIR,SUMMARY)
port_compare = $(PYTHON) scripts/views/port_compare.py --level $(1) --modes $(2) --corners $(3) \
	  --reference $(HANDOFF_SDC)/$(1) --handoff $(4) --signoff $(SIGNOFF_OUT)/$(1)/timing \
	  --tolerance-ps $(PORT_TOLERANCE_PS) --signoff-tolerance-ps $(SIGNOFF_TOLERANCE_PS) --out $(5)

$(addprefix views-ports-,$(LEVELS)): views-ports-%: $$(foreach m,$$(VIEW_MODES),$$(foreach c,$$(VIEW_CORNERS),views-ports-$$*-$$(m)-$$(c))) \
                                    scripts/views/port_compare.py
	@rm -f $(VIEWS_CHECK)/ports_$*/summary.rpt
	@$(call port_compare,$*,$(VIEW_MODES),$(VIEW_CORNERS),$(VIEWS_CHECK)/ports,$(VIEWS_CHECK)/ports_$*/summary.rpt)

# The read-back has to fail on the engine's func SDC at slow with the output budget of fill_ready
# 0.1 ns larger, and on the committed SDC, which sources the helper, handed off in its place.
PORT_FAULT_DIR    := $(FAULT_DIR)/views_ports
PORT_FAULT_BUDGET := ^fault: func slow: fill_ready setup differs by -100
PORT_FAULT_HELPER := ^VIEWS FAULT: .* line [0-9]+ needs more than the timer: source /opt/signoff/sdc.tcl

.PHONY: views-ports-fault
views-ports-fault: $(call level_views,me_engine) $(HANDOFF_SDC)/me_engine/me_engine_func_slow_reference.tsv \
                   scripts/views/port_timing.tcl scripts/views/session.tcl scripts/views/port_compare.py
	@rm -rf $(PORT_FAULT_DIR) && mkdir -p $(PORT_FAULT_DIR)/budget/me_engine $(PORT_FAULT_DIR)/helper/me_engine
	@for copy in budget helper; do \
	  ln -s $(abspath $(VIEWS))/me_engine/me_engine.v $(abspath $(VIEWS))/me_engine/me_engine_slow.spef $(PORT_FAULT_DIR)/$$copy/me_engine/; \
	done
	awk '!done && /^set_output_delay .* -max .*fill_ready/ { $$5 = sprintf("%.4f", $$5 + 0.1); done = 1 } { print }' \
	  $(VIEWS)/me_engine/me_engine_func_slow.sdc > $(PORT_FAULT_DIR)/budget/me_engine/me_engine_func_slow.sdc
	! cmp -s $(VIEWS)/me_engine/me_engine_func_slow.sdc $(PORT_FAULT_DIR)/budget/me_engine/me_engine_func_slow.sdc
	cp constraints/me_engine/func.sdc $(PORT_FAULT_DIR)/helper/me_engine/me_engine_func_slow.sdc
	$(call expect_failure,views_ports_budget,sh -c '$(call run_timer,me_engine,scripts/views/port_timing.tcl,$(PORT_FAULT_DIR)/budget.log,\
	  MODE=func CORNER=slow VIEWS=$(PORT_FAULT_DIR)/budget OUT_DIR=$(PORT_FAULT_DIR)/budget) && \
	  $(call port_compare,me_engine,func,slow,$(PORT_FAULT_DIR)/budget,$(PORT_FAULT_DIR)/budget/summary.rpt)',$(PORT_FAULT_BUDGET))
	$(call expect_failure,views_ports_helper,sh -c '$(call run_timer,me_engine,scripts/views/port_timing.tcl,$(PORT_FAULT_DIR)/helper.log,\
	  MODE=func CORNER=slow VIEWS=$(PORT_FAULT_DIR)/helper OUT_DIR=$(PORT_FAULT_DIR)/helper)',$(PORT_FAULT_HELPER))
	@mkdir -p $(PORT_FAULT_DIR)/no_signoff
	$(call expect_failure,views_ports_no_signoff,$(PYTHON) scripts/views/port_compare.py --level me_engine --modes func \
	  --corners slow --reference $(HANDOFF_SDC)/me_engine --handoff $(VIEWS_CHECK)/ports \
	  --signoff $(PORT_FAULT_DIR)/no_signoff --require-signoff --out $(PORT_FAULT_DIR)/no_signoff/summary.rpt,report .* is missing)

# ARCS OF THE MODES' TIMING VIEWS
# Each mode's view against the func view of the same level and corner, arc by arc. The modes named in
# ARC_SAME_LEVEL must add no arc, drop none and move no value by more than ARC_TOLERANCE_PS. The top's
# layout and sign-off read the engine's func view in every mode, which that check allows.
ARC_TOLERANCE_PS      := 1
ARC_SAME_me_engine    := shift capture mbist
ARC_SAME_cepheus_me   := mbist

$(addprefix views-arcs-,$(LEVELS)): views-arcs-%: $$(call level_views,$$*) scripts/views/lib_compare.py
	@rm -rf $(VIEWS_CHECK)/arcs_$* && mkdir -p $(VIEWS_CHECK)/arcs_$*
	@$(PYTHON) scripts/views/lib_compare.py --views $(VIEWS)/$* --level $* --corners $(VIEW_CORNERS) \
	  --modes $(filter-out func,$(VIEW_MODES)) --require-same $(ARC_SAME_$*) --tolerance-ps $(ARC_TOLERANCE_PS) \
	  > $(VIEWS_CHECK)/arcs_$*/summary.rpt 2>&1; status=$$?; cat $(VIEWS_CHECK)/arcs_$*/summary.rpt; exit $$status

# The arc check has to fail on the engine's shift view at slow with one setup value 2 ps larger.
.PHONY: views-arcs-fault
views-arcs-fault: $(call level_views,me_engine) scripts/views/lib_compare.py
	@rm -rf $(FAULT_DIR)/views_arcs && mkdir -p $(FAULT_DIR)/views_arcs
	cp $(VIEWS)/me_engine/me_engine_func_*.lib $(VIEWS)/me_engine/me_engine_capture_*.lib $(VIEWS)/me_engine/me_engine_mbist_*.lib \
	  $(VIEWS)/me_engine/me_engine_shift_typ.lib $(VIEWS)/me_engine/me_engine_shift_fast.lib $(FAULT_DIR)/views_arcs/
	$(PYTHON) scripts/views/lib_fault.py --in $(VIEWS)/me_engine/me_engine_shift_slow.lib \
	  --out $(FAULT_DIR)/views_arcs/me_engine_shift_slow.lib --pin 'fill_data[0]' --type setup_rising --add-ps 2
	$(call expect_failure,views_arcs,$(PYTHON) scripts/views/lib_compare.py --views $(FAULT_DIR)/views_arcs --level me_engine \
	  --corners $(VIEW_CORNERS) --modes $(filter-out func,$(VIEW_MODES)) --require-same $(ARC_SAME_me_engine) \
	  --tolerance-ps $(ARC_TOLERANCE_PS),changed clk -> fill_data\[0\] setup_rising.*: 2\.00 ps)

# PREREQUISITES
# When make reads this file for the signoff goal, the Debian packages of the Python modules that the
# steps import are installed where they are missing (as CI's script does), and then every command,
# Python package and kit folder that the release run's steps use is checked, so that a missing one
# stops the run before its first step.
PREREQUISITE_ARGS = $(addprefix --command ,$(TEAM_TOOLS))

.PHONY: packages packages-fault prerequisites prerequisites-fault
packages:
	@scripts/install_packages.sh

# A module that its package does not provide stays missing after the install.
packages-fault:
	$(call expect_failure,packages,scripts/install_packages.sh --package absent_package:python3-numpy,^PACKAGES FAIL: after the install .* cannot import absent_package)

prerequisites: packages
	@PYTHON=$(PYTHON) KLAYOUT_PY=$(KLAYOUT_PY) scripts/prerequisites.sh $(PREREQUISITE_ARGS)

prerequisites-fault:
	$(call expect_failure,prerequisites,PYTHON=$(PYTHON) KLAYOUT_PY=$(KLAYOUT_PY) scripts/prerequisites.sh \
	  $(PREREQUISITE_ARGS) --module $(PYTHON):absent_package,Python package absent_package)

PREREQUISITE_GOALS ?= signoff
ifneq ($(filter $(PREREQUISITE_GOALS),$(MAKECMDGOALS)),)
PREREQUISITES_STATUS := $(shell { scripts/install_packages.sh && \
  PYTHON=$(PYTHON) KLAYOUT_PY=$(KLAYOUT_PY) scripts/prerequisites.sh $(PREREQUISITE_ARGS); } >&2; echo $$?)
ifneq ($(PREREQUISITES_STATUS),0)
$(error the release run needs what is listed above)
endif
endif

# PORT SLACKS AGAINST THE SIGN-OFF
# The comparison of the read-back's port slacks once more, after the sign-off runs, so that every
# mode and corner is also held to the sign-off's own report. The timing sessions are those of
# views-check, and a missing session or report fails here.
.PHONY: views-ports
views-ports:
	@missed=""; for level in $(LEVELS); do \
	  scripts/listed_miss.sh views_ports_$$level $(call port_compare,$$level,$(VIEW_MODES),$(VIEW_CORNERS),$(VIEWS_CHECK)/ports,$(VIEWS_CHECK)/ports_$${level}_signoff/summary.rpt) \
	    --require-signoff > $(VIEWS_CHECK)/ports_$${level}_signoff.log 2>&1; status=$$?; cat $(VIEWS_CHECK)/ports_$${level}_signoff.log; \
	  [ $$status -eq 0 ] || exit 1; \
	  grep -q "^LISTED MISS" $(VIEWS_CHECK)/ports_$${level}_signoff.log && missed="$$missed $$level"; \
	done; \
	if [ -n "$$missed" ]; then echo "VIEWS PORTS: listed misses at$$missed"; \
	else echo "VIEWS PORTS PASS: $(LEVELS), every mode and corner against the sign-off's reports"; fi

# WHOLE SIGN-OFF
# Both levels from their sources to GDS, the sign-off command at each level (the engine first, since
# the top's run asks for the engine's) and the project's own scripts. Every step runs even when one
# before it fails, a step that runs nothing fails, and the target fails at the end with the list of
# failed steps. Outside CI.
SIGNOFF_STEPS  := $(addprefix equiv-final-,$(LEVELS)) flat-timing grid-report idle-power views-ports
SIGNOFF_CHECKS := level-views views-check check-floorplan check-flow xcheck field-open random-start scan-shift bist-netlist

# $(call signoff_level,CONFIGURATION,OUT): one sign-off run; its verdict is read back from its
# report, since an open run (every failure on the pending list) exits 0 and is not signed off.
define signoff_level
	signoff run signoff/$(1).toml --out $(2) || failed="$$failed signoff-$(1)"; \
	verdict=$$($(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' $(2)/report.json 2>/dev/null); \
	[ "$$verdict" = PASS ] || not_passed="$$not_passed $(1):$${verdict:-none}"
endef

# The closing line: failed steps fail the target; a configuration that is open and not failed
# leaves it passing, with the configurations that are not signed off named.
signoff: prerequisites $(SIGNOFF_CHECKS)
	@failed=""; not_passed=""; \
	for level in $(LEVELS); do \
	  $(call signoff_level,$$level,$(SIGNOFF_OUT)/$$level); \
	done; \
	rm -f $(BUILD_DIR)/signoff_steps/verdict.txt; \
	$(MAKE) --no-print-directory signoff-steps || failed="$$failed own-steps"; \
	if [ -n "$$failed" ]; then echo "WHOLE SIGN-OFF FAILED:$$failed (not signed off:$$not_passed)"; exit 1; fi; \
	if [ -n "$$not_passed" ]; then echo "WHOLE SIGN-OFF OPEN: both levels; not signed off:$$not_passed"; exit 0; fi; \
	if grep -q "listed misses" $(BUILD_DIR)/signoff_steps/verdict.txt; then \
	  echo "WHOLE SIGN-OFF PASSED: both levels signed off; own steps $$(sed 's/^OWN STEPS //' $(BUILD_DIR)/signoff_steps/verdict.txt)"; exit 0; fi; \
	echo "WHOLE SIGN-OFF PASSED: both levels and $(words $(SIGNOFF_STEPS)) own steps"

# KIT'S EXTRA DRC RULES
# The release configurations run the kit's main rules at the top. This runs the extra rules on the
# top's GDS with the sign-off's drc check alone. Outside make signoff: it takes about half an hour
# and reads the engine's sign-off report.
.PHONY: drc-extra
drc-extra:
	signoff run signoff/cepheus_me_drc.toml --only drc --out $(SIGNOFF_OUT)/drc_extra

# The own steps after the sign-off runs. Each must print its own PASS line, or a listed miss of
# signoff/pending, so that a step that runs nothing fails: SIGNOFF_STEPS=pictures shows it.
.PHONY: signoff-steps
signoff-steps:
	@failed=""; missed=""; mkdir -p $(BUILD_DIR)/signoff_steps; \
	for step in $(SIGNOFF_STEPS); do \
	  log=$(BUILD_DIR)/signoff_steps/$$step.log; \
	  $(MAKE) --no-print-directory $$step > $$log 2>&1; status=$$?; cat $$log; \
	  if grep -q "^LISTED MISS " $$log; then missed="$$missed $$step"; \
	  elif ! grep -qE "^[A-Z][A-Z ]* PASS" $$log; then echo "$$step printed no PASS line"; status=1; fi; \
	  [ $$status -eq 0 ] || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "OWN STEPS FAILED:$$failed"; exit 1; fi; \
	if [ -n "$$missed" ]; then echo "OWN STEPS PASSED but for listed misses in:$$missed" | tee $(BUILD_DIR)/signoff_steps/verdict.txt; exit 0; fi; \
	echo "OWN STEPS PASSED: $(SIGNOFF_STEPS)" | tee $(BUILD_DIR)/signoff_steps/verdict.txt

# The proof of each final netlist against the RTL, with no pending key to pass over a failure.
.PHONY: $(addprefix equiv-final-,$(LEVELS))
$(addprefix equiv-final-,$(LEVELS)): equiv-final-%: $(BUILD_DIR)/%/final.odb
	NUM_THREADS=$(NUM_THREADS) tools/equiv.sh $* final
