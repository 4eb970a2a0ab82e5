# ======================================================================
# refmodel.mk
# Reference model tests and generated test cases
# ======================================================================

PYTHON       ?= python3
CASES_DIR    := tests/cases
CASES_FILES  := tiles_in.hex tiles_resolved.hex tiles_out.hex pass_cmd.hex pass_mem.hex

.PHONY: refmodel-test cases

refmodel-test:
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) model/test_model.py

cases: $(addprefix $(CASES_DIR)/,$(CASES_FILES))

$(addprefix $(CASES_DIR)/,$(CASES_FILES)) &: scripts/gen_cases.py model/oilbird_model.py
	$(PYTHON) scripts/gen_cases.py $(CASES_DIR)
