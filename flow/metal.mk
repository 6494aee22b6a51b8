# access-error fix in metal alone, on the spares of the base's routed database
METAL_DIR ?= build/metal/flow
METAL_START ?= $(FLOW_DIR)/6_final.odb
METAL_START_SPEF ?= $(FLOW_DIR)/6_final.spef
METAL_START_NETLIST ?= $(FLOW_DIR)/6_final.v
METAL_THREADS ?= $(ROUTE_THREADS)
METAL_LOG_DIR := $(METAL_DIR)/logs
METAL_REPORTS := $(METAL_DIR)/reports
METAL_OPENROAD := openroad -no_init -threads $(METAL_THREADS) -exit
METAL_SRC := build/metal/src
# join point of the planner, by its rank (0 is the one with the fewest spares)
METAL_ECO_CHOICE ?= 0

.PHONY: metal-synth metal-plan metal-layout metal-final metal-gds metal-count metal-scan-check metal-clock-check metal-xcheck \
  metal-src metal-views metal-signoff

metal-synth: $(METAL_DIR)/1_synth.v
metal-plan: $(METAL_DIR)/plan.txt
metal-layout: $(METAL_DIR)/6_metal.odb
metal-final: $(METAL_DIR)/6_final.odb
metal-gds: $(METAL_DIR)/6_final.gds

# $(1) stage, $(2) command
define metal_stage
	@mkdir -p $(METAL_LOG_DIR) $(METAL_REPORTS)
	$(TIMED)$(METAL_LOG_DIR)/$(1).time env $(2) > $(METAL_LOG_DIR)/$(1).log 2>&1 || { tail -20 $(METAL_LOG_DIR)/$(1).log; exit 1; }
endef

$(METAL_DIR)/synth.inputs: FORCE | $(LIBS)
	$(call stamp,$(DESIGN_JSON) $(RTL_FILES) eco/metal/rtl.patch $(SYNTH_SETTINGS) flow/scripts/synth.tcl scripts/eco_synth.sh)

$(METAL_DIR)/1_synth.v: $(METAL_DIR)/synth.inputs
	$(call metal_stage,synth,FLOW_REPORTS=$(METAL_REPORTS) scripts/eco_synth.sh $@ eco/metal/rtl.patch \
	  'u_axi_slave\.axi_[br]resp\[1\]_reg ' 2)

# the change mapped onto spare kinds and proved against the patched netlist
$(METAL_DIR)/plan.inputs: $(METAL_START) $(METAL_DIR)/1_synth.v FORCE
	@mkdir -p $(@D)
	@echo $(METAL_ECO_CHOICE) > $(METAL_DIR)/choice.new
	@if cmp -s $(METAL_DIR)/choice.new $(METAL_DIR)/choice; then rm $(METAL_DIR)/choice.new; else mv $(METAL_DIR)/choice.new $(METAL_DIR)/choice; fi
	$(call stamp,$(METAL_START_NETLIST) $(METAL_DIR)/1_synth.v $(METAL_DIR)/choice eco/metal/mapping.txt scripts/metal_eco_plan.py)

$(METAL_DIR)/plan.txt: $(METAL_DIR)/plan.inputs | $(LIBS)
	$(call metal_stage,plan,$(PYTHON) scripts/metal_eco_plan.py --base $(METAL_START_NETLIST) --patched $(METAL_DIR)/1_synth.v \
	  --liberty '$(FLOW_LIB_DIR)/*_SS_*.lib' --mapping eco/metal/mapping.txt --choice $(METAL_ECO_CHOICE) \
	  --output $@ --report $(METAL_REPORTS)/plan.txt)
	@cat $(METAL_REPORTS)/plan.txt

$(METAL_DIR)/layout.inputs: $(METAL_DIR)/plan.txt FORCE
	$(call stamp,$< $(METAL_START) $(METAL_START_SPEF) $(ROUTE_SETTINGS) flow/settings/metal_eco.tcl flow/scripts/load.tcl \
	  $(FLOW_SDC) $(addprefix flow/scripts/,metal_eco.tcl route_passes.tcl route_pass.tcl route_check.tcl))

$(METAL_DIR)/6_metal.odb: $(METAL_DIR)/layout.inputs | $(LIBS)
	$(call metal_stage,metal_eco,FLOW_INPUT=$(METAL_START) FLOW_SPEF=$(METAL_START_SPEF) FLOW_OUTPUT=$@ \
	  FLOW_REPORTS=$(METAL_REPORTS) METAL_ECO_PLAN=$(METAL_DIR)/plan.txt $(METAL_OPENROAD) flow/scripts/metal_eco.tcl)
	@cat $(METAL_REPORTS)/metal_eco.txt

$(METAL_DIR)/final.inputs: $(METAL_DIR)/6_metal.odb FORCE
	$(call stamp,$< $(ROUTE_SETTINGS) flow/scripts/load.tcl $(FLOW_SDC) flow/scripts/final.tcl)

$(METAL_DIR)/6_final.odb: $(METAL_DIR)/final.inputs | $(LIBS)
	$(call metal_stage,final,FLOW_INPUT=$(METAL_DIR)/6_metal.odb FLOW_DEF=$(METAL_DIR)/6_final.def \
	  FLOW_NETLIST=$(METAL_DIR)/6_final.v FLOW_SPEF=$(METAL_DIR)/6_final.spef FLOW_OUTPUT=$@ FLOW_REPORTS=$(METAL_REPORTS) \
	  $(METAL_OPENROAD) flow/scripts/final.tcl)
	@sed -n '1,4p' $(METAL_REPORTS)/final_timing.txt

# the technology file finds its LEFs from the folder of the DEF
$(METAL_DIR)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	$(KLAYOUT_PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(GDS_LEFS) --reference-dir $(METAL_DIR)

$(METAL_DIR)/6_final.gds: $(METAL_DIR)/6_final.odb $(METAL_DIR)/klayout.lyt
	$(call metal_stage,gds,GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=mrigal_slc -rd in_def=$(METAL_DIR)/6_final.def \
	  -rd in_files="$(GDS_CELLS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(METAL_DIR)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py)

# no cell changed against the base, and only the fix's own nets routed again
metal-count: $(METAL_DIR)/6_final.odb
	@mkdir -p $(METAL_REPORTS)
	ECO_LIMIT=0 ECO_START=$(METAL_START) ECO_RESULT=$< $(METAL_OPENROAD) scripts/eco_count.tcl > $(METAL_REPORTS)/eco_count.txt 2>&1; \
	  status=$$?; grep -v '^OpenROAD\|^Features\|^This program\|^Components\|^rerouted' $(METAL_REPORTS)/eco_count.txt; exit $$status

metal-scan-check: $(METAL_DIR)/6_final.odb | $(LIBS)
	NUM_THREADS=$(METAL_THREADS) scripts/scan_check.sh $< $(METAL_DIR)/scan

metal-clock-check: $(METAL_DIR)/6_final.odb | $(LIBS)
	CHECK_INPUT=$< CHECK_SPEF=$(METAL_DIR)/6_final.spef CHECK_REPORT=$(METAL_REPORTS)/clock_check.txt \
	  $(METAL_OPENROAD) scripts/clock_check.tcl

# four-state simulation after reset on the fix's RTL
metal-xcheck: metal-src
	$(MAKE) xcheck XCHECK_BUILD=build/metal/xcheck XCHECK_RTL=$(METAL_SRC)/rtl

# patched copy of the RTL and testbench that design_metal_eco.json names
metal-src:
	ECO_PATCHES=eco/metal ECO_SRC=$(METAL_SRC) scripts/eco_src.sh

metal-views: $(METAL_DIR)/6_final.gds
	$(MAKE) $(KEEP_BASE) views views-check VIEWS_FLOW=$(METAL_DIR) VIEWS_NAME=mrigal_slc_metal_eco \
	  VIEWS_CHECK_CONFIG=signoff/mrigal_slc_metal_eco.toml

# sign-off of the fix and the project's checks on its layout
metal-signoff: $(METAL_DIR)/1_synth.v $(METAL_DIR)/6_final.gds metal-src
	$(TIMED)build/signoff_mrigal_slc_metal_eco.time signoff run signoff/mrigal_slc_metal_eco.toml --record \
	  > build/signoff_mrigal_slc_metal_eco.log 2>&1 & run=$$!; \
	status=0; \
	$(MAKE) $(KEEP_BASE) metal-count metal-scan-check metal-clock-check metal-xcheck || status=1; \
	$(MAKE) $(KEEP_BASE) flow-check vt-check CHECK_INPUT=$(METAL_DIR)/6_final.odb CHECK_PREREPAIR=$(FLOW_REPORTS)/place_prerepair_area.txt || status=1; \
	$(MAKE) $(KEEP_BASE) base-digest-check DIGEST_INPUT=$(METAL_DIR)/6_final.odb DIGEST_LIST=$(METAL_REPORTS)/base_instances.txt || status=1; \
	$(MAKE) $(KEEP_BASE) metal-macro-supply-check || status=1; \
	$(MAKE) $(KEEP_BASE) metal-views || status=1; \
	wait $$run || status=1; cat build/signoff_mrigal_slc_metal_eco.log; \
	exit $$status
