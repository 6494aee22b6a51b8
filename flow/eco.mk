# reordering revision, made on the routed database of the base
ECO_DIR ?= build/eco/flow
ECO_START ?= $(FLOW_DIR)/6_final.odb
ECO_START_SPEF ?= $(FLOW_DIR)/6_final.spef
ECO_THREADS ?= $(ROUTE_THREADS)
ECO_LOG_DIR := $(ECO_DIR)/logs
ECO_REPORTS := $(ECO_DIR)/reports
ECO_OPENROAD := openroad -no_init -threads $(ECO_THREADS) -exit
ECO_SETTINGS := $(ROUTE_SETTINGS) flow/settings/eco.tcl

.PHONY: eco eco-synth eco-place eco-layout eco-vt eco-final eco-gds eco-count eco-scan-check eco-clock-check eco-xcheck eco-src eco-views eco-signoff

eco-synth: $(ECO_DIR)/1_synth.v
eco-place: $(ECO_DIR)/6_eco_place.odb
eco-layout: $(ECO_DIR)/6_eco.odb
eco-vt: $(ECO_DIR)/6_eco_vt.odb
eco-final: $(ECO_DIR)/6_final.odb
eco-gds: $(ECO_DIR)/6_final.gds
eco: eco-synth eco-gds eco-count eco-scan-check

# $(1) stage, $(2) command
define eco_stage
	@mkdir -p $(ECO_LOG_DIR) $(ECO_REPORTS)
	$(TIMED)$(ECO_LOG_DIR)/$(1).time env $(2) > $(ECO_LOG_DIR)/$(1).log 2>&1 || { tail -20 $(ECO_LOG_DIR)/$(1).log; exit 1; }
endef

$(ECO_DIR)/synth.inputs: FORCE | $(LIBS)
	$(call stamp,$(DESIGN_JSON) $(RTL_FILES) eco/rtl.patch $(SYNTH_SETTINGS) flow/scripts/synth.tcl scripts/eco_synth.sh)

$(ECO_DIR)/1_synth.v: $(ECO_DIR)/synth.inputs
	$(call eco_stage,synth,FLOW_REPORTS=$(ECO_REPORTS) scripts/eco_synth.sh $@)

# Both layout targets run the whole ECO script. The placed one stops before detailed routing and times on
# the placement estimate, so that the change can be judged on an unrouted copy of the base.
$(ECO_DIR)/layout.inputs: $(ECO_START) FORCE
	$(call stamp,$< $(wildcard $(ECO_START_SPEF)) $(ECO_SETTINGS) flow/scripts/load.tcl $(FLOW_SDC) \
	  $(addprefix flow/scripts/,eco_layout.tcl route_passes.tcl route_pass.tcl route_check.tcl))

$(ECO_DIR)/6_eco_place.odb: $(ECO_DIR)/layout.inputs | $(LIBS)
	$(call eco_stage,eco_place,FLOW_INPUT=$(ECO_START) FLOW_SPEF=$(wildcard $(ECO_START_SPEF)) FLOW_OUTPUT=$@ \
	  FLOW_REPORTS=$(ECO_REPORTS) ECO_DETAILED_ROUTE=0 $(ECO_OPENROAD) flow/scripts/eco_layout.tcl)
	@cat $(ECO_REPORTS)/eco_layout.txt

$(ECO_DIR)/6_eco.odb: $(ECO_DIR)/layout.inputs | $(LIBS)
	$(call eco_stage,eco_layout,FLOW_INPUT=$(ECO_START) FLOW_SPEF=$(ECO_START_SPEF) FLOW_OUTPUT=$@ \
	  FLOW_REPORTS=$(ECO_REPORTS) $(ECO_OPENROAD) flow/scripts/eco_layout.tcl)
	@cat $(ECO_REPORTS)/eco_layout.txt

# setup after the change, mended on the routed database by Vt swaps on extracted wires
$(ECO_DIR)/vt.inputs: $(ECO_DIR)/6_eco.odb FORCE
	$(call stamp,$< $(ECO_REPORTS)/eco_layout_cells.txt $(ROUTE_SETTINGS) flow/settings/eco.tcl flow/settings/eco_vt.tcl \
	  flow/scripts/load.tcl $(FLOW_SDC) flow/scripts/eco_vt.tcl)

$(ECO_DIR)/6_eco_vt.odb: $(ECO_DIR)/vt.inputs | $(LIBS)
	$(call eco_stage,eco_vt,FLOW_INPUT=$(ECO_DIR)/6_eco.odb FLOW_OUTPUT=$@ FLOW_REPORTS=$(ECO_REPORTS) \
	  ECO_CELLS=$(ECO_REPORTS)/eco_layout_cells.txt ECO_VT_SPEF=$(ECO_DIR)/6_eco_vt_start.spef \
	  $(ECO_OPENROAD) flow/scripts/eco_vt.tcl)
	@sed -n '/^Startpoint/q;p' $(ECO_REPORTS)/eco_vt.txt

$(ECO_DIR)/final.inputs: $(ECO_DIR)/6_eco_vt.odb FORCE
	$(call stamp,$< $(ROUTE_SETTINGS) flow/scripts/load.tcl $(FLOW_SDC) flow/scripts/final.tcl)

$(ECO_DIR)/6_final.odb: $(ECO_DIR)/final.inputs | $(LIBS)
	$(call eco_stage,final,FLOW_INPUT=$(ECO_DIR)/6_eco_vt.odb FLOW_DEF=$(ECO_DIR)/6_final.def FLOW_NETLIST=$(ECO_DIR)/6_final.v \
	  FLOW_SPEF=$(ECO_DIR)/6_final.spef FLOW_OUTPUT=$@ FLOW_REPORTS=$(ECO_REPORTS) $(ECO_OPENROAD) flow/scripts/final.tcl)

# the technology file finds its LEFs from the folder of the DEF
$(ECO_DIR)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	$(KLAYOUT_PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(GDS_LEFS) --reference-dir $(ECO_DIR)

$(ECO_DIR)/6_final.gds: $(ECO_DIR)/6_final.odb $(ECO_DIR)/klayout.lyt
	$(call eco_stage,gds,GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=mrigal_slc -rd in_def=$(ECO_DIR)/6_final.def \
	  -rd in_files="$(GDS_CELLS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(ECO_DIR)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py)

# cells added, removed, resized or moved against the base, at most 400, and new flops on clock nets of the base
eco-count: $(ECO_DIR)/6_final.odb
	@mkdir -p $(ECO_REPORTS)
	ECO_START=$(ECO_START) ECO_RESULT=$< $(ECO_OPENROAD) scripts/eco_count.tcl > $(ECO_REPORTS)/eco_count.txt 2>&1; \
	  status=$$?; grep -v '^OpenROAD\|^Features\|^This program\|^Components\|^rerouted' $(ECO_REPORTS)/eco_count.txt; exit $$status

eco-scan-check: $(ECO_DIR)/6_final.odb | $(LIBS)
	NUM_THREADS=$(ECO_THREADS) scripts/scan_check.sh $< $(ECO_DIR)/scan

# cfg_clk against clk on the revision's extracted wires
eco-clock-check: $(ECO_DIR)/6_final.odb | $(LIBS)
	CHECK_INPUT=$< CHECK_SPEF=$(ECO_DIR)/6_final.spef CHECK_REPORT=$(ECO_REPORTS)/clock_check.txt \
	  $(ECO_OPENROAD) scripts/clock_check.tcl

# four-state simulation after reset on the revision's RTL. The patched hold match takes identifier bits 12:9
# of each record by continuous assigns, since Icarus Verilog 13 does not elaborate a part-select of an element
# of a packed array picked by a loop variable (runs/eco-02, runs/eco-03).
eco-xcheck: eco-src
	$(MAKE) xcheck XCHECK_BUILD=build/eco/xcheck XCHECK_RTL=build/eco/src/rtl

# patched copy of the RTL and testbench that design_eco.json names
eco-src:
	scripts/eco_src.sh

eco-views: $(ECO_DIR)/6_final.gds
	$(MAKE) $(KEEP_BASE) views views-check VIEWS_FLOW=$(ECO_DIR) VIEWS_NAME=mrigal_slc_eco VIEWS_CHECK_CONFIG=signoff/mrigal_slc_eco.toml

# sign-off of the revision and the project's checks on its layout
# the sign-off command and the checks run side by side, since the checks read only the layout
eco-signoff: $(ECO_DIR)/1_synth.v $(ECO_DIR)/6_final.gds eco-src
	$(TIMED)build/signoff_mrigal_slc_eco.time signoff run signoff/mrigal_slc_eco.toml --record > build/signoff_mrigal_slc_eco.log 2>&1 & run=$$!; \
	status=0; \
	$(MAKE) $(KEEP_BASE) eco-count eco-scan-check eco-clock-check eco-xcheck || status=1; \
	$(MAKE) $(KEEP_BASE) eco-macro-supply-check || status=1; \
	$(MAKE) $(KEEP_BASE) flow-check vt-check CHECK_INPUT=$(ECO_DIR)/6_final.odb CHECK_PREREPAIR=$(FLOW_REPORTS)/place_prerepair_area.txt || status=1; \
	$(MAKE) $(KEEP_BASE) eco-views || status=1; \
	wait $$run || status=1; cat build/signoff_mrigal_slc_eco.log; \
	exit $$status
