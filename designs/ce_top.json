{
  "top": "ce_top",
  "files": [
    "rtl/common/ce_clock_buffer.sv",
    "rtl/common/ce_clock_gate.sv",
    "rtl/common/ce_clock_inverter.sv",
    "rtl/common/ce_clock_mux.sv",
    "rtl/common/ce_reset_sync.sv",
    "rtl/common/ce_sram_collar.sv",
    "rtl/common/ce_sram_cov.sv",
    "rtl/common/ce_sram_pilot.sv",
    "rtl/common/ce_sync.sv",
    "rtl/part/ce_part_pkg.sv",
    "rtl/part/ce_config.sv",
    "rtl/part/ce_cov_update.sv",
    "rtl/part/ce_despread.sv",
    "rtl/part/ce_est_out.sv",
    "rtl/part/ce_filter.sv",
    "rtl/part/ce_filter_engine.sv",
    "rtl/part/ce_inverter.sv",
    "rtl/part/ce_mac_lane.sv",
    "rtl/part/ce_pilot_in.sv",
    "rtl/part/ce_pivot.sv",
    "rtl/part/ce_sequencer.sv",
    "rtl/part/ce_part.sv",
    "rtl/top/ce_ahb_slave.sv",
    "rtl/top/ce_bist_control.sv",
    "rtl/top/ce_clock_control.sv",
    "rtl/top/ce_column_port.sv",
    "rtl/top/ce_estimate_collector.sv",
    "rtl/top/ce_merge_stage.sv",
    "rtl/top/ce_pilot_spine.sv",
    "rtl/top/ce_register_file.sv",
    "rtl/top/ce_stream_stage.sv",
    "rtl/top/ce_tap.sv",
    "rtl/top/ce_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.01725,
      "target_ns": 1.01725
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "test_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "tap_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ce_top_tb",
    "files": [
      "tb/bench_pkg.sv",
      "tb/ahb_master.sv",
      "tb/pilot_source.sv",
      "tb/estimate_sink.sv",
      "tb/tap_driver.sv",
      "tb/ce_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=workload64",
      "+test=random",
      "+test=regs",
      "+test=resets",
      "+test=resync",
      "+test=learn",
      "+test=clamp",
      "+test=highsnr",
      "+test=bist",
      "+test=scan",
      "+test=commit"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/top.py",
  "macros": [
    "ce_part",
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ce_top/config.mk",
    "sdc": [
      "constraints/ce_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slot_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
