# Top flow

TOP_BUILD := $(BUILD)/ran_top
TOP_LOGS := $(TOP_BUILD)/logs
TOP_REPORTS := $(TOP_BUILD)/reports
TOP_THREADS ?= 4
TOP_CONFIG := $(CURDIR)/flow/ran_top/config.mk
TOP_SDC := constraints/ran_top_func.sdc

# Views of the placed tile
TOP_TILE_VIEWS ?= $(BUILD)/ran_tile/placed_views
TOP_TILE_LEF ?= $(TOP_TILE_VIEWS)/ran_tile.lef
TOP_TILE_LIB ?= $(TOP_TILE_VIEWS)/ran_tile_slow.lib

# Synthesis in the stock flow
# DFFHQx4 has no scan twin, so it joins the platform's list, which only the command line can override.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
TOP_ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_CONFIG) \
	WORK_HOME=$(abspath $(TOP_BUILD))/orfs NUM_CORES=$(TOP_THREADS) DONT_USE_CELLS="$(TOP_DONT_USE)"
TOP_ORFS_RESULTS := $(TOP_BUILD)/orfs/results/asap7/ran_top/base
TOP_ORFS_NETLIST := $(TOP_ORFS_RESULTS)/1_2_yosys.v
TOP_RTL = $(if $(wildcard designs/ran_top.json),$(wildcard $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/ran_top.json)))

# Settings of the own stages, by stage
TOP_TARGETS := ran_top-% $(TOP_BUILD)/% doc/images/ran_top_% signoff/ran_top.bumps.toml ir-map-before ir-map-rebuilt
$(TOP_TARGETS): export PLATFORM_VARS = $(TOP_BUILD)/platform.tcl
$(TOP_TARGETS): export DESIGN_NAME = ran_top
$(TOP_TARGETS): export SDC_FILE = $(TOP_SDC)
$(TOP_TARGETS): export THREADS = $(TOP_THREADS)
$(TOP_TARGETS): export PLACE_SITE = asap7sc7p5t
$(TOP_TARGETS): export HUB_WIDTH = 70
$(TOP_TARGETS): export CHANNEL_WIDTH = 9.8
$(TOP_TARGETS): export CHANNEL_LIMIT = 10
$(TOP_TARGETS): export EDGE_ROWS = 16
$(TOP_TARGETS): export TAP_DISTANCE = 25
$(TOP_TARGETS): export PIN_PLAN = flow/scripts/top_pins.tcl
$(TOP_TARGETS): export PIN_LENGTH = 0.192
# Power grid: final, or first for run top-04's grid
# The channel pin plan leaves M7 over the tiles to the grid, so every strap pair stays.
$(TOP_TARGETS): export GRID_VARIANT = final
$(TOP_TARGETS): export GRID_M7_TILE_STEP = 1
# Leaf pins of the edges that face another tile: channel, on M7 in the channel CHANNEL_PIN_OFFSET from the tile,
# or die_edge, whose global route did not converge (runs top-10 to top-13)
$(TOP_TARGETS): export LEAF_PIN_PLAN = channel
$(TOP_TARGETS): export CHANNEL_PIN_OFFSET = 2.5
# Die-edge plan: the channels' horizontal tracks at the stack edges, the rest on M7 over the tiles
$(TOP_TARGETS): export LEAF_ESCAPE_LAYERS = M2 M4 M6
$(TOP_TARGETS): export LEAF_ESCAPE_LEAVES = 1
# The global router's cells are 0.57 um wide; each keeps one free M7 track spare
$(TOP_TARGETS): export LEAF_GCELL = 0.57
$(TOP_TARGETS): export LEAF_GCELL_SPARE = 1
$(TOP_TARGETS): export LEAF_ESCAPE_CLEARANCE = 0.3
# Leaf port buffers in the first rows beside their tile pins, under the die pin where the wire crosses the tiles
# They are private to the top's global placement, since its script is the tile's too, and a tile stage that make
# builds on the way to a top target would otherwise read them into its signature and build again.
$(TOP_BUILD)/global_place.odb $(TOP_BUILD)/global_place.signature: private export LEAF_BUFFER_INSET = 2.2
$(TOP_BUILD)/global_place.odb $(TOP_BUILD)/global_place.signature: private export LEAF_CROSSING_LAYER = M7
$(TOP_TARGETS): export BUMP_PITCH = 50
$(TOP_TARGETS): export BUMP_PAD = 16
$(TOP_TARGETS): export SCAN_FLOP_MAP = DFFHQN SDFH
$(TOP_TARGETS): export SCAN_FLOP_PATTERN = SDFH*
$(TOP_TARGETS): export SCAN_ENABLE = scan_en
$(TOP_TARGETS): export SCAN_ENABLE_FREE = 1
$(TOP_TARGETS): export SCAN_ENABLE_PIN = SE
$(TOP_TARGETS): export SCAN_INPUT_PIN = SI
$(TOP_TARGETS): export SCAN_OUTPUT_PIN = QN
$(TOP_TARGETS): export SCAN_CLOCK_PIN = CLK
$(TOP_TARGETS): export SCAN_IN_PORT = scan_in
$(TOP_TARGETS): export SCAN_OUT_PORT = scan_out
$(TOP_TARGETS): export SCAN_DOMAINS = core_clk:8:4 host_clk:12:1
$(TOP_TARGETS): export PLACE_DENSITY = 0.6
$(TOP_TARGETS): export MAX_FANOUT = 24
# Setup margin of the repairs at placement, tree and global route
# Run top-04's worst path lost 88 ps of data delay from placement to the routed database and read the capture
# clock 64 ps early; a 20 ps margin at placement left it at -40.7 ps in sign-off. With 80 ps, the placed top
# kept +36.9 ps after legalization and +8.9 ps after the tree (run top-05).
$(TOP_TARGETS): export SETUP_MARGIN = 80
$(TOP_TARGETS): export REPAIR_SLEW_MARGIN = 0
$(TOP_TARGETS): export MIN_ROUTING_LAYER = M2
$(TOP_TARGETS): export MAX_ROUTING_LAYER = M7
$(TOP_TARGETS): export SLVT_LIMIT = 0.28
$(TOP_TARGETS): export IMAGE_WIDTH = 1200

# Run one own stage: $(1) script, $(2) input, $(3) output, $(4) more settings
define top_stage
	mkdir -p $(TOP_LOGS)
	$(4) STAGE_INPUT=$(2) STAGE_OUTPUT=$(3) openroad -no_init -exit -threads $(TOP_THREADS) flow/scripts/$(1).tcl \
		2>&1 | tee $(TOP_LOGS)/$(1).log; test $${PIPESTATUS[0]} -eq 0
endef

.PHONY: ran_top-synth ran_top-floorplan ran_top-macros ran_top-taps ran_top-grid ran_top-pins ran_top-scan \
	ran_top-global-place ran_top-stitch ran_top-repair ran_top-detail-place ran_top-place ran_top-report ran_top-image \
	ran_top-bumps ran_top-early

# Platform files as the stock flow resolves them, with the SRAM and tile views added to the slow corner
$(TOP_BUILD)/platform.tcl: $(TOP_TILE_LEF) $(TOP_TILE_LIB) $(TOP_BUILD)/platform.signature
	mkdir -p $(@D)
	$(TOP_ORFS) VERILOG_FILES= $(addprefix print-,TECH_LEF SC_LEF ADDITIONAL_LEFS ADDITIONAL_LIBS WC_NLDM_LIB_FILES \
		BC_NLDM_LIB_FILES TAP_CELL_NAME DONT_USE_CELLS MAKE_TRACKS SET_RC_TCL FILL_CELLS PLATFORM_TCL) \
		| sed -n 's/^\([A-Z_]*\): *\(.*\)$$/set platform(\1) {\2}/p' > $@.part
	test $$(wc -l < $@.part) -eq 12
	echo 'lappend platform(ADDITIONAL_LEFS) $(abspath $(TOP_TILE_LEF))' >> $@.part
	echo 'lappend platform(WC_NLDM_LIB_FILES) {*}$$platform(ADDITIONAL_LIBS) $(abspath $(TOP_TILE_LIB))' >> $@.part
	mv $@.part $@
$(TOP_BUILD)/platform.signature: flow/ran_top/config.mk $(TOP_TILE_LEF) $(TOP_TILE_LIB)
$(TOP_BUILD)/platform.signature: private SIGNATURE_VALUES = TOP_DONT_USE FLOW_HOME TOP_TILE_PATHS
TOP_TILE_PATHS = $(abspath $(TOP_TILE_LEF) $(TOP_TILE_LIB))

# Synthesis of the hub, with the tiles as black boxes
ran_top-synth: $(TOP_BUILD)/synth.v

$(TOP_BUILD)/synth.v: $(TOP_BUILD)/synth.signature
	mkdir -p $(TOP_LOGS)
	rm -f $(TOP_ORFS_RESULTS)/1_1_yosys_canonicalize.rtlil $(TOP_ORFS_NETLIST)
	$(TOP_ORFS) $(abspath $(TOP_ORFS_NETLIST)) 2>&1 | tee $(TOP_LOGS)/synth.log; test $${PIPESTATUS[0]} -eq 0
	cp $(TOP_ORFS_NETLIST) $@
	grep -A40 "Chip area" $(TOP_BUILD)/orfs/reports/asap7/ran_top/base/synth_stat.txt | head -3
$(TOP_BUILD)/synth.signature: $(TOP_RTL) designs/ran_top.json flow/ran_top/config.mk flow/scripts/top_synth_tiles.tcl $(TOP_SDC)
$(TOP_BUILD)/synth.signature: private SIGNATURE_VALUES = TOP_DONT_USE FLOW_HOME

# Own stages, each from the previous database and its signature
ran_top-floorplan: $(TOP_BUILD)/floorplan.odb
$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/synth.v $(TOP_BUILD)/platform.tcl $(TOP_BUILD)/floorplan.signature
	$(call top_stage,top_floorplan,$<,$@)
$(TOP_BUILD)/floorplan.signature: $(TOP_BUILD)/synth.v $(TOP_BUILD)/platform.tcl flow/scripts/top_floorplan.tcl

ran_top-macros: $(TOP_BUILD)/macros.odb
$(TOP_BUILD)/macros.odb: $(TOP_BUILD)/floorplan.odb $(TOP_BUILD)/macros.signature
	$(call top_stage,top_macros,$<,$@)
$(TOP_BUILD)/macros.signature: $(TOP_BUILD)/floorplan.odb flow/scripts/top_macros.tcl

ran_top-taps: $(TOP_BUILD)/taps.odb
$(TOP_BUILD)/taps.odb: $(TOP_BUILD)/macros.odb $(TOP_BUILD)/taps.signature
	$(call top_stage,taps,$<,$@)
$(TOP_BUILD)/taps.signature: $(TOP_BUILD)/macros.odb flow/scripts/taps.tcl

ran_top-grid: $(TOP_BUILD)/grid.odb
$(TOP_BUILD)/grid.odb: $(TOP_BUILD)/taps.odb $(TOP_BUILD)/grid.signature
	$(call top_stage,top_grid,$<,$@)
$(TOP_BUILD)/grid.signature: $(TOP_BUILD)/taps.odb flow/scripts/top_grid.tcl

ran_top-pins: $(TOP_BUILD)/pins.odb
$(TOP_BUILD)/pins.odb: $(TOP_BUILD)/grid.odb $(TOP_BUILD)/pins.signature
	$(call top_stage,pins,$<,$@)
$(TOP_BUILD)/pins.signature: $(TOP_BUILD)/grid.odb flow/scripts/pins.tcl

ran_top-scan: $(TOP_BUILD)/scan.odb
$(TOP_BUILD)/scan.odb: $(TOP_BUILD)/pins.odb $(TOP_BUILD)/scan.signature
	$(call top_stage,scan,$<,$@)
$(TOP_BUILD)/scan.signature: $(TOP_BUILD)/pins.odb flow/scripts/scan.tcl

ran_top-global-place: $(TOP_BUILD)/global_place.odb
$(TOP_BUILD)/global_place.odb: $(TOP_BUILD)/scan.odb $(TOP_BUILD)/global_place.signature
	$(call top_stage,global_place,$<,$@)
$(TOP_BUILD)/global_place.signature: $(TOP_BUILD)/scan.odb flow/scripts/global_place.tcl

ran_top-stitch: $(TOP_BUILD)/stitch.odb
$(TOP_BUILD)/stitch.odb: $(TOP_BUILD)/global_place.odb $(TOP_BUILD)/stitch.signature
	$(call top_stage,stitch,$<,$@)
$(TOP_BUILD)/stitch.signature: $(TOP_BUILD)/global_place.odb flow/scripts/stitch.tcl

ran_top-repair: $(TOP_BUILD)/repair.odb
$(TOP_BUILD)/repair.odb: $(TOP_BUILD)/stitch.odb $(TOP_BUILD)/repair.signature
	$(call top_stage,repair,$<,$@)
$(TOP_BUILD)/repair.signature: $(TOP_BUILD)/stitch.odb flow/scripts/repair.tcl

ran_top-detail-place: $(TOP_BUILD)/detail_place.odb
$(TOP_BUILD)/detail_place.odb: $(TOP_BUILD)/repair.odb $(TOP_BUILD)/detail_place.signature
	$(call top_stage,detail_place,$<,$@)
$(TOP_BUILD)/detail_place.signature: $(TOP_BUILD)/repair.odb flow/scripts/detail_place.tcl

ran_top-place: ran_top-report ran_top-image

# Bump feed points for sign-off, from the power grid
ran_top-bumps: signoff/ran_top.bumps.toml
signoff/ran_top.bumps.toml: $(TOP_BUILD)/grid.odb $(TOP_BUILD)/bumps.signature
	$(call top_stage,top_bumps,$<,,BUMP_FILE=$@)
$(TOP_BUILD)/bumps.signature: $(TOP_BUILD)/grid.odb flow/scripts/top_bumps.tcl

# Reports and picture of the placed top
ran_top-report: $(TOP_REPORTS)/detail_place.rpt
$(TOP_REPORTS)/detail_place.rpt: $(TOP_BUILD)/detail_place.odb $(TOP_BUILD)/report.signature
	$(call top_stage,report,$<,,STAGE_NAME=detail_place STAGE_REPORT=$@)
$(TOP_BUILD)/report.signature: $(TOP_BUILD)/detail_place.odb flow/scripts/report.tcl

ran_top-image: doc/images/ran_top_placed.png
doc/images/ran_top_placed.png: $(TOP_BUILD)/detail_place.odb $(TOP_BUILD)/placed_image.signature
	mkdir -p $(@D) $(TOP_LOGS)
	QT_QPA_PLATFORM=offscreen STAGE_INPUT=$< IMAGE_FILE=$@ openroad -no_init -gui -exit flow/scripts/top_image.tcl \
		2>&1 | tee $(TOP_LOGS)/image.log; test $${PIPESTATUS[0]} -eq 0
$(TOP_BUILD)/placed_image.signature: $(TOP_BUILD)/detail_place.odb flow/scripts/top_image.tcl

# Early sign-off on the synthesized netlist or a placed database
# TOP_EARLY_FLAGS can point the tile's views elsewhere, as in -D tile_views=FOLDER.
TOP_EARLY_INPUT ?= $(TOP_BUILD)/detail_place.odb
TOP_EARLY_FLAGS ?=
ran_top-early: $(TOP_EARLY_INPUT)
	signoff run signoff/ran_top.toml --early $(TOP_EARLY_INPUT) $(TOP_EARLY_FLAGS) --out $(BUILD)/signoff_early_top

# Floorplan and scan targets, each group on the first stage's database that has it
# The pins stage fixes the outline, macros, keep-outs, pins and layers; the chains exist from the stitch stage on.
TOP_CHECK_FLOORPLAN := TARGETS=flow/ran_top/targets.tcl openroad -no_init -exit -threads $(TOP_THREADS) flow/scripts/check_top_floorplan.tcl
TOP_CHECK_SCRIPTS := flow/scripts/check_top_floorplan.tcl flow/scripts/verdict.tcl flow/ran_top/targets.tcl signoff/ran_top.limits.toml

.PHONY: ran_top-check-pins ran_top-check-scan ran_top-check-floorplan ran_top-check-floorplan-bad ran_top-ci

ran_top-check-pins: $(TOP_BUILD)/pins.odb $(TOP_CHECK_SCRIPTS)
	mkdir -p $(TOP_LOGS)
	CHECK_GROUPS="outline macros keepout pins layers" STAGE_INPUT=$< $(TOP_CHECK_FLOORPLAN) \
		2>&1 | tee $(TOP_LOGS)/check_floorplan_pins.log; test $${PIPESTATUS[0]} -eq 0

ran_top-check-scan: $(TOP_BUILD)/stitch.odb $(TOP_CHECK_SCRIPTS)
	mkdir -p $(TOP_LOGS)
	CHECK_GROUPS=scan STAGE_INPUT=$< $(TOP_CHECK_FLOORPLAN) \
		2>&1 | tee $(TOP_LOGS)/check_floorplan_stitch.log; test $${PIPESTATUS[0]} -eq 0

ran_top-check-floorplan: ran_top-check-pins ran_top-check-scan

# The check must fail on a top with a leaf pin off the die edge, another out of its channel, a tile turned the wrong way and a cut chain
ran_top-check-floorplan-bad: $(TOP_BUILD)/stitch.odb $(TOP_CHECK_SCRIPTS) tests/cases/ran_top_bad_floorplan.tcl
	mkdir -p $(TOP_LOGS)
	if CHECK_GROUPS="outline macros pins layers scan" CASE=tests/cases/ran_top_bad_floorplan.tcl STAGE_INPUT=$< $(TOP_CHECK_FLOORPLAN) \
		> $(TOP_LOGS)/check_floorplan_bad.log 2>&1; then \
		echo "check_top_floorplan passed a bad floorplan"; exit 1; fi
	grep "^FAIL" $(TOP_LOGS)/check_floorplan_bad.log
	grep -q "^FAIL pins/leaf/outer:" $(TOP_LOGS)/check_floorplan_bad.log
	grep -q "^FAIL pins/leaf/inner:" $(TOP_LOGS)/check_floorplan_bad.log
	grep -q "^FAIL macro/u_tile2:" $(TOP_LOGS)/check_floorplan_bad.log
	grep -q "^FAIL scan/chain9:" $(TOP_LOGS)/check_floorplan_bad.log
	grep -q "^FAIL scan/coverage:" $(TOP_LOGS)/check_floorplan_bad.log
	grep -q "^FLOORPLAN FAIL" $(TOP_LOGS)/check_floorplan_bad.log
	echo "check_top_floorplan failed on the bad floorplan, as it must"

# CI: through scan stitching, then the checks
ran_top-ci: ran_top-check-floorplan ran_top-check-floorplan-bad
