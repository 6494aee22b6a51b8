NUM_THREADS ?= 4
PYTHON ?= python3
DESIGN_JSON ?= design.json
FLOW_DIR := build/flow
LOG_DIR := $(FLOW_DIR)/logs

export FLOW_SETTINGS := flow/settings.tcl
export FLOW_LIB_DIR := $(FLOW_DIR)/lib
export FLOW_REPORTS := $(FLOW_DIR)/reports
export FLOW_SDC := constraints/func.sdc

design_key = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)")).get("$(1)") or []))')
export RTL_FILES := $(call design_key,files)
export RTL_INC := $(call design_key,inc)

OPENROAD := openroad -no_init -threads $(NUM_THREADS) -exit
YOSYS := yosys

.DELETE_ON_ERROR:
.PHONY: synth floorplan pdn place flow-check vt-check early image proof ci clean-flow FORCE

synth: $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_floorplan.odb
pdn: $(FLOW_DIR)/3_pdn.odb
place: $(FLOW_DIR)/4_place.odb

# run-time copies of the slow and fast Liberty, uncompressed for ABC
# (RVT only for the sequential cells, which hold the RTL's clock gates)
LIB_SOURCES := $(foreach corner,SS FF, \
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_LVT_$(corner)_nldm_2*.lib*) \
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SLVT_$(corner)_nldm_2*.lib*) \
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_$(corner)_nldm_2*.lib))
LIBS := $(patsubst %.gz,%,$(addprefix $(FLOW_LIB_DIR)/,$(notdir $(LIB_SOURCES))))

$(FLOW_LIB_DIR)/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

$(FLOW_LIB_DIR)/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib
	@mkdir -p $(@D)
	cp $< $@

# A stage reruns when the content of its inputs changes: each stamp holds their hashes and is
# rewritten only when one of them differs.
define stamp
	@mkdir -p $(@D) $(LOG_DIR) $(FLOW_REPORTS)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(1) stage, $(2) command
define run_stage
	$(2) > $(LOG_DIR)/$(1).log 2>&1 || { tail -20 $(LOG_DIR)/$(1).log; exit 1; }
	@grep -h . $(FLOW_REPORTS)/$(1)_summary.txt 2>/dev/null || true
endef

COMMON_SCRIPTS := $(FLOW_SETTINGS) flow/scripts/load.tcl

$(FLOW_DIR)/synth.inputs: FORCE | $(LIBS)
	$(call stamp,$(DESIGN_JSON) $(RTL_FILES) $(FLOW_SETTINGS) flow/scripts/synth.tcl)

$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/synth.inputs
	$(call run_stage,synth,FLOW_OUTPUT=$@ $(YOSYS) -c flow/scripts/synth.tcl)

$(FLOW_DIR)/floorplan.inputs: $(FLOW_DIR)/1_synth.v FORCE
	$(call stamp,$< $(COMMON_SCRIPTS) $(FLOW_SDC) $(addprefix flow/scripts/,floorplan.tcl scan_swap.tcl macros.tcl pins.tcl regions.tcl))

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/floorplan.inputs
	$(call run_stage,floorplan,FLOW_INPUT=$(FLOW_DIR)/1_synth.v FLOW_OUTPUT=$@ $(OPENROAD) flow/scripts/floorplan.tcl)

$(FLOW_DIR)/pdn.inputs: $(FLOW_DIR)/2_floorplan.odb FORCE
	$(call stamp,$< $(COMMON_SCRIPTS) flow/scripts/pdn.tcl)

$(FLOW_DIR)/3_pdn.odb: $(FLOW_DIR)/pdn.inputs
	$(call run_stage,pdn,FLOW_INPUT=$(FLOW_DIR)/2_floorplan.odb FLOW_OUTPUT=$@ $(OPENROAD) flow/scripts/pdn.tcl)

$(FLOW_DIR)/place.inputs: $(FLOW_DIR)/3_pdn.odb FORCE
	$(call stamp,$< $(COMMON_SCRIPTS) $(FLOW_SDC) $(addprefix flow/scripts/,place.tcl scan_stitch.tcl))

$(FLOW_DIR)/4_place.odb: $(FLOW_DIR)/place.inputs
	$(call run_stage,place,FLOW_INPUT=$(FLOW_DIR)/3_pdn.odb FLOW_OUTPUT=$@ $(OPENROAD) flow/scripts/place.tcl)

# floorplan and scan targets on the placed database
CHECK_INPUT ?= $(FLOW_DIR)/4_place.odb
flow-check: $(CHECK_INPUT)
	CHECK_INPUT=$(CHECK_INPUT) $(OPENROAD) scripts/flow_check.tcl

vt-check: $(CHECK_INPUT)
	CHECK_INPUT=$(CHECK_INPUT) $(OPENROAD) scripts/vt_mix.tcl

image: $(FLOW_DIR)/4_place.odb
	FLOW_INPUT=$< QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/scripts/image.tcl

early: $(FLOW_DIR)/4_place.odb
	signoff run signoff/mrigal_slc.toml --early $<

# restructuring proof of the RTL against the tagged reference
proof:
	scripts/restructure_proof.sh reference rtl

ci:
	signoff run signoff/mrigal_slc.toml --only lock,design,bench,mutants
	$(MAKE) place flow-check early

clean-flow:
	rm -rf $(FLOW_DIR)

-include models/model.mk
