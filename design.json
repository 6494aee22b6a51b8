{
  "top": "mrigal_slc",
  "files": [
    "rtl/slc_axi_slave.sv",
    "rtl/slc_clock_gate.sv",
    "rtl/slc_config_bridge.sv",
    "rtl/slc_config_regs.sv",
    "rtl/slc_core.sv",
    "rtl/slc_counters.sv",
    "rtl/slc_desc_table.sv",
    "rtl/slc_hold_match.sv",
    "rtl/slc_lookup.sv",
    "rtl/slc_miss_tracker.sv",
    "rtl/slc_node_return.sv",
    "rtl/slc_output.sv",
    "rtl/slc_reset_sync.sv",
    "rtl/slc_set_state.sv",
    "rtl/slc_sram_desc.sv",
    "rtl/slc_sram_entry.sv",
    "rtl/slc_sram_tag.sv",
    "rtl/slc_window.sv",
    "rtl/mrigal_slc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "cfg_clk",
      "period_ns": 2.222,
      "target_ns": 2.222
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "slc_tb",
    "files": [
      "tb/slc_bench_pkg.sv",
      "tb/slc_axi_master.sv",
      "tb/slc_fill_responder.sv",
      "tb/slc_ref_model.sv",
      "tb/slc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=misses",
      "+test=tracker",
      "+test=install",
      "+test=errors",
      "+test=backpressure",
      "+test=config",
      "+test=main_reset,cfg_reset,both_reset",
      "+test=random +seed=1",
      "+test=replacement",
      "+test=replacement_race,parity_clear_race",
      "+test=reset_entry"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/slc_ref_model.sv",
  "macros": [
    "fakeram7_256x34",
    "fakeram7_256x32",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_throughput_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}