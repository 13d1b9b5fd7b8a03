# Albatross-RAN build

SHELL := /bin/bash
export TMPDIR := /tmp

BUILD := build
THREADS ?= 4

.PHONY: all help lock bench bench-tile bench-top entries model signoff-function ci clean

all: ran_tile-place ran_top-place

help:
	@echo "make bench          run both testbenches in Verilator"
	@echo "make entries        build the tile at MID_RSP_ENTRIES 2 and 8 and measure throughput"
	@echo "make model          run the Murphi protocol models (outside CI)"
	@echo "make ci             the checks that CI runs on every landing"
	@echo "make ran_tile-place place the tile; ran_top-place the top"

# Lock and function
lock:
	signoff lock

bench: bench-tile bench-top

bench-tile:
	tb/run_bench.sh ran_tile

bench-top:
	tb/run_top_bench.sh

entries:
	tests/entries/run.sh

model:
	models/run.sh

signoff-function:
	signoff run signoff/ran_tile.toml --only lock,design,bench --out $(BUILD)/signoff/function_tile
	signoff run signoff/ran_top.toml --only lock,design,bench --out $(BUILD)/signoff/function_top

clean:
	rm -rf $(BUILD)/*

include $(wildcard flow/ran_tile.mk flow/ran_top.mk tests/xcheck/xcheck.mk)
