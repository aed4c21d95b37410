# Top views, the view check and the release set

STA ?= sta
PYTHON ?= python3

# Top views
# Each corner is written in its own session, as the group's are.
top_views := $(BUILD)/match_resolve/views
top_view_files := $(top_views)/match_resolve.lef \
  $(foreach corner,ss tt ff,$(top_views)/match_resolve_$(corner).lib) \
  $(foreach corner,ss tt ff,$(top_views)/match_resolve_$(corner).spef)
$(BUILD)/match_resolve/views.stamp: $(BUILD)/match_resolve/6_final.odb $(match_resolve_views) FORCE
	@scripts/stamp.sh $@ "$(settings)" $< $(BUILD)/match_resolve/6_final.gds \
	  $(call session_scripts,match_resolve) flow/views.tcl $(call sdc,match_resolve,func) $(match_resolve_views)
$(top_view_files) &: $(BUILD)/match_resolve/views.stamp
	@mkdir -p $(top_views)
	$(call openroad,match_resolve,7_views_ss,views,CORNER=SS)
	$(call openroad,match_resolve,7_views_tt,views,CORNER=TT)
	$(call openroad,match_resolve,7_views_ff,views,CORNER=FF)

top-views: $(top_view_files)

# Compare each level's views with its own netlist and parasitics
view_build := $(BUILD)/checks/views
view_levels ?= table_group match_resolve
view_corners := ss tt ff
ram_liberty_file := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib
table_group_view_macros = $(ram_liberty_file)
match_resolve_view_macros = $(group_views)/table_group_$(1).lib ip/vt_monitor/vt_monitor_$(1).lib

# Early derate of each view's instances in the level above
# The group's is read from the top's constraints of both modes, and the
# check refuses two figures. The top's is the one that the chip's
# constraints must give each block, as the integration notes say.
table_group_early_derate = $(sort $(foreach mode,func shift,$(shell sed -n \
  's/^set_timing_derate -early -cell_delay \([0-9.]*\) $$group_macros$$/\1/p' constraints/match_resolve.$(mode).sdc)))
match_resolve_early_derate = 0.88

view_check = LEVEL=$(1) CORNER=$(2) NETLIST=$(BUILD)/$(1)/6_final.v SPEF=$(BUILD)/$(1)/6_final_$(2).spef \
  LIBERTY=$(3) MACRO_LIBERTY="$(call $(1)_view_macros,$(2))" EARLY_DERATE="$(or $(5),$($(1)_early_derate))" \
  OUT_DIR=$(view_build)/$(4) STA=$(STA) $(STA) -no_splash -exit scripts/check_views.tcl

check-views: $(if $(filter table_group,$(view_levels)),$(group_hand_off) table_group-report) \
  $(if $(filter match_resolve,$(view_levels)),$(top_view_files) match_resolve-report)
	@mkdir -p $(view_build)
	@status=0; \
	$(foreach level,$(view_levels),$(foreach corner,$(view_corners), \
	  echo "check-views: $(level) $(corner)"; \
	  $(call view_check,$(level),$(corner),$(BUILD)/$(level)/views/$(level)_$(corner).lib,$(level)_$(corner)) \
	    > $(view_build)/$(level)_$(corner).log 2>&1 || status=1; \
	  grep -E '^(check_views|FAIL|note)' $(view_build)/$(level)_$(corner).log || true;)) \
	if [ $$status -ne 0 ]; then echo "check-views: FAIL"; exit 1; fi; \
	echo "check-views: PASS"

# Move one setup arc of the group's slow view and require the check to fail there
view_fault_pin := slot_flag[3]
view_fault_liberty := $(view_build)/faults/table_group_ss_setup_moved.lib
view_fault := $(call view_check,table_group,ss,$(view_fault_liberty),faults/table_group_ss)

# Time the group's slow view with the top's global early derate of 0.95
# The check must then find clock-to-output arcs later than the netlist's.
view_weak_derate := $(call view_check,table_group,ss,$(group_views)/table_group_ss.lib,faults/table_group_ss_weak_derate,0.95)

check-faults-views: $(group_hand_off) table_group-report
	@mkdir -p $(view_build)/faults
	$(PYTHON) tests/cases/liberty_shift_arc.py $(group_views)/table_group_ss.lib '$(view_fault_pin)' \
	  setup_rising 20 $(view_fault_liberty)
	$(call expect_failure,view_setup_moved,$(view_fault),FAIL: setup at slot_flag\[3\]: view .* off by \+[0-9.]+ ps)
	$(call expect_failure,view_weak_derate,$(view_weak_derate),FAIL: early at [^:]+: view [0-9.]+ ps. netlist [0-9.]+ ps. off by \+[0-9.]+ ps)
	@echo "check-faults-views: PASS"

# Collect the release set of both levels
release := $(BUILD)/release
release_sources := $(group_hand_off) $(top_view_files) \
  $(foreach level,table_group match_resolve,$(BUILD)/$(level)/6_final.gds $(BUILD)/$(level)/6_final.v \
    $(foreach mode,func shift,constraints/$(level).$(mode).sdc)) \
  $(monitor_view_files) ip/vt_monitor/vt_monitor.v ip/vt_monitor/generate_views.tcl models/vt_monitor.sv

handoff: $(release_sources)
	@rm -rf $(release)
	@for level in table_group match_resolve; do \
	  target=$(release)/$$level; views=$(BUILD)/$$level/views; \
	  mkdir -p $$target; \
	  echo "handoff: $$level"; \
	  cp $(BUILD)/$$level/6_final.gds $$target/$$level.gds; \
	  cp $$views/$$level.lef $$target/$$level.lef; \
	  cp $(BUILD)/$$level/6_final.v $$target/$$level.v; \
	  for corner in $(view_corners); do \
	    cp $$views/$${level}_$$corner.lib $$views/$${level}_$$corner.spef $$target/; \
	  done; \
	  cp constraints/$$level.func.sdc constraints/$$level.shift.sdc $$target/; \
	done
	@echo "handoff: vt_monitor"
	@mkdir -p $(release)/vt_monitor
	@cp $(monitor_view_files) ip/vt_monitor/vt_monitor.v ip/vt_monitor/generate_views.tcl \
	  models/vt_monitor.sv $(release)/vt_monitor/
	@(cd $(release) && echo "commit $$(git -C $(CURDIR) rev-parse HEAD)" \
	  && find . -type f ! -name 'MANIFEST*' | sort | xargs sha256sum) > $(release)/MANIFEST.tmp
	@mv $(release)/MANIFEST.tmp $(release)/MANIFEST
	@echo "handoff: $$(($$(wc -l < $(release)/MANIFEST) - 1)) files in $(release), listed in MANIFEST"

.PHONY: top-views check-views check-faults-views handoff
