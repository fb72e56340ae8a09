# RELEASE 1.2: THE CENTER-FIRST TIE RULE AS A METAL-ONLY ECO OF THE ENGINE
# Release 1.1's RTL, testbench and model stay as they are. The patches in eco/ are applied to a copy
# of them under ECO_DIR/src, and the ECO's own results lie beside it: the synthesis of the patched
# RTL, the edited engine and the top that takes it. The base databases are release 1.1's, built in
# BUILD_DIR by the rules of the main Makefile.
ECO_DIR     := $(BUILD_DIR)/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL     := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(sort $(wildcard rtl/*.sv)))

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

# SYNTHESIS OF THE PATCHED RTL
# The same script and settings as the base's synthesis, on the patched copy. It is the reference of
# the equivalence proofs of the edited engine.
$(ECO_DIR)/me_engine/synth.hash: $(ECO_RTL) tools/synth.tcl tools/tools.mk constraints/me_engine/func.sdc FORCE | build-root
	$(call write_hash,$(SYNTH_EFFORT) $(CLOCK_GATING) $(CLOCK_GATE_MIN_BITS))

$(ECO_DIR)/me_engine/synth.v: BUILD_DIR := $(ECO_DIR)
$(ECO_DIR)/me_engine/synth.v: RTL_FILES := $(ECO_RTL)
$(ECO_DIR)/me_engine/synth.v: $(ECO_DIR)/me_engine/synth.hash
	$(call run_synthesis,me_engine,,$(SRAM_MASTERS_me_engine))

.PHONY: eco-synth
eco-synth: $(ECO_DIR)/me_engine/synth.v
include eco/bench.mk
