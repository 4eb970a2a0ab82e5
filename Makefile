# ======================================================================
# Makefile
# Build, test and implementation targets for oilbird_rsv
# ======================================================================

SHELL         := /bin/bash
BUILD         := build
THREADS       ?= 8
ROUTE_THREADS ?= 12

.PHONY: all ci ci-function ci-early signoff clean script-tests

all: bench place

include tb/bench.mk
include model/model.mk
include model/refmodel.mk
include flow/flow.mk
include flow/handoff.mk
-include scripts/checks.mk
-include eco/eco.mk
-include flow/b0.mk

clean:
	rm -rf $(BUILD)/*

# ----------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/oilbird_rsv.toml

ci: refmodel-test script-tests ci-function ci-function-b0 ci-place ci-early

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/ci_function

ci-early: $(RUN_DIR)/4_gpl.odb
	signoff run $(SIGNOFF_CONFIG) --early $(RUN_DIR)/4_gpl.odb -j $(THREADS) --out $(BUILD)/signoff/ci_early

# The project's own scripts, each on a bad input that it must refuse
script-tests:
	@! python3 scripts/spare_count.py tests/cases/spare_count_over_limit.tsv \
		|| { echo "spare_count.py passed a change over its limit"; exit 1; }
	@python3 scripts/hold_buffers.py $(BUILD)/none.odb --power tests/cases/hold_buffers_short_row.tsv \
		| grep -q "FAIL .*unparsed line" || { echo "hold_buffers.py read a power row without its total"; exit 1; }
	@! python3 scripts/run_excerpts.py paths tests/cases/run_excerpts_no_path "bad input" > /dev/null 2>&1 \
		|| { echo "run_excerpts.py wrote an excerpt from a report without a path"; exit 1; }
	@mkdir -p $(BUILD)
	@! python3 scripts/handoff_manifest.py --run test --commit none --out $(BUILD)/manifest_test.txt \
		--chains tests/cases/handoff_manifest_unchecked/scan_chains.txt \
		a0=tests/cases/handoff_manifest_unchecked:tests/cases/handoff_manifest_unchecked > /dev/null 2>&1 \
		|| { echo "handoff_manifest.py passed a hand-off folder with a failed check"; exit 1; }
	@grep -q "oilbird_rsv.lef .*FAILED abstract read back" $(BUILD)/manifest_test.txt \
		|| { echo "handoff_manifest.py did not list the abstract's failed read-back"; exit 1; }
	@! python3 scripts/compare_builds.py tests/cases/compare_builds/before tests/cases/compare_builds/after \
		layout.gds parasitics.spef > /dev/null 2>&1 \
		|| { echo "compare_builds.py passed a layout and parasitics that differ beyond their dates"; exit 1; }
	@python3 scripts/compare_builds.py --digest tests/cases/compare_builds/before layout.gds parasitics.spef \
		> $(BUILD)/compare_builds_digests.txt
	@! python3 scripts/compare_builds.py --against $(BUILD)/compare_builds_digests.txt tests/cases/compare_builds/after \
		> /dev/null 2>&1 \
		|| { echo "compare_builds.py passed digests of a layout and parasitics that differ beyond their dates"; exit 1; }
	@! python3 scripts/model_cause.py tests/cases/model_cause/block_missing_arrival.tsv \
		tests/cases/model_cause/model.tsv > /dev/null 2>&1 \
		|| { echo "model_cause.py read a load-response table with an arrival missing"; exit 1; }
	python3 tests/b0_splice_unwired.py
	python3 tests/b0_rule_spacing.py

# ----------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------

# Every step runs even after a failure, so that each has a verdict; the
# target fails if any did.
# SIGNOFF_ARGS=--record renews runs/signoff.csv from the run
SIGNOFF_ARGS ?=

# B0's stages run alone once A0's final stage is built, since their
# routing session is the larger one. The two steppings' sign-offs then run
# side by side with SIGNOFF_THREADS each (about 20 GB each), and A0's own
# scripts follow A0's sign-off while B0's go on. Run 14's first attempt,
# which ran them one after the other with 8 threads, needed about 2 h 50 min
# from A0's GDS, so that the release runs no longer fitted a working day.
SIGNOFF_THREADS ?= 7
B0_SIGNOFF_LOG  := $(BUILD)/logs/b0_signoff.log

signoff: $(RUN_DIR)/9_final.gds
	@failed=""; \
	$(CHECK_BUMPS) || failed="$$failed bump-sources"; \
	$(MAKE) --no-print-directory b0-final || failed="$$failed b0-final"; \
	mkdir -p $(dir $(B0_SIGNOFF_LOG)); \
	echo "b0-signoff runs beside A0's sign-off; its output goes to $(B0_SIGNOFF_LOG)"; \
	$(MAKE) --no-print-directory b0-signoff-steps > $(B0_SIGNOFF_LOG) 2>&1 & b0=$$!; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/oilbird_rsv || failed="$$failed signoff"; \
	$(MAKE) --no-print-directory scan-shift SCAN_STAGE=9_final || failed="$$failed scan-shift"; \
	$(MAKE) --no-print-directory xprop || failed="$$failed xprop"; \
	$(MAKE) --no-print-directory figures STAGE=9_final || failed="$$failed figures"; \
	wait $$b0 || failed="$$failed b0"; \
	echo "----- b0-signoff ($(B0_SIGNOFF_LOG))"; cat $(B0_SIGNOFF_LOG); \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: all steps passed"
