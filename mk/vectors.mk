# ============================================================================
# vectors.mk : Testbench cases from the reference model
# ============================================================================

PYTHON ?= python3

.PHONY: vectors model-test

vectors:
	$(PYTHON) model/gen_cases.py --output tests/cases

model-test:
	$(PYTHON) model/test_model.py
