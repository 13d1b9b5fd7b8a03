# Full sign-off: every level to GDS, the sign-off command and the own checks

SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_SUMMARY := $(SIGNOFF_OUT)/summary.txt
SIGNOFF_STEPS := signoff_ran_tile signoff_ran_top xcheck scan bist measure measure_final measure_bad flat_timing \
	flat_timing_bad virus_activity virus_activity_bad ir_map ir_map_bad handoff_check handoff_check_bad handoff_reports \
	handoff_reports_bad
# More options of the sign-off command, such as --record to renew runs/signoff.csv
SIGNOFF_FLAGS ?=

# Schedule
# One make builds both levels and runs every step, three jobs at a time, each as soon as its inputs exist:
#   1. the tile from synthesis to its hand-off views (11 threads), beside the top's synthesis and placement (4),
#      then measure and measure_bad (2 each) once both levels are placed
#   2. the top from its clock tree to its hand-off views (15 threads), beside the tile's sign-off run (2)
#   3. the top's sign-off run (11), once the tile's has ended, and, one at a time, xcheck, scan, bist, measure_final,
#      virus_activity, virus_activity_bad, ir_map and ir_map_bad (2 each), handoff_check, handoff_check_bad and handoff_reports_bad (1)
#   4. flat_timing and flat_timing_bad (2 each), after both sign-off runs, and handoff_reports, which copies the
#      sign-off runs' timing reports, the IR map and the virus activity into both levels' hand-off folders
# The top's sign-off run reads the tile's sign-off record of the same GDS (its levels check), so it waits for the
# tile's run, which empties its folder when it starts: in run top-14 the two ran side by side, and the top's
# levels check found no record. The tile's run therefore starts once its hand-off views exist. xcheck waits for
# the top's hand-off views, so that the top's detailed route (near 29 GB) has every other core. The placed tile's views, about a minute, overlap its clock
# tree stage. A THREADS given on the command line would replace every stage's count.
SIGNOFF_JOBS := 3
SIGNOFF_THREADS := TILE_THREADS=11 ROUTE_THREADS=11 TOP_THREADS=4 TOP_ROUTE_THREADS=15 MEASURE_THREADS=2 \
	IR_THREADS=2 FLAT_THREADS=2 VIRUS_THREADS=2
SIGNOFF_TILE_JOBS := 2
SIGNOFF_TOP_JOBS := 11
SIGNOFF_CHECK_THREADS := 2

.PHONY: signoff signoff-build signoff-steps $(addprefix signoff-step-,$(SIGNOFF_STEPS))

# Every step runs, whatever the steps before it gave. The target fails if any step failed or could not run for
# want of its inputs.
signoff:
	@mkdir -p $(SIGNOFF_OUT); rm -f $(SIGNOFF_OUT)/*.result $(SIGNOFF_SUMMARY)
	-$(MAKE) --no-print-directory -k -j $(SIGNOFF_JOBS) --output-sync=line $(SIGNOFF_THREADS) signoff-steps
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
		if [ ! -f $(SIGNOFF_OUT)/$$step.result ]; then \
			printf "%-28s %-5s %s\n" $$step FAIL "not run, its inputs were not built" > $(SIGNOFF_OUT)/$$step.result; \
		fi; \
		cat $(SIGNOFF_OUT)/$$step.result >> $(SIGNOFF_SUMMARY); \
		grep -q "^$$step  *pass " $(SIGNOFF_OUT)/$$step.result || failed="$$failed $$step"; \
	done; \
	echo; cat $(SIGNOFF_SUMMARY); \
	echo "signoff: failed steps:$${failed:- none}"; \
	test -z "$$failed"

signoff-steps: $(addprefix signoff-step-,$(SIGNOFF_STEPS))

# Both levels to their hand-off views, with the schedule's thread counts
signoff-build:
	$(MAKE) --no-print-directory -j $(SIGNOFF_JOBS) --output-sync=line $(SIGNOFF_THREADS) ran_tile-handoff ran_top-handoff

# Run one step and record its line: $(1) name, $(2) command. A failed step is recorded, and the target still
# succeeds, so that the steps after it run.
define signoff_step
	@mkdir -p $(SIGNOFF_OUT)
	@echo "Running $(1)"
	@start=$$(date +%s); if $(2) > $(SIGNOFF_OUT)/$(1).log 2>&1; then result=pass; else result=FAIL; fi; \
	verdict=$$(grep -ao "SIGNOFF [A-Z]*" $(SIGNOFF_OUT)/$(1).log | tail -1); \
	printf "%-28s %-5s %-14s %3d min\n" "$(1)" "$$result" "$$verdict" $$(( ($$(date +%s) - start) / 60 )) \
		| tee $(SIGNOFF_OUT)/$(1).result
endef

# The sign-off command on each level, both modes
signoff-step-signoff_ran_tile: ran_tile-handoff
	$(call signoff_step,signoff_ran_tile,signoff run signoff/ran_tile.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_TILE_JOBS) \
		--out $(SIGNOFF_OUT)/ran_tile)

signoff-step-signoff_ran_top: ran_top-handoff signoff-step-signoff_ran_tile
	$(call signoff_step,signoff_ran_top,signoff run signoff/ran_top.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_TOP_JOBS) \
		--out $(SIGNOFF_OUT)/ran_top)

# The own checks, each on its broken case too
signoff-step-xcheck: ran_top-handoff
	$(call signoff_step,xcheck,$(MAKE) --no-print-directory xcheck)

signoff-step-measure signoff-step-measure_bad: $(BUILD)/ran_tile/detail_place.odb $(BUILD)/ran_top/detail_place.odb

signoff-step-measure:
	$(call signoff_step,measure,$(MAKE) --no-print-directory measure)

signoff-step-measure_bad:
	$(call signoff_step,measure_bad,$(MAKE) --no-print-directory measure-bad)

signoff-step-scan signoff-step-bist signoff-step-measure_final signoff-step-virus_activity \
	signoff-step-virus_activity_bad: ran_tile-handoff \
	ran_top-handoff

# The IR map reads the virus activity of the final netlists
signoff-step-ir_map signoff-step-ir_map_bad: signoff-step-virus_activity

signoff-step-scan:
	$(call signoff_step,scan,THREADS=$(SIGNOFF_CHECK_THREADS) SCAN_TILE_DATABASE=$(BUILD)/ran_tile/final.odb \
		SCAN_TOP_DATABASE=$(BUILD)/ran_top/final.odb $(MAKE) --no-print-directory scan)

signoff-step-bist:
	$(call signoff_step,bist,$(MAKE) --no-print-directory bist BIST_THREADS=$(SIGNOFF_CHECK_THREADS))

signoff-step-measure_final:
	$(call signoff_step,measure_final,$(MAKE) --no-print-directory measure-final)

signoff-step-virus_activity:
	$(call signoff_step,virus_activity,$(MAKE) --no-print-directory virus-activity)

signoff-step-virus_activity_bad:
	$(call signoff_step,virus_activity_bad,$(MAKE) --no-print-directory virus-activity-bad)

signoff-step-ir_map:
	$(call signoff_step,ir_map,$(MAKE) --no-print-directory ir-map)

signoff-step-ir_map_bad:
	$(call signoff_step,ir_map_bad,$(MAKE) --no-print-directory ir-map-bad)

# The hand-off views read in OpenSTA and KLayout, and the check on its bad case
# They read the library lists of flat timing, which are made once ahead of every step that reads them, so that no two
# steps write them at the same time.
signoff-step-handoff_check signoff-step-handoff_check_bad: $(FLAT_BUILD)/platform.tcl $(HANDOFF_LIBERTY)/copies.txt

signoff-step-handoff_check: ran_tile-handoff ran_top-handoff
	$(call signoff_step,handoff_check,$(MAKE) --no-print-directory handoff-check)

signoff-step-handoff_check_bad: ran_tile-handoff ran_top-handoff
	$(call signoff_step,handoff_check_bad,$(MAKE) --no-print-directory handoff-check-bad)

# The hand-off's reports come last, from the sign-off runs, the IR map and the virus activity that it read
signoff-step-handoff_reports: signoff-step-signoff_ran_tile signoff-step-signoff_ran_top signoff-step-ir_map
	$(call signoff_step,handoff_reports,$(MAKE) --no-print-directory ran_tile-handoff-reports ran_top-handoff-reports)

signoff-step-handoff_reports_bad: ran_tile-handoff ran_top-handoff
	$(call signoff_step,handoff_reports_bad,$(MAKE) --no-print-directory handoff-reports-bad)

# Flat timing reads the sign-off runs' netlists and extractions. Its library lists are made once, before both
# steps, which would otherwise write them at the same time.
signoff-step-flat_timing signoff-step-flat_timing_bad: signoff-step-signoff_ran_tile signoff-step-signoff_ran_top \
	$(FLAT_BUILD)/platform.tcl

signoff-step-flat_timing:
	$(call signoff_step,flat_timing,$(MAKE) --no-print-directory flat-timing)

signoff-step-flat_timing_bad:
	$(call signoff_step,flat_timing_bad,$(MAKE) --no-print-directory flat-timing-bad)
