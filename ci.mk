# Continuous integration

SIGNOFF ?= signoff
SIGNOFF_CORES ?= 4
ci_out := $(BUILD)/signoff
floorplan_check = $(OPENROAD) -exit -no_init -no_splash scripts/check_floorplan.tcl

# Run the testbench, its coverage and mutants, the design description and the
# planted faults that the bench must catch, on the RTL
ci-function:
	$(SIGNOFF) run signoff/match_resolve.toml --only lock,design,bench,mutants,coverage,faults \
	  -j $(SIGNOFF_CORES) --out $(ci_out)/ci_function

# Hold each level's constraints and taps to the limits before routing
ci-early: table_group-stitch match_resolve-synth
	$(SIGNOFF) run signoff/table_group.toml --early $(BUILD)/table_group/3_2_scan_stitch.odb \
	  -j $(SIGNOFF_CORES) --out $(ci_out)/ci_early_table_group
	$(SIGNOFF) run signoff/match_resolve.toml --early $(BUILD)/match_resolve/1_synth.v \
	  -j $(SIGNOFF_CORES) --out $(ci_out)/ci_early_match_resolve

# Hold the stitched group to the floorplan and scan targets, and show that
# the check fails on its planted faults
ci-floorplan: table_group-stitch
	DATABASE=$(BUILD)/table_group/3_2_scan_stitch.odb $(floorplan_check)
	@echo "ci-floorplan: the planted faults must fail the check"
	@status=0; DATABASE=tests/cases/floorplan_faults.def SETTINGS=tests/cases/floorplan_faults.tcl \
	  $(floorplan_check) || status=$$?; \
	if [ $$status -ne 1 ]; then echo "ci-floorplan: planted faults gave exit $$status, not 1"; exit 1; fi; \
	echo "ci-floorplan: the planted faults failed the check, as they must"
	@echo "ci-floorplan: the planted spare faults must fail the spare count"
	@status=0; DATABASE=tests/cases/spares_missing.def SPARES=1 $(floorplan_check) > $(BUILD)/spares_missing.txt 2>&1 || status=$$?; \
	grep -E '^(check: spare|FAULT|floorplan)' $(BUILD)/spares_missing.txt; \
	if [ $$status -ne 1 ] || [ $$(grep -c -E '^FAULT: (spare_|the level holds .* spare)' $(BUILD)/spares_missing.txt) -ne 10 ]; then \
	  echo "ci-floorplan: the planted spare faults gave exit $$status, or fewer than ten spare faults"; exit 1; fi; \
	echo "ci-floorplan: the planted spare faults failed the check, as they must"

# Count the spares of each finished level
check-spares: table_group-final match_resolve-final
	DATABASE=$(BUILD)/table_group/6_final.odb SPARES=1 $(floorplan_check)
	DATABASE=$(BUILD)/match_resolve/6_final.odb SPARES=1 $(floorplan_check)

# Run the testbench with metastable synchronizers, and its planted fault
ci-metastability: metastability check-faults-metastability

ci: ci-function ci-place ci-early ci-floorplan ci-metastability
	@echo "ci: 5 passed, 0 failed"

.PHONY: ci ci-function ci-early ci-floorplan ci-metastability check-spares
