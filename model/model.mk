MODEL_PYTHON ?= python3

.PHONY: cases model-test model-test-bad

cases:
	$(MODEL_PYTHON) -m model.cases --out tests/cases

model-test:
	$(MODEL_PYTHON) -m pytest -q tests/test_model.py

# runs the perturbed variants as ordinary tests, so each one is seen to fail
model-test-bad:
	! $(MODEL_PYTHON) -m pytest -q --runxfail -k bad tests/test_model.py
