# MODEL
.PHONY: eco-model-test
eco-model-test: $(ECO_SRC)/applied
	$(PYTHON) -m pytest $(ECO_SRC)/model -q -p no:cacheprovider

# CASES
# The cases of the center-first rule are written by the patched model. eco-cases writes them again
# into the build folder and fails where they differ from the committed ones.
ECO_CASES           := $(ECO_DIR)/cases
ECO_CASES_COMMITTED := tests/cases/center_first
eco_cases_compare    = diff -rq -x README.rst $(ECO_CASES) $(1)

.PHONY: eco-model eco-cases eco-cases-fault
eco-model: $(ECO_SRC)/applied
	$(PYTHON) $(ECO_SRC)/model/cases.py --out $(ECO_CASES_COMMITTED)

eco-cases: $(ECO_SRC)/applied
	rm -rf $(ECO_CASES)
	$(PYTHON) $(ECO_SRC)/model/cases.py --out $(ECO_CASES)
	$(call eco_cases_compare,$(ECO_CASES_COMMITTED))
	@echo "ECO CASES PASS: $(ECO_CASES_COMMITTED) is what the patched model writes"

# One refined vector of the committed flat case changed in a copy.
eco-cases-fault: eco-cases
	rm -rf $(FAULT_DIR)/eco_cases
	mkdir -p $(FAULT_DIR) && cp -r $(ECO_CASES_COMMITTED) $(FAULT_DIR)/eco_cases
	sed -i '2s/^01000000$$/01fff000/' $(FAULT_DIR)/eco_cases/flat/rvec.hex
	$(call expect_failure,eco_cases,$(call eco_cases_compare,$(FAULT_DIR)/eco_cases),flat/rvec.hex differ)

# VECTOR CHANGES
# The record of what the new rule changed in each case, from the committed cases of both releases.
.PHONY: eco-vectors eco-vectors-fault
eco-vectors:
	$(PYTHON) scripts/eco/vector_changes.py --out runs/eco_vectors.rst

# A copy of the center-first cases whose flat rvec.hex has lost its last entry.
eco-vectors-fault:
	rm -rf $(FAULT_DIR)/eco_vectors
	mkdir -p $(FAULT_DIR) && cp -r $(ECO_CASES_COMMITTED) $(FAULT_DIR)/eco_vectors
	sed -i '$$d' $(FAULT_DIR)/eco_vectors/flat/rvec.hex
	$(call expect_failure,eco_vectors,$(PYTHON) scripts/eco/vector_changes.py \
	  --center-first $(FAULT_DIR)/eco_vectors --out $(FAULT_DIR)/eco_vectors.rst,flat/rvec.hex gives an entry count of 48 and holds 47)

# FLAT CASE ON BOTH RELEASES
# The patched bench's flat run on release 1.1's RTL must fail at the refined-vector port, and on
# the patched RTL it must pass. The file lists follow the top's design order, then the kit's models
# of the cells and SRAMs that the RTL instantiates, then the patched bench.
ECO_BENCH      := $(ECO_DIR)/bench
ECO_KIT_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/,sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                    sg13g2_stdcell/verilog/sg13g2_udp.v sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                    sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v)
ECO_FLAT_MISMATCH := rvec word [0-9]+, field 0, block column [0-9]+, row [0-9]+: expected 01000000, seen

# $(call eco_filelist,RTL_DIR,FILELIST)
define eco_filelist
	@test -n "$(PDK_ROOT)" || { echo "PDK_ROOT is not set"; exit 1; }
	@mkdir -p $(ECO_BENCH)
	@$(PYTHON) -c 'import json, sys; print("\n".join(name.replace("rtl/", sys.argv[2] + "/", 1) \
	  for name in json.load(open(sys.argv[1]))["files"]))' designs/cepheus_me.json $(1) > $(2)
	@printf '%s\n' $(ECO_KIT_MODELS) $(ECO_SRC)/tb/cepheus_me_tb.sv >> $(2)
	@while read -r file; do [ -f "$$file" ] || { echo "source $$file is missing"; exit 1; }; done < $(2)
endef

# $(call eco_flat_run,FILELIST,LOG) prints the simulator's log and exits with its status.
eco_flat_run = sh -c 'tools/bench_sim.sh $(1) cepheus_me_tb cepheus_me 0 $(2) +test=flat; status=$$?; cat $(2); exit $$status'

.PHONY: eco-flat eco-flat-release11
eco-flat: $(ECO_SRC)/applied
	$(call eco_filelist,$(ECO_SRC)/rtl,$(ECO_BENCH)/patched.f)
	@$(call eco_flat_run,$(ECO_BENCH)/patched.f,$(ECO_BENCH)/flat_patched.log); status=$$?; \
	if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(ECO_BENCH)/flat_patched.log)" = "BENCH PASS" ] \
	  && ! grep -q 'BENCH FAIL' $(ECO_BENCH)/flat_patched.log; then echo "ECO FLAT PASS: the patched RTL"; \
	else echo "ECO FLAT FAIL: the patched RTL (exit $$status)"; exit 1; fi

eco-flat-release11: $(ECO_SRC)/applied
	$(call eco_filelist,rtl,$(ECO_BENCH)/release11.f)
	$(call expect_failure,eco_flat_release11,$(call eco_flat_run,$(ECO_BENCH)/release11.f,$(ECO_BENCH)/flat_release11.log),$(ECO_FLAT_MISMATCH))
