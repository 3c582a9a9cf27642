# Reference model: test cases and self-checks

MODEL_PYTHON ?= python3
MODEL_WORK ?= $(BUILD)/model

.PHONY: cases model-check model-rtl

cases:
	$(MODEL_PYTHON) -m model.cases --out tests/cases

# Round trips must pass, the corrupted run must fail, and a second generation must match
model-check:
	$(MODEL_PYTHON) -m model.selfcheck --seeds 40
	@if $(MODEL_PYTHON) -m model.selfcheck --seeds 3 --bad; then \
	  echo "model-check: corrupted input was not detected"; exit 1; \
	else \
	  echo "model-check: corrupted input detected as expected"; fi
	rm -rf $(MODEL_WORK)/cases_check
	mkdir -p $(MODEL_WORK)
	$(MODEL_PYTHON) -m model.cases --out $(MODEL_WORK)/cases_check > /dev/null
	diff -r --exclude=README.rst tests/cases $(MODEL_WORK)/cases_check
	@echo "model-check: cases regenerate byte-identical"

# Scanner and header parser RTL against the model, on every case and on corrupted headers
model-rtl:
	$(MODEL_PYTHON) -m model.rtl_check --work $(MODEL_WORK)/rtl --fuzz 200
