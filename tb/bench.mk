# Testbench runs with Verilator

BENCH_DIR ?= build/tb
BENCH_JOBS ?= 4
BENCH_TOP := match_resolve_tb
BENCH_TESTS := workload fields ranges access core_reset apb_reset sensor_reset sensor errors test_mode slow_core stress slow_apb_reset

# Sources: package first, then the rest of the RTL, the macro models and the bench
BENCH_RTL := rtl/match_resolve_pkg.sv $(filter-out rtl/match_resolve_pkg.sv,$(wildcard rtl/*.sv))
BENCH_MODELS := models/fakeram_256x128.sv models/vt_monitor.sv
BENCH_FILES := tb/match_resolve_ref.sv tb/match_resolve_tb.sv

# The clock gate is a kit cell, read where the platform keeps it
BENCH_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

BENCH_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP \
	-Wno-TIMESCALEMOD -Wno-SPECIFYIGN -j $(BENCH_JOBS)

BENCH_BINARY := $(BENCH_DIR)/obj/V$(BENCH_TOP)

# Arguments of each run
# Every run but the power runs starts from random flip-flop states.
BENCH_ARGS_workload := +test=workload +seed=1
BENCH_ARGS_fields := +test=fields +seed=2 +verilator+rand+reset+2 +verilator+seed+2
BENCH_ARGS_ranges := +test=ranges +seed=3 +verilator+rand+reset+2 +verilator+seed+3
BENCH_ARGS_access := +test=access +seed=4 +verilator+rand+reset+2 +verilator+seed+4
BENCH_ARGS_core_reset := +test=core_reset +seed=5 +verilator+rand+reset+2 +verilator+seed+5
BENCH_ARGS_apb_reset := +test=apb_reset +seed=6 +verilator+rand+reset+2 +verilator+seed+6
BENCH_ARGS_sensor_reset := +test=sensor_reset +seed=7 +verilator+rand+reset+2 +verilator+seed+7
BENCH_ARGS_sensor := +test=sensor +seed=8 +sens_ps=10037 +clk_ps=20011 +verilator+rand+reset+2 +verilator+seed+8
BENCH_ARGS_errors := +test=errors +seed=9 +verilator+rand+reset+2 +verilator+seed+9
BENCH_ARGS_test_mode := +test=test_mode +seed=10 +verilator+rand+reset+2 +verilator+seed+10
BENCH_ARGS_slow_core := +test=slow_core +seed=11 +clk_ps=20011 +verilator+rand+reset+2 +verilator+seed+11
BENCH_ARGS_stress := +test=stress +seed=12
BENCH_ARGS_slow_apb_reset := +test=slow_apb_reset +seed=12 +clk_ps=20011 +verilator+rand+reset+2 +verilator+seed+12

# Group testbench at the group's own ports, from random power-up states
GROUP_BENCH_TOP := table_group_tb
GROUP_BENCH_RUNS := 1 2 3 4 5 6 7 8 9 10 11 12
GROUP_BENCH_BINARY := $(BENCH_DIR)/group_obj/V$(GROUP_BENCH_TOP)

.PHONY: bench bench-build bench-group $(addprefix bench-,$(BENCH_TESTS)) $(addprefix bench-group-,$(GROUP_BENCH_RUNS))

bench-build: $(BENCH_BINARY)

$(BENCH_BINARY): $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) tb/bench.mk
	mkdir -p $(BENCH_DIR)
	verilator $(BENCH_FLAGS) --top-module $(BENCH_TOP) --Mdir $(BENCH_DIR)/obj $(BENCH_CELLS) $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) \
		> $(BENCH_DIR)/build.log 2>&1 || (tail -40 $(BENCH_DIR)/build.log; exit 1)

# Run one entry; the log keeps every error, and the verdict is its last line
$(addprefix bench-,$(BENCH_TESTS)): bench-%: $(BENCH_BINARY)
	@echo "bench: $* ($(BENCH_ARGS_$*))"
	@$(BENCH_BINARY) $(BENCH_ARGS_$*) +period_ns=0.889 +verilator+error+limit+50 > $(BENCH_DIR)/$*.log 2>&1; \
		grep -E "^(FIGURE|BENCH)" $(BENCH_DIR)/$*.log; grep -q "^BENCH PASS" $(BENCH_DIR)/$*.log

bench: $(addprefix bench-,$(BENCH_TESTS)) bench-group

$(GROUP_BENCH_BINARY): $(BENCH_RTL) $(BENCH_MODELS) tb/table_group_tb.sv tb/bench.mk
	mkdir -p $(BENCH_DIR)
	verilator $(BENCH_FLAGS) --top-module $(GROUP_BENCH_TOP) --Mdir $(BENCH_DIR)/group_obj $(BENCH_CELLS) \
		$(BENCH_RTL) $(BENCH_MODELS) tb/table_group_tb.sv > $(BENCH_DIR)/group_build.log 2>&1 \
		|| (tail -40 $(BENCH_DIR)/group_build.log; exit 1)

$(addprefix bench-group-,$(GROUP_BENCH_RUNS)): bench-group-%: $(GROUP_BENCH_BINARY)
	@echo "bench: group run $* (+seed=$* +verilator+rand+reset+2 +verilator+seed+$*)"
	@$(GROUP_BENCH_BINARY) +seed=$* +verilator+rand+reset+2 +verilator+seed+$* +period_ns=0.889 \
		> $(BENCH_DIR)/group_$*.log 2>&1; grep -E "^BENCH" $(BENCH_DIR)/group_$*.log; grep -q "^BENCH PASS" $(BENCH_DIR)/group_$*.log

bench-group: $(addprefix bench-group-,$(GROUP_BENCH_RUNS))
