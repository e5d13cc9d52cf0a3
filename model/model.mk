# ============================================================================
# model.mk : reference model checks and test case generation
# ============================================================================

PYTHON      ?= python3
INTERP_SPAN ?= 6

.PHONY: model cases

model:
	$(PYTHON) model/test_model.py

cases:
	$(PYTHON) model/make_cases.py --span $(INTERP_SPAN) --out tests/cases
