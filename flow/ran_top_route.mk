# Top clock tree, routing, finish and hand-off views

TOP_ROUTE_THREADS ?= 8
TOP_ROUTED_TILE_VIEWS ?= $(BUILD)/ran_tile/views

# Settings of the stages, by stage
# They are private, so that no tile or placement stage that make builds on the way to them inherits them (the tile's
# own stages would read the tile's views through TILE_VIEWS). Make exports no private setting of a pattern, so the
# targets are listed one by one.
TOP_ROUTE_TARGETS := ran_top-cts ran_top-global-route ran_top-route ran_top-eco ran_top-eco-vt ran_top-eco-close \
	ran_top-final ran_top-handoff \
	$(addprefix $(TOP_BUILD)/,cts.odb global_route.odb route.odb route.spef eco.odb eco.spef eco_vt.odb eco_close.odb \
	final.odb final.gds final.v final.spef cts.signature global_route.signature route.signature extract.signature \
	eco.signature eco_extract.signature eco_vt.signature eco_close.signature final.signature)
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
# Registers on the top's port paths more than 20 ps ahead of their clock's mean at the slow corner get up to three
# clock buffers in front of them (sign-off's bound is 50 ps; run top-14's tree left the register at the end of scan
# chain 11 at 49.9 ps). The ports are those with budgets and the scan ports, which the functional mode times too.
$(TOP_ROUTE_TARGETS): private export PORT_REGISTER_TARGET = 20
$(TOP_ROUTE_TARGETS): private export PORT_REGISTER_BUFFERS = 3
$(TOP_ROUTE_TARGETS): private export PORT_REGISTER_BUFFER = BUFx4_ASAP7_75t_L
$(TOP_ROUTE_TARGETS): private export PORT_REGISTER_PORTS = host_* leaf_* scan_in* scan_out*

# Routing
# Clock nets stay on M4 and above, near the M5 on which the tree stage estimated them. On run top-05's trees, clocks
# routed on M2 to M7 left hold at -32.2 ps (slow) and -50.5 ps (fast) on the global routes, on M4 to M7 at -9.3 and
# -23.0 ps, with setup after the repair at -7.8 and -10.5 ps.
$(TOP_ROUTE_TARGETS): private export CLOCK_MIN_ROUTING_LAYER = M4
# The routing stage repairs slew, the clock pins' slew, setup and hold on the global routes and routes the changed
# nets again incrementally, so that the detailed router starts clean on the repaired netlist. Run top-14 repaired
# setup only there and left hold to the timing ECO on the routed database, whose router then stopped on DRT-1231.
# The repairs time the global routes' parasitics frozen in a file (ROUTE_REPAIR_FROZEN): with the global routes as
# the live source the hold repair legalized and routed again after each of its passes, and in run top-15's first
# two attempts (incremental or not) it placed about 500 buffers for 2,512 endpoints in 8 to 16 minutes, as run
# top-03's took over 40 minutes.
$(TOP_ROUTE_TARGETS): private export ROUTE_INCREMENTAL = 1
$(TOP_ROUTE_TARGETS): private export ROUTE_REPAIR_FROZEN = 1
$(TOP_ROUTE_TARGETS): private export ROUTE_HOLD_REPAIR = 1
# Slew in percent of the limit: run top-14 left 188 pins over the slow corner's 320 ps after extraction
$(TOP_ROUTE_TARGETS): private export ROUTE_SLEW_MARGIN = 10
# Clock nets with a register clock pin over 66 ps on the slow corner's global-route estimate are split for the pins
# over 40 ps: run top-14's estimate read 74.8 ps where sign-off's typical corner read 61.7 ps against 60 ps
$(TOP_ROUTE_TARGETS): private export ROUTE_CLOCK_SLEW_LIMIT = 66
$(TOP_ROUTE_TARGETS): private export ROUTE_CLOCK_SLEW_NEAR = 40
$(TOP_ROUTE_TARGETS): private export ROUTE_CLOCK_SLEW_BUFFER = BUFx4_ASAP7_75t_L
# Hold margin of the routing stage: run top-14's worst hold on the global routes read -15.8 ps at the fast corner
# and sign-off -21.7 ps on the extracted wires, so the margin covers that 6 ps and leaves sign-off's +3 ps aim.
$(TOP_BUILD)/global_route.odb $(TOP_BUILD)/global_route.signature: private export HOLD_MARGIN = 12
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

# Timing ECO on the routed top (flow/scripts/eco.tcl): slew, setup and hold repair on the extracted wires, and the
# detailed router again from the routed database, which routes the changed nets and carries on until no marker is
# left. Run top-08's router, stopped after iteration 5, left 196 markers; run top-14's stopped on DRT-1231 in its
# third iteration. Since run top-15 the routing stage repairs hold and slew on the global routes, and the ECO mends
# what the extracted wires show after detailed routing: in run top-15 five leaf inputs' hold (-10.2 ps at the fast
# corner), one hub register's setup (-6.9 ps at the slow corner) and a few pins' slew.
TOP_ECO_DROUTE_END_ITER ?= 64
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
# The timing ECO's own margins and last router iteration come after the settings above, which they replace for its
# stage. Its hold margin covers the new buffers' nets, which it times with the placement estimate; run top-14's
# 2,361 buffers took 18 ps, and a few dozen take far less. Its setup margin is sign-off's aim and 2 ps: with 5 ps,
# run top-15's ECO read +6.0 ps at the slow corner after its repairs and sign-off +6.1 ps.
$(TOP_BUILD)/eco.odb $(TOP_BUILD)/eco.signature: private export ECO_SETUP_MARGIN = 12
$(TOP_BUILD)/eco.odb $(TOP_BUILD)/eco.signature: private export ECO_HOLD_MARGIN = 8
$(TOP_BUILD)/eco.odb $(TOP_BUILD)/eco.signature: private export DROUTE_END_ITER = $(TOP_ECO_DROUTE_END_ITER)
# The timing ECO routes the whole level afresh after its repairs (flow/scripts/eco.tcl, ECO_REROUTE): carrying on
# from the routed database, its router stopped on DRT-1231 in the first attempt of every run since top-15, and in
# all three attempts of run signoff-03. ECO_REROUTE=changed keeps the unchanged nets' wires.
TOP_ECO_REROUTE ?= all
$(TOP_BUILD)/eco.odb $(TOP_BUILD)/eco.signature: private export ECO_REROUTE = $(TOP_ECO_REROUTE)
$(TOP_BUILD)/eco.signature: private SIGNATURE_VALUES = TOP_ECO_REROUTE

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

.PHONY: ran_top-cts ran_top-global-route ran_top-route ran_top-eco ran_top-eco-vt ran_top-eco-close ran_top-final \
	ran_top-routed-image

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
# An attempt whose router stops on DRT-1231 (a pin without access point) is run again with the wires of those pins'
# nets taken off too (ECO_ACCESS_PINS), up to three attempts; each attempt's log is kept. The router prints the
# database's names, brackets escaped, as the list keeps them. $(1) stage, $(2) input database, $(3) its SPEF
define top_eco_attempts
	mkdir -p $(TOP_LOGS)
	rm -f $(TOP_BUILD)/$(1)_access_pins.txt $(TOP_LOGS)/$(1)_attempt*.log
	for attempt in 1 2 3; do \
		ECO_ACCESS_PINS=$(TOP_BUILD)/$(1)_access_pins.txt STAGE_SPEF=$(3) ROUTE_REPORTS=$(TOP_REPORTS) \
			STAGE_INPUT=$(2) STAGE_OUTPUT=$(TOP_BUILD)/$(1).odb openroad -no_init -exit -threads $(TOP_ROUTE_THREADS) \
			flow/scripts/$(1).tcl 2>&1 | tee $(TOP_LOGS)/$(1).log; \
		if [ $${PIPESTATUS[0]} -eq 0 ]; then exit 0; fi; \
		cp $(TOP_LOGS)/$(1).log $(TOP_LOGS)/$(1)_attempt$$attempt.log; \
		grep -q 'ERROR DRT-1231' $(TOP_LOGS)/$(1).log || exit 1; \
		sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(TOP_LOGS)/$(1).log \
			>> $(TOP_BUILD)/$(1)_access_pins.txt; \
		echo "$(1) attempt $$attempt stopped on DRT-1231; pins without access point:"; \
		cat $(TOP_BUILD)/$(1)_access_pins.txt; \
	done; exit 1
endef
$(TOP_BUILD)/eco.odb: $(TOP_BUILD)/route.odb $(TOP_BUILD)/route.spef $(TOP_BUILD)/eco.signature
	$(call top_eco_attempts,eco,$<,$(TOP_BUILD)/route.spef)
$(TOP_BUILD)/eco.signature: $(TOP_BUILD)/route.odb $(TOP_BUILD)/route.spef flow/scripts/eco.tcl

# Threshold-voltage ECO on the timing ECO's result (flow/scripts/eco_vt.tcl), timed with that result's extracted
# wires. A swap between the R, L and SL twins keeps every wire, so it needs no routing. The timing ECO times the
# nets that its repairs change by the placement estimate, which can read them faster than their routed wires: in
# run top-16 it resized a fanout buffer on the hub's response merge path (BUFx3 SL to BUFx4f L) for +11.3 ps at SS
# by its estimate, and the routed, extracted result read -0.9 ps there. This stage takes such paths back over
# sign-off's 10 ps aim with faster twins, and hold under 3 ps with slower ones where setup keeps its margin.
ran_top-eco-vt: $(TOP_BUILD)/eco_vt.odb
$(TOP_BUILD)/eco.spef: $(TOP_BUILD)/eco.odb $(TOP_BUILD)/eco_extract.signature
	mkdir -p $(TOP_LOGS)
	STAGE_INPUT=$< STAGE_OUTPUT= STAGE_SPEF=$@ openroad -no_init -exit -threads $(TOP_ROUTE_THREADS) \
		flow/scripts/extract.tcl 2>&1 | tee $(TOP_LOGS)/eco_extract.log; test $${PIPESTATUS[0]} -eq 0
$(TOP_BUILD)/eco_extract.signature: $(TOP_BUILD)/eco.odb flow/scripts/extract.tcl
$(TOP_BUILD)/eco_vt.odb $(TOP_BUILD)/eco_vt.signature: private export ECO_SETUP_MARGIN = 12
$(TOP_BUILD)/eco_vt.odb $(TOP_BUILD)/eco_vt.signature: private export ECO_HOLD_MARGIN = 3
$(TOP_BUILD)/eco_vt.odb: $(TOP_BUILD)/eco.odb $(TOP_BUILD)/eco.spef $(TOP_BUILD)/eco_vt.signature
	$(call top_route_stage,eco_vt,$<,$@,STAGE_SPEF=$(TOP_BUILD)/eco.spef)
$(TOP_BUILD)/eco_vt.signature: $(TOP_BUILD)/eco.odb $(TOP_BUILD)/eco.spef flow/scripts/eco_vt.tcl

# Closing ECO on the threshold-voltage ECO's result (flow/scripts/eco_close.tcl), timed with the timing ECO's
# extracted wires at the slow, typical and fast corners: a buffer in front of each endpoint that is still under the
# hold margin at the fast corner, and a larger or moved driver for each clock net with a register or macro clock
# pin over the slew bound at the typical corner; then the changed nets are routed again. Run signoff-05 left one
# leaf input at -4.9 ps of hold at FF, which no threshold-voltage twin of its only cell closes, and ten clock pins
# over sign-off's 60 ps at TT: five behind the global route stage's slew buffer (BUFx4), which drives an SRAM's
# clock pin (25 fF), and five at the end of a 20 um wire from a tree buffer (BUFx12f) that no larger buffer takes
# under 59 ps.
# Hold margin: flat timing read that leaf input 2.3 ps worse than sign-off (-7.2 ps), and the new buffers' nets are
# timed with the placement estimate. Setup margin: sign-off's 10 ps aim and the estimate's error; the room is the
# setup slack under which an endpoint is left, since even the fastest buffer took 20 ps of it at the slow corner.
$(TOP_BUILD)/eco_close.odb $(TOP_BUILD)/eco_close.signature: private export CLOSE_HOLD_MARGIN = 5
$(TOP_BUILD)/eco_close.odb $(TOP_BUILD)/eco_close.signature: private export CLOSE_SETUP_MARGIN = 15
$(TOP_BUILD)/eco_close.odb $(TOP_BUILD)/eco_close.signature: private export CLOSE_SETUP_ROOM = 30
$(TOP_BUILD)/eco_close.odb $(TOP_BUILD)/eco_close.signature: private export CLOSE_HOLD_BUFFERS = \
	BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R
# Clock nets over 57 ps are changed, and a larger driver must read 50 ps on the present wires, which leaves room for
# the new wires of its input and output nets. Nets at 55 to 57 ps keep their wires and their slew. The buffers are
# the tree's (L).
$(TOP_BUILD)/eco_close.odb $(TOP_BUILD)/eco_close.signature: private export CLOSE_CLOCK_SLEW = 57
$(TOP_BUILD)/eco_close.odb $(TOP_BUILD)/eco_close.signature: private export CLOSE_CLOCK_SLEW_TARGET = 50
$(TOP_BUILD)/eco_close.odb $(TOP_BUILD)/eco_close.signature: private export CLOSE_CLOCK_BUFFERS = BUFx6f_ASAP7_75t_L \
	BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
$(TOP_BUILD)/eco_close.odb $(TOP_BUILD)/eco_close.signature: private export DROUTE_END_ITER = $(TOP_ECO_DROUTE_END_ITER)
ran_top-eco-close: $(TOP_BUILD)/eco_close.odb
# Like the timing ECO, an attempt whose router stops on DRT-1231 is run again with the wires of those pins' nets
# taken off too, up to three attempts.
$(TOP_BUILD)/eco_close.odb: $(TOP_BUILD)/eco_vt.odb $(TOP_BUILD)/eco.spef $(TOP_BUILD)/eco_close.signature
	$(call top_eco_attempts,eco_close,$<,$(TOP_BUILD)/eco.spef)
$(TOP_BUILD)/eco_close.signature: $(TOP_BUILD)/eco_vt.odb $(TOP_BUILD)/eco.spef $(TOP_ROUTED_TILE_VIEWS)/ran_tile_typical.lib \
	flow/scripts/eco_close.tcl

# The finish reads the closing ECO's database (TOP_ECO=close, the default), the threshold-voltage ECO's (TOP_ECO=vt),
# the timing ECO's (TOP_ECO=1) or the routing stage's (TOP_ECO=0)
TOP_ECO ?= close
TOP_FINISH_INPUT := $(TOP_BUILD)/$(if $(filter close,$(TOP_ECO)),eco_close,$(if $(filter vt,$(TOP_ECO)),eco_vt,$(if \
	$(filter 1,$(TOP_ECO)),eco,route))).odb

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
