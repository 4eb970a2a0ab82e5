# ======================================================================
# Makefile
# Build, test and implementation targets for oilbird_rsv
# ======================================================================

SHELL        := /bin/bash
BUILD        := build
THREADS      ?= 8

.PHONY: all ci ci-function ci-early signoff clean

all: bench place

include tb/bench.mk
include model/model.mk
include model/refmodel.mk
include flow/flow.mk
-include scripts/checks.mk

clean:
	rm -rf $(BUILD)/*

# ----------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/oilbird_rsv.toml

ci: refmodel-test ci-function ci-place ci-early

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j $(THREADS) --out $(BUILD)/signoff/ci_function

ci-early: $(RUN_DIR)/4_gpl.odb
	signoff run $(SIGNOFF_CONFIG) --early $(RUN_DIR)/4_gpl.odb -j $(THREADS) --out $(BUILD)/signoff/ci_early
