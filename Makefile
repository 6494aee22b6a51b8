NUM_THREADS ?= 10
PYTHON ?= python3
DESIGN_JSON ?= design.json
FLOW_DIR ?= build/flow
LOG_DIR := $(FLOW_DIR)/logs

export FLOW_SETTINGS := flow/settings.tcl
export FLOW_LIB_DIR := $(FLOW_DIR)/lib
export FLOW_REPORTS := $(FLOW_DIR)/reports
export FLOW_SDC := constraints/func.sdc

design_key = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)")).get("$(1)") or []))')
export RTL_FILES := $(call design_key,files)
export RTL_INC := $(call design_key,inc)

OPENROAD := openroad -no_init -threads $(NUM_THREADS) -exit
TIMED := /usr/bin/time -f '%e s, %M kB peak' -o 
YOSYS := yosys

.DELETE_ON_ERROR:
.PHONY: route-eco-count route-pass-test drc-markers-test ir-estimate synth floorplan pdn place cts-tree cts cts-hold grt route route-repair route-eco final gds flow-check vt-check clock-check scan-check xcheck early image proof signoff release ci clean-flow FORCE

synth: $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_floorplan.odb
pdn: $(FLOW_DIR)/3_pdn.odb
place: $(FLOW_DIR)/4_place.odb
cts-tree: $(FLOW_DIR)/5_1_cts.odb
cts: $(FLOW_DIR)/5_2_cts.odb
cts-hold: $(FLOW_DIR)/5_cts.odb
grt: $(FLOW_DIR)/6_grt.odb
route: $(FLOW_DIR)/6_route.odb
route-repair: $(FLOW_DIR)/6_route_repair.odb
route-eco: $(FLOW_DIR)/6_route_eco.odb
final: $(FLOW_DIR)/6_final.odb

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

# $(1) stage, $(2) command; the stage's time and peak memory go beside its log
define run_stage
	$(TIMED)$(LOG_DIR)/$(1).time env $(2) > $(LOG_DIR)/$(1).log 2>&1 || { tail -20 $(LOG_DIR)/$(1).log; exit 1; }
	@grep -h . $(FLOW_REPORTS)/$(1)_summary.txt 2>/dev/null || true
endef

# each stage is stamped with the settings of the stages up to its own
settings = $(FLOW_SETTINGS) $(foreach stage,common $(1),flow/settings/$(stage).tcl)
SYNTH_SETTINGS := $(call settings,synth)
FLOORPLAN_SETTINGS := $(call settings,synth floorplan)
PDN_SETTINGS := $(call settings,synth floorplan pdn)
PLACE_SETTINGS := $(call settings,synth floorplan pdn place)
CTS_SETTINGS := $(call settings,synth floorplan pdn place cts)
HOLD_SETTINGS := $(call settings,synth floorplan pdn place cts hold)
ROUTE_SETTINGS := $(call settings,synth floorplan pdn place cts hold route)

$(FLOW_DIR)/synth.inputs: FORCE | $(LIBS)
	$(call stamp,$(DESIGN_JSON) $(RTL_FILES) $(SYNTH_SETTINGS) flow/scripts/synth.tcl)

$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/synth.inputs
	$(call run_stage,synth,FLOW_OUTPUT=$@ $(YOSYS) -c flow/scripts/synth.tcl)

$(FLOW_DIR)/floorplan.inputs: $(FLOW_DIR)/1_synth.v FORCE
	$(call stamp,$< $(FLOORPLAN_SETTINGS) flow/scripts/load.tcl $(FLOW_SDC) $(addprefix flow/scripts/,floorplan.tcl scan_swap.tcl macros.tcl pins.tcl regions.tcl))

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/floorplan.inputs
	$(call run_stage,floorplan,FLOW_INPUT=$(FLOW_DIR)/1_synth.v FLOW_OUTPUT=$@ $(OPENROAD) flow/scripts/floorplan.tcl)

$(FLOW_DIR)/pdn.inputs: $(FLOW_DIR)/2_floorplan.odb FORCE
	$(call stamp,$< $(PDN_SETTINGS) flow/scripts/load.tcl flow/scripts/pdn.tcl)

$(FLOW_DIR)/3_pdn.odb: $(FLOW_DIR)/pdn.inputs
	$(call run_stage,pdn,FLOW_INPUT=$(FLOW_DIR)/2_floorplan.odb FLOW_OUTPUT=$@ $(OPENROAD) flow/scripts/pdn.tcl)

$(FLOW_DIR)/place.inputs: $(FLOW_DIR)/3_pdn.odb FORCE
	$(call stamp,$< $(PLACE_SETTINGS) flow/scripts/load.tcl $(FLOW_SDC) $(addprefix flow/scripts/,place.tcl scan_stitch.tcl spares.tcl))

$(FLOW_DIR)/4_place.odb: $(FLOW_DIR)/place.inputs
	$(call run_stage,place,FLOW_INPUT=$(FLOW_DIR)/3_pdn.odb FLOW_OUTPUT=$@ $(OPENROAD) flow/scripts/place.tcl)

$(FLOW_DIR)/cts.inputs: $(FLOW_DIR)/4_place.odb FORCE
	$(call stamp,$< $(CTS_SETTINGS) flow/scripts/load.tcl $(FLOW_SDC) $(addprefix flow/scripts/,cts.tcl clock_trunk.tcl clock_balance.tcl clock_match.tcl \
	  scan_restitch.tcl spare_clocks.tcl))

$(FLOW_DIR)/5_1_cts.odb: $(FLOW_DIR)/cts.inputs
	$(call run_stage,cts,FLOW_INPUT=$(FLOW_DIR)/4_place.odb FLOW_OUTPUT=$@ $(OPENROAD) flow/scripts/cts.tcl)

$(FLOW_DIR)/cts_repair.inputs: $(FLOW_DIR)/5_1_cts.odb FORCE
	$(call stamp,$< $(CTS_SETTINGS) flow/scripts/load.tcl $(FLOW_SDC) flow/scripts/cts_repair.tcl)

$(FLOW_DIR)/5_2_cts.odb: $(FLOW_DIR)/cts_repair.inputs
	$(call run_stage,cts_repair,FLOW_INPUT=$(FLOW_DIR)/5_1_cts.odb FLOW_OUTPUT=$@ $(OPENROAD) flow/scripts/cts_repair.tcl)

$(FLOW_DIR)/cts_hold.inputs: $(FLOW_DIR)/5_2_cts.odb FORCE
	$(call stamp,$< $(HOLD_SETTINGS) flow/scripts/load.tcl $(FLOW_SDC) flow/scripts/cts_hold.tcl flow/scripts/hold_repair.tcl)

$(FLOW_DIR)/5_cts.odb: $(FLOW_DIR)/cts_hold.inputs
	$(call run_stage,cts_hold,FLOW_INPUT=$(FLOW_DIR)/5_2_cts.odb FLOW_OUTPUT=$@ $(OPENROAD) flow/scripts/cts_hold.tcl)

# Global route starts from the hold-repaired tree and repairs hold again on its own parasitics.
$(FLOW_DIR)/grt.inputs: $(FLOW_DIR)/5_cts.odb FORCE
	$(call stamp,$< $(ROUTE_SETTINGS) flow/settings/route_eco.tcl flow/scripts/load.tcl $(FLOW_SDC) flow/scripts/grt.tcl \
	  flow/scripts/hold_repair.tcl)

$(FLOW_DIR)/6_grt.odb: $(FLOW_DIR)/grt.inputs
	$(call run_stage,grt,FLOW_INPUT=$(FLOW_DIR)/5_cts.odb FLOW_GUIDES=$(FLOW_DIR)/6_grt.guide FLOW_OUTPUT=$@ $(OPENROAD) flow/scripts/grt.tcl)

$(FLOW_DIR)/route.inputs: $(FLOW_DIR)/6_grt.odb FORCE
	$(call stamp,$< $(ROUTE_SETTINGS) flow/scripts/load.tcl flow/scripts/route.tcl)

# Each detailed route runs at a thread count of its own, pinned at the release's, since the router repeats
# exactly only at a fixed count.
ROUTE_THREADS ?= 14

$(FLOW_DIR)/6_route.odb: $(FLOW_DIR)/route.inputs
	$(call run_stage,route,FLOW_INPUT=$(FLOW_DIR)/6_grt.odb FLOW_GUIDES=$(FLOW_DIR)/6_grt.guide FLOW_OUTPUT=$@ \
	  openroad -no_init -threads $(ROUTE_THREADS) -exit flow/scripts/route.tcl)

$(FLOW_DIR)/route_repair.inputs: $(FLOW_DIR)/6_route.odb FORCE
	$(call stamp,$< $(ROUTE_SETTINGS) flow/scripts/load.tcl $(FLOW_SDC) flow/scripts/route_repair.tcl)

$(FLOW_DIR)/6_route_repair.odb: $(FLOW_DIR)/route_repair.inputs
	$(call run_stage,route_repair,FLOW_INPUT=$(FLOW_DIR)/6_route.odb FLOW_SPEF=$(FLOW_DIR)/6_route.spef FLOW_OUTPUT=$@ $(OPENROAD) flow/scripts/route_repair.tcl)

$(FLOW_DIR)/route_eco.inputs: $(FLOW_DIR)/6_route_repair.odb FORCE
	$(call stamp,$< $(FLOW_DIR)/6_route.spef $(ROUTE_SETTINGS) flow/settings/route_eco.tcl flow/settings/route_eco_repair.tcl \
	  flow/scripts/load.tcl $(FLOW_SDC) \
	  $(addprefix flow/scripts/,route_eco.tcl clock_rematch.tcl hold_repair.tcl route_passes.tcl route_pass.tcl route_check.tcl))

$(FLOW_DIR)/6_route_eco.odb: $(FLOW_DIR)/route_eco.inputs
	$(call run_stage,route_eco,FLOW_INPUT=$(FLOW_DIR)/6_route_repair.odb FLOW_SPEF=$(FLOW_DIR)/6_route.spef FLOW_OUTPUT=$@ \
	  openroad -no_init -threads $(ROUTE_THREADS) -exit flow/scripts/route_eco.tcl)
	@cat $(FLOW_REPORTS)/route_eco.txt

$(FLOW_DIR)/final.inputs: $(FLOW_DIR)/6_route_eco.odb FORCE
	$(call stamp,$< $(ROUTE_SETTINGS) flow/scripts/load.tcl $(FLOW_SDC) flow/scripts/final.tcl)

$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/final.inputs
	$(call run_stage,final,FLOW_INPUT=$(FLOW_DIR)/6_route_eco.odb FLOW_DEF=$(FLOW_DIR)/6_final.def FLOW_NETLIST=$(FLOW_DIR)/6_final.v FLOW_SPEF=$(FLOW_DIR)/6_final.spef FLOW_OUTPUT=$@ $(OPENROAD) flow/scripts/final.tcl)

# GDS: the routed DEF streamed with the cell layouts; the SRAMs are abstracts in the kit and stay empty
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
GDS_CELLS := $(foreach vt,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram7_256x34 fakeram7_256x32 fakeram_256x64,$(PLATFORM_DIR)/lef/$(macro).lef)
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

$(FLOW_DIR)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	$(KLAYOUT_PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(GDS_LEFS) --reference-dir $(FLOW_DIR)

$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/klayout.lyt
	$(TIMED)$(LOG_DIR)/gds.time env GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=mrigal_slc -rd in_def=$(FLOW_DIR)/6_final.def \
	  -rd in_files="$(GDS_CELLS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(FLOW_DIR)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(LOG_DIR)/gds.log 2>&1 || { tail -20 $(LOG_DIR)/gds.log; exit 1; }

gds: $(FLOW_DIR)/6_final.gds

# floorplan and scan targets on the placed database
CHECK_INPUT ?= $(FLOW_DIR)/4_place.odb
flow-check: $(CHECK_INPUT)
	CHECK_INPUT=$(CHECK_INPUT) $(OPENROAD) scripts/flow_check.tcl

vt-check: $(CHECK_INPUT)
	CHECK_INPUT=$(CHECK_INPUT) $(OPENROAD) scripts/vt_mix.tcl

# scan shift through every chain on the netlist of a database (or a netlist given as SCAN_INPUT)
SCAN_INPUT ?= $(FLOW_DIR)/4_place.odb
SCAN_BUILD ?= build/scan
scan-check:
	NUM_THREADS=$(NUM_THREADS) scripts/scan_check.sh $(SCAN_INPUT) $(SCAN_BUILD)

# four-state simulation of the RTL, no control output unknown after reset
XCHECK_BUILD ?= build/xcheck
XCHECK_RTL ?= rtl
xcheck:
	scripts/xcheck.sh $(XCHECK_BUILD) $(XCHECK_RTL)

# static drop estimate of a placed or routed database, so that a grid change is judged before routing
ir-estimate: $(CHECK_INPUT)
	CHECK_INPUT=$(CHECK_INPUT) CHECK_REPORT=$(FLOW_REPORTS)/ir_estimate.txt $(OPENROAD) scripts/ir_estimate.tcl

# skew and insertion by clock
clock-check: $(FLOW_DIR)/6_final.odb
	CHECK_INPUT=$< CHECK_SPEF=$(FLOW_DIR)/6_final.spef CHECK_REPORT=$(FLOW_REPORTS)/clock_check.txt $(OPENROAD) scripts/clock_check.tcl

IMAGE_INPUT ?= $(FLOW_DIR)/4_place.odb
IMAGE_OUTPUT ?= doc/images/placed.png
IMAGE_WIRES ?= 0
image: $(IMAGE_INPUT)
	FLOW_INPUT=$< IMAGE_OUTPUT=$(IMAGE_OUTPUT) IMAGE_WIRES=$(IMAGE_WIRES) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/scripts/image.tcl

early: $(FLOW_DIR)/4_place.odb
	signoff run signoff/mrigal_slc.toml --early $<

# restructuring proof of the RTL against the reference, the first RTL with the race and reset-entry mends to pass the
# bench (commit cd24f83)
proof:
	scripts/restructure_proof.sh cd24f8309e12aa4e13094c6c407c61bd80033343 rtl

# Every level to GDS, the sign-off command and the project's own checks. The restructuring proof reads only the
# RTL, so it runs in the background from the start. The reordering revision and then the metal fix are laid out
# from the base's routed database in the background while the base is judged (-o keeps those sub-makes off the
# base's stages, which the checks below bring up to date one at a time), one detailed route at a time. The two
# revisions are then judged side by side.
LAYOUT_LOG := build/revisions_layout.log
PROOF_LOG := build/proof.log
# make passes no -o to its sub-makes, so each recipe of the revisions names the base's files itself
KEEP_BASE := -o $(FLOW_DIR)/6_final.odb -o $(FLOW_DIR)/6_final.gds -o $(FLOW_DIR)/6_final.v -o $(FLOW_DIR)/6_final.spef
signoff:
	@mkdir -p $(dir $(LAYOUT_LOG)) $(dir $(PROOF_LOG))
	$(MAKE) proof > $(PROOF_LOG) 2>&1 & proof=$$!; \
	$(MAKE) gds || { wait $$proof; exit 1; }; \
	{ $(MAKE) $(KEEP_BASE) eco-synth eco-gds && $(MAKE) $(KEEP_BASE) metal-synth metal-gds; } > $(LAYOUT_LOG) 2>&1 & layouts=$$!; \
	$(TIMED)build/signoff_mrigal_slc.time signoff run signoff/mrigal_slc.toml --record; status=$$?; \
	$(MAKE) route-eco-count base-digest-check || status=1; \
	$(MAKE) flow-check vt-check CHECK_INPUT=$(FLOW_DIR)/6_final.odb || status=1; \
	$(MAKE) clock-check || status=1; \
	$(MAKE) scan-check SCAN_INPUT=$(FLOW_DIR)/6_final.odb || status=1; \
	$(MAKE) xcheck || status=1; \
	$(MAKE) views views-check || status=1; \
	wait $$proof || status=1; tail -3 $(PROOF_LOG); \
	wait $$layouts || { tail -30 $(LAYOUT_LOG); exit 1; }; \
	$(MAKE) $(KEEP_BASE) eco-signoff > build/eco_signoff.log 2>&1 & eco=$$!; \
	$(MAKE) $(KEEP_BASE) metal-signoff || status=1; \
	wait $$eco || status=1; cat build/eco_signoff.log; \
	exit $$status

# nets that the base's hold ECO routed again, by class
route-eco-count: $(FLOW_DIR)/6_route_eco.odb
	ECO_START=$(FLOW_DIR)/6_route_repair.odb ECO_RESULT=$< $(OPENROAD) scripts/eco_count.tcl > $(FLOW_REPORTS)/route_eco_count.txt 2>&1; \
	  status=$$?; grep -v '^OpenROAD\|^Features\|^This program\|^Components\|^rerouted' $(FLOW_REPORTS)/route_eco_count.txt; exit $$status

# the release bars of the three levels, side by side, each in a folder of its own so that the sign-off runs'
# logs stay
release:
	@mkdir -p build/release
	signoff run signoff/mrigal_slc.toml --release --out build/release/mrigal_slc > build/release_mrigal_slc.log 2>&1 & base=$$!; \
	signoff run signoff/mrigal_slc_eco.toml --release --out build/release/mrigal_slc_eco > build/release_mrigal_slc_eco.log 2>&1 & eco=$$!; \
	signoff run signoff/mrigal_slc_metal_eco.toml --release --out build/release/mrigal_slc_metal_eco; status=$$?; \
	wait $$base || status=1; cat build/release_mrigal_slc.log; \
	wait $$eco || status=1; cat build/release_mrigal_slc_eco.log; \
	exit $$status

# outcome of a detailed-route pass on recorded cases
route-pass-test:
	tclsh tests/route_pass_test.tcl

# the router's marker summary on recorded cases, one with an unparsed line
drc-markers-test:
	tests/drc_markers_test.sh

ci:
	signoff run signoff/mrigal_slc.toml --only lock,design,bench,mutants,coverage
	$(MAKE) xcheck route-pass-test drc-markers-test
	$(MAKE) metal-src
	signoff run signoff/mrigal_slc_metal_eco.toml --only design,bench --out build/signoff/ci_mrigal_slc_metal_eco
	$(MAKE) place flow-check early base-digest-test macro-supply-test

clean-flow:
	rm -rf $(FLOW_DIR)

-include models/model.mk
include flow/views.mk
include flow/eco.mk
include flow/metal.mk
include flow/digest.mk
include flow/freeze.mk
