# Reference model and testbench cases

MODEL_BUILD ?= build/model
MODEL_PYTHON = PYTHONDONTWRITEBYTECODE=1 $(PYTHON)

.PHONY: cases cases-check model-test

# regenerate tests/cases
cases:
	$(MODEL_PYTHON) model/gen_cases.py --out tests/cases

# regenerate into the build folder and compare with the committed cases
cases-check:
	rm -rf $(MODEL_BUILD)/cases
	$(MODEL_PYTHON) model/gen_cases.py --out $(MODEL_BUILD)/cases
	diff -r tests/cases $(MODEL_BUILD)/cases
	@echo "cases-check: tests/cases matches model/gen_cases.py"

model-test:
	$(MODEL_PYTHON) -m pytest -p no:cacheprovider model -q
