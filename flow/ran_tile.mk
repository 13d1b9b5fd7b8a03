# Tile flow

TILE_BUILD := $(BUILD)/ran_tile
TILE_LOGS := $(TILE_BUILD)/logs
TILE_REPORTS := $(TILE_BUILD)/reports
TILE_THREADS ?= 6
TILE_CONFIG := $(CURDIR)/flow/ran_tile/config.mk
TILE_SDC := constraints/ran_tile_func.sdc

# Synthesis in the stock flow
# DFFHQx4 has no scan twin, so it joins the platform's list, which only the command line can override.
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
TILE_ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TILE_CONFIG) \
	WORK_HOME=$(abspath $(TILE_BUILD))/orfs NUM_CORES=$(TILE_THREADS) DONT_USE_CELLS="$(TILE_DONT_USE)"
TILE_ORFS_NETLIST := $(TILE_BUILD)/orfs/results/asap7/ran_tile/base/1_2_yosys.v
TILE_RTL = $(if $(wildcard designs/ran_tile.json),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/ran_tile.json))

# Settings of the own stages, by stage
TILE_TARGETS := ran_tile-% $(TILE_BUILD)/% doc/images/ran_tile_%
$(TILE_TARGETS): export PLATFORM_VARS = $(TILE_BUILD)/platform.tcl
$(TILE_TARGETS): export DESIGN_NAME = ran_tile
$(TILE_TARGETS): export SDC_FILE = $(TILE_SDC)
$(TILE_TARGETS): export THREADS = $(TILE_THREADS)
$(TILE_TARGETS): export PLACE_SITE = asap7sc7p5t
$(TILE_TARGETS): export CORE_UTILIZATION = 0.58
$(TILE_TARGETS): export DIE_ASPECT_RATIO = 5
$(TILE_TARGETS): export CORE_MARGIN = 0.54
$(TILE_TARGETS): export TAP_DISTANCE = 25
$(TILE_TARGETS): export PIN_PLAN = flow/ran_tile/pins.tcl
$(TILE_TARGETS): export PIN_LENGTH = 0.192
$(TILE_TARGETS): export GRID_PIN_LAYER = M6
$(TILE_TARGETS): export GRID_M5_PITCH = 5.4
$(TILE_TARGETS): export GRID_M6_PITCH = 5.4
$(TILE_TARGETS): export GRID_EXTRA =
$(TILE_TARGETS): export SCAN_FLOP_MAP = DFFHQN SDFH
$(TILE_TARGETS): export SCAN_FLOP_PATTERN = SDFH*
$(TILE_TARGETS): export SCAN_ENABLE = scan_en
$(TILE_TARGETS): export SCAN_ENABLE_PIN = SE
$(TILE_TARGETS): export SCAN_INPUT_PIN = SI
$(TILE_TARGETS): export SCAN_OUTPUT_PIN = QN
$(TILE_TARGETS): export SCAN_CLOCK_PIN = CLK
$(TILE_TARGETS): export SCAN_IN_PORT = scan_in
$(TILE_TARGETS): export SCAN_OUT_PORT = scan_out
$(TILE_TARGETS): export SCAN_DOMAINS = core_clk:0:8
$(TILE_TARGETS): export PLACE_DENSITY = 0.68
$(TILE_TARGETS): export MAX_FANOUT = 24
$(TILE_TARGETS): export SETUP_MARGIN = 20
$(TILE_TARGETS): export REPAIR_SLEW_MARGIN = 20
$(TILE_TARGETS): export LEAF_INPUT_MARGIN = 50
$(TILE_TARGETS): export LEAF_CONTROL_HOLD_MARGIN = 25
$(TILE_TARGETS): export MIN_ROUTING_LAYER = M2
$(TILE_TARGETS): export MAX_ROUTING_LAYER = M6
$(TILE_TARGETS): export SLVT_LIMIT = 0.28
$(TILE_TARGETS): export IMAGE_UNITS = u_root u_request_transport u_response_transport u_mid_a u_mid_b
$(TILE_TARGETS): export IMAGE_WIDTH = 640

# Run one own stage: $(1) script, $(2) input, $(3) output, $(4) more settings
define tile_stage
	mkdir -p $(TILE_LOGS)
	$(4) STAGE_INPUT=$(2) STAGE_OUTPUT=$(3) openroad -no_init -exit -threads $(TILE_THREADS) flow/scripts/$(1).tcl \
		2>&1 | tee $(TILE_LOGS)/$(1).log; test $${PIPESTATUS[0]} -eq 0
endef

.PHONY: ran_tile-synth ran_tile-floorplan ran_tile-pins ran_tile-taps ran_tile-grid ran_tile-scan \
	ran_tile-global-place ran_tile-stitch ran_tile-repair ran_tile-detail-place ran_tile-place ran_tile-report \
	ran_tile-image ran_tile-views ran_tile-check ran_tile-check-floorplan ran_tile-check-floorplan-bad \
	ran_tile-early ran_tile-ci

# Platform files as the stock flow resolves them
$(TILE_BUILD)/platform.tcl: $(TILE_BUILD)/platform.signature
	mkdir -p $(@D)
	$(TILE_ORFS) VERILOG_FILES= $(addprefix print-,TECH_LEF SC_LEF ADDITIONAL_LEFS WC_NLDM_LIB_FILES \
		BC_NLDM_LIB_FILES TAP_CELL_NAME DONT_USE_CELLS MAKE_TRACKS SET_RC_TCL FILL_CELLS PLATFORM_TCL) \
		| sed -n 's/^\([A-Z_]*\): *\(.*\)$$/set platform(\1) {\2}/p' > $@.part
	test $$(wc -l < $@.part) -eq 11
	mv $@.part $@
$(TILE_BUILD)/platform.signature: flow/ran_tile/config.mk
$(TILE_BUILD)/platform.signature: private SIGNATURE_VALUES = TILE_DONT_USE FLOW_HOME

# Synthesis
ran_tile-synth: $(TILE_BUILD)/synth.v

$(TILE_BUILD)/synth.v: $(TILE_BUILD)/synth.signature
	mkdir -p $(TILE_LOGS)
	rm -f $(TILE_ORFS_NETLIST)
	$(TILE_ORFS) $(abspath $(TILE_ORFS_NETLIST)) 2>&1 | tee $(TILE_LOGS)/synth.log; test $${PIPESTATUS[0]} -eq 0
	cp $(TILE_ORFS_NETLIST) $@
	grep -A40 "Chip area" $(TILE_BUILD)/orfs/reports/asap7/ran_tile/base/synth_stat.txt | head -3
$(TILE_BUILD)/synth.signature: $(TILE_RTL) designs/ran_tile.json flow/ran_tile/config.mk $(TILE_SDC)
$(TILE_BUILD)/synth.signature: private SIGNATURE_VALUES = TILE_DONT_USE FLOW_HOME

# Own stages, each from the previous database and its signature
ran_tile-floorplan: $(TILE_BUILD)/floorplan.odb
$(TILE_BUILD)/floorplan.odb: $(TILE_BUILD)/synth.v $(TILE_BUILD)/platform.tcl $(TILE_BUILD)/floorplan.signature
	$(call tile_stage,floorplan,$<,$@)
$(TILE_BUILD)/floorplan.signature: $(TILE_BUILD)/synth.v $(TILE_BUILD)/platform.tcl flow/scripts/floorplan.tcl

ran_tile-pins: $(TILE_BUILD)/pins.odb
$(TILE_BUILD)/pins.odb: $(TILE_BUILD)/floorplan.odb $(TILE_BUILD)/pins.signature
	$(call tile_stage,pins,$<,$@)
$(TILE_BUILD)/pins.signature: $(TILE_BUILD)/floorplan.odb flow/scripts/pins.tcl

ran_tile-taps: $(TILE_BUILD)/taps.odb
$(TILE_BUILD)/taps.odb: $(TILE_BUILD)/pins.odb $(TILE_BUILD)/taps.signature
	$(call tile_stage,taps,$<,$@)
$(TILE_BUILD)/taps.signature: $(TILE_BUILD)/pins.odb flow/scripts/taps.tcl

ran_tile-grid: $(TILE_BUILD)/grid.odb
$(TILE_BUILD)/grid.odb: $(TILE_BUILD)/taps.odb $(TILE_BUILD)/grid.signature
	$(call tile_stage,grid,$<,$@)
$(TILE_BUILD)/grid.signature: $(TILE_BUILD)/taps.odb flow/scripts/grid.tcl

ran_tile-scan: $(TILE_BUILD)/scan.odb
$(TILE_BUILD)/scan.odb: $(TILE_BUILD)/grid.odb $(TILE_BUILD)/scan.signature
	$(call tile_stage,scan,$<,$@)
$(TILE_BUILD)/scan.signature: $(TILE_BUILD)/grid.odb flow/scripts/scan.tcl

ran_tile-global-place: $(TILE_BUILD)/global_place.odb
$(TILE_BUILD)/global_place.odb: $(TILE_BUILD)/scan.odb $(TILE_BUILD)/global_place.signature
	$(call tile_stage,global_place,$<,$@)
$(TILE_BUILD)/global_place.signature: $(TILE_BUILD)/scan.odb flow/scripts/global_place.tcl

ran_tile-stitch: $(TILE_BUILD)/stitch.odb
$(TILE_BUILD)/stitch.odb: $(TILE_BUILD)/global_place.odb $(TILE_BUILD)/stitch.signature
	$(call tile_stage,stitch,$<,$@)
$(TILE_BUILD)/stitch.signature: $(TILE_BUILD)/global_place.odb flow/scripts/stitch.tcl

ran_tile-repair: $(TILE_BUILD)/repair.odb
$(TILE_BUILD)/repair.odb: $(TILE_BUILD)/stitch.odb $(TILE_BUILD)/repair.signature
	$(call tile_stage,repair,$<,$@)
$(TILE_BUILD)/repair.signature: $(TILE_BUILD)/stitch.odb flow/scripts/repair.tcl

ran_tile-detail-place: $(TILE_BUILD)/detail_place.odb
$(TILE_BUILD)/detail_place.odb: $(TILE_BUILD)/repair.odb $(TILE_BUILD)/detail_place.signature
	$(call tile_stage,detail_place,$<,$@)
$(TILE_BUILD)/detail_place.signature: $(TILE_BUILD)/repair.odb flow/scripts/detail_place.tcl

ran_tile-place: ran_tile-report ran_tile-image

# Views of the placed tile for the top, at the slow corner with ideal clocks
ran_tile-views: $(TILE_BUILD)/placed_views/ran_tile.lef
$(TILE_BUILD)/placed_views/ran_tile.lef: $(TILE_BUILD)/detail_place.odb $(TILE_BUILD)/placed_views.signature
	$(call tile_stage,views,$<,,VIEW_CORNER=slow VIEW_LEF=$(TILE_BUILD)/placed_views/ran_tile.lef VIEW_LIB=$(TILE_BUILD)/placed_views/ran_tile_slow.lib)
	$(call tile_stage,views,$<,,VIEW_CORNER=typical VIEW_LIB=$(TILE_BUILD)/placed_views/ran_tile_typical.lib)
	$(call tile_stage,views,$<,,VIEW_CORNER=fast VIEW_LIB=$(TILE_BUILD)/placed_views/ran_tile_fast.lib)
$(TILE_BUILD)/placed_views.signature: $(TILE_BUILD)/detail_place.odb flow/scripts/views.tcl

# Files written after the first one of their stage depend on it
# Make -n follows no grouped target to the stages after it, so a stage's other files are listed this way.
$(TILE_BUILD)/placed_views/ran_tile_slow.lib: $(TILE_BUILD)/placed_views/ran_tile.lef
	test -f $@

# Reports and picture of the placed tile
ran_tile-report: $(TILE_REPORTS)/detail_place.rpt
$(TILE_REPORTS)/detail_place.rpt: $(TILE_BUILD)/detail_place.odb $(TILE_BUILD)/report.signature
	$(call tile_stage,report,$<,,STAGE_NAME=detail_place STAGE_REPORT=$@)
$(TILE_BUILD)/report.signature: $(TILE_BUILD)/detail_place.odb flow/scripts/report.tcl

ran_tile-image: doc/images/ran_tile_placed.png
doc/images/ran_tile_placed.png: $(TILE_BUILD)/detail_place.odb $(TILE_BUILD)/placed_image.signature
	mkdir -p $(@D) $(TILE_LOGS)
	QT_QPA_PLATFORM=offscreen STAGE_INPUT=$< IMAGE_FILE=$@ openroad -no_init -gui -exit flow/scripts/image.tcl \
		2>&1 | tee $(TILE_LOGS)/image.log; test $${PIPESTATUS[0]} -eq 0
$(TILE_BUILD)/placed_image.signature: $(TILE_BUILD)/detail_place.odb flow/scripts/image.tcl

# Checks of the placed tile
ran_tile-check: $(TILE_BUILD)/stitch.odb flow/scripts/check_design.tcl
	$(call tile_stage,check_design,$<,)

ran_tile-check-floorplan: $(TILE_BUILD)/stitch.odb flow/scripts/check_floorplan.tcl flow/ran_tile/targets.tcl
	$(call tile_stage,check_floorplan,$<,,TARGETS=flow/ran_tile/targets.tcl)

# The check must fail on a tile with a leaf pin on the wrong edge, too high a routing layer and a cut chain
ran_tile-check-floorplan-bad: $(TILE_BUILD)/stitch.odb flow/scripts/check_floorplan.tcl tests/cases/ran_tile_bad_floorplan.tcl
	mkdir -p $(TILE_LOGS)
	if TARGETS=flow/ran_tile/targets.tcl CASE=tests/cases/ran_tile_bad_floorplan.tcl STAGE_INPUT=$< \
		openroad -no_init -exit -threads $(TILE_THREADS) flow/scripts/check_floorplan.tcl > $(TILE_LOGS)/check_floorplan_bad.log 2>&1; then \
		echo "check_floorplan passed a bad floorplan"; exit 1; fi
	grep "^FAIL" $(TILE_LOGS)/check_floorplan_bad.log
	grep -q "^FAIL pins:" $(TILE_LOGS)/check_floorplan_bad.log
	grep -q "^FAIL layers/signal:" $(TILE_LOGS)/check_floorplan_bad.log
	grep -q "^FAIL scan/coverage:" $(TILE_LOGS)/check_floorplan_bad.log
	grep -q "^FLOORPLAN FAIL" $(TILE_LOGS)/check_floorplan_bad.log
	echo "check_floorplan failed on the bad floorplan, as it must"

# Early sign-off on the placed database
TILE_EARLY_DB ?= $(TILE_BUILD)/detail_place.odb
ran_tile-early: $(TILE_EARLY_DB)
	signoff run signoff/ran_tile.toml --early $(TILE_EARLY_DB) --out $(BUILD)/signoff_early_tile

# CI: through global placement, then the checks
ran_tile-ci: ran_tile-check ran_tile-check-floorplan ran_tile-check-floorplan-bad
	$(MAKE) --no-print-directory ran_tile-early TILE_EARLY_DB=$(TILE_BUILD)/stitch.odb
