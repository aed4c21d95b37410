# Own checks: four-state reset and scan shift

BUILD ?= build
PYTHON ?= python3
OPENROAD ?= openroad
checks_build := $(BUILD)/checks

# Final netlist and chain report of a level
# Scan shift is judged on the final netlist only. To try a placed netlist, name it
# on the command line, for example match_resolve_netlist=build/match_resolve/3_3_detail_place.v.
level_report = $(BUILD)/$(1)/reports/scan_chains.rpt
table_group_netlist ?= $(BUILD)/table_group/6_final.v
match_resolve_netlist ?= $(BUILD)/match_resolve/6_final.v

# Clock port of each chain
table_group_scan_clocks := --clock 0-1=clk
match_resolve_scan_clocks := --clock 0-9=clk --clock 10=pclk --clock 11=sens_clk

SCAN_LEVELS ?= table_group match_resolve

# Stop when a level has no netlist or chain report to read
define need_netlist
	@for file in "$($(1)_netlist)" "$(call level_report,$(1))"; do \
	  if [ ! -f "$$file" ]; then \
	    echo "scan_shift: $(1): missing $$file"; \
	    echo "scan_shift: FAIL (the check could not run)"; exit 2; fi; done
endef

four-state:
	tests/four_state/run.sh --out $(checks_build)/four_state

table_group-scan-shift:
	$(call need_netlist,table_group)
	$(PYTHON) tests/scan_shift/scan_shift.py $(table_group_netlist) table_group \
	  --report $(call level_report,table_group) $(table_group_scan_clocks) \
	  --out $(checks_build)/scan_shift/table_group

match_resolve-scan-shift:
	$(call need_netlist,table_group)
	$(call need_netlist,match_resolve)
	$(PYTHON) tests/scan_shift/scan_shift.py $(match_resolve_netlist) match_resolve \
	  --block $(table_group_netlist),$(call level_report,table_group) \
	  --report $(call level_report,match_resolve) $(match_resolve_scan_clocks) --timeout 1800 \
	  --out $(checks_build)/scan_shift/match_resolve

scan-shift: $(addsuffix -scan-shift,$(SCAN_LEVELS))

# Run a check on its bad input and require exit 1 with the planted fault named
# in its output. Exit 2 means the check could not run, which proves nothing.
define expect_failure
	@mkdir -p $(checks_build)
	@echo "check-faults-own: $(1)"
	@(rm -f $(checks_build)/$(1).status; $(2) && echo 0 > $(checks_build)/$(1).status || echo $$? > $(checks_build)/$(1).status) 2>&1 | tee $(checks_build)/$(1).txt; \
	status=$$(cat $(checks_build)/$(1).status); \
	if [ "$$status" != 1 ]; then \
	  echo "check-faults-own: $(1) ended with exit $$status, not with a failed check"; exit 1; fi; \
	if ! grep -q -E '$(3)' $(checks_build)/$(1).txt; then \
	  echo "check-faults-own: $(1) failed, but its output does not show '$(3)'"; exit 1; fi; \
	echo "check-faults-own: $(1) failed on its bad input, as it must"
endef

four_state_fault := tests/four_state/run.sh --patch tests/cases/four_state_no_reset_or.patch \
  --out $(checks_build)/four_state_fault
scan_shift_fault := $(PYTHON) tests/scan_shift/scan_shift.py $(checks_build)/scan_shift_fault/broken.v table_group \
  --report $(call level_report,table_group) $(table_group_scan_clocks) --out $(checks_build)/scan_shift_fault

check-faults-own: four-state table_group-scan-shift
	$(call expect_failure,four_state_fault,$(four_state_fault),TABLE_CTRL\[0\] .* read [01]*x)
	@mkdir -p $(checks_build)/scan_shift_fault
	$(PYTHON) tests/cases/scan_shift_broken_chain.py $(table_group_netlist) \
	  $(call level_report,table_group) 1 $(checks_build)/scan_shift_fault/broken.v
	$(call expect_failure,scan_shift_fault,$(scan_shift_fault),chain 1: FAIL. [0-9]+ of [0-9]+ bits wrong)
	@echo "check-faults-own: PASS"

# Group runs for the SRAM power target: one macro over its budget, and a run
# on the stress workload, which the target refuses
check_targets = GROUP_SIGNOFF_DIR=tests/cases/$(1)/table_group $(OPENROAD) -exit -no_init -no_splash scripts/check_targets.tcl

check-faults-targets:
	$(call expect_failure,sram_power_fault,$(call check_targets,check_targets_sram),SRAM power. g_macro\[2\] +2\.41 mW +at most 2\.0 mW +FAIL)
	$(call expect_failure,sram_workload_fault,$(call check_targets,check_targets_sram_stress),SRAM power +- +run on test=stress.seed=12. not test=workload.seed=1 FAIL)
	@echo "check-faults-targets: PASS"

.PHONY: four-state scan-shift table_group-scan-shift match_resolve-scan-shift check-faults-own check-faults-targets

# Testbench with synchronizers that pass a change one edge late at random,
# on seeds other than the bench's own
metastability:
	tests/metastability/run.sh --out $(checks_build)/metastability

# A core acknowledge sent as a pulse that covers one pclk edge. The plain bench
# must pass it, and a metastable edge that misses the pulse hangs the transfer.
metastability_fault_patch := tests/cases/metastability_acknowledge_pulse.patch
metastability_fault := tests/metastability/run.sh --patch $(metastability_fault_patch) \
  --tests "access errors" --seeds "101 102" --out $(checks_build)/metastability_fault

check-faults-metastability:
	tests/metastability/run.sh --ideal --seeds bench --patch $(metastability_fault_patch) \
	  --out $(checks_build)/metastability_fault_ideal
	$(call expect_failure,metastability_fault,$(metastability_fault),transfer to [0-9a-f]{4}: no PREADY)
	@echo "check-faults-metastability: PASS"

.PHONY: metastability check-faults-metastability
