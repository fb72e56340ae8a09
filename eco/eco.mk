# RELEASE 1.2: THE CENTER-FIRST TIE RULE AS A METAL-ONLY ECO OF THE ENGINE
# Release 1.1's RTL, testbench and model stay as they are. The patches in eco/ are applied to a copy
# of them under ECO_DIR/src, and the ECO's own results lie beside it: the synthesis of the patched
# RTL, the edited engine and the top that takes it. The base databases are release 1.1's, built in
# BUILD_DIR by the rules of the main Makefile.
#
# Every rule on the ECO's databases runs in a second make with ECO_BASE set to the base's build
# folder and BUILD_DIR to ECO_DIR, so that the main Makefile's own rules (views, scan, timing, power)
# take the edited design. The final databases there come from the rules below, not from the flow.
ifdef ECO_BASE
ECO_DIR := $(BUILD_DIR)
else
ECO_DIR := $(BUILD_DIR)/eco
endif
ECO_SRC     := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL     := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(sort $(wildcard rtl/*.sv)))
ECO_MAKE     = $(MAKE) --no-print-directory ECO_BASE=$(BUILD_DIR) BUILD_DIR=$(ECO_DIR) NUM_THREADS=$(NUM_THREADS)

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/applied

# The copy is made again only when a patch or a patched file's content changes.
$(ECO_SRC)/sources.hash: $(ECO_PATCHES) $(sort $(wildcard rtl/*.sv tb/*.sv model/*.py)) FORCE | build-root
	$(call write_hash,eco sources)

$(ECO_SRC)/applied: $(ECO_SRC)/sources.hash
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) -i $(abspath $$patch) || exit 1; done
	@echo "$(ECO_PATCHES)" > $@

$(ECO_RTL): $(ECO_SRC)/applied ;

# The ECO's layout at both levels, from release 1.1's final databases in BUILD_DIR.
.PHONY: eco-synth eco-layout
ifndef ECO_BASE
eco-synth: eco-sources
	$(ECO_MAKE) $(ECO_DIR)/me_engine/synth.v

# The kit's extra DRC rules on release 1.2's top GDS, which the release configurations leave out.
# Outside make signoff: it takes hours, and needs the ECO engine's sign-off run.
.PHONY: drc-extra
drc-extra:
	signoff run signoff/cepheus_me_drc.toml --only drc --out $(ECO_DIR)/signoff/drc_extra

eco-layout: $(BUILD_DIR)/me_engine/final.odb $(BUILD_DIR)/cepheus_me/final.gds eco-sources
	$(ECO_MAKE) $(ECO_DIR)/me_engine/final.gds $(ECO_DIR)/cepheus_me/final.gds

# The edit routed again with every other net held as special wiring, for each of HOLD_TRIALS
# (flow/eco/hold_trial.tcl). A trial, outside make signoff: it saves nothing and prints the router
# violations left.
.PHONY: eco-hold-trials
eco-hold-trials: $(BUILD_DIR)/me_engine/final.odb eco-sources
	$(ECO_MAKE) eco-hold-trials

# CI takes the ECO stage on the routed base, the ECO's own model, case and flat checks, and the
# sign-off's lock, design and bench checks of both ECO configurations.
.PHONY: ci-eco
ci-eco: eco-layout eco-model-test eco-cases eco-flat eco-flat-release11
	signoff run signoff/me_engine_eco.toml --only lock,design,bench --out $(ECO_DIR)/signoff/me_engine.function
	signoff run signoff/cepheus_me_eco.toml --only lock,design,bench --out $(ECO_DIR)/signoff/cepheus_me.function
endif

ifdef ECO_BASE
# ECO BUILD
# The patched RTL is the design here: its synthesis is the equivalence proofs' reference, and the
# RTL runs and the gate-level activity take it with the patched testbench.
RTL_FILES := $(ECO_RTL)
export BUILD_DIR
export RTL_DIR              := $(ECO_SRC)/rtl
export BENCH_FILE           := $(ECO_SRC)/tb/cepheus_me_tb.sv
export XCHECK_RTL_DIR       := $(abspath $(ECO_SRC)/rtl)
export XCHECK_WORK          := $(abspath $(BUILD_DIR)/xcheck)
export RANDOM_START_RTL_DIR := $(abspath $(ECO_SRC)/rtl)
export RANDOM_START_WORK    := $(abspath $(BUILD_DIR)/random_start)
export RANDOM_START_DESIGN  := designs/cepheus_me_eco.json

# EDITED ENGINE
# The edit rewires spares of release 1.1's final engine and routes only the nets whose pins changed,
# on Metal1 to Metal3. A net that only gains pins keeps its wires, and one that loses pins keeps those
# that still serve its other pins. The wiring comparison lists the layers that changed, and fails if
# any lies beyond ECO_MASKS.
ECO_MASKS   := Metal1 Via1 Metal2 Via2 Metal3
ECO_EDIT    := eco/me_engine.tcl
ENGINE_BASE := $(ECO_BASE)/me_engine
ENGINE_ECO  := $(BUILD_DIR)/me_engine
ECO_COMMON_FLOW := $(sort $(wildcard flow/common/*.tcl))

$(ENGINE_ECO)/spare_eco.hash: $(ENGINE_BASE)/final.odb $(ENGINE_BASE)/final.def $(ENGINE_BASE)/spares.tsv $(ECO_EDIT) \
                              flow/eco/me_engine.tcl flow/eco/spare_eco.tcl flow/me_engine/setup.tcl $(ECO_COMMON_FLOW) \
                              scripts/eco_hold.py FORCE | build-root
	$(call write_hash,spare_eco keep_gained)

$(ENGINE_ECO)/spare_eco.odb: $(ENGINE_ECO)/spare_eco.hash scripts/eco_wires.py
	cp $(ENGINE_BASE)/spares.tsv $(ENGINE_ECO)/spares.tsv
	$(call run_layout,me_engine,flow/eco/me_engine.tcl,spare_eco,BASE_DB=$(ENGINE_BASE)/final.odb EDIT=$(ECO_EDIT) ECO_KEEP_GAINED=1)
	@cat $(ENGINE_ECO)/spare_eco_summary.rpt
	@$(PYTHON) scripts/eco_wires.py --before $(ENGINE_BASE)/final.def --after $(ENGINE_ECO)/spare_eco.def \
	  --routed $(ENGINE_ECO)/spare_eco_nets.txt me_engine --masks $(ECO_MASKS) > $(ENGINE_ECO)/spare_eco_wires.rpt; \
	status=$$?; cat $(ENGINE_ECO)/spare_eco_wires.rpt; exit $$status

# The wiring comparison has to fail on the edited engine where the masks allowed leave out two
# that the edit changes, Via2 and Metal3.
.PHONY: eco-masks-fault
eco-masks-fault: $(ENGINE_ECO)/spare_eco.odb
	$(call expect_failure,eco_masks_beyond,$(PYTHON) scripts/eco_wires.py --before $(ENGINE_BASE)/final.def \
	  --after $(ENGINE_ECO)/spare_eco.def --routed $(ENGINE_ECO)/spare_eco_nets.txt me_engine \
	  --masks Metal1 Via1 Metal2,^ECO WIRES FAIL me_engine: wiring changed on Metal3 Via2. beyond the masks Metal1 Via1 Metal2)

$(ENGINE_ECO)/final.hash: $(ENGINE_ECO)/spare_eco.odb flow/eco/final.tcl flow/me_engine/setup.tcl $(ECO_COMMON_FLOW) \
                          constraints/me_engine/flow.sdc FORCE
	$(call write_hash,eco final)

$(ENGINE_ECO)/final.odb: $(ENGINE_ECO)/final.hash
	$(call run_layout,me_engine,flow/eco/final.tcl,final)

# TOP
# Nothing of the top's own changes: its final database, netlist, parasitics and reports are the
# base's. Its GDS, its views and everything that reads the engine are made again here.
ECO_TOP_FILES := final.odb final.def final.v final.sdc final.spef final_slow.spef final_typ.spef final_fast.spef \
                 final.log final_checks.rpt final_spares.rpt spares.tsv

$(addprefix $(BUILD_DIR)/cepheus_me/,$(ECO_TOP_FILES)): $(BUILD_DIR)/cepheus_me/%: $(ECO_BASE)/cepheus_me/% | build-root
	@mkdir -p $(@D)
	cmp -s $< $@ || cp $< $@

# The synthesis hints that the top's equivalence proof reads.
$(BUILD_DIR)/cepheus_me/hints/hints.lec: $(ECO_BASE)/cepheus_me/hints/hints.lec
	rm -rf $(@D) && mkdir -p $(dir $(@D)) && cp -r $(<D) $(@D)

equiv-final-cepheus_me: $(BUILD_DIR)/cepheus_me/hints/hints.lec
check-flow: $(addprefix $(BUILD_DIR)/cepheus_me/,final.def final.log final_checks.rpt final_spares.rpt)

# The flow check has to fail where the used list names a spare that drives nothing.
.PHONY: eco-spares-used-fault
eco-spares-used-fault: $(ENGINE_ECO)/final.odb
	@rm -rf $(FAULT_DIR)/spares_used && mkdir -p $(FAULT_DIR)/spares_used/me_engine
	cp $(addprefix $(ENGINE_ECO)/,final.def final.log final_checks.rpt final_spares.rpt final_spares_used.txt) \
	  $(FAULT_DIR)/spares_used/me_engine/
	echo spare_decision_xor2_1_0 >> $(FAULT_DIR)/spares_used/me_engine/final_spares_used.txt
	$(call expect_failure,spares_used,$(PYTHON) scripts/check_flow.py --build $(FAULT_DIR)/spares_used me_engine,^FAIL flow_me_engine:spares_used 1 listed as used drive no load)

# TRIALS OF THE HOLD
HOLD_TRIALS := m12 m12free m123

HOLD_TRIAL_REPORTS := $(foreach trial,$(HOLD_TRIALS),$(ENGINE_ECO)/hold_trial/$(trial)/summary.rpt)

.PHONY: eco-hold-trials
eco-hold-trials: $(HOLD_TRIAL_REPORTS)
	@cat $^

$(HOLD_TRIAL_REPORTS): $(ENGINE_ECO)/hold_trial/%/summary.rpt: $(ENGINE_ECO)/spare_eco.odb flow/eco/hold_trial.tcl flow/eco/spare_eco.tcl
	rm -rf $(@D)
	$(call run_layout,me_engine,flow/eco/hold_trial.tcl,hold_trial_$*,HOLD_TRIAL=$*)

# The top's own layout and netlist must be release 1.1's, byte for byte. This stands in for the
# sign-off's frozen check, which stops on a final DEF equal to its start.
.PHONY: eco-top-frozen eco-top-frozen-fault
eco_top_compare = for file in final.def final.v; do cmp $(ECO_BASE)/cepheus_me/$$file $(1)/$$file || exit 1; done

eco-top-frozen: $(BUILD_DIR)/cepheus_me/final.def $(BUILD_DIR)/cepheus_me/final.v
	@$(call eco_top_compare,$(BUILD_DIR)/cepheus_me)
	@echo "ECO TOP FROZEN PASS: the top's final DEF and netlist are release 1.1's"

# A copy of the top's DEF with one placement moved by one database unit.
eco-top-frozen-fault: $(BUILD_DIR)/cepheus_me/final.def $(BUILD_DIR)/cepheus_me/final.v
	@rm -rf $(FAULT_DIR)/eco_top && mkdir -p $(FAULT_DIR)/eco_top
	cp $(BUILD_DIR)/cepheus_me/final.v $(FAULT_DIR)/eco_top/
	sed '0,/+ PLACED ( \([0-9]*\) /s//+ PLACED ( 1\1 /' $(BUILD_DIR)/cepheus_me/final.def > $(FAULT_DIR)/eco_top/final.def
	$(call expect_failure,eco_top_frozen,sh -c '$(call eco_top_compare,$(FAULT_DIR)/eco_top)',final.def differ)

# ARCS AGAINST RELEASE 1.1
# The edited engine's timing view of each mode and corner against release 1.1's, arc by arc. The edit
# lies behind the port registers, so every port arc must agree within the views check's tolerance.
# The clock's minimum period follows the worst path inside the engine, which the edit moves, so it
# is printed and not held.
.PHONY: eco-views-arcs eco-views-arcs-fault
eco_arcs = $(PYTHON) scripts/views/lib_compare.py --views $(1) --against $(ECO_BASE)/views/me_engine --level me_engine \
	  --modes $(VIEW_MODES) --corners $(VIEW_CORNERS) --tolerance-ps $(ARC_TOLERANCE_PS) --exempt minimum_period

eco-views-arcs: level-views scripts/views/lib_compare.py
	@rm -rf $(VIEWS_CHECK)/arcs_release11 && mkdir -p $(VIEWS_CHECK)/arcs_release11
	@$(call eco_arcs,$(VIEWS)/me_engine) > $(VIEWS_CHECK)/arcs_release11/summary.rpt 2>&1; \
	status=$$?; cat $(VIEWS_CHECK)/arcs_release11/summary.rpt; exit $$status

# The comparison has to fail on the edited views with one capture setup value 2 ps larger.
eco-views-arcs-fault: level-views scripts/views/lib_compare.py scripts/views/lib_fault.py
	@rm -rf $(FAULT_DIR)/eco_arcs && mkdir -p $(FAULT_DIR)/eco_arcs
	cp $(VIEWS)/me_engine/me_engine_*_*.lib $(FAULT_DIR)/eco_arcs/
	$(PYTHON) scripts/views/lib_fault.py --in $(VIEWS)/me_engine/me_engine_capture_fast.lib \
	  --out $(FAULT_DIR)/eco_arcs/me_engine_capture_fast.lib --pin 'fill_data[0]' --type setup_rising --add-ps 2
	$(call expect_failure,eco_views_arcs,$(call eco_arcs,$(FAULT_DIR)/eco_arcs),changed clk -> fill_data\[0\] setup_rising.*: 2\.00 ps)
endif

include eco/bench.mk
