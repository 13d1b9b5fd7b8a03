# Top synthesis settings

# Design
export PLATFORM = asap7
export DESIGN_NAME = ran_top
export DESIGN_NICKNAME = ran_top
PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))../..)
export VERILOG_FILES = $(wildcard $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/designs/ran_top.json)))
export SDC_FILE = $(PROJECT_DIR)/constraints/ran_top_func.sdc
export SYNTH_HDL_FRONTEND = slang

# Tiles
# The tile is hardened on its own, so synthesis keeps its eight copies as black boxes.
export SYNTH_BLACKBOXES = ran_tile
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/scripts/top_synth_tiles.tcl

# Hub SRAMs
SRAMS = fakeram7_128x64 fakeram7_256x32 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef)
export ADDITIONAL_LIBS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib)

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
# The hub is flat logic, so every cell keeps its unit's path in its name.
export SYNTH_HIERARCHICAL = 0
