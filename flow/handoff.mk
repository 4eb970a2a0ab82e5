# ======================================================================
# handoff.mk
# Hand-off views of oilbird_rsv for chip integration
# ======================================================================

HANDOFF_INPUTS := flow/handoff.tcl flow/load.tcl flow/settings.tcl flow/route_settings.tcl

handoff_files = $(addprefix $(1)/handoff/$(DESIGN),.odb .gds .lef _ss.lib _ff.lib .v .spef \
                _func.sdc _scan_shift.sdc)

.PHONY: handoff handoff-a0 handoff-b0

handoff: handoff-a0 handoff-b0

# Session name, run folder, further variables
define handoff_session
	@mkdir -p $(2)/handoff $(2)/logs
	@echo "running handoff $(1) in $(2)"
	@RUN_DIR=$(2) HANDOFF_DIR=$(2)/handoff FLOW_SDC=$(FLOW_SDC) THREADS=$(THREADS) $(3) \
		/usr/bin/time -v -o $(2)/logs/handoff_$(1).time \
		$(OPENROAD) flow/handoff.tcl > $(2)/logs/handoff_$(1).log 2>&1 \
		|| { tail -n 20 $(2)/logs/handoff_$(1).log | cut -c1-300; exit 1; }
	@grep -E "Elapsed|Maximum resident" $(2)/logs/handoff_$(1).time | sed 's/^\s*/  /'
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
	@$$(PYTHON_EXE) -c '$$(GDS_CHECK)' $$@

$(2)/handoff/$(DESIGN).lef: $(2)/handoff/$(DESIGN).odb $(HANDOFF_INPUTS)
	$$(call handoff_session,abstract,$(2),HANDOFF_VIEW=abstract)
	$$(call handoff_session,check_abstract,$(2),HANDOFF_VIEW=check_abstract)

# The models' constraints drop the input driving cell, because the model
# would add its delay to every arc. The copy stays in the build tree.
$(2)/handoff_work/func_model.sdc: constraints/func.sdc
	@mkdir -p $$(@D)
	sed '/^[[:space:]]*set_driving_cell/d' $$< > $$@
	@! grep -q set_driving_cell $$@ || { echo "$$@ still sets a driving cell"; rm $$@; exit 1; }

# Timing models
$(2)/handoff/$(DESIGN)_ss.lib: $(2)/handoff/$(DESIGN).odb $(2)/handoff/$(DESIGN).spef \
                               $(2)/handoff_work/func_model.sdc $(2)/handoff/$(DESIGN).lef $(HANDOFF_INPUTS)
	$$(call handoff_session,timing_slow,$(2),HANDOFF_VIEW=timing HANDOFF_CORNER=slow FLOW_SDC=$(2)/handoff_work/func_model.sdc)
	$$(call handoff_session,check_timing_slow,$(2),HANDOFF_VIEW=check_timing HANDOFF_CORNER=slow)

$(2)/handoff/$(DESIGN)_ff.lib: $(2)/handoff/$(DESIGN).odb $(2)/handoff/$(DESIGN).spef \
                               $(2)/handoff_work/func_model.sdc $(2)/handoff/$(DESIGN).lef $(HANDOFF_INPUTS)
	$$(call handoff_session,timing_fast,$(2),HANDOFF_VIEW=timing HANDOFF_CORNER=fast FLOW_SDC=$(2)/handoff_work/func_model.sdc)
	$$(call handoff_session,check_timing_fast,$(2),HANDOFF_VIEW=check_timing HANDOFF_CORNER=fast)

# Parasitics and constraints
$(2)/handoff/$(DESIGN).spef: $(2)/9_final.gds
	$$(call copy_checked,$(2)/9_final.spef)

$(2)/handoff/$(DESIGN)_func.sdc: constraints/func.sdc
	$$(call copy_checked,$$<)

$(2)/handoff/$(DESIGN)_scan_shift.sdc: constraints/scan_shift.sdc
	$$(call copy_checked,$$<)

# The netlist's check also reads the parasitics and both constraint files
$(2)/handoff/$(DESIGN).v: $(2)/handoff/$(DESIGN).odb $(2)/handoff/$(DESIGN).lef $(2)/handoff/$(DESIGN).spef \
                          $(2)/handoff/$(DESIGN)_func.sdc $(2)/handoff/$(DESIGN)_scan_shift.sdc $(HANDOFF_INPUTS)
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
