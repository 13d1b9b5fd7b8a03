# IR drop map of the top

include flow/virus_activity.mk

IR_BUILD := $(BUILD)/ir_map
IR_INPUT ?= $(BUILD)/ran_top/final.odb
IR_TILE_INPUT ?= $(BUILD)/ran_tile/final.odb
IR_THREADS ?= 2

# Settings of the analysis
IR_SETTINGS = PLATFORM_VARS=$(BUILD)/ran_top/platform.tcl THREADS=$(IR_THREADS) SDC_FILE=constraints/ran_top_func.sdc \
	IR_INPUT_ACTIVITY=0.5 IR_SRAM_MW=3.0 IR_SOURCE_SIZE=1.0 IR_LIMITS=signoff/ran_top.limits.toml

# Run one step of the map: $(1) step, $(2) top database, $(3) bump table, $(4) output folder
ir_map_step = mkdir -p $(4) && $(IR_SETTINGS) IR_STEP=$(1) STAGE_INPUT=$(2) IR_BUMPS=$(3) IR_FOLDER=$(4) \
	IR_TILE_INPUT=$(IR_TILE_INPUT) IR_TILE_POWER=$(4)/tile_power.txt IR_REPORT=$(4)/ir_map.rpt \
	$(if $(filter tile,$(1)),PLATFORM_VARS=$(BUILD)/ran_tile/platform.tcl SDC_FILE=constraints/ran_tile_func.sdc) \
	openroad -no_init -exit -threads $(IR_THREADS) flow/scripts/ir_map.tcl 2>&1 | tee $(4)/$(1).log; \
	test $${PIPESTATUS[0]} -eq 0

.PHONY: ir-map ir-map-bad

# Worst drop per tile instance and for the hub, held to the specification's limit
ir-map:
	$(call ir_map_step,tile,$(IR_INPUT),signoff/ran_top.bumps.toml,$(IR_BUILD)/map)
	$(call ir_map_step,top,$(IR_INPUT),signoff/ran_top.bumps.toml,$(IR_BUILD)/map)

# The same map fed by one bump of each rail in a corner of the die must fail on the limit
ir-map-bad:
	mkdir -p $(IR_BUILD)/bad
	awk '/^sources\./ {print; getline; sub(/\], \[.*/, "]"); print; print "]"; next} /^\[power\]|^#/ {print}' \
		signoff/ran_top.bumps.toml > $(IR_BUILD)/bad/one_bump.toml
	$(call ir_map_step,tile,$(IR_INPUT),$(IR_BUILD)/bad/one_bump.toml,$(IR_BUILD)/bad)
	if ( $(call ir_map_step,top,$(IR_INPUT),$(IR_BUILD)/bad/one_bump.toml,$(IR_BUILD)/bad) ); then \
		echo "ir-map-bad: the check passed on one bump per rail"; exit 1; fi
	grep -q "IR MAP FAIL: worst static drop" $(IR_BUILD)/bad/top.log
	echo "ir-map-bad: the check failed on the limit, as it must"
