# ======================================================================
# model.mk
# Murphi protocol models, run outside CI
# ======================================================================

MODEL_DIR       := $(BUILD)/model
MURPHI_DIR      := model/murphi
RUMUR           ?= rumur
MODEL_THREADS   ?= 4
MODEL_CC        := cc -O2 -mcx16
MODEL_RUNS      := messages_a0 messages_b0 tracker_pipeline

# Broken rules that each property must catch, by switch value
MESSAGE_FAULTS  := 1 2 3 5 6 7 8 9 11
MESSAGE_FAULTS_B0 := 4 12 13 14 15
PIPELINE_FAULTS := 1 2 3 4 5 6 7

.PHONY: model model-faults

model: $(addprefix $(MODEL_DIR)/,$(addsuffix .log,$(MODEL_RUNS)))

# ----------------------------------------------------------------------
# Model variants
# ----------------------------------------------------------------------

$(MODEL_DIR)/messages_a0.m: $(MURPHI_DIR)/messages.m
	@mkdir -p $(@D)
	cp $< $@

# The B0 model is taken from the patched tree. eco/eco.mk is read after
# this file, so prerequisites get a second expansion once every file is
# read. That applies to every later rule, and none has a $ in its
# prerequisites.
.SECONDEXPANSION:

MESSAGES_B0 = $(B0_TREE)/$(MURPHI_DIR)/messages.m

# Renewed only on a change of text, so a new tree with the same model
# is not checked again
$(MODEL_DIR)/messages_b0.m: $$(B0_DIR)/tree.done
	@mkdir -p $(@D)
	sed 's/^\(  STEPPING_B0 :\) false;/\1 true;/' $(MESSAGES_B0) > $@.new
	@grep -q '^  STEPPING_B0 : true;' $@.new || { echo "$@: STEPPING_B0 was not switched on"; rm $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(MODEL_DIR)/tracker_pipeline.m: $(MURPHI_DIR)/tracker_pipeline.m
	@mkdir -p $(@D)
	cp $< $@

# ----------------------------------------------------------------------
# Verifiers
# ----------------------------------------------------------------------

# The message model has a final stutter rule and a liveness property, so
# only a stuck state is a deadlock. The pipeline model clocks every cycle
# and restarts when done, so a state that only stutters is a deadlock.
$(MODEL_DIR)/messages_%.c: DEADLOCK := stuck
$(MODEL_DIR)/tracker_pipeline.c: DEADLOCK := stuttering

$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection $(DEADLOCK) --output $@ $<

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	$(MODEL_CC) -o $@ $< -lpthread

$(MODEL_DIR)/%.log: $(MODEL_DIR)/%.verifier
	( time $< ) > $@ 2>&1 || { tail -40 $@; exit 1; }
	@grep -A2 '^State Space Explored' $@ | tail -1

# ----------------------------------------------------------------------
# Fault runs
# ----------------------------------------------------------------------

# Every run must fail, and its first report is printed
model-faults: $$(B0_DIR)/tree.done
	@mkdir -p $(MODEL_DIR)/faults
	@set -e; cd $(MODEL_DIR)/faults; \
	run() { \
	    name=$$1; source=$$2; fault=$$3; b0=$$4; deadlock=$$5; \
	    sed -e "s/^\(  FAULT :\) 0;/\1 $$fault;/" \
	        -e "s/^\(  STEPPING_B0 :\) false;/\1 $$b0;/" $$source > $$name.m; \
	    $(RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection $$deadlock --output $$name.c $$name.m; \
	    $(MODEL_CC) -o $$name $$name.c -lpthread; \
	    if ./$$name > $$name.log 2>&1; then echo "$$name: not caught"; exit 1; fi; \
	    echo "$$name: $$(grep -A2 'error trace for' $$name.log | sed -n 3p | sed 's/^[[:space:]]*//')"; \
	}; \
	for fault in $(MESSAGE_FAULTS); do \
	    run messages_fault$$fault $(CURDIR)/$(MURPHI_DIR)/messages.m $$fault false stuck; \
	done; \
	for fault in $(MESSAGE_FAULTS_B0); do \
	    run messages_b0_fault$$fault $(abspath $(MESSAGES_B0)) $$fault true stuck; \
	done; \
	for fault in $(PIPELINE_FAULTS); do \
	    run tracker_pipeline_fault$$fault $(CURDIR)/$(MURPHI_DIR)/tracker_pipeline.m $$fault false stuttering; \
	done
