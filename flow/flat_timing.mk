# Flat timing and the targets outside sign-off

BUILD ?= build
STA ?= sta
OPENROAD ?= openroad
PYTHON ?= python3
flat_build := $(BUILD)/flat
flat_modes := func shift
flat_corners := ss ff

# Name the final netlists and parasitics
flat_netlist = $(BUILD)/$(1)/6_final.v
flat_spef = $(BUILD)/$(1)/6_final_$(2).spef

# Time the final levels, each mode and corner in its own session.
# The final reports write the parasitics, so wait for both levels' reports.
flat-timing: $(BUILD)/table_group/reports/6_figures.txt $(BUILD)/match_resolve/reports/6_figures.txt
	@mkdir -p $(flat_build)/logs
	@status=0; \
	for mode in $(flat_modes); do \
	  for corner in $(flat_corners); do \
	    echo "flat-timing: $$mode $$corner"; \
	    MODE=$$mode CORNER=$$corner OUT_DIR=$(flat_build)/$${mode}_$$corner \
	      TOP_NETLIST=$(call flat_netlist,match_resolve) GROUP_NETLIST=$(call flat_netlist,table_group) \
	      TOP_SPEF=$(call flat_spef,match_resolve,$$corner) GROUP_SPEF=$(call flat_spef,table_group,$$corner) \
	      $(STA) -no_splash -exit scripts/flat_timing.tcl 2>&1 | tee $(flat_build)/logs/$${mode}_$$corner.log \
	      | grep -E '^(flat_timing|FAIL|note|level|spine|u_group|copy)' || status=1; \
	  done; \
	done; \
	if [ $$status -ne 0 ]; then echo "flat-timing: FAIL"; exit 1; fi; \
	echo "flat-timing: PASS"

# Time the levels on estimated parasitics before routing
# Each level's latest database before detailed routing gives the netlist
# and the placement estimate. The same estimate serves both corners.
flat_estimate := $(flat_build)/estimate
flat_stage = $(basename $(notdir $(firstword $(wildcard $(foreach stage,5_1_grt 4_1_cts 3_3_detail_place,$(BUILD)/$(1)/$(stage).odb)))))

$(flat_estimate)/%.spef $(flat_estimate)/%.v &: FORCE
	@mkdir -p $(@D)
	@echo "flat-timing: estimating the parasitics of $* from $(call flat_stage,$*)"
	@printf '%s\n' \
	  'source flow/kit.tcl' \
	  'set_thread_count 2' \
	  'read_db $(BUILD)/$*/$(call flat_stage,$*).odb' \
	  'foreach file [cell_liberty SS] { read_liberty $$file }' \
	  'source $$platform_dir/setRC.tcl' \
	  'set_wire_rc -clock -layer M5' \
	  'estimate_parasitics -placement -spef_file $(flat_estimate)/$*.spef' \
	  'write_verilog -remove_cells [get_lib_cells -quiet {*/TAPCELL* */FILLER* */DECAP*}] $(flat_estimate)/$*.v' \
	  > $(flat_estimate)/$*.tcl
	$(OPENROAD) -exit -no_init -no_splash $(flat_estimate)/$*.tcl > $(flat_estimate)/$*.log 2>&1

flat-timing-estimate: $(flat_estimate)/table_group.spef $(flat_estimate)/match_resolve.spef
	@mkdir -p $(flat_estimate)/logs
	@status=0; \
	for mode in $(flat_modes); do \
	  for corner in $(flat_corners); do \
	    echo "flat-timing: $$mode $$corner, estimated"; \
	    MODE=$$mode CORNER=$$corner OUT_DIR=$(flat_estimate)/$${mode}_$$corner \
	      PARASITICS="estimated from $(call flat_stage,table_group) and $(call flat_stage,match_resolve)" \
	      TOP_NETLIST=$(flat_estimate)/match_resolve.v GROUP_NETLIST=$(flat_estimate)/table_group.v \
	      TOP_SPEF=$(flat_estimate)/match_resolve.spef GROUP_SPEF=$(flat_estimate)/table_group.spef \
	      $(STA) -no_splash -exit scripts/flat_timing.tcl 2>&1 | tee $(flat_estimate)/logs/$${mode}_$$corner.log \
	      | grep -E '^(flat_timing|FAIL|note|level|spine|u_group)' || status=1; \
	  done; \
	done; \
	if [ $$status -ne 0 ]; then echo "flat-timing: FAIL (estimated)"; exit 1; fi; \
	echo "flat-timing: PASS (estimated)"

# Check the targets outside sign-off on the final databases and reports
check-targets:
	$(OPENROAD) -exit -no_init -no_splash scripts/check_targets.tcl

# Run a check on its bad input and require its exit status and the planted
# fault in its output: check name, command, exit status, pattern
define expect_flat_failure
	@mkdir -p $(flat_build)/faults
	@echo "check-faults-flat: $(1)"
	@(rm -f $(flat_build)/faults/$(1).status; $(2) && echo 0 > $(flat_build)/faults/$(1).status \
	  || echo $$? > $(flat_build)/faults/$(1).status) 2>&1 | tee $(flat_build)/faults/$(1).txt \
	  | grep -E '^(flat_timing|check_targets|FAIL)'; \
	status=$$(cat $(flat_build)/faults/$(1).status); \
	if [ "$$status" != $(3) ]; then \
	  echo "check-faults-flat: $(1) ended with exit $$status, not $(3)"; exit 1; fi; \
	if ! grep -q -E '$(4)' $(flat_build)/faults/$(1).txt; then \
	  echo "check-faults-flat: $(1) failed, but its output does not show '$(4)'"; exit 1; fi; \
	echo "check-faults-flat: $(1) failed on its bad input, as it must"
endef

# Take the final inputs for the bad cases, or else the estimated ones
flat_final_ready := $(and $(wildcard $(call flat_netlist,table_group)),$(wildcard $(call flat_netlist,match_resolve)),$(wildcard $(call flat_spef,table_group,ss)),$(wildcard $(call flat_spef,match_resolve,ss)))
flat_fault_netlist = $(if $(flat_final_ready),$(call flat_netlist,$(1)),$(flat_estimate)/$(1).v)
flat_fault_spef = $(if $(flat_final_ready),$(call flat_spef,$(1),ss),$(flat_estimate)/$(1).spef)
flat_fault_inputs := $(if $(flat_final_ready),,$(flat_estimate)/table_group.spef $(flat_estimate)/match_resolve.spef)
flat_latest_database = $(firstword $(wildcard $(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/4_1_cts.odb $(BUILD)/$(1)/3_3_detail_place.odb))

flat_fault_run = MODE=func CORNER=ss OUT_DIR=$(flat_build)/faults/$(1) PARASITICS=$(if $(flat_final_ready),extracted,estimated) \
  TOP_NETLIST=$(call flat_fault_netlist,match_resolve) GROUP_NETLIST=$(call flat_fault_netlist,table_group) \
  TOP_SPEF=$(call flat_fault_spef,match_resolve) $(STA) -no_splash -exit scripts/flat_timing.tcl

check-faults-flat: $(flat_fault_inputs)
	@mkdir -p $(flat_build)/faults
	$(PYTHON) tests/cases/spef_drop_nets.py $(call flat_fault_spef,table_group) 20 $(flat_build)/faults/table_group_holes.spef
	$(call expect_flat_failure,flat_spef_holes,GROUP_SPEF=$(flat_build)/faults/table_group_holes.spef \
	  $(call flat_fault_run,flat_spef_holes),1,FAIL: [0-9]+ driven nets have no parasitics)
	$(call expect_flat_failure,flat_spef_missing,GROUP_SPEF=tests/cases/no_such_group.spef \
	  $(call flat_fault_run,flat_spef_missing),2,FAIL: missing tests/cases/no_such_group.spef)
	$(PYTHON) tests/cases/sdc_tight_budget.py constraints/table_group.func.sdc slot_inputs 0.05 \
	  $(flat_build)/faults/table_group_tight_slots.sdc
	$(call expect_flat_failure,flat_slot_budget,GROUP_SDC=$(flat_build)/faults/table_group_tight_slots.sdc \
	  GROUP_SPEF=$(call flat_fault_spef,table_group) $(call flat_fault_run,flat_slot_budget),1,u_group[0-3] +inp +slot_flag +max +[0-9.]+ +44.5 +-[0-9.]+)
	$(call expect_flat_failure,targets_sensor_drop,SIGNOFF_DIR=tests/cases/check_targets_signoff \
	  $(OPENROAD) -exit -no_init -no_splash scripts/check_targets.tcl,1,sensor supply drop. VDD +1.357% .* FAIL)
	$(call expect_flat_failure,targets_tight,SETTINGS=tests/cases/check_targets_tight.tcl \
	  GROUP_DATABASE=$(call flat_latest_database,table_group) TOP_DATABASE=$(call flat_latest_database,match_resolve) \
	  $(OPENROAD) -exit -no_init -no_splash scripts/check_targets.tcl,1,SLVT share. table_group +[0-9.]+% of [0-9]+ +at most 1.0% +FAIL)
	@echo "check-faults-flat: PASS"

.PHONY: flat-timing flat-timing-estimate check-targets check-faults-flat
