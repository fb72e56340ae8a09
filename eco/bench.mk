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
