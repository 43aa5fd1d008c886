# PYTHON REFERENCE MODEL AND TEST VECTORS
MODEL_PYTHON ?= python3

.PHONY: cases test-model
cases:
	$(MODEL_PYTHON) model/make_cases.py

test-model:
	$(MODEL_PYTHON) -m pytest -q -p no:cacheprovider tests/test_model.py

test: test-model
