# Tile synthesis settings

# Design
export PLATFORM = asap7
export DESIGN_NAME = ran_tile
export DESIGN_NICKNAME = ran_tile
PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))../..)
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/designs/ran_tile.json))
export SDC_FILE = $(PROJECT_DIR)/constraints/ran_tile_func.sdc
export SYNTH_HDL_FRONTEND = slang

# Corner and threshold voltages
# The first threshold voltage gives the flops, ties and clock buffers.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# Mapping
# The stock adder map and ABC's first pass give slow carry chains at this clock, so both are off.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# Hierarchy
# Every module is kept, so that no register is merged across the two mid routers and each
# cell keeps its unit's name for the floorplan.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
