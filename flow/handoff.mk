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

handoff_files = $(addprefix $(1)/handoff/$(DESIGN),.odb .gds .lef .v .spef \
                    _ss_late.lib _ss_early.lib _ff_late.lib _ff_early.lib) \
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
MODEL_TABLE_INPUTS := flow/model_tables.tcl flow/handoff_common.tcl scripts/model_tables.py

# Output loads of the check in fF: none, and twice the constraints' 4 fF.
# Neither is one of the models' table loads.
MODEL_CHECK_LOADS := 0 8

# Session name, run folder, further variables
model_check_session = $(call handoff_script,model_check.tcl,$(1),$(2),FLOW_SDC=$(2)/handoff_work/func_model.sdc \
                      MODEL_CHECK_LOADS='$(MODEL_CHECK_LOADS)' $(3))

# Run folder, corner, suffix, late and early model, name of the run. The
# models are timed through the wrapper that the block's session wrote,
# and their port table is compared with the block's.
define model_check
	$(call model_check_session,model_$(6),$(1),MODEL_CHECK_SIDE=model HANDOFF_CORNER=$(2) \
		MODEL_FILE_LATE=$(4) MODEL_FILE_EARLY=$(5) \
		MODEL_WRAPPER=$(1)/handoff_work/model_$(3)_wrapper.v MODEL_CHECK_TABLE=$(1)/handoff_work/model_$(6)_model.tsv)
	@python3 scripts/model_check.py --label "$(notdir $(4)) and $(notdir $(5))" $(7) \
		$(1)/handoff_work/model_$(3)_block.tsv $(1)/handoff_work/model_$(6)_model.tsv \
		> $(1)/handoff_work/model_$(6)_check.txt; status=$$?; cat $(1)/handoff_work/model_$(6)_check.txt; exit $$status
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
# Timing models of one stepping and corner
# ----------------------------------------------------------------------

# Run folder, corner, suffix. write_timing_model's library is written and
# read back in the work folder. The block is then timed at each of its
# table loads, and scripts/model_tables.py writes the late and the early
# library from that timing. Both are handed over only when their port
# timing matches the block's own, timed flat in a separate session, which
# also writes the models' wrapper.
define handoff_model

$(1)/handoff_work/$(DESIGN)_$(3).lib: $(1)/handoff/$(DESIGN).odb $(1)/handoff/$(DESIGN).spef \
                                    $(1)/handoff_work/func_model.sdc $(1)/handoff/$(DESIGN).lef $(HANDOFF_INPUTS)
	$$(call handoff_session,timing_$(2),$(1),HANDOFF_VIEW=timing HANDOFF_CORNER=$(2) MODEL_FILE=$$@ \
		FLOW_SDC=$(1)/handoff_work/func_model.sdc)
	$$(call handoff_session,check_timing_$(2),$(1),HANDOFF_VIEW=check_timing HANDOFF_CORNER=$(2) MODEL_FILE=$$@)

$(1)/handoff_work/model_$(3)_arcs.tsv: $(1)/handoff_work/$(DESIGN)_$(3).lib scripts/model_tables.py
	python3 scripts/model_tables.py arcs $$< > $$@.new
	@mv $$@.new $$@

$(1)/handoff_work/model_$(3)_timing.tsv: $(1)/handoff/$(DESIGN).odb $(1)/handoff/$(DESIGN).spef \
                                       $(1)/handoff_work/func_model.sdc $(1)/handoff_work/model_$(3)_arcs.tsv \
                                       $(MODEL_TABLE_INPUTS)
	$$(call handoff_script,model_tables.tcl,model_tables_$(2),$(1),FLOW_SDC=$(1)/handoff_work/func_model.sdc \
		HANDOFF_CORNER=$(2) MODEL_ARCS=$(1)/handoff_work/model_$(3)_arcs.tsv MODEL_TIMING_TABLE=$$@)

$(1)/handoff_work/$(DESIGN)_$(3)_late.lib $(1)/handoff_work/$(DESIGN)_$(3)_early.lib &: \
        $(1)/handoff_work/$(DESIGN)_$(3).lib $(1)/handoff_work/model_$(3)_timing.tsv $(HANDOFF_INPUTS) scripts/model_tables.py
	python3 scripts/model_tables.py write $(1)/handoff_work/$(DESIGN)_$(3).lib $(1)/handoff_work/model_$(3)_timing.tsv \
		--late $(1)/handoff_work/$(DESIGN)_$(3)_late.lib --early $(1)/handoff_work/$(DESIGN)_$(3)_early.lib
	$$(call handoff_session,check_timing_$(2)_late,$(1),HANDOFF_VIEW=check_timing HANDOFF_CORNER=$(2) \
		MODEL_SIDE=late MODEL_FILE=$(1)/handoff_work/$(DESIGN)_$(3)_late.lib)
	$$(call handoff_session,check_timing_$(2)_early,$(1),HANDOFF_VIEW=check_timing HANDOFF_CORNER=$(2) \
		MODEL_SIDE=early MODEL_FILE=$(1)/handoff_work/$(DESIGN)_$(3)_early.lib)

$(1)/handoff_work/model_$(3)_block.tsv: $(1)/handoff/$(DESIGN).odb $(1)/handoff/$(DESIGN).spef \
                                      $(1)/handoff_work/func_model.sdc $(MODEL_CHECK_INPUTS)
	$$(call model_check_session,model_block_$(2),$(1),MODEL_CHECK_SIDE=block HANDOFF_CORNER=$(2) \
		MODEL_WRAPPER=$(1)/handoff_work/model_$(3)_wrapper.v MODEL_CHECK_TABLE=$$@)

$(1)/handoff/$(DESIGN)_$(3)_late.lib $(1)/handoff/$(DESIGN)_$(3)_early.lib &: \
        $(1)/handoff_work/$(DESIGN)_$(3)_late.lib $(1)/handoff_work/$(DESIGN)_$(3)_early.lib \
        $(1)/handoff_work/model_$(3)_block.tsv $(MODEL_CHECK_INPUTS)
	$$(call model_check,$(1),$(2),$(3),$(1)/handoff_work/$(DESIGN)_$(3)_late.lib,$(1)/handoff_work/$(DESIGN)_$(3)_early.lib,$(3))
	@mkdir -p $(1)/handoff
	cp $(1)/handoff_work/$(DESIGN)_$(3)_late.lib $(1)/handoff_work/$(DESIGN)_$(3)_early.lib $(1)/handoff/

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
$(foreach folder,$(RUN_DIR) $(BUILD)/$(DESIGN)_b0,\
    $(eval $(call handoff_model,$(folder),slow,ss))\
    $(eval $(call handoff_model,$(folder),fast,ff)))

# ----------------------------------------------------------------------
# Timing model check on edited models
# ----------------------------------------------------------------------

# A0's SS models must pass the check as handed over, and fail it after
# each edit below, which moves one table by 5 ps: an input's setup, an
# output's late clock-to-output and an output's early one.
MODEL_TEST_WORK := $(RUN_DIR)/handoff_work/model_test
MODEL_TEST_LATE  := $(RUN_DIR)/handoff/$(DESIGN)_ss_late.lib
MODEL_TEST_EARLY := $(RUN_DIR)/handoff/$(DESIGN)_ss_early.lib

# Edits: name, library (late or early), pin, table group, port and kind
# the check must refuse
MODEL_TEST_EDITS := setup:late:cmd_valid:setup_rising:cmd_valid:setup \
                    output_late:late:axi_awvalid:cell_rise:axi_awvalid:late \
                    output_early:early:xb_req_valid:cell_fall:xb_req_valid:early

# Adds 5 to every value of the first table of the group in the pin
MODEL_EDIT := index($$0, "pin(\"" pin "\")") { inside = 1 } \
              inside && index($$0, group) { found = 1 } \
              found && /values\(/ { \
                  match($$0, /"[^"]*"/); count = split(substr($$0, RSTART + 1, RLENGTH - 2), value, ","); \
                  text = ""; for (i = 1; i <= count; i++) text = text (i > 1 ? "," : "") sprintf("%.5f", value[i] + 5); \
                  $$0 = substr($$0, 1, RSTART) text substr($$0, RSTART + RLENGTH - 1); inside = found = 0 } \
              { print }

# Name, late and early model
define model_test_session
	$(call model_check_session,model_test_$(1),$(RUN_DIR),MODEL_CHECK_SIDE=model HANDOFF_CORNER=slow \
		MODEL_FILE_LATE=$(2) MODEL_FILE_EARLY=$(3) MODEL_WRAPPER=$(RUN_DIR)/handoff_work/model_ss_wrapper.v \
		MODEL_CHECK_TABLE=$(MODEL_TEST_WORK)/$(1)_model.tsv)
endef

.PHONY: handoff-model-test

handoff-model-test: $(MODEL_TEST_LATE) $(MODEL_TEST_EARLY) $(RUN_DIR)/handoff_work/model_ss_block.tsv $(MODEL_CHECK_INPUTS)
	@mkdir -p $(MODEL_TEST_WORK)
	$(call model_test_session,unedited,$(MODEL_TEST_LATE),$(MODEL_TEST_EARLY))
	python3 scripts/model_check.py --label unedited $(RUN_DIR)/handoff_work/model_ss_block.tsv \
		$(MODEL_TEST_WORK)/unedited_model.tsv > $(MODEL_TEST_WORK)/unedited_check.txt \
		|| { tail -n 20 $(MODEL_TEST_WORK)/unedited_check.txt; echo "the unedited models fail the check"; exit 1; }
	@set -e; for edit in $(MODEL_TEST_EDITS); do \
		IFS=: read name side pin group port kind <<< "$$edit"; \
		source=$(RUN_DIR)/handoff/$(DESIGN)_ss_$$side.lib; edited=$(MODEL_TEST_WORK)/$${name}_$$side.lib; \
		awk -v pin="$$pin" -v group="$$group" '$(MODEL_EDIT)' $$source > $$edited; \
		test "$$(diff $$source $$edited | grep -c '^>')" = 1 || { echo "$$name: the edit did not change exactly one line"; exit 1; }; \
		echo "$$name: $$(diff $$source $$edited | grep '^>' | tr -s ' ')"; \
	done
	$(call model_test_session,setup,$(MODEL_TEST_WORK)/setup_late.lib,$(MODEL_TEST_EARLY))
	$(call model_test_session,output_late,$(MODEL_TEST_WORK)/output_late_late.lib,$(MODEL_TEST_EARLY))
	$(call model_test_session,output_early,$(MODEL_TEST_LATE),$(MODEL_TEST_WORK)/output_early_early.lib)
	@for edit in $(MODEL_TEST_EDITS); do \
		IFS=: read name side pin group port kind <<< "$$edit"; \
		python3 scripts/model_check.py --label $$name --show $$port $(RUN_DIR)/handoff_work/model_ss_block.tsv \
			$(MODEL_TEST_WORK)/$${name}_model.tsv > $(MODEL_TEST_WORK)/$${name}_check.txt; \
		status=$$?; \
		echo "  $$name: exit $$status"; grep -E "^  $$port +$$kind " $(MODEL_TEST_WORK)/$${name}_check.txt | grep -F FAIL | head -n 2; \
		test $$status = 1 || { echo "the model check passed the $$name edit"; exit 1; }; \
		grep -Eq "^  $$port +$$kind .* FAIL$$" $(MODEL_TEST_WORK)/$${name}_check.txt \
			|| { echo "the model check did not refuse $$port $$kind after the $$name edit"; exit 1; }; \
	done
	@echo "handoff-model-test: the unedited models passed and each edited one was refused"

# ----------------------------------------------------------------------
# The check on write_timing_model's own libraries
# ----------------------------------------------------------------------

# Each written library is read as both the late and the early model, as
# release 1.4 handed it over. An analysis: the check's verdict is
# printed, and the target fails only when a check could not be made.
# Run folder, corner, suffix, name
define model_written_check

.PHONY: model-written-check-$(4)

model-written-check: model-written-check-$(4)

model-written-check-$(4): $(1)/handoff_work/$(DESIGN)_$(3).lib $(1)/handoff_work/model_$(3)_block.tsv $(MODEL_CHECK_INPUTS)
	$$(call model_check_session,model_written_$(3),$(1),MODEL_CHECK_SIDE=model HANDOFF_CORNER=$(2) \
		MODEL_FILE_LATE=$$< MODEL_FILE_EARLY=$$< \
		MODEL_WRAPPER=$(1)/handoff_work/model_$(3)_wrapper.v MODEL_CHECK_TABLE=$(1)/handoff_work/model_written_$(3)_model.tsv)
	-python3 scripts/model_check.py --label "$(4) $(DESIGN)_$(3).lib as written" $(1)/handoff_work/model_$(3)_block.tsv \
		$(1)/handoff_work/model_written_$(3)_model.tsv > $(1)/handoff_work/model_written_$(3)_check.txt
	@sed -n '/^  kind /,$$$$p' $(1)/handoff_work/model_written_$(3)_check.txt
	@grep -Eq '^model check .*: (PASS|FAIL)$$$$' $(1)/handoff_work/model_written_$(3)_check.txt \
		|| { echo "no verdict in $(1)/handoff_work/model_written_$(3)_check.txt"; exit 1; }

endef

.PHONY: model-written-check

$(eval $(call model_written_check,$(RUN_DIR),slow,ss,a0-ss))
$(eval $(call model_written_check,$(RUN_DIR),fast,ff,a0-ff))
$(eval $(call model_written_check,$(BUILD)/$(DESIGN)_b0,slow,ss,b0-ss))
$(eval $(call model_written_check,$(BUILD)/$(DESIGN)_b0,fast,ff,b0-ff))

# ----------------------------------------------------------------------
# Output load in the block's timing
# ----------------------------------------------------------------------

# Reports the path to one output of A0's block at SS with 0, 4, 0 and
# 8 fF on the port, each before and after the parasitics are read again
# (flow/model_load_probe.tcl). An analysis: it judges nothing.
PROBE_PORT ?= xb_req_tile_y[7]

.PHONY: model-load-probe

model-load-probe: $(RUN_DIR)/handoff_work/func_model.sdc flow/model_load_probe.tcl $(MODEL_CHECK_INPUTS)
	$(call handoff_script,model_load_probe.tcl,load_probe,$(RUN_DIR),FLOW_SDC=$(RUN_DIR)/handoff_work/func_model.sdc \
		MODEL_CHECK_SIDE=block HANDOFF_CORNER=slow MODEL_CHECK_LOADS=0 PROBE_PORT='$(PROBE_PORT)' \
		MODEL_WRAPPER=$(RUN_DIR)/handoff_work/load_probe_wrapper.v \
		MODEL_CHECK_TABLE=$(RUN_DIR)/handoff_work/load_probe_block.tsv)
	@grep -E "^=== |^ +[0-9.]+ +[0-9.]+ +[0-9.]+ +[0-9.]+ . [^ ]+/[A-Z]+ |^ +[0-9.]+ +[0-9.]+ +[0-9.]+ . [^ ]+ \(out\)" \
		$(RUN_DIR)/logs/handoff_load_probe.log

# ----------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------

# RUN names the run in the manifest, which is committed under runs/
MANIFEST        ?= runs/handoff-manifest.txt
MANIFEST_COMMIT ?= $(shell git rev-parse --short HEAD)$(shell git diff --quiet HEAD || echo +changes)

.PHONY: handoff-manifest

handoff-manifest:
	@test -n "$(RUN)" || { echo "name the run: make handoff-manifest RUN=NAME"; exit 1; }
	python3 scripts/handoff_manifest.py --run "$(RUN)" --commit $(MANIFEST_COMMIT) --out $(MANIFEST) \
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
HANDOFF_SDC_CHECKED := SS TT FF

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
