# ======================================================================
# handoff.mk
# Hand-off views of oilbird_rsv for chip integration
# ======================================================================

HANDOFF_INPUTS := flow/handoff.tcl flow/handoff_common.tcl flow/load.tcl flow/settings.tcl flow/route_settings.tcl

HANDOFF_MODES   := func scan_shift
HANDOFF_CORNERS := SS TT FF
handoff_corner   = $(subst S,s,$(subst T,t,$(subst F,f,$(1))))
handoff_sdc      = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
                   $(1)/handoff/$(DESIGN)_$(mode)_$(call handoff_corner,$(corner)).sdc))

handoff_files = $(addprefix $(1)/handoff/$(DESIGN),.odb .gds .lef _ss.lib _ff.lib .v .spef) \
                $(call handoff_sdc,$(1))

.PHONY: handoff handoff-a0 handoff-b0

handoff: handoff-a0 handoff-b0

# Script, session name, run folder, further variables
define handoff_script
	@mkdir -p $(3)/handoff $(3)/handoff_work/sdc $(3)/logs
	@echo "running handoff $(2) in $(3)"
	@RUN_DIR=$(3) HANDOFF_DIR=$(3)/handoff FLOW_SDC=$(FLOW_SDC) THREADS=$(THREADS) $(4) \
		/usr/bin/time -v -o $(3)/logs/handoff_$(2).time \
		$(OPENROAD) flow/$(1) > $(3)/logs/handoff_$(2).log 2>&1 \
		|| { tail -n 20 $(3)/logs/handoff_$(2).log | cut -c1-300; exit 1; }
	@grep -E "Elapsed|Maximum resident" $(3)/logs/handoff_$(2).time | sed 's/^\s*/  /'
endef

# Session name, run folder, further variables
handoff_session = $(call handoff_script,handoff.tcl,$(1),$(2),$(3))

# ----------------------------------------------------------------------
# Timing model check
# ----------------------------------------------------------------------

MODEL_CHECK_INPUTS := flow/model_check.tcl flow/handoff_common.tcl scripts/model_check.py

# Session name, run folder, further variables
model_check_session = $(call handoff_script,model_check.tcl,$(1),$(2),FLOW_SDC=$(2)/handoff_work/func_model.sdc $(3))

# Run folder, corner, suffix, model file, name of the run. The model is
# timed through the wrapper that the block's session wrote, and its port
# table is compared with the block's.
define model_check
	$(call model_check_session,model_$(5),$(1),MODEL_CHECK_SIDE=model HANDOFF_CORNER=$(2) MODEL_FILE=$(4) \
		MODEL_WRAPPER=$(1)/handoff_work/model_$(3)_wrapper.v MODEL_CHECK_TABLE=$(1)/handoff_work/model_$(5)_model.tsv)
	@python3 scripts/model_check.py --label "$(notdir $(4))" $(6) \
		$(1)/handoff_work/model_$(3)_block.tsv $(1)/handoff_work/model_$(5)_model.tsv \
		> $(1)/handoff_work/model_$(5)_check.txt; status=$$?; cat $(1)/handoff_work/model_$(5)_check.txt; exit $$status
endef

define copy_checked
	@mkdir -p $(@D)
	cp $(1) $@
	@test -s $@ || { echo "$@ is empty"; exit 1; }
endef

GDS_CHECK := import sys, klayout.db as db; \
             layout = db.Layout(); layout.read(sys.argv[1]); \
             tops = [cell.name for cell in layout.top_cells()]; \
             print("  top cells", tops, "box", layout.top_cell().dbbox() if tops else None); \
             sys.exit(tops != ["$(DESIGN)"])

# ----------------------------------------------------------------------
# Views of one stepping
# ----------------------------------------------------------------------

# Stepping, run folder, and the variable that names that folder where its
# final stage is built. Every view is made from the copy of the final
# database in the hand-off folder, so the views match the database handed
# over.
define handoff_views

handoff-$(1): $(call handoff_files,$(2))
	@test "$(2)" = "$$($(3))" || { echo "hand-off folder $(2) is not $(3) ($$($(3)))"; exit 1; }
	@ls -l $$^ | awk '{printf "  %12d  %s\n", $$$$5, $$$$NF}'

# Database, layout and abstract
$(2)/handoff/$(DESIGN).odb: $(2)/9_final.gds
	$$(call copy_checked,$(2)/9_final.odb)

$(2)/handoff/$(DESIGN).gds: $(2)/9_final.gds
	$$(call copy_checked,$$<)
	@mkdir -p $(2)/logs
	@$$(PYTHON_EXE) -c '$$(GDS_CHECK)' $$@ > $(2)/logs/handoff_gds.log 2>&1 \
		|| { cat $(2)/logs/handoff_gds.log; exit 1; }
	@cat $(2)/logs/handoff_gds.log

$(2)/handoff/$(DESIGN).lef: $(2)/handoff/$(DESIGN).odb $(HANDOFF_INPUTS)
	$$(call handoff_session,abstract,$(2),HANDOFF_VIEW=abstract)
	$$(call handoff_session,check_abstract,$(2),HANDOFF_VIEW=check_abstract)

# The models' constraints drop the input driving cell and the output
# load, because the model would count them into every arc and the top
# adds its own, and the derates, which write_timing_model leaves out of
# the arcs. With the 4 fF load kept, run 13's SS model gave every output
# 8 to 12 ps too late. The model check times the block under the same
# file. The copy stays in the build tree.
$(2)/handoff_work/func_model.sdc: constraints/func.sdc
	@mkdir -p $$(@D)
	sed -e '/^[[:space:]]*set_driving_cell/d' -e '/^[[:space:]]*set_load/d' \
		-e '/^[[:space:]]*set_timing_derate/d' $$< > $$@
	@! grep -q -e set_driving_cell -e set_load -e set_timing_derate $$@ \
		|| { echo "$$@ still sets a driving cell, a load or a derate"; rm $$@; exit 1; }

# Timing models. Each is written and read back in the work folder and
# handed over only when its port timing matches the block's own, timed
# flat in a separate session, which also writes the model's wrapper.
$(2)/handoff_work/$(DESIGN)_ss.lib: $(2)/handoff/$(DESIGN).odb $(2)/handoff/$(DESIGN).spef \
                                    $(2)/handoff_work/func_model.sdc $(2)/handoff/$(DESIGN).lef $(HANDOFF_INPUTS)
	$$(call handoff_session,timing_slow,$(2),HANDOFF_VIEW=timing HANDOFF_CORNER=slow MODEL_FILE=$$@ \
		FLOW_SDC=$(2)/handoff_work/func_model.sdc)
	$$(call handoff_session,check_timing_slow,$(2),HANDOFF_VIEW=check_timing HANDOFF_CORNER=slow MODEL_FILE=$$@)

$(2)/handoff_work/$(DESIGN)_ff.lib: $(2)/handoff/$(DESIGN).odb $(2)/handoff/$(DESIGN).spef \
                                    $(2)/handoff_work/func_model.sdc $(2)/handoff/$(DESIGN).lef $(HANDOFF_INPUTS)
	$$(call handoff_session,timing_fast,$(2),HANDOFF_VIEW=timing HANDOFF_CORNER=fast MODEL_FILE=$$@ \
		FLOW_SDC=$(2)/handoff_work/func_model.sdc)
	$$(call handoff_session,check_timing_fast,$(2),HANDOFF_VIEW=check_timing HANDOFF_CORNER=fast MODEL_FILE=$$@)

$(2)/handoff_work/model_ss_block.tsv: $(2)/handoff/$(DESIGN).odb $(2)/handoff/$(DESIGN).spef \
                                      $(2)/handoff_work/func_model.sdc $(MODEL_CHECK_INPUTS)
	$$(call model_check_session,model_block_slow,$(2),MODEL_CHECK_SIDE=block HANDOFF_CORNER=slow \
		MODEL_WRAPPER=$(2)/handoff_work/model_ss_wrapper.v MODEL_CHECK_TABLE=$$@)

$(2)/handoff_work/model_ff_block.tsv: $(2)/handoff/$(DESIGN).odb $(2)/handoff/$(DESIGN).spef \
                                      $(2)/handoff_work/func_model.sdc $(MODEL_CHECK_INPUTS)
	$$(call model_check_session,model_block_fast,$(2),MODEL_CHECK_SIDE=block HANDOFF_CORNER=fast \
		MODEL_WRAPPER=$(2)/handoff_work/model_ff_wrapper.v MODEL_CHECK_TABLE=$$@)

$(2)/handoff/$(DESIGN)_ss.lib: $(2)/handoff_work/$(DESIGN)_ss.lib $(2)/handoff_work/model_ss_block.tsv $(MODEL_CHECK_INPUTS)
	$$(call model_check,$(2),slow,ss,$$<,ss)
	$$(call copy_checked,$$<)

$(2)/handoff/$(DESIGN)_ff.lib: $(2)/handoff_work/$(DESIGN)_ff.lib $(2)/handoff_work/model_ff_block.tsv $(MODEL_CHECK_INPUTS)
	$$(call model_check,$(2),fast,ff,$$<,ff)
	$$(call copy_checked,$$<)

# Parasitics and constraints
$(2)/handoff/$(DESIGN).spef: $(2)/9_final.gds
	$$(call copy_checked,$(2)/9_final.spef)

# The netlist's check also reads the parasitics and the constraint files
$(2)/handoff/$(DESIGN).v: $(2)/handoff/$(DESIGN).odb $(2)/handoff/$(DESIGN).lef $(2)/handoff/$(DESIGN).spef \
                          $(call handoff_sdc,$(2)) $(HANDOFF_INPUTS)
	$$(call handoff_session,netlist,$(2),HANDOFF_VIEW=netlist)
	$$(call handoff_session,check_netlist,$(2),HANDOFF_VIEW=check_netlist)

endef

# ----------------------------------------------------------------------
# Steppings
# ----------------------------------------------------------------------

# B0's final stage comes from flow/b0.mk, which is read after this file,
# so its folder is spelled out here and handoff-b0 compares it with
# B0_RUN_DIR. Calling make again with RUN_DIR set to B0's folder would
# instead rebuild A0's stages there.
$(eval $(call handoff_views,a0,$(RUN_DIR),RUN_DIR))
$(eval $(call handoff_views,b0,$(BUILD)/$(DESIGN)_b0,B0_RUN_DIR))

# ----------------------------------------------------------------------
# Timing model check on an edited model
# ----------------------------------------------------------------------

# The check must pass cmd_valid's rising setup in A0's SS model and
# refuse it after the edit below, which moves it by 5 ps.
MODEL_TEST_WORK := $(RUN_DIR)/handoff_work
MODEL_EDITED    := $(MODEL_TEST_WORK)/$(DESIGN)_ss_edited.lib
MODEL_EDIT      := /pin\("cmd_valid"\)/ { pin = 1 } \
                   pin && /setup_rising/ { setup = 1 } \
                   setup && /values\(/ { match($$0, /-?[0-9.]+/); \
                       $$0 = substr($$0, 1, RSTART - 1) (substr($$0, RSTART, RLENGTH) + 5) substr($$0, RSTART + RLENGTH); \
                       pin = setup = 0 } \
                   { print }

.PHONY: handoff-model-test

handoff-model-test: $(MODEL_TEST_WORK)/$(DESIGN)_ss.lib $(MODEL_TEST_WORK)/model_ss_block.tsv $(MODEL_CHECK_INPUTS)
	awk '$(MODEL_EDIT)' $< > $(MODEL_EDITED)
	@diff $< $(MODEL_EDITED) | grep -c '^>' | grep -qx 1 || { echo "the edit did not change exactly one line"; exit 1; }
	$(call model_check_session,model_ss_unedited,$(RUN_DIR),MODEL_CHECK_SIDE=model HANDOFF_CORNER=slow \
		MODEL_FILE=$< MODEL_WRAPPER=$(MODEL_TEST_WORK)/model_ss_wrapper.v \
		MODEL_CHECK_TABLE=$(MODEL_TEST_WORK)/model_ss_unedited_model.tsv)
	$(call model_check_session,model_ss_edited,$(RUN_DIR),MODEL_CHECK_SIDE=model HANDOFF_CORNER=slow \
		MODEL_FILE=$(MODEL_EDITED) MODEL_WRAPPER=$(MODEL_TEST_WORK)/model_ss_wrapper.v \
		MODEL_CHECK_TABLE=$(MODEL_TEST_WORK)/model_ss_edited_model.tsv)
	@for model in ss_unedited ss_edited; do \
		python3 scripts/model_check.py --label $$model --show cmd_valid $(MODEL_TEST_WORK)/model_ss_block.tsv \
			$(MODEL_TEST_WORK)/model_$${model}_model.tsv > $(MODEL_TEST_WORK)/model_$${model}_test.txt; \
		echo "  $$model: exit $$?, $$(grep -m 1 -E '^  cmd_valid +setup +rise ' $(MODEL_TEST_WORK)/model_$${model}_test.txt)"; \
	done
	@grep -Eq '^  cmd_valid +setup +rise .* ok$$' $(MODEL_TEST_WORK)/model_ss_unedited_test.txt \
		|| { echo "the unedited model already fails cmd_valid's rising setup"; exit 1; }
	@grep -Eq '^  cmd_valid +setup +rise .* FAIL$$' $(MODEL_TEST_WORK)/model_ss_edited_test.txt \
		|| { echo "the model check passed the edited cmd_valid setup"; exit 1; }
	@! grep -q ': PASS$$' $(MODEL_TEST_WORK)/model_ss_edited_test.txt \
		|| { echo "the model check passed the edited model"; exit 1; }
	@echo "handoff-model-test: the edited model was refused"

# ----------------------------------------------------------------------
# Cause of the models' clock-to-output differences
# ----------------------------------------------------------------------

# Times A0's block and its model at one corner with 0 and with 4 fF on
# every output, and splits each output's difference into the driver's
# delay and the wire between driver and port (scripts/model_cause.py).
# An analysis: it judges nothing and hands nothing over.
MODEL_CAUSE_WORK := $(RUN_DIR)/handoff_work

# Script, session name, further variables: an analysis session on A0
# under the model's constraints
model_analysis_session = $(call handoff_script,$(1),$(2),$(RUN_DIR),FLOW_SDC=$(MODEL_CAUSE_WORK)/func_model.sdc $(3))

# Session name, further variables
model_cause_session = $(call model_analysis_session,model_cause.tcl,$(1),$(2))

# Corner, suffix
define model_cause
	$(call model_cause_session,cause_block_$(1),MODEL_CHECK_SIDE=block HANDOFF_CORNER=$(1) \
		MODEL_WRAPPER=$(MODEL_CAUSE_WORK)/model_cause_$(2)_wrapper.v \
		MODEL_CHECK_TABLE=$(MODEL_CAUSE_WORK)/model_cause_$(2)_block.tsv \
		MODEL_CAUSE_TABLE=$(MODEL_CAUSE_WORK)/model_cause_$(2)_block_load.tsv)
	$(call model_cause_session,cause_model_$(1),MODEL_CHECK_SIDE=model HANDOFF_CORNER=$(1) \
		MODEL_FILE=$(MODEL_CAUSE_WORK)/$(DESIGN)_$(2).lib MODEL_WRAPPER=$(MODEL_CAUSE_WORK)/model_cause_$(2)_wrapper.v \
		MODEL_CHECK_TABLE=$(MODEL_CAUSE_WORK)/model_cause_$(2)_model.tsv \
		MODEL_CAUSE_TABLE=$(MODEL_CAUSE_WORK)/model_cause_$(2)_model_load.tsv)
	python3 scripts/model_cause.py $(MODEL_CAUSE_WORK)/model_cause_$(2)_block_load.tsv \
		$(MODEL_CAUSE_WORK)/model_cause_$(2)_model_load.tsv > $(MODEL_CAUSE_WORK)/model_cause_$(2).txt
	@cat $(MODEL_CAUSE_WORK)/model_cause_$(2).txt
endef

.PHONY: model-cause

model-cause: $(MODEL_CAUSE_WORK)/$(DESIGN)_ss.lib $(MODEL_CAUSE_WORK)/$(DESIGN)_ff.lib $(MODEL_CAUSE_WORK)/func_model.sdc \
             flow/model_cause.tcl scripts/model_cause.py $(MODEL_CHECK_INPUTS)
	$(call model_cause,slow,ss)
	$(call model_cause,fast,ff)

# Reports the path to one output of A0's block at SS with 0, 4, 0 and
# 8 fF on the port (flow/model_load_probe.tcl)
PROBE_PORT ?= xb_req_tile_y[7]

.PHONY: model-load-probe

model-load-probe: $(MODEL_CAUSE_WORK)/func_model.sdc flow/model_load_probe.tcl $(MODEL_CHECK_INPUTS)
	$(call model_analysis_session,model_load_probe.tcl,load_probe,MODEL_CHECK_SIDE=block HANDOFF_CORNER=slow PROBE_PORT='$(PROBE_PORT)' \
		MODEL_WRAPPER=$(MODEL_CAUSE_WORK)/load_probe_wrapper.v MODEL_CHECK_TABLE=$(MODEL_CAUSE_WORK)/load_probe_block.tsv)
	@grep -E "^=== |^ +[0-9.]+ +[0-9.]+ +[0-9.]+ +[0-9.]+ . (output|xb_)" $(RUN_DIR)/logs/handoff_load_probe.log

# ----------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------

# RUN names the run in the manifest, which is committed under runs/
MANIFEST        ?= runs/handoff-manifest.txt
MANIFEST_COMMIT ?= $(shell git rev-parse --short HEAD)$(shell git diff --quiet HEAD || echo +changes)

.PHONY: handoff-manifest

handoff-manifest:
	@test -n "$(RUN)" || { echo "name the run: make handoff-manifest RUN=NAME"; exit 1; }
	python3 scripts/handoff_manifest.py --run $(RUN) --commit $(MANIFEST_COMMIT) --out $(MANIFEST) \
		--chains $(RUN_DIR)/scan_chains.txt \
		a0=$(RUN_DIR):$(BUILD)/signoff/$(DESIGN) b0=$(BUILD)/$(DESIGN)_b0:$(BUILD)/signoff/$(DESIGN)_b0

# ----------------------------------------------------------------------
# Stand-alone constraints
# ----------------------------------------------------------------------

# The sign-off helper that constraints/*.sdc source picks each clock's
# reference register in the session that reads them, and it picks
# another one at each corner. Each hand-off file holds the register that
# sign-off's session of its mode and corner picked, and sources nothing.
# Sign-off's parasitics and constraints come from make signoff.
HANDOFF_SDC_INPUTS  := flow/handoff_sdc.tcl flow/handoff_common.tcl flow/load.tcl flow/settings.tcl flow/route_settings.tcl
HANDOFF_SDC_CHECKED := SS FF

$(BUILD)/signoff/%.spef $(BUILD)/signoff/%/effective.sdc:
	@echo "$@ is missing: the hand-off constraints need sign-off's output, run make signoff first"; exit 1

# Session name, run folder, further variables
handoff_sdc_session = $(call handoff_script,handoff_sdc.tcl,$(1),$(2),$(3))

# Run folder, sign-off folder, mode, corner. The file is written in the
# session that reads the source file, which also times it for the check.
define handoff_sdc_file

$(1)/handoff/$(DESIGN)_$(3)_$(call handoff_corner,$(4)).sdc $(1)/handoff_work/sdc/$(3)_$(4)_source.tsv &: \
        $(1)/handoff/$(DESIGN).odb constraints/$(3).sdc $(2)/parasitics/$(4).spef \
        $(2)/timing/$(3)/$(4)/effective.sdc $(HANDOFF_SDC_INPUTS)
	$$(call handoff_sdc_session,sdc_$(3)_$(4),$(1),HANDOFF_SDC_STEP=write HANDOFF_MODE=$(3) \
		HANDOFF_CORNER=$(4) HANDOFF_DATABASE=$(1)/handoff/$(DESIGN).odb SIGNOFF_DIR=$(2) \
		SDC_SOURCE=constraints/$(3).sdc HANDOFF_SDC=$(1)/handoff/$(DESIGN)_$(3)_$(call handoff_corner,$(4)).sdc \
		HANDOFF_FIGURES=$(1)/handoff_work/sdc/$(3)_$(4)_source.tsv)

$(1)/handoff_work/sdc/$(3)_$(4)_generated.tsv: $(1)/handoff/$(DESIGN)_$(3)_$(call handoff_corner,$(4)).sdc \
        $(2)/parasitics/$(4).spef $(HANDOFF_SDC_INPUTS)
	$$(call handoff_sdc_session,sdc_time_$(3)_$(4),$(1),HANDOFF_SDC_STEP=time HANDOFF_MODE=$(3) \
		HANDOFF_CORNER=$(4) HANDOFF_DATABASE=$(1)/handoff/$(DESIGN).odb SIGNOFF_DIR=$(2) \
		HANDOFF_SDC=$$< HANDOFF_FIGURES=$$@)

endef

# Stepping, run folder, sign-off folder. The check times each checked
# file against its source on the final database with sign-off's
# parasitics and fails on any difference in slack or endpoint count.
define handoff_sdc_views
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    $(eval $(call handoff_sdc_file,$(2),$(3),$(mode),$(corner)))))

$(2)/handoff_work/sdc_check.txt: flow/handoff_sdc_compare.py \
        $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_SDC_CHECKED),\
        $(2)/handoff_work/sdc/$(mode)_$(corner)_source.tsv $(2)/handoff_work/sdc/$(mode)_$(corner)_generated.tsv))
	python3 flow/handoff_sdc_compare.py \
		$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_SDC_CHECKED),\
		"$(1) $(mode) $(corner)" $(2)/handoff_work/sdc/$(mode)_$(corner)_source.tsv \
		$(2)/handoff_work/sdc/$(mode)_$(corner)_generated.tsv)) > $$@.new || { cat $$@.new; exit 1; }
	@mv $$@.new $$@
	@cat $$@

handoff-$(1): $(2)/handoff_work/sdc_check.txt

endef

$(eval $(call handoff_sdc_views,a0,$(RUN_DIR),$(BUILD)/signoff/$(DESIGN)))
$(eval $(call handoff_sdc_views,b0,$(BUILD)/$(DESIGN)_b0,$(BUILD)/signoff/$(DESIGN)_b0))

# A copy of A0's functional SS file with the command link's input budget
# moved by 10 ps, which the check must refuse
HANDOFF_SDC_BAD := $(RUN_DIR)/handoff_work/bad/$(DESIGN)_func_ss.sdc

$(HANDOFF_SDC_BAD): $(RUN_DIR)/handoff/$(DESIGN)_func_ss.sdc
	@mkdir -p $(@D)
	sed 's/-max 470 \[get_ports \$$command_in\]/-max 480 [get_ports $$command_in]/' $< > $@
	@test "$$(diff $< $@ | grep -c '^>')" = 1 || { echo "$@ differs in other than one line"; rm -f $@; exit 1; }

.PHONY: handoff-sdc-refusal

handoff-sdc-refusal: $(HANDOFF_SDC_BAD) $(RUN_DIR)/handoff_work/sdc/func_SS_source.tsv
	$(call handoff_sdc_session,sdc_time_bad,$(RUN_DIR),HANDOFF_SDC_STEP=time HANDOFF_MODE=func \
		HANDOFF_CORNER=SS HANDOFF_DATABASE=$(RUN_DIR)/handoff/$(DESIGN).odb SIGNOFF_DIR=$(BUILD)/signoff/$(DESIGN) \
		HANDOFF_SDC=$(HANDOFF_SDC_BAD) HANDOFF_FIGURES=$(RUN_DIR)/handoff_work/bad/func_SS_generated.tsv)
	@! python3 flow/handoff_sdc_compare.py "a0 func SS, budget moved" $(RUN_DIR)/handoff_work/sdc/func_SS_source.tsv \
		$(RUN_DIR)/handoff_work/bad/func_SS_generated.tsv || { echo "the check passed a moved port budget"; exit 1; }
	@echo "the check refused the moved port budget"
