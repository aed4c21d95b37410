{
  "top": "match_resolve",
  "files": [
    "rtl/match_resolve_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_sync.sv",
    "rtl/indirection_ram.sv",
    "rtl/tg_address.sv",
    "rtl/tg_config_port.sv",
    "rtl/tg_entry_select.sv",
    "rtl/tg_extractor.sv",
    "rtl/tg_field_extract.sv",
    "rtl/tg_macro.sv",
    "rtl/tg_priority_block.sv",
    "rtl/tg_priority_tree.sv",
    "rtl/tg_resolver.sv",
    "rtl/tg_table_registers.sv",
    "rtl/tg_word_select.sv",
    "rtl/table_group.sv",
    "rtl/mr_apb_slave.sv",
    "rtl/mr_config_master.sv",
    "rtl/mr_merge.sv",
    "rtl/mr_sensor_control.sv",
    "rtl/mr_sensor_registers.sv",
    "rtl/mr_slot_crossbar.sv",
    "rtl/mr_spine_registers.sv",
    "rtl/match_resolve.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "sens_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "sens_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "match_resolve_tb",
    "files": [
      "tb/match_resolve_ref.sv",
      "tb/match_resolve_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 26,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=fields +seed=2 +verilator+rand+reset+2 +verilator+seed+2",
      "+test=ranges +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=access +seed=4 +verilator+rand+reset+2 +verilator+seed+4",
      "+test=core_reset +seed=5 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=apb_reset +seed=6 +verilator+rand+reset+2 +verilator+seed+6",
      "+test=sensor_reset +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=sensor +seed=8 +sens_ps=10037 +clk_ps=20011 +verilator+rand+reset+2 +verilator+seed+8",
      "+test=errors +seed=9 +verilator+rand+reset+2 +verilator+seed+9",
      "+test=test_mode +seed=10 +verilator+rand+reset+2 +verilator+seed+10",
      "+test=slow_core +seed=11 +clk_ps=20011 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=slow_apb_reset +seed=12 +clk_ps=20011 +verilator+rand+reset+2 +verilator+seed+12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/match_resolve_ref.sv",
  "macros": [
    "fakeram_256x128",
    "vt_monitor",
    "table_group"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/match_resolve.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Low Power Circuits for Multiple Match Resolution and Detection in Ternary CAMs"
    ]
  }
}
