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
	@! python3 scripts/model_tables.py write tests/cases/model_tables/written.lib \
		tests/cases/model_tables/timing_missing_load.tsv --late $(BUILD)/model_tables_late.lib \
		--early $(BUILD)/model_tables_early.lib > /dev/null 2>&1 \
		|| { echo "model_tables.py wrote a model from timing that lacks one of its table loads"; exit 1; }
	@python3 scripts/model_tables.py write tests/cases/model_tables/written.lib \
		tests/cases/model_tables/timing.tsv --late $(BUILD)/model_tables_late.lib \
		--early $(BUILD)/model_tables_early.lib > /dev/null \
		|| { echo "model_tables.py refused timing that covers every table load"; exit 1; }
	@python3 scripts/model_check.py tests/cases/model_check/block.tsv tests/cases/model_check/model_good.tsv \
		> /dev/null || { echo "model_check.py refused a model within tolerance"; exit 1; }
	@! python3 scripts/model_check.py tests/cases/model_check/block.tsv tests/cases/model_check/model_early_off.tsv \
		> /dev/null 2>&1 || { echo "model_check.py passed an early clock-to-output 3 ps off the block's"; exit 1; }
	python3 tests/b0_splice_unwired.py
	python3 tests/b0_rule_spacing.py

# ----------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------

# Every step runs even after a failure, so that each has a verdict; the
# target fails if any did. Each step writes its failure into a file, so
# that only the lines that call a sub-make name $(MAKE), which make -n
# runs, and make -n signoff prints the steps without running them.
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
SIGNOFF_FAILED  := $(BUILD)/logs/signoff_failed.txt

# Under make -n the sub-makes only list their commands, and nothing is
# written
DRY_RUN = $(findstring n,$(firstword -$(MAKEFLAGS)))
signoff_failed = $(if $(DRY_RUN),true,{ mkdir -p $(dir $(SIGNOFF_FAILED)); echo $(1) >> $(SIGNOFF_FAILED); })

.PHONY: signoff-a0-steps signoff-b0-steps-logged

signoff: $(RUN_DIR)/9_final.gds
	@rm -f $(SIGNOFF_FAILED)
	@$(CHECK_BUMPS) || $(call signoff_failed,bump-sources)
	@$(MAKE) --no-print-directory b0-final || $(call signoff_failed,b0-final)
	@echo "b0-signoff runs beside A0's sign-off; its output goes to $(B0_SIGNOFF_LOG)"
	@$(MAKE) --no-print-directory -j 2 signoff-a0-steps signoff-b0-steps-logged
	@echo "----- b0-signoff ($(B0_SIGNOFF_LOG))"; cat $(B0_SIGNOFF_LOG)
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "signoff: failed: $$(tr '\n' ' ' < $(SIGNOFF_FAILED))"; exit 1; fi
	@echo "signoff: all steps passed"

signoff-a0-steps:
	@signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/oilbird_rsv \
		|| $(call signoff_failed,signoff)
	@$(MAKE) --no-print-directory scan-shift SCAN_STAGE=9_final || $(call signoff_failed,scan-shift)
	@$(MAKE) --no-print-directory xprop || $(call signoff_failed,xprop)
	@$(MAKE) --no-print-directory figures STAGE=9_final || $(call signoff_failed,figures)

signoff-b0-steps-logged:
	@$(if $(DRY_RUN),$(MAKE) --no-print-directory b0-signoff-steps,mkdir -p $(dir $(B0_SIGNOFF_LOG)); \
	$(MAKE) --no-print-directory b0-signoff-steps > $(B0_SIGNOFF_LOG) 2>&1 || $(call signoff_failed,b0))
