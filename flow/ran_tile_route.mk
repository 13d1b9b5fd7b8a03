# Tile clock tree, routing, finish and views

ROUTE_BUILD ?= $(TILE_BUILD)
ROUTE_INPUT ?= $(ROUTE_BUILD)/detail_place.odb
ROUTE_LOGS := $(ROUTE_BUILD)/logs
ROUTE_REPORTS := $(ROUTE_BUILD)/reports
ROUTE_THREADS ?= 8
ROUTE_PLATFORM ?= $(TILE_BUILD)/platform.tcl
TILE_VIEWS := $(ROUTE_BUILD)/views

# Settings of the stages, by stage
ROUTE_TARGETS := ran_tile-cts ran_tile-global-route ran_tile-route ran_tile-eco ran_tile-eco-vt ran_tile-final ran_tile-routed-views \
	ran_tile-handoff $(ROUTE_BUILD)/%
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
$(ROUTE_TARGETS): export LEAF_INPUT_MARGIN = 50
$(ROUTE_TARGETS): export LEAF_CONTROL_HOLD_MARGIN = 25
# With chains in placement bands, a hold margin of 15 ps reached the buffer limit on the scan paths (RSZ-0060)
# and 5 ps took 2,500 buffers (run tile-09). Chains stitched by clock-gate branch take 459 at 5 ps; 10 ps took
# the global route's setup slack from +3.5 to -8.0 ps after repair, so hold is topped up by the ECO below.
$(ROUTE_TARGETS): export HOLD_MARGIN = 5
$(ROUTE_TARGETS): export HOLD_BUFFER_PERCENT = 30
# The global route's repair aims at 10 ps: at 5 ps run tile-11 kept +3.0 ps there and read -0.9 ps at the fast
# corner once routed, on a leaf input that threshold-voltage swaps could not mend.
$(ROUTE_BUILD)/global_route.odb $(ROUTE_BUILD)/global_route.signature: export HOLD_MARGIN = 10

# Routing
$(ROUTE_TARGETS): export MIN_ROUTING_LAYER = M2
$(ROUTE_TARGETS): export MAX_ROUTING_LAYER = M6
$(ROUTE_TARGETS): export CLOCK_MIN_ROUTING_LAYER = M2
$(ROUTE_TARGETS): export ROUTE_INCREMENTAL = 0
$(ROUTE_TARGETS): export ROUTE_HOLD_REPAIR = 1
$(ROUTE_TARGETS): export ROUTE_TOP_LAYER_ADJUSTMENT = 0.25
$(ROUTE_TARGETS): export ROUTE_CELL_MASTERS =
# ASAP7 has no antenna rules
$(ROUTE_TARGETS): export ANTENNA_RULES = 0
$(ROUTE_TARGETS): export DROUTE_END_ITER = 64

# Timing ECO on the routed tile
$(ROUTE_TARGETS): export ECO_SLEW_MARGIN = 10
$(ROUTE_TARGETS): export ECO_SETUP_MARGIN = 10
$(ROUTE_TARGETS): export ECO_HOLD_MARGIN = 8

# Finish
$(ROUTE_TARGETS): export RCX_RULES = $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
$(ROUTE_TARGETS): export FLOW_UTILS = $(FLOW_HOME)/util
$(ROUTE_TARGETS): export KLAYOUT_TECH_FILE = $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
$(ROUTE_TARGETS): export GDS_FILES = $(addprefix $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_,L_220121a.gds R_220121a.gds SL_220121a.gds)

# Run one stage: $(1) script, $(2) input, $(3) output, $(4) more settings
define route_stage
	mkdir -p $(ROUTE_LOGS)
	$(4) STAGE_INPUT=$(2) STAGE_OUTPUT=$(3) openroad -no_init -exit -threads $(ROUTE_THREADS) flow/scripts/$(1).tcl \
		2>&1 | tee $(ROUTE_LOGS)/$(1)$(5).log; test $${PIPESTATUS[0]} -eq 0
endef

.PHONY: ran_tile-cts ran_tile-global-route ran_tile-route ran_tile-eco ran_tile-eco-vt ran_tile-final ran_tile-routed-views \
	ran_tile-routed-image

ran_tile-cts: $(ROUTE_BUILD)/cts.odb
$(ROUTE_BUILD)/cts.odb: $(ROUTE_INPUT) $(ROUTE_BUILD)/cts.signature
	$(call route_stage,cts,$<,$@)
$(ROUTE_BUILD)/cts.signature: $(ROUTE_INPUT) flow/scripts/cts.tcl

ran_tile-global-route: $(ROUTE_BUILD)/global_route.odb
$(ROUTE_BUILD)/global_route.odb: $(ROUTE_BUILD)/cts.odb $(ROUTE_BUILD)/global_route.signature
	$(call route_stage,route,$<,$@,ROUTE_REPORTS=$(ROUTE_REPORTS))
$(ROUTE_BUILD)/global_route.signature: $(ROUTE_BUILD)/cts.odb flow/scripts/route.tcl

ran_tile-route: $(ROUTE_BUILD)/route.odb
$(ROUTE_BUILD)/route.odb: $(ROUTE_BUILD)/global_route.odb $(ROUTE_BUILD)/route.signature
	$(call route_stage,droute,$<,$@,ROUTE_REPORTS=$(ROUTE_REPORTS))
$(ROUTE_BUILD)/route.signature: $(ROUTE_BUILD)/global_route.odb flow/scripts/droute.tcl

# Repair the last slew, setup and hold misses on the routed database with its extracted wires
$(ROUTE_BUILD)/route.spef: $(ROUTE_BUILD)/route.odb $(ROUTE_BUILD)/extract.signature
	$(call route_stage,extract,$<,,STAGE_SPEF=$@)
$(ROUTE_BUILD)/extract.signature: $(ROUTE_BUILD)/route.odb flow/scripts/extract.tcl

ran_tile-eco: $(ROUTE_BUILD)/eco.odb
$(ROUTE_BUILD)/eco.odb: $(ROUTE_BUILD)/route.odb $(ROUTE_BUILD)/route.spef $(ROUTE_BUILD)/eco.signature
	$(call route_stage,eco,$<,$@,STAGE_SPEF=$(ROUTE_BUILD)/route.spef ROUTE_REPORTS=$(ROUTE_REPORTS))
$(ROUTE_BUILD)/eco.signature: $(ROUTE_BUILD)/route.odb $(ROUTE_BUILD)/route.spef flow/scripts/eco.tcl

# Timing ECO by threshold-voltage swaps alone, which keeps every wire of the routed tile
ran_tile-eco-vt: $(ROUTE_BUILD)/eco_vt.odb
$(ROUTE_BUILD)/eco_vt.odb: $(ROUTE_BUILD)/route.odb $(ROUTE_BUILD)/route.spef $(ROUTE_BUILD)/eco_vt.signature
	$(call route_stage,eco_vt,$<,$@,STAGE_SPEF=$(ROUTE_BUILD)/route.spef)
$(ROUTE_BUILD)/eco_vt.signature: $(ROUTE_BUILD)/route.odb $(ROUTE_BUILD)/route.spef flow/scripts/eco_vt.tcl

# The finish runs two scripts of the stock flow, which read settings too
FINISH_KIT_SCRIPTS := $(FLOW_HOME)/util/def2stream.py $(FLOW_HOME)/util/generate_klayout_tech.py

# The finish reads the database of one ECO: vt (the default, swaps only), 1 (repair and detailed route again,
# which rerouted the whole tile in run tile-06 and did not finish) or 0 (none)
TILE_ECO ?= vt
FINISH_INPUT := $(ROUTE_BUILD)/$(if $(filter vt,$(TILE_ECO)),eco_vt,$(if $(filter 1,$(TILE_ECO)),eco,route)).odb

ran_tile-final: $(ROUTE_BUILD)/final.gds
$(ROUTE_BUILD)/final.odb: $(FINISH_INPUT) $(ROUTE_BUILD)/final.signature
	$(call route_stage,finish,$<,$(ROUTE_BUILD)/final.odb,FINAL_DEF=$(ROUTE_BUILD)/final.def \
		FINAL_GDS=$(ROUTE_BUILD)/final.gds FINAL_VERILOG=$(ROUTE_BUILD)/final.v FINAL_SPEF=$(ROUTE_BUILD)/final.spef)
$(ROUTE_BUILD)/final.signature: $(FINISH_INPUT) flow/scripts/finish.tcl $(FINISH_KIT_SCRIPTS)
$(ROUTE_BUILD)/final.gds $(ROUTE_BUILD)/final.v $(ROUTE_BUILD)/final.spef: $(ROUTE_BUILD)/final.odb
	test -f $@

# Views of the routed tile for the top, one corner a session, with the extracted wires
ran_tile-routed-views: $(TILE_VIEWS)/ran_tile.gds
$(TILE_VIEWS)/ran_tile.lef: $(ROUTE_BUILD)/final.odb $(ROUTE_BUILD)/final.spef $(ROUTE_BUILD)/final.gds \
		$(ROUTE_BUILD)/routed_views.signature
	$(call route_stage,views,$<,,VIEW_PARASITICS=$(ROUTE_BUILD)/final.spef VIEW_CORNER=slow \
		VIEW_LEF=$(TILE_VIEWS)/ran_tile.lef VIEW_LIB=$(TILE_VIEWS)/ran_tile_slow.lib,_slow)
	$(call route_stage,views,$<,,VIEW_PARASITICS=$(ROUTE_BUILD)/final.spef VIEW_CORNER=typical \
		VIEW_LIB=$(TILE_VIEWS)/ran_tile_typical.lib,_typical)
	$(call route_stage,views,$<,,VIEW_PARASITICS=$(ROUTE_BUILD)/final.spef VIEW_CORNER=fast \
		VIEW_LIB=$(TILE_VIEWS)/ran_tile_fast.lib,_fast)
	cp $(ROUTE_BUILD)/final.gds $(TILE_VIEWS)/ran_tile.gds
$(ROUTE_BUILD)/routed_views.signature: $(ROUTE_BUILD)/final.odb $(ROUTE_BUILD)/final.spef $(ROUTE_BUILD)/final.gds \
	flow/scripts/views.tcl
$(addprefix $(TILE_VIEWS)/,ran_tile_slow.lib ran_tile_typical.lib ran_tile_fast.lib ran_tile.gds): $(TILE_VIEWS)/ran_tile.lef
	test -f $@

# Picture of the routed tile
ran_tile-routed-image: doc/images/ran_tile_routed.png
doc/images/ran_tile_routed.png: $(ROUTE_BUILD)/final.odb $(ROUTE_BUILD)/routed_image.signature
	mkdir -p $(@D) $(ROUTE_LOGS)
	QT_QPA_PLATFORM=offscreen IMAGE_ROUTES=1 IMAGE_UNITS= IMAGE_WIDTH=1200 STAGE_INPUT=$< IMAGE_FILE=$@ \
		openroad -no_init -gui -exit flow/scripts/image.tcl 2>&1 | tee $(ROUTE_LOGS)/routed_image.log; \
		test $${PIPESTATUS[0]} -eq 0
$(ROUTE_BUILD)/routed_image.signature: $(ROUTE_BUILD)/final.odb flow/scripts/image.tcl
