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
