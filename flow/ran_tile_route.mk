# Tile clock tree, routing and finish

ROUTE_INPUT ?= $(BUILD)/ran_tile/detail_place.odb
ROUTE_BUILD ?= $(BUILD)/ran_tile_route
ROUTE_LOGS := $(ROUTE_BUILD)/logs
ROUTE_THREADS ?= 6
ROUTE_PLATFORM ?= $(BUILD)/ran_tile/platform.tcl

# Settings of the stages, by stage
ROUTE_TARGETS := ran_tile-cts ran_tile-route ran_tile-final $(ROUTE_BUILD)/%
$(ROUTE_TARGETS): export PLATFORM_VARS = $(ROUTE_PLATFORM)
$(ROUTE_TARGETS): export DESIGN_NAME = ran_tile
$(ROUTE_TARGETS): export SDC_FILE = constraints/ran_tile_func.sdc
$(ROUTE_TARGETS): export THREADS = $(ROUTE_THREADS)
$(ROUTE_TARGETS): export MAX_FANOUT = 24

# Clock tree
$(ROUTE_TARGETS): export CTS_ROOT_BUFFER = BUFx12f_ASAP7_75t_L
$(ROUTE_TARGETS): export CTS_ROOT_OFFSET = 1.0
$(ROUTE_TARGETS): export CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
$(ROUTE_TARGETS): export PORT_SKEW_LIMIT = 30
$(ROUTE_TARGETS): export PORT_INPUTS = hub_req_* hub_rsp_credit leaf_* core_rst_n scan_in*
$(ROUTE_TARGETS): export SETUP_MARGIN = 10
# A hold margin of 15 ps reached the buffer limit on the scan paths (RSZ-0060), 5 ps took 2,500 buffers.
$(ROUTE_TARGETS): export HOLD_MARGIN = 5
$(ROUTE_TARGETS): export HOLD_BUFFER_PERCENT = 30

# Routing
$(ROUTE_TARGETS): export MIN_ROUTING_LAYER = M2
$(ROUTE_TARGETS): export MAX_ROUTING_LAYER = M6

# Stream out
$(ROUTE_TARGETS): export FLOW_UTILS = $(FLOW_HOME)/util
$(ROUTE_TARGETS): export KLAYOUT_TECH_FILE = $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
$(ROUTE_TARGETS): export GDS_FILES = $(addprefix $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_,L_220121a.gds R_220121a.gds SL_220121a.gds)

# Run one stage: $(1) script, $(2) input, $(3) output, $(4) more settings
define route_stage
	mkdir -p $(ROUTE_LOGS)
	$(4) STAGE_INPUT=$(2) STAGE_OUTPUT=$(3) openroad -no_init -exit -threads $(ROUTE_THREADS) flow/scripts/$(1).tcl \
		2>&1 | tee $(ROUTE_LOGS)/$(1).log; test $${PIPESTATUS[0]} -eq 0
endef

.PHONY: ran_tile-cts ran_tile-route ran_tile-final

ran_tile-cts: $(ROUTE_BUILD)/cts.odb
$(ROUTE_BUILD)/cts.odb: $(ROUTE_INPUT) flow/scripts/cts.tcl
	$(call route_stage,cts,$<,$@)

ran_tile-route: $(ROUTE_BUILD)/route.odb
$(ROUTE_BUILD)/route.odb: $(ROUTE_BUILD)/cts.odb flow/scripts/route.tcl
	$(call route_stage,route,$<,$@,GLOBAL_ROUTE_OUTPUT=$(ROUTE_BUILD)/global_route.odb ROUTE_REPORTS=$(ROUTE_BUILD)/reports)

ran_tile-final: $(ROUTE_BUILD)/final.gds
$(ROUTE_BUILD)/final.odb $(ROUTE_BUILD)/final.def $(ROUTE_BUILD)/final.gds &: $(ROUTE_BUILD)/route.odb flow/scripts/finish.tcl
	$(call route_stage,finish,$<,$(ROUTE_BUILD)/final.odb,FINAL_DEF=$(ROUTE_BUILD)/final.def FINAL_GDS=$(ROUTE_BUILD)/final.gds)
