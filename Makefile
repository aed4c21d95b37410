# Match resolve implementation

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:
.DEFAULT_GOAL := place

# Tools and settings
YOSYS ?= yosys
OPENROAD ?= openroad
PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
THREADS ?= 8
VT_LIST ?= LVT RVT SLVT
CLOCK_PERIOD ?= 889
BUILD ?= build
export FLOW_HOME THREADS VT_LIST CLOCK_PERIOD

# RTL of each level
# designs/*.json lists the same RTL.
shared_rtl := \
  rtl/match_resolve_pkg.sv \
  rtl/clock_gate.sv \
  rtl/synchronizer.sv \
  rtl/reset_sync.sv
table_group_rtl := $(shared_rtl) \
  rtl/indirection_ram.sv \
  $(sort $(wildcard rtl/tg_*.sv)) \
  rtl/table_group.sv
match_resolve_rtl := $(table_group_rtl) \
  $(sort $(wildcard rtl/mr_*.sv)) \
  rtl/match_resolve.sv \
  ip/vt_monitor/vt_monitor.v

# Clocks of the stand-in constraints, in ps
table_group_clocks := clk:889
match_resolve_clocks := clk:889 pclk:10000 sens_clk:10000

# Views that the top reads
group_views := $(BUILD)/table_group/views
group_view_files := $(group_views)/table_group.lef \
  $(foreach corner,ss tt ff,$(group_views)/table_group_$(corner).lib) \
  $(foreach corner,ss tt ff,$(group_views)/table_group_latency_$(corner).txt)
monitor_view_files := ip/vt_monitor/vt_monitor.lef \
  $(foreach corner,ss tt ff,ip/vt_monitor/vt_monitor_$(corner).lib)
table_group_views :=
match_resolve_views := $(group_view_files) $(monitor_view_files)

# A stage's stamp hashes its scripts, its settings, the views of the level
# below and the content of the previous stage's output, so a stage that
# rewrites the same output stops the chain of reruns. The views are hashed
# at every stage, because a new group view changes the top's timing but not
# its floorplan. A level with partitions also hashes its budget bounds and the
# partition's constraints, whose input budgets they read.
settings = $(THREADS) $(VT_LIST) $(CLOCK_PERIOD)
session_scripts = flow/kit.tcl flow/setup.tcl flow/$(1)/config.tcl $($(1)_views) \
  $(if $(wildcard flow/$(1)/budgets.tcl),flow/$(1)/budgets.tcl $(call sdc,table_group,func))

# Constraints of a level and mode, or the stand-in until they exist
sdc = $(if $(wildcard constraints/$(1).$(2).sdc),constraints/$(1).$(2).sdc,$(BUILD)/$(1)/clock_only.sdc)
strict = $(if $(wildcard constraints/$(1).func.sdc),1,0)

# Layouts that a level's GDS takes its cells from
# The SRAM and the sensor have no layout and stay black boxes.
kit_tech := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
kit_gds := $(foreach tag,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
table_group_gds :=
match_resolve_gds := $(BUILD)/table_group/6_final.gds
black_boxes := fakeram_256x128|vt_monitor

# Run an OpenROAD stage: level, log name, script, extra environment
define openroad
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	@echo "flow: $(1) $(2)"
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) STRICT=$(call strict,$(1)) \
	  FUNC_SDC=$(call sdc,$(1),func) SHIFT_SDC=$(call sdc,$(1),shift) $(4) \
	  $(OPENROAD) -exit -no_init -no_splash flow/$(3).tcl 2>&1 | tee $(BUILD)/$(1)/logs/$(2).log
endef

# Time a finished level at one corner and mode: level, corner, mode
define final_report
	$(call openroad,$(1),6_report_$(3)_$(2),final_report,CORNER=$(2) MODE=$(3))

endef

# Rules of one level
define level_rules
$(1)_build := $(BUILD)/$(1)

$$($(1)_build)/clock_only.sdc:
	@mkdir -p $$(@D)
	@for clock in $$($(1)_clocks); do \
	  echo "create_clock -name $$$${clock%%:*} -period $$$${clock##*:} [get_ports $$$${clock%%:*}]"; \
	done > $$@

# Synthesis
$$($(1)_build)/1_synth.stamp: FORCE
	@scripts/stamp.sh $$@ "$$(settings)" flow/kit.tcl flow/synth.tcl flow/$(1)/config.tcl $$($(1)_rtl)
$$($(1)_build)/1_synth.v: $$($(1)_build)/1_synth.stamp
	@mkdir -p $$(@D)/logs $$(@D)/reports
	@echo "flow: $(1) synthesis"
	LEVEL=$(1) BUILD_DIR=$$(@D) RTL_FILES="$$($(1)_rtl)" \
	  $$(YOSYS) -c flow/synth.tcl 2>&1 | tee $$(@D)/logs/1_synth.log > /dev/null
	@grep -A3 "Chip area for" $$(@D)/reports/1_synth_stat.rpt | head -4

# Floorplan with macros, pins and taps
$$($(1)_build)/2_1_floorplan.stamp: $$($(1)_build)/1_synth.v $$($(1)_views) \
  $$(call sdc,$(1),func) FORCE
	@scripts/stamp.sh $$@ "$$(settings)" $$< $$(call session_scripts,$(1)) \
	  flow/floorplan.tcl flow/$(1)/floorplan.tcl flow/$(1)/pins.tcl \
	  $$(call sdc,$(1),func) $$($(1)_views)
$$($(1)_build)/2_1_floorplan.odb: $$($(1)_build)/2_1_floorplan.stamp
	$$(call openroad,$(1),2_1_floorplan,floorplan)

# Power grid
$$($(1)_build)/2_2_pdn.stamp: $$($(1)_build)/2_1_floorplan.odb FORCE
	@scripts/stamp.sh $$@ "$$(settings)" $$< $$(call session_scripts,$(1)) \
	  flow/pdn.tcl flow/$(1)/grid.tcl
$$($(1)_build)/2_2_pdn.odb: $$($(1)_build)/2_2_pdn.stamp
	$$(call openroad,$(1),2_2_pdn,pdn)

# Scan replacement
$$($(1)_build)/2_3_scan_replace.stamp: $$($(1)_build)/2_2_pdn.odb FORCE
	@scripts/stamp.sh $$@ "$$(settings)" $$< $$(call session_scripts,$(1)) flow/scan_replace.tcl
$$($(1)_build)/2_3_scan_replace.odb: $$($(1)_build)/2_3_scan_replace.stamp
	$$(call openroad,$(1),2_3_scan_replace,scan_replace)

# Global placement
$$($(1)_build)/3_1_global_place.stamp: $$($(1)_build)/2_3_scan_replace.odb FORCE
	@scripts/stamp.sh $$@ "$$(settings)" $$< $$(call session_scripts,$(1)) \
	  flow/global_place.tcl $$(call sdc,$(1),func)
$$($(1)_build)/3_1_global_place.odb: $$($(1)_build)/3_1_global_place.stamp
	$$(call openroad,$(1),3_1_global_place,global_place)

# Scan stitching by placement
$$($(1)_build)/3_2_scan_stitch.stamp: $$($(1)_build)/3_1_global_place.odb FORCE
	@scripts/stamp.sh $$@ "$$(settings)" $$< $$(call session_scripts,$(1)) flow/scan_stitch.tcl
$$($(1)_build)/3_2_scan_stitch.odb: $$($(1)_build)/3_2_scan_stitch.stamp
	$$(call openroad,$(1),3_2_scan_stitch,scan_stitch)

# Repair and detailed placement
$$($(1)_build)/3_3_detail_place.stamp: $$($(1)_build)/3_2_scan_stitch.odb FORCE
	@scripts/stamp.sh $$@ "$$(settings)" $$< $$(call session_scripts,$(1)) \
	  flow/detail_place.tcl flow/spares.tcl $$(call sdc,$(1),func)
$$($(1)_build)/3_3_detail_place.odb: $$($(1)_build)/3_3_detail_place.stamp
	$$(call openroad,$(1),3_3_detail_place,detail_place)

# Placed timing at the slow corner
$$($(1)_build)/3_4_placed_timing.stamp: $$($(1)_build)/3_3_detail_place.odb \
  $$(call sdc,$(1),shift) FORCE
	@scripts/stamp.sh $$@ "$$(settings)" $$< $$(call session_scripts,$(1)) \
	  flow/placed_timing.tcl $$(call sdc,$(1),func) $$(call sdc,$(1),shift)
$$($(1)_build)/reports/3_4_placed_figures_func.txt: $$($(1)_build)/3_4_placed_timing.stamp
	$$(call openroad,$(1),3_4_placed_timing_func,placed_timing,MODE=func)
	$$(call openroad,$(1),3_4_placed_timing_shift,placed_timing,MODE=shift)
	@cat $$@

# Clock tree with setup and hold repair
$$($(1)_build)/4_1_cts.stamp: $$($(1)_build)/3_3_detail_place.odb FORCE
	@scripts/stamp.sh $$@ "$$(settings)" $$< $$(call session_scripts,$(1)) \
	  flow/cts.tcl flow/scan_restitch.tcl flow/$(1)/clock_trunk.tcl $$(call sdc,$(1),func)
$$($(1)_build)/4_1_cts.odb: $$($(1)_build)/4_1_cts.stamp
	$$(call openroad,$(1),4_1_cts,cts)

# Global route with repair
$$($(1)_build)/5_1_grt.stamp: $$($(1)_build)/4_1_cts.odb FORCE
	@scripts/stamp.sh $$@ "$$(settings)" $$< $$(call session_scripts,$(1)) \
	  flow/global_route.tcl $$(call sdc,$(1),func)
$$($(1)_build)/5_1_grt.odb: $$($(1)_build)/5_1_grt.stamp
	$$(call openroad,$(1),5_1_grt,global_route)

# Detailed route
$$($(1)_build)/5_2_drt.stamp: $$($(1)_build)/5_1_grt.odb FORCE
	@scripts/stamp.sh $$@ "$$(settings)" $$< $$(call session_scripts,$(1)) flow/detail_route.tcl
$$($(1)_build)/5_2_drt.odb: $$($(1)_build)/5_2_drt.stamp
	$$(call openroad,$(1),5_2_drt,detail_route)

# Repair on the extracted parasitics and route the changes
$$($(1)_build)/5_3_eco.stamp: $$($(1)_build)/5_2_drt.odb FORCE
	@scripts/stamp.sh $$@ "$$(settings)" $$< $$(call session_scripts,$(1)) \
	  flow/eco.tcl flow/eco_round.tcl flow/eco_ports.tcl flow/eco_route.tcl flow/extract.tcl \
	  $$(wildcard flow/$(1)/eco_settings.tcl) $$(call sdc,$(1),func)
$$($(1)_build)/5_3_eco.odb: $$($(1)_build)/5_3_eco.stamp
	$$(call openroad,$(1),5_3_eco,eco)

# Patch the misses that the repair leaves
$$($(1)_build)/5_3_patch.stamp: $$($(1)_build)/5_3_eco.odb FORCE
	@scripts/stamp.sh $$@ "$$(settings)" $$< $$(call session_scripts,$(1)) \
	  flow/eco_patch.tcl flow/eco_patch_edit.tcl flow/eco_route.tcl flow/extract.tcl $$(call sdc,$(1),func)
$$($(1)_build)/5_3_patch.odb: $$($(1)_build)/5_3_patch.stamp
	$$(call openroad,$(1),5_3_patch,eco_patch)

# Filler and decap cells
$$($(1)_build)/5_4_fill.stamp: $$($(1)_build)/5_3_patch.odb FORCE
	@scripts/stamp.sh $$@ "$$(settings)" $$< $$(call session_scripts,$(1)) flow/fill.tcl
$$($(1)_build)/5_4_fill.odb: $$($(1)_build)/5_4_fill.stamp
	$$(call openroad,$(1),5_4_fill,fill)

# Final database, netlist and layout
$$($(1)_build)/6_final.stamp: $$($(1)_build)/5_4_fill.odb $$($(1)_gds) FORCE
	@scripts/stamp.sh $$@ "$$(settings)" $$< $$(call session_scripts,$(1)) \
	  flow/final.tcl flow/stream.py $$($(1)_gds)
$$($(1)_build)/6_final.odb $$($(1)_build)/6_final.gds &: $$($(1)_build)/6_final.stamp
	$$(call openroad,$(1),6_final,final)
	@echo "flow: $(1) streaming the layout"
	$$(PYTHON) flow/stream.py --def $$($(1)_build)/6_final.def --top $(1) --tech $$(kit_tech) \
	  --lefs "$$$$(cat $$($(1)_build)/6_final.lefs)" --gds "$$($(1)_gds) $$(kit_gds)" \
	  --black-boxes "$$(black_boxes)" --out $$($(1)_build)/6_final.gds 2>&1 \
	  | tee $$($(1)_build)/logs/6_final_stream.log

# Final timing with extracted parasitics, each corner and mode alone
$$($(1)_build)/6_report.stamp: $$($(1)_build)/6_final.odb $$(call sdc,$(1),shift) FORCE
	@scripts/stamp.sh $$@ "$$(settings)" $$< $$(call session_scripts,$(1)) \
	  flow/final_report.tcl $$(call sdc,$(1),func) $$(call sdc,$(1),shift)
$$($(1)_build)/reports/6_figures.txt: $$($(1)_build)/6_report.stamp
	$$(foreach corner,SS TT FF,$$(foreach mode,func shift,$$(call final_report,$(1),$$(corner),$$(mode))))
	@cat $$($(1)_build)/reports/6_figures_*.txt > $$@
	@cat $$@

# Stage targets
$(1)-synth: $$($(1)_build)/1_synth.v
$(1)-floorplan: $$($(1)_build)/2_1_floorplan.odb
$(1)-pdn: $$($(1)_build)/2_2_pdn.odb
$(1)-scan: $$($(1)_build)/2_3_scan_replace.odb
$(1)-global-place: $$($(1)_build)/3_1_global_place.odb
$(1)-stitch: $$($(1)_build)/3_2_scan_stitch.odb
$(1)-place: $$($(1)_build)/3_3_detail_place.odb $$($(1)_build)/reports/3_4_placed_figures_func.txt
$(1)-cts: $$($(1)_build)/4_1_cts.odb
$(1)-grt: $$($(1)_build)/5_1_grt.odb
$(1)-drt: $$($(1)_build)/5_2_drt.odb
$(1)-eco: $$($(1)_build)/5_3_eco.odb
$(1)-patch: $$($(1)_build)/5_3_patch.odb
$(1)-fill: $$($(1)_build)/5_4_fill.odb
$(1)-final: $$($(1)_build)/6_final.gds
$(1)-report: $$($(1)_build)/reports/6_figures.txt
$(1)-clean:
	rm -rf $$($(1)_build)

# Hold buffers by endpoint class, on the global route or a stage named by STAGE
$(1)-hold-buffers:
	@DATABASE=$$($(1)_build)/$$(or $$(STAGE),5_1_grt).odb $$(OPENROAD) -exit -no_init -no_splash \
	  scripts/hold_buffers.tcl | grep hold_buffers

# Supply drop estimate on the global route, before detailed routing
$(1)-grid-drop: $$($(1)_build)/5_1_grt.odb
	$$(call openroad,$(1),5_1_grid_drop,grid_drop,STAGE=5_1_grt)
	@for net in VDD VSS; do \
	  $$(PYTHON) scripts/drop_map.py $$($(1)_build)/reports/5_1_grt_$$$${net}_voltage.csv --supply 0.7 \
	    $$$$([ $$$$net = VSS ] && echo --ground) | sed "s/^/$$$$net /"; \
	done | tee $$($(1)_build)/reports/5_1_grid_drop.txt

.PHONY: $(1)-synth $(1)-floorplan $(1)-pdn $(1)-scan $(1)-global-place $(1)-stitch $(1)-place \
  $(1)-cts $(1)-grt $(1)-drt $(1)-eco $(1)-patch $(1)-fill $(1)-final $(1)-report $(1)-clean $(1)-grid-drop $(1)-hold-buffers
endef

$(foreach level,table_group match_resolve,$(eval $(call level_rules,$(level))))

# Group views for the top
# Each corner is written in its own session, because with several corners
# loaded every view takes the slow clock-to-output.
group_hand_off := $(group_view_files) \
  $(foreach corner,ss tt ff,$(group_views)/table_group_$(corner).spef) \
  $(group_views)/table_group.v $(group_views)/table_group.gds
$(BUILD)/table_group/views.stamp: $(BUILD)/table_group/6_final.odb FORCE
	@scripts/stamp.sh $@ "$(settings)" $< $(BUILD)/table_group/6_final.gds \
	  $(call session_scripts,table_group) flow/views.tcl $(call sdc,table_group,func)
$(group_hand_off) &: $(BUILD)/table_group/views.stamp
	@mkdir -p $(group_views)
	$(call openroad,table_group,7_views_ss,views,CORNER=SS)
	$(call openroad,table_group,7_views_tt,views,CORNER=TT)
	$(call openroad,table_group,7_views_ff,views,CORNER=FF)
	cp $(BUILD)/table_group/6_final.v $(group_views)/table_group.v
	cp $(BUILD)/table_group/6_final.gds $(group_views)/table_group.gds

# Placement pictures
doc/images/%_placement.png: $(BUILD)/%/3_3_detail_place.odb doc/images/placement.tcl doc/images/placement.py
	BUILD_DIR=$(BUILD)/$* SHAPES=$(BUILD)/$*/placement_shapes.txt \
	  $(OPENROAD) -exit -no_init -no_splash doc/images/placement.tcl 2>&1 | tail -1
	$(PYTHON) doc/images/placement.py $(BUILD)/$*/placement_shapes.txt $@ 400

# Routed layout pictures
doc/images/%_routed.png: $(BUILD)/%/6_final.gds doc/images/routed.py
	$(PYTHON) doc/images/routed.py $< $@ 400

# Sign-off of each level, the group first, and the project's own checks
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= $(THREADS)
# SIGNOFF_FLAGS=--release applies the release bars at both levels.
SIGNOFF_FLAGS ?=
signoff_runs := $(BUILD)/signoff
own_checks := four-state scan-shift check-faults-own check-faults-targets check-spares \
  metastability check-faults-metastability \
  $(if $(wildcard flow/flat_timing.mk),flat-timing check-targets check-faults-flat) \
  $(if $(wildcard flow/views.mk),check-views check-faults-views)
signoff-table_group: table_group-final views table_group-report
	$(SIGNOFF) run signoff/table_group.toml --out $(signoff_runs)/table_group -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
signoff-match_resolve: match_resolve-final match_resolve-report
	$(SIGNOFF) run signoff/match_resolve.toml --out $(signoff_runs)/match_resolve -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
# The top is built while the group is signed off, and the project's checks
# run while the top is signed off, two jobs at a time. check-targets reads
# both levels' sign-off results, so it runs last. Each step goes on after a
# failure, and the run fails if any step failed.
signoff_steps := "table_group-final views" \
  "-k -j2 signoff-table_group match_resolve-final" \
  "-k -j2 signoff-match_resolve $(filter-out check-targets,$(own_checks))" \
  "$(filter check-targets,$(own_checks))"
signoff:
	@status=0; \
	for step in $(signoff_steps); do \
	  [ -n "$$step" ] || continue; \
	  $(MAKE) $$step || { echo "signoff: $$step failed"; status=1; }; \
	done; \
	exit $$status

# Top targets
ci-place: table_group-global-place
views: $(group_hand_off)
place: table_group-place views match_resolve-place
route: table_group-final views match_resolve-final
images: doc/images/table_group_placement.png doc/images/match_resolve_placement.png \
  doc/images/table_group_routed.png doc/images/match_resolve_routed.png

FORCE:
.PHONY: ci-place views place route images signoff signoff-table_group signoff-match_resolve FORCE

include ci.mk
include tests/checks.mk
-include flow/flat_timing.mk
-include flow/views.mk
