# ======================================================================
# handoff.mk
# Hand-off views of oilbird_rsv for chip integration
# ======================================================================

HANDOFF_DIR    := $(RUN_DIR)/handoff
HANDOFF_WORK   := $(RUN_DIR)/handoff_work
HANDOFF_BASE   := $(HANDOFF_DIR)/$(DESIGN)
HANDOFF_FINAL  := $(RUN_DIR)/9_final.gds
HANDOFF_INPUTS := $(HANDOFF_FINAL) flow/handoff.tcl flow/load.tcl flow/settings.tcl \
                  flow/route_settings.tcl
MODEL_SDC      := $(HANDOFF_WORK)/func_model.sdc
HANDOFF_ENV    := $(FLOW_ENV) HANDOFF_DIR=$(HANDOFF_DIR)

HANDOFF_FILES  := $(addprefix $(HANDOFF_BASE),.gds .lef _ss.lib _ff.lib .v .spef \
                  _func.sdc _scan_shift.sdc)

.PHONY: handoff

handoff: $(HANDOFF_FILES)
	@ls -l $(HANDOFF_FILES) | awk '{printf "  %12d  %s\n", $$5, $$NF}'

define handoff_session
	@mkdir -p $(HANDOFF_DIR) $(LOG_DIR)
	@echo "running handoff $(1)"
	@$(HANDOFF_ENV) $(2) /usr/bin/time -v -o $(LOG_DIR)/handoff_$(1).time \
		$(OPENROAD) flow/handoff.tcl > $(LOG_DIR)/handoff_$(1).log 2>&1 \
		|| { tail -n 20 $(LOG_DIR)/handoff_$(1).log | cut -c1-300; exit 1; }
	@grep -E "Elapsed|Maximum resident" $(LOG_DIR)/handoff_$(1).time | sed 's/^\s*/  /'
endef

define copy_checked
	@mkdir -p $(@D)
	cp $(1) $@
	@test -s $@ || { echo "$@ is empty"; exit 1; }
endef

# ----------------------------------------------------------------------
# Layout and abstract
# ----------------------------------------------------------------------

GDS_CHECK := import sys, klayout.db as db; \
             layout = db.Layout(); layout.read(sys.argv[1]); \
             tops = [cell.name for cell in layout.top_cells()]; \
             print("  top cells", tops, "box", layout.top_cell().dbbox() if tops else None); \
             sys.exit(tops != ["$(DESIGN)"])

$(HANDOFF_BASE).gds: $(HANDOFF_FINAL)
	$(call copy_checked,$<)
	@$(PYTHON_EXE) -c '$(GDS_CHECK)' $@

$(HANDOFF_BASE).lef: $(HANDOFF_INPUTS)
	$(call handoff_session,abstract,HANDOFF_VIEW=abstract)
	$(call handoff_session,check_abstract,HANDOFF_VIEW=check_abstract)

# ----------------------------------------------------------------------
# Timing models
# ----------------------------------------------------------------------

# The models' constraints drop the input driving cell, because the model
# would add its delay to every arc. The copy stays in the build tree.
$(MODEL_SDC): constraints/func.sdc
	@mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@
	@! grep -q set_driving_cell $@ || { echo "$@ still sets a driving cell"; rm $@; exit 1; }

$(HANDOFF_BASE)_ss.lib: $(HANDOFF_INPUTS) $(MODEL_SDC) $(HANDOFF_BASE).lef
	$(call handoff_session,timing_slow,HANDOFF_VIEW=timing HANDOFF_CORNER=slow FLOW_SDC=$(MODEL_SDC))
	$(call handoff_session,check_timing_slow,HANDOFF_VIEW=check_timing HANDOFF_CORNER=slow)

$(HANDOFF_BASE)_ff.lib: $(HANDOFF_INPUTS) $(MODEL_SDC) $(HANDOFF_BASE).lef
	$(call handoff_session,timing_fast,HANDOFF_VIEW=timing HANDOFF_CORNER=fast FLOW_SDC=$(MODEL_SDC))
	$(call handoff_session,check_timing_fast,HANDOFF_VIEW=check_timing HANDOFF_CORNER=fast)

# ----------------------------------------------------------------------
# Netlist, parasitics and constraints
# ----------------------------------------------------------------------

$(HANDOFF_BASE).spef: $(HANDOFF_FINAL)
	$(call copy_checked,$(RUN_DIR)/9_final.spef)

$(HANDOFF_BASE)_func.sdc: constraints/func.sdc
	$(call copy_checked,$<)

$(HANDOFF_BASE)_scan_shift.sdc: constraints/scan_shift.sdc
	$(call copy_checked,$<)

# The netlist's check also reads the parasitics and both constraint files
$(HANDOFF_BASE).v: $(HANDOFF_INPUTS) $(HANDOFF_BASE).lef $(HANDOFF_BASE).spef \
                   $(HANDOFF_BASE)_func.sdc $(HANDOFF_BASE)_scan_shift.sdc
	$(call handoff_session,netlist,HANDOFF_VIEW=netlist)
	$(call handoff_session,check_netlist,HANDOFF_VIEW=check_netlist)
