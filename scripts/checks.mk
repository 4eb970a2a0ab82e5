# ======================================================================
# checks.mk
# Scan shift, reset, lockstep and design figure checks
# ======================================================================

CHECK_DIR    := $(BUILD)/checks
MACRO_MODELS := tb/models/fakeram_256x128.sv tb/models/fakeram7_64x28.sv

.PHONY: scan-shift xprop rtl-lockstep figures input-drivers hold-buffers skew-trace

# ----------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------

# SCAN_STAGE picks the database; the stitched placement is the default
SCAN_STAGE   ?= 4_gpl

scan-shift: $(RUN_DIR)/$(SCAN_STAGE).odb
	python3 scripts/scan_shift_sim.py \
		--odb     $(RUN_DIR)/$(SCAN_STAGE).odb \
		--chains  $(RUN_DIR)/scan_chains.txt \
		--models  $(MACRO_MODELS) \
		--out     $(CHECK_DIR)/scan_shift \
		--threads $(THREADS)

# ----------------------------------------------------------------------
# Control outputs after reset
# ----------------------------------------------------------------------

xprop: $(NETLIST)
	python3 scripts/xprop_check.py \
		--netlist $(NETLIST) \
		--models  $(MACRO_MODELS) \
		--out     $(CHECK_DIR)/xprop

# ----------------------------------------------------------------------
# Unit RTL against synthesized gates
# ----------------------------------------------------------------------

# LOCKSTEP_SYNTH picks another synthesis folder. Only the design's own
# folder is built first.
LOCKSTEP_SYNTH   ?= $(SYNTH_DIR)
LOCKSTEP_THREADS := 4

rtl-lockstep: $(if $(filter $(SYNTH_DIR),$(LOCKSTEP_SYNTH)),$(NETLIST))
	python3 scripts/rtl_lockstep.py \
		--synth-dir $(LOCKSTEP_SYNTH) \
		--models    $(MACRO_MODELS) \
		--out       $(CHECK_DIR)/rtl_lockstep \
		--threads   $(LOCKSTEP_THREADS)

# ----------------------------------------------------------------------
# Design figures against the specification
# ----------------------------------------------------------------------

# STAGE picks the database (5_place, for example), and the latest present is the default
FIGURES_THREADS := 4

figures:
	python3 scripts/design_figures.py \
		--run-dir $(RUN_DIR) \
		$(if $(STAGE),--stage $(STAGE)) \
		--work    $(BUILD)/figures \
		--threads $(FIGURES_THREADS)

# ----------------------------------------------------------------------
# Drivers of cell inputs
# ----------------------------------------------------------------------

# STAGE picks the database; the final one is the default
input-drivers: $(RUN_DIR)/$(or $(STAGE),9_final).odb
	INPUT_DRIVERS_ODB=$< $(OPENROAD) flow/input_drivers.tcl

# ----------------------------------------------------------------------
# Hold buffers by endpoint class
# ----------------------------------------------------------------------

# The final database is timed on the sign-off run's FF parasitics, with
# its power table; an earlier stage (HOLD_STAGE=6_cts) on placement estimates
HOLD_STAGE  ?= 9_final
SIGNOFF_OUT := $(BUILD)/signoff/oilbird_rsv

hold-buffers: $(RUN_DIR)/$(HOLD_STAGE).odb
	python3 scripts/hold_buffers.py $< \
		$(if $(filter 9_final,$(HOLD_STAGE)),--spef $(SIGNOFF_OUT)/parasitics/FF.spef \
			--power $(SIGNOFF_OUT)/power/instances.tsv --report $(SIGNOFF_OUT)/report.json) \
		--work $(CHECK_DIR)/hold_buffers/$(HOLD_STAGE) --threads $(THREADS)

# ----------------------------------------------------------------------
# Ends of the gpu_clk skew figure in two runs
# ----------------------------------------------------------------------

# SKEW_BEFORE and SKEW_AFTER name a run and its database, as NAME=PATH
SKEW_BEFORE ?=
SKEW_AFTER  ?= this=$(RUN_DIR)/9_final.odb
SKEW_WORK   ?= $(BUILD)/skew_trace
SKEW_THREADS := 3

skew-trace:
	python3 scripts/skew_trace.py \
		--before  $(SKEW_BEFORE) \
		--after   $(SKEW_AFTER) \
		--work    $(SKEW_WORK) \
		--threads $(SKEW_THREADS)

# ----------------------------------------------------------------------
# Digests of a run's stage outputs
# ----------------------------------------------------------------------

# Written to runs/ so that a later run can be compared with this one
# after its build folder is gone (compare_builds.py --against)
STAGE_FILES_A0 := synth/$(DESIGN).synth.v 1_synth.hash 2_floorplan.hash 3_pdn.hash 4_gpl.hash \
                  4_gpl.def 5_place.hash 5_place.def scan_chains.txt 6_cts.hash 6_cts.def 7_grt.hash \
                  7_grt.def 7_grt.guide 8_route.hash 8_route.def 8_eco.hash 8_eco.def 8_eco_swaps.txt \
                  8_eco.spef 9_final.hash 9_final.def 9_final.v 9_final_pg.v 9_final.sdc 9_final.spef \
                  9_final.gds 9_final.odb
STAGE_FILES_B0 := synth/$(DESIGN).synth.v 1_synth.hash 8_connect.hash 8_connect.def 8_connect_touched.txt \
                  8_connect_attributes.txt 8_eco.hash 8_eco.def 8_eco_touched.txt 9_final.hash 9_final.def \
                  9_final.v 9_final_pg.v 9_final.sdc 9_final.spef 9_final.gds 9_final.odb

.PHONY: stage-digests

stage-digests:
	@test -n "$(RUN)" || { echo "stage-digests: give RUN=<number>"; exit 1; }
	python3 scripts/compare_builds.py --digest $(RUN_DIR) $(STAGE_FILES_A0) > runs/stage-digests-run$(RUN)-a0.txt
	python3 scripts/compare_builds.py --digest $(BUILD)/$(DESIGN)_b0 $(STAGE_FILES_B0) > runs/stage-digests-run$(RUN)-b0.txt
