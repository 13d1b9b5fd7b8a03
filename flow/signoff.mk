# Full sign-off: every level to GDS, the sign-off command and the own checks

SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_SUMMARY := $(SIGNOFF_OUT)/summary.txt
SIGNOFF_LEVELS := ran_tile ran_top
# More options of the sign-off command, such as --record to renew runs/signoff.csv
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-build signoff-run signoff-checks

# Every step runs, whatever the steps before it gave; the target fails if any step failed.
signoff: signoff-build
	@rm -f $(SIGNOFF_SUMMARY)
	$(MAKE) --no-print-directory -k signoff-run signoff-checks; status=$$?; \
	echo; cat $(SIGNOFF_SUMMARY); \
	echo "signoff: failed steps:" $$(cat $(SIGNOFF_OUT)/failed_run $(SIGNOFF_OUT)/failed_checks 2>/dev/null); \
	exit $$status

# Build every level to GDS and write its hand-off views
signoff-build:
	$(MAKE) --no-print-directory ran_tile-handoff
	$(MAKE) --no-print-directory ran_top-handoff

# Run one step and record its result: $(1) name, $(2) command, $(3) list of failed steps. A failed step is added to
# the list and the next step still runs; the target fails at its end if the list is not empty.
define signoff_step
	@mkdir -p $(SIGNOFF_OUT)
	@echo "Running $(1)"
	@if $(2) > $(SIGNOFF_OUT)/$(1).log 2>&1; then result=pass; else result=FAIL; fi; \
	verdict=$$(grep -ao "SIGNOFF [A-Z]*" $(SIGNOFF_OUT)/$(1).log | tail -1); \
	printf "%-28s %-5s %s\n" "$(1)" "$$result" "$$verdict" | tee -a $(SIGNOFF_SUMMARY); \
	if [ $$result != pass ]; then echo "$(1)" >> $(3); fi
endef

# The sign-off command on each level, both modes
signoff-run: FAILED = $(SIGNOFF_OUT)/failed_run
signoff-run:
	@mkdir -p $(SIGNOFF_OUT); rm -f $(FAILED)
	$(call signoff_step,signoff_ran_tile,signoff run signoff/ran_tile.toml $(SIGNOFF_FLAGS) -j $(THREADS) --out $(SIGNOFF_OUT)/ran_tile,$(FAILED))
	$(call signoff_step,signoff_ran_top,signoff run signoff/ran_top.toml $(SIGNOFF_FLAGS) -j $(THREADS) --out $(SIGNOFF_OUT)/ran_top,$(FAILED))
	@test ! -s $(FAILED)

# The own checks on the final databases, and each on its broken case
signoff-checks: FAILED = $(SIGNOFF_OUT)/failed_checks
signoff-checks:
	@mkdir -p $(SIGNOFF_OUT); rm -f $(FAILED)
	$(call signoff_step,xcheck,$(MAKE) --no-print-directory xcheck,$(FAILED))
	$(call signoff_step,scan,SCAN_TILE_DATABASE=$(BUILD)/ran_tile/final.odb \
		SCAN_TOP_DATABASE=$(BUILD)/ran_top/final.odb $(MAKE) --no-print-directory scan,$(FAILED))
	$(call signoff_step,measure,$(MAKE) --no-print-directory measure,$(FAILED))
	$(call signoff_step,measure_final,$(MAKE) --no-print-directory measure-final,$(FAILED))
	$(call signoff_step,measure_bad,$(MAKE) --no-print-directory measure-bad,$(FAILED))
	$(call signoff_step,flat_timing,$(MAKE) --no-print-directory flat-timing,$(FAILED))
	$(call signoff_step,flat_timing_bad,$(MAKE) --no-print-directory flat-timing-bad,$(FAILED))
	$(call signoff_step,virus_activity,$(MAKE) --no-print-directory virus-activity,$(FAILED))
	$(call signoff_step,ir_map,$(MAKE) --no-print-directory ir-map,$(FAILED))
	$(call signoff_step,ir_map_bad,$(MAKE) --no-print-directory ir-map-bad,$(FAILED))
	@test ! -s $(FAILED)
