# Hand-off views of one routed revision, by default the one in FLOW_DIR.
VIEWS_FLOW ?= $(FLOW_DIR)
VIEWS_DIR ?= $(VIEWS_FLOW)/views
VIEWS_NAME ?= mrigal_slc
VIEWS_CORNERS := ss ff
VIEWS_THREADS ?= 3
VIEWS_OPENROAD := openroad -no_init -threads $(VIEWS_THREADS) -exit
VIEWS_STA := sta -no_init -no_splash -exit
VIEWS_LOG_DIR := $(VIEWS_DIR)/logs
VIEW := $(VIEWS_DIR)/$(VIEWS_NAME)
VIEWS_LOAD := $(ROUTE_SETTINGS) flow/scripts/load.tcl

VIEWS := $(VIEW).gds $(VIEW).lef $(VIEW).v $(VIEW).spef $(VIEW).sdc $(VIEW)_arrival.txt $(VIEW)_spares.txt \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEW)_$(corner).lib $(VIEW)_$(corner)_min.lib $(VIEW)_$(corner).spef)

.PHONY: views views-check
.NOTPARALLEL: views views-check

views: $(VIEWS_FLOW)/6_final.odb $(VIEWS)

# $(1) log name, $(2) command
define views_run
	@mkdir -p $(VIEWS_LOG_DIR)
	$(2) > $(VIEWS_LOG_DIR)/$(1).log 2>&1 || { tail -20 $(VIEWS_LOG_DIR)/$(1).log; exit 1; }
endef

# layout and netlist as the final stage wrote them
$(VIEW).gds: $(VIEWS_FLOW)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEW).v: $(VIEWS_FLOW)/6_final.odb
	@mkdir -p $(@D)
	cp $(VIEWS_FLOW)/6_final.v $@

$(VIEW).lef: $(VIEWS_FLOW)/6_final.odb flow/scripts/views_lef.tcl $(VIEWS_LOAD)
	$(call views_run,lef,FLOW_INPUT=$< VIEWS_OUTPUT=$@ $(VIEWS_OPENROAD) flow/scripts/views_lef.tcl)

# spare cells with their locations, and the clock leaf of each spare flop
$(VIEW)_spares.txt: $(VIEWS_FLOW)/6_final.odb scripts/spare_list.tcl $(VIEWS_LOAD)
	$(call views_run,spares,FLOW_INPUT=$< VIEWS_OUTPUT=$@ $(VIEWS_OPENROAD) scripts/spare_list.tcl)

# one extraction, named for each corner
$(VIEW).spef: $(VIEWS_FLOW)/6_final.odb flow/scripts/views_spef.tcl $(VIEWS_LOAD) | $(LIBS)
	$(call views_run,spef,FLOW_INPUT=$< VIEWS_OUTPUT=$@ $(VIEWS_OPENROAD) flow/scripts/views_spef.tcl)

$(VIEW)_%.spef: $(VIEW).spef
	ln -sf $(notdir $<) $@

# The stand-alone SDC is read back in a fresh OpenSTA session with only the kit Liberty and the netlist.
$(VIEW).sdc $(VIEW)_arrival.txt &: $(VIEWS_FLOW)/6_final.odb $(VIEW).spef $(VIEW).v $(FLOW_SDC) /opt/signoff/sdc.tcl \
  flow/scripts/views_sdc.tcl flow/scripts/views_sdc_read.tcl $(VIEWS_LOAD) | $(LIBS)
	$(call views_run,sdc,FLOW_INPUT=$< VIEWS_SPEF=$(VIEW).spef VIEWS_OUTPUT=$(VIEW).sdc VIEWS_ARRIVAL=$(VIEW)_arrival.txt \
	  $(VIEWS_OPENROAD) flow/scripts/views_sdc.tcl)
	$(call views_run,sdc_read,VIEWS_NETLIST=$(VIEW).v VIEWS_SDC=$(VIEW).sdc $(VIEWS_STA) flow/scripts/views_sdc_read.tcl)
	@tail -1 $(VIEWS_LOG_DIR)/sdc_read.log

# Each corner's models are written in a session of its own with only that corner's Liberty, because
# with both loaded the fast model takes the slow clock-to-output. The _min model holds the early
# clock-to-output for hold at the parent.
$(VIEW)_%.lib $(VIEW)_%_min.lib: $(VIEWS_FLOW)/6_final.odb $(VIEW).spef $(VIEW).sdc flow/scripts/views_model.tcl $(VIEWS_LOAD) | $(LIBS)
	$(call views_run,model_$*,FLOW_INPUT=$< VIEWS_CORNER=$* VIEWS_SPEF=$(VIEW).spef VIEWS_SDC=$(VIEW).sdc \
	  VIEWS_OUTPUT=$(VIEW)_$*.lib VIEWS_OUTPUT_MIN=$(VIEW)_$*_min.lib $(VIEWS_OPENROAD) flow/scripts/views_model.tcl)

# the views read back into a parent netlist and timed against the port budgets
VIEWS_CHECK_CONFIG ?= signoff/mrigal_slc.toml
views-check: $(VIEWS_FLOW)/6_final.odb $(VIEWS)
	VIEWS_DIR=$(VIEWS_DIR) VIEWS_NAME=$(VIEWS_NAME) VIEWS_LIMITS=$(VIEWS_CHECK_CONFIG) \
	  $(VIEWS_OPENROAD) scripts/views_check.tcl
