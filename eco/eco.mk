# ======================================================================
# eco.mk
# Stepping B0 source tree and its function checks
# ======================================================================

B0_DIR      := $(BUILD)/b0
B0_TREE     := $(B0_DIR)/tree
B0_CONFIG   := signoff/oilbird_rsv_b0.toml
B0_CHECKS   := lock,design,bench,coverage,mutants
B0_PATCHES   = eco/b0_rtl.patch $(wildcard eco/b0_tests.patch)
B0_SOURCES  := rtl tb model tests/cases constraints
B0_INPUTS    = design.json eco/eco.mk eco/tree_design.py $(B0_PATCHES) \
               $(sort $(shell find $(B0_SOURCES) -type f -not -path '*/__pycache__/*'))

.PHONY: b0-tree b0-function ci-function-b0

# ----------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------

b0-tree: $(B0_DIR)/tree.done

$(B0_DIR)/tree.hash: FORCE
	$(call input_hash,$(B0_INPUTS))

# The copy is rebuilt whole, so no hunk is ever applied twice. Patches
# apply without fuzz, so a hunk whose context has moved in A0 stops the
# build and the patch is made again from the new sources.
$(B0_DIR)/tree.done: $(B0_DIR)/tree.hash
	rm -rf $(B0_TREE)
	mkdir -p $(B0_TREE)/tests
	cp -r $(filter-out tests/cases,$(B0_SOURCES)) design.json $(B0_TREE)/
	cp -r tests/cases $(B0_TREE)/tests/
	find $(B0_TREE) -name __pycache__ -prune -exec rm -rf {} +
	for patch_file in $(B0_PATCHES); do \
	  echo "applying $$patch_file"; \
	  patch -d $(B0_TREE) -p1 --batch --fuzz=0 --no-backup-if-mismatch < $$patch_file || exit 1; \
	done
	python3 eco/tree_design.py $(B0_TREE)
	touch $@

# ----------------------------------------------------------------------
# Function checks
# ----------------------------------------------------------------------

b0-function: $(B0_DIR)/tree.done
	signoff run $(B0_CONFIG) -D tree=$(B0_TREE) --only $(B0_CHECKS) -j $(THREADS) \
	  --out $(BUILD)/signoff/b0_function

ci-function-b0: $(B0_DIR)/tree.done
	signoff run $(B0_CONFIG) -D tree=$(B0_TREE) --only $(B0_CHECKS) -j $(THREADS) \
	  --out $(BUILD)/signoff/ci_function_b0
