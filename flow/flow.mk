# ======================================================================
# flow.mk
# Synthesis and placement stages of oilbird_rsv
# ======================================================================

DESIGN      := oilbird_rsv
RUN_DIR     := $(BUILD)/$(DESIGN)
LOG_DIR     := $(RUN_DIR)/logs
SYNTH_DIR   := $(RUN_DIR)/synth
NETLIST     ?= $(SYNTH_DIR)/$(DESIGN).synth.v
FLOW_SDC    ?= constraints/flow.sdc
FLOW_HOME   ?= /opt/orfs/flow

export FLOW_HOME

FLOW_ENV    := RUN_DIR=$(RUN_DIR) NETLIST=$(NETLIST) FLOW_SDC=$(FLOW_SDC) THREADS=$(THREADS) \
               ROUTE_THREADS=$(ROUTE_THREADS)
OPENROAD    := openroad -no_init -no_splash -exit
GUI_ENV     := QT_QPA_PLATFORM=offscreen

.PHONY: synth floorplan pdn gpl place cts grt route eco final report picture-final ci-place check-floorplan flow-clean FORCE
.DELETE_ON_ERROR:

# ----------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------

# A stage's hash file is rewritten only when the hash changes, so make
# redoes a stage on new content and never on a new date alone
define input_hash
	@mkdir -p $(@D)
	@{ sha256sum $(1); $(if $(2),echo "$(2)";) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $(@F)"; fi
endef

define run_stage
	@mkdir -p $(LOG_DIR)
	@echo "running $(1)"
	@$(FLOW_ENV) /usr/bin/time -v -o $(LOG_DIR)/$(1).time \
		$(OPENROAD) $(2) > $(LOG_DIR)/$(1).log 2>&1 \
		|| { tail -n 20 $(LOG_DIR)/$(1).log | cut -c1-300; exit 1; }
	@grep -E "Elapsed|Maximum resident" $(LOG_DIR)/$(1).time | sed 's/^\s*/  /'
endef

COMMON_INPUTS    := flow/settings.tcl flow/load.tcl $(FLOW_SDC)
SYNTH_INPUTS      = $(sort $(wildcard rtl/*.sv)) flow/synth.tcl $(sort $(wildcard flow/cells/*))
FLOORPLAN_INPUTS := $(COMMON_INPUTS) flow/floorplan.tcl flow/pins/south_order.txt \
                    $(wildcard flow/scan_swap.tcl)
PDN_INPUTS       := $(COMMON_INPUTS) flow/pdn.tcl
GPL_INPUTS       := $(COMMON_INPUTS) flow/global_place.tcl flow/spares.tcl \
                    $(wildcard flow/scan_stitch.tcl)
PLACE_INPUTS     := $(COMMON_INPUTS) flow/place.tcl
ROUTE_COMMON     := $(COMMON_INPUTS) flow/route_settings.tcl flow/route_load.tcl
CTS_INPUTS       := $(ROUTE_COMMON) flow/cts.tcl flow/cts_repair.tcl flow/scan_order.tcl
GRT_INPUTS       := $(ROUTE_COMMON) flow/global_route.tcl
DRT_INPUTS       := $(ROUTE_COMMON) flow/detail_route.tcl
ECO_INPUTS       := $(ROUTE_COMMON) flow/eco.tcl flow/eco_apply.tcl
FINAL_INPUTS     := $(ROUTE_COMMON) flow/final.tcl
REPORT_INPUTS    := $(COMMON_INPUTS) flow/report.tcl flow/picture.tcl

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

synth: $(NETLIST)

$(RUN_DIR)/1_synth.hash: FORCE
	$(call input_hash,$(SYNTH_INPUTS),LANES=$(LANES) SYNTH_VT=$(SYNTH_VT))

$(SYNTH_DIR)/$(DESIGN).synth.v: $(RUN_DIR)/1_synth.hash
	@mkdir -p $(SYNTH_DIR) $(LOG_DIR)
	SYNTH_OUT=$(SYNTH_DIR) /usr/bin/time -v -o $(LOG_DIR)/1_synth.time \
		yosys -q -l $(LOG_DIR)/1_synth.log -c flow/synth.tcl

# ----------------------------------------------------------------------
# Floorplan, power grid, placement
# ----------------------------------------------------------------------

floorplan: $(RUN_DIR)/2_floorplan.odb
pdn:       $(RUN_DIR)/3_pdn.odb
gpl:       $(RUN_DIR)/4_gpl.odb
place:     $(RUN_DIR)/5_place.odb

$(RUN_DIR)/2_floorplan.hash: $(NETLIST) FORCE
	$(call input_hash,$(NETLIST) $(FLOORPLAN_INPUTS))

$(RUN_DIR)/2_floorplan.odb: $(RUN_DIR)/2_floorplan.hash
	$(call run_stage,2_floorplan,flow/floorplan.tcl)

$(RUN_DIR)/3_pdn.hash: $(RUN_DIR)/2_floorplan.odb FORCE
	$(call input_hash,$(RUN_DIR)/2_floorplan.hash $(PDN_INPUTS))

$(RUN_DIR)/3_pdn.odb: $(RUN_DIR)/3_pdn.hash
	$(call run_stage,3_pdn,flow/pdn.tcl)

$(RUN_DIR)/4_gpl.hash: $(RUN_DIR)/3_pdn.odb FORCE
	$(call input_hash,$(RUN_DIR)/3_pdn.hash $(GPL_INPUTS))

$(RUN_DIR)/4_gpl.odb: $(RUN_DIR)/4_gpl.hash
	$(call run_stage,4_gpl,flow/global_place.tcl)

$(RUN_DIR)/5_place.hash: $(RUN_DIR)/4_gpl.odb FORCE
	$(call input_hash,$(RUN_DIR)/4_gpl.hash $(PLACE_INPUTS))

$(RUN_DIR)/5_place.odb: $(RUN_DIR)/5_place.hash
	$(call run_stage,5_place,flow/place.tcl)

# ----------------------------------------------------------------------
# Clock tree, routing and the final database
# ----------------------------------------------------------------------

cts:   $(RUN_DIR)/6_cts.odb
grt:   $(RUN_DIR)/7_grt.odb
route: $(RUN_DIR)/8_route.odb
eco:   $(RUN_DIR)/8_eco.odb
final: $(RUN_DIR)/9_final.gds

$(RUN_DIR)/6_cts.hash: $(RUN_DIR)/5_place.odb FORCE
	$(call input_hash,$(RUN_DIR)/5_place.hash $(CTS_INPUTS))

$(RUN_DIR)/6_cts.odb: $(RUN_DIR)/6_cts.hash
	$(call run_stage,6_cts,flow/cts.tcl)
	$(call run_stage,6_cts_repair,flow/cts_repair.tcl)

$(RUN_DIR)/7_grt.hash: $(RUN_DIR)/6_cts.odb FORCE
	$(call input_hash,$(RUN_DIR)/6_cts.hash $(GRT_INPUTS))

$(RUN_DIR)/7_grt.odb: $(RUN_DIR)/7_grt.hash
	$(call run_stage,7_grt,flow/global_route.tcl)

$(RUN_DIR)/8_route.hash: $(RUN_DIR)/7_grt.odb FORCE
	$(call input_hash,$(RUN_DIR)/7_grt.hash $(DRT_INPUTS))

$(RUN_DIR)/8_route.odb: $(RUN_DIR)/8_route.hash
	$(call run_stage,8_route,flow/detail_route.tcl)

$(RUN_DIR)/8_eco.hash: $(RUN_DIR)/8_route.odb FORCE
	$(call input_hash,$(RUN_DIR)/8_route.hash $(ECO_INPUTS))

$(RUN_DIR)/8_eco.odb: $(RUN_DIR)/8_eco.hash
	$(call run_stage,8_eco,flow/eco.tcl)
	$(call run_stage,8_eco_apply,flow/eco_apply.tcl)

$(RUN_DIR)/9_final.hash: $(RUN_DIR)/8_eco.odb FORCE
	$(call input_hash,$(RUN_DIR)/8_eco.hash $(FINAL_INPUTS) flow/stream_gds.py)

$(RUN_DIR)/9_final.gds: $(RUN_DIR)/9_final.hash
	$(call run_stage,9_final,flow/final.tcl)
	@$(PYTHON_EXE) flow/stream_gds.py $(RUN_DIR)/9_final.def $(RUN_DIR)/9_final.gds \
		> $(LOG_DIR)/9_gds.log 2>&1 || { tail -n 20 $(LOG_DIR)/9_gds.log; exit 1; }

# ----------------------------------------------------------------------
# Reports and checks
# ----------------------------------------------------------------------

report: $(RUN_DIR)/reports/5_place.png

$(RUN_DIR)/report.hash: $(RUN_DIR)/5_place.odb FORCE
	$(call input_hash,$(RUN_DIR)/5_place.hash $(REPORT_INPUTS))

$(RUN_DIR)/reports/5_place.png: $(RUN_DIR)/report.hash
	$(call run_stage,report,flow/report.tcl)
	@$(FLOW_ENV) $(GUI_ENV) $(OPENROAD) -gui flow/picture.tcl > $(LOG_DIR)/picture.log 2>&1
	@sed -n '1,12p' $(RUN_DIR)/reports/5_place_summary.txt

# The final layout at 1,200 pixels for the run records, and a 64-colour
# copy of a few hundred kB for the README
picture-final: $(RUN_DIR)/9_final.gds
	@$(FLOW_ENV) $(GUI_ENV) REPORT_STAGE=9_final PICTURE_WIDTH=1200 \
		$(OPENROAD) -gui flow/picture.tcl > $(LOG_DIR)/picture_final.log 2>&1
	convert $(RUN_DIR)/reports/9_final.png -colors 64 PNG8:$(RUN_DIR)/reports/9_final_small.png
	@ls -l $(RUN_DIR)/reports/9_final.png $(RUN_DIR)/reports/9_final_small.png

CHECK_FLOORPLAN := python3 scripts/check_floorplan.py \
                   --settings flow/settings.tcl \
                   --pins flow/pins/south_order.txt \
                   --chains $(RUN_DIR)/scan_chains.txt

# The sign-off configuration's bump points must lie on the M9 straps
CHECK_BUMPS  = python3 scripts/bump_sources.py --odb $(RUN_DIR)/3_pdn.odb \
               --work $(BUILD)/figures/bumps --check $(SIGNOFF_CONFIG)

check-floorplan: $(RUN_DIR)/5_place.odb
	$(CHECK_FLOORPLAN) --def $(RUN_DIR)/5_place.def

# Global placement is not legal yet, so its keep-outs are only counted
ci-place: $(RUN_DIR)/4_gpl.odb
	$(CHECK_FLOORPLAN) --def $(RUN_DIR)/4_gpl.def --global
	$(CHECK_BUMPS)

flow-clean:
	rm -rf $(RUN_DIR)/[2-9]_* $(RUN_DIR)/report.hash $(RUN_DIR)/reports $(LOG_DIR)/[2-9]_*

FORCE:
