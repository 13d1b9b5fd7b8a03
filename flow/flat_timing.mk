# Flat timing across the hierarchy

FLAT_BUILD := $(BUILD)/flat_timing
FLAT_THREADS ?= 2
# The sign-off runs of both levels write the final netlists and each corner's extraction
FLAT_SIGNOFF ?= $(BUILD)/signoff
FLAT_TOP_NETLIST ?= $(FLAT_SIGNOFF)/ran_top/layout/final.v
FLAT_TOP_SPEF_slow ?= $(FLAT_SIGNOFF)/ran_top/parasitics/SS.spef
FLAT_TOP_SPEF_fast ?= $(FLAT_SIGNOFF)/ran_top/parasitics/FF.spef
FLAT_TILE_NETLIST ?= $(FLAT_SIGNOFF)/ran_tile/layout/final.v
FLAT_TILE_SPEF_slow ?= $(FLAT_SIGNOFF)/ran_tile/parasitics/SS.spef
FLAT_TILE_SPEF_fast ?= $(FLAT_SIGNOFF)/ran_tile/parasitics/FF.spef
FLAT_PHYSICAL_CELLS ?= TAPCELL* FILLER* DECAP*
FLAT_CLOCKS ?= propagated
# The top's hand-off constraints of each mode and corner, whose port delays count from the register that the top's
# own timing chose, with each tile as its timing view. The committed constraints would choose it again from the
# flat netlist, whose mean clock arrival counts the tiles' registers too: 478.0 ps at the slow corner on run
# top-16, against 465.1 ps in sign-off, which moved every port budget 12.9 ps later.
FLAT_SDC_FOLDER ?= $(BUILD)/ran_top/handoff
FLAT_MODES := func shift
FLAT_CORNERS := slow fast
FLAT_RUNS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),flat-timing-$(mode)-$(corner)))

# Run one corner and mode: $(1) mode, $(2) corner, $(3) output folder, $(4) tile netlist, $(5) tile SPEF, $(6) top SPEF
define flat_run
	mkdir -p $(3); \
	FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_OUT=$(3) FLAT_SDC=$(FLAT_SDC_FOLDER)/ran_top_$(1)_$(2).sdc \
		FLAT_PLATFORM=$(FLAT_BUILD)/platform.tcl FLAT_PHYSICAL_CELLS="$(FLAT_PHYSICAL_CELLS)" FLAT_CLOCKS=$(FLAT_CLOCKS) \
		FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(6) FLAT_TILE_NETLIST=$(4) FLAT_TILE_SPEF=$(5) \
		sta -no_init -no_splash -threads $(FLAT_THREADS) -exit flow/scripts/flat_timing.tcl \
		> $(3)/flat_timing.log 2>&1; status=$$?; grep "^flat timing:" $(3)/flat_timing.log; exit $$status
endef

.PHONY: flat-timing flat-timing-bad $(FLAT_RUNS)

# Library lists of both corners as the stock flow resolves them for the top
# The top's own platform file adds the tile's Liberty view to the slow list, so these lists are read afresh.
$(FLAT_BUILD)/platform.tcl: flow/ran_top/config.mk flow/flat_timing.mk
	mkdir -p $(@D)
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/ran_top/config.mk \
		WORK_HOME=$(abspath $(FLAT_BUILD))/orfs VERILOG_FILES= \
		print-WC_NLDM_LIB_FILES print-BC_NLDM_LIB_FILES print-ADDITIONAL_LIBS \
		| sed -n 's/^\([A-Z_]*\): *\(.*\)$$/set platform(\1) {\2}/p' > $@.part
	test $$(wc -l < $@.part) -eq 3
	mv $@.part $@

# Each corner and mode in its own session, since several corners in one session mix generated clock latencies
$(FLAT_RUNS): flat-timing-%: $(FLAT_BUILD)/platform.tcl
	$(call flat_run,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),$(FLAT_BUILD)/$*,$(FLAT_TILE_NETLIST),$(FLAT_TILE_SPEF_$(word 2,$(subst -, ,$*))),$(FLAT_TOP_SPEF_$(word 2,$(subst -, ,$*))))

# All four runs, then one summary
# Each run takes about 2 GB; make -j 2 runs two at a time.
flat-timing: $(FLAT_BUILD)/platform.tcl
	rm -f $(FLAT_BUILD)/summary.txt
	status=0; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k $(FLAT_RUNS) || status=1; \
	for run in $(FLAT_RUNS); do \
		echo "== $${run#flat-timing-}" >> $(FLAT_BUILD)/summary.txt; \
		cat $(FLAT_BUILD)/$${run#flat-timing-}/summary.txt >> $(FLAT_BUILD)/summary.txt 2>/dev/null \
			|| echo "no summary" >> $(FLAT_BUILD)/summary.txt; \
	done; \
	echo "summary in $(FLAT_BUILD)/summary.txt"; \
	exit $$status

# The check must fail on a tile SPEF of the wrong design, a missing tile netlist and a tile that does not link,
# each for its own reason
flat-timing-bad: $(FLAT_BUILD)/platform.tcl
	@echo "flat-timing-bad: the top's SPEF given for every tile"
	if ($(call flat_run,func,slow,$(FLAT_BUILD)/bad_spef,$(FLAT_TILE_NETLIST),$(FLAT_TOP_SPEF_slow),$(FLAT_TOP_SPEF_slow))); then \
		echo "flat-timing-bad: FAIL, a wrong tile SPEF passed"; exit 1; fi
	grep -q "^error: parasitics do not cover every net" $(FLAT_BUILD)/bad_spef/summary.txt
	@echo "flat-timing-bad: a missing tile netlist"
	if ($(call flat_run,func,slow,$(FLAT_BUILD)/bad_netlist,$(FLAT_BUILD)/missing/ran_tile.v,$(FLAT_TILE_SPEF_slow),$(FLAT_TOP_SPEF_slow))); then \
		echo "flat-timing-bad: FAIL, a missing tile netlist passed"; exit 1; fi
	grep -q "^error: missing or empty input" $(FLAT_BUILD)/bad_netlist/summary.txt
	@echo "flat-timing-bad: the top's netlist given for the tile, which leaves ran_tile undefined"
	if ($(call flat_run,func,slow,$(FLAT_BUILD)/bad_link,$(FLAT_TOP_NETLIST),$(FLAT_TILE_SPEF_slow),$(FLAT_TOP_SPEF_slow))); then \
		echo "flat-timing-bad: FAIL, an unlinked tile passed"; exit 1; fi
	grep -q "^error: .* instances without a timing view" $(FLAT_BUILD)/bad_link/summary.txt
	@echo "flat-timing-bad: PASS, the check failed on every bad input"
