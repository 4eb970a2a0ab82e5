# ======================================================================
# checks.mk
# Scan shift and four-state reset checks
# ======================================================================

CHECK_DIR    := $(BUILD)/checks
MACRO_MODELS := tb/models/fakeram_256x128.sv tb/models/fakeram7_64x28.sv

.PHONY: scan-shift xprop

# ----------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------

scan-shift: $(RUN_DIR)/4_gpl.odb
	python3 scripts/scan_shift_sim.py \
		--odb     $(RUN_DIR)/4_gpl.odb \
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
