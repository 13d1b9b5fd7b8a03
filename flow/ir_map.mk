# IR drop map of the top

include flow/virus_activity.mk

IR_BUILD := $(BUILD)/ir_map
IR_INPUT ?= $(BUILD)/ran_top/final.odb
IR_TILE_INPUT ?= $(BUILD)/ran_tile/final.odb
IR_TOP_SPEF ?= $(BUILD)/ran_top/final.spef
IR_TILE_SPEF ?= $(BUILD)/ran_tile/final.spef
IR_TILE_VIEW ?= $(BUILD)/ran_tile/views/ran_tile_slow.lib
IR_ACTIVITY ?= $(VIRUS_ACTIVITY)
IR_BUMPS ?= signoff/ran_top.bumps.toml
IR_SCALE ?= 1.25
IR_THREADS ?= 4
IR_IMAGE_FOLDER ?=
IR_TILES := u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7

# Settings of the analysis
IR_SETTINGS = THREADS=$(IR_THREADS) IR_SCOPE=ran_top_tb/dut IR_MIN_COVERED_PCT=95 IR_SCALE=$(IR_SCALE) \
	IR_TILE_INPUT=$(IR_TILE_INPUT) IR_TILE_SPEF=$(IR_TILE_SPEF) IR_TOP_SPEF=$(IR_TOP_SPEF) IR_TILE_VIEW=$(IR_TILE_VIEW) \
	IR_SRAM_MW=3.0 IR_SOURCE_SIZE=1.0 IR_LIMITS="signoff/ran_top.limits.toml signoff/ran_tile.limits.toml"

# Run the tile's own drop of every instance: $(1) output folder, $(2) activity file
ir_tile_step = mkdir -p $(1) && $(IR_SETTINGS) IR_STEP=tile IR_ACTIVITY=$(2) IR_INSTANCES="$(IR_TILES)" IR_FOLDER=$(1) \
	PLATFORM_VARS=$(BUILD)/ran_tile/platform.tcl SDC_FILE=constraints/ran_tile_func.sdc \
	openroad -no_init -exit -threads $(IR_THREADS) flow/scripts/ir_map.tcl 2>&1 | tee $(1)/tile.log; \
	test $${PIPESTATUS[0]} -eq 0

# Run the top's drop and add the levels: $(1) output folder, $(2) activity file, $(3) bump table, $(4) top database,
# $(5) picture
ir_top_step = mkdir -p $(1) && $(IR_SETTINGS) IR_STEP=top IR_ACTIVITY=$(2) IR_BUMPS=$(3) IR_FOLDER=$(1) \
	STAGE_INPUT=$(4) IR_REPORT=$(1)/ir_map.rpt IR_IMAGE=$(5) \
	PLATFORM_VARS=$(BUILD)/ran_top/platform.tcl SDC_FILE=constraints/ran_top_func.sdc \
	openroad -no_init -exit -threads $(IR_THREADS) flow/scripts/ir_map.tcl 2>&1 | tee $(1)/top.log; \
	test $${PIPESTATUS[0]} -eq 0

# Build a grid variant on the finished top and run the map on it: $(1) variant, $(2) map name
# The top's signal wires stay as they were routed, since a static drop depends on the grid and the currents alone.
# The bump feed points are written from the new grid, as the sign-off table is from the flow's grid. The database
# with the new grid serves this map only.
define ir_grid_map
	rm -rf $(IR_BUILD)/$(2)
	mkdir -p $(IR_BUILD)/$(2)
	GRID_VARIANT=$(1) GRID_REPLACE=1 STAGE_INPUT=$(IR_INPUT) STAGE_OUTPUT=$(IR_BUILD)/$(2)/grid.odb THREADS=$(IR_THREADS) \
		openroad -no_init -exit -threads $(IR_THREADS) flow/scripts/top_grid.tcl 2>&1 | tee $(IR_BUILD)/$(2)/grid.log; \
		test $${PIPESTATUS[0]} -eq 0
	STAGE_INPUT=$(IR_BUILD)/$(2)/grid.odb BUMP_FILE=$(IR_BUILD)/$(2)/bumps.toml THREADS=$(IR_THREADS) \
		openroad -no_init -exit -threads $(IR_THREADS) flow/scripts/top_bumps.tcl 2>&1 | tee $(IR_BUILD)/$(2)/bumps.log; \
		test $${PIPESTATUS[0]} -eq 0
	$(call ir_tile_step,$(IR_BUILD)/$(2),$(IR_ACTIVITY))
	$(call ir_top_step,$(IR_BUILD)/$(2),$(IR_ACTIVITY),$(IR_BUILD)/$(2)/bumps.toml,$(IR_BUILD)/$(2)/grid.odb,$(or $(IR_IMAGE_FOLDER),$(IR_BUILD)/$(2))/ir_map_$(2).svg)
endef

.PHONY: ir-map ir-map-before ir-map-rebuilt ir-map-bad

# Worst drop per tile instance and for the hub at the scaled virus power, held to the specification's limit
ir-map:
	rm -rf $(IR_BUILD)/map
	$(call ir_tile_step,$(IR_BUILD)/map,$(IR_ACTIVITY))
	$(call ir_top_step,$(IR_BUILD)/map,$(IR_ACTIVITY),$(IR_BUMPS),$(IR_INPUT),$(or $(IR_IMAGE_FOLDER),$(IR_BUILD)/map)/ir_map_after.svg)

# The same map with run top-04's grid, the first grid of the top, in place of the finished top's own
ir-map-before:
	$(call ir_grid_map,first,before)

# The same map with the flow's final grid built again, for a finished top that was routed with an earlier grid
ir-map-rebuilt:
	$(call ir_grid_map,final,rebuilt)

# The map must fail with one bump of each rail in a corner of the die, with the activity of the RTL instead of
# the netlists, and with no activity file. The first case reuses the tiles' results of make ir-map if it ran.
ir-map-bad:
	rm -rf $(IR_BUILD)/bad
	mkdir -p $(IR_BUILD)/bad/bumps
	if ls $(IR_BUILD)/map/tile_u_tile*.txt > /dev/null 2>&1; then cp $(IR_BUILD)/map/tile_u_tile*.txt $(IR_BUILD)/bad/bumps/; \
		else $(call ir_tile_step,$(IR_BUILD)/bad/bumps,$(IR_ACTIVITY)); fi
	awk '/^sources\./ {print; getline; sub(/\], \[.*/, "]"); print; print "]"; next} /^\[power\]|^#/ {print}' \
		$(IR_BUMPS) > $(IR_BUILD)/bad/one_bump.toml
	if ( $(call ir_top_step,$(IR_BUILD)/bad/bumps,$(IR_ACTIVITY),$(IR_BUILD)/bad/one_bump.toml,$(IR_INPUT),$(IR_BUILD)/bad/bumps/ir_map.svg) ); then \
		echo "ir-map-bad: the map passed on one bump per rail"; exit 1; fi
	grep -q "IR MAP FAIL: worst static drop" $(IR_BUILD)/bad/bumps/top.log
	echo "ir-map-bad: the map failed on the limit with one bump per rail, as it must"
	if ( $(call ir_tile_step,$(IR_BUILD)/bad/rtl,tests/cases/ir_map_rtl_activity.vcd) ); then \
		echo "ir-map-bad: the map took the activity of the RTL"; exit 1; fi
	grep -q "IR MAP FAIL: the activity file covers" $(IR_BUILD)/bad/rtl/tile.log
	echo "ir-map-bad: the map failed on the activity of the RTL, as it must"
	if ( $(call ir_top_step,$(IR_BUILD)/bad/missing,$(IR_BUILD)/bad/missing/none.vcd,$(IR_BUMPS),$(IR_INPUT),$(IR_BUILD)/bad/missing/ir_map.svg) ); then \
		echo "ir-map-bad: the map ran without an activity file"; exit 1; fi
	grep -q "IR MAP FAIL: cannot read the activity file" $(IR_BUILD)/bad/missing/top.log
	echo "ir-map-bad: the map failed without an activity file, as it must"
