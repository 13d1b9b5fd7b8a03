# Power-virus activity of the final netlists

VIRUS_BUILD := $(BUILD)/virus
VIRUS_TOP_NETLIST ?= $(BUILD)/ran_top/final.v
VIRUS_TILE_NETLIST ?= $(BUILD)/ran_tile/final.v
VIRUS_ACTIVITY ?= $(VIRUS_BUILD)/virus.vcd
VIRUS_THREADS ?= $(THREADS)

.PHONY: virus-activity

# Workload run of the top bench on the final netlists, its dump cut to the virus window
virus-activity:
	mkdir -p $(VIRUS_BUILD)
	VIRUS_TOP_NETLIST=$(VIRUS_TOP_NETLIST) VIRUS_TILE_NETLIST=$(VIRUS_TILE_NETLIST) VIRUS_FOLDER=$(VIRUS_BUILD) \
		VIRUS_ACTIVITY=$(VIRUS_ACTIVITY) THREADS=$(VIRUS_THREADS) flow/scripts/virus_activity.sh 2>&1 \
		| tee $(VIRUS_BUILD)/virus_activity.log; test $${PIPESTATUS[0]} -eq 0
