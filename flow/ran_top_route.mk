# Top clock tree, routing, finish and hand-off views

TOP_ROUTE_THREADS ?= 8
TOP_ROUTED_TILE_VIEWS ?= $(BUILD)/ran_tile/views

# Settings of the stages, by stage
# They are private, so that no tile or placement stage that make builds on the way to them inherits them (the tile's
# own stages would read the tile's views through TILE_VIEWS). Make exports no private setting of a pattern, so the
# targets are listed one by one.
TOP_ROUTE_TARGETS := ran_top-cts ran_top-global-route ran_top-route ran_top-eco ran_top-eco-vt ran_top-final ran_top-handoff \
	$(addprefix $(TOP_BUILD)/,cts.odb global_route.odb route.odb route.spef eco.odb eco_vt.odb final.odb final.gds \
	final.v final.spef cts.signature global_route.signature route.signature extract.signature eco.signature \
	eco_vt.signature final.signature)
$(TOP_ROUTE_TARGETS): private export THREADS = $(TOP_ROUTE_THREADS)
$(TOP_ROUTE_TARGETS): private export TILE_VIEWS = $(TOP_ROUTED_TILE_VIEWS)

# Clock tree
$(TOP_ROUTE_TARGETS): private export SRAM_PATTERN = fakeram*
$(TOP_ROUTE_TARGETS): private export SRAM_CLOCK_PIN = clk
$(TOP_ROUTE_TARGETS): private export CTS_ROOT_BUFFER = BUFx12f_ASAP7_75t_L
$(TOP_ROUTE_TARGETS): private export CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
$(TOP_ROUTE_TARGETS): private export TILE_DELAY_BUFFER = BUFx4_ASAP7_75t_L
$(TOP_ROUTE_TARGETS): private export TILE_DELAY_BUFFERS = 8
$(TOP_ROUTE_TARGETS): private export TILE_DELAY_STEP = 10
$(TOP_ROUTE_TARGETS): private export TILE_DELAY_SPACING = 3
# The die-edge pin plan clocked the inner tiles 25 ps late for their long leaf wires. The channel plan's leaf wires
# are a few um long, so every tile stays at the hub's mean.
$(TOP_ROUTE_TARGETS): private export TILE_INNER_OFFSET = 0
$(TOP_ROUTE_TARGETS): private export HOLD_MARGIN = 5
$(TOP_ROUTE_TARGETS): private export HOLD_BUFFER_PERCENT = 30

# Routing
# Clock nets stay on M4 and above, near the M5 on which the tree stage estimated them. On run top-05's trees, clocks
# routed on M2 to M7 left hold at -32.2 ps (slow) and -50.5 ps (fast) on the global routes, on M4 to M7 at -9.3 and
# -23.0 ps, with setup after the repair at -7.8 and -10.5 ps.
$(TOP_ROUTE_TARGETS): private export CLOCK_MIN_ROUTING_LAYER = M4
# The routing stage repairs setup only and routes the changed nets again incrementally. Hold repair on the global
# routes took over 40 minutes at the top (run top-03), so hold is repaired at the tree stage and by the timing ECO.
$(TOP_ROUTE_TARGETS): private export ROUTE_INCREMENTAL = 1
$(TOP_ROUTE_TARGETS): private export ROUTE_HOLD_REPAIR = 0
# The die-edge pin plan routed the tiles as cells (ROUTE_CELL_MASTERS ran_tile), since the router blocks the layer
# above a block's obstructions and its leaf wires needed M7 over the tiles, and gave M7 all its capacity. As a cell,
# a tile's edge pins lie in router cells that the tile blocks: on the channel plan's placed top that left 278
# overflows after 50 iterations at the north edges of tiles 0 and 7, against none after 5 iterations with the tiles
# as blocks. The channel plan needs no M7 over the tiles, so they stay blocks.
$(TOP_ROUTE_TARGETS): private export ROUTE_TOP_LAYER_ADJUSTMENT = 0.25
$(TOP_ROUTE_TARGETS): private export ROUTE_CELL_MASTERS =
# ASAP7 has no antenna rules
$(TOP_ROUTE_TARGETS): private export ANTENNA_RULES = 0
# The router's default is 64 iterations. A run can stop it earlier (TOP_DROUTE_END_ITER, counted from 0): its first
# three iterations search every net and took 25 to 33 minutes each with 12 threads (run top-07).
TOP_DROUTE_END_ITER ?= 64
$(TOP_ROUTE_TARGETS): private export DROUTE_END_ITER = $(TOP_DROUTE_END_ITER)

# Timing ECO on the routed top (flow/scripts/eco.tcl): slew and hold repair on the extracted wires, and the
# detailed router again from the routed database, which routes the changed nets and carries on with the markers
# that the routing stage left. Setup is met at the routing stage and is not repaired here (an empty setup margin).
# The router stops after iteration 5 (counted from 0): in run top-08, with 12 threads, iterations 6 to 13 took the
# markers only from 196, all at the tiles' edges where the top's grid blocks their pins, to 187, and iteration 14
# stopped the command with DRT-1231 (a pin without access point) before the database was written.
TOP_ECO_DROUTE_END_ITER ?= 5
# Hold repair may add buffers up to 5% of the instances. In run top-14 it found 9,698 endpoints under the 20 ps
# margin and stopped at that limit (RSZ-0060) with 2,361 buffers and its total from -6,752 ps at -319 ps; with 10%
# it stopped at 4,722 buffers and -317 ps, so the limit is not what leaves the rest.
$(TOP_ROUTE_TARGETS): private export ECO_HOLD_BUFFER_PERCENT = 5

# Margins of both ECOs: slew in percent of the limit, setup and hold in ps
$(TOP_ROUTE_TARGETS): private export ECO_SLEW_MARGIN = 10
$(TOP_ROUTE_TARGETS): private export ECO_SETUP_MARGIN = 10
# Run top-08's ECO reached +3.8 ps of hold at the fast corner by its own timing, in which the new buffers' nets had
# no wires, and sign-off read -14.2 ps on the routed result, so the hold margin covers that 18 ps.
$(TOP_ROUTE_TARGETS): private export ECO_HOLD_MARGIN = 20
# The timing ECO's own empty setup margin and last router iteration come after the settings above, which they
# replace for its stage.
$(TOP_BUILD)/eco.odb $(TOP_BUILD)/eco.signature: private export ECO_SETUP_MARGIN =
$(TOP_BUILD)/eco.odb $(TOP_BUILD)/eco.signature: private export DROUTE_END_ITER = $(TOP_ECO_DROUTE_END_ITER)

# Finish
$(TOP_ROUTE_TARGETS): private export RCX_RULES = $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
$(TOP_ROUTE_TARGETS): private export FLOW_UTILS = $(FLOW_HOME)/util
$(TOP_ROUTE_TARGETS): private export KLAYOUT_TECH_FILE = $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
$(TOP_ROUTE_TARGETS): private export GDS_FILES = $(addprefix $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_,L_220121a.gds \
	R_220121a.gds SL_220121a.gds) $(abspath $(TOP_ROUTED_TILE_VIEWS)/ran_tile.gds)
# The kit's SRAMs have an abstract and no layout, so they stay empty cells in the GDS.
$(TOP_ROUTE_TARGETS): private export GDS_ALLOW_EMPTY = fakeram.*

# Run one stage: $(1) script, $(2) input, $(3) output, $(4) more settings
define top_route_stage
	mkdir -p $(TOP_LOGS)
	$(4) STAGE_INPUT=$(2) STAGE_OUTPUT=$(3) openroad -no_init -exit -threads $(TOP_ROUTE_THREADS) flow/scripts/$(1).tcl \
		2>&1 | tee $(TOP_LOGS)/$(1).log; test $${PIPESTATUS[0]} -eq 0
endef

.PHONY: ran_top-cts ran_top-global-route ran_top-route ran_top-eco ran_top-eco-vt ran_top-final ran_top-routed-image

ran_top-cts: $(TOP_BUILD)/cts.odb
$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/detail_place.odb $(TOP_ROUTED_TILE_VIEWS)/ran_tile_slow.lib \
		$(TOP_ROUTED_TILE_VIEWS)/ran_tile_fast.lib $(TOP_BUILD)/cts.signature
	$(call top_route_stage,top_cts,$<,$@)
$(TOP_BUILD)/cts.signature: $(TOP_BUILD)/detail_place.odb $(TOP_ROUTED_TILE_VIEWS)/ran_tile_slow.lib \
	$(TOP_ROUTED_TILE_VIEWS)/ran_tile_fast.lib flow/scripts/top_cts.tcl

ran_top-global-route: $(TOP_BUILD)/global_route.odb
$(TOP_BUILD)/global_route.odb: $(TOP_BUILD)/cts.odb $(TOP_BUILD)/global_route.signature
	$(call top_route_stage,route,$<,$@,ROUTE_REPORTS=$(TOP_REPORTS))
$(TOP_BUILD)/global_route.signature: $(TOP_BUILD)/cts.odb flow/scripts/route.tcl

ran_top-route: $(TOP_BUILD)/route.odb
$(TOP_BUILD)/route.odb: $(TOP_BUILD)/global_route.odb $(TOP_BUILD)/route.signature
	$(call top_route_stage,droute,$<,$@,ROUTE_REPORTS=$(TOP_REPORTS))
$(TOP_BUILD)/route.signature: $(TOP_BUILD)/global_route.odb flow/scripts/droute.tcl

# Extracted wires of the routed top, for the ECO's timing
$(TOP_BUILD)/route.spef: $(TOP_BUILD)/route.odb $(TOP_BUILD)/extract.signature
	$(call top_route_stage,extract,$<,,STAGE_SPEF=$@)
$(TOP_BUILD)/extract.signature: $(TOP_BUILD)/route.odb flow/scripts/extract.tcl

# Timing ECO on the routed top
ran_top-eco: $(TOP_BUILD)/eco.odb
$(TOP_BUILD)/eco.odb: $(TOP_BUILD)/route.odb $(TOP_BUILD)/route.spef $(TOP_BUILD)/eco.signature
	$(call top_route_stage,eco,$<,$@,STAGE_SPEF=$(TOP_BUILD)/route.spef ROUTE_REPORTS=$(TOP_REPORTS))
$(TOP_BUILD)/eco.signature: $(TOP_BUILD)/route.odb $(TOP_BUILD)/route.spef flow/scripts/eco.tcl

# Threshold-voltage ECO on the routed top (flow/scripts/eco_vt.tcl), timed with its extracted wires; the finish
# does not read its result (tried on the timing ECO's database in run top-08, its hold swaps raised the slew on the
# tiles' reset pins)
ran_top-eco-vt: $(TOP_BUILD)/eco_vt.odb
$(TOP_BUILD)/eco_vt.odb: $(TOP_BUILD)/route.odb $(TOP_BUILD)/route.spef $(TOP_BUILD)/eco_vt.signature
	$(call top_route_stage,eco_vt,$<,$@,STAGE_SPEF=$(TOP_BUILD)/route.spef)
$(TOP_BUILD)/eco_vt.signature: $(TOP_BUILD)/route.odb $(TOP_BUILD)/route.spef flow/scripts/eco_vt.tcl

# The finish reads the timing ECO's database (TOP_ECO=1) or the routing stage's (TOP_ECO=0, the default)
# In run top-14 the ECO's detailed router stopped with DRT-1231 in its third iteration, on a pin of each of two hub
# flip-flops without an access point, before it wrote its database, while the routing stage had reached zero
# violations. The finish therefore reads the routing stage's database, and hold is left as that stage leaves it.
TOP_ECO ?= 0
TOP_FINISH_INPUT := $(TOP_BUILD)/$(if $(filter 1,$(TOP_ECO)),eco,route).odb

ran_top-final: $(TOP_BUILD)/final.gds
$(TOP_BUILD)/final.odb: $(TOP_FINISH_INPUT) $(TOP_ROUTED_TILE_VIEWS)/ran_tile.gds $(TOP_BUILD)/final.signature
	$(call top_route_stage,finish,$<,$(TOP_BUILD)/final.odb,FINAL_DEF=$(TOP_BUILD)/final.def \
		FINAL_GDS=$(TOP_BUILD)/final.gds FINAL_VERILOG=$(TOP_BUILD)/final.v FINAL_SPEF=$(TOP_BUILD)/final.spef)
$(TOP_BUILD)/final.signature: $(TOP_FINISH_INPUT) $(TOP_ROUTED_TILE_VIEWS)/ran_tile.gds flow/scripts/finish.tcl \
	$(FINISH_KIT_SCRIPTS)
$(TOP_BUILD)/final.gds $(TOP_BUILD)/final.v $(TOP_BUILD)/final.spef: $(TOP_BUILD)/final.odb
	test -f $@

# Picture of the routed top
ran_top-routed-image: doc/images/ran_top_routed.png
doc/images/ran_top_routed.png: $(TOP_BUILD)/final.odb $(TOP_BUILD)/routed_image.signature
	mkdir -p $(@D) $(TOP_LOGS)
	QT_QPA_PLATFORM=offscreen IMAGE_ROUTES=1 IMAGE_UNITS= IMAGE_WIDTH=1200 STAGE_INPUT=$< IMAGE_FILE=$@ \
		openroad -no_init -gui -exit flow/scripts/image.tcl 2>&1 | tee $(TOP_LOGS)/routed_image.log; \
		test $${PIPESTATUS[0]} -eq 0
$(TOP_BUILD)/routed_image.signature: $(TOP_BUILD)/final.odb flow/scripts/image.tcl
