# MODEL
.PHONY: eco-model-test
eco-model-test: $(ECO_SRC)/applied
	$(PYTHON) -m pytest $(ECO_SRC)/model -q -p no:cacheprovider
