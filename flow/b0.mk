# ======================================================================
# b0.mk
# Stepping B0 metal-only change on A0's final database
# ======================================================================

B0_RUN_DIR        := $(BUILD)/$(DESIGN)_b0
B0_LOG_DIR        := $(B0_RUN_DIR)/logs
B0_NETLIST        := $(B0_RUN_DIR)/synth/$(DESIGN).synth.v
A0_RUN_DIR        ?= $(RUN_DIR)
A0_DATABASE       ?= $(A0_RUN_DIR)/9_final.odb
B0_SPARE_LIST     := runs/b0-spare-cells.txt

B0_ENV            := RUN_DIR=$(B0_RUN_DIR) FLOW_SDC=$(FLOW_SDC) THREADS=$(THREADS) \
                     ROUTE_THREADS=$(ROUTE_THREADS) A0_DATABASE=$(A0_DATABASE) B0_NETLIST=$(B0_NETLIST)

B0_CONNECT_INPUTS := $(ROUTE_COMMON) flow/b0_eco.tcl flow/b0_compare.py
B0_ROUTE_INPUTS   := $(ROUTE_COMMON) flow/b0_hold.py flow/b0_guide.tcl flow/b0_route.tcl flow/b0_database.tcl

.PHONY: b0-synth b0-connect b0-eco b0-final b0-spares b0-spare-list b0-signoff b0-signoff-steps

define b0_stage
	@mkdir -p $(B0_LOG_DIR)
	@echo "running $(1)"
	@$(B0_ENV) $(2) /usr/bin/time -v -o $(B0_LOG_DIR)/$(1).time \
		$(OPENROAD) $(3) > $(B0_LOG_DIR)/$(1).log 2>&1 \
		|| { tail -n 30 $(B0_LOG_DIR)/$(1).log | cut -c1-300; exit 1; }
	@grep -E "Elapsed|Maximum resident" $(B0_LOG_DIR)/$(1).time | sed 's/^\s*/  /'
endef

# ----------------------------------------------------------------------
# Patched synthesis
# ----------------------------------------------------------------------

# The reference for the cone proofs and for equiv. The patched tree is
# synthesized with A0's script, so registers keep A0's names.
b0-synth: $(B0_NETLIST)

$(B0_RUN_DIR)/1_synth.hash: $(B0_DIR)/tree.done FORCE
	$(call input_hash,$(sort $(wildcard $(B0_TREE)/rtl/*.sv)) flow/synth.tcl $(sort $(wildcard flow/cells/*)),LANES=$(LANES) SYNTH_VT=$(SYNTH_VT))

$(B0_NETLIST): $(B0_RUN_DIR)/1_synth.hash
	@mkdir -p $(@D) $(B0_LOG_DIR)
	RTL_DIR=$(B0_TREE)/rtl SYNTH_OUT=$(@D) /usr/bin/time -v -o $(B0_LOG_DIR)/1_synth.time \
		yosys -q -l $(B0_LOG_DIR)/1_synth.log -c flow/synth.tcl

# ----------------------------------------------------------------------
# Connections and incremental route
# ----------------------------------------------------------------------

# Connections and their proof only, on any A0 database from global
# placement on (A0_DATABASE=...), in its own BUILD folder
b0-connect: $(B0_NETLIST)
	$(call b0_stage,8_connect,,flow/b0_eco.tcl)
	@grep -E "spare and tie cells|touched nets|b0_compare: (PASS|FAIL)" $(B0_LOG_DIR)/8_connect.log

b0-eco: $(B0_RUN_DIR)/8_eco.odb

$(B0_RUN_DIR)/8_connect.hash: $(A0_RUN_DIR)/9_final.gds $(B0_NETLIST) FORCE
	$(call input_hash,$(A0_DATABASE) $(B0_NETLIST) $(B0_CONNECT_INPUTS))

$(B0_RUN_DIR)/8_connect.def: $(B0_RUN_DIR)/8_connect.hash
	$(call b0_stage,8_connect,,flow/b0_eco.tcl)
	@grep -E "spare and tie cells|touched nets|b0_compare: (PASS|FAIL)" $(B0_LOG_DIR)/8_connect.log

$(B0_RUN_DIR)/8_eco.hash: $(B0_RUN_DIR)/8_connect.def FORCE
	$(call input_hash,$(B0_RUN_DIR)/8_connect.hash $(B0_ROUTE_INPUTS))

# The touched nets are routed in rounds, one strip of the die each. A
# round's nets get guides on the whole design, and are then routed in a
# copy cut to them where every other net is held as special wiring. A held
# net that blocks a new wire joins the round's nets for its next pass, and
# the round's wiring is spliced into the design for the next round.
B0_ROUTE_DIR    := $(B0_RUN_DIR)/route
B0_ROUTE_ROUNDS := 4
B0_HOLD         := python3 flow/b0_hold.py
B0_LEFS         := --tech-lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
                   --macro-lef $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,fakeram_256x128.lef fakeram7_64x28.lef)

$(B0_RUN_DIR)/8_eco.odb: $(B0_RUN_DIR)/8_eco.hash
	@rm -rf $(B0_ROUTE_DIR) && mkdir -p $(B0_ROUTE_DIR) $(B0_LOG_DIR)
	$(B0_HOLD) rounds --design $(B0_RUN_DIR)/8_connect.def --touched $(B0_RUN_DIR)/8_connect_touched.txt \
		--count $(B0_ROUTE_ROUNDS) --out $(B0_ROUTE_DIR)
	cp $(B0_RUN_DIR)/8_connect.def $(B0_ROUTE_DIR)/design_0.def
	@for round in $$(seq 0 $$(($(B0_ROUTE_ROUNDS) - 1))); do \
	  folder=$(B0_ROUTE_DIR)/round_$$round; \
	  if [ ! -s $$folder/touched.txt ]; then \
	    cp $(B0_ROUTE_DIR)/design_$$round.def $(B0_ROUTE_DIR)/design_$$((round + 1)).def; : > $$folder/routed_touched.txt; continue; \
	  fi; \
	  for pass in 1 2 3; do \
	    $(B0_HOLD) held --design $(B0_ROUTE_DIR)/design_$$round.def --touched $$folder/touched.txt \
	      $(B0_LEFS) --out $$folder/held.def || exit 1; \
	    $(B0_HOLD) unwired --design $(B0_ROUTE_DIR)/design_$$round.def --touched $$folder/touched.txt \
	      --out $$folder/unwired.def || exit 1; \
	    $(B0_ENV) RUN_DIR=$$folder $(OPENROAD) flow/b0_guide.tcl > $(B0_LOG_DIR)/8_guide_$$round.log 2>&1 \
	      || { tail -n 30 $(B0_LOG_DIR)/8_guide_$$round.log | cut -c1-300; exit 1; }; \
	    echo "running 8_route round $$round pass $$pass"; \
	    $(B0_ENV) RUN_DIR=$$folder /usr/bin/time -v -o $(B0_LOG_DIR)/8_route_$$round.time \
	      $(OPENROAD) flow/b0_route.tcl > $(B0_LOG_DIR)/8_route_$$round.log 2>&1 \
	      || { tail -n 30 $(B0_LOG_DIR)/8_route_$$round.log | cut -c1-300; exit 1; }; \
	    grep -E "incremental route:|route attempt" $(B0_LOG_DIR)/8_route_$$round.log; \
	    grep -E "Elapsed|Maximum resident" $(B0_LOG_DIR)/8_route_$$round.time | sed 's/^\s*/  /'; \
	    [ -s $$folder/blocking.txt ] && [ $$pass -lt 3 ] || break; \
	    cat $$folder/blocking.txt >> $$folder/touched.txt; rm -f $$folder/routed.def; \
	  done; \
	  [ -f $$folder/routed.def ] || { echo "8_route round $$round: no routed design"; exit 1; }; \
	  $(B0_HOLD) splice --design $(B0_ROUTE_DIR)/design_$$round.def --routed $$folder/routed.def \
	    --touched $$folder/routed_touched.txt --out $(B0_ROUTE_DIR)/design_$$((round + 1)).def || exit 1; \
	done
	cp $(B0_ROUTE_DIR)/design_$(B0_ROUTE_ROUNDS).def $(B0_RUN_DIR)/8_eco.def
	cat $(B0_ROUTE_DIR)/round_*/routed_touched.txt > $(B0_RUN_DIR)/8_eco_touched.txt
	$(call b0_stage,8_eco,,flow/b0_database.tcl)

# ----------------------------------------------------------------------
# Final database, GDS and netlist
# ----------------------------------------------------------------------

# A0's final stage runs unchanged in the B0 folder, whose 8_eco.odb is
# the incrementally routed database. The new wires must keep the clock
# trunks' rule spacing, which the held copy stands in for by wider wires.
b0-final: $(B0_RUN_DIR)/9_final.gds

$(B0_RUN_DIR)/9_final.hash: $(B0_RUN_DIR)/8_eco.odb FORCE
	$(call input_hash,$(B0_RUN_DIR)/8_eco.hash $(FINAL_INPUTS) flow/stream_gds.py)

$(B0_RUN_DIR)/9_final.gds: $(B0_RUN_DIR)/9_final.hash
	$(call b0_stage,9_final,,flow/final.tcl)
	@$(PYTHON_EXE) flow/stream_gds.py $(B0_RUN_DIR)/9_final.def $(B0_RUN_DIR)/9_final.gds \
		> $(B0_LOG_DIR)/9_gds.log 2>&1 || { tail -n 20 $(B0_LOG_DIR)/9_gds.log; exit 1; }
	@python3 flow/b0_compare.py wires --before $(A0_RUN_DIR)/9_final.def --after $(B0_RUN_DIR)/9_final.def \
		--changes $(B0_RUN_DIR)/8_eco_touched.txt > $(B0_LOG_DIR)/9_wires.log 2>&1 \
		|| { tail -n 20 $(B0_LOG_DIR)/9_wires.log; exit 1; }
	@head -n 20 $(B0_LOG_DIR)/9_wires.log
	@$(B0_HOLD) spacing --design $(B0_RUN_DIR)/9_final.def --touched $(B0_RUN_DIR)/8_eco_touched.txt \
		$(B0_LEFS) > $(B0_LOG_DIR)/9_spacing.log 2>&1 || { head -n 20 $(B0_LOG_DIR)/9_spacing.log; exit 1; }
	@cat $(B0_LOG_DIR)/9_spacing.log

# ----------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------

# Fails when a change takes more than 30 cells
b0-spares: $(B0_RUN_DIR)/9_final.gds
	python3 scripts/spare_count.py $(B0_RUN_DIR)/9_final.odb

# The list of spare cells used and left is committed with its generator
b0-spare-list: $(B0_RUN_DIR)/9_final.gds
	python3 scripts/spare_list.py $(B0_RUN_DIR)/9_final.odb --out $(B0_SPARE_LIST)

# ----------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------

# Every step runs even after a failure, as in A0's sign-off. B0 keeps
# A0's grid and scan chains, so the bump check reads A0's grid and the
# shift check A0's chain list.
B0_CHECK_DIR := $(BUILD)/checks_b0

b0-signoff: $(B0_RUN_DIR)/9_final.gds
	@$(MAKE) --no-print-directory b0-signoff-steps

# The steps alone, without B0's stages as prerequisites. make signoff runs
# them beside A0's own scripts, whose make would otherwise rewrite the
# same stage hash files at the same time.
b0-signoff-steps:
	@failed=""; \
	python3 scripts/bump_sources.py --odb $(RUN_DIR)/3_pdn.odb --work $(BUILD)/figures/bumps_b0 \
		--check $(B0_CONFIG) || failed="$$failed bump-sources"; \
	signoff run $(B0_CONFIG) -D tree=$(B0_TREE) -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) \
		--out $(BUILD)/signoff/oilbird_rsv_b0 || failed="$$failed signoff"; \
	python3 scripts/scan_shift_sim.py --odb $(B0_RUN_DIR)/9_final.odb --chains $(RUN_DIR)/scan_chains.txt \
		--models $(MACRO_MODELS) --out $(B0_CHECK_DIR)/scan_shift --threads $(THREADS) || failed="$$failed scan-shift"; \
	python3 scripts/xprop_check.py --netlist $(B0_NETLIST) --models $(MACRO_MODELS) \
		--out $(B0_CHECK_DIR)/xprop || failed="$$failed xprop"; \
	python3 scripts/design_figures.py --run-dir $(B0_RUN_DIR) --stage 9_final --chains $(RUN_DIR)/scan_chains.txt \
		--work $(BUILD)/figures_b0 --threads $(FIGURES_THREADS) || failed="$$failed figures"; \
	python3 scripts/spare_count.py $(B0_RUN_DIR)/9_final.odb || failed="$$failed spare-count"; \
	if [ -n "$$failed" ]; then echo "b0-signoff: failed:$$failed"; exit 1; fi; \
	echo "b0-signoff: all steps passed"
